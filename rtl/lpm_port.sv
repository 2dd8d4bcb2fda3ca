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

endmodule
