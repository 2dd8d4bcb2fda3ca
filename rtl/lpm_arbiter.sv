module lpm_arbiter
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // partitions
  input  logic [PORTS-1:0][1:0]                   port_state,
  input  logic [PORTS-1:0]                        credit_return,
  input  logic [CREDIT_BITS-1:0]                  steer_watermark,
  output logic [PORTS-1:0]                        steer_wake,

  // flits queued in the stream columns
  input  logic [PORTS-1:0]                        arrival_valid,
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         arrival_flow,
  input  logic [PORTS-1:0]                        arrival_config,

  // flow table read for the head of each stream
  output logic [PORTS-1:0][FLOW_BITS-1:0]         read_flow,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         read_home,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         read_current,
  input  logic [PORTS-1:0]                        pending_hit,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         pending_port,

  // home port write and release from the configuration decoder, and the written flow's entry
  input  logic                                    home_valid,
  input  logic [FLOW_BITS-1:0]                    home_flow,
  input  logic [PORT_BITS-1:0]                    home_port,
  input  logic [PORTS-1:0]                        config_applied,
  input  logic [PORT_BITS-1:0]                    written_home,
  input  logic [PORTS-1:0]                        written_current,

  // grants at the coming edge, for the flow table, the columns and the crossbar
  output logic [PORTS-1:0][PORTS-1:0]             grant,
  output logic [PORTS-1:0]                        config_grant,
  output logic [PORTS-1:0]                        stream_granted,
  output logic [PORTS-1:0][FLOW_BITS-1:0]         lookup_flow,
  output logic [PORTS-1:0][PORT_BITS-1:0]         lookup_current
);

  // the column holds at most five flits, one of them here once the lookup stage is loaded
  localparam int DEPTH = 5;
  localparam int SLOT_BITS = 3;

  // lookup stages
  logic [PORTS-1:0]                        data_request;
  logic [PORTS-1:0]                        config_request;
  logic [PORTS-1:0][PORTS-1:0]             destination;
  logic [PORTS-1:0][PORT_BITS-1:0]         lookup_home;
  logic [PORTS-1:0]                        data_granted;

  // port conditions
  logic [PORTS-1:0][1:0]                   state;
  logic [PORTS-1:0][CREDIT_BITS-1:0]       credit;
  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  port_grants;
  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  returned_count;
  logic [PORTS-1:0][PORTS-1:0]             drained;
  logic [PORTS-1:0]                        port_awake;
  logic [PORTS-1:0]                        port_all_back;
  logic [PORTS-1:0]                        port_steerable;
  logic [PORTS-1:0]                        port_open;
  logic [PORTS-1:0][PORTS-1:0]             port_held;
  logic [PORTS-1:0][PORTS-1:0]             next_awake;

  // arbitration
  logic [PORTS-1:0][PORTS-1:0]             request;
  logic [PORTS-1:0][PORTS-1:0]             priority_above;
  logic [PORTS-1:0]                        port_granted;
  logic [PORTS-1:0]                        config_above;

  // steering wake
  logic [PORTS-1:0][PORTS-1:0]             home_waiting;
  logic [PORTS-1:0]                        home_wanted;
  logic [PORTS-1:0]                        home_hold;
  logic [PORTS-1:0][PORT_BITS-1:0]         granted_home;
  logic [PORTS-1:0]                        wake_candidate;
  logic [PORTS-1:0][PORT_BITS-1:0]         wake_home;
  logic [PORTS-1:0]                        over_watermark;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // a request wins unless one of higher priority is also made, the streams above the last
  // granted coming first and each group in ascending order
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] requests, input logic [PORTS-1:0] above);
    logic [PORTS-1:0] winners;
    logic blocked;
    for (int stream = 0; stream < PORTS; stream++) begin
      blocked = 1'b0;
      for (int other = 0; other < PORTS; other++) begin
        if (other < stream) begin
          blocked = blocked | (requests[other] & (above[other] | !above[stream]));
        end
        if (other > stream) begin
          blocked = blocked | (requests[other] & above[other] & !above[stream]);
        end
      end
      winners[stream] = requests[stream] & !blocked;
    end
    return winners;
  endfunction

  // streams above the one granted
  function automatic logic [PORTS-1:0] streams_above(input logic [PORTS-1:0] granted);
    return ~(granted | (granted - 1'b1));
  endfunction

  // lookup stage of each stream, behind a shadow of the column's queue
  for (genvar stream = 0; stream < PORTS; stream++) begin : g_lookup
    logic                                        load;
    logic                                        granted;
    logic [DEPTH-1:0][FLOW_BITS:0]               shadow;
    logic [SLOT_BITS-1:0]                        write_pointer;
    logic [SLOT_BITS-1:0]                        read_pointer;
    logic [2:0]                                  queue_count;
    logic [FLOW_BITS:0]                          second;
    logic [FLOW_BITS-1:0]                        head_flow;
    logic                                        head_config;

    logic                                        lookup_valid;
    logic                                        lookup_config;
    logic [FLOW_BITS-1:0]                        flow;
    logic [PORT_BITS-1:0]                        home;
    logic [PORT_BITS-1:0]                        current;
    logic [PORTS-1:0]                            select;
    logic                                        config_pending;

    logic [PORTS-1:0]                            held_flow_match;
    logic [PORTS-1:0]                            head_flow_match;
    logic [PORTS-1:0]                            held_match;
    logic [PORTS-1:0]                            head_match;
    logic                                        held_granted;
    logic                                        head_granted;
    logic [PORT_BITS-1:0]                        held_port;
    logic [PORT_BITS-1:0]                        head_port;
    logic                                        held_home_write;
    logic                                        head_home_write;
    logic                                        read_taken;
    logic                                        home_read_taken;
    logic [PORT_BITS-1:0]                        home_other;
    logic [PORT_BITS-1:0]                        current_other;
    logic [PORT_BITS-1:0]                        home_next;
    logic [PORT_BITS-1:0]                        current_next;

    logic                                        current_steerable;
    logic                                        current_held;
    logic [PORTS-1:0]                            current_select;
    logic [PORTS-1:0]                            home_select;
    logic [PORTS-1:0]                            away_select;
    logic                                        home_awake;
    logic                                        pair_drained;
    logic                                        toward_home;
    logic                                        move_home;
    logic                                        move_away;

    // shadow queue of flow and kind, the head waiting while a configuration write of this
    // stream is in flight
    assign granted = data_granted[stream] | config_grant[stream];
    assign load = (queue_count != 0) & (data_granted[stream] | (!lookup_valid & (!config_pending | config_applied[stream])));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count <= '0;
      end else begin
        if (arrival_valid[stream]) begin
          write_pointer <= next_slot(write_pointer);
        end
        if (load) begin
          read_pointer <= next_slot(read_pointer);
        end
        queue_count <= queue_count + 3'(arrival_valid[stream]) - 3'(load);
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (arrival_valid[stream] && write_pointer == SLOT_BITS'(index)) begin
          shadow[index] <= {arrival_config[stream], arrival_flow[stream]};
        end
      end
    end

    // flow and kind of the head, kept in registers for the flow table read
    always_comb begin
      second = '0;
      for (int index = 0; index < DEPTH; index++) begin
        if (next_slot(read_pointer) == SLOT_BITS'(index)) begin
          second = shadow[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arrival_valid[stream] && (queue_count == 3'd0 || (load && queue_count == 3'd1))) begin
        head_flow <= arrival_flow[stream];
        head_config <= arrival_config[stream];
      end else if (load) begin
        head_flow <= second[FLOW_BITS-1:0];
        head_config <= second[FLOW_BITS];
      end
    end

    assign read_flow[stream] = head_flow;

    // lookup stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_valid <= 1'b0;
        config_pending <= 1'b0;
      end else begin
        lookup_valid <= load | (lookup_valid & !granted);
        config_pending <= config_grant[stream] | (config_pending & !config_applied[stream]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        flow <= head_flow;
        lookup_config <= head_config;
      end
    end

    assign lookup_flow[stream] = flow;
    assign data_request[stream] = lookup_valid & !lookup_config;
    assign config_request[stream] = lookup_valid & lookup_config;

    // entry forwarding, at most one grant per flow in a cycle; a grant that is no move leaves
    // the entry as it is, so every grant gives the current port
    // the flows are compared ahead of the grant, and each destination's grant then picks its
    // port straight away
    always_comb begin
      for (int other = 0; other < PORTS; other++) begin
        held_flow_match[other] = lookup_flow[other] == flow;
        head_flow_match[other] = lookup_flow[other] == head_flow;
      end
      held_granted = 1'b0;
      head_granted = 1'b0;
      held_port = '0;
      head_port = '0;
      for (int port = 0; port < PORTS; port++) begin
        held_match[port] = (grant[port] & held_flow_match) != '0;
        head_match[port] = (grant[port] & head_flow_match) != '0;
        held_granted = held_granted | held_match[port];
        head_granted = head_granted | head_match[port];
        held_port = held_port | ({PORT_BITS{held_match[port]}} & PORT_BITS'(port));
        head_port = head_port | ({PORT_BITS{head_match[port]}} & PORT_BITS'(port));
      end
    end

    // the entry read arrives last, so every other source is chosen first
    assign held_home_write = home_valid & (home_flow == flow);
    assign head_home_write = home_valid & (home_flow == head_flow);
    assign read_taken = load & !head_granted & !pending_hit[stream];
    assign home_read_taken = load & !head_home_write;

    always_comb begin
      if (load) begin
        home_other = home_port;
        current_other = head_granted ? head_port : pending_port[stream];
      end else begin
        home_other = held_home_write ? home_port : home;
        current_other = held_granted ? held_port : current;
      end
    end

    assign home_next = home_read_taken ? read_home[stream] : home_other;
    assign current_next = read_taken ? read_current[stream] : current_other;

    always_ff @(posedge clk) begin
      home <= home_next;
      current <= current_next;
    end

    assign lookup_home[stream] = home;
    assign lookup_current[stream] = current;

    // conditions of the current and home ports
    always_comb begin
      current_steerable = 1'b0;
      current_held = 1'b0;
      current_select = '0;
      home_select = '0;
      away_select = '0;
      home_awake = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (current == PORT_BITS'(port)) begin
          current_steerable = port_steerable[port];
          current_held = port_held[stream][port];
          current_select[port] = 1'b1;
          away_select = next_awake[port];
        end
        if (home == PORT_BITS'(port)) begin
          home_select[port] = 1'b1;
          home_awake = port_awake[port];
        end
      end
    end

    // drain flag of the pair of home and current port
    always_comb begin
      pair_drained = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        pair_drained = pair_drained | (home_select[port] & ((current_select & drained[port]) != '0));
      end
    end

    // destination rule, as a one-hot select; with its home awake a steered flow goes home
    // once the pair's flag shows the current port drained, and waits here until then
    assign toward_home = (current != home) & home_awake;
    assign move_home = toward_home & pair_drained;
    assign move_away = current_steerable & !current_held;

    always_comb begin
      if (move_home) begin
        select = home_select;
      end else if (toward_home) begin
        select = '0;
      end else if (move_away) begin
        select = away_select;
      end else begin
        select = current_select;
      end
    end

    assign destination[stream] = select;
    assign home_waiting[stream] = {PORTS{data_request[stream] & toward_home & !pair_drained}} & home_select;

    // invariants
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (queue_count <= 3'(DEPTH));
        assert (!(config_pending && lookup_valid));
      end
    end
  end

  // port states are taken a cycle late so that the grant starts from registers
  // a port that enters reset holds what still arrives, and one that leaves it stays closed a
  // cycle longer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {PORTS{STATE_RESET}};
    end else begin
      state <= port_state;
    end
  end

  // port conditions
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_awake[port] = state[port] == STATE_AWAKE;
      port_all_back[port] = credit[port] == CREDIT_BITS'(HOLD_FLITS);
      port_steerable[port] = (state[port] == STATE_ASLEEP) & port_all_back[port];
      port_open[port] = (state[port] != STATE_RESET) & (credit[port] != '0);
    end
  end

  // first awake port after each port, counting round, as a one-hot select
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      next_awake[port] = '0;
      next_awake[port][port] = 1'b1;
      for (int offset = PORTS - 1; offset > 0; offset--) begin
        if (port_awake[(port + offset) % PORTS]) begin
          next_awake[port] = '0;
          next_awake[port][(port + offset) % PORTS] = 1'b1;
        end
      end
    end
  end

  // ports that another lookup stage holds data for
  always_comb begin
    for (int stream = 0; stream < PORTS; stream++) begin
      port_held[stream] = '0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != stream) begin
          for (int port = 0; port < PORTS; port++) begin
            port_held[stream][port] = port_held[stream][port] | (data_request[other] & (lookup_current[other] == PORT_BITS'(port)));
          end
        end
      end
    end
  end

  // data grants, one stream per destination
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int stream = 0; stream < PORTS; stream++) begin
        request[port][stream] = data_request[stream] & destination[stream][port] & port_open[port];
      end
      grant[port] = round_robin(request[port], priority_above[port]);
      port_granted[port] = grant[port] != '0;
    end
  end

  always_comb begin
    for (int stream = 0; stream < PORTS; stream++) begin
      data_granted[stream] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        data_granted[stream] = data_granted[stream] | grant[port][stream];
      end
    end
  end

  // configuration slot
  assign config_grant = round_robin(config_request, config_above);
  assign stream_granted = data_granted | config_grant;

  // credits and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {PORTS{CREDIT_BITS'(HOLD_FLITS)}};
      port_grants <= '0;
      returned_count <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        credit[port] <= credit[port] - CREDIT_BITS'(port_granted[port]) + CREDIT_BITS'(credit_return[port]);
        port_grants[port] <= port_grants[port] + GRANT_COUNT_BITS'(port_granted[port]);
        returned_count[port] <= returned_count[port] + GRANT_COUNT_BITS'(credit_return[port]);
      end
    end
  end

  // drain marks of the pairs of home and carrier port
  lpm_drain_marks u_drain_marks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_awake(port_awake),
    .port_all_back(port_all_back),
    .port_grants(port_grants),
    .returned_count(returned_count),
    .home_valid(home_valid),
    .home_port(home_port),
    .written_home(written_home),
    .written_current(written_current),
    .drained(drained)
  );

  // round robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_above <= '0;
      config_above <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_granted[port]) begin
          priority_above[port] <= streams_above(grant[port]);
        end
      end
      if (config_grant != '0) begin
        config_above <= streams_above(config_grant);
      end
    end
  end

  // steering wake of the home port, from the credits after the grant; the wake is registered
  // in the home port's destination column
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      granted_home[port] = '0;
      for (int stream = 0; stream < PORTS; stream++) begin
        granted_home[port] = granted_home[port] | ({PORT_BITS{grant[port][stream]}} & lookup_home[stream]);
      end
      over_watermark[port] = (CREDIT_BITS'(HOLD_FLITS) - credit[port]) > steer_watermark;
    end
  end

  always_comb begin
    steer_wake = home_hold;
    for (int home = 0; home < PORTS; home++) begin
      for (int port = 0; port < PORTS; port++) begin
        steer_wake[home] = steer_wake[home] | (wake_candidate[port] & over_watermark[port] & (wake_home[port] == PORT_BITS'(home)));
      end
    end
  end

  // a home port that a flit waits for is kept awake
  always_comb begin
    for (int home = 0; home < PORTS; home++) begin
      home_wanted[home] = 1'b0;
      for (int stream = 0; stream < PORTS; stream++) begin
        home_wanted[home] = home_wanted[home] | home_waiting[stream][home];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_hold <= '0;
    end else begin
      home_hold <= home_wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_candidate <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        wake_candidate[port] <= port_granted[port] & (granted_home[port] != PORT_BITS'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    wake_home <= granted_home;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert (credit[port] <= CREDIT_BITS'(HOLD_FLITS));
        assert ((grant[port] & (grant[port] - 1'b1)) == '0);
        assert (!(port_granted[port] && credit[port] == '0));
        assert (port_grants[port] - returned_count[port] == GRANT_COUNT_BITS'(CREDIT_BITS'(HOLD_FLITS) - credit[port]));
      end
      assert ((config_grant & (config_grant - 1'b1)) == '0);
      assert ((data_granted & config_grant) == '0);
    end
  end

endmodule
