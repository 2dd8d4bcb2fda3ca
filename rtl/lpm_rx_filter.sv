module lpm_rx_filter
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 checked_valid,
  input  logic [FLIT_BITS-1:0] checked_flit,
  input  logic [31:0]          crc_syndrome,

  // toward the core
  output logic                 host_rx_valid,
  output logic [FLIT_BITS-1:0] host_rx_data,
  output logic                 host_rx_crc_err,
  output logic                 data_received,

  // link control flits with a good CRC
  output logic                 control_valid,
  output logic [3:0]           control_opcode,
  output logic [LANES-1:0]     control_mask,
  output logic [SEQ_BITS-1:0]  control_sequence
);

  logic crc_error;
  logic is_control;

  assign crc_error = crc_syndrome != '0;
  assign is_control = checked_flit[KIND_HI:KIND_LO] == KIND_CONTROL && !crc_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_valid <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      host_rx_valid <= checked_valid && !is_control;
      control_valid <= checked_valid && is_control;
    end
  end

  always_ff @(posedge clk) begin
    host_rx_data <= checked_flit;
    host_rx_crc_err <= checked_valid && crc_error;
  end

  // fields are read from the output register
  assign control_opcode = host_rx_data[OPCODE_HI:OPCODE_LO];
  assign control_mask = host_rx_data[MASK_HI:MASK_LO];
  assign control_sequence = host_rx_data[SEQ_HI:SEQ_LO];
  assign data_received = host_rx_valid && host_rx_data[KIND_HI:KIND_LO] == KIND_DATA;

endmodule
