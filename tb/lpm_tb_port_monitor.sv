`timescale 1ns/1ps

module lpm_tb_port_monitor
  import lpm_pkg::*;
  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        phy_clk,
  input  int                          port,
  input  logic [LANES-1:0]            lane_tx_valid,
  input  logic [LANES*WORD_BITS-1:0]  lane_tx_data,
  input  logic [LANES-1:0]            lane_pd_req,
  input  logic [LANES-1:0]            lane_relock_done,
  input  logic                        sw_rx_valid,
  input  logic [FLIT_BITS-1:0]        sw_rx_data,
  input  logic                        sw_rx_crc_err,
  input  logic [1:0]                  sw_port_state
);

  // lane side
  flit_t gathered;
  int words;
  logic [LANES-1:0] flit_mask;
  logic [LANES-1:0] expected_mask;
  logic [LANES-1:0] pd_before;
  logic [LANES-1:0] relock_before;
  logic [LANES-1:0] disabled;
  realtime first_word_time;
  realtime lane_up_time [LANES];
  int usable_age [LANES];
  logic [7:0] last_seq;
  bit seq_known;
  realtime request_first_time;
  realtime usable_since [LANES];
  int count;
  int remaining;
  bit phy_checks;
  int core_reset_edges;
  realtime link_drop_time;
  bit peer_reset_seen;
  bit cut_by_drop;

  // core side
  int computed [8];
  bit state_ok;
  realtime reset_age;
  realtime release_seen;
  int release_edges;
  string released;

  initial begin
    words = 0;
    core_reset_edges = 0;
    link_drop_time = -1.0;
    peer_reset_seen = 1'b0;
    disabled = '0;
    pd_before = '0;
    relock_before = '0;
    seq_known = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_up_time[lane] = 0;
      usable_age[lane] = 0;
      usable_since[lane] = 0;
    end
    request_first_time = 0;
    for (int index = 0; index < 8; index++) begin
      computed[index] = int'(STATE_RESET);
    end
  end

  function automatic int highest_usable();
    logic [LANES-1:0] usable;
    logic [LANES-1:0] asleep;
    usable = lane_relock_done & ~lane_pd_req;
    asleep = lane_pd_req;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (usable[lane]) begin
        return lane;
      end
      if (!asleep[lane]) begin
        return -1;
      end
    end
    return -1;
  endfunction

  // the lane's idle timer, from the last data flit, the lane becoming usable or a core reset,
  // less a few cycles for the synchronizers between the lane signals and the timer
  function automatic realtime timer_estimate(int lane);
    realtime start;
    start = $realtime - idle_before(port, $realtime, 12);
    if (usable_since[lane] + 6 * core_period_ns > start) begin
      start = usable_since[lane] + 6 * core_period_ns;
    end
    if (core_release_time > start) begin
      start = core_release_time;
    end
    return $realtime - start;
  endfunction

  function automatic void port_control(flit_t flit);
    int lane;
    logic [7:0] seq;
    lane = lane_of_mask(mask_of(flit));
    seq = seq_of(flit);
    case (opcode_of(flit))
      OP_SLEEP_REQ: begin
        if (!dut_may_request[port]) begin
          fail($sformatf("port %0d: sleep request for lane %0d where none may be made", port, lane));
        end
        if (!registers.power_enable[port] && core_cycles_since(power_changed[port]) > 40) begin
          fail($sformatf("port %0d: sleep request while POWER_ENABLE is clear", port));
        end
        if (lane != highest_usable()) begin
          fail($sformatf("port %0d: sleep request for lane %0d, the highest usable lane is %0d", port, lane,
              highest_usable()));
        end
        if (seq_known && seq == last_seq) begin
          dut_repeats[port]++;
          dut_last_repeat_gap[port] = $realtime - dut_last_request_time[port];
          if (dut_last_repeat_gap[port] < (registers.timeout_used(port) - 4) * core_period_ns) begin
            fail($sformatf("port %0d: request repeated after %0.1f ns, the time-out is %0d cycles", port,
                dut_last_repeat_gap[port], registers.timeout_used(port)));
          end
        end else begin
          if (seq_known && seq != last_seq + 8'd1) begin
            fail($sformatf("port %0d: request sequence number %0d follows %0d", port, seq, last_seq));
          end
          dut_requests[port]++;
          request_first_time = $realtime;
          dut_request_idle[port] = $realtime - dut_last_data_time[port];
          if (lane >= 0) begin
            dut_lane_request_idle[port][lane] = dut_request_idle[port];
          end
          if (lane >= 0 && core_cycles_since(registers_changed[port]) > 40
              && timer_estimate(lane) < (registers.threshold_used(port, lane) - 4) * core_period_ns) begin
            fail($sformatf("port %0d: request for lane %0d after %0.1f idle cycles, its threshold in use is %0d", port,
                lane, timer_estimate(lane) / core_period_ns, registers.threshold_used(port, lane)));
          end
        end
        last_seq = seq;
        seq_known = 1'b1;
        dut_last_request_time[port] = $realtime;
        dut_last_request_lane[port] = lane;
        if (peer_cross[port]) begin
          peers[port].request_lane(lane);
          peer_cross[port] = 1'b0;
        end
        if (peer_cross_other[port] && lane > 0) begin
          peers[port].request_lane(lane - 1);
          peer_cross_other[port] = 1'b0;
        end
      end
      OP_SLEEP_ACK, OP_SLEEP_NAK: begin
        // the peer's reset clears its request before the last word of an answer cut by it
        if (!cut_by_drop && (seq != peers[port].last_seq || lane != peers[port].requested_lane)) begin
          fail($sformatf("port %0d: answer (opcode %0d, lane %0d, seq %0d) to a request the peer did not make", port,
              opcode_of(flit), lane, seq));
        end
        if (opcode_of(flit) == OP_SLEEP_ACK) begin
          dut_acks[port]++;
          if (lane >= 0 && core_cycles_since(registers_changed[port]) > 40
              && timer_estimate(lane) < (registers.break_even[port][lane] - 4) * core_period_ns) begin
            fail($sformatf("port %0d: acknowledged lane %0d after %0.1f idle cycles, its break-even is %0d", port,
                lane, timer_estimate(lane) / core_period_ns, registers.break_even[port][lane]));
          end
          disabled[lane] = 1'b1;
          dut_marker_sent[port][lane] = $realtime;
        end else begin
          dut_refusals[port]++;
        end
        if (expect_verdict[port].items.size() > 0) begin
          if (expect_verdict[port].items[0] == 1 && opcode_of(flit) != OP_SLEEP_ACK) begin
            fail($sformatf("port %0d: refused a sleep request for lane %0d that the rules accept", port, lane));
          end
          if (expect_verdict[port].items[0] == 2 && opcode_of(flit) != OP_SLEEP_NAK) begin
            fail($sformatf("port %0d: accepted a sleep request for lane %0d that the rules refuse", port, lane));
          end
          void'(pop_number(expect_verdict[port]));
        end
      end
      OP_MARKER: begin
        dut_markers[port]++;
        if (seq != last_seq || !seq_known) begin
          fail($sformatf("port %0d: marker with seq %0d for no request of its own", port, seq));
        end else if (!(peer_marker_delivered[port][lane] >= request_first_time
            && peer_marker_delivered[port][lane] <= $realtime)) begin
          fail($sformatf("port %0d: marker for lane %0d before the peer's acknowledge arrived", port, lane));
        end
        disabled[lane] = 1'b1;
        dut_marker_sent[port][lane] = $realtime;
        dut_last_marker_lane[port] = lane;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void flit_done(flit_t flit);
    if (!crc_ok(flit)) begin
      fail($sformatf("port %0d: lane_tx carried a flit with a wrong crc: %h", port, flit));
      return;
    end
    if (kind_of(flit) == KIND_CONTROL) begin
      trace(port, $sformatf("port sends %s", control_text(flit)));
      if (!control_well_formed(flit)) begin
        fail($sformatf("port %0d: malformed link control flit on lane_tx: %h", port, flit));
      end else begin
        port_control(flit);
      end
    end else if (kind_of(flit) == KIND_DATA) begin
      note_data(port);
      if (measuring) begin
        tx_measured[port]++;
      end
      if (latency_probe_id >= 0 && identity_of(flit) == latency_probe_id) begin
        latency_probe_first_word = first_word_time;
      end
    end
  endfunction

  // lane side, sampled at each phy_clk edge
  always @(posedge phy_clk) begin
    phy_cycle[port]++;
    phy_checks = !phy_in_reset[port] && $realtime - phy_reset_edge[port] > 4 * phy_period_ns[port];
    if (phy_in_reset[port]) begin
      words = 0;
      disabled = '0;
      seq_known = 1'b0;
    end

    // a core reset ends every handshake and keeps the sequence count, and the transmitter
    // keeps going
    if (core_in_reset) begin
      disabled = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        dut_marker_sent[port][lane] = -1;
      end
    end

    if (phy_checks && ($isunknown(lane_tx_valid) || $isunknown(lane_pd_req))) begin
      fail($sformatf("port %0d: lane_tx_valid %b or lane_pd_req %b unknown", port, lane_tx_valid, lane_pd_req));
    end

    // lanes that come up are enabled again
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_relock_done[lane] && !relock_before[lane]) begin
        lane_up_time[lane] = $realtime;
        disabled[lane] = 1'b0;
        dut_marker_sent[port][lane] = -1;
      end
      if (!lane_relock_done[lane]) begin
        disabled[lane] = 1'b0;
      end
      if (disabled[lane] && dut_marker_sent[port][lane] >= 0
          && $realtime - dut_marker_sent[port][lane] > (registers.timeout_used(port) - 4) * core_period_ns) begin
        // the handshake may have given up and the lane may carry words again
        disabled[lane] = 1'b0;
      end
      usable_age[lane] = (lane_relock_done[lane] && lane_pd_req[lane] === 1'b0) ? usable_age[lane] + 1 : 0;
      if (usable_age[lane] == 1) begin
        usable_since[lane] = $realtime;
      end
    end

    // the peer's reset takes every lane down at the first edge that sees it. The flit under way
    // goes on to its last word, and one more may start at the next edge, before the port has
    // seen the lanes fall. Their words are lost with the link
    if (!peer_reset_n[port] && !peer_reset_seen) begin
      link_drop_time = $realtime;
    end
    peer_reset_seen = !peer_reset_n[port];
    cut_by_drop = link_drop_time >= 0 && ((words == 0) ? $realtime : first_word_time)
        <= link_drop_time + 2.5 * phy_period_ns[port];

    if (phy_checks) begin
      // words only on usable lanes that have not carried their marker
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_tx_valid[lane] && (!lane_relock_done[lane] || lane_pd_req[lane]) && !cut_by_drop) begin
          fail($sformatf("port %0d: word on lane %0d, which is not usable", port, lane));
        end
        if (lane_tx_valid[lane] && disabled[lane]) begin
          fail($sformatf("port %0d: word on lane %0d after its width marker", port, lane));
        end
      end

      // striping
      if (lane_tx_valid != 0) begin
        if (words == 0) begin
          flit_mask = lane_tx_valid;
          first_word_time = $realtime;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!flit_mask[lane] && usable_age[lane] > 8 && !disabled[lane]
                && !(dut_marker_sent[port][lane] >= 0)) begin
              fail($sformatf("port %0d: flit sent on lanes %b while lane %0d is usable", port, flit_mask, lane));
            end
          end
        end
        expected_mask = '0;
        remaining = LANES - words;
        count = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (flit_mask[lane] && count < remaining) begin
            expected_mask[lane] = 1'b1;
            count++;
          end
        end
        if (lane_tx_valid != expected_mask) begin
          fail($sformatf("port %0d: lanes %b carry words where %b was expected (flit on %b, %0d words sent)", port,
              lane_tx_valid, expected_mask, flit_mask, words));
          words = 0;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_tx_valid[lane]) begin
              gathered[words*WORD_BITS +: WORD_BITS] = lane_tx_data[lane*WORD_BITS +: WORD_BITS];
              lane_words[port][lane]++;
              words++;
            end
          end
          if (words == LANES) begin
            words = 0;
            flit_done(gathered);
          end
        end
      end else if (words != 0) begin
        fail($sformatf("port %0d: a cycle without words inside a flit", port));
        words = 0;
      end

      // pd_req rises only after both markers
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_pd_req[lane] === 1'b1 && pd_before[lane] === 1'b0) begin
          if (!(dut_marker_sent[port][lane] >= lane_up_time[lane] && dut_marker_sent[port][lane] >= 0)) begin
            fail($sformatf("port %0d: lane_pd_req[%0d] raised before the port sent its marker", port, lane));
          end
          if (!(peer_marker_delivered[port][lane] > lane_up_time[lane]
              && peer_marker_delivered[port][lane] <= $realtime)) begin
            fail($sformatf("port %0d: lane_pd_req[%0d] raised before the peer's marker arrived", port, lane));
          end
        end
      end
    end

    // every pd_req low from the third phy_clk edge after a core reset's assertion
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
    if (core_reset_edges >= 4 && $realtime > judge_from && lane_pd_req != 0) begin
      fail($sformatf("port %0d: lane_pd_req %b during the core reset", port, lane_pd_req));
    end

    if (lane_pd_req !== pd_before || lane_relock_done !== relock_before) begin
      trace(port, $sformatf("port lane_pd_req %b, relock_done %b, peer pd_req %b", lane_pd_req, lane_relock_done,
          peers[port].pd_req));
    end
    pd_before = lane_pd_req;
    relock_before = lane_relock_done;
  end

  // core side
  always @(posedge core_clk) begin
    for (int index = 7; index > 0; index--) begin
      computed[index] = computed[index-1];
    end
    computed[0] = port_state_of(lane_relock_done, lane_pd_req);
    reset_age = $realtime - reset_assert_time[port];

    // the port reports reset until two cycles after both resets have been released in its core
    // domain: a core_rst_n release reaches it after two core_clk edges, a phy_rst_n release after two
    // more in the further synchronizer, so the state reads reset at the first four or six edges
    if (reset_release_time[port] != release_seen) begin
      release_seen = reset_release_time[port];
      release_edges = 0;
    end
    if (!core_in_reset && !phy_in_reset[port] && $realtime > release_seen) begin
      release_edges++;
      released = release_seen == core_release_time ? "core" : "phy";
      if (release_edges <= (released == "core" ? 4 : 6) && sw_port_state !== STATE_RESET
          && (link_sync_late_edges == 0 || reset_age > (4 + link_sync_late_edges) * core_period_ns)) begin
        fail($sformatf("port %0d: sw_port_state %0d at core_clk edge %0d after the release of its %s reset", port,
            sw_port_state, release_edges, released));
      end
    end

    if (core_in_reset && $realtime > judge_from) begin
      if (reset_age > 4 * core_period_ns && sw_port_state !== STATE_RESET) begin
        fail($sformatf("port %0d: sw_port_state %0d during the core reset", port, sw_port_state));
      end
      if (reset_age > 2 * core_period_ns && sw_rx_valid !== 1'b0) begin
        fail($sformatf("port %0d: sw_rx_valid %b during the core reset", port, sw_rx_valid));
      end
    end else if ($realtime - core_release_time > 3 * core_period_ns) begin
      if ($isunknown(sw_rx_valid) || $isunknown(sw_port_state) || (sw_rx_valid && $isunknown(sw_rx_crc_err))) begin
        fail($sformatf("port %0d: sw_rx_valid %b, sw_rx_crc_err %b or sw_port_state %b unknown", port,
            sw_rx_valid, sw_rx_crc_err, sw_port_state));
      end
      if (sw_rx_valid === 1'b1) begin
        if (kind_of(sw_rx_data) == KIND_DATA) begin
          note_data(port);
        end
        if (measuring && kind_of(sw_rx_data) == KIND_DATA && !sw_rx_crc_err) begin
          rx_measured[port]++;
        end
        scoreboard.rx_delivered(port, sw_rx_data, sw_rx_crc_err);
      end
      scoreboard.rx_check_late(port, 120.0);

      // the reported state follows the lane signals by two or three cycles
      if (phy_in_reset[port]) begin
        if (reset_age > (4 + link_sync_late_edges) * core_period_ns && sw_port_state !== STATE_RESET) begin
          fail($sformatf("port %0d: sw_port_state %0d during the port's phy reset", port, sw_port_state));
        end
      end else begin
        state_ok = 1'b0;
        for (int index = 1; index < 7; index++) begin
          if (!$isunknown(sw_port_state) && computed[index] == int'(sw_port_state)) begin
            state_ok = 1'b1;
          end
        end
        if ($realtime - reset_release_time[port] < 24 * core_period_ns && sw_port_state === STATE_RESET) begin
          state_ok = 1'b1;
        end
        if (!state_ok) begin
          fail($sformatf("port %0d: sw_port_state %0d, the lanes give %0d", port, sw_port_state, computed[3]));
        end
      end
    end
  end

endmodule
