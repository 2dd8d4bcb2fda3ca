module lpm_tx_merge
  import lpm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_rst_n,

  // CRC stage
  input  logic                         flit_valid,
  input  logic [FLIT_BITS-1:0]         flit,

  // link control flit from the power controller
  input  logic                         control_valid,
  input  logic                         control_hold,
  input  logic [3:0]                   control_opcode,
  input  logic [LANES-1:0]             control_mask,
  input  logic [SEQ_BITS-1:0]          control_sequence,
  output logic                         control_taken,
  input  logic                         lane_available,
  input  logic [EPOCH_BITS-1:0]        link_epoch,

  // hold buffer
  output logic                         hold_write_valid,
  output logic [FLIT_BITS-1:0]         hold_write_data,
  output logic                         hold_read_request,
  input  logic                         hold_read_valid,
  input  logic [FLIT_BITS-1:0]         hold_read_data,
  input  logic [HOLD_ADDR_BITS:0]      hold_occupancy,

  // transmit FIFO
  output logic                         fifo_write,
  output logic [FLIT_BITS-1:0]         fifo_write_data,
  output logic [EPOCH_BITS-1:0]        fifo_write_epoch,
  input  logic [FIFO_POINTER_BITS-1:0] fifo_count,
  input  logic                         fifo_released,
  input  logic [FLIT_BITS-1:0]         fifo_released_data,

  output logic                         host_tx_credit,
  output logic                         data_written,
  output logic                         path_empty,

  // the link reset as the takes see it, for the core-side registers that work with this stage
  output logic                         link_up,
  // the link reset taken here, for the transmit FIFO's read side, and that side's answer: low while
  // its read pointer is held at its start
  output logic                         link_released,
  input  logic                         read_held_n
);

  logic [FLIT_BITS-1:0]         control_flit;
  logic                         merge_valid;
  logic                         merge_holds_data;
  logic [FLIT_BITS-1:0]         merge_flit;
  logic [EPOCH_BITS-1:0]        merge_epoch;
  logic                         in_flight;
  logic                         room;
  logic                         take_control;
  logic                         take_held;
  logic                         take_bypass;
  logic                         data_write;
  logic                         released_data;
  logic [FIFO_POINTER_BITS-1:0] data_queued;
  logic [FIFO_POINTER_BITS-1:0] returns_pending;
  logic [FIFO_POINTER_BITS-1:0] returns_due;
  logic                         read_held_n_synced;
  logic                         read_hold_seen;

  // link reset, taken at one edge
  // the link reset asserts asynchronously, so it is synchronized before any decision here uses it,
  // and every take, the credit sums and the idle-timer restarts change at the same edge; the
  // transmit FIFO's write side and the power controller's link state are reset by the same signal
  lpm_sync u_link_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(link_rst_n),
    .sync_out(link_released)
  );

  // the FIFO's read side holds its pointer at its start from the time it sees link_released low until
  // it sees it high; the link comes up only once that hold has been seen here, so the write side
  // leaves reset with the read pointer at its start, whatever the order in which the two domains
  // take the reset
  lpm_sync #(
    .RESET_VALUE(1'b1)
  ) u_hold_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(read_held_n),
    .sync_out(read_held_n_synced)
  );

  always_ff @(posedge clk) begin
    if (!read_held_n_synced) begin
      read_hold_seen <= 1'b1;
    end else if (!link_released) begin
      read_hold_seen <= 1'b0;
    end
  end

  assign link_up = link_released && read_hold_seen;

  // link control flit with its CRC
  always_comb begin
    control_flit = '0;
    control_flit[KIND_HI:KIND_LO] = KIND_CONTROL;
    control_flit[OPCODE_HI:OPCODE_LO] = control_opcode;
    control_flit[MASK_HI:MASK_LO] = control_mask;
    control_flit[SEQ_HI:SEQ_LO] = control_sequence;
    control_flit[CRC_HI:CRC_LO] = crc32_tree(control_flit[FLIT_BITS-1:CRC_HI+1]);
  end

  // one FIFO write a cycle, from the merge register or from a hold buffer read in the cycle before
  assign in_flight = merge_valid || hold_read_valid;
  assign room = fifo_count + FIFO_POINTER_BITS'(in_flight) < FIFO_POINTER_BITS'(FIFO_DEPTH);

  // a waiting control flit keeps the other flits out even in a cycle in which it may not be taken
  assign take_control = link_up && room && control_valid && !control_hold;
  assign take_held = link_up && room && !control_valid && lane_available && hold_occupancy != '0;
  assign take_bypass = link_up && room && !control_valid && lane_available && hold_occupancy == '0 && flit_valid;

  assign control_taken = take_control;
  assign hold_read_request = take_held;
  assign hold_write_valid = flit_valid && !take_bypass;
  assign hold_write_data = flit;

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_holds_data <= 1'b0;
    end else begin
      merge_valid <= take_control || take_bypass;
      merge_holds_data <= take_bypass;
    end
  end

  always_ff @(posedge clk) begin
    merge_flit <= control_valid ? control_flit : flit;
    merge_epoch <= link_epoch;
  end

  assign fifo_write = in_flight;
  assign fifo_write_data = hold_read_valid ? hold_read_data : merge_flit;
  assign fifo_write_epoch = hold_read_valid ? link_epoch : merge_epoch;

  // credits: one per data flit that leaves the FIFO or is lost to a flush
  assign data_write = hold_read_valid || (merge_valid && merge_holds_data);
  assign data_written = link_up && data_write;
  assign released_data = fifo_released && fifo_released_data[KIND_HI:KIND_LO] != KIND_CONTROL;

  always_ff @(posedge clk) begin
    if (!link_up) begin
      data_queued <= '0;
    end else begin
      data_queued <= data_queued + FIFO_POINTER_BITS'(data_write) - FIFO_POINTER_BITS'(released_data);
    end
  end

  always_comb begin
    if (link_up) begin
      returns_due = returns_pending + FIFO_POINTER_BITS'(released_data);
    end else begin
      returns_due = returns_pending + data_queued + FIFO_POINTER_BITS'(data_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns_pending <= '0;
      host_tx_credit <= 1'b0;
    end else begin
      returns_pending <= returns_due - FIFO_POINTER_BITS'(returns_due != '0);
      host_tx_credit <= returns_due != '0;
    end
  end

  assign path_empty = !flit_valid && hold_occupancy == '0 && !data_write && data_queued == '0;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_held && take_bypass));
    end
  end

endmodule
