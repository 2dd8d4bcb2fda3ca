module lpm_lane_tx
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       link_rst_n,

  // transmit FIFO
  input  logic                       fifo_valid,
  input  logic [FLIT_BITS-1:0]       fifo_data,
  input  logic [EPOCH_BITS-1:0]      fifo_epoch,
  output logic                       fifo_read,

  // link drops, Gray-counted for the core side
  output logic [EPOCH_BITS-1:0]      link_epoch,

  // lane state
  input  logic [LANES-1:0]           lanes_up,
  input  logic [LANES-1:0]           lane_pd_req,
  input  logic [LANES-1:0]           closing,
  output logic [LANES-1:0]           marker_sent,

  output logic [LANES*WORD_BITS-1:0] lane_tx_data,
  output logic [LANES-1:0]           lane_tx_valid
);

  localparam int WORDS = FLIT_BITS / WORD_BITS;

  logic [LANES-1:0]                closing_synced;
  logic [LANES-1:0]                lane_enable;
  logic                            busy;
  logic [2:0]                      next_word;
  logic [LANES-1:0]                flit_lanes;
  logic [WORDS-1:1][WORD_BITS-1:0] held_words;
  logic                            starting;
  logic                            discarding;
  logic                            active;
  logic [LANES-1:0]                lanes;
  logic [2:0]                      first_word;
  logic [2:0]                      lane_count;
  logic                            finishing;
  logic [WORDS-1:0][WORD_BITS-1:0] words;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [LANES-1:0]                lane_word_valid;
  logic                            marker_flit;
  logic                            link_up;
  logic                            control_flit;
  logic                            stale;

  lpm_sync #(
    .WIDTH(LANES)
  ) u_closing_sync (
    .clk(clk),
    .rst_n(link_rst_n),
    .async_in(closing),
    .sync_out(closing_synced)
  );

  // link drops
  // every fall of the last lane ends the link's handshakes, and the core side tags each flit with
  // the count that it has seen, so a link control flit written before a drop is known here
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
      link_epoch <= '0;
    end else begin
      link_up <= lanes_up != '0;
      if (link_up && lanes_up == '0) begin
        link_epoch <= {link_epoch[0], !link_epoch[1]};
      end
    end
  end

  // lanes in use, fixed for the whole flit
  assign lane_enable = lanes_up & ~lane_pd_req & ~marker_sent;
  assign control_flit = fifo_data[KIND_HI:KIND_LO] == KIND_CONTROL;
  assign stale = control_flit && fifo_epoch != link_epoch;
  assign starting = !busy && fifo_valid && !stale && lane_enable != '0;
  assign active = busy || starting;
  assign lanes = busy ? flit_lanes : lane_enable;
  assign first_word = busy ? next_word : 3'd0;

  // a link control flit from before a link drop, or one that finds no lane enabled, is dropped
  // and the peer's time-out covers it
  assign discarding = !busy && fifo_valid && control_flit && (stale || lane_enable == '0);
  assign fifo_read = starting || discarding;

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + 3'(lanes[lane]);
    end
  end

  assign finishing = active && first_word + lane_count >= 3'(WORDS);

  // word 0 always leaves in the first cycle of a flit
  assign words[0] = fifo_data[WORD_BITS-1:0];

  for (genvar word = 1; word < WORDS; word++) begin : g_word
    assign words[word] = busy ? held_words[word] : fifo_data[word*WORD_BITS +: WORD_BITS];
  end

  // striping in lane order
  always_comb begin
    logic [2:0] word_index;
    word_index = first_word;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = words[word_index[1:0]];
      lane_word_valid[lane] = active && lanes[lane] && word_index < 3'(WORDS);
      word_index = word_index + 3'(lanes[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_word <= '0;
      flit_lanes <= '0;
      lane_tx_valid <= '0;
    end else begin
      busy <= active && !finishing;
      next_word <= first_word + lane_count;
      if (starting) begin
        flit_lanes <= lane_enable;
      end
      lane_tx_valid <= lane_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      held_words <= fifo_data[FLIT_BITS-1:WORD_BITS];
    end
    lane_tx_data <= lane_word;
  end

  // an acknowledge or marker closes its lanes after its last word
  assign marker_flit = words[WORDS-1][KIND_HI%WORD_BITS -: 4] == KIND_CONTROL
    && (words[WORDS-1][OPCODE_HI%WORD_BITS -: 4] == OP_SLEEP_ACK || words[WORDS-1][OPCODE_HI%WORD_BITS -: 4] == OP_MARKER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_sent <= '0;
    end else if (finishing && marker_flit) begin
      marker_sent <= closing_synced & (marker_sent | words[WORDS-1][MASK_HI%WORD_BITS -: LANES]);
    end else begin
      marker_sent <= closing_synced & marker_sent;
    end
  end

endmodule
