lpm_port r06: first route
=========================

The first run past placement, on the partition RTL of commit 8f4a443 and the
flow of commit a74bfb9: both clock trees with a skew bound of 25 ps, the four
SRAM clock pins hung on leaves of the ``core_clk`` register tree, port budgets
taken again from the tree, hold repaired at the fast corner with the delay
cells, then global and detailed route, filler cells, the final report, the GDS
and the views. From the floorplan to the views the flow took 2.5 minutes on four
threads, and the whole sign-off 32 minutes (4 GB).

Before this run a trial with the SRAMs of each column abutted left two M4
spacing violations beside the lower macro's top edge, on the wires to the
upper macro's lowest pin (``rd_out[0]``). The macros of a column now stand on
the 2.16 um grid, 0.24 um apart, and detailed route ends clean.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - tree latency at the slow corner
     - ``core_clk`` 287 to 292 ps, ``phy_clk`` 228 to 232 ps
     - ``4_1_cts.log``, CTS-0901
   * - hold cells after the tree
     - 4,245 (4,163 delay cells), most on the scan links
     - ``4_1_cts.log``, RSZ-0032
   * - global route
     - one gcell edge over the adjusted capacity by one track, with free tracks
     - ``5_1_grt.log``, GRT-9010
   * - router violations
     - 0
     - ``5_2_route.log``, DRT-0199
   * - slack in the final report
     - setup +31.7 ps, hold +3.8 ps, TNS 0
     - ``6_report.log``
   * - cells and area
     - 28,268 placed with fill, 4,772 um2 of standard cells, 60.6% utilized
     - sign-off figures
   * - sign-off setup and hold
     - setup +32.9 ps (func, SS), hold -2.5 ps (shift, FF)
     - sign-off figures

Sign-off failed seven checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": host_cfg_data[20], ...
   FAIL  crossings    fail unlisted/func: 41046 crossings with no [[crossing]] entry
   FAIL  slack        fail removal/shift/FF: -0.002456 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESETN
                      fail hold/shift/FF: -0.000634 ns (at least 0), scan_in[4] to u_tx_fifo.g_entry[7].word[14]$_DFF_P_/SI
   FAIL  ir           fail drop/VDD: 0.786 % (at most 0.5), 5.5 mV at clkbuf_leaf_75_core_clk (30.942, 172.53)
   FAIL  drc          fail rule/V1.S.3: 43 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  gatesim      fail synth/test=workload: %Error: lpm_arbiter.sv:352: Assertion failed in lpm_tb.dut.u_arbiter.g_lookup[3]
   ERROR record       runs/signoff.csv has no row for lpm_port

Diagnosis and fixes, all in the next run:

- The flow repaired hold in func only, where the resets have no hold check
  and the scan inputs count from the mean ``core_clk`` arrival. In shift the
  tester's pins count from the mean of both trees under ``scan_clk``, about
  25 ps earlier at the ``core_clk`` registers. The shift constraints now stand
  beside func as a second mode when hold is repaired after the tree and at
  global route.
- Three chains ended on a synchronizer's first stage
  (``u_tx_fifo.u_write_sync.stage1[0]`` and ``[2]``,
  ``u_lane_tx.u_closing_sync.stage1[1]``), which failed two crossings as
  synchronizers. The stitch did test for that, but the database keeps the
  brackets of a bus index escaped, and the pattern missed them. The routed
  check now tests each chain's last flop.
- The crossings were never listed. The configuration now names the reset
  synchronizers, the pointer and flag synchronizers and the FIFO words. The
  raw ``core_rst_n`` also meets the synchronous resets, because synthesis
  built each scan bypass mux with a consensus term (``OA222``) that case
  analysis cannot cut, so that entry is taken on its reason.
- ``host_cfg_data[31:20]`` is unread by design, since the widest register has
  20 bits. It is listed under ``[[allow]]``.
- The grid stepped from the M1 rails straight to the M5 straps. Each stack
  left its V1 on a short M2 pad, which broke V1.S.3 against the router's vias,
  and the rails carried the clock buffers' current 2.7 um to a stack. The grid
  now has M2 rails over the M1 rails and reaches them from M2, as the kit's
  own grid does. The flow's drop analysis fell from 2.51% to 1.11%.
- The gate-level bench stops at time 0 in the top's arbiter, whose invariant
  assertions fire while its registers hold their random start values. That
  RTL belongs to the top and stays open in ``signoff/pending``.

.. image:: lpm_port_r06_routed.png
