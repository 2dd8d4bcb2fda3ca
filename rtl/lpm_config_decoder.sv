module lpm_config_decoder
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // configuration slot of the crossbar
  input  logic                     slot_valid,
  input  logic [PORTS-1:0]         slot_stream,
  input  logic [FLOW_BITS-1:0]     slot_flow,
  input  logic [3:0]               slot_target,
  input  logic [7:0]               slot_address,
  input  logic [31:0]              slot_data,

  // flow table home port write and release of the stream
  output logic                     home_valid,
  output logic [FLOW_BITS-1:0]     home_flow,
  output logic [PORT_BITS-1:0]     home_port,
  output logic [PORTS-1:0]         config_applied,

  // top register
  output logic [CREDIT_BITS-1:0]   steer_watermark,

  // partition register writes
  output logic [PORTS-1:0]         host_cfg_valid,
  output logic [7:0]               host_cfg_addr,
  output logic [31:0]              host_cfg_data
);

  localparam logic [CREDIT_BITS-1:0] STEER_WATERMARK_RESET = CREDIT_BITS'(384);

  logic partition_write;
  logic partition_clk;

  // flow table, home ports 6 and 7 ignored
  assign home_valid = slot_valid & (slot_target == TARGET_FLOW_TABLE) & (slot_data[PORT_BITS-1:0] < PORT_BITS'(PORTS));
  assign home_flow = slot_flow;
  assign home_port = slot_data[PORT_BITS-1:0];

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
