class lpm_ref_flow_table;

  int home [FLOWS];
  int current [FLOWS];
  int credits [PORTS];
  int granted_count [PORTS];
  int returned_count [PORTS];
  int last_granted_stream [PORTS];

  // drain mark and flag of each pair, home first and carrier second
  int mark [PORTS][PORTS];
  bit drained [PORTS][PORTS];

  // port states as the lookup stages see them in this cycle and in the last
  logic [1:0] seen [PORTS];
  bit awake_before [PORTS];

  // work of the cycle, applied at its closing edge
  int written_flow [$];
  int written_home [$];
  int returning [PORTS];

  function new();
    reset();
  endfunction

  function void reset();
    for (int flow = 0; flow < FLOWS; flow++) begin
      home[flow] = flow % PORTS;
      current[flow] = flow % PORTS;
    end
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = HOLD_FLITS;
      granted_count[port] = 0;
      returned_count[port] = 0;
      last_granted_stream[port] = PORTS - 1;
      seen[port] = STATE_RESET;
      awake_before[port] = 1'b0;
      returning[port] = 0;
      for (int carrier = 0; carrier < PORTS; carrier++) begin
        mark[port][carrier] = 0;
        drained[port][carrier] = 1'b0;
      end
    end
    written_flow.delete();
    written_home.delete();
  endfunction

  function int held(int port);
    return HOLD_FLITS - credits[port];
  endfunction

  // the returned count less the mark, modulo the count and read as signed
  function int behind_mark(int home_port, int carrier);
    int difference;
    difference = (returned_count[carrier] - mark[home_port][carrier]) % GRANT_COUNT_MODULO;
    if (difference < 0) begin
      difference += GRANT_COUNT_MODULO;
    end
    return (difference >= GRANT_COUNT_MODULO / 2) ? difference - GRANT_COUNT_MODULO : difference;
  endfunction

  // first call of a cycle: the port states that the lookups see, each host_port_state a cycle late
  function void begin_cycle(logic [1:0] state [PORTS]);
    for (int port = 0; port < PORTS; port++) begin
      seen[port] = state[port];
    end
  endfunction

  // destination of a data flit, or -1 while it waits at lookup for the pair's drain flag;
  // other_lookup_on[p] tells that another stream's lookup stage holds a data flit whose entry
  // has p as its current port
  function int destination(int flow, bit other_lookup_on [PORTS]);
    int from;
    int to;
    int candidate;
    from = current[flow];
    to = home[flow];
    if (from != to && seen[to] == STATE_AWAKE) begin
      return drained[to][from] ? to : -1;
    end
    if (seen[from] == STATE_ASLEEP && credits[from] == HOLD_FLITS && !other_lookup_on[from]) begin
      for (int step = 1; step < PORTS; step++) begin
        candidate = (from + step) % PORTS;
        if (seen[candidate] == STATE_AWAKE) begin
          return candidate;
        end
      end
    end
    return from;
  endfunction

  // a destination is requested only with a credit and out of reset
  function bit may_request(int port);
    return port >= 0 && credits[port] > 0 && seen[port] != STATE_RESET;
  endfunction

  // a grant takes a credit, counts, and moves the entry only when the destination differs
  function void grant(int stream, int flow, int port);
    credits[port]--;
    granted_count[port] = (granted_count[port] + 1) % GRANT_COUNT_MODULO;
    if (current[flow] != port) begin
      current[flow] = port;
    end
    last_granted_stream[port] = stream;
  endfunction

  // configuration writes the home port only; values 6 and 7 leave the entry as it is
  function void write_home(int flow, int port);
    if (port < PORTS) begin
      written_flow.push_back(flow);
      written_home.push_back(port);
    end
  endfunction

  function void credit_return(int port);
    returning[port]++;
  endfunction

  // last call of a cycle, after its lookups, grants, writes and returns
  function void end_cycle();
    bit taken [PORTS][PORTS];
    int flow;
    int port;

    // marks follow the carrier's count while the home is not seen awake, and in its first awake cycle
    for (int home_port = 0; home_port < PORTS; home_port++) begin
      for (int carrier = 0; carrier < PORTS; carrier++) begin
        taken[home_port][carrier] = 1'b0;
        if (home_port != carrier && (seen[home_port] != STATE_AWAKE || !awake_before[home_port])) begin
          mark[home_port][carrier] = granted_count[carrier];
          taken[home_port][carrier] = 1'b1;
        end
      end
    end

    // a home write re-takes its own pair from the count after the cycle's grants, and only
    // when the home changes and the flow is not at its new home
    foreach (written_flow[index]) begin
      flow = written_flow[index];
      port = written_home[index];
      if (port != home[flow]) begin
        home[flow] = port;
        if (current[flow] != port) begin
          mark[port][current[flow]] = granted_count[current[flow]];
          taken[port][current[flow]] = 1'b1;
        end
      end
    end
    written_flow.delete();
    written_home.delete();

    // flags read the returned count as it stood in the cycle
    for (int home_port = 0; home_port < PORTS; home_port++) begin
      for (int carrier = 0; carrier < PORTS; carrier++) begin
        if (home_port == carrier) begin
          continue;
        end
        if (taken[home_port][carrier]) begin
          drained[home_port][carrier] = 1'b0;
        end else if (behind_mark(home_port, carrier) >= 0 || credits[carrier] == HOLD_FLITS) begin
          drained[home_port][carrier] = 1'b1;
        end
      end
    end

    for (int carrier = 0; carrier < PORTS; carrier++) begin
      credits[carrier] += returning[carrier];
      returned_count[carrier] = (returned_count[carrier] + returning[carrier]) % GRANT_COUNT_MODULO;
      returning[carrier] = 0;
      awake_before[carrier] = seen[carrier] == STATE_AWAKE;
    end
  endfunction

  // flits that the carrier must still return before a flow waiting on the pair may go home
  function int left_to_drain(int home_port, int carrier);
    if (drained[home_port][carrier] || credits[carrier] == HOLD_FLITS) begin
      return 0;
    end
    return -behind_mark(home_port, carrier);
  endfunction

  // a steered flit granted past the top's watermark wakes the flow's home port, and so
  // does every cycle in which a flit of the flow waits at lookup to go home
  function bit steering_wake(int flow, int port, int steer_watermark);
    return home[flow] != port && held(port) > steer_watermark;
  endfunction

  function bit home_wait_wake(int flow, bit other_lookup_on [PORTS]);
    return destination(flow, other_lookup_on) < 0;
  endfunction

  // round robin from the stream after the last granted
  function int arbitrate(int port, bit requesting [PORTS]);
    int candidate;
    for (int step = 1; step <= PORTS; step++) begin
      candidate = (last_granted_stream[port] + step) % PORTS;
      if (requesting[candidate]) begin
        return candidate;
      end
    end
    return -1;
  endfunction

endclass
