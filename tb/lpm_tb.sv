`timescale 1ns/1ps

module lpm_tb;

  import lpm_pkg::*;
  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic [PORTS-1:0] phy_clk;
  logic [PORTS-1:0] phy_rst_n;

  logic [PORTS-1:0] sw_tx_valid;
  logic [PORTS*FLIT_BITS-1:0] sw_tx_data;
  logic [PORTS-1:0] sw_tx_ready;
  logic [PORTS-1:0] sw_rx_valid;
  logic [PORTS*FLIT_BITS-1:0] sw_rx_data;
  logic [PORTS-1:0] sw_rx_crc_err;
  logic [PORTS-1:0] sw_wake_hint;
  logic [PORTS*2-1:0] sw_port_state;
  logic [PORTS*LANES*WORD_BITS-1:0] lane_tx_data;
  logic [PORTS*LANES-1:0] lane_tx_valid;
  logic [PORTS*LANES*WORD_BITS-1:0] lane_rx_data;
  logic [PORTS*LANES-1:0] lane_rx_valid;
  logic [PORTS*LANES-1:0] lane_pd_req;
  logic [PORTS*LANES-1:0] lane_relock_done;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  logic [PORTS*LANES-1:0] peer_pd_req;
  logic [PORTS*LANES-1:0] peer_rx_valid;
  logic [PORTS*LANES*WORD_BITS-1:0] peer_rx_data;
  logic [PORTS*LANES-1:0] peer_tx_valid;
  logic [PORTS*LANES*WORD_BITS-1:0] peer_tx_data;

  brezno_lpm dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk_0        (phy_clk[0]),
    .phy_clk_1        (phy_clk[1]),
    .phy_clk_2        (phy_clk[2]),
    .phy_clk_3        (phy_clk[3]),
    .phy_clk_4        (phy_clk[4]),
    .phy_clk_5        (phy_clk[5]),
    .phy_rst_n_0      (phy_rst_n[0]),
    .phy_rst_n_1      (phy_rst_n[1]),
    .phy_rst_n_2      (phy_rst_n[2]),
    .phy_rst_n_3      (phy_rst_n[3]),
    .phy_rst_n_4      (phy_rst_n[4]),
    .phy_rst_n_5      (phy_rst_n[5]),
    .sw_tx_valid      (sw_tx_valid),
    .sw_tx_data       (sw_tx_data),
    .sw_tx_ready      (sw_tx_ready),
    .sw_rx_valid      (sw_rx_valid),
    .sw_rx_data       (sw_rx_data),
    .sw_rx_crc_err    (sw_rx_crc_err),
    .sw_wake_hint     (sw_wake_hint),
    .sw_port_state    (sw_port_state),
    .lane_tx_data     (lane_tx_data),
    .lane_tx_valid    (lane_tx_valid),
    .lane_rx_data     (lane_rx_data),
    .lane_rx_valid    (lane_rx_valid),
    .lane_pd_req      (lane_pd_req),
    .lane_relock_done (lane_relock_done),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ({ALL_SCAN_CHAINS{1'b0}}),
    .scan_out         (scan_out)
  );

  // per port: stream, PHY, peer and monitor
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    lpm_tb_stream u_stream (
      .core_clk (core_clk),
      .stream   (port),
      .ready    (sw_tx_ready[port]),
      .valid    (sw_tx_valid[port]),
      .data     (sw_tx_data[port*FLIT_BITS +: FLIT_BITS])
    );

    lpm_tb_phy u_phy (
      .phy_clk       (phy_clk[port]),
      .port          (port),
      .dut_reset_n   (phy_rst_n[port]),
      .dut_pd_req    (lane_pd_req[port*LANES +: LANES]),
      .peer_pd_req   (peer_pd_req[port*LANES +: LANES]),
      .relock_done   (lane_relock_done[port*LANES +: LANES]),
      .dut_tx_valid  (lane_tx_valid[port*LANES +: LANES]),
      .dut_tx_data   (lane_tx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .peer_rx_valid (peer_rx_valid[port*LANES +: LANES]),
      .peer_rx_data  (peer_rx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .peer_tx_valid (peer_tx_valid[port*LANES +: LANES]),
      .peer_tx_data  (peer_tx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .dut_rx_valid  (lane_rx_valid[port*LANES +: LANES]),
      .dut_rx_data   (lane_rx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS])
    );

    lpm_tb_peer u_peer (
      .phy_clk     (phy_clk[port]),
      .port        (port),
      .relock_done (lane_relock_done[port*LANES +: LANES]),
      .rx_valid    (peer_rx_valid[port*LANES +: LANES]),
      .rx_data     (peer_rx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .tx_valid    (peer_tx_valid[port*LANES +: LANES]),
      .tx_data     (peer_tx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .pd_req      (peer_pd_req[port*LANES +: LANES])
    );

    lpm_tb_port_monitor u_monitor (
      .core_clk         (core_clk),
      .phy_clk          (phy_clk[port]),
      .port             (port),
      .lane_tx_valid    (lane_tx_valid[port*LANES +: LANES]),
      .lane_tx_data     (lane_tx_data[port*LANES*WORD_BITS +: LANES*WORD_BITS]),
      .lane_pd_req      (lane_pd_req[port*LANES +: LANES]),
      .lane_relock_done (lane_relock_done[port*LANES +: LANES]),
      .sw_rx_valid      (sw_rx_valid[port]),
      .sw_rx_data       (sw_rx_data[port*FLIT_BITS +: FLIT_BITS]),
      .sw_rx_crc_err    (sw_rx_crc_err[port]),
      .sw_port_state    (sw_port_state[2*port +: 2])
    );
  end

  // clocks; the phy clocks start at different phases and drift against each other
  real phy_drift [PORTS] = '{0.0, 0.0007, -0.0007, 0.0014, -0.0014, 0.0021};

  function automatic real half_of(real period_ns);
    return $floor(period_ns * 1000.0 / 2.0) / 1000.0;
  endfunction

  initial begin
    core_clk = 1'b0;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(half_of(core_period_ns));
      core_clk = 1'b0;
      #(core_period_ns - half_of(core_period_ns));
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_clock
    initial begin
      phy_clk[port] = 1'b0;
      #(0.05 + 0.163 * port);
      forever begin
        phy_clk[port] = 1'b1;
        #(half_of(phy_period_ns[port]));
        phy_clk[port] = 1'b0;
        #(phy_period_ns[port] - half_of(phy_period_ns[port]));
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    record_states(sw_port_state);
  end

  // resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      reset_assert_time[port] = $realtime;
    end
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_time = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      reset_release_time[port] = $realtime;
    end
  endtask

  task automatic assert_phy_reset(int port);
    phy_rst_n[port] = 1'b0;
    phy_in_reset[port] = 1'b1;
    phy_reset_edge[port] = $realtime;
    reset_assert_time[port] = $realtime;
  endtask

  task automatic release_phy_reset(int port);
    phy_rst_n[port] = 1'b1;
    phy_in_reset[port] = 1'b0;
    reset_release_time[port] = $realtime;
  endtask

  // common tasks
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [1:0] state_of(int port);
    return sw_port_state[2*port +: 2];
  endfunction

  function automatic logic [3:0] pd_of(int port);
    return lane_pd_req[port*LANES +: LANES];
  endfunction

  function automatic logic [3:0] relock_of(int port);
    return lane_relock_done[port*LANES +: LANES];
  endfunction

  function automatic logic [3:0] usable_of(int port);
    return relock_of(port) & ~pd_of(port);
  endfunction

  task automatic write_port_register(int stream, int port, int address, logic [31:0] data);
    push_flit(stream_queue[stream], config_flit(port, address, data));
  endtask

  task automatic write_home(int stream, int flow, int port);
    push_flit(stream_queue[stream], flow_table_flit(flow, 32'(port)));
  endtask

  // power on with short thresholds, so that lanes sleep within a short run
  task automatic enable_power(int port, int threshold, int break_even, int timeout);
    for (int lane = 0; lane < LANES; lane++) begin
      write_port_register(port, port, int'(REG_BREAK_EVEN0) + lane, 32'(break_even));
      write_port_register(port, port, int'(REG_THRESHOLD0) + lane, 32'(threshold));
    end
    write_port_register(port, port, int'(REG_TIMEOUT), 32'(timeout));
    write_port_register(port, port, int'(REG_CONTROL), 32'd1);
  endtask

  task automatic wait_state(int port, logic [1:0] state, int limit, string what);
    int waited;
    waited = 0;
    while (state_of(port) !== state && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (state_of(port) !== state) begin
      fail($sformatf("port %0d: %s: state %0d after %0d cycles, expected %0d", port, what, state_of(port), limit,
          state));
    end
  endtask

  task automatic wait_usable(int port, logic [3:0] lanes, int limit, string what);
    int waited;
    waited = 0;
    while (usable_of(port) !== lanes && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (usable_of(port) !== lanes) begin
      fail($sformatf("port %0d: %s: usable lanes %b after %0d cycles, expected %b", port, what, usable_of(port),
          limit, lanes));
    end
  endtask

  task automatic quiet_all();
    for (int port = 0; port < PORTS; port++) begin
      stream_rate[port] = 0;
      peer_rate[port] = 0;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    quiet_all();
    waited = 0;
    while ((scoreboard.tx_outstanding() != 0 || scoreboard.rx_outstanding() != 0
        || stream_queue[0].items.size() + stream_queue[1].items.size() + stream_queue[2].items.size() + stream_queue[3].items.size()
        + stream_queue[4].items.size() + stream_queue[5].items.size() != 0) && waited < limit) begin
      cycles(20);
      waited += 20;
    end
  endtask

  task automatic measure(int window_cycles, output real lowest_tx, output real lowest_rx);
    real phy_cycles;
    real tx_rate;
    real rx_rate;
    for (int port = 0; port < PORTS; port++) begin
      tx_measured[port] = 0;
      rx_measured[port] = 0;
    end
    measuring = 1'b1;
    measure_start = $realtime;
    cycles(window_cycles);
    measuring = 1'b0;
    measure_stop = $realtime;
    lowest_tx = 1.0e9;
    lowest_rx = 1.0e9;
    for (int port = 0; port < PORTS; port++) begin
      phy_cycles = (measure_stop - measure_start) / phy_period_ns[port];
      tx_rate = tx_measured[port] / phy_cycles;
      rx_rate = rx_measured[port] / phy_cycles;
      note($sformatf("port %0d: %0.4f data flits per phy_clk cycle on lane_tx, %0.4f on sw_rx", port, tx_rate,
          rx_rate));
      if (tx_rate < lowest_tx) begin
        lowest_tx = tx_rate;
      end
      if (rx_rate < lowest_rx) begin
        lowest_rx = rx_rate;
      end
    end
  endtask

  `include "lpm_tb_tests.svh"

  // run
  int seed;
  int watchdog_ns;

  // the resets fall just after time 0, so that they act at once from any start state
  initial begin
    core_rst_n = 1'b1;
    phy_rst_n = '1;
    sw_wake_hint = '0;
    #0.01;
    core_rst_n = 1'b0;
    phy_rst_n = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_port));
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.909;
    end
    random_source = new(seed);
    make_peers();
    for (int port = 0; port < PORTS; port++) begin
      phy_period_ns[port] = $floor((1.0 + phy_drift[port]) * 1000.0 + 0.5) / 1000.0;
    end
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns));

    // lanes that never lock are set before the first relock
    if (test_name == "one_lane") begin
      lane_stuck[3] = 4'he;
      lane_stuck[5] = 4'h4;
    end

    core_in_reset = 1'b1;
    core_reset_edge = 0;
    for (int port = 0; port < PORTS; port++) begin
      phy_in_reset[port] = 1'b1;
    end
    #25;
    for (int port = 0; port < PORTS; port++) begin
      release_phy_reset(port);
    end
    #3.7;
    release_core_reset();

    // every lane that can lock is up before a run starts
    for (int waited = 0; waited < 200; waited++) begin
      bit all_up;
      all_up = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if ((relock_of(port) | lane_stuck[port]) != 4'hf) begin
          all_up = 1'b0;
        end
      end
      if (all_up) begin
        break;
      end
      cycles(1);
    end
    cycles(10);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "contention": run_contention();
      "steering": run_steering();
      "narrowing": run_narrowing();
      "hint": run_hint();
      "corrupt": run_corrupt();
      "config": run_config();
      "core_reset": run_core_reset();
      "phy_reset": run_phy_reset();
      "one_lane": run_one_lane();
      "last_lane": run_last_lane();
      "last_lane_loss": run_last_lane_loss();
      "phy_reset_credits": run_phy_reset_credits();
      "steering_return": run_steering_return();
      "pd_release": run_pd_release();
      "hint_relock": run_hint_relock();
      "grant_cycle_write": run_grant_cycle_write();
      "credit_wait_wake": run_credit_wait_wake();
      "repeated_home_writes": run_repeated_home_writes();
      "staggered_wakes": run_staggered_wakes();
      "move_read_wake": run_move_read_wake();
      "carrier_reset_wait": run_carrier_reset_wait();
      "loaded_home_return": run_loaded_home_return();
      "home_write_read": run_home_write_read();
      "spaced_home_writes": run_spaced_home_writes();
      "core_reset_ready": run_core_reset_ready();
      "relock_stale_control": run_relock_stale_control();
      "phy_reset_drain": run_phy_reset_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(4000);
    scoreboard.final_check();
    note($sformatf("flits: %0d accepted, %0d delivered, %0d lost to resets; %0d configuration, %0d dropped kinds",
        scoreboard.accepted, scoreboard.arrived, scoreboard.lost, scoreboard.configs, scoreboard.dropped_kinds));
    note($sformatf("received flits: %0d sent by the peers, %0d on sw_rx, %0d lost to resets", scoreboard.rx_sent,
        scoreboard.rx_seen, scoreboard.rx_lost));
    finish_run();
  end

  task automatic finish_run();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog, and an early end once the errors pile up
  initial begin
    watchdog_ns = 60000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  always @(posedge core_clk) begin
    if (errors >= MAX_REPORTED_ERRORS) begin
      fail("too many errors, the run stops");
      finish_run();
    end
  end

endmodule
