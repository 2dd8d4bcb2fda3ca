module lpm_flow_table
  import lpm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // one read port per stream
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         read_flow,
  // the moves not yet landed also come apart from the read, so that the lookup stage can
  // settle them before the late entry read arrives
  output logic [PORTS-1:0][PORT_BITS-1:0]         read_home,
  output logic [PORTS-1:0][PORT_BITS-1:0]         read_current,
  output logic [PORTS-1:0]                        pending_hit,
  output logic [PORTS-1:0][PORT_BITS-1:0]         pending_port,

  // grants of each destination, and the flows and current ports of the lookup stages
  input  logic [PORTS-1:0][PORTS-1:0]             grant,
  input  logic [PORTS-1:0][FLOW_BITS-1:0]         lookup_flow,
  input  logic [PORTS-1:0][PORT_BITS-1:0]         lookup_current,

  // home port write from the configuration decoder, and its flow a cycle ahead
  input  logic                                    home_valid,
  input  logic [FLOW_BITS-1:0]                    home_flow,
  input  logic [PORT_BITS-1:0]                    home_port,
  input  logic [FLOW_BITS-1:0]                    home_flow_early,

  // the written flow's home before the write, and its current port after this cycle's grant
  output logic [PORT_BITS-1:0]                    written_home,
  output logic [PORTS-1:0]                        written_current
);

  localparam int READS = PORTS + 1;
  localparam int HOME_READ = PORTS;
  localparam int INDEX_BITS = FLOW_BITS - 1;

  logic [PORTS-1:0]                      moved;
  logic [PORTS-1:0][FLOW_BITS-1:0]       moved_flow;
  logic [PORTS-1:0]                      move_valid;
  logic [PORTS-1:0][FLOW_BITS-1:0]       move_flow;
  logic [READS-1:0][FLOW_BITS-1:0]       read_address;
  logic [1:0][READS-1:0][PORT_BITS-1:0]  half_home;
  logic [1:0][READS-1:0][PORT_BITS-1:0]  half_current;
  logic [PORTS-1:0][PORTS-1:0]           pending_match;
  logic [PORT_BITS-1:0]                  early_home;
  logic [PORT_BITS-1:0]                  early_current;
  logic [PORT_BITS-1:0]                  entry_home;
  logic [PORT_BITS-1:0]                  entry_current;
  logic [PORT_BITS-1:0]                  landed_current;
  logic [PORTS-1:0]                      landed_select;
  logic [PORTS-1:0]                      written_match;
  logic [PORTS-1:0]                      written_granted;

  // moves, a grant to another port than the flow's current one
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      moved[port] = 1'b0;
      moved_flow[port] = '0;
      for (int stream = 0; stream < PORTS; stream++) begin
        moved[port] = moved[port] | (grant[port][stream] & (lookup_current[stream] != PORT_BITS'(port)));
        moved_flow[port] = moved_flow[port] | ({FLOW_BITS{grant[port][stream]}} & lookup_flow[stream]);
      end
    end
  end

  // moves land one edge after their grant, which keeps the grant off the entries' gate
  // enables, while the reads pass on the moves that have not landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= '0;
    end else begin
      move_valid <= moved;
    end
  end

  always_ff @(posedge clk) begin
    move_flow <= moved_flow;
  end

  // halves
  always_comb begin
    for (int stream = 0; stream < PORTS; stream++) begin
      read_address[stream] = read_flow[stream];
    end
    read_address[HOME_READ] = home_flow_early;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [READS-1:0][INDEX_BITS-1:0]  read_index;
    logic [PORTS-1:0]                  half_move_valid;
    logic [PORTS-1:0][INDEX_BITS-1:0]  move_index;
    logic                              half_home_valid;

    always_comb begin
      for (int read = 0; read < READS; read++) begin
        read_index[read] = read_address[read][INDEX_BITS-1:0];
      end
      for (int port = 0; port < PORTS; port++) begin
        half_move_valid[port] = move_valid[port] & (move_flow[port][FLOW_BITS-1] == 1'(half));
        move_index[port] = move_flow[port][INDEX_BITS-1:0];
      end
    end

    assign half_home_valid = home_valid & (home_flow[FLOW_BITS-1] == 1'(half));

    // kept whole through synthesis, so that its read multiplexers carry the instance's name and
    // the floorplan can place each half beside the band's centre
    (* keep_hierarchy *)
    lpm_flow_table_half #(
      .HALF(half),
      .READS(READS)
    ) u_half (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_index(read_index),
      .read_home(half_home[half]),
      .read_current(half_current[half]),
      .move_valid(half_move_valid),
      .move_index(move_index),
      .home_valid(half_home_valid),
      .home_index(home_flow[INDEX_BITS-1:0]),
      .home_port(home_port)
    );
  end

  // lookup reads, with the moves not yet landed
  always_comb begin
    for (int stream = 0; stream < PORTS; stream++) begin
      pending_hit[stream] = 1'b0;
      pending_port[stream] = '0;
      for (int port = 0; port < PORTS; port++) begin
        pending_match[stream][port] = move_valid[port] & (move_flow[port] == read_flow[stream]);
        pending_hit[stream] = pending_hit[stream] | pending_match[stream][port];
        pending_port[stream] = pending_port[stream] | ({PORT_BITS{pending_match[stream][port]}} & PORT_BITS'(port));
      end
      read_home[stream] = half_home[read_flow[stream][FLOW_BITS-1]][stream];
      read_current[stream] = half_current[read_flow[stream][FLOW_BITS-1]][stream];
    end
  end

  // entry of the next home write's flow, read a cycle early with the writes that land at
  // this edge, so that the re-take of a drain mark starts from registers
  always_comb begin
    early_home = half_home[home_flow_early[FLOW_BITS-1]][HOME_READ];
    early_current = half_current[home_flow_early[FLOW_BITS-1]][HOME_READ];
    if (home_valid && home_flow == home_flow_early) begin
      early_home = home_port;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (move_valid[port] && move_flow[port] == home_flow_early) begin
        early_current = PORT_BITS'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_home <= early_home;
    entry_current <= early_current;
  end

  // written flow's current port after the move that lands now and after this cycle's grant
  always_comb begin
    landed_current = entry_current;
    for (int port = 0; port < PORTS; port++) begin
      if (move_valid[port] && move_flow[port] == home_flow) begin
        landed_current = PORT_BITS'(port);
      end
    end
    for (int stream = 0; stream < PORTS; stream++) begin
      written_match[stream] = lookup_flow[stream] == home_flow;
    end
    for (int port = 0; port < PORTS; port++) begin
      landed_select[port] = landed_current == PORT_BITS'(port);
      written_granted[port] = (grant[port] & written_match) != '0;
    end
  end

  assign written_home = entry_home;
  assign written_current = written_granted | (landed_select & {PORTS{written_granted == '0}});

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      // the written ports are used on a home write only, and the written flow is unknown
      // until the first configuration write
      if (home_valid) begin
        assert ((written_granted & (written_granted - 1'b1)) == '0);
      end
      // no two moves in flight hold one flow, so each read matches at most one of them; a
      // stream that has seen no flit reads an unknown flow, which is never used
      for (int port = 0; port < PORTS; port++) begin
        for (int other = port + 1; other < PORTS; other++) begin
          assert (!(move_valid[port] && move_valid[other] && move_flow[port] == move_flow[other]));
        end
      end
    end
  end

endmodule
