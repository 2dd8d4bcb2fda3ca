module lpm_flow_table_half
  import lpm_pkg::*;
#(
  parameter int HALF = 0,
  parameter int READS = PORTS + 1
)
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // reads, the flow number's top bit left to the caller
  input  logic [READS-1:0][FLOW_BITS-2:0]     read_index,
  output logic [READS-1:0][PORT_BITS-1:0]     read_home,
  output logic [READS-1:0][PORT_BITS-1:0]     read_current,

  // current port writes, one for each destination that moved a flow of this half
  input  logic [PORTS-1:0]                    move_valid,
  input  logic [PORTS-1:0][FLOW_BITS-2:0]     move_index,

  // home port write
  input  logic                                home_valid,
  input  logic [FLOW_BITS-2:0]                home_index,
  input  logic [PORT_BITS-1:0]                home_port
);

  localparam int ENTRIES = FLOWS / 2;
  localparam int INDEX_BITS = FLOW_BITS - 1;
  localparam int COLUMNS = 16;
  localparam int COLUMN_BITS = 4;
  localparam int ROWS = ENTRIES / COLUMNS;

  logic [ENTRIES-1:0][PORT_BITS-1:0]  home;
  logic [ENTRIES-1:0][PORT_BITS-1:0]  current;
  logic [PORTS-1:0][ROWS-1:0]         move_row;
  logic [PORTS-1:0][COLUMNS-1:0]      move_column;
  logic [ROWS-1:0]                    home_row;
  logic [COLUMNS-1:0]                 home_column;
  logic [PORTS-1:0][PORT_BITS-1:0]    home_data;

  // write addresses split into row and column, so that an entry's hit is one gate
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int row = 0; row < ROWS; row++) begin
        move_row[port][row] = rst_n & move_valid[port] & (move_index[port][INDEX_BITS-1:COLUMN_BITS] == (INDEX_BITS-COLUMN_BITS)'(row));
      end
      for (int column = 0; column < COLUMNS; column++) begin
        move_column[port][column] = move_index[port][COLUMN_BITS-1:0] == COLUMN_BITS'(column);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      home_row[row] = home_valid & (home_index[INDEX_BITS-1:COLUMN_BITS] == (INDEX_BITS-COLUMN_BITS)'(row));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      home_column[column] = home_index[COLUMN_BITS-1:0] == COLUMN_BITS'(column);
    end
  end

  // home data for the entries of each reset value
  always_comb begin
    for (int residue = 0; residue < PORTS; residue++) begin
      home_data[residue] = rst_n ? home_port : PORT_BITS'(residue);
    end
  end

  // entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    localparam int RESIDUE = (HALF * ENTRIES + index) % PORTS;
    localparam logic [PORT_BITS-1:0] RESET_PORT = PORT_BITS'(RESIDUE);

    logic [PORTS-1:0]      move_hit;
    logic                  move_write;
    logic                  home_write;
    logic [PORT_BITS-1:0]  current_next;
    logic                  current_clk;
    logic                  home_clk;
    logic [PORT_BITS-1:0]  current_q;
    logic [PORT_BITS-1:0]  home_q;

    // no move lands in reset, so the reset port comes through the data
    always_comb begin
      current_next = RESET_PORT & {PORT_BITS{!rst_n}};
      for (int port = 0; port < PORTS; port++) begin
        move_hit[port] = move_row[port][index / COLUMNS] & move_column[port][index % COLUMNS];
        current_next = current_next | ({PORT_BITS{move_hit[port]}} & PORT_BITS'(port));
      end
    end

    assign move_write = move_hit != '0;
    assign home_write = home_row[index / COLUMNS] & home_column[index % COLUMNS];

    // the gates open in reset so that every entry takes its reset value
    lpm_clock_gate u_current_gate (
      .clk(clk),
      .enable(move_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(current_clk)
    );

    lpm_clock_gate u_home_gate (
      .clk(clk),
      .enable(home_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(home_clk)
    );

    always_ff @(posedge current_clk) begin
      current_q <= current_next;
    end

    always_ff @(posedge home_clk) begin
      home_q <= home_data[RESIDUE];
    end

    assign home[index] = home_q;
    assign current[index] = current_q;

    // invariants
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((move_hit & (move_hit - 1'b1)) == '0);
      end
    end
  end

  // read ports
  always_comb begin
    for (int read = 0; read < READS; read++) begin
      read_home[read] = home[read_index[read]];
      read_current[read] = current[read_index[read]];
    end
  end

endmodule
