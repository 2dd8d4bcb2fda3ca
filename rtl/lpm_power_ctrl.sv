module lpm_power_ctrl
  import lpm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             link_rst_n,
  input  logic                             sequence_rst_n,
  input  logic                             phy_clk,
  input  logic                             phy_link_rst_n,
  input  logic                             scan_en,

  // registers
  input  logic                             power_enable,
  input  logic [LANES-1:0][TIMER_BITS-1:0] threshold,
  input  logic [LANES-1:0][TIMER_BITS-1:0] break_even,
  input  logic [HOLD_ADDR_BITS-1:0]        watermark,
  input  logic [15:0]                      timeout,

  // transmit path
  input  logic                             host_tx_valid,
  input  logic                             host_wake_hint,
  input  logic [HOLD_ADDR_BITS:0]          hold_occupancy,
  input  logic                             path_empty,
  input  logic                             data_written,
  input  logic                             data_received,

  // link control flits
  input  logic                             control_rx_valid,
  input  logic [3:0]                       control_rx_opcode,
  input  logic [LANES-1:0]                 control_rx_mask,
  input  logic [SEQ_BITS-1:0]              control_rx_sequence,
  output logic                             control_tx_valid,
  output logic                             control_tx_hold,
  output logic [3:0]                       control_tx_opcode,
  output logic [LANES-1:0]                 control_tx_mask,
  output logic [SEQ_BITS-1:0]              control_tx_sequence,
  input  logic                             control_tx_taken,

  // lanes
  output logic                             lane_available,
  output logic [LANES-1:0]                 closing,
  input  logic [LANES-1:0]                 marker_sent,
  input  logic [LANES-1:0]                 lanes_up,
  input  logic [EPOCH_BITS-1:0]            phy_link_epoch,
  output logic [EPOCH_BITS-1:0]            link_epoch,
  output logic [LANES-1:0]                 lane_pd_req,
  output logic [1:0]                       port_state
);

  localparam logic [TIMER_BITS-1:0] TIMER_TOP = TIMER_MAX - 1'b1;

  logic [LANES-1:0]                 lane_up;
  logic [EPOCH_BITS-1:0]            epoch_seen;
  logic                             link_dropped;
  logic [LANES-1:0]                 marker_left;
  logic [LANES-1:0]                 pd_seen;
  logic [LANES-1:0]                 pd_request;
  logic [LANES-1:0]                 usable;
  logic [LANES-1:0]                 asleep;

  logic [LANES-1:0][TIMER_BITS-1:0] timer;
  logic                             restart_timers;
  logic [LANES-1:0]                 candidate;
  logic [1:0]                       candidate_lane;
  logic [LANES-1:0]                 above_break_even;
  logic [LANES-1:0]                 reached;
  logic                             candidate_reached;
  logic                             candidate_above_break_even;
  logic                             candidate_free;
  logic                             lane_zero_clear;
  logic                             wake_now;

  logic                             handshake_open;
  logic [1:0]                       handshake_lane;
  logic [LANES-1:0]                 handshake_mask;
  logic                             requested;
  logic                             asking;
  logic                             responding;
  logic                             marker_taken;
  logic                             marker_gone;
  logic                             peer_marker;
  logic                             pd_raised;
  logic                             wake_latched;
  logic                             refused;
  logic [15:0]                      wait_count;
  logic                             expired;

  logic [SEQ_BITS-1:0]              own_sequence;
  logic                             acked_valid;
  logic [LANES-1:0]                 acked_mask;
  logic [SEQ_BITS-1:0]              acked_sequence;

  logic                             need_ack;
  logic                             need_marker;
  logic                             need_refuse;
  logic                             need_request;
  logic [LANES-1:0]                 refuse_mask;
  logic [SEQ_BITS-1:0]              refuse_sequence;

  logic                             request_received;
  logic                             ack_received;
  logic                             refusal_received;
  logic                             marker_received;
  logic                             repeat_request;
  logic                             answer_again;
  logic                             spare_lane;
  logic                             accept;
  logic                             refuse;
  logic                             start;
  logic                             cancel;
  logic                             raise;
  logic                             slept;
  logic                             give_up;
  logic                             fall_missed;
  logic                             finish;
  logic                             repeat_due;
  logic                             take_ack;
  logic                             take_marker;
  logic                             take_refuse;
  logic                             take_request;
  logic [1:0]                       release_delay;

  // crossings
  lpm_sync #(
    .WIDTH(LANES)
  ) u_lane_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(lanes_up),
    .sync_out(lane_up)
  );

  lpm_sync #(
    .WIDTH(LANES)
  ) u_marker_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(marker_sent),
    .sync_out(marker_left)
  );

  lpm_sync #(
    .WIDTH(LANES)
  ) u_pd_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(lane_pd_req),
    .sync_out(pd_seen)
  );

  lpm_sync #(
    .WIDTH(LANES)
  ) u_pd_sync (
    .clk(phy_clk),
    .rst_n(phy_link_rst_n),
    .async_in(pd_request),
    .sync_out(lane_pd_req)
  );

  lpm_sync #(
    .WIDTH(EPOCH_BITS)
  ) u_epoch_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(phy_link_epoch),
    .sync_out(epoch_seen)
  );

  // link drops as counted by the transmitter
  // a drop ends every handshake and every answer still to be sent, and the merge stage tags each
  // flit with the count before it, so the transmitter drops the link control flits of the old link
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_epoch <= '0;
    end else begin
      link_epoch <= epoch_seen;
    end
  end

  assign link_dropped = epoch_seen != link_epoch;

  // lane views
  assign usable = lane_up & ~pd_request;
  assign asleep = ~lane_up & pd_request;
  assign lane_available = usable != '0;

  // idle timers
  assign restart_timers = data_written || data_received;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_timer
    logic                  timer_clk;
    logic                  timer_enable;
    logic [TIMER_BITS-1:0] count;

    assign timer_enable = !rst_n
      || (timer[lane] != '0 && (!usable[lane] || restart_timers))
      || (usable[lane] && !restart_timers && timer[lane] != TIMER_MAX);

    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(timer_enable),
      .test_enable(scan_en),
      .gated_clk(timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!rst_n || !usable[lane] || restart_timers) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign timer[lane] = count;
  end

  // highest usable lane with every lane above asleep
  always_comb begin
    logic searching;
    candidate = '0;
    searching = 1'b1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      candidate[lane] = searching && usable[lane];
      searching = searching && asleep[lane];
    end
  end

  assign candidate_lane = candidate[3] ? 2'd3 : candidate[2] ? 2'd2 : candidate[1] ? 2'd1 : 2'd0;

  // the threshold in use is clamped to break-even plus one and to 2^20 - 2
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    assign above_break_even[lane] = timer[lane] > break_even[lane];
    assign reached[lane] = timer[lane] >= TIMER_TOP || (timer[lane] >= threshold[lane] && above_break_even[lane]);
  end

  assign candidate_above_break_even = (candidate & above_break_even) != '0;
  assign candidate_reached = (candidate & reached) != '0;

  // a lane whose marker is still seen as sent waits until the transmitter has opened it again
  assign candidate_free = candidate != '0 && (candidate & marker_left) == '0;
  assign lane_zero_clear = !candidate[0] || (path_empty && !host_tx_valid);

  assign wake_now = hold_occupancy > {1'b0, watermark}
    || (!path_empty && usable == '0)
    || host_wake_hint
    || !power_enable;

  // received link control flits
  assign handshake_mask = LANES'(1) << handshake_lane;
  assign request_received = control_rx_valid && control_rx_opcode == OP_SLEEP_REQ;
  assign ack_received = control_rx_valid && control_rx_opcode == OP_SLEEP_ACK
    && handshake_open && asking && control_rx_mask == handshake_mask && control_rx_sequence == own_sequence;
  assign refusal_received = control_rx_valid && control_rx_opcode == OP_SLEEP_NAK
    && handshake_open && asking && !responding && control_rx_mask == handshake_mask && control_rx_sequence == own_sequence;
  assign marker_received = control_rx_valid && control_rx_opcode == OP_MARKER
    && handshake_open && responding && !peer_marker && control_rx_mask == acked_mask && control_rx_sequence == acked_sequence;

  // a repeat of the last acknowledged request is answered again only until the requester's marker arrives
  assign repeat_request = acked_valid && control_rx_mask == acked_mask && control_rx_sequence == acked_sequence;
  assign answer_again = request_received && repeat_request && handshake_open && responding && !peer_marker && !finish;

  // with the handshake's lane the last one there is nothing to answer on, and an answer held
  // behind a waiting flit would leave after the handshake has given up, so the repeat is ignored
  assign spare_lane = (usable & ~handshake_mask) != '0;
  assign accept = request_received && !repeat_request && !finish
    && power_enable
    && control_rx_mask == candidate
    && candidate_free
    && candidate_above_break_even
    && !wake_now
    && !wake_latched
    && lane_zero_clear
    && (!handshake_open || (asking && !responding && control_rx_mask == handshake_mask));
  assign refuse = request_received && !answer_again && !accept && lane_up != '0;

  // own request
  assign start = !handshake_open
    && !control_rx_valid
    && !refused
    && power_enable
    && candidate_free
    && candidate_reached
    && !wake_now
    && lane_zero_clear;

  // a flit for lane 0 before the marker is taken ends the request, also in the cycle that would take it
  assign cancel = handshake_open && requested && handshake_lane == 2'd0 && !marker_taken && host_tx_valid;

  // ends of a handshake
  assign expired = wait_count >= timeout;
  assign raise = handshake_open && marker_gone && peer_marker && !pd_raised;
  assign slept = handshake_open && pd_raised && (lane_up & handshake_mask) == '0;
  assign give_up = handshake_open && marker_gone && !peer_marker && expired;
  assign fall_missed = handshake_open && pd_raised && (lane_up & handshake_mask) != '0 && expired;
  assign repeat_due = handshake_open && asking && !marker_gone && !need_request && expired;
  assign finish = handshake_open && (lane_up == '0 || link_dropped || cancel || refusal_received || slept || give_up || fall_missed);

  // control flit to send: answers first, then the marker, refusals and requests
  assign control_tx_valid = need_ack || need_marker || need_refuse || need_request;
  assign control_tx_hold = cancel;
  assign take_ack = control_tx_taken && need_ack;
  assign take_marker = control_tx_taken && !need_ack && need_marker;
  assign take_refuse = control_tx_taken && !need_ack && !need_marker && need_refuse;
  assign take_request = control_tx_taken && !need_ack && !need_marker && !need_refuse;

  always_comb begin
    if (need_ack) begin
      control_tx_opcode = OP_SLEEP_ACK;
      control_tx_mask = acked_mask;
      control_tx_sequence = acked_sequence;
    end else if (need_marker) begin
      control_tx_opcode = OP_MARKER;
      control_tx_mask = handshake_mask;
      control_tx_sequence = own_sequence;
    end else if (need_refuse) begin
      control_tx_opcode = OP_SLEEP_NAK;
      control_tx_mask = refuse_mask;
      control_tx_sequence = refuse_sequence;
    end else begin
      control_tx_opcode = OP_SLEEP_REQ;
      control_tx_mask = handshake_mask;
      control_tx_sequence = own_sequence;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      handshake_open <= 1'b0;
      handshake_lane <= '0;
      requested <= 1'b0;
      asking <= 1'b0;
      responding <= 1'b0;
      marker_taken <= 1'b0;
      marker_gone <= 1'b0;
      peer_marker <= 1'b0;
      pd_raised <= 1'b0;
      wake_latched <= 1'b0;
      need_ack <= 1'b0;
      need_marker <= 1'b0;
      need_request <= 1'b0;
      closing <= '0;
    end else if (finish) begin
      handshake_open <= 1'b0;
      requested <= 1'b0;
      asking <= 1'b0;
      responding <= 1'b0;
      marker_taken <= 1'b0;
      marker_gone <= 1'b0;
      peer_marker <= 1'b0;
      pd_raised <= 1'b0;
      wake_latched <= 1'b0;
      need_ack <= 1'b0;
      need_marker <= 1'b0;
      need_request <= 1'b0;
      closing <= '0;
    end else if (start) begin
      handshake_open <= 1'b1;
      handshake_lane <= candidate_lane;
      requested <= 1'b1;
      asking <= 1'b1;
      need_request <= 1'b1;
    end else begin
      if (accept) begin
        handshake_open <= 1'b1;
        responding <= 1'b1;
        need_ack <= 1'b1;
        closing <= control_rx_mask;
        if (!handshake_open) begin
          handshake_lane <= candidate_lane;
        end
      end else if (answer_again && spare_lane) begin
        need_ack <= 1'b1;
      end else if (take_ack) begin
        need_ack <= 1'b0;
      end

      if (ack_received) begin
        asking <= 1'b0;
        peer_marker <= 1'b1;
        need_request <= 1'b0;
        if (!responding) begin
          need_marker <= 1'b1;
          closing <= handshake_mask;
        end
      end else if (repeat_due) begin
        need_request <= 1'b1;
      end else if (take_request) begin
        need_request <= 1'b0;
      end

      if (take_marker) begin
        need_marker <= 1'b0;
      end

      if (marker_received) begin
        peer_marker <= 1'b1;
      end

      if (take_ack || take_marker) begin
        marker_taken <= 1'b1;
      end

      if (marker_taken && (marker_left & handshake_mask) != '0) begin
        marker_gone <= 1'b1;
      end

      if (raise) begin
        pd_raised <= 1'b1;
      end

      wake_latched <= handshake_open && (wake_latched || wake_now);
    end
  end

  // one wait counter for answers, markers, the lane to fall and the pause after a refusal
  always_ff @(posedge clk) begin
    if (!link_rst_n || start || repeat_due || raise || refusal_received
        || (marker_taken && !marker_gone && (marker_left & handshake_mask) != '0)) begin
      wait_count <= '0;
    end else if ((handshake_open || refused) && wait_count != '1) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      refused <= 1'b0;
    end else if (refusal_received) begin
      refused <= 1'b1;
    end else if (!handshake_open && expired) begin
      refused <= 1'b0;
    end
  end

  // a refusal waits for the merge stage, and a newer one replaces it
  always_ff @(posedge clk) begin
    if (!link_rst_n || link_dropped) begin
      need_refuse <= 1'b0;
    end else if (refuse) begin
      need_refuse <= 1'b1;
    end else if (take_refuse) begin
      need_refuse <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse) begin
      refuse_mask <= control_rx_mask;
      refuse_sequence <= control_rx_sequence;
    end
  end

  // link sequence state, kept through a core reset
  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      own_sequence <= '1;
      acked_valid <= 1'b0;
      acked_mask <= '0;
      acked_sequence <= '0;
    end else begin
      if (start) begin
        own_sequence <= own_sequence + 1'b1;
      end
      if (accept) begin
        acked_valid <= 1'b1;
        acked_mask <= control_rx_mask;
        acked_sequence <= control_rx_sequence;
      end
    end
  end

  // power-down requests
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      pd_request <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (raise && handshake_mask[lane]) begin
          pd_request[lane] <= 1'b1;
        end else if (fall_missed && handshake_mask[lane]) begin
          pd_request[lane] <= 1'b0;
        end else if ((!handshake_open || finish) && (wake_now || wake_latched) && asleep[lane]) begin
          pd_request[lane] <= 1'b0;
        end else if (lane_up[lane] && !(handshake_open && handshake_mask[lane])) begin
          pd_request[lane] <= 1'b0;
        end
      end
    end
  end

  // port state from the lane signals as seen here
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      release_delay <= '0;
      port_state <= STATE_RESET;
    end else begin
      release_delay <= {release_delay[0], 1'b1};
      if (!release_delay[1]) begin
        port_state <= STATE_RESET;
      end else if ((lane_up & ~pd_seen) != '0) begin
        port_state <= STATE_AWAKE;
      end else if ((~lane_up & ~pd_seen) != '0) begin
        port_state <= STATE_WAKING;
      end else begin
        port_state <= STATE_ASLEEP;
      end
    end
  end

endmodule
