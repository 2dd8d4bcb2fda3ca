class lpm_ref_flow_table;

  int home [FLOWS];
  int current [FLOWS];
  int recorded [FLOWS];
  int credits [PORTS];
  int granted_count [PORTS];
  int returned_count [PORTS];
  int last_granted_stream [PORTS];

  function new();
    reset();
  endfunction

  function void reset();
    for (int flow = 0; flow < FLOWS; flow++) begin
      home[flow] = flow % PORTS;
      current[flow] = flow % PORTS;
      recorded[flow] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = HOLD_FLITS;
      granted_count[port] = 0;
      returned_count[port] = 0;
      last_granted_stream[port] = PORTS - 1;
    end
  endfunction

  // configuration writes the home port only
  function void set_home(int flow, int port);
    if (port < PORTS) begin
      home[flow] = port;
    end
  endfunction

  function int held(int port);
    return HOLD_FLITS - credits[port];
  endfunction

  // the returned count passed the count recorded at the flow's last grant, or every credit
  // of the port is back, which also covers a count that has grown stale
  function bit flow_returned(int flow);
    int difference;
    difference = (returned_count[current[flow]] - recorded[flow]) % GRANT_COUNT_MODULO;
    if (difference < 0) begin
      difference += GRANT_COUNT_MODULO;
    end
    return difference < GRANT_COUNT_MODULO / 2 || credits[current[flow]] == HOLD_FLITS;
  endfunction

  // destination of a data flit, or -1 while it waits at lookup for its flow's flits to leave
  // the current port; other_lookup_on[p] tells that another stream's lookup stage holds a
  // data flit whose entry has p as its current port
  function int destination(int flow, logic [1:0] state [PORTS], bit other_lookup_on [PORTS]);
    int from;
    int candidate;
    from = current[flow];
    if (from != home[flow] && state[home[flow]] == STATE_AWAKE) begin
      return flow_returned(flow) ? home[flow] : -1;
    end
    if (state[from] == STATE_ASLEEP && credits[from] == HOLD_FLITS && !other_lookup_on[from]) begin
      for (int step = 1; step < PORTS; step++) begin
        candidate = (from + step) % PORTS;
        if (state[candidate] == STATE_AWAKE) begin
          return candidate;
        end
      end
    end
    return from;
  endfunction

  // a grant takes a credit and rewrites the entry's current port and grant count
  function void grant(int stream, int flow, int port);
    credits[port]--;
    granted_count[port] = (granted_count[port] + 1) % GRANT_COUNT_MODULO;
    current[flow] = port;
    recorded[flow] = granted_count[port];
    last_granted_stream[port] = stream;
  endfunction

  function void credit_return(int port);
    credits[port]++;
    returned_count[port] = (returned_count[port] + 1) % GRANT_COUNT_MODULO;
  endfunction

  // a steered flit granted past the top's watermark wakes the flow's home port, and so
  // does every cycle in which a flit of the flow waits at lookup to go home
  function bit steering_wake(int flow, int port, int steer_watermark);
    return home[flow] != port && held(port) > steer_watermark;
  endfunction

  function bit home_wait_wake(int flow, logic [1:0] state [PORTS], bit other_lookup_on [PORTS]);
    return destination(flow, state, other_lookup_on) < 0;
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
