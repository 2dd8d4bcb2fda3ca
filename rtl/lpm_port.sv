module lpm_port
  import lpm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         phy_clk,
  input  logic                         phy_rst_n,

  // switch-core side, from the top
  input  logic                         host_tx_valid,
  input  logic [BODY_BITS-1:0]         host_tx_data,
  output logic                         host_tx_credit,
  output logic                         host_rx_valid,
  output logic [FLIT_BITS-1:0]         host_rx_data,
  output logic                         host_rx_crc_err,
  input  logic                         host_wake_hint,
  output logic [1:0]                   host_port_state,
  input  logic                         host_cfg_valid,
  input  logic [7:0]                   host_cfg_addr,
  input  logic [31:0]                  host_cfg_data,

  // PHY side, synchronous to phy_clk
  output logic [LANES*WORD_BITS-1:0]   lane_tx_data,
  output logic [LANES-1:0]             lane_tx_valid,
  input  logic [LANES*WORD_BITS-1:0]   lane_rx_data,
  input  logic [LANES-1:0]             lane_rx_valid,
  output logic [LANES-1:0]             lane_pd_req,
  input  logic [LANES-1:0]             lane_relock_done,

  // test
  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]  scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]  scan_out
);

  logic                             core_reset_n;
  logic                             core_link_reset_n;
  logic                             core_link_up;
  logic                             core_link_released;
  logic                             tx_read_held_n;
  logic                             phy_reset_n;
  logic                             phy_link_reset_n;
  logic                             core_phy_reset_n;
  logic                             link_rst_n;

  logic                             power_enable;
  logic [LANES-1:0][TIMER_BITS-1:0] threshold;
  logic [LANES-1:0][TIMER_BITS-1:0] break_even;
  logic [HOLD_ADDR_BITS-1:0]        watermark;
  logic [15:0]                      timeout;

  logic                             crc_valid;
  logic [FLIT_BITS-1:0]             crc_flit;
  logic                             hold_write_valid;
  logic [FLIT_BITS-1:0]             hold_write_data;
  logic                             hold_read_request;
  logic                             hold_read_valid;
  logic [FLIT_BITS-1:0]             hold_read_data;
  logic [HOLD_ADDR_BITS:0]          hold_occupancy;
  logic                             tx_fifo_write;
  logic [FLIT_BITS-1:0]             tx_fifo_write_data;
  logic [EPOCH_BITS-1:0]            tx_fifo_write_epoch;
  logic [FIFO_POINTER_BITS-1:0]     tx_fifo_count;
  logic                             tx_fifo_released;
  logic [FLIT_BITS-1:0]             tx_fifo_released_data;
  logic [EPOCH_BITS-1:0]            tx_fifo_released_epoch;
  logic                             tx_fifo_valid;
  logic [FLIT_BITS-1:0]             tx_fifo_data;
  logic [EPOCH_BITS-1:0]            tx_fifo_epoch;
  logic                             tx_fifo_read;
  logic                             data_written;
  logic                             path_empty;

  logic                             control_tx_valid;
  logic                             control_tx_hold;
  logic [3:0]                       control_tx_opcode;
  logic [LANES-1:0]                 control_tx_mask;
  logic [SEQ_BITS-1:0]              control_tx_sequence;
  logic                             control_tx_taken;
  logic                             lane_available;
  logic [LANES-1:0]                 closing;
  logic [LANES-1:0]                 marker_sent;
  logic [LANES-1:0]                 lanes_up;
  logic [EPOCH_BITS-1:0]            link_epoch;
  logic [EPOCH_BITS-1:0]            phy_link_epoch;

  logic                             rx_flit_valid;
  logic [FLIT_BITS-1:0]             rx_flit;
  logic                             rx_fifo_valid;
  logic [FLIT_BITS-1:0]             rx_fifo_data;
  logic                             checked_valid;
  logic [FLIT_BITS-1:0]             checked_flit;
  logic [31:0]                      crc_syndrome;
  logic                             data_received;
  logic                             control_rx_valid;
  logic [3:0]                       control_rx_opcode;
  logic [LANES-1:0]                 control_rx_mask;
  logic [SEQ_BITS-1:0]              control_rx_sequence;

  // resets; the link reset flushes the FIFOs on either input. In the core domain the merge stage takes
  // it through a two-flop synchronizer, and its link comes up (core_link_up) only once the transmit
  // FIFO's read side has held its pointer at the start; core_link_up also resets the FIFO's write side
  // and the power controller's link state, so that all of them change at one edge. The receive FIFO's
  // read side, which works only with its write side, takes the link reset at once like that side
  assign link_rst_n = core_rst_n && phy_rst_n;

  lpm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  lpm_reset_sync u_core_link_reset_sync (
    .clk(core_clk),
    .rst_in_n(link_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_link_reset_n)
  );

  // the link sequence state is cleared by phy_rst_n alone
  lpm_reset_sync u_core_phy_reset_sync (
    .clk(core_clk),
    .rst_in_n(phy_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_phy_reset_n)
  );

  lpm_reset_sync u_phy_reset_sync (
    .clk(phy_clk),
    .rst_in_n(phy_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(phy_reset_n)
  );

  lpm_reset_sync u_phy_link_reset_sync (
    .clk(phy_clk),
    .rst_in_n(link_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(phy_link_reset_n)
  );

  // registers
  lpm_cfg_regs u_cfg_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .cfg_valid(host_cfg_valid),
    .cfg_addr(host_cfg_addr),
    .cfg_data(host_cfg_data),
    .power_enable(power_enable),
    .threshold(threshold),
    .break_even(break_even),
    .watermark(watermark),
    .timeout(timeout)
  );

  // transmit path
  lpm_crc_gen u_crc_gen (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .body_valid(host_tx_valid),
    .body(host_tx_data),
    .flit_valid(crc_valid),
    .flit(crc_flit)
  );

  lpm_hold_buffer u_hold_buffer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(hold_write_valid),
    .write_data(hold_write_data),
    .read_request(hold_read_request),
    .read_valid(hold_read_valid),
    .read_data(hold_read_data),
    .occupancy(hold_occupancy),
    .staging_full()
  );

  lpm_tx_merge u_tx_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .link_rst_n(core_link_reset_n),
    .flit_valid(crc_valid),
    .flit(crc_flit),
    .control_valid(control_tx_valid),
    .control_hold(control_tx_hold),
    .control_opcode(control_tx_opcode),
    .control_mask(control_tx_mask),
    .control_sequence(control_tx_sequence),
    .control_taken(control_tx_taken),
    .lane_available(lane_available),
    .link_epoch(link_epoch),
    .hold_write_valid(hold_write_valid),
    .hold_write_data(hold_write_data),
    .hold_read_request(hold_read_request),
    .hold_read_valid(hold_read_valid),
    .hold_read_data(hold_read_data),
    .hold_occupancy(hold_occupancy),
    .fifo_write(tx_fifo_write),
    .fifo_write_data(tx_fifo_write_data),
    .fifo_write_epoch(tx_fifo_write_epoch),
    .fifo_count(tx_fifo_count),
    .fifo_released(tx_fifo_released),
    .fifo_released_data(tx_fifo_released_data),
    .host_tx_credit(host_tx_credit),
    .data_written(data_written),
    .path_empty(path_empty),
    .link_up(core_link_up),
    .link_released(core_link_released),
    .read_held_n(tx_read_held_n)
  );

  // the transmit FIFO's read pointer is held at its start while the merge stage's link reset, carried
  // into the phy_clk domain, is low, so it moves only once the write side is in reset
  lpm_sync u_tx_read_hold_sync (
    .clk(phy_clk),
    .rst_n(1'b1),
    .async_in(core_link_released),
    .sync_out(tx_read_held_n)
  );

  lpm_async_fifo #(
    .WIDTH(FLIT_BITS + EPOCH_BITS)
  ) u_tx_fifo (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_rst_n(core_link_up),
    .write_enable(tx_fifo_write),
    .write_data({tx_fifo_write_epoch, tx_fifo_write_data}),
    .write_count(tx_fifo_count),
    .released(tx_fifo_released),
    .released_data({tx_fifo_released_epoch, tx_fifo_released_data}),
    .read_clk(phy_clk),
    .read_rst_n(phy_link_reset_n),
    .read_pointer_rst_n(tx_read_held_n),
    .read_valid(tx_fifo_valid),
    .read_data({tx_fifo_epoch, tx_fifo_data}),
    .read_enable(tx_fifo_read)
  );

  lpm_lane_tx u_lane_tx (
    .clk(phy_clk),
    .rst_n(phy_reset_n),
    .link_rst_n(phy_link_reset_n),
    .fifo_valid(tx_fifo_valid),
    .fifo_data(tx_fifo_data),
    .fifo_epoch(tx_fifo_epoch),
    .fifo_read(tx_fifo_read),
    .link_epoch(phy_link_epoch),
    .lanes_up(lanes_up),
    .lane_pd_req(lane_pd_req),
    .closing(closing),
    .marker_sent(marker_sent),
    .lane_tx_data(lane_tx_data),
    .lane_tx_valid(lane_tx_valid)
  );

  // receive path
  lpm_lane_rx u_lane_rx (
    .clk(phy_clk),
    .rst_n(phy_reset_n),
    .lane_rx_data(lane_rx_data),
    .lane_rx_valid(lane_rx_valid),
    .lane_relock_done(lane_relock_done),
    .lanes_up(lanes_up),
    .flit_valid(rx_flit_valid),
    .flit(rx_flit)
  );

  lpm_async_fifo u_rx_fifo (
    .scan_en(scan_en),
    .write_clk(phy_clk),
    .write_rst_n(phy_link_reset_n),
    .write_enable(rx_flit_valid),
    .write_data(rx_flit),
    .write_count(),
    .released(),
    .released_data(),
    .read_clk(core_clk),
    .read_rst_n(core_link_reset_n),
    .read_pointer_rst_n(core_link_reset_n),
    .read_valid(rx_fifo_valid),
    .read_data(rx_fifo_data),
    .read_enable(1'b1)
  );

  lpm_crc_check u_crc_check (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .flit_valid(rx_fifo_valid),
    .flit(rx_fifo_data),
    .checked_valid(checked_valid),
    .checked_flit(checked_flit),
    .crc_syndrome(crc_syndrome)
  );

  lpm_rx_filter u_rx_filter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .checked_valid(checked_valid),
    .checked_flit(checked_flit),
    .crc_syndrome(crc_syndrome),
    .host_rx_valid(host_rx_valid),
    .host_rx_data(host_rx_data),
    .host_rx_crc_err(host_rx_crc_err),
    .data_received(data_received),
    .control_valid(control_rx_valid),
    .control_opcode(control_rx_opcode),
    .control_mask(control_rx_mask),
    .control_sequence(control_rx_sequence)
  );

  // lane power
  lpm_power_ctrl u_power_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .link_rst_n(core_link_up),
    .sequence_rst_n(core_phy_reset_n),
    .phy_clk(phy_clk),
    .phy_link_rst_n(phy_link_reset_n),
    .scan_en(scan_en),
    .power_enable(power_enable),
    .threshold(threshold),
    .break_even(break_even),
    .watermark(watermark),
    .timeout(timeout),
    .host_tx_valid(host_tx_valid),
    .host_wake_hint(host_wake_hint),
    .hold_occupancy(hold_occupancy),
    .path_empty(path_empty),
    .data_written(data_written),
    .data_received(data_received),
    .control_rx_valid(control_rx_valid),
    .control_rx_opcode(control_rx_opcode),
    .control_rx_mask(control_rx_mask),
    .control_rx_sequence(control_rx_sequence),
    .control_tx_valid(control_tx_valid),
    .control_tx_hold(control_tx_hold),
    .control_tx_opcode(control_tx_opcode),
    .control_tx_mask(control_tx_mask),
    .control_tx_sequence(control_tx_sequence),
    .control_tx_taken(control_tx_taken),
    .lane_available(lane_available),
    .closing(closing),
    .marker_sent(marker_sent),
    .lanes_up(lanes_up),
    .phy_link_epoch(phy_link_epoch),
    .link_epoch(link_epoch),
    .lane_pd_req(lane_pd_req),
    .port_state(host_port_state)
  );

  // scan
  assign scan_out = '0;

endmodule
