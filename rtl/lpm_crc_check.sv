module lpm_crc_check
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flit_valid,
  input  logic [FLIT_BITS-1:0] flit,
  output logic                 checked_valid,
  output logic [FLIT_BITS-1:0] checked_flit,
  output logic [31:0]          crc_syndrome
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    checked_flit <= flit;
    crc_syndrome <= crc32_tree(flit[FLIT_BITS-1:CRC_HI+1]) ^ flit[CRC_HI:CRC_LO];
  end

endmodule
