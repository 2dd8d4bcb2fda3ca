package lpm_ref_pkg;

  import lpm_pkg::*;

  typedef logic [FLIT_BITS-1:0] flit_t;
  typedef logic [BODY_BITS-1:0] body_t;

  localparam int LINK_OPCODES = 4;
  localparam int GRANT_COUNT_MODULO = 1 << GRANT_COUNT_BITS;
  localparam int THRESHOLD_CEILING = (1 << TIMER_BITS) - 2;
  localparam int TIMEOUT_FLOOR = 32;

  // crc, a byte at a time from a table
  logic [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index) << 24;
      for (int step = 0; step < 8; step++) begin
        value = value[31] ? ((value << 1) ^ 32'h04c1_1db7) : (value << 1);
      end
      crc_table[index] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32(body_t body);
    logic [31:0] crc;
    logic [7:0] data_byte;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    crc = 32'hffff_ffff;
    for (int byte_index = BODY_BITS / 8 - 1; byte_index >= 0; byte_index--) begin
      data_byte = body[byte_index*8 +: 8];
      crc = (crc << 8) ^ crc_table[crc[31:24] ^ data_byte];
    end
    return ~crc;
  endfunction

  function automatic flit_t with_crc(flit_t flit);
    flit_t result;
    result = flit;
    result[CRC_HI:CRC_LO] = crc32(flit[FLIT_BITS-1:32]);
    return result;
  endfunction

  function automatic bit crc_ok(flit_t flit);
    return flit[CRC_HI:CRC_LO] == crc32(flit[FLIT_BITS-1:32]);
  endfunction

  // fields
  function automatic logic [3:0] kind_of(flit_t flit);
    return flit[KIND_HI:KIND_LO];
  endfunction

  function automatic int flow_of(flit_t flit);
    return int'(flit[FLOW_HI:FLOW_LO]);
  endfunction

  function automatic logic [3:0] opcode_of(flit_t flit);
    return flit[OPCODE_HI:OPCODE_LO];
  endfunction

  function automatic logic [3:0] mask_of(flit_t flit);
    return flit[MASK_HI:MASK_LO];
  endfunction

  function automatic logic [7:0] seq_of(flit_t flit);
    return flit[SEQ_HI:SEQ_LO];
  endfunction

  function automatic int lane_of_mask(logic [3:0] mask);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask == 4'(1 << lane)) begin
        return lane;
      end
    end
    return -1;
  endfunction

  // builders
  function automatic flit_t data_flit(int flow, logic [211:0] payload);
    flit_t flit;
    flit = '0;
    flit[KIND_HI:KIND_LO] = KIND_DATA;
    flit[FLOW_HI:FLOW_LO] = FLOW_BITS'(flow);
    flit[243:32] = payload;
    return with_crc(flit);
  endfunction

  function automatic flit_t config_flit(int target, int address, logic [31:0] data);
    flit_t flit;
    flit = '0;
    flit[KIND_HI:KIND_LO] = KIND_CONFIG;
    flit[TARGET_HI:TARGET_LO] = 4'(target);
    flit[ADDR_HI:ADDR_LO] = 8'(address);
    flit[DATA_HI:DATA_LO] = data;
    return with_crc(flit);
  endfunction

  function automatic flit_t flow_table_flit(int flow, logic [31:0] data);
    flit_t flit;
    flit = config_flit(int'(TARGET_FLOW_TABLE), 0, data);
    flit[FLOW_HI:FLOW_LO] = FLOW_BITS'(flow);
    return with_crc(flit);
  endfunction

  function automatic flit_t control_flit(logic [3:0] opcode, logic [3:0] mask, logic [7:0] seq);
    flit_t flit;
    flit = '0;
    flit[KIND_HI:KIND_LO] = KIND_CONTROL;
    flit[OPCODE_HI:OPCODE_LO] = opcode;
    flit[MASK_HI:MASK_LO] = mask;
    flit[SEQ_HI:SEQ_LO] = seq;
    return with_crc(flit);
  endfunction

  // a control flit that a correct end can send: one lane, known opcode, zero elsewhere
  function automatic bit control_well_formed(flit_t flit);
    flit_t expected;
    if (kind_of(flit) != KIND_CONTROL) begin
      return 1'b0;
    end
    if (opcode_of(flit) < OP_SLEEP_REQ || opcode_of(flit) > OP_MARKER) begin
      return 1'b0;
    end
    if (lane_of_mask(mask_of(flit)) < 0) begin
      return 1'b0;
    end
    expected = control_flit(opcode_of(flit), mask_of(flit), seq_of(flit));
    return flit == expected;
  endfunction

  // expected transmit flit: the core's bits 255:32 with the crc written
  function automatic flit_t tx_expected(flit_t core_flit);
    return with_crc(core_flit);
  endfunction

  // what the core side of a port sees for a flit gathered from the lanes
  typedef struct packed {
    bit delivered;
    bit crc_err;
  } rx_outcome_t;

  function automatic rx_outcome_t rx_expected(flit_t lane_flit);
    rx_outcome_t outcome;
    outcome.crc_err = !crc_ok(lane_flit);
    outcome.delivered = !(kind_of(lane_flit) == KIND_CONTROL && !outcome.crc_err);
    return outcome;
  endfunction

  // a core flit of a kind other than data or configuration is dropped at the stream
  function automatic bit core_flit_dropped(flit_t core_flit);
    return kind_of(core_flit) != KIND_DATA && kind_of(core_flit) != KIND_CONFIG;
  endfunction

  // clamped register values
  function automatic int threshold_in_use(int written, int break_even);
    int value;
    value = written;
    if (value < break_even + 1) begin
      value = break_even + 1;
    end
    if (value > THRESHOLD_CEILING) begin
      value = THRESHOLD_CEILING;
    end
    return value;
  endfunction

  function automatic int watermark_in_use(int written);
    return (written > WATERMARK_MAX) ? WATERMARK_MAX : written;
  endfunction

  function automatic int timeout_in_use(int written);
    return (written < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : written;
  endfunction

  // port state from the lane signals at the port's pins; a lane whose request is high
  // counts as asleep whatever lane_relock_done shows
  function automatic int port_state_of(logic [3:0] relock_done, logic [3:0] pd_req);
    logic [3:0] usable;
    logic [3:0] relocking;
    usable = relock_done & ~pd_req;
    relocking = ~relock_done & ~pd_req;
    if (usable != 0) begin
      return int'(STATE_AWAKE);
    end
    if (pd_req == 4'hf) begin
      return int'(STATE_ASLEEP);
    end
    return int'(STATE_WAKING);
  endfunction

  // small generator, so that every simulator draws the same stimulus
  class lpm_ref_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'hbf58_476d_1ce4_e5b9;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  `include "lpm_ref_registers.svh"
  `include "lpm_ref_flow_table.svh"
  `include "lpm_ref_link_end.svh"

endpackage
