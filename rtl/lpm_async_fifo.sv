module lpm_async_fifo
  import lpm_pkg::*;
#(
  parameter int WIDTH = FLIT_BITS,
  parameter int DEPTH = FIFO_DEPTH
) (
  input  logic                         scan_en,

  // write side
  input  logic                         write_clk,
  input  logic                         write_rst_n,
  input  logic                         write_enable,
  input  logic [WIDTH-1:0]             write_data,
  output logic [FIFO_POINTER_BITS-1:0] write_count,
  output logic                         released,
  output logic [WIDTH-1:0]             released_data,

  // read side
  input  logic                         read_clk,
  input  logic                         read_rst_n,
  input  logic                         read_pointer_rst_n,
  output logic                         read_valid,
  output logic [WIDTH-1:0]             read_data,
  input  logic                         read_enable
);

  localparam int BITS = FIFO_POINTER_BITS;
  localparam int STATES = 2 * DEPTH;

  // pointers count STATES values from OFFSET up in a reflected Gray code, so the wrap also changes one bit
  localparam int OFFSET = (2 ** BITS - STATES) / 2;
  localparam logic [BITS-1:0] FIRST = BITS'(OFFSET);
  localparam logic [BITS-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [DEPTH-1:0] FIRST_ENTRY = DEPTH'(1);

  function automatic logic [BITS-1:0] count_of(input logic [BITS-1:0] gray);
    logic [BITS-1:0] binary;
    binary[BITS-1] = gray[BITS-1];
    for (int bit_index = BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary - FIRST;
  endfunction

  function automatic logic [BITS-1:0] next_gray(input logic [BITS-1:0] gray);
    logic [BITS-1:0] count;
    logic [BITS-1:0] shifted;
    count = count_of(gray);
    count = (count == BITS'(STATES - 1)) ? '0 : count + 1'b1;
    shifted = count + FIRST;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [DEPTH-1:0] next_entry(input logic [DEPTH-1:0] entry);
    return {entry[DEPTH-2:0], entry[DEPTH-1]};
  endfunction

  function automatic logic [WIDTH-1:0] select(input logic [DEPTH-1:0] entry, input logic [DEPTH-1:0][WIDTH-1:0] words);
    logic [WIDTH-1:0] word;
    word = '0;
    for (int index = 0; index < DEPTH; index++) begin
      word = word | (words[index] & {WIDTH{entry[index]}});
    end
    return word;
  endfunction

  logic [BITS-1:0]              write_gray;
  logic [DEPTH-1:0]             write_entry;
  logic [BITS-1:0]              read_gray;
  logic [DEPTH-1:0]             read_entry;
  logic [BITS-1:0]              seen_gray;
  logic [DEPTH-1:0]             seen_entry;
  logic [BITS-1:0]              write_gray_synced;
  logic [BITS-1:0]              read_gray_synced;
  logic [BITS-1:0]              write_pointer;
  logic [BITS-1:0]              read_pointer_synced;
  logic [BITS-1:0]              pointer_difference;
  logic                         write_accepted;
  logic                         read_accepted;
  logic                         read_enabled;
  logic [DEPTH-1:0][WIDTH-1:0]  storage;

  // storage, one gated clock an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    lpm_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_accepted && write_entry[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // write side
  // the entries take no reset, so their gate enables follow the write alone; a write while the
  // pointers are held in reset lands in an entry that is never read
  assign write_accepted = write_enable;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_gray <= FIRST_GRAY;
      write_entry <= FIRST_ENTRY;
    end else if (write_enable) begin
      write_gray <= next_gray(write_gray);
      write_entry <= next_entry(write_entry);
    end
  end

  lpm_sync #(
    .WIDTH(BITS),
    .RESET_VALUE(FIRST_GRAY)
  ) u_read_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  assign write_pointer = count_of(write_gray);
  assign read_pointer_synced = count_of(read_gray_synced);
  assign pointer_difference = write_pointer - read_pointer_synced;
  assign write_count = (write_pointer >= read_pointer_synced) ? pointer_difference : pointer_difference + BITS'(STATES);

  // released entries, one a cycle, while the writer cannot yet reuse them
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      seen_gray <= FIRST_GRAY;
      seen_entry <= FIRST_ENTRY;
    end else if (released) begin
      seen_gray <= next_gray(seen_gray);
      seen_entry <= next_entry(seen_entry);
    end
  end

  assign released = seen_gray != read_gray_synced;
  assign released_data = select(seen_entry, storage);

  // the write side's reset can be a register of the write domain, which holds its start value until
  // the first edges, so the check starts once that reset has been seen low
  bit write_reset_seen = 1'b0;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_reset_seen <= 1'b1;
    end
    if (write_reset_seen && write_rst_n && write_accepted) begin
      assert (write_count != BITS'(DEPTH));
    end
  end

  // read side
  // reads stop at the edge after read_rst_n falls; the read pointer and the write pointer's
  // synchronizer return to their start only while read_pointer_rst_n is low, which the write side
  // asserts once it is in reset itself, so the write side never sees its read pointer move but by reads
  always_ff @(posedge read_clk) begin
    read_enabled <= read_rst_n && read_pointer_rst_n;
  end

  assign read_accepted = read_valid && read_enable;

  always_ff @(posedge read_clk) begin
    if (!read_pointer_rst_n) begin
      read_gray <= FIRST_GRAY;
      read_entry <= FIRST_ENTRY;
    end else if (read_accepted) begin
      read_gray <= next_gray(read_gray);
      read_entry <= next_entry(read_entry);
    end
  end

  lpm_sync #(
    .WIDTH(BITS),
    .RESET_VALUE(FIRST_GRAY)
  ) u_write_sync (
    .clk(read_clk),
    .rst_n(read_pointer_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign read_valid = read_enabled && write_gray_synced != read_gray;
  assign read_data = select(read_entry, storage);

endmodule
