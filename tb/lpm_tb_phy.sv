`timescale 1ns/1ps

module lpm_tb_phy
  import lpm_pkg::*;
  import lpm_tb_pkg::*;
(
  input  logic                        phy_clk,
  input  int                          port,
  input  logic                        dut_reset_n,
  input  logic [LANES-1:0]            dut_pd_req,
  input  logic [LANES-1:0]            peer_pd_req,
  output logic [LANES-1:0]            relock_done,
  input  logic [LANES-1:0]            dut_tx_valid,
  input  logic [LANES*WORD_BITS-1:0]  dut_tx_data,
  output logic [LANES-1:0]            peer_rx_valid,
  output logic [LANES*WORD_BITS-1:0]  peer_rx_data,
  input  logic [LANES-1:0]            peer_tx_valid,
  input  logic [LANES*WORD_BITS-1:0]  peer_tx_data,
  output logic [LANES-1:0]            dut_rx_valid,
  output logic [LANES*WORD_BITS-1:0]  dut_rx_data
);

  logic [LANES-1:0] south_valid [PHY_DELAY_CYCLES];
  logic [LANES*WORD_BITS-1:0] south_data [PHY_DELAY_CYCLES];
  logic [LANES-1:0] north_valid [PHY_DELAY_CYCLES];
  logic [LANES*WORD_BITS-1:0] north_data [PHY_DELAY_CYCLES];
  logic [LANES-1:0] up;
  int countdown [LANES];
  bit link_reset;
  logic [LANES-1:0] either_awake;

  initial begin
    up = '0;
    for (int stage = 0; stage < PHY_DELAY_CYCLES; stage++) begin
      south_valid[stage] = '0;
      north_valid[stage] = '0;
      south_data[stage] = '0;
      north_data[stage] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      countdown[lane] = -1;
    end
    relock_done = '0;
    peer_rx_valid = '0;
    peer_rx_data = '0;
    dut_rx_valid = '0;
    dut_rx_data = '0;
  end

  // a pd_req that is not yet known counts as high, so that nothing relocks from it
  assign either_awake = (~dut_pd_req) | (~peer_pd_req);

  always @(posedge phy_clk) begin
    link_reset = (dut_reset_n !== 1'b1) || !peer_reset_n[port];

    // lane state
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_reset) begin
        up[lane] = 1'b0;
        countdown[lane] = -1;
      end else if (up[lane]) begin
        if (dut_pd_req[lane] === 1'b1 && peer_pd_req[lane] === 1'b1) begin
          up[lane] = 1'b0;
          countdown[lane] = -1;
        end
      end else if (either_awake[lane] === 1'b1) begin
        if (countdown[lane] < 0) begin
          countdown[lane] = relock_cycles[port] + random_source.below(8);
        end else if (countdown[lane] > 0) begin
          countdown[lane]--;
        end else if (!lane_stuck[port][lane]) begin
          up[lane] = 1'b1;
          countdown[lane] = -1;
        end
      end else begin
        countdown[lane] = -1;
      end
    end

    // words move one stage a cycle and are lost on a lane that is not up
    for (int stage = PHY_DELAY_CYCLES - 1; stage > 0; stage--) begin
      south_valid[stage] = south_valid[stage-1] & up;
      south_data[stage] = south_data[stage-1];
      north_valid[stage] = north_valid[stage-1] & up;
      north_data[stage] = north_data[stage-1];
    end
    south_valid[0] = $isunknown(dut_tx_valid) ? '0 : (dut_tx_valid & up & {LANES{!link_reset}});
    south_data[0] = dut_tx_data;
    north_valid[0] = peer_tx_valid & up;
    north_data[0] = peer_tx_data;

    relock_done <= up;
    peer_rx_valid <= south_valid[PHY_DELAY_CYCLES-1] & up;
    peer_rx_data <= south_data[PHY_DELAY_CYCLES-1];
    dut_rx_valid <= north_valid[PHY_DELAY_CYCLES-1] & up;
    dut_rx_data <= north_data[PHY_DELAY_CYCLES-1];
  end

endmodule
