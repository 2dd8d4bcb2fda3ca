// one end of a link as the lane power rules describe it, stepped once per phy_clk cycle
class lpm_ref_link_end;

  // settings, in cycles of this end's clock
  bit power_enable;
  bit auto_request;
  int threshold [LANES];
  int break_even [LANES];
  int timeout;

  // fault settings: answer_mode 0 answers by the rules, 1 refuses all, 2 stays silent
  int answer_mode;
  int silent_requests;
  bit wake;

  // a slow end raises its power-down request late, and a hasty one drops it again at once,
  // as after a core reset; -1 turns either off
  int raise_after;
  int release_after;

  // lanes
  logic [3:0] relock_done;
  logic [3:0] relock_before;
  logic [3:0] pd_req;
  logic [3:0] disabled;
  int timer [LANES];

  // handshake
  bit open;
  int lane;
  bit requester_open;
  bit responder;
  logic [7:0] own_seq;
  logic [7:0] peer_seq;
  logic [7:0] last_seq;
  int requested_lane;
  int acked_lane;
  logic [7:0] acked_seq;
  bit own_marker_queued;
  bit own_marker_sent;
  bit peer_marker_seen;
  bit pd_raised;
  int wait_cycles;
  int raise_wait;
  bit wake_latched;
  int since_refusal;
  int forced_lane;

  // outcome counts, read by the bench
  int requests_sent;
  int repeats_sent;
  int acks_sent;
  int refusals_sent;
  int markers_sent;
  int gave_up;
  int slept;
  int cancelled;
  int wakes;

  flit_t control_queue [$];

  function new();
    power_enable = 1'b1;
    auto_request = 1'b0;
    for (int index = 0; index < LANES; index++) begin
      threshold[index] = 200;
      break_even[index] = 50;
    end
    timeout = 200;
    answer_mode = 0;
    silent_requests = 0;
    wake = 1'b0;
    raise_after = -1;
    release_after = -1;
    last_seq = 8'hff;
    requested_lane = -1;
    acked_lane = -1;
    acked_seq = 8'h00;
    reset();
  endfunction

  // link down at reset: no handshake, no request, four lanes when they relock, and a new
  // sequence count
  function void reset();
    last_seq = 8'hff;
    acked_lane = -1;
    relock_done = '0;
    relock_before = '0;
    pd_req = '0;
    disabled = '0;
    for (int index = 0; index < LANES; index++) begin
      timer[index] = 0;
    end
    close_handshake();
    wake_latched = 1'b0;
    since_refusal = 1 << 20;
    forced_lane = -1;
    control_queue.delete();
  endfunction

  function logic [3:0] usable();
    return relock_done & ~pd_req;
  endfunction

  function logic [3:0] asleep();
    return pd_req;
  endfunction

  function logic [3:0] tx_enable();
    return usable() & ~disabled;
  endfunction

  // highest usable lane with every lane above asleep, or -1
  function int sleep_candidate();
    logic [3:0] sleeping;
    logic [3:0] can_use;
    sleeping = asleep();
    can_use = usable();
    for (int index = LANES - 1; index >= 0; index--) begin
      if (can_use[index]) begin
        return index;
      end
      if (!sleeping[index]) begin
        return -1;
      end
    end
    return -1;
  endfunction

  function void close_handshake();
    open = 1'b0;
    lane = -1;
    requester_open = 1'b0;
    responder = 1'b0;
    own_marker_queued = 1'b0;
    own_marker_sent = 1'b0;
    peer_marker_seen = 1'b0;
    pd_raised = 1'b0;
    wait_cycles = 0;
    raise_wait = 0;
    disabled = '0;
  endfunction

  function void send(logic [3:0] opcode, int to_lane, logic [7:0] seq);
    control_queue.push_back(control_flit(opcode, 4'(1 << to_lane), seq));
  endfunction

  function bit agrees(int to_lane, bit tx_empty);
    if (answer_mode == 1) begin
      return 1'b0;
    end
    return power_enable
        && to_lane >= 0
        && to_lane == sleep_candidate()
        && timer[to_lane] > break_even[to_lane]
        && !wake
        && !wake_latched
        && (to_lane != 0 || tx_empty);
  endfunction

  function void request_lane(int to_lane);
    forced_lane = to_lane;
  endfunction

  function void start_request(int to_lane);
    open = 1'b1;
    lane = to_lane;
    requester_open = 1'b1;
    own_seq = last_seq + 8'd1;
    last_seq = own_seq;
    requested_lane = to_lane;
    wait_cycles = 0;
    send(OP_SLEEP_REQ, to_lane, own_seq);
    requests_sent++;
  endfunction

  // a link control flit with a good crc
  function void receive(flit_t flit, bit tx_empty);
    int flit_lane;
    logic [7:0] seq;
    flit_lane = lane_of_mask(mask_of(flit));
    seq = seq_of(flit);
    if (flit_lane < 0) begin
      return;
    end
    case (opcode_of(flit))
      OP_SLEEP_REQ: begin
        if (answer_mode == 2 || silent_requests > 0) begin
          if (silent_requests > 0) begin
            silent_requests--;
          end
          return;
        end
        if (flit_lane == acked_lane && seq == acked_seq) begin
          // a repeat of the last acknowledged request: again until its marker has arrived
          if (open && responder && flit_lane == lane && seq == peer_seq && !peer_marker_seen) begin
            // ignored when no other lane could carry the answer
            if ((usable() & ~(4'(1) << lane)) != 0) begin
              send(OP_SLEEP_ACK, flit_lane, seq);
              acks_sent++;
            end
          end else begin
            send(OP_SLEEP_NAK, flit_lane, seq);
            refusals_sent++;
          end
        end else if (open && requester_open && !own_marker_queued && flit_lane == lane) begin
          // crossing requests for one lane: the acknowledge is this end's marker
          if (agrees(flit_lane, tx_empty)) begin
            responder = 1'b1;
            peer_seq = seq;
            acked_lane = flit_lane;
            acked_seq = seq;
            own_marker_queued = 1'b1;
            send(OP_SLEEP_ACK, flit_lane, seq);
            acks_sent++;
          end else begin
            send(OP_SLEEP_NAK, flit_lane, seq);
            refusals_sent++;
          end
        end else if (!open && agrees(flit_lane, tx_empty)) begin
          open = 1'b1;
          lane = flit_lane;
          responder = 1'b1;
          peer_seq = seq;
          acked_lane = flit_lane;
          acked_seq = seq;
          own_marker_queued = 1'b1;
          wait_cycles = 0;
          send(OP_SLEEP_ACK, flit_lane, seq);
          acks_sent++;
        end else begin
          send(OP_SLEEP_NAK, flit_lane, seq);
          refusals_sent++;
        end
      end
      OP_SLEEP_ACK: begin
        if (open && requester_open && flit_lane == lane && seq == own_seq) begin
          requester_open = 1'b0;
          peer_marker_seen = 1'b1;
          if (!own_marker_queued) begin
            own_marker_queued = 1'b1;
            send(OP_MARKER, lane, own_seq);
            markers_sent++;
          end
        end
      end
      OP_SLEEP_NAK: begin
        if (open && requester_open && flit_lane == lane && seq == own_seq) begin
          requester_open = 1'b0;
          if (!own_marker_queued) begin
            since_refusal = 0;
            end_handshake();
          end
        end
      end
      OP_MARKER: begin
        if (open && responder && flit_lane == lane && seq == peer_seq) begin
          peer_marker_seen = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // the transmitter has sent the last word of a control flit
  function void sent(flit_t flit);
    if (open && own_marker_queued && !own_marker_sent && lane_of_mask(mask_of(flit)) == lane) begin
      if (opcode_of(flit) == OP_MARKER || (opcode_of(flit) == OP_SLEEP_ACK && seq_of(flit) == peer_seq)) begin
        own_marker_sent = 1'b1;
        disabled[lane] = 1'b1;
        wait_cycles = 0;
      end
    end
  endfunction

  function void end_handshake();
    close_handshake();
    if (wake_latched) begin
      wake_latched = 1'b0;
      wake_sleeping();
    end
  endfunction

  function void wake_sleeping();
    logic [3:0] sleeping;
    sleeping = asleep();
    if (sleeping != 0) begin
      wakes++;
    end
    pd_req &= ~sleeping;
  endfunction

  // one cycle: the lane status of this end, whether its transmit path is empty, and
  // whether a data flit was sent or received in this cycle
  function void step(logic [3:0] lanes_up, bit tx_empty, bit data_moved);
    logic [3:0] can_use;
    int candidate;
    relock_before = relock_done;
    relock_done = lanes_up;
    can_use = usable();

    // idle timers
    for (int index = 0; index < LANES; index++) begin
      if (!can_use[index] || data_moved) begin
        timer[index] = 0;
      end else if (timer[index] < (1 << TIMER_BITS) - 1) begin
        timer[index]++;
      end
    end
    if (since_refusal < (1 << 20)) begin
      since_refusal++;
    end

    // a wake started by the far end
    for (int index = 0; index < LANES; index++) begin
      if (pd_req[index] && relock_done[index] && !relock_before[index]) begin
        pd_req[index] = 1'b0;
      end
    end

    // no lane up ends every handshake
    if (relock_done == 0 && relock_before != 0 && open) begin
      if (pd_raised && relock_before[lane]) begin
        slept++;
      end
      end_handshake();
    end

    if (open) begin
      wait_cycles++;
      if (pd_raised) begin
        if (!relock_done[lane]) begin
          slept++;
          end_handshake();
        end else if (wait_cycles >= timeout || (release_after >= 0 && wait_cycles >= release_after)) begin
          pd_req[lane] = 1'b0;
          gave_up++;
          end_handshake();
        end
      end else if (own_marker_sent && peer_marker_seen && raise_wait < raise_after) begin
        raise_wait++;
      end else if (own_marker_sent && peer_marker_seen) begin
        pd_req[lane] = 1'b1;
        pd_raised = 1'b1;
        wait_cycles = 0;
      end else if (own_marker_sent && wait_cycles >= timeout) begin
        gave_up++;
        end_handshake();
      end else if (requester_open && !own_marker_queued && lane == 0 && !tx_empty) begin
        cancelled++;
        end_handshake();
      end else if (requester_open && !own_marker_queued && wait_cycles >= timeout) begin
        send(OP_SLEEP_REQ, lane, own_seq);
        repeats_sent++;
        wait_cycles = 0;
      end
    end

    // wake
    if (wake || !power_enable) begin
      if (open) begin
        wake_latched = 1'b1;
      end else begin
        wake_sleeping();
      end
    end

    // new request
    if (!open) begin
      candidate = sleep_candidate();
      if (forced_lane >= 0) begin
        start_request(forced_lane);
        forced_lane = -1;
      end else if (auto_request && power_enable && candidate >= 0 && !wake && !wake_latched
          && timer[candidate] >= threshold[candidate]
          && (candidate != 0 || tx_empty)
          && since_refusal >= timeout) begin
        start_request(candidate);
      end
    end
  endfunction

endclass
