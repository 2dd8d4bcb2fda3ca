module lpm_crc_gen
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 body_valid,
  input  logic [BODY_BITS-1:0] body,
  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= body_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= {body, crc32_tree(body)};
  end

endmodule
