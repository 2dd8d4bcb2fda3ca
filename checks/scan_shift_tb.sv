`timescale 1ns/1ps

module scan_shift_tb;

  import lpm_pkg::*;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

`ifdef SCAN_TOP
  brezno_lpm dut (
    .core_clk         (1'b0),
    .core_rst_n       (1'b1),
    .phy_clk_0        (1'b0),
    .phy_clk_1        (1'b0),
    .phy_clk_2        (1'b0),
    .phy_clk_3        (1'b0),
    .phy_clk_4        (1'b0),
    .phy_clk_5        (1'b0),
    .phy_rst_n_0      (1'b1),
    .phy_rst_n_1      (1'b1),
    .phy_rst_n_2      (1'b1),
    .phy_rst_n_3      (1'b1),
    .phy_rst_n_4      (1'b1),
    .phy_rst_n_5      (1'b1),
    .sw_tx_valid      ('0),
    .sw_tx_data       ('0),
    .sw_tx_ready      (),
    .sw_rx_valid      (),
    .sw_rx_data       (),
    .sw_rx_crc_err    (),
    .sw_wake_hint     ('0),
    .sw_port_state    (),
    .lane_tx_data     (),
    .lane_tx_valid    (),
    .lane_rx_data     ('0),
    .lane_rx_valid    ('0),
    .lane_pd_req      (),
    .lane_relock_done ('0),
    .scan_clk         (clk),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  // the top's clock muxes give both of the partition's clock pins scan_clk
  lpm_port dut (
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .phy_clk          (clk),
    .phy_rst_n        (1'b1),
    .host_tx_valid    (1'b0),
    .host_tx_data     ('0),
    .host_tx_credit   (),
    .host_rx_valid    (),
    .host_rx_data     (),
    .host_rx_crc_err  (),
    .host_wake_hint   (1'b0),
    .host_port_state  (),
    .host_cfg_valid   (1'b0),
    .host_cfg_addr    ('0),
    .host_cfg_data    ('0),
    .lane_tx_data     (),
    .lane_tx_valid    (),
    .lane_rx_data     ('0),
    .lane_rx_valid    ('0),
    .lane_pd_req      (),
    .lane_relock_done ('0),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  logic [PATTERN_BITS-1:0] pattern [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int longest;
  int seed;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // after n edges a chain of length L shows pattern bit n - L
    for (int edges = 0; edges < PATTERN_BITS + longest; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int shown;
        shown = edges - CHAIN_LENGTH[chain];
        if (shown >= 0 && shown < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][shown] ^ CHAIN_INVERTED[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = shown;
            end
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = edges < PATTERN_BITS ? pattern[chain][edges] : $urandom_range(1, 0);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (mismatches[chain] == 0) begin
          $display("chain %0d: %0d flops, %s, %0d bits pass", chain, CHAIN_LENGTH[chain],
                   CHAIN_INVERTED[chain] ? "inverting" : "not inverting", PATTERN_BITS);
        end else begin
          $display("chain %0d: %0d flops, %s, FAIL: %0d of %0d bits wrong, the first at bit %0d", chain,
                   CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverting" : "not inverting",
                   mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN PASS: %0d chains, %0d bits each", CHAIN_COUNT, PATTERN_BITS);
      end else begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      end
    end
    $finish;
  end

endmodule
