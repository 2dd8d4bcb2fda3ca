module lpm_lane_rx
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [LANES*WORD_BITS-1:0] lane_rx_data,
  input  logic [LANES-1:0]           lane_rx_valid,
  input  logic [LANES-1:0]           lane_relock_done,

  output logic [LANES-1:0]           lanes_up,
  output logic                       flit_valid,
  output logic [FLIT_BITS-1:0]       flit
);

  localparam int WORDS = FLIT_BITS / WORD_BITS;

  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [LANES-1:0]                lane_valid;
  logic [WORDS-2:0][WORD_BITS-1:0] gathered;
  logic [1:0]                      position;
  logic [LANES-1:0][WORD_BITS-1:0] arrived;
  logic [2:0]                      arrived_count;
  logic [WORDS-1:0][WORD_BITS-1:0] assembled;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lanes_up <= '0;
    end else begin
      lane_valid <= lane_rx_valid;
      lanes_up <= lane_relock_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= lane_rx_data;
  end

  // valid words packed in lane order
  always_comb begin
    arrived = '0;
    arrived_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        arrived[arrived_count[1:0]] = lane_word[lane];
        arrived_count = arrived_count + 1'b1;
      end
    end
  end

  // word j of the flit is either gathered earlier or arrived now
  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      if (2'(word) < position) begin
        assembled[word] = gathered[word];
      end else begin
        assembled[word] = arrived[2'(word) - position];
      end
    end
  end

  assign flit_valid = lanes_up != '0 && 3'(position) + arrived_count >= 3'(WORDS);
  assign flit = assembled;

  // words past a completed flit start the next one
  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS - 1; word++) begin
      if (flit_valid || 2'(word) >= position) begin
        gathered[word] <= arrived[2'(word) - position];
      end
    end
  end

  // a partial flit is dropped when no lane is up
  always_ff @(posedge clk) begin
    if (!rst_n || lanes_up == '0) begin
      position <= '0;
    end else begin
      position <= position + arrived_count[1:0];
    end
  end

endmodule
