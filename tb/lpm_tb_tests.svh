// sustained load on every port in both directions
task automatic run_workload();
  real lowest_tx;
  real lowest_rx;
  real lowest;
  for (int port = 0; port < PORTS; port++) begin
    stream_rate[port] = 100;
    stream_own_percent[port] = 100;
    peer_rate[port] = 100;
  end
  cycles(400);
  measure(2000, lowest_tx, lowest_rx);
  lowest = (lowest_tx < lowest_rx) ? lowest_tx : lowest_rx;
  $display("FIGURE lane_flits_per_cycle %0.4f", lowest);
  if (lowest < 0.99) begin
    fail($sformatf("sustained load gives %0.4f data flits per phy_clk cycle, one is specified", lowest));
  end

  // cross traffic through the crossbar, not measured: collisions at the destinations
  // leave the transmit FIFOs empty now and then until the hold buffers have filled
  for (int port = 0; port < PORTS; port++) begin
    stream_own_percent[port] = 50;
  end
  cycles(400);
endtask

// single flits to awake ports with empty hold buffers
task automatic run_latency();
  flit_t flit;
  int port;
  int stream;
  int waited;
  int derived;
  int worst;
  realtime word_time;
  realtime written;
  worst = 0;
  for (int sample = 0; sample < 30; sample++) begin
    port = sample % PORTS;
    stream = (sample + sample / PORTS) % PORTS;
    flit = scoreboard.new_data_flit(stream, port + PORTS * random_source.below(FLOWS / PORTS));
    latency_probe_id = scoreboard.id_in(flit);
    latency_probe_accepted = 0;
    latency_probe_first_word = 0;
    push_flit(stream_queue[stream], flit);
    waited = 0;
    while (latency_probe_first_word == 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (latency_probe_first_word == 0) begin
      fail($sformatf("latency sample %0d: the flit did not reach lane_tx of port %0d", sample, port));
      continue;
    end

    // the monitor samples a word one phy_clk edge after it appears
    word_time = latency_probe_first_word - phy_period_ns[port];
    written = latency_probe_accepted + (CROSSBAR_BUS_STAGE ? 8 : 7) * core_period_ns;
    if (word_time < written + 2 * phy_period_ns[port] - 0.002 || word_time > written + 4 * phy_period_ns[port] + 0.002) begin
      fail($sformatf("latency sample %0d, port %0d: first word %0.3f ns after acceptance, outside the third or fourth phy_clk edge after the transmit FIFO write",
          sample, port, word_time - latency_probe_accepted));
    end
    derived = int'($ceil((word_time - 3 * phy_period_ns[port] - latency_probe_accepted) / core_period_ns - 0.001));
    trace(port, $sformatf("latency sample %0d: first word %0.3f ns after the FIFO write, figure %0d", sample,
        word_time - written, derived));
    if (derived > worst) begin
      worst = derived;
    end
    cycles(20 + random_source.below(9));
  end
  latency_probe_id = -1;
  $display("FIGURE tx_latency_cycles %0d", worst);
endtask

// several streams to one port in one cycle, then credits run out at a port whose lanes never lock
task automatic run_contention();
  int port;
  int members [$];
  longint ids [$];
  int flows [$];
  int first_logged;
  int order [$];
  int last_granted [PORTS];
  int expected;
  int position;
  int flow;
  int waited;
  int held;
  int per_stream [PORTS];
  bit arrived_all;

  for (int index = 0; index < PORTS; index++) begin
    last_granted[index] = -1;
  end

  cycles(60);

  // 30 rounds of random members, then on each port stream 5 alone and stream 5 against
  // streams 0 and 3, since the order after a grant to the last stream wraps to stream 0
  for (int round = 0; round < 30 + 3 * PORTS; round++) begin
    port = (round < 30) ? round % PORTS : (round - 30) / 3;
    members.delete();
    ids.delete();
    flows.delete();
    if (round >= 30) begin
      if ((round - 30) % 3 != 0) begin
        members.push_back(((round - 30) % 3 == 1) ? 0 : 3);
      end
      members.push_back(5);
    end else begin
      for (int stream = 0; stream < PORTS; stream++) begin
        if (random_source.chance(65)) begin
          members.push_back(stream);
        end
      end
      while (members.size() < 2) begin
        members.delete();
        members.push_back(random_source.below(3));
        members.push_back(3 + random_source.below(3));
      end
    end
    first_logged = arrival_log[port].items.size();
    foreach (members[index]) begin
      flow = port + PORTS * ((members[index] * 7 + round) % (FLOWS / PORTS));
      if (round < 30 && round % 4 == 3 && index == 1) begin
        flow = flows[0];
      end
      flows.push_back(flow);
      ids.push_back(scoreboard.id_in(push_data(members[index], flow)));
    end
    waited = 0;
    arrived_all = 1'b0;
    while (!arrived_all && waited < 300) begin
      cycles(1);
      waited++;
      arrived_all = 1'b1;
      foreach (ids[index]) begin
        if (!scoreboard.records.exists(ids[index]) || !scoreboard.records[ids[index]].arrived) begin
          arrived_all = 1'b0;
        end
      end
    end
    if (!arrived_all) begin
      fail($sformatf("contention round %0d: not every flit reached port %0d", round, port));
      continue;
    end

    // grant order: round robin from the stream after the last granted
    order.delete();
    for (int index = first_logged; index < arrival_log[port].items.size(); index++) begin
      order.push_back(scoreboard.records[arrival_log[port].items[index]].stream);
    end
    for (int index = 0; index < order.size(); index++) begin
      if (index == 0 && last_granted[port] < 0) begin
        continue;
      end
      expected = -1;
      position = (index == 0) ? last_granted[port] : order[index-1];
      for (int step = 1; step <= PORTS && expected < 0; step++) begin
        foreach (members[member]) begin
          if (members[member] == (position + step) % PORTS) begin
            expected = members[member];
          end
        end
      end
      if (order[index] != expected) begin
        fail($sformatf("contention round %0d, port %0d: grant %0d went to stream %0d, round robin gives %0d", round,
            port, index, order[index], expected));
      end
    end
    last_granted[port] = order[order.size()-1];
    cycles(5 + random_source.below(5));
  end

  // port 5 is reset and its lanes never lock again; five streams then load it until its
  // credits and their queues are full
  lane_stuck[5] = 4'hf;
  @(negedge phy_clk[5]);
  assert_phy_reset(5);
  repeat (10) @(posedge phy_clk[5]);
  release_phy_reset(5);
  cycles(40);
  for (int stream = 0; stream < 5; stream++) begin
    clear_numbers(stream_flows[stream]);
    for (int index = 0; index < 6; index++) begin
      push_number(stream_flows[stream], 5 + PORTS * (stream * 6 + index));
    end
    stream_rate[stream] = 100;
    stream_accepted[stream] = 0;
  end
  clear_numbers(stream_flows[5]);
  for (int flow = 0; flow < FLOWS; flow++) begin
    if (flow % PORTS != 5) begin
      push_number(stream_flows[5], flow);
    end
  end
  stream_rate[5] = 60;
  peer_rate[0] = 50;
  peer_rate[1] = 50;
  cycles(900);
  held = scoreboard.held_for(5);
  if (held != HOLD_FLITS + 5 * 5) begin
    fail($sformatf("port 5 holds %0d flits with its lanes down, credits and five full queues give %0d", held,
        HOLD_FLITS + 5 * 5));
  end
  for (int stream = 0; stream < 5; stream++) begin
    if (sw_tx_ready[stream] !== 1'b0) begin
      fail($sformatf("stream %0d: sw_tx_ready high while its flits wait for credits", stream));
    end
  end

  // the lanes lock and everything drains in order
  first_logged = arrival_log[5].items.size();
  for (int stream = 0; stream < 5; stream++) begin
    stream_rate[stream] = 0;
  end
  lane_stuck[5] = 4'h0;
  cycles(700);
  for (int stream = 0; stream < PORTS; stream++) begin
    per_stream[stream] = 0;
  end
  for (int index = first_logged; index < first_logged + HOLD_FLITS && index < arrival_log[5].items.size(); index++) begin
    per_stream[scoreboard.records[arrival_log[5].items[index]].stream]++;
  end
  for (int stream = 0; stream < 5; stream++) begin
    if (per_stream[stream] < HOLD_FLITS / 5 - 12 || per_stream[stream] > HOLD_FLITS / 5 + 12) begin
      fail($sformatf("stream %0d got %0d of the first %0d grants at port 5, round robin gives about %0d", stream,
          per_stream[stream], HOLD_FLITS, HOLD_FLITS / 5));
    end
  end
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
endtask

// configuration flits are granted one a cycle over all streams
task automatic quiet_streams(int limit);
  int waited;
  waited = 0;
  while (waited < limit && (stream_queue[0].items.size() + stream_queue[1].items.size() + stream_queue[2].items.size()
      + stream_queue[3].items.size() + stream_queue[4].items.size() + stream_queue[5].items.size() != 0)) begin
    cycles(1);
    waited++;
  end
  cycles(40);
endtask

function automatic flit_t push_data(int stream, int flow);
  flit_t flit;
  flit = scoreboard.new_data_flit(stream, flow);
  push_flit(stream_queue[stream], flit);
  return flit;
endfunction

// lull, steering to the awake port, then full load until the flows are home again
// with the reset STEER_WATERMARK of 384 the carrier port fills before the home ports wake,
// and the rules then return the flows home only after many thousand cycles, so the run
// programs 16 before the full load
localparam int STEERING_RECOVERY_LIMIT = 1500;
localparam int STEERING_WATERMARK = 16;

task automatic run_steering();
  int window;
  int recovery_limit;
  int steer_watermark;
  int recovered_at;
  int counts [PORTS];
  int elapsed;
  bit all_back;
  int away;
  int first_logged [PORTS];
  int pair_port [3];
  int pair_streams;
  longint woke_cycle [PORTS];
  int drain_index [PORTS];
  longint surely_granted [PORTS];
  bit steered [FLOWS];
  realtime home_first [PORTS];
  int seen [PORTS];
  realtime deadline;

  for (int port = 1; port < PORTS; port++) begin
    enable_power(port, 48, 32, 256);
    peers[port].break_even = '{8, 8, 8, 8};
  end
  for (int port = 0; port < PORTS; port++) begin
    stream_rate[port] = 30;
    peer_rate[port] = 30;
  end
  cycles(200);
  quiet_all();
  for (int port = 1; port < PORTS; port++) begin
    wait_state(port, STATE_ASLEEP, 3000, "lull");
  end

  // flows of sleeping ports go to port 0, the first awake port after each
  for (int port = 0; port < PORTS; port++) begin
    first_logged[port] = arrival_log[port].items.size();
  end
  for (int stream = 1; stream < PORTS; stream++) begin
    for (int index = 0; index < 2; index++) begin
      void'(push_data(stream, stream + PORTS * index));
    end
  end
  cycles(150);
  for (int port = 1; port < PORTS; port++) begin
    if (arrival_log[port].items.size() != first_logged[port]) begin
      fail($sformatf("port %0d received flits while asleep with port 0 awake", port));
    end
    if (state_of(port) !== STATE_ASLEEP) begin
      fail($sformatf("port %0d woke for a few steered flits", port));
    end
  end

  // two streams look up flows of one sleeping port in one cycle: each sees the other's
  // lookup, so neither steers, and both flits go to that port and wake it. Each wave puts a
  // pair of streams on each of two or three ports, until every stream has met every port
  for (int port = 1; port < PORTS; port++) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_port_register(port, port, int'(REG_BREAK_EVEN0) + lane, 32'd8);
      write_port_register(port, port, int'(REG_THRESHOLD0) + lane, 32'd12);
    end
  end
  quiet_streams(200);
  for (int wave = 0; wave < 6; wave++) begin
    for (int member = 0; member < 3 - wave % 2; member++) begin
      pair_port[member] = (wave % 2 == 0) ? 1 + member : 4 + member;
      wait_state(pair_port[member], STATE_ASLEEP, 1500, "port asleep before a pair of lookups");
    end
    for (int member = 0; member < 3 - wave % 2; member++) begin
      pair_streams = 2 * ((member + wave / 2) % 3);
      for (int stream = pair_streams; stream < pair_streams + 2; stream++) begin
        scoreboard_must(push_data(stream, pair_port[member] + PORTS * (20 + stream)), pair_port[member]);
      end
    end
    cycles(60);
  end

  // port 0 the same, with port 1 awake after it
  write_port_register(1, 1, int'(REG_CONTROL), 32'd0);
  enable_power(0, 12, 8, 256);
  peers[0].break_even = '{8, 8, 8, 8};
  for (int pair = 0; pair < 3; pair++) begin
    wait_state(0, STATE_ASLEEP, 1500, "port 0 asleep before a pair of lookups");
    wait_state(1, STATE_AWAKE, 100, "port 1 awake beside it");
    for (int stream = 2 * pair; stream < 2 * pair + 2; stream++) begin
      scoreboard_must(push_data(stream, PORTS * (20 + stream)), 0);
    end
    cycles(60);
  end
  write_port_register(0, 0, int'(REG_CONTROL), 32'd0);
  write_port_register(1, 1, int'(REG_CONTROL), 32'd1);
  for (int port = 1; port < PORTS; port++) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_port_register(port, port, int'(REG_BREAK_EVEN0) + lane, 32'd32);
      write_port_register(port, port, int'(REG_THRESHOLD0) + lane, 32'd48);
    end
  end
  for (int port = 0; port < PORTS; port++) begin
    wait_state(port, (port == 0) ? STATE_AWAKE : STATE_ASLEEP, 1500, "states before full load");
  end

  // full load: port 0 passes the steering watermark, wakes the home ports, flows return
  steer_watermark = STEERING_WATERMARK;
  recovery_limit = STEERING_RECOVERY_LIMIT;
  void'($value$plusargs("steer_watermark=%d", steer_watermark));
  void'($value$plusargs("recovery_limit=%d", recovery_limit));
  push_flit(stream_queue[0], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'hffff_fc00 | 32'(steer_watermark)));
  cycles(10);
  for (int port = 0; port < PORTS; port++) begin
    stream_rate[port] = 100;
    stream_own_percent[port] = 100;
  end
  recovered_at = -1;
  window = 250;
  elapsed = 0;
  for (int port = 0; port < PORTS; port++) begin
    woke_cycle[port] = -1;
    home_first[port] = -1.0;
    seen[port] = arrival_log[port].items.size();
  end
  for (int flow = 0; flow < FLOWS; flow++) begin
    steered[flow] = 1'b0;
  end
  while (recovered_at < 0 && elapsed < recovery_limit) begin
    for (int port = 0; port < PORTS; port++) begin
      counts[port] = arrival_log[port].items.size();
    end

    // each home's flows wait on port 0 from its wake for what port 0 then held
    for (int step = 0; step < window; step++) begin
      cycles(1);
      for (int port = 1; port < PORTS; port++) begin
        if (woke_cycle[port] < 0 && state_of(port) === STATE_AWAKE) begin
          woke_cycle[port] = core_cycle;
          drain_index[port] = arrival_log[0].items.size() + scoreboard.held_for(0);
          surely_granted[port] = scoreboard.latest_waiting(0, core_cycle - 40);
          for (int flow = port; flow < FLOWS; flow += PORTS) begin
            steered[flow] = scoreboard.current_port[flow] == 0;
          end
        end
        for (; seen[port] < arrival_log[port].items.size(); seen[port]++) begin
          if (home_first[port] < 0 && steered[scoreboard.records[arrival_log[port].items[seen[port]]].flow]) begin
            home_first[port] = $realtime;
          end
        end
      end
    end
    elapsed += window;
    recovered_at = elapsed;
    for (int port = 0; port < PORTS; port++) begin
      if ((arrival_log[port].items.size() - counts[port]) * phy_period_ns[port] < 0.97 * window * core_period_ns) begin
        recovered_at = -1;
      end
    end
  end
  if (recovered_at < 0) begin
    fail($sformatf("per-port throughput not back to one flit per cycle within %0d cycles of full load",
        recovery_limit));
    for (int port = 0; port < PORTS; port++) begin
      note($sformatf("port %0d: %0d flits in the last %0d cycles", port, arrival_log[port].items.size() - counts[port],
          window));
    end
  end else begin
    note($sformatf("every port carries one flit per cycle again %0d cycles after full load began", recovered_at));
  end

  // the return bound for the pairs of each home and port 0
  for (int port = 1; port < PORTS; port++) begin
    if (home_first[port] < 0 || woke_cycle[port] < 0) begin
      fail($sformatf("no steered flow of home %0d back within %0d cycles of full load", port, elapsed));
    end else if (arrival_log[0].items.size() >= drain_index[port]) begin
      deadline = scoreboard.records[arrival_log[0].items[drain_index[port]-1]].arrived_time
          + RETURN_DELAY * core_period_ns;
      if (home_first[port] > deadline) begin
        fail($sformatf("a steered flow of home %0d reached it %0.1f ns after port 0 sent what it held at the home's wake, more than %0d cycles",
            port, home_first[port] - deadline + RETURN_DELAY * core_period_ns, RETURN_DELAY));
      end
    end

    // a flit of port 0's own stream accepted 40 cycles before the wake was granted before it,
    // since round robin over six queues of five serves it within 30 cycles of its lookup
    if (home_first[port] >= 0 && surely_granted[port] >= 0) begin
      if (scoreboard.records[surely_granted[port]].port == 0
          && home_first[port] < scoreboard.records[surely_granted[port]].arrived_time) begin
        fail($sformatf("a steered flow of home %0d reached it before port 0 sent flit %0d, granted before the home woke",
            port, surely_granted[port]));
      end
    end
    if (home_first[port] >= 0) begin
      note($sformatf("steered flows of home %0d there %0.1f ns after its wake", port,
          home_first[port] + (core_cycle - woke_cycle[port]) * core_period_ns - $realtime));
    end
  end

  // flows home: after a settling window, every flit leaves on its home port
  cycles(300);
  for (int port = 0; port < PORTS; port++) begin
    counts[port] = arrival_log[port].items.size();
  end
  cycles(300);
  away = 0;
  for (int port = 0; port < PORTS; port++) begin
    for (int index = counts[port]; index < arrival_log[port].items.size(); index++) begin
      if (scoreboard.records[arrival_log[port].items[index]].flow % PORTS != port) begin
        away++;
      end
    end
  end
  if (away != 0) begin
    fail($sformatf("%0d flits still left away from their home ports after recovery", away));
  end

  // a single busy flow steered beside another, as in steering_return, from port 1 to port 2
  quiet_all();
  for (int port = 2; port < PORTS; port++) begin
    write_port_register(port, port, int'(REG_CONTROL), 32'd0);
  end
  steering_return(1, 2);
  run_credit_wait_wake();
  run_staggered_wakes();
  run_move_read_wake();
  run_carrier_reset_wait();
  run_loaded_home_return();
endtask

// narrowing and waking under traffic, from both ends
task automatic wait_request(int port, int lane, int limit, string what);
  int requests_before;
  int waited;
  requests_before = dut_requests[port];
  waited = 0;
  while (!(dut_requests[port] > requests_before && (lane < 0 || dut_last_request_lane[port] == lane)) && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (waited >= limit) begin
    fail($sformatf("port %0d: %s: no sleep request within %0d cycles", port, what, limit));
  end
endtask

task automatic wait_lane_down(int port, int lane, int limit, string what);
  int waited;
  waited = 0;
  while (relock_of(port)[lane] !== 1'b0 && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (relock_of(port)[lane] !== 1'b0) begin
    fail($sformatf("port %0d: %s: lane %0d still up after %0d cycles", port, what, lane, limit));
  end
endtask

task automatic burst(int port, int rate, int length);
  stream_rate[port] = rate;
  stream_own_percent[port] = 100;
  peer_rate[port] = rate;
  cycles(length);
  stream_rate[port] = 0;
  peer_rate[port] = 0;
endtask

task automatic narrowing_by_port(int port);
  for (int round = 0; round < 4; round++) begin
    burst(port, 100, 120);
    wait_request(port, -1, 400, "gap after a burst");
    cycles(160);
  end
  if (dut_acks[port] + dut_markers[port] == 0) begin
    fail($sformatf("port %0d: no lane slept in the gaps between bursts", port));
  end
  burst(port, 100, 300);
  wait_usable(port, 4'hf, 600, "wake past the watermark under traffic");
endtask

function automatic int highest_usable_of(int port);
  for (int lane = LANES - 1; lane >= 0; lane--) begin
    if (usable_of(port)[lane]) begin
      return lane;
    end
  end
  return -1;
endfunction

// the port's timers restart with each data flit it sends or delivers, which the monitor sees
task automatic wait_idle(int port, int idle);
  while ($realtime - dut_last_data_time[port] < idle * core_period_ns) begin
    cycles(1);
  end
endtask

task automatic break_even_probe(int idle, int verdict);
  realtime sent;
  int lane;
  void'(push_data(2, 2));
  sent = dut_last_data_time[2];
  while (dut_last_data_time[2] == sent) begin
    cycles(1);
  end
  cycles(idle);
  lane = highest_usable_of(2);
  push_number(expect_verdict[2], verdict);
  peers[2].request_lane(lane);
  cycles(100);
  if (verdict == 1) begin
    wait_lane_down(2, lane, 200, "request over break-even");
  end
endtask

task automatic narrowing_by_peer();
  int lane;
  cycles(150);
  push_number(expect_verdict[2], 1);
  peers[2].request_lane(3);
  wait_lane_down(2, 3, 300, "peer request for lane 3 after a gap");

  // just under and just over break-even (120) after the last data flit
  break_even_probe(70, 2);
  break_even_probe(150, 1);

  // requests that the rules refuse
  stream_rate[2] = 100;
  stream_own_percent[2] = 100;
  cycles(60);
  push_number(expect_verdict[2], 2);
  peers[2].request_lane(2);
  cycles(120);
  push_number(expect_verdict[2], 2);
  peers[2].request_lane(0);
  cycles(120);
  stream_rate[2] = 0;
  wait_idle(2, 200);
  lane = highest_usable_of(2);
  push_number(expect_verdict[2], 1);
  peers[2].request_lane(lane);
  wait_lane_down(2, lane, 300, "peer request for the highest lane after a gap");

  // traffic at two lanes passes the watermark and wakes the port
  burst(2, 100, 250);
  wait_usable(2, 4'hf, 400, "wake past the watermark");
  if (expect_verdict[2].items.size() != 0) begin
    fail("port 2: a peer request went unanswered");
  end
endtask

task automatic narrowing_crossing();
  int markers_before;
  peer_cross[3] = 1'b1;
  push_number(expect_verdict[3], 1);
  markers_before = dut_markers[3];
  wait_lane_down(3, 3, 600, "crossing requests for lane 3");
  if (dut_markers[3] != markers_before) begin
    fail("port 3: a marker flit followed crossing requests, the acknowledge is the marker");
  end

  // crossing requests for different lanes are both refused
  peer_cross_other[3] = 1'b1;
  push_number(expect_verdict[3], 2);
  wait_request(3, 2, 400, "request for lane 2");
  cycles(80);
  if (expect_verdict[3].items.size() != 0) begin
    fail("port 3: the peer's request for another lane went unanswered");
  end
  write_port_register(3, 3, int'(REG_CONTROL), 32'd0);
  wait_usable(3, 4'hf, 400, "wake on POWER_ENABLE clear");
endtask

task automatic narrowing_peer_wake();
  int waited;
  wait_state(4, STATE_ASLEEP, 1500, "idle port");
  peers[4].wake = 1'b1;
  cycles(5);
  peers[4].wake = 1'b0;
  wait_usable(4, 4'hf, 200, "wake started by the peer");

  // again at two lanes with traffic
  stream_rate[4] = 0;
  waited = 0;
  while (usable_of(4) != 4'h3 && waited < 800) begin
    cycles(1);
    waited++;
  end
  stream_rate[4] = 40;
  stream_own_percent[4] = 100;
  peers[4].wake = 1'b1;
  cycles(5);
  peers[4].wake = 1'b0;
  wait_usable(4, 4'hf, 200, "wake started by the peer under traffic");
  stream_rate[4] = 0;
endtask

task automatic narrowing_refused();
  cycles(300);
  push_number(expect_verdict[5], 2);
  peers[5].request_lane(3);
  cycles(100);
  if (expect_verdict[5].items.size() != 0) begin
    fail("port 5: request not answered while POWER_ENABLE is clear");
  end
endtask

task automatic run_narrowing();
  for (int port = 1; port < PORTS; port++) begin
    if (port != 5) begin
      enable_power(port, (port == 2) ? 100000 : 60, (port == 2) ? 120 : 24, 200);
    end else begin
      dut_may_request[port] = 1'b0;
    end
    write_port_register(port, port, int'(REG_WATERMARK), 32'd48);
    peers[port].break_even = '{8, 8, 8, 8};
    peers[port].timeout = 400;
  end
  // ports 0 and 1 keep lane 0, so that their bursts are not steered to another port
  enable_power(0, 60, 24, 200);
  write_port_register(0, 0, int'(REG_WATERMARK), 32'd48);
  write_port_register(0, 0, int'(REG_THRESHOLD0), 32'd200000);
  write_port_register(1, 1, int'(REG_THRESHOLD0), 32'd200000);
  peers[0].break_even = '{8, 8, 8, 8};
  peers[0].timeout = 400;
  cycles(40);
  fork
    narrowing_by_port(0);
    narrowing_by_port(1);
    narrowing_by_peer();
    narrowing_crossing();
    narrowing_peer_wake();
    narrowing_refused();
  join
endtask

// forwarding hints
task automatic wait_pd_low(int port, logic [3:0] lanes, int limit, string what);
  int waited;
  waited = 0;
  while ((pd_of(port) & lanes) != 0 && waited < limit) begin
    cycles(1);
    waited++;
  end
  if ((pd_of(port) & lanes) != 0) begin
    fail($sformatf("port %0d: %s: lane_pd_req %b after %0d cycles", port, what, pd_of(port), limit));
  end
endtask

task automatic hint_wakes_port(int port);
  wait_state(port, STATE_ASLEEP, 1500, "idle port");
  dut_may_request[port] = 1'b0;
  sw_wake_hint[port] = 1'b1;
  wait_pd_low(port, 4'hf, 20, "hint");
  wait_usable(port, 4'hf, 200, "hint");
  cycles(300);
  sw_wake_hint[port] = 1'b0;
  dut_may_request[port] = 1'b1;
  wait_state(port, STATE_ASLEEP, 1500, "idle port after the hint");
endtask

task automatic hint_during_handshake(int port);
  wait_request(port, 3, 400, "first request");
  sw_wake_hint[port] = 1'b1;
  cycles(1);
  sw_wake_hint[port] = 1'b0;
  wait_lane_down(port, 3, 400, "handshake with a hint inside it");
  wait_pd_low(port, 4'h8, 40, "hint latched during the handshake");
  write_port_register(port, port, int'(REG_CONTROL), 32'd0);
  wait_usable(port, 4'hf, 300, "power off");
endtask

task automatic hint_while_awake(int port);
  cycles(400);
  if (pd_of(port) != 0) begin
    fail($sformatf("port %0d: lanes went to sleep while the hint was high", port));
  end
  sw_wake_hint[port] = 1'b0;
  dut_may_request[port] = 1'b1;
  wait_request(port, 3, 300, "request after the hint");
endtask

task automatic run_hint();
  for (int port = 0; port < PORTS; port++) begin
    enable_power(port, 40, 24, 200);
    peers[port].break_even = '{8, 8, 8, 8};
    peers[port].timeout = 400;
  end
  for (int port = 0; port < PORTS; port += 3) begin
    dut_may_request[port] = 1'b0;
    sw_wake_hint[port] = 1'b1;
  end
  fork
    hint_while_awake(0);
    hint_wakes_port(1);
    hint_during_handshake(2);
    hint_while_awake(3);
    hint_wakes_port(4);
    hint_during_handshake(5);
  join
  run_hint_relock();
endtask

// corrupted and lost flits in both directions
task automatic corrupt_data();
  peer_odd_kinds[0] = 1'b1;
  peer_rate[0] = 50;
  stream_rate[0] = 50;
  for (int round = 0; round < 8; round++) begin
    peer_corrupt_data[0] = 1;
    cycles(60);
  end

  // a corrupted request and a good control flit of an unknown opcode
  push_flit(peer_extra[0], control_flit(OP_SLEEP_REQ, 4'h8, 8'h11) ^ flit_t'(1 << 77));
  push_flit(peer_extra[0], with_crc(control_flit(4'h7, 4'h8, 8'h12)));
  push_flit(peer_extra[0], control_flit(OP_SLEEP_ACK, 4'h8, 8'h13) ^ flit_t'(1 << 5));
  cycles(100);
  peer_rate[0] = 0;
  stream_rate[0] = 0;
endtask

task automatic corrupt_lost_ack();
  int repeats_before;
  peer_corrupt_opcode[1] = OP_SLEEP_ACK;
  repeats_before = dut_repeats[1];
  wait_request(1, 3, 400, "first request");
  wait_lane_down(1, 3, 700, "request after a lost acknowledge");
  if (dut_repeats[1] == repeats_before) begin
    fail("port 1: the request was not repeated after its acknowledge was lost");
  end else if (dut_last_repeat_gap[1] > (200 + 30) * core_period_ns) begin
    fail($sformatf("port 1: request repeated after %0.1f ns, the time-out is 200 cycles", dut_last_repeat_gap[1]));
  end
endtask

task automatic corrupt_lost_marker();
  int waited;
  int words_before;
  realtime raised;
  peers[2].timeout = 100;
  peer_lose_opcode[2] = OP_MARKER;
  wait_request(2, 3, 400, "first request");
  waited = 0;
  while (pd_of(2)[3] !== 1'b1 && waited < 300) begin
    cycles(1);
    waited++;
  end
  if (pd_of(2)[3] !== 1'b1) begin
    fail("port 2: lane_pd_req[3] not raised after the acknowledge");
    return;
  end
  raised = $realtime;
  waited = 0;
  while (pd_of(2)[3] !== 1'b0 && waited < 400) begin
    cycles(1);
    waited++;
  end
  if (relock_of(2)[3] !== 1'b1) begin
    fail("port 2: lane 3 went down although the peer never saw the marker");
  end
  if (pd_of(2)[3] !== 1'b0 || $realtime - raised < (200 - 4) * core_period_ns
      || $realtime - raised > (200 + 40) * core_period_ns) begin
    fail($sformatf("port 2: lane_pd_req[3] lowered %0.1f ns after it rose, the time-out is 200 cycles",
        $realtime - raised));
  end

  // the lane carries words again, and the next attempt succeeds
  peers[2].timeout = 400;
  words_before = lane_words[2][3];
  burst(2, 100, 60);
  if (lane_words[2][3] == words_before) begin
    fail("port 2: lane 3 not used again after its handshake gave up");
  end
  wait_lane_down(2, 3, 800, "attempt after the lost marker");
endtask

task automatic corrupt_lost_request();
  peer_lose_opcode[3] = OP_SLEEP_REQ;
  wait_lane_down(3, 3, 900, "request lost once");
  if (dut_repeats[3] == 0) begin
    fail("port 3: the lost request was not repeated");
  end
endtask

task automatic corrupt_responder();
  cycles(200);
  peers[4].timeout = 120;

  // a corrupted request reaches sw_rx and gets no answer, its repeat gets one
  peer_corrupt_opcode[4] = OP_SLEEP_REQ;
  push_number(expect_verdict[4], 1);
  peers[4].request_lane(3);
  wait_lane_down(4, 3, 600, "request corrupted once");

  // the port's acknowledge is lost, the repeat is acknowledged again
  cycles(100);
  peer_lose_opcode[4] = OP_SLEEP_ACK;
  push_number(expect_verdict[4], 1);
  push_number(expect_verdict[4], 1);
  peers[4].request_lane(2);
  wait_lane_down(4, 2, 600, "acknowledge lost once");
  if (expect_verdict[4].items.size() != 0) begin
    fail("port 4: a repeated request was not acknowledged again");
  end
endtask

task automatic corrupt_unexpected();
  int markers_before;
  push_flit(peer_extra[5], control_flit(OP_SLEEP_ACK, 4'h8, 8'h40));
  push_flit(peer_extra[5], control_flit(OP_MARKER, 4'h8, 8'h41));
  push_flit(peer_extra[5], control_flit(OP_SLEEP_NAK, 4'h4, 8'h42));
  cycles(20);
  peers[5].silent_requests = 1;
  markers_before = dut_markers[5];
  write_port_register(5, 5, int'(REG_CONTROL), 32'd1);
  wait_request(5, 3, 400, "first request");
  push_flit(peer_extra[5], control_flit(OP_SLEEP_ACK, 4'h8, 8'h77));
  push_flit(peer_extra[5], control_flit(OP_SLEEP_ACK, 4'h4, 8'h00));
  cycles(100);
  if (dut_markers[5] != markers_before || pd_of(5) != 0) begin
    fail("port 5: acted on an acknowledge whose sequence number or mask does not match");
  end
  wait_lane_down(5, 3, 600, "request answered after the repeat");

  // the port's acknowledge of the peer's request for lane 2 is lost, and the repeat is
  // acknowledged again
  peers[5].timeout = 120;
  wait_idle(5, 60);
  peer_lose_opcode[5] = OP_SLEEP_ACK;
  push_number(expect_verdict[5], 1);
  push_number(expect_verdict[5], 1);
  peers[5].request_lane(2);
  wait_lane_down(5, 2, 600, "acknowledge lost once");
  if (expect_verdict[5].items.size() != 0) begin
    fail("port 5: a repeated request was not acknowledged again");
  end

  // a late repeat of the same request, after the handshake has ended, is refused
  cycles(30);
  push_number(expect_verdict[5], 2);
  push_flit(peer_extra[5], control_flit(OP_SLEEP_REQ, 4'h4, peers[5].last_seq));
  cycles(60);
  if (expect_verdict[5].items.size() != 0) begin
    fail("port 5: a late repeat of an acknowledged request was not answered");
  end
endtask

task automatic run_corrupt();
  for (int port = 1; port < PORTS; port++) begin
    if (port == 5) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_port_register(port, port, int'(REG_BREAK_EVEN0) + lane, 32'd24);
        write_port_register(port, port, int'(REG_THRESHOLD0) + lane, (lane == 3) ? 32'd60 : 32'd100000);
      end
      write_port_register(port, port, int'(REG_TIMEOUT), 32'd200);
    end else begin
      enable_power(port, (port == 4) ? 100000 : 60, 24, 200);
    end
    peers[port].break_even = '{8, 8, 8, 8};
    peers[port].timeout = 400;
  end
  fork
    corrupt_data();
    corrupt_lost_ack();
    corrupt_lost_marker();
    corrupt_lost_request();
    corrupt_responder();
    corrupt_unexpected();
  join
  run_pd_release();
endtask

// register writes at their limits

// a threshold for each lane with mixed bits, so that a request comes neither early nor late
localparam int LADDER [LANES] = '{677, 501, 300, 101};

task automatic config_threshold_below_break_even();
  peer_rate[1] = 100;
  for (int lane = 0; lane < LANES; lane++) begin
    write_port_register(1, 1, int'(REG_BREAK_EVEN0) + lane, 32'd100);
    write_port_register(1, 1, int'(REG_THRESHOLD0) + lane, 32'd5);
  end
  write_port_register(1, 1, int'(REG_CONTROL), 32'd1);
  cycles(150);
  peer_rate[1] = 0;
  wait_request(1, 3, 600, "threshold below break-even");
  if (dut_request_idle[1] < (101 - 4) * core_period_ns || dut_request_idle[1] > (101 + 30) * core_period_ns) begin
    fail($sformatf("port 1: sleep request after %0.1f idle cycles, the threshold in use is 101",
        dut_request_idle[1] / core_period_ns));
  end
endtask

// lane 3 takes the complement of the ladder's bits, and lanes 0 to 2 the ceiling that is never reached
task automatic config_threshold_ceiling();
  realtime first_idle;
  realtime first_time;
  peer_rate[2] = 100;
  for (int lane = 0; lane < LANES; lane++) begin
    write_port_register(2, 2, int'(REG_BREAK_EVEN0) + lane, 32'd8);
    write_port_register(2, 2, int'(REG_THRESHOLD0) + lane, (lane == 3) ? 32'(~LADDER[3] & 10'h3ff) : 32'h000f_ffff);
  end
  write_port_register(2, 2, int'(REG_CONTROL), 32'd1);
  cycles(150);
  peer_rate[2] = 0;

  // the first request is refused: no marker may follow, and the port asks again after a time-out
  peers[2].answer_mode = 1;
  wait_request(2, 3, 2000, "request for lane 3");
  first_idle = dut_lane_request_idle[2][3];
  first_time = dut_last_request_time[2];
  while (peers[2].refusals_sent == 0) begin
    cycles(1);
  end
  peers[2].answer_mode = 0;
  wait_lane_down(2, 3, 600, "request after a refusal");
  dut_may_request[2] = 1'b0;
  if (first_idle > ((~LADDER[3] & 10'h3ff) + 30) * core_period_ns) begin
    fail($sformatf("port 2: request for lane 3 after %0.1f idle cycles, its threshold is %0d",
        first_idle / core_period_ns, ~LADDER[3] & 10'h3ff));
  end
  if (dut_last_request_time[2] - first_time < (registers.timeout_used(2) - 4) * core_period_ns) begin
    fail($sformatf("port 2: asked again %0.1f cycles after a refusal, the time-out is %0d",
        (dut_last_request_time[2] - first_time) / core_period_ns, registers.timeout_used(2)));
  end
endtask

task automatic config_watermark_ceiling();
  int waited;
  int held;
  write_port_register(3, 3, int'(REG_WATERMARK), 32'd1000);
  write_port_register(3, 3, int'(REG_THRESHOLD0), 32'd200000);
  for (int lane = 1; lane < LANES; lane++) begin
    write_port_register(3, 3, int'(REG_BREAK_EVEN0) + lane, 32'd24);
    write_port_register(3, 3, int'(REG_THRESHOLD0) + lane, 32'd40);
  end
  write_port_register(3, 3, int'(REG_CONTROL), 32'd1);
  wait_usable(3, 4'h1, 1500, "narrowing to one lane");

  // full load at one lane fills the hold buffer until it passes the watermark in use
  stream_rate[3] = 100;
  stream_own_percent[3] = 100;
  waited = 0;
  while (pd_of(3) == 4'he && waited < 1500) begin
    cycles(1);
    waited++;
  end
  held = scoreboard.held_for(3);
  stream_rate[3] = 0;
  if (pd_of(3) == 4'he) begin
    fail("port 3: the hold buffer never passed the watermark in use, 480");
  end else if (held < WATERMARK_MAX - 10 || held > WATERMARK_MAX + 42) begin
    fail($sformatf("port 3: sleeping lanes woken with %0d flits held, the watermark in use is %0d", held,
        WATERMARK_MAX));
  end
endtask

// the first request meets a silent peer and a time-out written as 0

task automatic config_timeout_floor();
  peer_rate[4] = 100;
  write_port_register(4, 4, int'(REG_TIMEOUT), 32'd0);
  for (int lane = 0; lane < LANES; lane++) begin
    write_port_register(4, 4, int'(REG_BREAK_EVEN0) + lane, 32'd24);
    write_port_register(4, 4, int'(REG_THRESHOLD0) + lane, 32'(LADDER[lane]));
  end
  peers[4].silent_requests = 1;
  write_port_register(4, 4, int'(REG_CONTROL), 32'd1);
  cycles(150);
  peer_rate[4] = 0;
  wait_request(4, 3, 400, "first request");
  cycles(80);
  if (dut_repeats[4] == 0) begin
    fail("port 4: no repeat within 80 cycles, the time-out in use is 32");
  end else if (dut_last_repeat_gap[4] > (32 + 20) * core_period_ns) begin
    fail($sformatf("port 4: request repeated after %0.1f cycles, the time-out in use is 32",
        dut_last_repeat_gap[4] / core_period_ns));
  end
  wait_request(4, 0, 900, "request for lane 0");
  for (int lane = 0; lane < LANES; lane++) begin
    if (dut_lane_request_idle[4][lane] > (LADDER[lane] + 30) * core_period_ns) begin
      fail($sformatf("port 4: request for lane %0d after %0.1f idle cycles, its threshold is %0d", lane,
          dut_lane_request_idle[4][lane] / core_period_ns, LADDER[lane]));
    end
  end
endtask

task automatic config_unknown_addresses();
  int addresses [$] = '{8'h0b, 8'h0c, 8'h0f, 8'h10, 8'h20, 8'h40, 8'h80, 8'hff};
  dut_may_request[5] = 1'b0;
  for (int lane = 0; lane < LANES; lane++) begin
    write_port_register(5, 5, int'(REG_BREAK_EVEN0) + lane, 32'd8);
    write_port_register(5, 5, int'(REG_THRESHOLD0) + lane, 32'd20);
  end
  write_port_register(5, 5, int'(REG_CONTROL), 32'hffff_fffe);
  foreach (addresses[index]) begin
    write_port_register(5, 5, addresses[index], 32'hffff_ffff);
  end
  for (int target = 8; target < 16; target++) begin
    write_port_register(5, target, int'(REG_CONTROL), 32'hffff_ffff);
  end
  write_port_register(5, int'(TARGET_TOP), 8'h00, 32'hffff_ffff);
  write_port_register(5, int'(TARGET_TOP), 8'h02, 32'hffff_ffff);
  write_port_register(5, int'(TARGET_TOP), 8'hff, 32'hffff_ffff);
  cycles(600);
endtask

// flow 12 is homed at port 0; its flits wait there while the lanes relock, and the
// remap to port 5 takes effect only once they have all left, the later flits waiting at
// lookup until then
task automatic config_remap_held();
  longint last_id;
  flit_t flit;
  flit_t steered;
  for (int lane = 0; lane < LANES; lane++) begin
    write_port_register(0, 0, int'(REG_BREAK_EVEN0) + lane, 32'd24);
    write_port_register(0, 0, int'(REG_THRESHOLD0) + lane, 32'd40);
  end
  write_port_register(0, 0, int'(REG_CONTROL), 32'd1);
  wait_state(0, STATE_ASLEEP, 1500, "idle port");

  // a flit of another flow homed at the sleeping port goes to the first awake port after it
  steered = push_data(0, 78);
  cycles(60);
  if (!(scoreboard.records.exists(scoreboard.id_in(steered)) && scoreboard.records[scoreboard.id_in(steered)].arrived)) begin
    fail("flow 78: a flit for sleeping port 0 was not steered within 60 cycles");
  end
  wait_state(0, STATE_ASLEEP, 100, "port 0 still asleep after a steered flit");
  lane_stuck[0] = 4'hf;
  sw_wake_hint[0] = 1'b1;
  cycles(2);
  sw_wake_hint[0] = 1'b0;
  wait_state(0, STATE_WAKING, 40, "wake into a relock that does not finish");
  for (int index = 0; index < 40; index++) begin
    void'(push_data(0, 12));
  end
  write_home(0, 12, 5);
  for (int index = 0; index < 20; index++) begin
    flit = push_data(0, 12);
    scoreboard_must(flit, 5);
  end
  cycles(150);
  if (scoreboard.outstanding_of_flow[12] < 41 || stream_queue[0].items.size() == 0) begin
    fail($sformatf("flow 12: %0d flits outstanding and %0d waiting at the stream while port 0 relocks, the later flits must wait at lookup",
        scoreboard.outstanding_of_flow[12], stream_queue[0].items.size()));
  end
  lane_stuck[0] = 4'h0;
  while (scoreboard.outstanding_of_flow[12] != 0 || stream_queue[0].items.size() != 0) begin
    cycles(1);
  end
  cycles(20);
  for (int index = 0; index < 10; index++) begin
    flit = push_data(0, 12);
    scoreboard_must(flit, 5);
  end
endtask

// the record exists only once the flit is accepted, so the expected port waits beside it
int must_port_of [longint];

function automatic void scoreboard_must(flit_t flit, int port);
  must_port_of[scoreboard.id_in(flit)] = port;
endfunction

always @(posedge core_clk) begin
  foreach (must_port_of[id]) begin
    if (scoreboard.records.exists(id)) begin
      scoreboard.records[id].must_port = must_port_of[id];
      must_port_of.delete(id);
    end
  end
end

task automatic config_two_in_one_cycle();
  flit_t flit;
  cycles(20);
  while (stream_queue[4].items.size() != 0 || stream_queue[5].items.size() != 0) begin
    cycles(1);
  end
  cycles(40);
  push_flit(stream_queue[4], flow_table_flit(40, 32'd2));
  push_flit(stream_queue[5], flow_table_flit(41, 32'd2));
  cycles(2);
  push_flit(stream_queue[2], flow_table_flit(8, 32'd6));
  push_flit(stream_queue[2], flow_table_flit(14, 32'hffff_ff07));
  push_flit(stream_queue[3], flow_table_flit(255, 32'hffff_fffa));
  cycles(30);
  flit = push_data(4, 40);
  scoreboard_must(flit, 2);
  flit = push_data(5, 41);
  scoreboard_must(flit, 2);
  flit = push_data(2, 8);
  scoreboard_must(flit, 2);
  flit = push_data(2, 14);
  scoreboard_must(flit, 2);
  flit = push_data(3, 255);
  scoreboard_must(flit, 2);

  // a flit right behind a configuration flit on the same stream sees the new entry
  push_flit(stream_queue[4], flow_table_flit(46, 32'd2));
  flit = push_data(4, 46);
  scoreboard_must(flit, 2);
  cycles(60);
endtask

task automatic run_config();
  for (int port = 0; port < PORTS; port++) begin
    peers[port].break_even = '{8, 8, 8, 8};
    peers[port].timeout = 400;
  end
  fork
    config_threshold_below_break_even();
    config_threshold_ceiling();
    config_watermark_ceiling();
    config_timeout_floor();
    config_unknown_addresses();
    config_remap_held();
    config_two_in_one_cycle();
    config_reserved_kinds();
  join
  config_aliases();
  run_grant_cycle_write();
  run_repeated_home_writes();
  run_home_write_read();
  run_spaced_home_writes();
endtask

// flits of kinds other than data and configuration are taken and dropped at the stream
task automatic config_reserved_kinds();
  int kinds [$] = '{0, 3, 4, 7, 8, 15};
  flit_t flit;
  cycles(30);
  for (int stream = 0; stream < PORTS; stream++) begin
    foreach (kinds[index]) begin
      flit = {random_source.next64(), random_source.next64(), random_source.next64(), random_source.next64()};
      flit[KIND_HI:KIND_LO] = 4'(kinds[index]);
      push_flit(stream_queue[stream], flit);
    end
  end
endtask

// with POWER_ENABLE clear and short thresholds, a write to an unlisted address of any
// port that reached CONTROL would start a sleep request
task automatic config_aliases();
  int addresses [$] = '{8'h0b, 8'h0c, 8'h0f, 8'h10, 8'h20, 8'h40, 8'h80, 8'hff, 8'h81, 8'hc0};
  for (int port = 0; port < PORTS; port++) begin
    write_port_register(port, port, int'(REG_CONTROL), 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_port_register(port, port, int'(REG_BREAK_EVEN0) + lane, 32'd8);
      write_port_register(port, port, int'(REG_THRESHOLD0) + lane, 32'd20);
    end
  end
  cycles(150);
  for (int port = 0; port < PORTS; port++) begin
    dut_may_request[port] = 1'b0;
    foreach (addresses[index]) begin
      write_port_register(port, port, addresses[index], 32'hffff_ffff);
    end
    write_port_register(port, port, int'(REG_CONTROL), 32'hffff_fffe);
    write_port_register(port, 8 + port, int'(REG_CONTROL), 32'hffff_ffff);
    write_port_register(port, 14 - port / 3, int'(REG_CONTROL), 32'hffff_ffff);
  end
  cycles(300);
endtask

// the core reset alone in mid-traffic
task automatic run_core_reset();
  longint release_cycle;
  enable_power(1, 40, 24, 200);
  write_port_register(1, 1, int'(REG_THRESHOLD0), 32'd200000);
  write_port_register(1, 1, int'(REG_THRESHOLD0) + 1, 32'd200000);
  peers[1].break_even = '{8, 8, 8, 8};
  for (int port = 0; port < PORTS; port++) begin
    if (port != 1) begin
      stream_rate[port] = 70;
      peer_rate[port] = 70;
    end
  end
  wait_usable(1, 4'h3, 1500, "narrowing before the reset");
  for (int port = 0; port < PORTS; port++) begin
    stream_rate[port] = 100;
    stream_own_percent[port] = 80;
  end
  cycles(30);

  @(negedge core_clk);
  #(random_source.below(400) / 1000.0);
  assert_core_reset();
  scoreboard.mark_tx_may_be_lost(-1);
  for (int port = 0; port < PORTS; port++) begin
    scoreboard.mark_rx_may_be_lost(port);
    scoreboard.rx_loss_window[port] = 1'b1;
    stream_first_ready_cycle[port] = -1;
    dut_may_request[port] = 1'b0;
  end
  stale_reset_time = $realtime;
  registers.reset();
  scoreboard.reset_flow_table();
  cycles(20);
  @(negedge core_clk);
  #(random_source.below(300) / 1000.0);
  release_core_reset();
  release_cycle = core_cycle;
  cycles(2);
  #40;
  for (int port = 0; port < PORTS; port++) begin
    scoreboard.rx_loss_window[port] = 1'b0;
  end
  cycles(10);
  for (int port = 0; port < PORTS; port++) begin
    if (stream_first_ready_cycle[port] < 0 || stream_first_ready_cycle[port] > release_cycle + 8) begin
      fail($sformatf("stream %0d: sw_tx_ready not high within 8 cycles of the core reset's release", port));
    end
  end
  wait_usable(1, 4'hf, 200, "lanes after the core reset");
  cycles(500);
  run_core_reset_ready();
endtask

// one port's phy reset alone in mid-traffic
task automatic run_phy_reset();
  int lost_flits;
  int waited;
  flit_t flit;
  flit_t waiting;
  enable_power(2, 40, 24, 200);
  write_port_register(2, 2, int'(REG_THRESHOLD0), 32'd200000);
  write_port_register(2, 2, int'(REG_THRESHOLD0) + 1, 32'd200000);
  peers[2].break_even = '{8, 8, 8, 8};
  for (int port = 0; port < PORTS; port++) begin
    if (port != 2) begin
      stream_rate[port] = 60;
      peer_rate[port] = 60;
    end
  end
  stream_rate[5] = 0;
  wait_usable(2, 4'h3, 1500, "narrowing before the reset");
  for (int port = 0; port < 5; port++) begin
    stream_own_percent[port] = 80;
  end

  // flow 56 is granted at port 2 shortly before its reset, so that its count is recent
  stream_rate[0] = 0;
  cycles(50);
  void'(push_data(0, 56));
  stream_rate[2] = 40;
  stream_own_percent[2] = 100;
  peer_rate[2] = 40;
  cycles(200);

  @(negedge phy_clk[2]);
  #0.2;
  assert_phy_reset(2);
  scoreboard.mark_tx_may_be_lost(2);
  scoreboard.mark_rx_may_be_lost(2);
  scoreboard.rx_loss_window[2] = 1'b1;

  // the next flit of flow 56 waits at lookup while port 2 is in reset; its home moves to
  // port 4, and the lookup stage must follow the write and send it there
  cycles(3);
  waiting = push_data(0, 56);
  scoreboard_must(waiting, 4);
  cycles(6);
  push_flit(stream_queue[5], flow_table_flit(56, 32'd4));
  repeat (20) @(posedge phy_clk[2]);
  #0.3;
  rx_loss_until_up[2] = 1'b1;
  peer_send_first[2] = 1'b1;
  release_phy_reset(2);

  // an access on each side as soon as the port allows it
  waited = 0;
  while (state_of(2) === STATE_RESET && waited < 60) begin
    cycles(1);
    waited++;
  end
  flit = push_data(5, 2 + PORTS * 7);
  if (waited >= 60) begin
    fail("port 2: still in the reset state 60 cycles after its phy reset ended");
  end
  wait_usable(2, 4'hf, 200, "four lanes after the phy reset");
  cycles(400);
  if (!peer_first_sent[2]) begin
    fail("port 2: the peer sent nothing after the phy reset");
  end
  drain(3000);
  lost_flits = scoreboard.unarrived_marked();
  note($sformatf("port 2: %0d flits lost with the transmit FIFO, the transmitter and the lanes", lost_flits));
  if (lost_flits > 8 + 1 + PHY_DELAY_CYCLES + 3) begin
    fail($sformatf("port 2: %0d flits lost to the phy reset, the transmit FIFO, transmitter and lanes hold at most %0d",
        lost_flits, 8 + 1 + PHY_DELAY_CYCLES + 3));
  end
  power_off(2);
  run_phy_reset_credits();
  run_relock_stale_control();
  run_phy_reset_drain();
endtask

// one lane, then four with the hold buffer written and read in every cycle
task automatic run_one_lane();
  real lowest_tx;
  real lowest_rx;
  int held;
  int most_held;
  int accepted_before;
  int sent_before;
  real tx_per_core;
  real accepted_per_core;
  real own_period;

  own_period = phy_period_ns[3];
  fork
    relocking_lane_blocks_sleep();
  join_none
  cycles(60);
  stream_rate[3] = 100;
  stream_own_percent[3] = 100;
  peer_rate[3] = 100;
  stream_rate[4] = 100;
  stream_own_percent[4] = 100;
  peer_rate[4] = 100;
  most_held = 0;
  for (int step = 0; step < 40; step++) begin
    cycles(25);
    held = scoreboard.held_for(3);
    most_held = (held > most_held) ? held : most_held;
    if (held > HOLD_FLITS + 5 + 3) begin
      fail($sformatf("port 3: %0d flits accepted and not delivered, credits allow %0d", held, HOLD_FLITS + 5 + 3));
    end
  end
  if (most_held < HOLD_FLITS - 8) begin
    fail($sformatf("port 3: at most %0d flits held at one lane, the credits allow %0d", most_held, HOLD_FLITS));
  end
  measure(1200, lowest_tx, lowest_rx);
  if (tx_measured[3] * phy_period_ns[3] < 0.245 * (measure_stop - measure_start)
      || rx_measured[3] * phy_period_ns[3] < 0.245 * (measure_stop - measure_start)) begin
    fail("port 3: one lane carries less than a quarter flit per phy_clk cycle");
  end
  if (tx_measured[4] * phy_period_ns[4] < 0.99 * (measure_stop - measure_start)
      || rx_measured[4] * phy_period_ns[4] < 0.99 * (measure_stop - measure_start)) begin
    fail("port 4: four lanes carry less than one flit per phy_clk cycle");
  end

  // a faster phy_clk makes the core side the limit, with one write and one read in every
  // cycle; the peer stays quiet, because the receive FIFO is sized for the specified phy_clk
  peer_rate[3] = 0;
  cycles(40);
  phy_period_ns[3] = 0.8;
  lane_stuck[3] = 4'h0;
  wait_usable(3, 4'hf, 200, "lanes 1 to 3 lock");
  cycles(100);
  accepted_before = stream_accepted[3];
  tx_measured[3] = 0;
  measuring = 1'b1;
  cycles(800);
  measuring = 1'b0;
  tx_per_core = tx_measured[3] / 800.0;
  accepted_per_core = (stream_accepted[3] - accepted_before) / 800.0;
  note($sformatf("port 3 at four lanes: %0.3f flits per core_clk cycle read, %0.3f accepted", tx_per_core,
      accepted_per_core));
  if (tx_per_core < 0.98 || accepted_per_core < 0.98) begin
    fail("port 3: the hold buffer is not written and read at one flit per cycle each");
  end
  if (scoreboard.held_for(3) < 100) begin
    fail("port 3: the hold buffer emptied, so the rate was not measured through it");
  end
  stream_rate[3] = 0;
  cycles(700);
  phy_period_ns[3] = own_period;
endtask

// port 5's lane 2 never locks: the port answers the peer's request for lane 3, and refuses
// one for lane 1, because the lane above it is relocking and not asleep
task automatic relocking_lane_blocks_sleep();
  enable_power(5, 100000, 24, 200);
  peers[5].break_even = '{8, 8, 8, 8};
  dut_may_request[5] = 1'b0;
  cycles(100);
  wait_idle(5, 100);
  push_number(expect_verdict[5], 1);
  peers[5].request_lane(3);
  wait_lane_down(5, 3, 400, "peer request for lane 3 with lane 2 relocking");
  cycles(100);
  push_number(expect_verdict[5], 2);
  peers[5].request_lane(1);
  cycles(150);
  if (expect_verdict[5].items.size() != 0) begin
    fail("port 5: no answer to a request for lane 1 while lane 2 relocks");
  end
endtask

// a flit for the port during the last lane's handshake, before and after the marker
task automatic last_lane_before_marker(int port);
  int markers_before;
  flit_t flit;
  longint id;
  int waited;
  wait_request(port, 0, 1500, "request for lane 0");
  markers_before = dut_markers[port];
  flit = push_data(port, port + PORTS * 3);
  id = scoreboard.id_in(flit);
  waited = 0;
  while (!(scoreboard.records.exists(id) && scoreboard.records[id].arrived) && waited < 80) begin
    cycles(1);
    waited++;
  end
  if (waited >= 80) begin
    fail($sformatf("port %0d: a flit that cancels the lane 0 handshake was not sent at once", port));
  end
  if (dut_markers[port] != markers_before || pd_of(port)[0] !== 1'b0) begin
    fail($sformatf("port %0d: the lane 0 handshake went on after a flit arrived before the marker", port));
  end
  write_port_register(port, port, int'(REG_CONTROL), 32'd0);
  wait_usable(port, 4'hf, 300, "power off");
endtask

task automatic last_lane_after_marker(int port);
  flit_t flit;
  longint id;
  int waited;
  bit went_down;
  realtime down_time;
  wait_request(port, 0, 1500, "request for lane 0");
  waited = 0;
  while (!(dut_last_marker_lane[port] == 0 && dut_marker_sent[port][0] >= 0) && waited < 200) begin
    cycles(1);
    waited++;
  end
  if (waited >= 200) begin
    fail($sformatf("port %0d: no marker for lane 0", port));
    return;
  end
  flit = push_data(port, port + PORTS * 3);
  id = scoreboard.id_in(flit);

  // the flit is held and wakes the port once the lane has slept, unless the lookup
  // already saw the port asleep and steered it
  went_down = 1'b0;
  waited = 0;
  while (!(scoreboard.records.exists(id) && scoreboard.records[id].arrived) && waited < 400) begin
    cycles(1);
    waited++;
    if (!went_down && relock_of(port)[0] === 1'b0) begin
      went_down = 1'b1;
      down_time = $realtime;
    end
    if (went_down && pd_of(port)[0] === 1'b1 && $realtime - down_time > 40 * core_period_ns
        && scoreboard.records.exists(id) && scoreboard.records[id].port < 0 && scoreboard.outstanding_of_flow[port + PORTS * 3] > 0
        && scoreboard.current_port[port + PORTS * 3] == port) begin
      fail($sformatf("port %0d: the lane slept with a flit held and did not wake", port));
      break;
    end
  end
  if (waited >= 400) begin
    fail($sformatf("port %0d: the flit that arrived after the marker was not delivered within 400 cycles", port));
  end else if (scoreboard.records[id].port == port && !went_down) begin
    fail($sformatf("port %0d: a flit that arrived after the marker left before the lane slept", port));
  end else if (scoreboard.records[id].port != port) begin
    note($sformatf("port %0d: the flit after the marker was steered to port %0d", port, scoreboard.records[id].port));
  end
  write_port_register(port, port, int'(REG_CONTROL), 32'd0);
endtask

task automatic last_lane_responder();
  flit_t flit;
  longint id;
  wait_usable(3, 4'h1, 1500, "narrowing to one lane");
  wait_idle(3, 100);
  push_number(expect_verdict[3], 1);
  peers[3].request_lane(0);
  wait_state(3, STATE_ASLEEP, 300, "lane 0 asleep at the peer's request");
  cycles(50);

  // a flit of a flow at the sleeping port goes to the next awake port
  flit = push_data(3, 3 + PORTS * 3);
  id = scoreboard.id_in(flit);
  cycles(100);
  if (!(scoreboard.records.exists(id) && scoreboard.records[id].arrived)) begin
    fail("port 3: a flit for the sleeping port was not steered within 100 cycles");
  end
  if (state_of(3) !== STATE_ASLEEP) begin
    fail("port 3: woke for a flit that was steered away");
  end
  write_port_register(3, 3, int'(REG_CONTROL), 32'd0);
  wait_usable(3, 4'hf, 300, "power off");
endtask

task automatic run_last_lane();
  for (int port = 1; port < PORTS; port++) begin
    enable_power(port, 40, 24, 200);
    peers[port].break_even = '{8, 8, 8, 8};
    peers[port].timeout = 300;
  end
  write_port_register(3, 3, int'(REG_THRESHOLD0), 32'd200000);
  stream_rate[0] = 60;
  peer_rate[0] = 60;
  fork
    last_lane_before_marker(1);
    last_lane_after_marker(2);
    last_lane_responder();
    last_lane_before_marker(4);
    last_lane_after_marker(5);
  join
  run_last_lane_loss();
endtask

// common waits of the later runs
function automatic bit delivered(flit_t flit);
  longint id;
  id = scoreboard.id_in(flit);
  return scoreboard.records.exists(id) && scoreboard.records[id].arrived;
endfunction

task automatic wait_delivered(int port, flit_t flit, int limit, string what);
  int waited;
  waited = 0;
  while (!delivered(flit) && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (!delivered(flit)) begin
    fail($sformatf("port %0d: %s: a data flit not delivered within %0d cycles", port, what, limit));
  end
endtask

// a data flit from the peer, which must reach sw_rx once the peer may send again
task automatic wait_peer_delivered(int port, int limit, string what);
  int waited;
  waited = 0;
  while ((peer_extra[port].items.size() != 0 || scoreboard.rx_queue[port].items.size() != 0) && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (peer_extra[port].items.size() != 0 || scoreboard.rx_queue[port].items.size() != 0) begin
    fail($sformatf("port %0d: %s: the peer's data flit not on sw_rx within %0d cycles", port, what, limit));
  end
endtask

task automatic wait_marker(int port, int lane, int limit, string what);
  int waited;
  waited = 0;
  while (!(dut_last_marker_lane[port] == lane && dut_marker_sent[port][lane] >= 0) && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (waited >= limit) begin
    fail($sformatf("port %0d: %s: no marker for lane %0d within %0d cycles", port, what, lane, limit));
  end
endtask

task automatic wait_port_ack(int port, int acks_before, int limit, string what);
  int waited;
  waited = 0;
  while (dut_acks[port] == acks_before && waited < limit) begin
    cycles(1);
    waited++;
  end
  if (dut_acks[port] == acks_before) begin
    fail($sformatf("port %0d: %s: no acknowledge within %0d cycles", port, what, limit));
  end
endtask

// lane 0 carries the whole link, and lanes 1 to 3 sleep first
task automatic narrow_to_lane_zero(int port, bit port_asks);
  power_off(port);
  enable_power(port, 40, 24, 200);
  if (!port_asks) begin
    write_port_register(port, port, int'(REG_THRESHOLD0), 32'd200000);
  end
  peers[port].break_even = '{8, 8, 8, 8};
  peers[port].timeout = 150;
  wait_usable(port, 4'h1, 1500, "narrowing to lane 0");

  // the peer asks for lane 0 only once lane 1 has gone down at both ends
  if (!port_asks) begin
    wait_lane_down(port, 1, 100, "narrowing to lane 0");
    cycles(20);
  end
endtask

task automatic power_off(int port);
  write_port_register(port, port, int'(REG_CONTROL), 32'd0);
  wait_usable(port, 4'hf, 300, "power off");
endtask

// the port asks for lane 0 and its peer's acknowledge is corrupted on the line: the port
// repeats, the peer, which has narrowed, cannot answer and gives up, and refuses the next repeat
task automatic loss_acknowledge_to_port(int port);
  int refusals_before;
  int waited;
  narrow_to_lane_zero(port, 1'b1);
  wait_request(port, 0, 1500, "request for lane 0");
  peer_corrupt_opcode[port] = OP_SLEEP_ACK;
  refusals_before = peers[port].refusals_sent;
  push_flit(peer_extra[port], scoreboard.new_peer_flit(port, port));
  wait_peer_delivered(port, 150 + 100, "acknowledge corrupted");
  waited = 0;
  while (peers[port].refusals_sent == refusals_before && waited < 600) begin
    cycles(1);
    waited++;
  end
  if (peers[port].refusals_sent == refusals_before) begin
    fail($sformatf("port %0d: the repeat after the lost acknowledge was not refused", port));
  end
  if (pd_of(port)[0] !== 1'b0) begin
    fail($sformatf("port %0d: lane_pd_req[0] raised without an acknowledge", port));
  end
  power_off(port);
endtask

// the port acknowledges the peer's request for lane 0 and the acknowledge is lost: the
// port cannot repeat it, gives up at its time-out and sends its held flit on lane 0
task automatic loss_acknowledge_from_port(int port);
  int acks_before;
  flit_t flit;
  narrow_to_lane_zero(port, 1'b0);
  wait_idle(port, 60);
  peer_lose_opcode[port] = OP_SLEEP_ACK;
  push_number(expect_verdict[port], 1);
  push_number(expect_verdict[port], 2);
  acks_before = dut_acks[port];
  peers[port].request_lane(0);
  wait_port_ack(port, acks_before, 100, "peer request for lane 0");
  flit = push_data(port, port + PORTS * 5);
  wait_delivered(port, flit, 200 + 60, "flit behind a lost acknowledge");
  cycles(200);
  if (expect_verdict[port].items.size() != 0) begin
    fail($sformatf("port %0d: the peer's late repeat was not refused", port));
  end
  if (relock_of(port)[0] !== 1'b1) begin
    fail($sformatf("port %0d: lane 0 went down after its acknowledge was lost", port));
  end
  power_off(port);
endtask

// the port's marker for lane 0 is lost: the peer gives up, and the port lowers lane_pd_req
// at its time-out and uses the lane again
task automatic loss_marker_from_port(int port);
  int waited;
  realtime raised;
  flit_t flit;
  narrow_to_lane_zero(port, 1'b1);
  wait_request(port, 0, 1500, "request for lane 0");
  peer_lose_opcode[port] = OP_MARKER;
  wait_marker(port, 0, 200, "request for lane 0");
  push_flit(peer_extra[port], scoreboard.new_peer_flit(port, port));
  waited = 0;
  while (pd_of(port)[0] !== 1'b1 && waited < 60) begin
    cycles(1);
    waited++;
  end
  raised = $realtime;
  waited = 0;
  while (pd_of(port)[0] !== 1'b0 && waited < 300) begin
    cycles(1);
    waited++;
  end
  if (pd_of(port)[0] !== 1'b0 || $realtime - raised > (200 + 30) * core_period_ns) begin
    fail($sformatf("port %0d: lane_pd_req[0] held %0.1f ns after the marker was lost, the time-out is 200 cycles", port,
        $realtime - raised));
  end
  wait_peer_delivered(port, 200, "marker lost");
  wait_usable(port, 4'h1, 20, "lane 0 after the lost marker");
  flit = push_data(port, port + PORTS * 5);
  wait_delivered(port, flit, 40, "flit after the lost marker");
  power_off(port);
endtask

// the peer's marker for lane 0 is corrupted: the port, which acknowledged and holds a flit,
// gives up at its time-out and sends it
task automatic loss_marker_to_port(int port);
  int acks_before;
  flit_t flit;
  narrow_to_lane_zero(port, 1'b0);
  wait_idle(port, 60);
  peer_corrupt_opcode[port] = OP_MARKER;
  push_number(expect_verdict[port], 1);
  acks_before = dut_acks[port];
  peers[port].request_lane(0);
  wait_port_ack(port, acks_before, 100, "peer request for lane 0");
  flit = push_data(port, port + PORTS * 5);
  wait_delivered(port, flit, 200 + 60, "flit behind a lost marker");
  cycles(200);
  if (relock_of(port)[0] !== 1'b1 || pd_of(port)[0] !== 1'b0) begin
    fail($sformatf("port %0d: lane 0 not up and usable after the peer's marker was lost", port));
  end
  power_off(port);
endtask

task automatic run_last_lane_loss();
  fork
    loss_acknowledge_to_port(1);
    loss_acknowledge_from_port(2);
    loss_marker_from_port(3);
    loss_marker_to_port(4);
  join
endtask

// a phy reset with the transmit FIFO full must return the credits of the flits it drops:
// afterwards the port still takes 512 flits while its lanes are down
task automatic run_phy_reset_credits();
  int lost_flits;
  int held;
  realtime loaded_from;
  stream_rate[2] = 100;
  stream_own_percent[2] = 100;
  peer_rate[2] = 100;
  cycles(300);

  // a reset with the transmit FIFO full
  @(negedge phy_clk[2]);
  #(random_source.below(900) / 1000.0);
  assert_phy_reset(2);
  scoreboard.mark_tx_may_be_lost(2);
  scoreboard.mark_rx_may_be_lost(2);
  scoreboard.rx_loss_window[2] = 1'b1;
  repeat (10) @(posedge phy_clk[2]);
  #0.3;
  rx_loss_until_up[2] = 1'b1;
  release_phy_reset(2);
  cycles(100);
  drain(3000);
  lost_flits = scoreboard.unarrived_marked();
  note($sformatf("port 2: %0d flits dropped by the phy reset", lost_flits));
  if (lost_flits < 6) begin
    fail($sformatf("port 2: the phy reset dropped %0d flits, the run needs six or more in the transmit FIFO", lost_flits));
  end

  // the lanes then stay down, and five streams fill the credits and their queues
  lane_stuck[2] = 4'hf;
  @(negedge phy_clk[2]);
  assert_phy_reset(2);
  repeat (10) @(posedge phy_clk[2]);
  release_phy_reset(2);
  cycles(40);
  loaded_from = $realtime;
  for (int stream = 0; stream < 5; stream++) begin
    clear_numbers(stream_flows[stream]);
    for (int index = 0; index < 6; index++) begin
      push_number(stream_flows[stream], 2 + PORTS * (stream * 6 + index));
    end
    stream_rate[stream] = 100;
  end
  cycles(800);
  held = 0;
  foreach (scoreboard.records[id]) begin
    if (scoreboard.records[id].accepted_time > loaded_from && !scoreboard.records[id].arrived) begin
      held++;
    end
  end
  if (held != HOLD_FLITS + 5 * 5) begin
    fail($sformatf("port 2 takes %0d flits with its lanes down after a phy reset, credits and five full queues give %0d",
        held, HOLD_FLITS + 5 * 5));
  end
  for (int stream = 0; stream < 5; stream++) begin
    stream_rate[stream] = 0;
  end
  lane_stuck[2] = 4'h0;
  drain(3000);
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
endtask

// the home port's flow (from the stream of the same number) is steered from the sleeping
// home to the next port, which also carries its own flow, both at full rate; once the carrier
// passes the steering watermark and the home wakes, the flow must go home, and each port must
// carry one flit per cycle
localparam int RETURN_WATERMARK = 32;
localparam int RETURN_LIMIT = 2000;
localparam int RETURN_DELAY = 60;

task automatic steering_return(int home, int carrier);
  int counts [2];
  int seen [2];
  int elapsed;
  int recovered_at;
  int away;
  int window;
  realtime carrier_last;
  realtime home_first;
  int flow;
  int carrier_flow;

  // flows with most bits of their number set, so that a move written to the wrong entry shows
  flow = home + PORTS * 42;
  carrier_flow = carrier + PORTS * 41;
  enable_power(home, 40, 24, 200);
  peers[home].break_even = '{8, 8, 8, 8};
  push_flit(stream_queue[carrier], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'(RETURN_WATERMARK)));
  wait_state(home, STATE_ASLEEP, 1500, "idle home port");
  wait_state(carrier, STATE_AWAKE, 300, "awake carrier port");
  clear_numbers(stream_flows[home]);
  push_number(stream_flows[home], flow);
  clear_numbers(stream_flows[carrier]);
  push_number(stream_flows[carrier], carrier_flow);
  stream_rate[home] = 100;
  stream_rate[carrier] = 100;
  cycles(100);
  if (scoreboard.current_port[flow] != carrier) begin
    fail($sformatf("flow %0d went to port %0d while port %0d slept, the first awake port after it is %0d", flow,
        scoreboard.current_port[flow], home, carrier));
  end

  // the carrier fills past the watermark, the home wakes and the flow returns, as soon as its
  // last flit on the carrier has left
  window = 250;
  elapsed = 0;
  recovered_at = -1;
  seen[0] = arrival_log[home].items.size();
  seen[1] = arrival_log[carrier].items.size();
  carrier_last = -1.0;
  home_first = -1.0;
  while (recovered_at < 0 && elapsed < RETURN_LIMIT) begin
    counts[0] = arrival_log[home].items.size();
    counts[1] = arrival_log[carrier].items.size();
    for (int step = 0; step < window; step++) begin
      cycles(1);
      for (; seen[1] < arrival_log[carrier].items.size(); seen[1]++) begin
        if (home_first < 0 && scoreboard.records[arrival_log[carrier].items[seen[1]]].flow == flow) begin
          carrier_last = $realtime;
        end
      end
      for (; seen[0] < arrival_log[home].items.size(); seen[0]++) begin
        if (home_first < 0 && scoreboard.records[arrival_log[home].items[seen[0]]].flow == flow) begin
          home_first = $realtime;
        end
      end
    end
    elapsed += window;
    if ((arrival_log[home].items.size() - counts[0]) * phy_period_ns[home] >= 0.97 * window * core_period_ns
        && (arrival_log[carrier].items.size() - counts[1]) * phy_period_ns[carrier] >= 0.97 * window * core_period_ns) begin
      recovered_at = elapsed;
    end
  end
  if (recovered_at < 0) begin
    fail($sformatf("ports %0d and %0d not back to one flit per cycle within %0d cycles: %0d and %0d flits in %0d cycles",
        home, carrier, RETURN_LIMIT, arrival_log[home].items.size() - counts[0],
        arrival_log[carrier].items.size() - counts[1], window));
  end else begin
    note($sformatf("ports %0d and %0d carry one flit per cycle each %0d cycles after full load began", home, carrier,
        recovered_at));
  end
  if (home_first < 0) begin
    fail($sformatf("flow %0d never reached its home port %0d", flow, home));
  end else if (home_first - carrier_last > RETURN_DELAY * core_period_ns) begin
    fail($sformatf("flow %0d reached port %0d %0.1f ns after its last flit reached port %0d, more than %0d cycles", flow,
        home, home_first - carrier_last, carrier, RETURN_DELAY));
  end else begin
    note($sformatf("flow %0d reached port %0d %0.1f ns after its last flit on port %0d", flow, home,
        home_first - carrier_last, carrier));
  end
  counts[1] = arrival_log[carrier].items.size();
  cycles(200);
  away = 0;
  for (int index = counts[1]; index < arrival_log[carrier].items.size(); index++) begin
    if (scoreboard.records[arrival_log[carrier].items[index]].flow == flow) begin
      away++;
    end
  end
  if (away != 0) begin
    fail($sformatf("%0d flits of flow %0d still left on port %0d with port %0d awake", away, flow, carrier, home));
  end
  stream_rate[home] = 0;
  stream_rate[carrier] = 0;
  clear_numbers(stream_flows[home]);
  clear_numbers(stream_flows[carrier]);
  power_off(home);
endtask

task automatic run_steering_return();
  steering_return(0, 1);
endtask

// one end raises lane_pd_req late or drops it at once: the lane sleeps only while both
// requests are high, and an end whose lane does not fall lowers its request at the time-out
task automatic release_peer_late(int port, int raise_after, bit lane_falls);
  int waited;
  realtime raised;
  bit went_down;
  flit_t flit;
  narrow_to_lane_zero(port, 1'b1);
  wait_request(port, 0, 1500, "request for lane 0");
  peers[port].raise_after = raise_after;
  peers[port].timeout = 600;
  wait_marker(port, 0, 200, "request for lane 0");

  // a wake latched during the handshake
  sw_wake_hint[port] = 1'b1;
  cycles(1);
  sw_wake_hint[port] = 1'b0;
  waited = 0;
  while (pd_of(port)[0] !== 1'b1 && waited < 60) begin
    cycles(1);
    waited++;
  end
  raised = $realtime;
  went_down = 1'b0;
  waited = 0;
  while (usable_of(port) !== 4'h1 && waited < 500) begin
    cycles(1);
    waited++;
    went_down = went_down || relock_of(port)[0] !== 1'b1;
  end
  if (usable_of(port) !== 4'h1) begin
    fail($sformatf("port %0d: lane 0 not usable %0d cycles after the peer raised its request %0d cycles late", port,
        waited, raise_after));
  end else if (went_down != lane_falls) begin
    fail($sformatf("port %0d: lane 0 %s although the peer raised its request %0d cycles late", port,
        went_down ? "went down" : "stayed up", raise_after));
  end else if (!lane_falls && $realtime - raised > (200 + 30) * core_period_ns) begin
    fail($sformatf("port %0d: lane_pd_req[0] held %0.1f ns without the lane falling, the time-out is 200 cycles", port,
        $realtime - raised));
  end
  flit = push_data(port, port + PORTS * 5);
  wait_delivered(port, flit, 40, "flit after the handshake");
  cycles(600);
  peers[port].raise_after = -1;
  power_off(port);
endtask

task automatic release_peer_early(int port);
  int acks_before;
  int waited;
  realtime raised;
  bit went_down;
  flit_t flit;
  narrow_to_lane_zero(port, 1'b0);
  peers[port].release_after = 1;
  wait_idle(port, 60);
  push_number(expect_verdict[port], 1);
  acks_before = dut_acks[port];
  peers[port].request_lane(0);
  wait_port_ack(port, acks_before, 100, "peer request for lane 0");
  flit = push_data(port, port + PORTS * 5);
  waited = 0;
  while (pd_of(port)[0] !== 1'b1 && waited < 60) begin
    cycles(1);
    waited++;
  end
  if (pd_of(port)[0] !== 1'b1) begin
    fail($sformatf("port %0d: lane_pd_req[0] not raised after the peer's marker", port));
  end
  raised = $realtime;
  went_down = 1'b0;
  waited = 0;
  while (pd_of(port)[0] !== 1'b0 && waited < 400) begin
    cycles(1);
    waited++;
    went_down = went_down || relock_of(port)[0] !== 1'b1;
  end
  if (pd_of(port)[0] !== 1'b0 || $realtime - raised > (200 + 30) * core_period_ns) begin
    fail($sformatf("port %0d: lane_pd_req[0] held %0.1f ns after the peer dropped its own, the time-out is 200 cycles",
        port, $realtime - raised));
  end
  if (went_down) begin
    fail($sformatf("port %0d: lane 0 went down although the two requests were never high together", port));
  end
  wait_delivered(port, flit, 40, "flit held while the request was high");
  peers[port].release_after = -1;
  power_off(port);
endtask

task automatic run_pd_release();
  fork
    release_peer_late(1, 80, 1'b1);
    release_peer_late(2, 400, 1'b0);
    release_peer_early(3);
  join
endtask

// lanes woken by a hint long after their timers would have passed the threshold must each
// wait a full threshold before sleeping again, at both ends
localparam int RELOCK_THRESHOLD = 300;

task automatic hint_relock_port(int port);
  int requests_before;
  int peer_requests_before;
  int waited;
  flit_t flit;
  enable_power(port, RELOCK_THRESHOLD, 24, 200);
  peers[port].break_even = '{8, 8, 8, 8};
  peers[port].threshold = '{RELOCK_THRESHOLD, RELOCK_THRESHOLD, RELOCK_THRESHOLD, RELOCK_THRESHOLD};
  peers[port].auto_request = 1'b1;
  wait_state(port, STATE_ASLEEP, 3000, "idle port");
  cycles(2 * RELOCK_THRESHOLD);

  // a short hint wakes the port ahead of its traffic
  requests_before = dut_requests[port];
  peer_requests_before = peers[port].requests_sent;
  sw_wake_hint[port] = 1'b1;
  cycles(3);
  sw_wake_hint[port] = 1'b0;
  wait_usable(port, 4'hf, 200, "hint");
  cycles(RELOCK_THRESHOLD / 2);
  if (dut_requests[port] != requests_before || peers[port].requests_sent != peer_requests_before
      || usable_of(port) != 4'hf) begin
    fail($sformatf("port %0d: a lane was asked to sleep within half a threshold of its relock", port));
  end
  flit = push_data(port, port + PORTS * 5);
  wait_delivered(port, flit, 40, "flit after a hint");
  if (usable_of(port) != 4'hf) begin
    fail($sformatf("port %0d: lanes %b usable when the flit after the hint arrived", port, usable_of(port)));
  end

  // a hint held past the threshold: the timers have passed it, so the lanes sleep at once after
  peers[port].auto_request = 1'b0;
  wait_state(port, STATE_ASLEEP, 3000, "idle port after the flit");
  sw_wake_hint[port] = 1'b1;
  wait_usable(port, 4'hf, 200, "held hint");
  cycles(RELOCK_THRESHOLD + 100);
  requests_before = dut_requests[port];
  sw_wake_hint[port] = 1'b0;
  waited = 0;
  while (dut_requests[port] == requests_before && waited < 40) begin
    cycles(1);
    waited++;
  end
  if (dut_requests[port] == requests_before) begin
    fail($sformatf("port %0d: no request within 40 cycles of a hint that outlasted the threshold", port));
  end
  power_off(port);
endtask

task automatic run_hint_relock();
  fork
    hint_relock_port(1);
    hint_relock_port(4);
  join
endtask

// common steps of the flow table phases
task automatic phy_reset_idle(int port, logic [3:0] stuck);
  lane_stuck[port] = stuck;
  @(negedge phy_clk[port]);
  assert_phy_reset(port);
  repeat (8) @(posedge phy_clk[port]);
  release_phy_reset(port);
endtask

// the write is offered the given number of cycles after the data flits, or before them
task automatic offer_beside_write(int stream, flit_t flits [$], int writer, int flow, int home, int offset);
  if (offset < 0) begin
    write_home(writer, flow, home);
    cycles(-offset);
  end
  foreach (flits[index]) begin
    push_flit(stream_queue[stream], flits[index]);
  end
  if (offset >= 0) begin
    cycles(offset);
    write_home(writer, flow, home);
  end
endtask

function automatic int port_of(flit_t flit);
  return delivered(flit) ? scoreboard.records[scoreboard.id_in(flit)].port : -1;
endfunction

function automatic realtime arrival_of(flit_t flit);
  return delivered(flit) ? scoreboard.records[scoreboard.id_in(flit)].arrived_time : -1.0;
endfunction

// a home write that lands in the grant cycle of its flow's flit must count that grant. The
// offset that lands there is found first on awake ports, where an earlier write already sends
// the flit to its new home
localparam int GRANT_WRITE_SPAN = 4;

task automatic run_grant_cycle_write();
  int grant_offset;
  int offset;
  int flow;
  int went [2*GRANT_WRITE_SPAN+1];
  flit_t flits [$];
  flit_t probe;

  cycles(20);
  grant_offset = GRANT_WRITE_SPAN + 1;
  for (int index = 0; index <= 2 * GRANT_WRITE_SPAN; index++) begin
    offset = index - GRANT_WRITE_SPAN;
    flow = 1 + PORTS * (24 + index);
    probe = scoreboard.new_data_flit(2, flow);
    offer_beside_write(2, '{probe}, 3, flow, 4, offset);
    wait_delivered(4, probe, 80, "write offset probe");
    went[index] = port_of(probe);
    trace(1, $sformatf("write offered %0d cycles after the flit: the flit went to port %0d", offset, went[index]));
    if (went[index] == 1 && grant_offset > GRANT_WRITE_SPAN) begin
      grant_offset = offset;
    end
    cycles(10);
  end
  for (int index = 0; index <= 2 * GRANT_WRITE_SPAN; index++) begin
    offset = index - GRANT_WRITE_SPAN;
    if (went[index] != ((offset < grant_offset) ? 4 : 1)) begin
      fail($sformatf("home write offered %0d cycles after a flit of its flow sent the flit to port %0d, expected a single offset from which on the flit keeps its old home",
          offset, went[index]));
    end
  end
  if (grant_offset > GRANT_WRITE_SPAN || grant_offset == -GRANT_WRITE_SPAN) begin
    fail($sformatf("no write offset from %0d to %0d cycles lands in the grant cycle of a flit", -GRANT_WRITE_SPAN,
        GRANT_WRITE_SPAN));
    return;
  end
  note($sformatf("a home write offered %0d cycles after a data flit lands in the flit's grant cycle", grant_offset));

  // port 1 relocks without end and holds what it is granted. Three flits back to back put the
  // write before the first grant, in it or in the second
  for (int trial = 0; trial < 3; trial++) begin
    offset = grant_offset - 1 + trial;
    flow = 1 + PORTS * (34 + trial);
    phy_reset_idle(1, 4'hf);
    wait_state(1, STATE_WAKING, 80, "relock that does not finish");
    flits.delete();
    for (int index = 0; index < 3; index++) begin
      flits.push_back(scoreboard.new_data_flit(2, flow));
    end
    scoreboard_must(flits[2], 4);
    offer_beside_write(2, flits, 3, flow, 4, offset);
    cycles(80);
    if (trial == 1 && delivered(flits[0])) begin
      fail($sformatf("flow %0d: the flit granted in the cycle of its home write left waking port 1", flow));
    end
    for (int index = 1; index < 3; index++) begin
      if (delivered(flits[index]) && !delivered(flits[index-1])) begin
        fail($sformatf("flow %0d: with its home moved to port 4 in a grant cycle (offset %0d), flit %0d reached port 4 while flit %0d waited at port 1",
            flow, offset, index, index - 1));
      end
    end
    lane_stuck[1] = 4'h0;
    foreach (flits[index]) begin
      wait_delivered(1, flits[index], 200, "flits after the relock");
    end
    if (port_of(flits[0]) != ((trial == 0) ? 4 : 1)) begin
      fail($sformatf("flow %0d: the first flit went to port %0d with the write at offset %0d", flow, port_of(flits[0]),
          offset));
    end
    note($sformatf("write offset %0d: flits on ports %0d, %0d and %0d, the last %0.1f ns after the first", offset,
        port_of(flits[0]), port_of(flits[1]), port_of(flits[2]), arrival_of(flits[2]) - arrival_of(flits[0])));
    wait_usable(1, 4'hf, 200, "relock");
  end

  // the same with a move: port 1 sleeps, so the first flit is steered to port 2, and the write
  // lands in the grant that moves the flow. Port 2 runs on one lane behind a backlog, and the
  // re-take must use the flow's port after the move
  dut_may_request[1] = 1'b1;
  enable_power(1, 12, 8, 256);
  peers[1].break_even = '{8, 8, 8, 8};
  phy_reset_idle(2, 4'he);
  wait_usable(2, 4'h1, 200, "lane 0 alone");
  clear_numbers(stream_flows[4]);
  push_number(stream_flows[4], 2 + PORTS * 37);
  stream_rate[4] = 100;
  cycles(30);
  stream_rate[4] = 25;
  wait_state(1, STATE_ASLEEP, 1500, "idle home port");
  for (int trial = 0; trial < 3; trial++) begin
    offset = grant_offset - 1 + trial;
    flow = 1 + PORTS * (38 + trial);
    flits.delete();
    for (int index = 0; index < 3; index++) begin
      flits.push_back(scoreboard.new_data_flit(2, flow));
    end
    scoreboard_must(flits[2], 4);
    offer_beside_write(2, flits, 3, flow, 4, offset);
    foreach (flits[index]) begin
      wait_delivered(4, flits[index], 300, "flits behind a backlog");
    end
    if (port_of(flits[0]) != ((trial == 0) ? 4 : 2)) begin
      fail($sformatf("flow %0d: the first flit went to port %0d with the write at offset %0d, expected port %0d", flow,
          port_of(flits[0]), offset, (trial == 0) ? 4 : 2));
    end
    for (int index = 1; index < 3; index++) begin
      if (arrival_of(flits[index]) < arrival_of(flits[index-1])) begin
        fail($sformatf("flow %0d: with its home moved to port 4 in a grant cycle that moved it to port 2 (offset %0d), flit %0d reached port 4 before flit %0d left port 2",
            flow, offset, index, index - 1));
      end
    end
    note($sformatf("write offset %0d with a move: flits on ports %0d, %0d and %0d, the last %0.1f ns after the first",
        offset, port_of(flits[0]), port_of(flits[1]), port_of(flits[2]), arrival_of(flits[2]) - arrival_of(flits[0])));
  end
  stream_rate[4] = 0;
  clear_numbers(stream_flows[4]);
  lane_stuck[2] = 4'h0;
  write_port_register(1, 1, int'(REG_CONTROL), 32'd0);
  wait_usable(2, 4'hf, 200, "lanes 1 to 3 after the relock");
endtask

// flows of home 3 are steered to port 4, whose lanes then stay down with every credit taken,
// and their home wakes while their next flits wait there for a credit. The flows must go home
// once port 4 has sent the 512 flits granted before the wake, although port 4 is granted
// again meanwhile. Their numbers have most bits set, so that a move written to a wrong entry
// shows as a flit that leaves for port 5
localparam int CREDIT_WAKE_EARLY = 16;
localparam int CREDIT_WAKE_FLOWS [4] = '{63, 255, 111, 219};

task automatic run_credit_wait_wake();
  int base;
  int seen [2];
  int held;
  int waited;
  int carried;
  int away;
  int returned;
  int flow;
  realtime drained_at;
  realtime early_at;
  realtime woke_at;
  realtime home_first [4];
  realtime carrier_last;

  push_flit(stream_queue[4], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'd1023));
  enable_power(3, 40, 24, 200);
  peers[3].break_even = '{8, 8, 8, 8};
  wait_state(3, STATE_ASLEEP, 1500, "idle home port");
  wait_state(4, STATE_AWAKE, 100, "awake carrier");
  // one stream at a time, since lookups of one sleeping port in one cycle keep each other there
  for (int stream = 0; stream < 4; stream++) begin
    for (int index = 0; index < 4; index++) begin
      void'(push_data(stream, CREDIT_WAKE_FLOWS[stream]));
    end
    cycles(20);
  end
  cycles(40);
  foreach (CREDIT_WAKE_FLOWS[stream]) begin
    if (scoreboard.current_port[CREDIT_WAKE_FLOWS[stream]] != 4) begin
      fail($sformatf("flow %0d went to port %0d while port 3 slept, the first awake port after it is 4",
          CREDIT_WAKE_FLOWS[stream], scoreboard.current_port[CREDIT_WAKE_FLOWS[stream]]));
    end
  end

  // port 4 loses its lanes, and the steered flows and port 4's own take every credit
  phy_reset_idle(4, 4'hf);
  wait_state(4, STATE_WAKING, 80, "relock that does not finish");
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
    for (int index = 0; index < 3; index++) begin
      push_number(stream_flows[stream], (stream < 4) ? CREDIT_WAKE_FLOWS[stream] : 4 + PORTS * (10 + 3 * stream + index));
    end
    stream_rate[stream] = 100;
  end
  cycles(HOLD_FLITS + 100);
  held = scoreboard.held_for(4);
  if (held != HOLD_FLITS + PORTS * 5) begin
    fail($sformatf("port 4 takes %0d flits with its lanes down, credits and six full queues give %0d", held,
        HOLD_FLITS + PORTS * 5));
  end

  // the home wakes while the flows' flits wait for a credit at port 4
  base = arrival_log[4].items.size();
  seen[0] = arrival_log[3].items.size();
  seen[1] = base;
  sw_wake_hint[3] = 1'b1;
  cycles(2);
  sw_wake_hint[3] = 1'b0;
  wait_state(3, STATE_AWAKE, 100, "home port woken by a hint");
  woke_at = $realtime;
  cycles(150);
  if (arrival_log[3].items.size() != seen[0]) begin
    fail("a flow of home 3 went home while port 4 still held every flit granted before its home woke");
  end
  if (state_of(3) !== STATE_AWAKE) begin
    fail("port 3 did not stay awake while flits of flows of home 3 waited to go home");
  end

  // port 4 relocks, and its own flows are granted for a while after the wake
  lane_stuck[4] = 4'h0;
  foreach (home_first[index]) begin
    home_first[index] = -1.0;
  end
  carrier_last = -1.0;
  returned = 0;
  waited = 0;
  while (returned < 4 && waited < 3 * HOLD_FLITS) begin
    cycles(1);
    waited++;
    if (waited == 150) begin
      stream_rate[4] = 0;
      stream_rate[5] = 0;
    end
    for (; seen[1] < arrival_log[4].items.size(); seen[1]++) begin
      if (scoreboard.records[arrival_log[4].items[seen[1]]].stream < 4) begin
        carrier_last = $realtime;
      end
    end
    for (; seen[0] < arrival_log[3].items.size(); seen[0]++) begin
      flow = scoreboard.records[arrival_log[3].items[seen[0]]].flow;
      foreach (CREDIT_WAKE_FLOWS[index]) begin
        if (flow == CREDIT_WAKE_FLOWS[index] && home_first[index] < 0) begin
          home_first[index] = $realtime;
          returned++;
        end
      end
    end
  end
  if (returned < 4 || arrival_log[4].items.size() < base + HOLD_FLITS - CREDIT_WAKE_EARLY) begin
    fail($sformatf("%0d of 4 flows of home 3 home %0d cycles after port 4 relocked, with %0d of the %0d flits granted before the wake sent",
        returned, waited, arrival_log[4].items.size() - base, HOLD_FLITS));
  end
  while (arrival_log[4].items.size() < base + HOLD_FLITS && waited < 3 * HOLD_FLITS) begin
    cycles(1);
    waited++;
  end
  if (returned == 4 && arrival_log[4].items.size() >= base + HOLD_FLITS) begin
    drained_at = scoreboard.records[arrival_log[4].items[base+HOLD_FLITS-1]].arrived_time;
    early_at = scoreboard.records[arrival_log[4].items[base+HOLD_FLITS-1-CREDIT_WAKE_EARLY]].arrived_time;
    foreach (home_first[index]) begin
      if (home_first[index] > drained_at + RETURN_DELAY * core_period_ns) begin
        fail($sformatf("flow %0d reached port 3 %0.1f ns after port 4 sent the last flit granted before the wake, more than %0d cycles",
            CREDIT_WAKE_FLOWS[index], home_first[index] - drained_at, RETURN_DELAY));
      end else if (home_first[index] < early_at) begin
        fail($sformatf("flow %0d reached port 3 before port 4 had sent %0d of the flits granted before the wake",
            CREDIT_WAKE_FLOWS[index], HOLD_FLITS - CREDIT_WAKE_EARLY));
      end
    end
    note($sformatf("flows of home 3 home %0.1f ns after their home woke, %0.1f ns after port 4 sent the flits granted before it and %0.1f ns after their own last flit there",
        home_first[0] - woke_at, home_first[0] - drained_at, home_first[0] - carrier_last));
  end

  // streams go on at home
  // port 3 may narrow at once, because the wake held its requests off past its threshold, and
  // one lane carries a quarter flit a cycle
  base = arrival_log[3].items.size();
  seen[1] = arrival_log[4].items.size();
  cycles(200);
  carried = arrival_log[3].items.size() - base;
  away = 0;
  for (int index = seen[1]; index < arrival_log[4].items.size(); index++) begin
    if (scoreboard.records[arrival_log[4].items[index]].stream < 4) begin
      away++;
    end
  end
  if (carried < 40 || away != 0) begin
    fail($sformatf("streams 0 to 3 carried %0d flits home in 200 cycles after the return, and %0d on port 4", carried,
        away));
  end
  quiet_all();
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
  power_off(3);
endtask

// flows moved from port 4 to home 1 wait while port 4 sends on one lane what it held at the
// move. A home is written every 32 cycles meanwhile, faster than port 4 drains, but never into
// the pair (1, 4), so none of these writes may hold the flows. The written flows are used by
// no other phase of the config run, whose moves would make a write land in the pair
localparam int REPEAT_WRITE_GAP = 32;
localparam int REPEAT_RETURN_LIMIT = 1500;

bit home_writer_on = 1'b0;

task automatic run_repeated_home_writes();
  int waiting [3] = '{4 + PORTS * 33, 4 + PORTS * 34, 4 + PORTS * 35};
  int writes [6][2] = '{'{-1, 1}, '{1 + PORTS * 3, 1}, '{2 + PORTS * 3, 1}, '{2 + PORTS * 3, 2}, '{4 + PORTS * 3, 5},
      '{4 + PORTS * 3, 4}};
  longint moved_cycle;
  realtime moved_at;
  realtime home_at [3];
  realtime drained_at;
  int returned;
  int waited;
  int seen;
  int worst;
  int flow;
  int late;

  phy_reset_idle(4, 4'he);
  wait_usable(4, 4'h1, 200, "lane 0 alone");
  for (int stream = 0; stream < 3; stream++) begin
    clear_numbers(stream_flows[stream]);
    push_number(stream_flows[stream], waiting[stream]);
    stream_rate[stream] = 100;
  end
  clear_numbers(stream_flows[3]);
  push_number(stream_flows[3], 4 + PORTS * 36);
  push_number(stream_flows[3], 4 + PORTS * 37);
  stream_rate[3] = 30;
  cycles(90);

  // the moves into the pair (1, 4)
  foreach (waiting[index]) begin
    write_home(5, waiting[index], 1);
  end
  while (scoreboard.home_now[waiting[2]] != 1) begin
    cycles(1);
  end
  moved_cycle = core_cycle;
  moved_at = $realtime;

  // writes that must not hold the waiting flows, until they are home
  home_writer_on = 1'b1;
  fork
    begin
      for (int round = 0; home_writer_on; round++) begin
        write_home(5, (writes[round % 6][0] < 0) ? waiting[(round / 6) % 3] : writes[round % 6][0],
            writes[round % 6][1]);
        cycles(REPEAT_WRITE_GAP);
      end
    end
  join_none

  foreach (home_at[index]) begin
    home_at[index] = -1.0;
  end
  seen = arrival_log[1].items.size();
  returned = 0;
  waited = 0;
  while (returned < 3 && waited < REPEAT_RETURN_LIMIT) begin
    cycles(1);
    waited++;
    for (; seen < arrival_log[1].items.size(); seen++) begin
      flow = scoreboard.records[arrival_log[1].items[seen]].flow;
      foreach (waiting[index]) begin
        if (flow == waiting[index] && home_at[index] < 0) begin
          home_at[index] = $realtime;
          returned++;
        end
      end
    end
  end
  home_writer_on = 1'b0;
  stream_rate[3] = 0;

  // the bound: what port 4 held at the last move, from the flits accepted up to it
  waited = 0;
  do begin
    late = 0;
    foreach (scoreboard.records[id]) begin
      if (scoreboard.records[id].accepted_cycle <= moved_cycle + 8 && !scoreboard.records[id].arrived) begin
        late++;
      end
    end
    cycles(10);
    waited += 10;
  end while (late != 0 && waited < REPEAT_RETURN_LIMIT);
  drained_at = moved_at;
  foreach (scoreboard.records[id]) begin
    if (scoreboard.records[id].accepted_cycle <= moved_cycle + 8 && scoreboard.records[id].arrived
        && scoreboard.records[id].port == 4 && scoreboard.records[id].arrived_time > drained_at) begin
      drained_at = scoreboard.records[id].arrived_time;
    end
  end
  worst = 0;
  foreach (waiting[index]) begin
    if (home_at[index] < 0) begin
      fail($sformatf("flow %0d not home within %0d cycles of its move, with a home written every %0d cycles elsewhere",
          waiting[index], REPEAT_RETURN_LIMIT, REPEAT_WRITE_GAP));
    end else if (home_at[index] > drained_at + RETURN_DELAY * core_period_ns) begin
      fail($sformatf("flow %0d reached port 1 %0.1f ns after port 4 sent the flits it held at the move, more than %0d cycles",
          waiting[index], home_at[index] - drained_at, RETURN_DELAY));
    end
    if (home_at[index] >= 0 && int'((home_at[index] - moved_at) / core_period_ns) > worst) begin
      worst = int'((home_at[index] - moved_at) / core_period_ns);
    end
  end
  note($sformatf("waiting flows home %0d cycles after the move, port 4 drained what it held in %0d",
      worst, int'((drained_at - moved_at) / core_period_ns)));
  $display("FIGURE home_return_cycles %0d", worst);

  quiet_all();
  lane_stuck[4] = 4'h0;
  wait_usable(4, 4'hf, 200, "lanes 1 to 3 after the relock");
  for (int stream = 0; stream < 4; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
endtask

// flows of homes 1 to 5 are steered to port 0, whose lanes then stay down while it holds
// their flits and port 0's own stream is granted a flit a cycle. The homes wake 40 cycles
// apart, so each pair's mark freezes at its own count, and each home's flows must return
// right after port 0 has sent the flits granted before that home woke
localparam int STAGGER_FLITS = 16;
localparam int STAGGER_GAP = 40;
localparam int STAGGER_EARLY = 8;

task automatic run_staggered_wakes();
  int base;
  int seen [PORTS];
  int marks [PORTS];
  int returned;
  int waited;
  longint woke_cycle [PORTS];
  longint loaded_cycle;
  realtime home_first [PORTS];
  realtime drained_at;
  realtime early_at;

  push_flit(stream_queue[0], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'd1023));
  for (int port = 1; port < PORTS; port++) begin
    enable_power(port, 12, 8, 256);
    peers[port].break_even = '{8, 8, 8, 8};
  end
  for (int port = 1; port < PORTS; port++) begin
    wait_state(port, STATE_ASLEEP, 1500, "idle home port");
  end
  wait_state(0, STATE_AWAKE, 100, "awake carrier");

  // one stream at a time, since lookups of one sleeping port in one cycle keep each other there
  for (int stream = 1; stream < PORTS; stream++) begin
    void'(push_data(stream, stream + PORTS * 40));
    void'(push_data(stream, stream + PORTS * 40));
    cycles(20);
  end
  cycles(20);
  for (int stream = 1; stream < PORTS; stream++) begin
    if (scoreboard.current_port[stream + PORTS * 40] != 0) begin
      fail($sformatf("flow %0d went to port %0d while its home slept, the first awake port after it is 0",
          stream + PORTS * 40, scoreboard.current_port[stream + PORTS * 40]));
    end
  end

  // port 0 holds the steered flows' flits, then its own stream's
  phy_reset_idle(0, 4'hf);
  wait_state(0, STATE_WAKING, 80, "relock that does not finish");
  base = arrival_log[0].items.size();
  for (int stream = 1; stream < PORTS; stream++) begin
    for (int index = 0; index < STAGGER_FLITS; index++) begin
      void'(push_data(stream, stream + PORTS * 40));
    end
  end
  quiet_streams(400);
  clear_numbers(stream_flows[0]);
  push_number(stream_flows[0], PORTS * 40);
  loaded_cycle = core_cycle;
  stream_rate[0] = 100;
  cycles(20);

  // wakes, each followed by flits that must wait at lookup
  for (int port = 0; port < PORTS; port++) begin
    woke_cycle[port] = -1;
    home_first[port] = -1.0;
    seen[port] = arrival_log[port].items.size();
  end
  for (int port = 1; port < PORTS; port++) begin
    sw_wake_hint[port] = 1'b1;
    cycles(2);
    sw_wake_hint[port] = 1'b0;
    waited = 2;
    while (state_of(port) !== STATE_AWAKE && waited < 100) begin
      cycles(1);
      waited++;
    end
    woke_cycle[port] = core_cycle;
    cycles(5);
    for (int index = 0; index < 4; index++) begin
      void'(push_data(port, port + PORTS * 40));
    end
    cycles(STAGGER_GAP - waited - 5);
  end

  // port 0 relocks and drains in grant order
  lane_stuck[0] = 4'h0;
  returned = 0;
  waited = 0;
  while (returned < PORTS - 1 && waited < 1500) begin
    cycles(1);
    waited++;
    for (int port = 1; port < PORTS; port++) begin
      for (; seen[port] < arrival_log[port].items.size(); seen[port]++) begin
        if (home_first[port] < 0 && scoreboard.records[arrival_log[port].items[seen[port]]].flow == port + PORTS * 40) begin
          home_first[port] = $realtime;
          returned++;
        end
      end
    end
  end
  stream_rate[0] = 0;

  // each mark: the steered flits, and port 0's own flits granted up to the cycle after the wake
  for (int port = 1; port < PORTS; port++) begin
    marks[port] = (PORTS - 1) * STAGGER_FLITS;
    foreach (scoreboard.records[id]) begin
      if (scoreboard.records[id].stream == 0 && scoreboard.records[id].accepted_cycle > loaded_cycle
          && scoreboard.records[id].accepted_cycle <= woke_cycle[port] - 2) begin
        marks[port]++;
      end
    end
  end
  for (int port = 1; port < PORTS; port++) begin
    if (home_first[port] < 0) begin
      fail($sformatf("flow %0d not home within 1,500 cycles of port 0's relock", port + PORTS * 40));
    end else if (arrival_log[0].items.size() < base + marks[port]) begin
      fail($sformatf("flow %0d went home after port 0 sent %0d of the %0d flits granted before port %0d woke",
          port + PORTS * 40, arrival_log[0].items.size() - base, marks[port], port));
    end else begin
      drained_at = scoreboard.records[arrival_log[0].items[base+marks[port]-1]].arrived_time;
      early_at = scoreboard.records[arrival_log[0].items[base+marks[port]-1-STAGGER_EARLY]].arrived_time;
      if (home_first[port] > drained_at + RETURN_DELAY * core_period_ns || home_first[port] < early_at) begin
        fail($sformatf("flow %0d reached port %0d %0.1f ns after port 0 sent the %0d flits granted before its home woke, expected from %0.1f ns to %0d cycles",
            port + PORTS * 40, port, home_first[port] - drained_at, marks[port], early_at - drained_at, RETURN_DELAY));
      end else begin
        note($sformatf("flow %0d home %0.1f ns after port 0 sent the %0d flits granted before its home woke",
            port + PORTS * 40, home_first[port] - drained_at, marks[port]));
      end
    end
  end
  quiet_all();
  clear_numbers(stream_flows[0]);
  for (int port = 1; port < PORTS; port++) begin
    write_port_register(port, port, int'(REG_CONTROL), 32'd0);
  end
endtask

// arrival times at a port, in arrival order, of the flits in a set
function automatic void arrivals_of_set(int port, int from, const ref bit members [longint], ref realtime times [$]);
  times.delete();
  for (int index = from; index < arrival_log[port].items.size(); index++) begin
    if (members.exists(arrival_log[port].items[index])) begin
      times.push_back(scoreboard.records[arrival_log[port].items[index]].arrived_time);
    end
  end
endfunction

function automatic void mark_waiting(int flow, ref bit members [longint]);
  foreach (scoreboard.records[id]) begin
    if (scoreboard.records[id].flow == flow && !scoreboard.records[id].arrived) begin
      members[id] = 1'b1;
    end
  end
endfunction

task automatic wait_all_awake(string what);
  for (int port = 0; port < PORTS; port++) begin
    wait_state(port, STATE_AWAKE, 1500, what);
  end
endtask

// flit A of a flow at home on sleeping port 0 is steered to port 1, whose lane 0 alone carries a
// backlog, while the flow's next flit B reads the table in A's grant cycle. Streams 3 to 5
// compete for port 1, so that B then waits a few cycles at lookup, and a hint wakes port 0. B must
// keep the move: an entry that missed it would show port 0 waking and send B there, ahead of A.
// The hint is moved against the flits by halving until A is steered with port 0 leaving sleep
// just after A's grant. A third flit C follows once port 0 is awake and must wait for A and B,
// which a move written to the wrong entry would not make it do; the flow numbers have bit 3 set
localparam int MOVE_WAKE_EARLIEST = -6;
localparam int MOVE_WAKE_LATEST = 26;
localparam int MOVE_WAKE_BACKLOG = 24;
localparam int MOVE_WAKE_FLOWS [8] = '{24, 30, 42, 60, 72, 90, 108, 156};

int move_wake_trials = 0;

task automatic move_wake_trial(int offset, output int went);
  flit_t flits [3];
  int flow;
  int hint_at;
  int push_at;

  flow = MOVE_WAKE_FLOWS[move_wake_trials];
  move_wake_trials++;
  wait_state(0, STATE_ASLEEP, 1500, "port 0 asleep before a move");
  for (int index = 0; index < MOVE_WAKE_BACKLOG; index++) begin
    void'(push_data(1, 1 + PORTS * 30));
  end
  cycles(MOVE_WAKE_BACKLOG + 10);

  foreach (flits[index]) begin
    flits[index] = scoreboard.new_data_flit(0, flow);
  end
  scoreboard_must(flits[2], 0);
  hint_at = (offset < 0) ? -offset : 0;
  push_at = (offset < 0) ? 0 : offset;
  for (int step = 0; step <= hint_at + 2 || step <= push_at; step++) begin
    if (step == hint_at) begin
      sw_wake_hint[0] = 1'b1;
    end
    if (step == hint_at + 2) begin
      sw_wake_hint[0] = 1'b0;
    end
    if (step == push_at) begin
      for (int stream = 3; stream < PORTS; stream++) begin
        for (int index = 0; index < 4; index++) begin
          scoreboard_must(push_data(stream, 1 + PORTS * (28 + stream)), 1);
        end
      end
      push_flit(stream_queue[0], flits[0]);
      push_flit(stream_queue[0], flits[1]);
    end
    cycles(1);
  end
  wait_state(0, STATE_AWAKE, 200, "port 0 woken by a hint");
  push_flit(stream_queue[0], flits[2]);

  foreach (flits[index]) begin
    wait_delivered(1, flits[index], 800, "flits of a moved flow");
  end
  went = port_of(flits[0]);
  if (went != 0 && went != 1) begin
    fail($sformatf("flow %0d: flit A went to port %0d, expected port 0 or the first awake port after it", flow, went));
  end else if (port_of(flits[1]) != went
      && !(port_of(flits[1]) == 0 && arrival_of(flits[1]) > arrival_of(flits[0]))) begin
    fail($sformatf("flow %0d: A went to port %0d and B, which read the table in A's grant cycle, to port %0d (hint %0d cycles before the flits)",
        flow, went, port_of(flits[1]), offset));
  end
  trace(0, $sformatf("hint %0d cycles before the flits: A on port %0d, B on port %0d", offset, went, port_of(flits[1])));
endtask

task automatic run_move_read_wake();
  int low;
  int high;
  int middle;
  int went;

  push_flit(stream_queue[1], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'd1023));
  quiet_all();
  wait_all_awake("ports awake before the moves");
  foreach (MOVE_WAKE_FLOWS[index]) begin
    scoreboard_must(push_data(0, MOVE_WAKE_FLOWS[index]), 0);
  end
  cycles(40);
  phy_reset_idle(1, 4'he);
  wait_usable(1, 4'h1, 200, "lane 0 alone");
  enable_power(0, 12, 8, 256);
  peers[0].break_even = '{8, 8, 8, 8};

  low = MOVE_WAKE_EARLIEST;
  high = MOVE_WAKE_LATEST;
  move_wake_trial(low, went);
  if (went != 1) begin
    fail($sformatf("a hint %0d cycles before the flits did not let A be steered to port 1", low));
  end
  move_wake_trial(high, went);
  if (went != 0) begin
    fail($sformatf("a hint %0d cycles before the flits did not wake port 0 ahead of A", high));
  end
  while (high - low > 1) begin
    middle = (low + high) / 2;
    move_wake_trial(middle, went);
    if (went == 1) begin
      low = middle;
    end else begin
      high = middle;
    end
  end
  note($sformatf("A is steered to port 1 up to a hint %0d cycles before the flits, in %0d trials", low,
      move_wake_trials));

  quiet_all();
  write_port_register(0, 0, int'(REG_CONTROL), 32'd0);
  lane_stuck[1] = 4'h0;
  wait_usable(1, 4'hf, 400, "lanes 1 to 3 after the relock");
  wait_state(0, STATE_AWAKE, 400, "power off");
endtask

// flow 225 of home 3 was steered to port 4, which then lost its lanes and holds its own stream's
// flits. Home 3 wakes, the flow's next flit waits at lookup with a flit of another flow behind it,
// and port 4 is reset for a while. Both flits must wait until port 4 has relocked and sent what it
// was granted up to the mark, and the flow then goes home
localparam int CARRIER_HELD = 120;
localparam int CARRIER_RESET_CYCLES = 400;
localparam int CARRIER_EARLY = 8;

task automatic run_carrier_reset_wait();
  int flow;
  int own_flow;
  int base;
  int lost_flits;
  bit marked [longint];
  realtime mark_times [$];
  flit_t waiting;
  flit_t behind;
  realtime drained_at;
  realtime early_at;
  realtime released_at;

  flow = 3 + PORTS * 37;
  own_flow = 4 + PORTS * 38;
  quiet_all();
  wait_all_awake("ports awake before the steered flow");
  push_flit(stream_queue[4], config_flit(int'(TARGET_TOP), int'(REG_STEER_WATERMARK), 32'd1023));
  enable_power(3, 12, 8, 256);
  peers[3].break_even = '{8, 8, 8, 8};
  wait_state(3, STATE_ASLEEP, 1500, "idle home port");
  wait_state(4, STATE_AWAKE, 100, "awake carrier");
  for (int index = 0; index < 4; index++) begin
    scoreboard_must(push_data(0, flow), 4);
  end
  cycles(80);

  // port 4 holds its own flits with its lanes down
  phy_reset_idle(4, 4'hf);
  wait_state(4, STATE_WAKING, 80, "relock that does not finish");
  base = arrival_log[4].items.size();
  for (int index = 0; index < CARRIER_HELD; index++) begin
    void'(push_data(4, own_flow));
  end
  quiet_streams(400);
  mark_waiting(own_flow, marked);

  sw_wake_hint[3] = 1'b1;
  cycles(2);
  sw_wake_hint[3] = 1'b0;
  wait_state(3, STATE_AWAKE, 100, "home port woken by a hint");
  waiting = push_data(0, flow);
  scoreboard_must(waiting, 3);
  behind = push_data(0, 5 + PORTS * 38);
  scoreboard_must(behind, 5);
  cycles(20);

  // the reset drops what the transmit FIFO holds
  @(negedge phy_clk[4]);
  assert_phy_reset(4);
  foreach (marked[id]) begin
    scoreboard.records[id].may_be_lost = 1'b1;
  end
  cycles(CARRIER_RESET_CYCLES);
  if (delivered(waiting) || delivered(behind)) begin
    fail("a flit of stream 0 left while port 4, which holds the mark of the pair (3, 4), was in reset");
  end
  if (state_of(3) !== STATE_AWAKE) begin
    fail("port 3 did not stay awake while a flit of its flow waited on port 4");
  end
  lane_stuck[4] = 4'h0;
  @(negedge phy_clk[4]);
  release_phy_reset(4);
  released_at = $realtime;

  wait_delivered(3, waiting, 1500, "flow home after the carrier's reset");
  wait_delivered(5, behind, 200, "the stream's later flit");
  cycles(20);
  arrivals_of_set(4, base, marked, mark_times);
  lost_flits = CARRIER_HELD - mark_times.size();
  if (lost_flits > 8 + 1 + PHY_DELAY_CYCLES + 3) begin
    fail($sformatf("port 4 lost %0d held flits to its reset, its transmit FIFO holds at most 8", lost_flits));
  end
  if (delivered(waiting) && mark_times.size() > CARRIER_EARLY) begin
    drained_at = mark_times[mark_times.size()-1];
    early_at = mark_times[mark_times.size()-1-CARRIER_EARLY];
    if (arrival_of(waiting) < early_at || arrival_of(waiting) > drained_at + RETURN_DELAY * core_period_ns) begin
      fail($sformatf("flow %0d reached port 3 %0.1f ns after port 4 sent the last flit granted before the wake, expected from %0.1f ns to %0d cycles",
          flow, arrival_of(waiting) - drained_at, early_at - drained_at, RETURN_DELAY));
    end
    if (arrival_of(behind) < early_at) begin
      fail($sformatf("stream 0's flit behind the waiting one left %0.1f ns before port 4 sent its mark", drained_at - arrival_of(behind)));
    end
    note($sformatf("flow %0d home %0.1f ns after the reset ended and %0.1f ns after port 4 sent its mark of %0d flits (%0d dropped)",
        flow, arrival_of(waiting) - released_at, arrival_of(waiting) - drained_at, CARRIER_HELD + 4, lost_flits));
  end
  power_off(3);
endtask

// home 2 relocks holding 512 flits of its own stream, which is then granted each credit it
// returns. Flow 239, at home on idle port 5, is moved to home 2, and so is flow 238 while port 4
// holds the mark of the pair (2, 4). Each flow's next flit must be granted at the first credit
// of port 2 after its request, ahead of stream 2, and no earlier than its flag allows
localparam int LOADED_CARRIER_FLITS = 40;
localparam int LOADED_SLACK = 4;
localparam int LOADED_EARLY = 8;

task automatic run_loaded_home_return();
  int first_flow;
  int second_flow;
  int home_flow;
  int carrier_flow;
  int base;
  int early_grants;
  int late_grants;
  bit marked [longint];
  realtime mark_times [$];
  flit_t moved [2];
  realtime drained_at;
  realtime early_at;

  first_flow = 5 + PORTS * 39;
  second_flow = 4 + PORTS * 39;
  home_flow = 2 + PORTS * 39;
  carrier_flow = 4 + PORTS * 41;
  quiet_all();
  wait_all_awake("ports awake before the loaded home");
  for (int index = 0; index < 3; index++) begin
    scoreboard_must(push_data(0, first_flow), 5);
    scoreboard_must(push_data(1, second_flow), 4);
  end
  cycles(60);

  // port 2 takes every credit while it relocks
  phy_reset_idle(2, 4'hf);
  wait_state(2, STATE_WAKING, 80, "relock that does not finish");
  clear_numbers(stream_flows[2]);
  push_number(stream_flows[2], home_flow);
  stream_rate[2] = 100;
  cycles(HOLD_FLITS + 60);
  if (scoreboard.held_for(2) != HOLD_FLITS + 5) begin
    fail($sformatf("port 2 takes %0d flits with its lanes down, its credits and one full queue give %0d",
        scoreboard.held_for(2), HOLD_FLITS + 5));
  end

  // port 4 holds the mark of the pair (2, 4)
  phy_reset_idle(4, 4'hf);
  wait_state(4, STATE_WAKING, 80, "relock that does not finish");
  base = arrival_log[4].items.size();
  for (int index = 0; index < LOADED_CARRIER_FLITS; index++) begin
    void'(push_data(4, carrier_flow));
  end
  void'(push_data(1, second_flow));
  void'(push_data(1, second_flow));
  quiet_streams(200);
  mark_waiting(carrier_flow, marked);
  mark_waiting(second_flow, marked);

  lane_stuck[2] = 4'h0;
  wait_state(2, STATE_AWAKE, 200, "port 2 after its relock");
  cycles(40);

  // a move home from an empty carrier while port 2 has no credit
  write_home(3, first_flow, 2);
  while (scoreboard.home_now[first_flow] != 2) begin
    cycles(1);
  end
  cycles(6);
  moved[0] = push_data(0, first_flow);
  scoreboard_must(moved[0], 2);
  for (int index = 0; index < 3; index++) begin
    scoreboard_must(push_data(0, first_flow), 2);
  end

  // a move home while port 4 holds its mark
  write_home(3, second_flow, 2);
  while (scoreboard.home_now[second_flow] != 2) begin
    cycles(1);
  end
  cycles(6);
  moved[1] = push_data(1, second_flow);
  scoreboard_must(moved[1], 2);
  for (int index = 0; index < 3; index++) begin
    scoreboard_must(push_data(1, second_flow), 2);
  end
  cycles(100);
  if (delivered(moved[1])) begin
    fail($sformatf("flow %0d went home while port 4 still held the flits of its mark", second_flow));
  end
  lane_stuck[4] = 4'h0;
  foreach (moved[index]) begin
    wait_delivered(2, moved[index], 1500, "a moved flow at a loaded home");
  end
  stream_rate[2] = 0;
  clear_numbers(stream_flows[2]);

  // stream 2's flits accepted after the request were granted after it
  late_grants = 0;
  foreach (scoreboard.records[id]) begin
    if (scoreboard.records[id].flow == home_flow && scoreboard.records[id].arrived && delivered(moved[0])
        && scoreboard.records[id].accepted_cycle > scoreboard.records[scoreboard.id_in(moved[0])].accepted_cycle + LOADED_SLACK
        && scoreboard.records[id].arrived_time < arrival_of(moved[0])) begin
      late_grants++;
    end
  end
  if (late_grants != 0) begin
    fail($sformatf("flow %0d, moved home from an empty carrier, was granted after %0d flits of stream 2 accepted more than %0d cycles after it",
        first_flow, late_grants, LOADED_SLACK));
  end

  // the second flow between the mark's last credits and the next grant of port 2 after them
  arrivals_of_set(4, base, marked, mark_times);
  if (mark_times.size() != LOADED_CARRIER_FLITS + 2) begin
    fail($sformatf("port 4 delivered %0d of the %0d flits of its mark", mark_times.size(), LOADED_CARRIER_FLITS + 2));
  end else if (delivered(moved[1])) begin
    drained_at = mark_times[mark_times.size()-1];
    early_at = mark_times[mark_times.size()-1-LOADED_EARLY];
    early_grants = 0;
    late_grants = 0;
    foreach (scoreboard.records[id]) begin
      if (scoreboard.records[id].flow == home_flow) begin
        if (scoreboard.records[id].accepted_time < early_at - 2 * LOADED_EARLY * core_period_ns
            && (!scoreboard.records[id].arrived || scoreboard.records[id].arrived_time > arrival_of(moved[1]))) begin
          early_grants++;
        end
        if (scoreboard.records[id].arrived && scoreboard.records[id].accepted_time > drained_at + LOADED_SLACK * core_period_ns
            && scoreboard.records[id].arrived_time < arrival_of(moved[1])) begin
          late_grants++;
        end
      end
    end
    if (early_grants != 0) begin
      fail($sformatf("flow %0d was granted at port 2 ahead of %0d flits of stream 2 accepted before port 4 sent the last %0d flits of its mark",
          second_flow, early_grants, LOADED_EARLY));
    end
    if (late_grants != 0) begin
      fail($sformatf("flow %0d was granted at port 2 after %0d flits of stream 2 accepted more than %0d cycles after port 4 sent its mark",
          second_flow, late_grants, LOADED_SLACK));
    end
    note($sformatf("flows %0d and %0d home at loaded port 2, %0.1f ns after port 4 sent the mark of the second",
        first_flow, second_flow, arrival_of(moved[1]) - drained_at));
  end
  quiet_all();
endtask

// a home write that lands in the grant cycle of a flit must reach the next flit of its flow,
// which reads the table in that cycle. Streams 0 and 1 compete for port 3, so that each of three
// flits of stream 2 waits a few cycles at lookup, and the write is moved a cycle at a time across
// them. The flits that keep the old home may then only grow in number, one at a time
localparam int READ_WRITE_FIRST = -4;
localparam int READ_WRITE_LAST = 7;

task automatic run_home_write_read();
  int kept [READ_WRITE_LAST-READ_WRITE_FIRST+1];
  flit_t flits [3];
  int flow;
  int offset;

  quiet_all();
  wait_all_awake("ports awake before the home writes");
  for (int index = 0; index <= READ_WRITE_LAST - READ_WRITE_FIRST; index++) begin
    offset = READ_WRITE_FIRST + index;
    flow = 3 + PORTS * (20 + index);

    // the flow at port 3, whose last grant goes to stream 4
    void'(push_data(4, flow));
    cycles(30);
    foreach (flits[number]) begin
      flits[number] = scoreboard.new_data_flit(2, flow);
    end
    if (offset < 0) begin
      write_home(5, flow, 0);
      cycles(-offset);
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int number = 0; number < 3; number++) begin
        scoreboard_must(push_data(stream, 3 + PORTS * (39 + stream)), 3);
      end
    end
    foreach (flits[number]) begin
      push_flit(stream_queue[2], flits[number]);
    end
    if (offset >= 0) begin
      cycles(offset);
      write_home(5, flow, 0);
    end
    foreach (flits[number]) begin
      wait_delivered(0, flits[number], 300, "flits beside a home write");
    end
    kept[index] = 0;
    foreach (flits[number]) begin
      if (port_of(flits[number]) == 3) begin
        kept[index]++;
      end else if (port_of(flits[number]) != 0) begin
        fail($sformatf("flow %0d: a flit went to port %0d, neither its old home 3 nor its new home 0", flow,
            port_of(flits[number])));
      end
    end
    trace(3, $sformatf("home write %0d cycles after the flits: %0d of 3 flits kept port 3", offset, kept[index]));
    cycles(10);
  end

  if (kept[0] != 0 || kept[READ_WRITE_LAST-READ_WRITE_FIRST] != 3) begin
    fail($sformatf("home writes from %0d to %0d cycles after the flits left %0d and %0d of them at the old home, the span must reach from none to all",
        READ_WRITE_FIRST, READ_WRITE_LAST, kept[0], kept[READ_WRITE_LAST-READ_WRITE_FIRST]));
  end
  for (int index = 1; index <= READ_WRITE_LAST - READ_WRITE_FIRST; index++) begin
    if (kept[index] != kept[index-1] && kept[index] != kept[index-1] + 1) begin
      fail($sformatf("a home write %0d cycles after the flits left %0d of 3 at the old home, and one a cycle earlier %0d",
          READ_WRITE_FIRST + index, kept[index], kept[index-1]));
    end
  end
endtask

// port 4 runs on lane 0 with all its credits taken by five streams. Three moves into the pair
// (1, 4), 400 cycles apart, come faster than port 4 drains, so their flows must wait until port 4
// has sent what it held at the last one. A fourth move follows 2,253 cycles after the third, the
// spacing allowed for one home, and must hold none of them. At zero credits port 4 is granted a flit for
// each it returns, so its mark is the 512 flits after those delivered at the move, and up to three
// more that were on their way to the peer
localparam int CLOSE_WRITE_GAP = 400;
localparam int HOME_WRITE_SPACING = 2253;
localparam int SPACED_EARLY = 8;
localparam int SPACED_IN_FLIGHT = 3;

task automatic run_spaced_home_writes();
  int moved_flows [4] = '{4 + PORTS * 20, 4 + PORTS * 21, 4 + PORTS * 22, 4 + PORTS * 23};
  realtime home_at [4];
  int marks [2];
  longint pushed;
  int spacing;
  int seen;
  int waited;
  int mark;
  realtime drained_at;
  realtime early_at;
  string which;

  spacing = HOME_WRITE_SPACING;
  void'($value$plusargs("home_write_spacing=%d", spacing));
  quiet_all();
  wait_all_awake("ports awake before the moves");
  phy_reset_idle(4, 4'he);
  wait_usable(4, 4'h1, 200, "lane 0 alone");
  for (int stream = 0; stream < 5; stream++) begin
    clear_numbers(stream_flows[stream]);
    push_number(stream_flows[stream], (stream < 4) ? moved_flows[stream] : 4 + PORTS * 24);
    stream_rate[stream] = 100;
  end
  waited = 0;
  while (scoreboard.held_for(4) < HOLD_FLITS + 20 && waited < 1500) begin
    cycles(1);
    waited++;
  end
  if (waited >= 1500) begin
    fail($sformatf("port 4 holds %0d flits after 1,500 cycles at full load, its credits never ran out", scoreboard.held_for(4)));
  end

  foreach (home_at[index]) begin
    home_at[index] = -1.0;
  end
  seen = arrival_log[1].items.size();
  write_home(5, moved_flows[0], 1);
  cycles(CLOSE_WRITE_GAP);
  write_home(5, moved_flows[1], 1);
  cycles(CLOSE_WRITE_GAP);
  pushed = core_cycle;
  write_home(5, moved_flows[2], 1);
  while (scoreboard.home_now[moved_flows[2]] != 1) begin
    cycles(1);
  end
  marks[0] = arrival_log[4].items.size();
  marks[1] = -1;

  // the returned streams are slowed below port 1's rate, so that a flit at home is not held
  // behind their backlog
  waited = 0;
  while (home_at[3] < 0 && waited < spacing + 2 * HOME_WRITE_SPACING) begin
    if (core_cycle == pushed + spacing) begin
      write_home(5, moved_flows[3], 1);
    end
    cycles(1);
    waited++;
    if (marks[1] < 0 && scoreboard.home_now[moved_flows[3]] == 1) begin
      marks[1] = arrival_log[4].items.size();
    end
    for (; seen < arrival_log[1].items.size(); seen++) begin
      foreach (moved_flows[index]) begin
        if (home_at[index] < 0 && scoreboard.records[arrival_log[1].items[seen]].flow == moved_flows[index]) begin
          home_at[index] = scoreboard.records[arrival_log[1].items[seen]].arrived_time;
          if (index < 3) begin
            stream_rate[index] = 25;
          end
        end
      end
    end
  end
  if (marks[1] < 0) begin
    fail("the spaced move was never applied");
    marks[1] = marks[0];
  end
  cycles(40);
  quiet_all();

  foreach (moved_flows[index]) begin
    mark = (index < 3) ? marks[0] : marks[1];
    which = "spaced";
    if (index < 3) begin
      which = "third";
    end
    if (home_at[index] < 0) begin
      fail($sformatf("flow %0d not home within %0d cycles of the last move", moved_flows[index], waited));
    end else if (arrival_log[4].items.size() < mark + HOLD_FLITS + SPACED_IN_FLIGHT) begin
      fail($sformatf("flow %0d went home after port 4 sent %0d of the %0d flits granted before its move", moved_flows[index],
          arrival_log[4].items.size() - mark, HOLD_FLITS));
    end else begin
      drained_at = scoreboard.records[arrival_log[4].items[mark+HOLD_FLITS+SPACED_IN_FLIGHT-1]].arrived_time;
      early_at = scoreboard.records[arrival_log[4].items[mark+HOLD_FLITS-1-SPACED_EARLY]].arrived_time;
      if (home_at[index] < early_at || home_at[index] > drained_at + RETURN_DELAY * core_period_ns) begin
        fail($sformatf("flow %0d reached port 1 %0.1f ns after port 4 sent the flits granted up to the %s move, expected from %0.1f ns to %0d cycles",
            moved_flows[index], home_at[index] - drained_at, which, early_at - drained_at,
            RETURN_DELAY));
      end else begin
        note($sformatf("flow %0d home %0.1f ns after port 4 sent the flits granted up to the %s move, %0d cycles after that move",
            moved_flows[index], home_at[index] - drained_at, which,
            int'((home_at[index] - scoreboard.records[arrival_log[4].items[mark-1]].arrived_time) / core_period_ns)));
      end
    end
  end
  lane_stuck[4] = 4'h0;
  wait_usable(4, 4'hf, 400, "lanes 1 to 3 after the relock");
  for (int stream = 0; stream < 5; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
endtask

// the core reset falls at points spread over a core_clk cycle while every stream offers a flit
// in every cycle. sw_tx_ready must be low just before every edge from the first after the fall
// to the second after the rise, at which the top's synchronizer releases. The columns may
// release a cycle later than the top, so nothing is asked of the edges after that
localparam int READY_SWEEP_FIRST_PS = 20;
localparam int READY_SWEEP_STEP_PS = 88;
localparam int READY_SWEEP_OFFSETS = 11;
localparam int READY_SWEEP_HELD = 6;

task automatic forget_before_core_reset();
  scoreboard.mark_tx_may_be_lost(-1);
  for (int port = 0; port < PORTS; port++) begin
    scoreboard.mark_rx_may_be_lost(port);
    scoreboard.rx_loss_window[port] = 1'b1;
    stream_first_ready_cycle[port] = -1;
    dut_may_request[port] = 1'b0;
  end
  stale_reset_time = $realtime;
  registers.reset();
  scoreboard.reset_flow_table();
endtask

task automatic ready_sweep_trial(int offset_ps, output bit ready_in_reset);
  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] valid;
  realtime edge_time;
  longint release_cycle;
  int waited;
  int edge_count;
  int after_rise;
  int transfers;
  string high_at;

  // an edge E0 after which every stream offers a flit and is ready
  waited = 0;
  @(posedge core_clk);
  edge_time = $realtime;
  #0.001;
  while ((sw_tx_ready !== '1 || sw_tx_valid !== '1) && waited < 200) begin
    @(posedge core_clk);
    edge_time = $realtime;
    #0.001;
    waited++;
  end
  if (waited >= 200) begin
    fail($sformatf("core reset %0d ps after an edge: sw_tx_ready %b and sw_tx_valid %b, never all high in 200 cycles",
        offset_ps, sw_tx_ready, sw_tx_valid));
  end

  #(edge_time + offset_ps / 1000.0 - $realtime);
  assert_core_reset();
  forget_before_core_reset();

  // ready and valid just before E1, E2 and so on, to the second edge after the rise
  high_at = "";
  transfers = 0;
  edge_count = 0;
  after_rise = 0;
  release_cycle = -1;
  while (after_rise < 2) begin
    #(edge_time + core_period_ns - 0.001 - $realtime);
    ready = sw_tx_ready;
    valid = sw_tx_valid;
    @(posedge core_clk);
    edge_time = $realtime;
    edge_count++;
    if (core_rst_n === 1'b1) begin
      after_rise++;
    end
    if (ready !== '0) begin
      high_at = {high_at, $sformatf(" E%0d (%b)", edge_count, ready)};
      transfers += $countones(ready & valid);
    end
    if (edge_count == READY_SWEEP_HELD) begin
      @(negedge core_clk);
      #(0.1 + random_source.below(300) / 1000.0);
      release_core_reset();
      release_cycle = core_cycle;
    end
  end

  ready_in_reset = high_at != "";
  if (ready_in_reset) begin
    fail($sformatf("core reset %0d ps after an edge: sw_tx_ready high at%s before the top's synchronizer released, %0d transfers accepted in reset",
        offset_ps, high_at, transfers));
  end else begin
    note($sformatf("core reset %0d ps after an edge: sw_tx_ready low at all %0d edges from the fall to the release",
        offset_ps, edge_count));
  end

  // traffic goes on as after the core_reset run's reset
  #40;
  for (int port = 0; port < PORTS; port++) begin
    scoreboard.rx_loss_window[port] = 1'b0;
  end
  cycles(10);
  for (int port = 0; port < PORTS; port++) begin
    if (stream_first_ready_cycle[port] < 0 || stream_first_ready_cycle[port] > release_cycle + 8) begin
      fail($sformatf("stream %0d: sw_tx_ready not high within 8 cycles of the core reset's release", port));
    end
  end
  cycles(40);
endtask

task automatic run_core_reset_ready();
  int high_count;
  bit ready_in_reset;
  for (int port = 0; port < PORTS; port++) begin
    stream_rate[port] = 100;
    stream_own_percent[port] = 100;
    peer_rate[port] = 70;
  end
  cycles(60);
  high_count = 0;
  for (int step = 0; step < READY_SWEEP_OFFSETS; step++) begin
    ready_sweep_trial(READY_SWEEP_FIRST_PS + step * READY_SWEEP_STEP_PS, ready_in_reset);
    high_count += ready_in_reset;
  end
  note($sformatf("core reset sweep: sw_tx_ready high in reset at %0d of %0d offsets", high_count, READY_SWEEP_OFFSETS));
  cycles(300);
endtask

// flits on each port's lane_tx and lane_rx, gathered in lane order, so that a run can find link
// control flits by their fields and tell when one left or reached the port
typedef struct {
  flit_t flit;
  realtime started;
  realtime ended;
} seen_flit_t;

class link_log;
  seen_flit_t sent [$];
  seen_flit_t received [$];
  seen_flit_t sending;
  int sent_count;
  seen_flit_t receiving;
  int received_count;
endclass

link_log link_logs [PORTS];
bit link_watch [PORTS] = '{default: 1'b0};

for (genvar port = 0; port < PORTS; port++) begin : g_link_log
  initial begin
    link_logs[port] = new();
  end

  always @(posedge phy_clk[port]) begin
    if (link_watch[port]) begin
      if (lane_tx_valid[port*LANES +: LANES] == 0) begin
        link_logs[port].sent_count = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_tx_valid[port*LANES + lane] === 1'b1) begin
          if (link_logs[port].sent_count == 0) begin
            link_logs[port].sending.started = $realtime;
          end
          link_logs[port].sending.flit[link_logs[port].sent_count*WORD_BITS +: WORD_BITS] =
              lane_tx_data[(port*LANES + lane)*WORD_BITS +: WORD_BITS];
          link_logs[port].sent_count++;
          if (link_logs[port].sent_count == LANES) begin
            link_logs[port].sending.ended = $realtime;
            link_logs[port].sent.push_back(link_logs[port].sending);
            link_logs[port].sent_count = 0;
          end
        end
      end

      // the port's receiver drops a partly gathered flit when no lane is up
      if (lane_relock_done[port*LANES +: LANES] == 0) begin
        link_logs[port].received_count = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rx_valid[port*LANES + lane] === 1'b1) begin
          if (link_logs[port].received_count == 0) begin
            link_logs[port].receiving.started = $realtime;
          end
          link_logs[port].receiving.flit[link_logs[port].received_count*WORD_BITS +: WORD_BITS] =
              lane_rx_data[(port*LANES + lane)*WORD_BITS +: WORD_BITS];
          link_logs[port].received_count++;
          if (link_logs[port].received_count == LANES) begin
            link_logs[port].receiving.ended = $realtime;
            link_logs[port].received.push_back(link_logs[port].receiving);
            link_logs[port].received_count = 0;
          end
        end
      end
    end
  end
end

// link control fields as Interface places them: kind 255:252, opcode 243:240, lane mask
// 239:236 and sequence number 235:228
localparam logic [3:0] LINK_CONTROL_KIND = 4'h3;
localparam logic [3:0] LINK_REQUEST = 4'h1;
localparam logic [3:0] LINK_ACKNOWLEDGE = 4'h2;
localparam logic [3:0] LINK_REFUSE = 4'h3;
localparam logic [3:0] LINK_MARKER = 4'h4;

function automatic bit is_link_control(flit_t flit, logic [3:0] opcode, logic [3:0] mask);
  return flit[255:252] == LINK_CONTROL_KIND && flit[243:240] == opcode && flit[239:236] == mask;
endfunction

function automatic string link_control_name(flit_t flit);
  string names [5] = '{"opcode 0", "sleep request", "acknowledge", "refusal", "marker"};
  string name;
  name = (flit[243:240] <= 4) ? names[flit[243:240]] : $sformatf("opcode %0d", flit[243:240]);
  return $sformatf("%s, lane mask %b, sequence %0d", name, flit[239:236], flit[235:228]);
endfunction

// the first control flit of an opcode and mask that the port began to send in a span of time
function automatic int find_sent(int port, logic [3:0] opcode, logic [3:0] mask, realtime from, realtime to);
  foreach (link_logs[port].sent[index]) begin
    if (link_logs[port].sent[index].started > from && link_logs[port].sent[index].started <= to
        && is_link_control(link_logs[port].sent[index].flit, opcode, mask)) begin
      return index;
    end
  end
  return -1;
endfunction

// the first that reached the port whole after a time
function automatic int find_received(int port, logic [3:0] opcode, logic [3:0] mask, realtime after);
  foreach (link_logs[port].received[index]) begin
    if (link_logs[port].received[index].ended > after
        && is_link_control(link_logs[port].received[index].flit, opcode, mask)) begin
      return index;
    end
  end
  return -1;
endfunction

// a control flit of an ended handshake begun after a time: one with its mask and sequence
// number, or any answer, since the peer makes no request after its reset
function automatic int find_stale(int port, logic [3:0] mask, logic [7:0] seq, realtime after);
  flit_t flit;
  foreach (link_logs[port].sent[index]) begin
    flit = link_logs[port].sent[index].flit;
    if (link_logs[port].sent[index].started > after && flit[255:252] == LINK_CONTROL_KIND
        && ((flit[239:236] == mask && flit[235:228] == seq) || flit[243:240] == LINK_ACKNOWLEDGE
        || flit[243:240] == LINK_REFUSE)) begin
      return index;
    end
  end
  return -1;
endfunction

task automatic wait_received(int port, logic [3:0] opcode, logic [3:0] mask, realtime after, int limit, string what,
    output int index);
  int waited;
  waited = 0;
  index = find_received(port, opcode, mask, after);
  while (index < 0 && waited < limit) begin
    cycles(1);
    waited++;
    index = find_received(port, opcode, mask, after);
  end
  if (index < 0) begin
    fail($sformatf("port %0d: %s: not on lane_rx within %0d cycles", port, what, limit));
  end
endtask

// the peer's phy_rst_n takes every lane of the link down while the port's own stays high. The
// words on the lanes at the drop are lost, so the data flits that the port had sent and the
// peer had not gathered by then may be missing, and no others
task automatic drop_link(int port, output realtime dropped, output realtime relocked, output int wire_flits);
  longint id;
  int waited;
  #(random_source.below(900) / 1000.0);
  peer_reset_n[port] = 1'b0;
  dropped = $realtime;
  #(4.0 + random_source.below(3001) / 1000.0);
  peer_reset_n[port] = 1'b1;
  if (relock_of(port) !== 4'h0) begin
    fail($sformatf("port %0d: lane_relock_done %b at the end of the peer's reset", port, relock_of(port)));
  end

  // the lanes stay down for more than 20 cycles, and the transmitter stops within two flits
  repeat (8) @(posedge phy_clk[port]);
  #0.1;
  wire_flits = 0;
  foreach (link_logs[port].sent[index]) begin
    if (link_logs[port].sent[index].flit[255:252] == KIND_DATA) begin
      id = identity_of(link_logs[port].sent[index].flit);
      if (scoreboard.records.exists(id) && !scoreboard.records[id].arrived && !scoreboard.records[id].may_be_lost) begin
        scoreboard.records[id].may_be_lost = 1'b1;
        wire_flits++;
      end
    end
  end

  waited = 0;
  while (relock_of(port) === 4'h0 && waited < 200) begin
    cycles(1);
    waited++;
  end
  relocked = $realtime;
  if (waited >= 200) begin
    fail($sformatf("port %0d: no lane relocked within 200 cycles of the peer's reset", port));
  end
endtask

// the monitor counts a lane's idle time from the data flits it sees leave, and those that waited
// across the relock were written long before, so the port is kept from asking for a lane after it
task automatic keep_lanes_after_relock(int port, int lowest);
  for (int lane = lowest; lane < LANES; lane++) begin
    write_port_register(port, port, int'(REG_THRESHOLD0) + lane, 32'd200000);
  end
endtask

// every flit of a burst is delivered once and in order, except those lost on the lanes. At the
// drop these hold the words of the last PHY_DELAY_CYCLES + 1 cycles, the rest of the flit under
// way and the flit that may start in the next cycle
task automatic wait_burst(int port, flit_t flits [$], int width, int wire_flits, string what);
  int waited;
  int missing;
  int most;
  waited = 0;
  missing = flits.size();
  while (missing > wire_flits && waited < 600) begin
    cycles(1);
    waited++;
    missing = 0;
    foreach (flits[index]) begin
      missing += !delivered(flits[index]);
    end
  end
  if (missing > wire_flits) begin
    fail($sformatf("port %0d: %s: %0d data flits of the burst not delivered, %0d were on the lanes at the drop", port,
        what, missing, wire_flits));
  end
  most = ((PHY_DELAY_CYCLES + 1) * width + LANES - 1) / LANES + 2;
  if (wire_flits > most) begin
    fail($sformatf("port %0d: %s: %0d data flits lost at the drop, %0d lanes hold at most %0d", port, what,
        wire_flits, width, most));
  end
endtask

localparam int STALE_REFUSAL_PORT = 0;
localparam int STALE_REFUSAL_FLITS = 40;
localparam int STALE_REFUSAL_DELAYS [9] = '{0, 5, 10, 15, 20, 25, 30, 35, 39};
localparam int STALE_MARKER_PORT = 1;
localparam int STALE_MARKER_FLITS = 10;
localparam int STALE_MARKER_DELAYS [7] = '{0, 3, 6, 9, 12, 15, 18};

// lane 0 alone is up and the transmit FIFO is full when the peer asks for lane 0. The port refuses,
// and the link drops while the refusal waits behind the data flits
task automatic stale_refusal_trial(int delay, inout int probes, inout int stale_count);
  int port;
  int index;
  int wire_flits;
  logic [7:0] seq;
  flit_t flits [$];
  realtime start;
  realtime dropped;
  realtime relocked;
  bit queued;
  string outcome;
  string when;

  port = STALE_REFUSAL_PORT;
  narrow_to_lane_zero(port, 1'b0);
  start = $realtime;
  for (int number = 0; number < STALE_REFUSAL_FLITS; number++) begin
    flits.push_back(push_data(port, port + PORTS * 37));
  end
  keep_lanes_after_relock(port, 1);
  wait_delivered(port, flits[0], 100, "first flit of the burst");
  peers[port].request_lane(0);
  wait_received(port, LINK_REQUEST, 4'b0001, start, 100, "the peer's request for lane 0", index);
  if (index < 0) begin
    return;
  end
  seq = link_logs[port].received[index].flit[235:228];
  cycles(delay);

  drop_link(port, dropped, relocked, wire_flits);
  wait_usable(port, 4'hf, 300, "relock after the peer's reset");
  wait_burst(port, flits, 1, wire_flits, "refusal behind the burst");
  cycles(50);

  if (find_sent(port, LINK_ACKNOWLEDGE, 4'b0001, start, $realtime) >= 0) begin
    fail($sformatf("port %0d: acknowledged the peer's request for lane 0 with its transmit path full", port));
  end
  queued = find_sent(port, LINK_REFUSE, 4'b0001, start, dropped) < 0;
  probes += queued;
  index = find_stale(port, 4'b0001, seq, relocked);
  if (index >= 0) begin
    stale_count++;
    fail($sformatf("port %0d: stale %s sent after the relock, %0.1f ns after the link dropped %0d cycles after the request arrived",
        port, link_control_name(link_logs[port].sent[index].flit), link_logs[port].sent[index].started - dropped, delay));
  end
  outcome = (index >= 0) ? "a stale flit" : "nothing stale";
  when = queued ? "not yet sent" : "already sent";
  note($sformatf("port %0d: link dropped %0d cycles after the request for lane 0 (sequence %0d) arrived, refusal %s; %s after the relock, %0d flits lost at the drop",
      port, delay, seq, when, outcome, wire_flits));
endtask

// lanes 0 and 1 are up and the port asks for lane 1. A burst follows the request, the peer
// acknowledges, and the link drops while the port's marker waits behind the burst
task automatic stale_marker_trial(int delay, inout int probes, inout int stale_count);
  int port;
  int index;
  int wire_flits;
  logic [7:0] seq;
  flit_t flits [$];
  realtime start;
  realtime dropped;
  realtime relocked;
  bit queued;
  string outcome;
  string when;

  port = STALE_MARKER_PORT;
  power_off(port);
  enable_power(port, 40, 24, 200);
  write_port_register(port, port, int'(REG_THRESHOLD0), 32'd200000);
  write_port_register(port, port, int'(REG_THRESHOLD0) + 1, 32'd200000);
  peers[port].break_even = '{8, 8, 8, 8};
  peers[port].timeout = 150;
  wait_usable(port, 4'h3, 1500, "narrowing to lanes 0 and 1");
  wait_lane_down(port, 2, 100, "narrowing to lanes 0 and 1");
  cycles(60);

  start = $realtime;
  write_port_register(port, port, int'(REG_THRESHOLD0) + 1, 32'd40);
  index = -1;
  for (int waited = 0; waited < 100 && index < 0; waited++) begin
    cycles(1);
    index = find_sent(port, LINK_REQUEST, 4'b0010, start, $realtime);
  end
  if (index < 0) begin
    fail($sformatf("port %0d: no request for lane 1 within 100 cycles of its threshold write", port));
    return;
  end
  seq = link_logs[port].sent[index].flit[235:228];
  for (int number = 0; number < STALE_MARKER_FLITS; number++) begin
    flits.push_back(push_data(port, port + PORTS * 37));
  end
  keep_lanes_after_relock(port, 1);
  wait_received(port, LINK_ACKNOWLEDGE, 4'b0010, start, 100, "the peer's acknowledge of lane 1", index);
  if (index < 0) begin
    return;
  end
  cycles(delay);

  drop_link(port, dropped, relocked, wire_flits);
  wait_usable(port, 4'hf, 300, "relock after the peer's reset");
  wait_burst(port, flits, 2, wire_flits, "marker behind the burst");
  cycles(50);

  queued = find_sent(port, LINK_MARKER, 4'b0010, start, dropped) < 0;
  probes += queued;
  index = find_stale(port, 4'b0010, seq, relocked);
  if (index >= 0) begin
    stale_count++;
    fail($sformatf("port %0d: stale %s sent after the relock, %0.1f ns after the link dropped %0d cycles after the acknowledge arrived",
        port, link_control_name(link_logs[port].sent[index].flit), link_logs[port].sent[index].started - dropped, delay));
  end
  outcome = (index >= 0) ? "a stale flit" : "nothing stale";
  when = queued ? "not yet sent" : "already sent";
  note($sformatf("port %0d: link dropped %0d cycles after the acknowledge of lane 1 (sequence %0d) arrived, marker %s; %s after the relock, %0d flits lost at the drop",
      port, delay, seq, when, outcome, wire_flits));
endtask

task automatic stale_refusals(output int probes, output int stale_count);
  probes = 0;
  stale_count = 0;
  foreach (STALE_REFUSAL_DELAYS[index]) begin
    stale_refusal_trial(STALE_REFUSAL_DELAYS[index], probes, stale_count);
  end
  power_off(STALE_REFUSAL_PORT);
endtask

task automatic stale_markers(output int probes, output int stale_count);
  probes = 0;
  stale_count = 0;
  foreach (STALE_MARKER_DELAYS[index]) begin
    stale_marker_trial(STALE_MARKER_DELAYS[index], probes, stale_count);
  end
  power_off(STALE_MARKER_PORT);
endtask

// a link control flit queued behind data flits when the peer's phy reset takes the whole link down
// belongs to a handshake that has ended, and must not be sent after the relock
task automatic run_relock_stale_control();
  int refusal_probes;
  int refusals;
  int marker_probes;
  int markers;
  quiet_all();
  link_watch[STALE_REFUSAL_PORT] = 1'b1;
  link_watch[STALE_MARKER_PORT] = 1'b1;
  fork
    stale_refusals(refusal_probes, refusals);
    stale_markers(marker_probes, markers);
  join
  note($sformatf("link drops: stale refusal in %0d of %0d trials (%0d dropped with it queued), stale marker in %0d of %0d (%0d queued)",
      refusals, $size(STALE_REFUSAL_DELAYS), refusal_probes, markers, $size(STALE_MARKER_DELAYS), marker_probes));
  if (refusal_probes < $size(STALE_REFUSAL_DELAYS) / 2 || marker_probes < $size(STALE_MARKER_DELAYS) / 2) begin
    fail("link drops: fewer than half the trials dropped the link with the control flit still queued");
  end
endtask

// a phy reset drops the flits in the transmit FIFO, the one in the transmitter and the words on the
// lanes, and nothing that waits in the hold buffer or reaches the port later. Port 4 runs at four
// lanes under full load, and port 3 on lane 0 alone drains a burst from its hold buffer
localparam int DRAIN_TRIALS = 24;
localparam int DRAIN_WIDE_PORT = 4;
localparam int DRAIN_WIDE_FLITS = 120;
localparam int DRAIN_WIDE_LEAD = 100;
localparam int DRAIN_NARROW_PORT = 3;
localparam int DRAIN_NARROW_FLITS = 40;

// one reset while the port sends a burst of one flow. The lost flits must be consecutive: some whose
// words were on lane_tx at the fall, then the oldest of the rest, of which the FIFO and the
// transmitter hold at most FIFO_DEPTH + 1. The flit part way out on lane_tx is the one in the
// transmitter, so only flits that had left whole are set against the lanes
task automatic drain_trial(int port, int burst, bit after_burst, int lead, realtime offset, realtime hold,
    logic [3:0] lanes, output int beyond);
  int logged;
  int whole;
  bit partial;
  int lost;
  int first_lost;
  int last_lost;
  int wire_lost;
  realtime fall;
  realtime first_edge;
  realtime ended [$];
  flit_t flits [$];

  logged = link_logs[port].sent.size();
  for (int number = 0; number < burst; number++) begin
    flits.push_back(push_data(port, port + PORTS * 41));
  end
  if (after_burst) begin
    while (!scoreboard.records.exists(scoreboard.id_in(flits[burst - 1]))) begin
      cycles(1);
    end
  end
  cycles(lead);

  // the fall, and what lane_tx had carried by then
  #offset;
  assert_phy_reset(port);
  fall = $realtime;
  scoreboard.mark_tx_may_be_lost(port);
  @(posedge phy_clk[port]);
  first_edge = $realtime;
  #0.1;
  whole = 0;
  for (int index = logged; index < link_logs[port].sent.size(); index++) begin
    if (whole < burst && identity_of(link_logs[port].sent[index].flit) == scoreboard.id_in(flits[whole])) begin
      ended.push_back(link_logs[port].sent[index].ended);
      whole++;
    end
  end
  partial = link_logs[port].sent_count != 0;
  #(hold - ($realtime - fall));
  release_phy_reset(port);

  wait_usable(port, lanes, 300, "relock after the phy reset");
  wait_delivered(port, flits[burst - 1], 800, "last flit of the burst");
  cycles(20);

  // lost flits
  lost = 0;
  first_lost = -1;
  last_lost = -1;
  wire_lost = 0;
  foreach (flits[index]) begin
    if (!delivered(flits[index])) begin
      if (first_lost < 0) begin
        first_lost = index;
      end
      last_lost = index;
      lost++;
      if (index < whole) begin
        wire_lost++;

        // the PHY holds the words of the last PHY_DELAY_CYCLES edges, and the bound keeps one edge spare
        if (ended[index] < first_edge - (PHY_DELAY_CYCLES + 0.5) * phy_period_ns[port]) begin
          fail($sformatf("port %0d: flit %0d of the burst lost, it left lane_tx %0.1f ns before the phy reset", port,
              index, fall - ended[index]));
        end
      end
    end
  end
  beyond = lost - wire_lost;
  if (lost > 0 && last_lost - first_lost + 1 != lost) begin
    fail($sformatf("port %0d: the phy reset lost %0d flits of the burst between flits %0d and %0d, which are not consecutive",
        port, lost, first_lost, last_lost));
  end
  if (lost > 0 && first_lost > whole) begin
    fail($sformatf("port %0d: the phy reset lost flit %0d of the burst and flit %0d, older and not on lane_tx, was sent",
        port, first_lost, whole));
  end
  if (beyond > FIFO_DEPTH + 1) begin
    fail($sformatf("port %0d: the phy reset lost %0d flits that had not left lane_tx whole, the transmit FIFO and the transmitter hold %0d",
        port, beyond, FIFO_DEPTH + 1));
  end
  note($sformatf("port %0d: phy reset %0.3f ns after an edge for %0.3f ns, %0d flits lost: %0d whole on lane_tx, %0d beyond (%s part way out)",
      port, offset, hold, lost, wire_lost, beyond, partial ? "one" : "none"));
endtask

// four lanes, with the transmit FIFO full and the stream offering a flit in every cycle
task automatic drain_wide(output string counts, output int worst);
  int beyond;
  counts = "";
  worst = 0;
  for (int trial = 0; trial < DRAIN_TRIALS; trial++) begin
    drain_trial(DRAIN_WIDE_PORT, DRAIN_WIDE_FLITS, 1'b0, DRAIN_WIDE_LEAD, (20 + trial * 37) / 1000.0,
        3.0 + (trial * 7 % DRAIN_TRIALS) * 3.0 / DRAIN_TRIALS, 4'hf, beyond);
    counts = {counts, $sformatf(" %0d", beyond)};
    worst = (beyond > worst) ? beyond : worst;
  end
endtask

// lane 0 alone, the hold buffer draining into the FIFO, and the reset 0 to 5 cycles after the
// burst's last flit is accepted. Lanes 1 to 3 never lock, because the port restarts at four lanes
// after each reset and narrowing again would take most of the run
task automatic drain_narrow(output string counts, output int worst);
  int beyond;
  counts = "";
  worst = 0;
  phy_reset_idle(DRAIN_NARROW_PORT, 4'he);
  wait_usable(DRAIN_NARROW_PORT, 4'h1, 300, "lane 0 alone");
  for (int trial = 0; trial < DRAIN_TRIALS; trial++) begin
    drain_trial(DRAIN_NARROW_PORT, DRAIN_NARROW_FLITS, 1'b1, trial % 6, (20 + (trial * 7 % DRAIN_TRIALS) * 37) / 1000.0,
        3.0 + (trial * 11 % DRAIN_TRIALS) * 3.0 / DRAIN_TRIALS, 4'h1, beyond);
    counts = {counts, $sformatf(" %0d", beyond)};
    worst = (beyond > worst) ? beyond : worst;
  end
endtask

// both ports are then reset with their lanes down, three streams load each, and each must take
// exactly 512 flits plus five per stream
task automatic drain_credits();
  int held [2];
  realtime loaded_from;
  fork
    phy_reset_idle(DRAIN_NARROW_PORT, 4'hf);
    phy_reset_idle(DRAIN_WIDE_PORT, 4'hf);
  join
  cycles(40);
  loaded_from = $realtime;
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
    for (int index = 0; index < 6; index++) begin
      push_number(stream_flows[stream], ((stream < 3) ? DRAIN_NARROW_PORT : DRAIN_WIDE_PORT)
          + PORTS * ((stream % 3) * 6 + index));
    end
    stream_rate[stream] = 100;
  end
  cycles(700);
  held = '{0, 0};
  foreach (scoreboard.records[id]) begin
    if (scoreboard.records[id].accepted_time > loaded_from && !scoreboard.records[id].arrived) begin
      held[scoreboard.records[id].stream >= 3]++;
    end
  end
  if (held[0] != HOLD_FLITS + 3 * 5 || held[1] != HOLD_FLITS + 3 * 5) begin
    fail($sformatf("ports %0d and %0d take %0d and %0d flits with their lanes down after the phy resets, credits and three full queues give %0d",
        DRAIN_NARROW_PORT, DRAIN_WIDE_PORT, held[0], held[1], HOLD_FLITS + 3 * 5));
  end
  quiet_all();
  lane_stuck[DRAIN_NARROW_PORT] = 4'h0;
  lane_stuck[DRAIN_WIDE_PORT] = 4'h0;
  drain(3000);
  for (int stream = 0; stream < PORTS; stream++) begin
    clear_numbers(stream_flows[stream]);
  end
endtask

task automatic run_phy_reset_drain();
  string wide_counts;
  string narrow_counts;
  int wide_worst;
  int narrow_worst;
  quiet_all();
  link_watch[DRAIN_WIDE_PORT] = 1'b1;
  link_watch[DRAIN_NARROW_PORT] = 1'b1;
  fork
    drain_wide(wide_counts, wide_worst);
    drain_narrow(narrow_counts, narrow_worst);
  join
  note($sformatf("phy resets at four lanes: flits lost beyond lane_tx%s (at most %0d)", wide_counts, wide_worst));
  note($sformatf("phy resets at one lane: flits lost beyond lane_tx%s (at most %0d)", narrow_counts, narrow_worst));
  drain_credits();
  link_watch[DRAIN_WIDE_PORT] = 1'b0;
  link_watch[DRAIN_NARROW_PORT] = 1'b0;
endtask
