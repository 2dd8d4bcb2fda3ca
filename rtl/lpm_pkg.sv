package lpm_pkg;

  // sizes
  localparam int PORTS = 6;
  localparam int LANES = 4;
  localparam int FLIT_BITS = 256;
  localparam int BODY_BITS = 224;
  localparam int WORD_BITS = 64;
  localparam int FLOWS = 256;
  localparam int FLOW_BITS = 8;
  localparam int PORT_BITS = 3;

  // asynchronous FIFO depth, 6 to 8 accepted
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_POINTER_BITS = 4;

  // hold buffer and credits
  localparam int HOLD_FLITS = 512;
  localparam int HOLD_ADDR_BITS = 9;
  localparam int CREDIT_BITS = 10;
  localparam int GRANT_COUNT_BITS = 10;
  localparam int WATERMARK_MAX = 480;

  // spare register stage on the broadcast buses at mid-strip, for placed timing
  localparam bit CROSSBAR_BUS_STAGE = 1'b1;

  // lane power
  localparam int TIMER_BITS = 20;
  localparam logic [TIMER_BITS-1:0] TIMER_MAX = '1;
  localparam int SEQ_BITS = 8;
  localparam int EPOCH_BITS = 2;

  // scan chains per level
  localparam int PORT_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 17;
  localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + PORTS * PORT_SCAN_CHAINS;

  // flit fields
  localparam int KIND_HI = 255;
  localparam int KIND_LO = 252;
  localparam int FLOW_HI = 251;
  localparam int FLOW_LO = 244;
  localparam int CRC_HI = 31;
  localparam int CRC_LO = 0;

  localparam logic [3:0] KIND_DATA = 4'h1;
  localparam logic [3:0] KIND_CONFIG = 4'h2;
  localparam logic [3:0] KIND_CONTROL = 4'h3;

  // link control flit fields
  localparam int OPCODE_HI = 243;
  localparam int OPCODE_LO = 240;
  localparam int MASK_HI = 239;
  localparam int MASK_LO = 236;
  localparam int SEQ_HI = 235;
  localparam int SEQ_LO = 228;

  localparam logic [3:0] OP_SLEEP_REQ = 4'h1;
  localparam logic [3:0] OP_SLEEP_ACK = 4'h2;
  localparam logic [3:0] OP_SLEEP_NAK = 4'h3;
  localparam logic [3:0] OP_MARKER = 4'h4;

  // configuration flit fields
  localparam int TARGET_HI = 243;
  localparam int TARGET_LO = 240;
  localparam int ADDR_HI = 239;
  localparam int ADDR_LO = 232;
  localparam int DATA_HI = 231;
  localparam int DATA_LO = 200;

  localparam logic [3:0] TARGET_FLOW_TABLE = 4'd6;
  localparam logic [3:0] TARGET_TOP = 4'd7;

  // port state
  localparam logic [1:0] STATE_RESET = 2'd0;
  localparam logic [1:0] STATE_ASLEEP = 2'd1;
  localparam logic [1:0] STATE_WAKING = 2'd2;
  localparam logic [1:0] STATE_AWAKE = 2'd3;

  // partition registers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_THRESHOLD0 = 8'h01;
  localparam logic [7:0] REG_BREAK_EVEN0 = 8'h05;
  localparam logic [7:0] REG_WATERMARK = 8'h09;
  localparam logic [7:0] REG_TIMEOUT = 8'h0a;

  // top registers
  localparam logic [7:0] REG_STEER_WATERMARK = 8'h01;

  // CRC-32, IEEE 802.3 polynomial, MSB first, preset and inverted
  function automatic logic [31:0] crc32_body(input logic [BODY_BITS-1:0] body);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hffff_ffff;
    for (int bit_index = BODY_BITS - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[31] ^ body[bit_index];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04c1_1db7;
      end
    end
    return ~crc;
  endfunction

  // the same CRC as one XOR tree for each bit, for logic that must meet the clock
  function automatic logic [31:0][BODY_BITS-1:0] crc32_rows();
    logic [31:0][BODY_BITS-1:0] rows;
    logic [BODY_BITS-1:0] unit;
    logic [31:0] column;
    for (int bit_index = 0; bit_index < BODY_BITS; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      column = crc32_body(unit) ^ crc32_body('0);
      for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
        rows[crc_bit][bit_index] = column[crc_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][BODY_BITS-1:0] CRC32_ROWS = crc32_rows();
  localparam logic [31:0] CRC32_ZERO = crc32_body('0);

  function automatic logic [31:0] crc32_tree(input logic [BODY_BITS-1:0] body);
    logic [31:0] crc;
    for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
      crc[crc_bit] = CRC32_ZERO[crc_bit] ^ (^(body & CRC32_ROWS[crc_bit]));
    end
    return crc;
  endfunction

endpackage
