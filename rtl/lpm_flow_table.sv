module lpm_flow_table
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // one read port per stream
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         read_flow,
  // the steering writes not yet landed also come apart from the read, so that the lookup
  // stage can settle them before the late entry read arrives
  output logic [PORTS-1:0][PORT_BITS-1:0]         read_home,
  output logic [PORTS-1:0][PORT_BITS-1:0]         read_current,
  output logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  read_count,
  output logic [PORTS-1:0]                        pending_hit,
  output logic [PORTS-1:0][PORT_BITS-1:0]         pending_port,
  output logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  pending_count,

  // grants of each destination, the flows of the lookup stages and the grant counts
  input  logic [PORTS-1:0][PORTS-1:0]             grant,
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         lookup_flow,
  input  logic [PORTS-1:0][GRANT_COUNT_BITS-1:0]  port_grants,

  // home port write from the configuration decoder
  input  logic                                    home_valid,
  input  logic [FLOW_BITS-1:0]                    home_flow,
  input  logic [PORT_BITS-1:0]                    home_port
);

  logic [FLOWS-1:0][PORT_BITS-1:0]         home;
  logic [FLOWS-1:0][PORT_BITS-1:0]         current;
  logic [FLOWS-1:0][GRANT_COUNT_BITS-1:0]  count;
  logic [PORTS-1:0]                        granted_valid;
  logic [PORTS-1:0][FLOW_BITS-1:0]         granted_flow;
  logic [PORTS-1:0]                        write_valid;
  logic [PORTS-1:0]                        write_live;
  logic [PORTS-1:0][FLOW_BITS-1:0]         write_flow;
  logic [PORTS-1:0][PORTS-1:0]             pending_match;

  // granted flow of each destination
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      granted_valid[port] = grant[port] != '0;
      granted_flow[port] = '0;
      for (int stream = 0; stream < PORTS; stream++) begin
        granted_flow[port] = granted_flow[port] | ({FLOW_BITS{grant[port][stream]}} & lookup_flow[stream]);
      end
    end
  end

  // steering writes land one edge after their grant, which keeps the grant off the entries'
  // gate enables and lets a write record the destination's grant count as it stands then,
  // while the read ports pass on the writes that have not landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_flow <= granted_flow;
  end

  assign write_live = write_valid & {PORTS{rst_n}};

  // entries
  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_entry
    localparam logic [PORT_BITS-1:0] RESET_PORT = PORT_BITS'(flow % PORTS);

    logic [PORTS-1:0]             steer_hit;
    logic                         steer_write;
    logic                         home_write;
    logic [PORT_BITS-1:0]         port_next;
    logic [GRANT_COUNT_BITS-1:0]  count_next;
    logic                         steer_clk;
    logic                         home_clk;
    logic [PORT_BITS-1:0]         home_q;
    logic [PORT_BITS-1:0]         current_q;
    logic [GRANT_COUNT_BITS-1:0]  count_q;

    always_comb begin
      port_next = '0;
      count_next = '0;
      for (int port = 0; port < PORTS; port++) begin
        steer_hit[port] = write_live[port] & (write_flow[port] == FLOW_BITS'(flow));
        port_next = port_next | ({PORT_BITS{steer_hit[port]}} & PORT_BITS'(port));
        count_next = count_next | ({GRANT_COUNT_BITS{steer_hit[port]}} & port_grants[port]);
      end
    end

    assign steer_write = steer_hit != '0;
    assign home_write = home_valid & (home_flow == FLOW_BITS'(flow));

    // the gates open in reset so that every entry takes its reset value
    lpm_clock_gate u_steer_gate (
      .clk(clk),
      .enable(steer_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(steer_clk)
    );

    lpm_clock_gate u_home_gate (
      .clk(clk),
      .enable(home_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(home_clk)
    );

    // no write lands in reset, so the open gate loads a zero count and the reset port
    // through the data
    always_ff @(posedge steer_clk) begin
      current_q <= port_next | (RESET_PORT & {PORT_BITS{!rst_n}});
      count_q <= count_next;
    end

    always_ff @(posedge home_clk) begin
      if (!rst_n) begin
        home_q <= RESET_PORT;
      end else begin
        home_q <= home_port;
      end
    end

    assign home[flow] = home_q;
    assign current[flow] = current_q;
    assign count[flow] = count_q;

    // invariants
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((steer_hit & (steer_hit - 1'b1)) == '0);
      end
    end
  end

  // read ports, with the steering writes not yet landed
  always_comb begin
    for (int stream = 0; stream < PORTS; stream++) begin
      pending_hit[stream] = 1'b0;
      pending_port[stream] = '0;
      pending_count[stream] = '0;
      for (int port = 0; port < PORTS; port++) begin
        pending_match[stream][port] = write_valid[port] & (write_flow[port] == read_flow[stream]);
        pending_hit[stream] = pending_hit[stream] | pending_match[stream][port];
        pending_port[stream] = pending_port[stream] | ({PORT_BITS{pending_match[stream][port]}} & PORT_BITS'(port));
        pending_count[stream] = pending_count[stream] | ({GRANT_COUNT_BITS{pending_match[stream][port]}} & port_grants[port]);
      end
      read_home[stream] = home[read_flow[stream]];
      read_current[stream] = pending_hit[stream] ? pending_port[stream] : current[read_flow[stream]];
      read_count[stream] = pending_hit[stream] ? pending_count[stream] : count[read_flow[stream]];
    end
  end

endmodule
