module lpm_hold_buffer
  import lpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write_valid,
  input  logic [FLIT_BITS-1:0]      write_data,

  // data follows a request by one cycle
  input  logic                      read_request,
  output logic                      read_valid,
  output logic [FLIT_BITS-1:0]      read_data,

  output logic [HOLD_ADDR_BITS:0]   occupancy,
  output logic                      staging_full
);

  localparam int ROW_BITS = HOLD_ADDR_BITS - 1;

  logic [HOLD_ADDR_BITS-1:0] write_pointer;
  logic [HOLD_ADDR_BITS-1:0] read_pointer;
  logic [HOLD_ADDR_BITS-1:0] staging_address;
  logic [FLIT_BITS-1:0]      staging_data;
  logic                      staging_clk;
  logic                      write_to_staging;
  logic                      write_to_bank;
  logic [1:0]                bank_read;
  logic [1:0]                bank_write;
  logic [1:0]                bank_drain;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write_enable;
  logic [1:0][ROW_BITS-1:0]  bank_address;
  logic [1:0][FLIT_BITS-1:0] bank_write_data;
  logic [1:0][FLIT_BITS-1:0] bank_read_data;
  logic                      source_bank;

  // entry e lives in bank e[0], row e[8:1]. A staged write is always drained in the next cycle, when reads
  // are on the other bank, so a read never finds its entry still in the staging register.
  assign write_to_staging = write_valid && read_request && write_pointer[0] == read_pointer[0];
  assign write_to_bank = write_valid && !write_to_staging;

  // bank ports, read first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = read_request && read_pointer[0] == 1'(bank);
    assign bank_drain[bank] = staging_full && staging_address[0] == 1'(bank);
    assign bank_write[bank] = write_to_bank && write_pointer[0] == 1'(bank);
    assign bank_enable[bank] = bank_read[bank] || bank_drain[bank] || bank_write[bank];
    assign bank_write_enable[bank] = bank_drain[bank] || bank_write[bank];

    always_comb begin
      if (bank_read[bank]) begin
        bank_address[bank] = read_pointer[HOLD_ADDR_BITS-1:1];
      end else if (bank_drain[bank]) begin
        bank_address[bank] = staging_address[HOLD_ADDR_BITS-1:1];
      end else begin
        bank_address[bank] = write_pointer[HOLD_ADDR_BITS-1:1];
      end
    end

    assign bank_write_data[bank] = bank_drain[bank] ? staging_data : write_data;
  end

  lpm_sram_bank u_bank0 (
    .clk(clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write_enable[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  lpm_sram_bank u_bank1 (
    .clk(clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write_enable[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  // write staging
  lpm_clock_gate u_staging_gate (
    .clk(clk),
    .enable(write_to_staging),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_data <= write_data;
    staging_address <= write_pointer;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      staging_full <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + HOLD_ADDR_BITS'(write_valid);
      read_pointer <= read_pointer + HOLD_ADDR_BITS'(read_request);
      occupancy <= occupancy + (HOLD_ADDR_BITS + 1)'(write_valid) - (HOLD_ADDR_BITS + 1)'(read_request);
      staging_full <= write_to_staging;
      read_valid <= read_request;
    end
  end

  // read data, only in the cycle after a read
  always_ff @(posedge clk) begin
    source_bank <= read_pointer[0];
  end

  assign read_data = source_bank ? bank_read_data[1] : bank_read_data[0];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_request && occupancy == '0));
      assert (!(write_valid && occupancy == (HOLD_ADDR_BITS + 1)'(HOLD_FLITS)));
      assert ((bank_read & bank_write_enable) == 2'b00);
      assert ((bank_drain & bank_write) == 2'b00);
      assert (!(read_request && staging_full && occupancy == (HOLD_ADDR_BITS + 1)'(1)));
    end
  end

endmodule
