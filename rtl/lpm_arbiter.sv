module lpm_arbiter
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // partitions
  input  logic [PORTS-1:0][1:0]                   port_state,
  input  logic [PORTS-1:0]                        credit_return,
  input  logic [CREDIT_BITS-1:0]                  steer_watermark,
  output logic [PORTS-1:0]                        steer_wake,

  // lookup stages
  input  logic [PORTS-1:0]                        data_request,
  input  logic [PORTS-1:0]                        config_request,
  input  logic [PORTS-1:0][PORTS-1:0]             destination,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         lookup_home,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         lookup_current,
  output logic [PORTS-1:0]                        port_awake,
  output logic [PORTS-1:0]                        port_steerable,
  output logic [PORTS-1:0][PORTS-1:0]             port_held,
  output logic [PORTS-1:0][PORTS-1:0]             next_awake,
  output logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  returned_count,
  output logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  port_grants,
  output logic [PORTS-1:0][PORTS-1:0]             grant,
  output logic [PORTS-1:0]                        data_granted,
  output logic [PORTS-1:0]                        config_granted,
  output logic [PORTS-1:0][PORT_BITS-1:0]         grant_port,
  output logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  grant_count,

  // crossbar selects, registered with the grant
  output logic [PORTS-1:0]                        select_valid,
  output logic [PORTS-1:0][PORTS-1:0]             select_stream,
  output logic                                    config_valid,
  output logic [PORTS-1:0]                        config_stream
);

  logic [PORTS-1:0][1:0]                  state;
  logic [PORTS-1:0][CREDIT_BITS-1:0]       credit;
  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  granted_next;
  logic [PORTS-1:0]                        port_open;
  logic [PORTS-1:0][PORTS-1:0]             request;
  logic [PORTS-1:0][PORTS-1:0]             priority_above;
  logic [PORTS-1:0]                        port_granted;
  logic [PORTS-1:0][PORT_BITS-1:0]         granted_home;
  logic [PORTS-1:0]                        config_grant;
  logic [PORTS-1:0]                        config_above;
  logic [PORTS-1:0]                        wake_candidate;
  logic [PORTS-1:0][PORT_BITS-1:0]         wake_home;
  logic [PORTS-1:0]                        over_watermark;
  logic [PORTS-1:0]                        wake_next;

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
      port_steerable[port] = (state[port] == STATE_ASLEEP) & (credit[port] == CREDIT_BITS'(HOLD_FLITS));
      port_open[port] = (state[port] != STATE_RESET) & (credit[port] != '0);
      granted_next[port] = port_grants[port] + 1'b1;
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
      grant_port[stream] = '0;
      grant_count[stream] = '0;
      for (int port = 0; port < PORTS; port++) begin
        grant_port[stream] = grant_port[stream] | ({PORT_BITS{destination[stream][port]}} & PORT_BITS'(port));
        grant_count[stream] = grant_count[stream] | ({GRANT_COUNT_BITS{destination[stream][port]}} & granted_next[port]);
      end
    end
  end

  // configuration slot
  assign config_grant = round_robin(config_request, config_above);
  assign config_granted = config_grant;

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

  // round robin state and crossbar selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_above <= '0;
      config_above <= '0;
      select_valid <= '0;
      config_valid <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_granted[port]) begin
          priority_above[port] <= streams_above(grant[port]);
        end
      end
      if (config_grant != '0) begin
        config_above <= streams_above(config_grant);
      end
      select_valid <= port_granted;
      config_valid <= config_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    select_stream <= grant;
    config_stream <= config_grant;
  end

  // steering wake of the home port, from the credits after the grant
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
    wake_next = '0;
    for (int home = 0; home < PORTS; home++) begin
      for (int port = 0; port < PORTS; port++) begin
        wake_next[home] = wake_next[home] | (wake_candidate[port] & over_watermark[port] & (wake_home[port] == PORT_BITS'(home)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_candidate <= '0;
      steer_wake <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        wake_candidate[port] <= port_granted[port] & (granted_home[port] != PORT_BITS'(port));
      end
      steer_wake <= wake_next;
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
      end
      assert ((config_grant & (config_grant - 1'b1)) == '0);
    end
  end

endmodule
