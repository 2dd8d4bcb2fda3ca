module lpm_stream_column
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_mode,
  input  logic                  scan_en,

  // switch core stream, bits 255:32
  input  logic                  tx_valid,
  input  logic [BODY_BITS-1:0]  tx_body,
  output logic                  tx_ready,

  // flow and kind of each queued flit, to the lookup stage at the centre
  output logic                  arrival_valid,
  output logic [FLOW_BITS-1:0]  arrival_flow,
  output logic                  arrival_config,

  // grant of the queue head from the centre, taken at the coming edge
  input  logic                  granted,

  output logic [BODY_BITS-1:0]  broadcast
);

  // the queue of four and the flit in the lookup stage at the centre stay in the column's slots
  // until their grant arrives
  localparam int DEPTH = 4;
  localparam int SLOTS = DEPTH + 1;
  localparam int SLOT_BITS = 3;
  localparam int BODY_LO = FLIT_BITS - BODY_BITS;

  // cycles from a configuration grant to the lookup of the next flit
  localparam int HOLD_CYCLES = CROSSBAR_BUS_STAGE ? 3 : 2;

  logic                              column_rst_n;
  logic                              accept;
  logic                              enqueue;
  logic [3:0]                        tx_kind;
  logic [SLOTS-1:0]                  slot_clk;
  logic [SLOTS-1:0][BODY_BITS-1:0]   slot;
  logic [SLOT_BITS-1:0]              write_pointer;
  logic [SLOT_BITS-1:0]              read_pointer;
  logic [2:0]                        held_count;
  logic [2:0]                        kept_count;
  logic [2:0]                        sent_count;
  logic [1:0]                        hold_count;
  logic [1:0]                        kept_hold;
  logic [1:0]                        sent_hold;
  logic                              kept_ready;
  logic                              sent_ready;
  logic                              head_config;
  logic [BODY_BITS-1:0]              head;
  logic                              broadcast_clk;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] index);
    return (index == SLOT_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic ready(input logic [2:0] held, input logic [1:0] hold);
    return (held < 3'(DEPTH)) | ((held == 3'(DEPTH)) & (hold == '0));
  endfunction

  // reset synchronizer of the column's own
  // the column asserts its reset with the raw core reset, so tx_ready is low at the first edge in
  // reset, and no synchronized reset has to cross half the strip from the centre
  lpm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(column_rst_n)
  );

  // intake, other kinds dropped
  // every accepted flit is written into the free slot and only the pointer decides whether it
  // is kept, which keeps the kind off the gate enables
  assign accept = tx_valid & tx_ready;
  assign tx_kind = tx_body[KIND_HI-BODY_LO:KIND_LO-BODY_LO];
  assign enqueue = accept & ((tx_kind == KIND_DATA) | (tx_kind == KIND_CONFIG));

  // slots
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic [BODY_BITS-1:0] body;

    lpm_clock_gate u_gate (
      .clk(clk),
      .enable(accept & (write_pointer == SLOT_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(slot_clk[index])
    );

    always_ff @(posedge slot_clk[index]) begin
      body <= tx_body;
    end

    assign slot[index] = body;
  end

  // queue, counted as the held flits less the oldest, which stands for the lookup stage's flit
  // unless a configuration write of this stream is still in flight and keeps that stage empty
  // both outcomes of the grant are prepared, so that the grant from the centre only selects
  assign head_config = head[KIND_HI-BODY_LO:KIND_LO-BODY_LO] == KIND_CONFIG;
  assign kept_count = held_count + 3'(enqueue);
  assign sent_count = kept_count - 1'b1;
  assign kept_hold = hold_count - 2'(hold_count != '0);
  assign sent_hold = head_config ? 2'(HOLD_CYCLES) : kept_hold;
  assign kept_ready = ready(kept_count, kept_hold);
  assign sent_ready = ready(sent_count, sent_hold);

  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held_count <= '0;
      hold_count <= '0;
      tx_ready <= 1'b0;
    end else begin
      if (enqueue) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (granted) begin
        read_pointer <= next_slot(read_pointer);
      end
      held_count <= granted ? sent_count : kept_count;
      hold_count <= granted ? sent_hold : kept_hold;
      tx_ready <= granted ? sent_ready : kept_ready;
    end
  end

  // transport to the centre
  always_ff @(posedge clk) begin
    if (!column_rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    arrival_flow <= tx_body[FLOW_HI-BODY_LO:FLOW_LO-BODY_LO];
    arrival_config <= tx_kind == KIND_CONFIG;
  end

  // broadcast register, loaded with the head when its grant arrives
  always_comb begin
    head = '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (read_pointer == SLOT_BITS'(index)) begin
        head = slot[index];
      end
    end
  end

  lpm_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast <= head;
  end

  // invariants
  always_ff @(posedge clk) begin
    if (column_rst_n) begin
      assert (held_count <= 3'(SLOTS));
      assert (!(granted && held_count == '0));
    end
  end

endmodule
