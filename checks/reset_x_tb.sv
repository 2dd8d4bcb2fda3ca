`timescale 1ns/1ps

module reset_x_tb;

  import lpm_pkg::*;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_PHY_CYCLES = 8;
  localparam int LOCK_PHY_CYCLES = 20;
  localparam int CHECK_CORE_CYCLES = 500;

`ifdef RESET_TOP
  localparam int LINKS = PORTS;
`else
  localparam int LINKS = 1;
`endif
  localparam real PHY_PERIOD_NS [PORTS] = '{1.000, 1.001, 0.999, 1.001, 0.999, 1.002};

  logic core_clk = 1'b0;
  logic [LINKS-1:0] phy_clk = '0;
  logic core_rst_n = 1'b0;
  logic [LINKS-1:0] phy_rst_n = '0;
  logic [LINKS*LANES-1:0] lane_relock_done = '0;

  // control outputs by clock domain
  // the payload buses matter only with their valid, and scan_out only in test, so neither is checked
  logic [LINKS-1:0] rx_valid;
  logic [LINKS-1:0] rx_crc_err;
  logic [LINKS*2-1:0] port_state;
  logic [LINKS-1:0] tx_flow;
  logic [LINKS*LANES-1:0] lane_tx_valid;
  logic [LINKS*LANES-1:0] lane_pd_req;

`ifdef RESET_TOP
  brezno_lpm dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk_0        (phy_clk[0]),
    .phy_clk_1        (phy_clk[1]),
    .phy_clk_2        (phy_clk[2]),
    .phy_clk_3        (phy_clk[3]),
    .phy_clk_4        (phy_clk[4]),
    .phy_clk_5        (phy_clk[5]),
    .phy_rst_n_0      (phy_rst_n[0]),
    .phy_rst_n_1      (phy_rst_n[1]),
    .phy_rst_n_2      (phy_rst_n[2]),
    .phy_rst_n_3      (phy_rst_n[3]),
    .phy_rst_n_4      (phy_rst_n[4]),
    .phy_rst_n_5      (phy_rst_n[5]),
    .sw_tx_valid      ('0),
    .sw_tx_data       ('0),
    .sw_tx_ready      (tx_flow),
    .sw_rx_valid      (rx_valid),
    .sw_rx_data       (),
    .sw_rx_crc_err    (rx_crc_err),
    .sw_wake_hint     ('0),
    .sw_port_state    (port_state),
    .lane_tx_data     (),
    .lane_tx_valid    (lane_tx_valid),
    .lane_rx_data     ('0),
    .lane_rx_valid    ('0),
    .lane_pd_req      (lane_pd_req),
    .lane_relock_done (lane_relock_done),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );
  localparam string FLOW_NAME = "sw_tx_ready";
  localparam string PREFIX = "sw";
`else
  lpm_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .phy_clk          (phy_clk[0]),
    .phy_rst_n        (phy_rst_n[0]),
    .host_tx_valid    (1'b0),
    .host_tx_data     ('0),
    .host_tx_credit   (tx_flow),
    .host_rx_valid    (rx_valid),
    .host_rx_data     (),
    .host_rx_crc_err  (rx_crc_err),
    .host_wake_hint   (1'b0),
    .host_port_state  (port_state),
    .host_cfg_valid   (1'b0),
    .host_cfg_addr    ('0),
    .host_cfg_data    ('0),
    .lane_tx_data     (),
    .lane_tx_valid    (lane_tx_valid),
    .lane_rx_data     ('0),
    .lane_rx_valid    ('0),
    .lane_pd_req      (lane_pd_req),
    .lane_relock_done (lane_relock_done),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );
  localparam string FLOW_NAME = "host_tx_credit";
  localparam string PREFIX = "host";
`endif

  // clocks, each phy_clk at its own phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  for (genvar link = 0; link < LINKS; link++) begin : g_phy
    initial begin
      #(0.13 * (link + 1));
      forever #(PHY_PERIOD_NS[link] / 2.0) phy_clk[link] = ~phy_clk[link];
    end
  end

  // unknown cycles of each control output after the reset sequence
  bit checking = 1'b0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void note_unknown(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (!unknown.exists(name)) begin
          unknown[name] = 0;
          first_unknown[name] = $realtime;
        end
        unknown[name]++;
        return;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      note_unknown(FLOW_NAME, 64'(tx_flow), LINKS);
      note_unknown({PREFIX, "_rx_valid"}, 64'(rx_valid), LINKS);
      note_unknown({PREFIX, "_rx_crc_err"}, 64'(rx_crc_err), LINKS);
      note_unknown({PREFIX, "_port_state"}, 64'(port_state), 2 * LINKS);
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_lane_check
    always @(negedge phy_clk[link]) begin
      if (checking) begin
        note_unknown($sformatf("lane_tx_valid of port %0d", link), 64'(lane_tx_valid[link*LANES +: LANES]), LANES);
        note_unknown($sformatf("lane_pd_req of port %0d", link), 64'(lane_pd_req[link*LANES +: LANES]), LANES);
      end
    end
  end

  // resets from time 0, released mid-cycle, core first
  initial begin
    string snapshot;
    int failed;
    $timeformat(-9, 1, " ns", 0);
    #(RESET_PHY_CYCLES * 1.002 + 0.3);
    core_rst_n = 1'b1;
    #(1.5);
    phy_rst_n = '1;
    checking = 1'b1;

    // the lanes lock once the PHYs are out of reset
    #(LOCK_PHY_CYCLES * 1.002);
    lane_relock_done = '1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    failed = 0;
    foreach (unknown[name]) begin
      $display("unknown: %s in %0d cycles, the first at %0t", name, unknown[name], first_unknown[name]);
      failed++;
    end
    if ($value$plusargs("snapshot=%s", snapshot)) begin
      $dumpfile(snapshot);
      $dumpvars(0, dut);
      #(0.001);
    end
    if (failed == 0) begin
      $display("RESET PASS: every control output known for %0d core cycles after reset", CHECK_CORE_CYCLES);
    end else begin
      $error("RESET FAIL: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
