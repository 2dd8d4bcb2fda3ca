`timescale 1ns/1ps

// The bench with the order of one phy reset's two crossings into a port's core domain forced. The
// core-side link reset reaches the merge stage's two-flop synchronizer one core_clk edge later than it
// does in a zero-delay run, as a late resolution of that synchronizer or a slow path gives it on
// silicon, while the transmit FIFO's read side takes the same reset at its own next phy_clk edge.
// Every check of the bench runs, and one more: a port returns no credit for a flit that the top did
// not give it, and never holds more than the hold buffer's 512. It reads names inside the block, so
// it runs on the RTL only and stays out of sign-off's bench list.
module lpm_tb_link_order;

  import lpm_pkg::*;
  import lpm_tb_pkg::*;

  lpm_tb bench ();

  logic [PORTS-1:0] late_link_reset_n;
  int outstanding [PORTS];
  int core_run_edges;

  // one register of delay on each port's core-side link reset before the merge stage samples it
  always @(posedge bench.core_clk) begin
    late_link_reset_n[0] <= bench.dut.u_port0.core_link_reset_n;
    late_link_reset_n[1] <= bench.dut.u_port1.core_link_reset_n;
    late_link_reset_n[2] <= bench.dut.u_port2.core_link_reset_n;
    late_link_reset_n[3] <= bench.dut.u_port3.core_link_reset_n;
    late_link_reset_n[4] <= bench.dut.u_port4.core_link_reset_n;
    late_link_reset_n[5] <= bench.dut.u_port5.core_link_reset_n;
  end

  initial begin
    link_sync_late_edges = 1;
    force bench.dut.u_port0.u_tx_merge.u_link_sync.async_in = late_link_reset_n[0];
    force bench.dut.u_port1.u_tx_merge.u_link_sync.async_in = late_link_reset_n[1];
    force bench.dut.u_port2.u_tx_merge.u_link_sync.async_in = late_link_reset_n[2];
    force bench.dut.u_port3.u_tx_merge.u_link_sync.async_in = late_link_reset_n[3];
    force bench.dut.u_port4.u_tx_merge.u_link_sync.async_in = late_link_reset_n[4];
    force bench.dut.u_port5.u_tx_merge.u_link_sync.async_in = late_link_reset_n[5];
  end

  // credit conservation at each port: flits given on host_tx less credits returned on host_tx_credit;
  // a core reset restarts both counts, so the check starts four edges after its release
  always @(posedge bench.core_clk) begin
    if (!bench.core_rst_n) begin
      core_run_edges <= 0;
      for (int port = 0; port < PORTS; port++) begin
        outstanding[port] <= 0;
      end
    end else begin
      if (core_run_edges < 4) begin
        core_run_edges <= core_run_edges + 1;
      end
      for (int port = 0; port < PORTS; port++) begin
        automatic int next = outstanding[port] + int'(bench.dut.host_tx_valid[port])
                             - int'(bench.dut.host_tx_credit[port]);
        if (core_run_edges < 4) begin
          next = 0;
        end else if (next < 0) begin
          fail($sformatf("port %0d: credit returned for a flit that the top did not give", port));
          next = 0;
        end else if (next > HOLD_FLITS) begin
          fail($sformatf("port %0d: %0d flits outstanding, more than the hold buffer's %0d", port, next,
                         HOLD_FLITS));
        end
        outstanding[port] <= next;
      end
    end
  end

endmodule
