module lpm_cfg_regs
  import lpm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                cfg_valid,
  input  logic [7:0]                          cfg_addr,
  input  logic [31:0]                         cfg_data,

  output logic                                power_enable,
  output logic [LANES-1:0][TIMER_BITS-1:0]    threshold,
  output logic [LANES-1:0][TIMER_BITS-1:0]    break_even,
  output logic [HOLD_ADDR_BITS-1:0]           watermark,
  output logic [15:0]                         timeout
);

  localparam logic [TIMER_BITS-1:0] THRESHOLD_RESET = TIMER_BITS'(1024);
  localparam logic [TIMER_BITS-1:0] BREAK_EVEN_RESET = TIMER_BITS'(256);
  localparam logic [HOLD_ADDR_BITS-1:0] WATERMARK_RESET = HOLD_ADDR_BITS'(256);
  localparam logic [15:0] TIMEOUT_RESET = 16'd256;
  localparam logic [15:0] TIMEOUT_MIN = 16'd32;

  logic                  write_valid;
  logic [7:0]            write_addr;
  logic [TIMER_BITS-1:0] write_data;

  // input register, so a write is used two cycles after it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data[TIMER_BITS-1:0];
  end

  // register table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_enable <= 1'b0;
      threshold <= {LANES{THRESHOLD_RESET}};
      break_even <= {LANES{BREAK_EVEN_RESET}};
      watermark <= WATERMARK_RESET;
      timeout <= TIMEOUT_RESET;
    end else if (write_valid) begin
      if (write_addr == REG_CONTROL) begin
        power_enable <= write_data[0];
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (write_addr == REG_THRESHOLD0 + 8'(lane)) begin
          threshold[lane] <= write_data[TIMER_BITS-1:0];
        end
        if (write_addr == REG_BREAK_EVEN0 + 8'(lane)) begin
          break_even[lane] <= write_data[TIMER_BITS-1:0];
        end
      end

      // watermark and time-out are kept as clamped values
      if (write_addr == REG_WATERMARK) begin
        watermark <= (write_data[9:0] > 10'(WATERMARK_MAX)) ? HOLD_ADDR_BITS'(WATERMARK_MAX) : write_data[HOLD_ADDR_BITS-1:0];
      end
      if (write_addr == REG_TIMEOUT) begin
        timeout <= (write_data[15:0] < TIMEOUT_MIN) ? TIMEOUT_MIN : write_data[15:0];
      end
    end
  end

endmodule
