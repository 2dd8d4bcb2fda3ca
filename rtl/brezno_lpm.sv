module brezno_lpm
  import lpm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic                               phy_clk_0,
  input  logic                               phy_clk_1,
  input  logic                               phy_clk_2,
  input  logic                               phy_clk_3,
  input  logic                               phy_clk_4,
  input  logic                               phy_clk_5,
  input  logic                               phy_rst_n_0,
  input  logic                               phy_rst_n_1,
  input  logic                               phy_rst_n_2,
  input  logic                               phy_rst_n_3,
  input  logic                               phy_rst_n_4,
  input  logic                               phy_rst_n_5,

  // switch core, north
  input  logic [PORTS-1:0]                   sw_tx_valid,
  input  logic [PORTS*FLIT_BITS-1:0]         sw_tx_data,
  output logic [PORTS-1:0]                   sw_tx_ready,
  output logic [PORTS-1:0]                   sw_rx_valid,
  output logic [PORTS*FLIT_BITS-1:0]         sw_rx_data,
  output logic [PORTS-1:0]                   sw_rx_crc_err,
  input  logic [PORTS-1:0]                   sw_wake_hint,
  output logic [PORTS*2-1:0]                 sw_port_state,

  // PHYs, south
  output logic [PORTS*LANES*WORD_BITS-1:0]   lane_tx_data,
  output logic [PORTS*LANES-1:0]             lane_tx_valid,
  input  logic [PORTS*LANES*WORD_BITS-1:0]   lane_rx_data,
  input  logic [PORTS*LANES-1:0]             lane_rx_valid,
  output logic [PORTS*LANES-1:0]             lane_pd_req,
  input  logic [PORTS*LANES-1:0]             lane_relock_done,

  // test
  input  logic                               scan_clk,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0]         scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]         scan_out
);

endmodule
