class lpm_tb_scoreboard;

  typedef struct {
    flit_t expected;
    int stream;
    int flow;
    int seq;
    longint accepted_cycle;
    realtime accepted_time;
    bit may_be_lost;
    bit lost;
    bit arrived;
    realtime arrived_time;
    int port;
    int must_port;
  } tx_record_t;

  typedef struct {
    int stream;
    int flow;
    int seq;
  } origin_t;

  tx_record_t records [longint];
  origin_t origin_of [longint];
  longint id_of [longint];
  longint next_id;
  int next_seq [PORTS][FLOWS];
  int last_arrived_seq [PORTS][FLOWS];
  int current_port [FLOWS];
  int home_now [FLOWS];
  int home_before [FLOWS];
  longint home_changed_cycle [FLOWS];
  int outstanding_of_stream [PORTS];
  int outstanding_of_flow [FLOWS];
  number_queue other_accepted_cycle [PORTS];
  rx_record_queue rx_queue [PORTS];
  bit rx_loss_window [PORTS];

  int accepted;
  int arrived;
  int lost;
  int dropped_kinds;
  int configs;
  int rx_sent;
  int rx_seen;
  int rx_lost;
  int arrived_at [PORTS];

  function new();
    next_id = 0;
    accepted = 0;
    arrived = 0;
    lost = 0;
    dropped_kinds = 0;
    configs = 0;
    rx_sent = 0;
    rx_seen = 0;
    rx_lost = 0;
    for (int port = 0; port < PORTS; port++) begin
      other_accepted_cycle[port] = new();
      rx_queue[port] = new();
      outstanding_of_stream[port] = 0;
      rx_loss_window[port] = 1'b0;
      arrived_at[port] = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        next_seq[port][flow] = 0;
        last_arrived_seq[port][flow] = -1;
      end
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      outstanding_of_flow[flow] = 0;
    end
    reset_flow_table();
  endfunction

  function void reset_flow_table();
    for (int flow = 0; flow < FLOWS; flow++) begin
      current_port[flow] = flow % PORTS;
      home_now[flow] = flow % PORTS;
      home_before[flow] = flow % PORTS;
      home_changed_cycle[flow] = -100000;
    end
  endfunction

  function longint key_of(int stream, int flow, int seq);
    return (longint'(stream * FLOWS + flow) << 24) | longint'(seq);
  endfunction

  // a new data flit for a stream, with its identity in the payload
  function flit_t new_data_flit(int stream, int flow);
    flit_t flit;
    origin_t origin;
    flit[KIND_HI:KIND_LO] = KIND_DATA;
    flit[FLOW_HI:FLOW_LO] = FLOW_BITS'(flow);
    flit[243:32] = {random_source.next64(), random_source.next64(), random_source.next64(), random_source.next64()};
    flit[235:204] = identity_field(next_id);
    flit[31:0] = 32'(random_source.next64());
    origin.stream = stream;
    origin.flow = flow;
    origin.seq = next_seq[stream][flow];
    origin_of[next_id] = origin;
    id_of[key_of(stream, flow, next_seq[stream][flow])] = next_id;
    next_seq[stream][flow]++;
    next_id++;
    return flit;
  endfunction

  function longint id_in(flit_t flit);
    return identity_of(flit);
  endfunction

  // sw_tx handshake
  function void accept(int stream, flit_t flit, bit in_reset);
    tx_record_t record;
    longint id;
    if (in_reset) begin
      // handshaked on an edge that already resets the queue
    end else if (core_flit_dropped(flit)) begin
      dropped_kinds++;
      push_number(other_accepted_cycle[stream], core_cycle);
      return;
    end
    if (in_reset && kind_of(flit) != KIND_DATA) begin
      return;
    end
    if (kind_of(flit) == KIND_CONFIG) begin
      configs++;
      push_number(other_accepted_cycle[stream], core_cycle);
      apply_config(stream, flit);
      return;
    end
    id = id_in(flit);
    if (!origin_of.exists(id) || origin_of[id].stream != stream) begin
      fail($sformatf("stream %0d: the bench offered a data flit it did not make", stream));
      return;
    end
    record.expected = tx_expected(flit);
    record.stream = stream;
    record.flow = flow_of(flit);
    record.seq = origin_of[id].seq;
    record.accepted_cycle = core_cycle;
    record.accepted_time = $realtime;
    record.may_be_lost = in_reset;
    record.lost = 1'b0;
    record.arrived = 1'b0;
    record.arrived_time = 0;
    record.port = -1;
    record.must_port = -1;
    records[id] = record;
    accepted++;
    outstanding_of_stream[stream]++;
    outstanding_of_flow[record.flow]++;
    if (id == latency_probe_id) begin
      latency_probe_accepted = $realtime;
    end
  endfunction

  function void apply_config(int stream, flit_t flit);
    int flow;
    int target;
    logic [31:0] data;
    bit power_before [PORTS];
    target = int'(flit[TARGET_HI:TARGET_LO]);
    data = flit[DATA_HI:DATA_LO];
    flow = flow_of(flit);
    for (int port = 0; port < PORTS; port++) begin
      power_before[port] = registers.power_enable[port];
    end
    registers.write(flit);
    if (target < PORTS) begin
      registers_changed[target] = $realtime;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (power_before[port] != registers.power_enable[port]) begin
        power_changed[port] = $realtime;
        trace(port, $sformatf("POWER_ENABLE %b from stream %0d", registers.power_enable[port], stream));
      end
    end
    if (target == int'(TARGET_FLOW_TABLE) && int'(data[2:0]) < PORTS && int'(data[2:0]) != home_now[flow]) begin
      home_before[flow] = home_now[flow];
      home_now[flow] = int'(data[2:0]);
      home_changed_cycle[flow] = core_cycle;
    end
  endfunction

  // the number of flits that a stream's queue may hold now
  function int stream_backlog(int stream);
    number_queue recent;
    recent = other_accepted_cycle[stream];
    while (recent.items.size() > 0 && recent.items[0] < core_cycle - 64) begin
      void'(recent.items.pop_front());
    end
    return outstanding_of_stream[stream] + recent.items.size();
  endfunction

  // every flit not yet delivered may be lost to a reset
  function void mark_tx_may_be_lost(int port);
    foreach (records[id]) begin
      if (!records[id].arrived && (port < 0 || current_port[records[id].flow] == port)) begin
        records[id].may_be_lost = 1'b1;
      end
    end
  endfunction

  function void mark_rx_may_be_lost(int port);
    rx_record_queue queue;
    queue = rx_queue[port];
    foreach (queue.items[index]) begin
      queue.items[index].may_be_lost = 1'b1;
    end
  endfunction

  function bit state_seen(int port, longint cycle, logic [1:0] state);
    return state_history[port][cycle % HISTORY_CYCLES] == state;
  endfunction

  // a flit that left its flow's current port: the grant must have seen that port asleep,
  // the destination awake, and no awake port between them
  function bit steering_allowed(int from, int to, longint first_cycle, longint last_cycle);
    bit between_awake;
    if (first_cycle < core_cycle - HISTORY_CYCLES + 1) begin
      first_cycle = core_cycle - HISTORY_CYCLES + 1;
    end
    for (longint cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      if (state_seen(from, cycle, STATE_ASLEEP) && state_seen(to, cycle, STATE_AWAKE)) begin
        between_awake = 1'b0;
        for (int step = 1; (from + step) % PORTS != to; step++) begin
          if (state_seen((from + step) % PORTS, cycle, STATE_AWAKE)) begin
            between_awake = 1'b1;
          end
        end
        if (!between_awake) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function bit home_awake_seen(int home, longint first_cycle, longint last_cycle);
    for (longint cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      if (state_seen(home, cycle, STATE_AWAKE)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function bit home_awake_throughout(int home, longint first_cycle, longint last_cycle);
    if (first_cycle < core_cycle - HISTORY_CYCLES + 1) begin
      return 1'b0;
    end
    for (longint cycle = first_cycle; cycle <= last_cycle; cycle++) begin
      if (!state_seen(home, cycle, STATE_AWAKE)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a data flit gathered by a port's peer
  function void arrive(int port, flit_t flit);
    longint id;
    int stream;
    int flow;
    int seq;
    int from;
    longint missing;
    id = id_in(flit);
    if (!records.exists(id)) begin
      fail($sformatf("port %0d: a data flit that no stream sent reached the peer (%h)", port, flit));
      return;
    end
    if (records[id].arrived) begin
      fail($sformatf("port %0d: flit %0d arrived twice (first at port %0d)", port, id, records[id].port));
      return;
    end
    if (records[id].lost) begin
      fail($sformatf("port %0d: flit %0d arrived after a later flit of its flow", port, id));
      return;
    end
    if (flit != records[id].expected) begin
      fail($sformatf("port %0d: flit %0d arrived as %h, expected %h", port, id, flit, records[id].expected));
    end
    stream = records[id].stream;
    flow = records[id].flow;
    seq = records[id].seq;
    if (stale_reset_time >= 0 && records[id].accepted_time < stale_reset_time && $realtime > stale_reset_time + 20.0) begin
      fail($sformatf("port %0d: flit %0d, accepted before the core reset, arrived %0.1f ns after it", port, id,
          $realtime - stale_reset_time));
    end

    // order of one flow from one stream
    if (seq <= last_arrived_seq[stream][flow]) begin
      fail($sformatf("port %0d: stream %0d flow %0d flit %0d arrived after flit %0d", port, stream, flow, seq,
          last_arrived_seq[stream][flow]));
    end else begin
      for (int earlier = last_arrived_seq[stream][flow] + 1; earlier < seq; earlier++) begin
        missing = id_of[key_of(stream, flow, earlier)];
        if (records.exists(missing) && records[missing].may_be_lost && !records[missing].arrived) begin
          records[missing].lost = 1'b1;
          lost++;
          outstanding_of_stream[stream]--;
          outstanding_of_flow[flow]--;
        end else if (records.exists(missing)) begin
          fail($sformatf("port %0d: stream %0d flow %0d flit %0d overtook flit %0d", port, stream, flow, seq, earlier));
        end
      end
      last_arrived_seq[stream][flow] = seq;
    end

    // destination
    from = current_port[flow];
    if (records[id].must_port >= 0 && port != records[id].must_port) begin
      fail($sformatf("flit %0d of flow %0d reached port %0d, the rules give port %0d", id, flow, port,
          records[id].must_port));
    end else if (port != from) begin
      if (port == home_now[flow] || (port == home_before[flow]
          && home_changed_cycle[flow] > records[id].accepted_cycle - 400)) begin
        if (!home_awake_seen(port, records[id].accepted_cycle, core_cycle)) begin
          fail($sformatf("flit %0d of flow %0d moved home to port %0d, which was never awake", id, flow, port));
        end
      end else if (!steering_allowed(from, port, records[id].accepted_cycle - 2, core_cycle)) begin
        fail($sformatf("flit %0d of flow %0d left port %0d for port %0d against the steering rule", id, flow,
            from, port));
      end
    end

    // the lookups never send a flit away from its home while they see the home awake, so a
    // flit away from an unchanged home was granted in a cycle in which the home was not awake
    if (port != home_now[flow] && !records[id].may_be_lost && home_changed_cycle[flow] < records[id].accepted_cycle - 8
        && home_awake_throughout(home_now[flow], records[id].accepted_cycle - 2, core_cycle)) begin
      fail($sformatf("flit %0d of flow %0d left port %0d, and its home port %0d was awake from its acceptance on", id,
          flow, port, home_now[flow]));
    end
    current_port[flow] = port;

    records[id].arrived = 1'b1;
    records[id].arrived_time = $realtime;
    records[id].port = port;
    push_number(arrival_log[port], id);
    arrived++;
    arrived_at[port]++;
    outstanding_of_stream[stream]--;
    outstanding_of_flow[flow]--;
  endfunction

  // flits of the peers
  function flit_t new_peer_flit(int port, int flow);
    flit_t flit;
    flit[KIND_HI:KIND_LO] = KIND_DATA;
    flit[FLOW_HI:FLOW_LO] = FLOW_BITS'(flow);
    flit[243:32] = {random_source.next64(), random_source.next64(), random_source.next64(), random_source.next64()};
    return with_crc(flit);
  endfunction

  function void peer_sent(int port, flit_t flit);
    rx_outcome_t outcome;
    rx_record_t record;
    rx_record_queue queue;
    outcome = rx_expected(flit);
    if (!outcome.delivered) begin
      return;
    end
    record.flit = flit;
    record.crc_err = outcome.crc_err;
    record.may_be_lost = rx_loss_window[port];
    record.sent = $realtime;
    queue = rx_queue[port];
    queue.items.push_back(record);
    rx_sent++;
  endfunction

  function void rx_delivered(int port, flit_t flit, logic crc_err);
    rx_record_queue queue;
    queue = rx_queue[port];
    while (queue.items.size() > 0 && queue.items[0].may_be_lost && queue.items[0].flit != flit) begin
      void'(queue.items.pop_front());
      rx_lost++;
    end
    if (queue.items.size() == 0) begin
      fail($sformatf("port %0d: sw_rx delivered %h, which the peer never sent or already delivered", port, flit));
      return;
    end
    if (queue.items[0].flit != flit) begin
      fail($sformatf("port %0d: sw_rx delivered %h, expected %h", port, flit, queue.items[0].flit));
      void'(queue.items.pop_front());
      return;
    end
    if (crc_err !== queue.items[0].crc_err) begin
      fail($sformatf("port %0d: sw_rx_crc_err %b for a flit whose crc is %s", port, crc_err,
          queue.items[0].crc_err ? "wrong" : "right"));
    end
    void'(queue.items.pop_front());
    rx_seen++;
  endfunction

  // a received flit must reach sw_rx within a bounded time
  function void rx_check_late(int port, realtime limit_ns);
    rx_record_queue queue;
    queue = rx_queue[port];
    if (queue.items.size() > 0 && !queue.items[0].may_be_lost && $realtime - queue.items[0].sent > limit_ns) begin
      fail($sformatf("port %0d: flit sent by the peer at %0.1f ns did not reach sw_rx within %0.1f ns", port,
          queue.items[0].sent, limit_ns));
      void'(queue.items.pop_front());
    end
  endfunction

  function int tx_outstanding();
    int count;
    count = 0;
    foreach (records[id]) begin
      if (!records[id].arrived && !records[id].may_be_lost) begin
        count++;
      end
    end
    return count;
  endfunction

  function int unarrived_marked();
    int count;
    count = 0;
    foreach (records[id]) begin
      if (records[id].may_be_lost && !records[id].arrived) begin
        count++;
      end
    end
    return count;
  endfunction

  function int rx_outstanding();
    int count;
    rx_record_queue queue;
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      queue = rx_queue[port];
      foreach (queue.items[index]) begin
        if (!queue.items[index].may_be_lost) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // data flits accepted for flows whose current port is the given one and not delivered
  function int held_for(int port);
    int count;
    count = 0;
    foreach (records[id]) begin
      if (!records[id].arrived && !records[id].lost && current_port[records[id].flow] == port) begin
        count++;
      end
    end
    return count;
  endfunction

  // the last flit of a stream accepted by a given cycle and not yet delivered
  function longint latest_waiting(int stream, longint by_cycle);
    longint latest;
    longint latest_cycle;
    latest = -1;
    latest_cycle = -1;
    foreach (records[id]) begin
      if (!records[id].arrived && !records[id].lost && records[id].stream == stream
          && records[id].accepted_cycle <= by_cycle && records[id].accepted_cycle > latest_cycle) begin
        latest = id;
        latest_cycle = records[id].accepted_cycle;
      end
    end
    return latest;
  endfunction

  function void final_check();
    rx_record_queue queue;
    int missing;
    missing = 0;
    foreach (records[id]) begin
      if (!records[id].arrived && !records[id].may_be_lost) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("flit %0d of stream %0d flow %0d accepted at cycle %0d never reached a peer", id,
              records[id].stream, records[id].flow, records[id].accepted_cycle));
        end
      end
    end
    if (missing > 5) begin
      fail($sformatf("%0d accepted flits never reached a peer", missing));
    end
    for (int port = 0; port < PORTS; port++) begin
      queue = rx_queue[port];
      foreach (queue.items[index]) begin
        if (!queue.items[index].may_be_lost) begin
          fail($sformatf("port %0d: flit sent by the peer at %0.1f ns never reached sw_rx", port,
              queue.items[index].sent));
          break;
        end
      end
    end
  endfunction

endclass
