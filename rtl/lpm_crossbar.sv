module lpm_crossbar
  import lpm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // broadcast buses and the selects registered with the grant
  input  logic [PORTS-1:0][BODY_BITS-1:0]    broadcast,
  input  logic [PORTS-1:0]                   select_valid,
  input  logic [PORTS-1:0][PORTS-1:0]        select_stream,
  input  logic                               config_valid,
  input  logic [PORTS-1:0]                   config_stream,

  // destination columns
  output logic [PORTS-1:0]                   host_tx_valid,
  output logic [PORTS-1:0][BODY_BITS-1:0]    host_tx_data,

  // configuration slot
  output logic                               slot_valid,
  output logic [PORTS-1:0]                   slot_stream,
  output logic [FLOW_BITS-1:0]               slot_flow,
  output logic [3:0]                         slot_target,
  output logic [7:0]                         slot_address,
  output logic [31:0]                        slot_data
);

  localparam int BODY_LO = FLIT_BITS - BODY_BITS;

  logic [PORTS-1:0][BODY_BITS-1:0]  bus;
  logic [PORTS-1:0]                 bus_valid;
  logic [PORTS-1:0][PORTS-1:0]      bus_stream;
  logic                             bus_config_valid;
  logic [PORTS-1:0]                 bus_config_stream;
  logic [PORTS-1:0][BODY_BITS-1:0]  selected;
  logic [PORTS-1:0]                 column_clk;
  logic [BODY_BITS-1:0]             selected_config;
  logic                             slot_clk;

  // buses at the destination columns
  // a mid-strip register stage goes here, with the selects delayed alike, if placed timing
  // needs one
  assign bus = broadcast;
  assign bus_valid = select_valid;
  assign bus_stream = select_stream;
  assign bus_config_valid = config_valid;
  assign bus_config_stream = config_stream;

  // destination columns
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      selected[port] = '0;
      for (int stream = 0; stream < PORTS; stream++) begin
        selected[port] = selected[port] | ({BODY_BITS{bus_stream[port][stream]}} & bus[stream]);
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_column
    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(bus_valid[port]),
      .test_enable(scan_en),
      .gated_clk(column_clk[port])
    );

    // the register holds the complement, because the library's flip-flops put out only the
    // inverted state and so drive the partition's pins without an inverter
    logic [BODY_BITS-1:0] column_data_n;

    always_ff @(posedge column_clk[port]) begin
      column_data_n <= ~selected[port];
    end

    assign host_tx_data[port] = ~column_data_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_valid <= '0;
    end else begin
      host_tx_valid <= bus_valid;
    end
  end

  // configuration slot
  always_comb begin
    selected_config = '0;
    for (int stream = 0; stream < PORTS; stream++) begin
      selected_config = selected_config | ({BODY_BITS{bus_config_stream[stream]}} & bus[stream]);
    end
  end

  lpm_clock_gate u_slot_gate (
    .clk(clk),
    .enable(bus_config_valid),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_stream <= bus_config_stream;
    slot_flow <= selected_config[FLOW_HI-BODY_LO:FLOW_LO-BODY_LO];
    slot_target <= selected_config[TARGET_HI-BODY_LO:TARGET_LO-BODY_LO];
    slot_address <= selected_config[ADDR_HI-BODY_LO:ADDR_LO-BODY_LO];
    slot_data <= selected_config[DATA_HI-BODY_LO:DATA_LO-BODY_LO];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= bus_config_valid;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        assert ((bus_stream[port] & (bus_stream[port] - 1'b1)) == '0 || !bus_valid[port]);
      end
    end
  end

endmodule
