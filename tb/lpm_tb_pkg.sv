`timescale 1ns/1ps

package lpm_tb_pkg;

  import lpm_pkg::*;
  import lpm_ref_pkg::*;

  localparam int HISTORY_CYCLES = 8192;
  localparam int PHY_DELAY_CYCLES = 4;
  localparam int MAX_REPORTED_ERRORS = 40;

  // a core data flit carries its identity in bits 235:204, multiplied by an odd constant
  // so that every bit of the field varies; the rest of its payload is random
  localparam logic [31:0] IDENTITY_SCRAMBLE = 32'h9e37_79b1;
  localparam logic [31:0] IDENTITY_UNSCRAMBLE = 32'h0e8b_2f51;

  function automatic logic [31:0] identity_field(longint id);
    return 32'(id) * IDENTITY_SCRAMBLE;
  endfunction

  function automatic longint identity_of(logic [255:0] flit);
    logic [31:0] id;
    id = flit[235:204] * IDENTITY_UNSCRAMBLE;
    return longint'(id);
  endfunction

  // time and cycles
  longint core_cycle = 0;
  longint phy_cycle [PORTS] = '{default: 0};
  real core_period_ns = 0.909;
  real phy_period_ns [PORTS] = '{default: 1.0};
  bit core_in_reset = 1'b1;
  bit phy_in_reset [PORTS] = '{default: 1'b1};
  realtime core_reset_edge = 0;
  realtime phy_reset_edge [PORTS] = '{default: 0};
  realtime core_release_time = 0;

  // outputs are judged only once the first reset has had a few edges to act
  realtime judge_from = 12.0;
  // core_clk edges that a port's merge stage takes a phy reset late by, beyond the two of its
  // synchronizer; set only by a top that forces the late resolution
  int link_sync_late_edges = 0;
  realtime reset_assert_time [PORTS] = '{default: 0};
  realtime reset_release_time [PORTS] = '{default: 0};
  logic [1:0] state_history [PORTS][HISTORY_CYCLES];

  // errors, and an optional trace of link events (+trace=PORT)
  int errors = 0;
  int trace_port = -1;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED_ERRORS) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic void trace(int port, string message);
    if (port == trace_port) begin
      $display("%0.3f ns trace port %0d: %s", $realtime, port, message);
    end
  endfunction

  function automatic string control_text(flit_t flit);
    string names [5] = '{"?", "request", "acknowledge", "refuse", "marker"};
    int opcode;
    opcode = int'(flit[243:240]);
    return $sformatf("%s mask %b seq %0d", (opcode <= 4) ? names[opcode] : "opcode?", flit[239:236], flit[235:228]);
  endfunction

  // queues per port; Verilator mishandles push and pop on a queue picked from an array
  // by a variable index, so each is an object reached through a handle
  class flit_queue;
    flit_t items [$];
  endclass

  class number_queue;
    longint items [$];
  endclass

  function automatic void push_flit(flit_queue queue, flit_t flit);
    queue.items.push_back(flit);
  endfunction

  function automatic flit_t pop_flit(flit_queue queue);
    return queue.items.pop_front();
  endfunction

  function automatic void push_number(number_queue queue, longint number);
    queue.items.push_back(number);
  endfunction

  function automatic longint pop_number(number_queue queue);
    return queue.items.pop_front();
  endfunction

  function automatic void clear_numbers(number_queue queue);
    queue.items.delete();
  endfunction

  // reference models of the registers and of each link's far end
  lpm_ref_registers registers = new();
  lpm_ref_link_end peers [PORTS];
  lpm_ref_random random_source = new(1);

  // core-side streams
  int stream_rate [PORTS] = '{default: 0};
  int stream_own_percent [PORTS] = '{default: 100};
  number_queue stream_flows [PORTS];
  flit_queue stream_queue [PORTS];
  bit stream_hold [PORTS] = '{default: 1'b0};
  int stream_accepted [PORTS] = '{default: 0};
  longint stream_first_ready_cycle [PORTS] = '{default: -1};

  // peers and the PHY
  int peer_rate [PORTS] = '{default: 0};
  bit peer_odd_kinds [PORTS] = '{default: 1'b0};
  int peer_corrupt_data [PORTS] = '{default: 0};
  logic [3:0] peer_corrupt_opcode [PORTS] = '{default: 4'h0};
  logic [3:0] peer_lose_opcode [PORTS] = '{default: 4'h0};
  bit peer_cross [PORTS] = '{default: 1'b0};
  bit peer_send_first [PORTS] = '{default: 1'b0};
  bit peer_first_sent [PORTS] = '{default: 1'b0};
  bit peer_reset_n [PORTS] = '{default: 1'b1};
  int relock_cycles [PORTS] = '{default: 24};
  logic [3:0] lane_stuck [PORTS] = '{default: 4'h0};
  flit_queue peer_extra [PORTS];

  // what a port may or must do on its lanes
  bit dut_may_request [PORTS] = '{default: 1'b1};
  number_queue expect_verdict [PORTS];
  realtime peer_marker_delivered [PORTS][LANES] = '{default: '{default: 0}};
  realtime dut_marker_sent [PORTS][LANES] = '{default: '{default: -1}};
  int dut_requests [PORTS] = '{default: 0};
  int dut_repeats [PORTS] = '{default: 0};
  int dut_acks [PORTS] = '{default: 0};
  int dut_refusals [PORTS] = '{default: 0};
  int dut_markers [PORTS] = '{default: 0};
  realtime dut_last_request_time [PORTS] = '{default: 0};
  realtime dut_last_data_time [PORTS] = '{default: 0};
  realtime dut_data_times [PORTS][16] = '{default: '{default: 0}};
  int dut_data_next [PORTS] = '{default: 0};
  realtime dut_last_repeat_gap [PORTS] = '{default: 0};
  realtime dut_request_idle [PORTS] = '{default: 0};
  realtime dut_lane_request_idle [PORTS][LANES] = '{default: '{default: -1}};
  realtime power_changed [PORTS] = '{default: 0};
  realtime registers_changed [PORTS] = '{default: 0};
  int dut_last_request_lane [PORTS] = '{default: -1};
  int lane_words [PORTS][LANES] = '{default: '{default: 0}};
  int dut_last_marker_lane [PORTS] = '{default: -1};
  bit peer_cross_other [PORTS] = '{default: 1'b0};
  bit rx_loss_until_up [PORTS] = '{default: 1'b0};
  number_queue arrival_log [PORTS];
  realtime stale_reset_time = -1.0;

  // figures
  bit measuring = 1'b0;
  realtime measure_start = 0;
  realtime measure_stop = 0;
  int tx_measured [PORTS] = '{default: 0};
  int rx_measured [PORTS] = '{default: 0};
  longint latency_probe_id = -1;
  realtime latency_probe_accepted = 0;
  realtime latency_probe_first_word = 0;

  // a data flit written in the cycle that decides a request may still go out ahead of it,
  // so idle time is counted from the last data event a few cycles before the request
  function automatic void note_data(int port);
    dut_last_data_time[port] = $realtime;
    dut_data_times[port][dut_data_next[port]] = $realtime;
    dut_data_next[port] = (dut_data_next[port] + 1) % 16;
  endfunction

  function automatic realtime idle_before(int port, realtime moment, int guard_cycles);
    realtime latest;
    latest = 0;
    for (int index = 0; index < 16; index++) begin
      if (dut_data_times[port][index] <= moment - guard_cycles * core_period_ns && dut_data_times[port][index] > latest) begin
        latest = dut_data_times[port][index];
      end
    end
    return moment - latest;
  endfunction

  function automatic int core_cycles_since(realtime moment);
    return int'(($realtime - moment) / core_period_ns);
  endfunction

  function automatic void record_states(logic [2*PORTS-1:0] states);
    for (int port = 0; port < PORTS; port++) begin
      state_history[port][core_cycle % HISTORY_CYCLES] = states[2*port +: 2];
    end
  endfunction

  typedef struct {
    flit_t flit;
    bit crc_err;
    bit may_be_lost;
    realtime sent;
  } rx_record_t;

  class rx_record_queue;
    rx_record_t items [$];
  endclass

  `include "lpm_tb_scoreboard.svh"

  lpm_tb_scoreboard scoreboard = new();

  function automatic void make_peers();
    for (int port = 0; port < PORTS; port++) begin
      peers[port] = new();
      stream_flows[port] = new();
      stream_queue[port] = new();
      peer_extra[port] = new();
      expect_verdict[port] = new();
      arrival_log[port] = new();
    end
  endfunction

endpackage
