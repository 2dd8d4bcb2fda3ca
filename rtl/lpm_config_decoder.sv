module lpm_config_decoder
  import lpm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // configuration grant at the coming edge and the buses that bring the flit a cycle later
  input  logic [PORTS-1:0]                    config_grant,
  input  logic [PORTS-1:0][BODY_BITS-1:0]     bus,

  // flow table home port write and release of the stream, and the flow of the next cycle's write
  output logic                                home_valid,
  output logic [FLOW_BITS-1:0]                home_flow,
  output logic [PORT_BITS-1:0]                home_port,
  output logic [FLOW_BITS-1:0]                home_flow_early,
  output logic [PORTS-1:0]                    config_applied,

  // top register
  output logic [CREDIT_BITS-1:0]              steer_watermark,

  // partition register writes
  output logic [PORTS-1:0]                    host_cfg_valid,
  output logic [7:0]                          host_cfg_addr,
  output logic [31:0]                         host_cfg_data
);

  localparam logic [CREDIT_BITS-1:0] STEER_WATERMARK_RESET = CREDIT_BITS'(384);
  localparam int BODY_LO = FLIT_BITS - BODY_BITS;

  logic                  config_valid;
  logic [PORTS-1:0]      config_stream;
  logic                  bus_config_valid;
  logic [PORTS-1:0]      bus_config_stream;
  logic [BODY_BITS-1:0]  selected_config;
  logic                  slot_clk;
  logic                  slot_valid;
  logic [PORTS-1:0]      slot_stream;
  logic [FLOW_BITS-1:0]  slot_flow;
  logic [3:0]            slot_target;
  logic [7:0]            slot_address;
  logic [31:0]           slot_data;
  logic                  partition_write;
  logic                  partition_clk;

  // select of the granted stream, delayed alike when the buses have their spare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= config_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    config_stream <= config_grant;
  end

  if (CROSSBAR_BUS_STAGE) begin : g_select_stage
    logic             late_valid;
    logic [PORTS-1:0] late_stream;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_valid <= 1'b0;
      end else begin
        late_valid <= config_valid;
      end
    end

    always_ff @(posedge clk) begin
      late_stream <= config_stream;
    end

    assign bus_config_valid = late_valid;
    assign bus_config_stream = late_stream;
  end else begin : g_select_direct
    assign bus_config_valid = config_valid;
    assign bus_config_stream = config_stream;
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

  // flow table, home ports 6 and 7 ignored
  assign home_valid = slot_valid & (slot_target == TARGET_FLOW_TABLE) & (slot_data[PORT_BITS-1:0] < PORT_BITS'(PORTS));
  assign home_flow = slot_flow;
  assign home_port = slot_data[PORT_BITS-1:0];
  assign home_flow_early = selected_config[FLOW_HI-BODY_LO:FLOW_LO-BODY_LO];

  // every target, the empty ones too, releases its stream at this edge
  assign config_applied = slot_valid ? slot_stream : '0;

  // top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_watermark <= STEER_WATERMARK_RESET;
    end else if (slot_valid && slot_target == TARGET_TOP && slot_address == REG_STEER_WATERMARK) begin
      steer_watermark <= slot_data[CREDIT_BITS-1:0];
    end
  end

  // partition registers
  assign partition_write = slot_valid & (slot_target < 4'(PORTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cfg_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        host_cfg_valid[port] <= slot_valid & (slot_target == 4'(port));
      end
    end
  end

  lpm_clock_gate u_partition_gate (
    .clk(clk),
    .enable(partition_write),
    .test_enable(scan_en),
    .gated_clk(partition_clk)
  );

  always_ff @(posedge partition_clk) begin
    host_cfg_addr <= slot_address;
    host_cfg_data <= slot_data;
  end

endmodule
