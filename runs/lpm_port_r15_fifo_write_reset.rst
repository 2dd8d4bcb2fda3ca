lpm_port r15: the transmit FIFO's write side reset with the merge stage
=======================================================================

Run r14's mend of the link reset synchronized it through two flops before the merge stage took its
decisions from it, but the transmit FIFO's write side was still reset by the link reset itself, two
or three ``core_clk`` edges earlier. In those edges the write count read empty, and the merge stage
moved data flits from the hold buffer and from ``host_tx`` into entries whose write pointer was held
in reset. The flush returned their credits, so a phy reset lost flits beyond the FIFO's eight and
the one in the transmitter without a sign. The merge stage's synchronized link reset now also resets
the FIFO's write side and the power controller's link state (commit 12ee96e). *Interface* states
that a port's core domain takes a phy reset two or three edges late.

The bench phase ``phy_reset_drain`` fails on the RTL before the mend (7 of 24 resets at one lane
lose ten flits that had not left ``lane_tx`` whole) and passes after it (at most nine). The reset
logic check passes on the mended RTL.

The first layout of the mended RTL, built from commit 37eb858, failed sign-off's slack check on
shift-mode hold at the fast corner: 33 of 537 endpoints, the worst ``lane_pd_req[3]`` at -4.0 ps.
Every one is a lane output, launched from ``phy_clk``'s tree and held against the mean clock arrival
of all registers, which lies on ``core_clk``'s longer tree. The layout's repair aims at 10 ps and
read these paths above it. The layout now reads its shift constraints through
``constraints/lpm_port.shift_layout.sdc``, which gives the lane outputs a minimum output delay of
-20 ps (commit 7824945). Sign-off reads ``constraints/lpm_port.shift.sdc`` unchanged.

The layout was built from scratch from commit 7824945 in a clone with an empty build folder, in
2 minutes 5 seconds on four threads (DEF md5 59943a44). A build from the working tree before the
commit gave the same DEF.

.. figure:: lpm_port_r15_routed.png

   The routed partition, run r15.

Whole sign-off
--------------

From a clean export of commit 7824945, on six jobs, with ``--record``, in 2 hours 16 minutes, most
of it the simulator builds of the bench, gate-level simulation and mutants, one or two at a time:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 5266 s
   PASS  bench        16 of 16 items passed, 5476 s
   PASS  ir           2 of 2 items passed, 5664 s
   PASS  coverage     3 of 3 items passed, 5666 s
   PASS  sdc          21 of 21 items passed, 5834 s
   PASS  drc          3 of 3 items passed, 7485 s
   PASS  gatesim      24 of 24 items passed, 7579 s
   PASS  mutants      2 of 2 items passed, 8142 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - synthesized cells (sign-off's size check)
     - 19,076
     - 19,038
   * - setup, func, slow
     - +21.0 ps
     - +17.4 ps
   * - hold, worst mode and corner
     - +7.8 ps
     - +4.4 ps
   * - static drop, worse rail
     - 0.41%
     - 0.34%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 100%, 99.4%
     - 100%, 99.4%
   * - power (sign-off's power check)
     - 43.808 mW
     - 44.168 mW

A new survivor among the control mutants holds the link reset high in the reset of the power
controller's ``release_delay``, so that the port state would leave reset without its two-cycle
delay after a link reset. No run looks at the port state in those cycles, and no test was written
for it.

Own checks
----------

``make lpm_port-figures`` on this run's sign-off output:

.. code-block:: text

   utilization lpm_port 0.5643, target 0.56 +- 0.01
   insertion lpm_port core_clk 301.4 ps mean, 296.0 to 328.4 ps over 3900 sinks, at most 400
   skew lpm_port core_clk 32.4 ps, at most 45.5
   correlation lpm_port 200 paths, global route against extraction +0.99% on average,
     worst +5.11% (88.6 against 84.3 ps) from u_power_ctrl.u_pd_sync.stage2[0]$_DFF_P_/QN
     to lane_pd_req[0], 1 beyond 5%
   layer_rc lpm_port M6 capacitance flow 0.1509 fit 0.1467 fF/um, ratio 1.029 over 20696 um, within 0.05
   FAIL: M1: 0.0 um of signal wire in lpm_port, under the 100 um needed for a fit
   stage lpm_port cts: the routed design's 200 worst endpoints lost 4.4 ps on average,
     at most 54.7 ps at u_crc_gen.flit[215]$_DFF_P_/D, margin 10
   stage lpm_port global_route: ... at most 2.3 ps at lane_tx_data[169], margin 10

Every fitted layer, M2 to M6, is within 3.3%. One of the 200 paths is beyond 5% where r14 had
none, a synchronizer stage straight to ``lane_pd_req[0]``, whose change was not traced.

The stage check misses after the tree stage. On r15 the routed design lost 54.7 ps at
``u_crc_gen.flit[215]`` against 10 ps (58.8 ps on the flow's extraction), an input path from ``host_tx_data[183]`` that the tree stage
timed at 80.5 ps and the routed design at 21.6 ps (both on the flow's extraction). The tree stage's
hold repair put two delay cells on it. Global route's hold repair, which works in func and shift on
its own estimate, adds two more (28.9 and 37.9 ps), and the routed design keeps them. Under global
route's estimate the port budget's reference arrival lies 14.2 ps and the register's clock 15.1 ps
later than at the tree stage. Why hold misses there under that estimate and not the tree stage's was
not traced. Three trials on the mended RTL gave the tree stage a 20 ps hold margin, gave it a 30 ps
setup margin, or gave global route a hold margin of 0, and lost 69.8 to 86.7 ps at one endpoint, so
none was kept. The miss stands in signoff/pending as ``lpm_port_stage_margin``.

Until commit 37eb858 the stage check kept the first path that timing returned for each endpoint, one
from each path group, and not the least slack. On r14 rebuilt it changed nothing at the partition's
worst endpoint, ``u_crc_gen.flit[7]``.
