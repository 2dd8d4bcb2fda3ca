lpm_port r16: the transmit FIFO's read-pointer hold, and the tree stage's hold repair in full
==========================================================================================

Run r15 reset the transmit FIFO's write side with the merge stage's synchronized link reset, two or
three ``core_clk`` edges after ``phy_rst_n`` falls, while the read side still reset its Gray pointer
at its next ``phy_clk`` edge. The write side's read-pointer synchronizer carried that return back,
and which arrived first rested on two paths from ``phy_rst_n`` that only their own 909 ps bounds
limit. Where the pointer came first, the merge stage counted a data release while its link was still
up, returned a credit for a flit that was never given and could write into a full FIFO. The read side
now stops reading at once but holds its pointer at the start only while the merge stage's link
reset, carried into ``phy_clk``, is low, and the merge stage brings its link up only once it has seen
that hold (commit edbf73f). The bench top ``lpm_tb_link_order`` forces the merge stage's synchronizer
one edge late: on the RTL before the mend ``phy_reset`` and ``phy_reset_credits`` return a credit for
a flit never given and ``phy_reset_drain`` writes into a full FIFO, and after it all four runs pass.

The layout of that RTL on r15's flow (commit 52bd46e, a trial) lost 28.2 ps after the tree stage at
``lane_tx_data[78]`` and failed sign-off's shift hold at the fast corner by 1.2 ps at
``lane_pd_req[0]``. Four causes were found and mended in the flow (commit a1f176d):

* The tree stage's hold repair stopped at its default buffer cap (RSZ-0508) with hold still at
  -58 ps, so global route put in 1,321 more delay cells after the tree stage had timed setup. It now
  may use up to 40% buffers, as the top's does.
* That repair kept 10 ps of setup in hand where global route's keeps none, so global route padded
  lane outputs that the tree stage had left. It now repairs down to no setup slack.
* On the platform's average wire long port wires read slower at the tree stage than at global route,
  and hold at host inputs fell by up to 10.8 ps between the two. Signal wires are now estimated on
  the M3 and M4 average at both stages (5.4 ps).
* The shift scenes had no wire estimate when their constraints were read, so each budget's reference
  register, taken nearest the mean clock arrival, was one 10 to 19 ps later than sign-off's. Wires are
  now estimated before each set of constraints is read. One BUFx8 at ``phy_clk``'s root moves the lane
  outputs' launch 17 ps later, without which sign-off read shift hold at the fast corner up to 4.1 ps
  short at up to 42 lane outputs.

Route correlation then read +7.22% at ``lane_pd_req[2]``, whose synchronizer stage sat 68 um from its
pin and drove a lone M5 wire, which extraction reads at 0.138 fF/um against the fitted average of
0.177. After placement repair each ``lane_pd_req`` chain is now placed beside its pin (commit
692b677). The stage check now times every stage from sign-off's own reference registers at
sign-off's worst endpoints (commit 5f1841d). Before, each session chose its own reference, and in the
router the credit for the clock path that the reference shares with the launching register changed
from session to session: ``lane_tx_data[130]`` read 21.2 ps lost after global route, 1.1 ps with
sign-off's register.

The layout was built from commit 692b677 in two build folders, with the same DEF (md5 28754b25).

.. figure:: lpm_port_r16_routed.png

   The routed partition, run r16.

Whole sign-off
--------------

From a clean clone of commit 692b677, on six jobs, with ``--record``, in 2 hours 5 minutes, beside a
sign-off run of the top's layout checks and a CI run:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 122 s
   PASS  crossings    7 of 7 items passed, 193 s
   PASS  sdc          21 of 21 items passed, 566 s
   PASS  equiv        6 of 6 items passed, 2953 s
   PASS  coverage     3 of 3 items passed, 5330 s
   PASS  bench        16 of 16 items passed, 5380 s
   PASS  drc          3 of 3 items passed, 7203 s
   PASS  gatesim      24 of 24 items passed, 7242 s
   PASS  mutants      2 of 2 items passed, 7526 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.9 ps and hold +8.4 ps, static drop 0.37% and 0.35%, power 44.09 mW, 19,116 synthesized
cells, lines 100% and branches 99.4%. Mutants: 26 of 30 caught over all modules (two more proved
equivalent) and 19 of 20 in control logic; among the survivors are ``core_rst_n`` stuck at 1 in the
partition's link reset, and ``data_queued == '0`` stuck at 1 in ``path_empty``.

Own checks
----------

``make lpm_port-figures`` on a sign-off run of the slack and electrical checks of this layout (45 of
45 and 13 of 13 items, setup +19.9 ps, hold +8.4 ps):

.. code-block:: text

   utilization lpm_port 0.5660, target 0.56 +- 0.01
   insertion lpm_port core_clk 301.9 ps mean, 295.5 to 322.3 ps over 3904 sinks, at most 400
   skew lpm_port core_clk 26.7 ps, at most 45.5
   insertion lpm_port phy_clk 244.8 ps mean; skew 8.7 ps, at most 50.0
   correlation lpm_port 200 paths, global route against extraction +0.70% on average,
     worst +2.16% (90.0 against 88.1 ps) from u_lane_tx.lane_tx_data[49]$_DFF_P_/QN, 0 beyond 5%
   FAIL: M1: 0.0 um of signal wire in lpm_port, under the 100 um needed for a fit
   stage lpm_port cts: the routed design's 200 worst endpoints lost -2.6 ps on average,
     at most 15.3 ps at u_crc_gen.flit[21]$_DFF_P_/D, margin 10
   FAIL: lpm_port cts: 15.3 ps lost by the routed design at u_crc_gen.flit[21]$_DFF_P_/D
   stage lpm_port global_route: ... at most 0.4 ps at lane_tx_data[244], margin 10

The tree stage still misses its margin, by 5.3 ps, on an input path from ``host_tx_data[136]``.
Global route's hold repair put a BUFx2 (``hold22855``, 28.1 ps) on it after the tree stage had timed
it at 35.9 ps, and global route at 10.5 ps. The flow's own sessions still choose the host budgets'
reference register each for itself, which is the likely reason why global route reads hold short
there where the tree stage read it met. That was not shown, and the flow cannot take sign-off's
choice before sign-off has run.

The slow view gives ``host_rx_data[127]`` 430.6 ps from the clock pin (r15 470 ps, r14 426 ps). On r15
the tree had gained a level and the output registers sat on a late branch (324.8 against 277.2 ps).
The tree of r16 is a different one (264 buffers against 237) with 301.9 ps of mean insertion, so the
figure came back without a change made for it, and may move again in another build.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - sign-off setup and hold
     - +17.4 ps, +4.4 ps
     - +19.9 ps, +8.4 ps
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - global-route overflow
     - not recorded
     - 3 tracks on 3 edges
   * - most lost after the tree stage and after global route
     - 54.7 ps, 2.3 ps
     - 15.3 ps (missed), 0.4 ps
   * - route correlation, paths beyond 5% of 200
     - 1, +5.11%
     - 0, worst +2.16%
   * - ``core_clk`` insertion and skew
     - 301.4 ps, 32.4 ps
     - 301.9 ps, 26.7 ps
   * - ``phy_clk`` insertion
     - 225.9 ps (on the trial build of commit 52bd46e)
     - 244.8 ps
   * - ``host_rx_data[127]`` in the slow view
     - 470 ps
     - 430.6 ps
   * - utilization
     - 0.5643
     - 0.5660
