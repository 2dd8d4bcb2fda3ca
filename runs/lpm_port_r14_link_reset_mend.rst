lpm_port r14: link reset taken at one edge, stale link control flits dropped, 909 ps crossing bound
===================================================================================================

The partition of run r13 with three design defects mended. The floorplan, the flow and its
settings are those of r13.

* The core-side link reset asserts asynchronously with ``phy_rst_n`` or ``core_rst_n``, and it gated
  the merge stage's takes, the idle-timer restarts, the choice between the two credit sums and the
  write enables of both FIFOs' entry clock gates, while the registers and memories behind them are
  reset by the core reset alone. A fall near a clock edge could reach them at different depths in
  one cycle, so that a flit was lost or credited twice, or the hold buffer's pointers disagreed. No
  zero-delay simulation shows it. The merge stage now passes the link reset through a two-flop
  synchronizer of its own and takes every decision from it, and the entry gates follow the write
  alone (commit 0659209).
* A refusal or a marker queued behind data flits when every lane fell was sent after the relock,
  into a link whose peer had restarted its sequence numbers. The transmitter now counts link drops
  in a two-bit Gray code, the core side ends every handshake and every unsent answer when the count
  moves, the merge stage writes the count beside each flit into the transmit FIFO, and the
  transmitter drops a link control flit of an older count (commit 0659209).
* The ``core_clk`` to ``phy_clk`` bound was 1,000 ps, longer than the 909 ps in which the core side's
  Gray-coded pointers can change. It is 909 ps (commit 084f887).

Sign-off's crossing check then found the merge stage's new synchronizer and the count of link drops
reached by ``phy_rst_n`` through the reset synchronizer's scan bypass mux, and they are listed with
that reason (commit db4fb4d).

The layout was built from scratch from commit 2ead7fb, in a clone with an empty build folder, in
1 minute 53 seconds on four threads. A second build from the working tree gave the same DEF, bit for
bit.

.. figure:: lpm_port_r14_routed.png

   The routed partition, run r14.

Whole sign-off
--------------

From a clean export of commit 2ead7fb, on four jobs, with ``--record``, in 23.5 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 220 s
   PASS  crossings    7 of 7 items passed, 450 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  bench        16 of 16 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1411 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run was made again from a clean export of commit 6a869cd, whose only change to the partition is
the FIFO's overflow assertion, now held only out of reset: SIGNOFF PASS with the same 28 checks and
the same figures, in 31 minutes beside other runs. The top's levels check reads that run. Later
commits add two phases to the bench and change the top alone; the partition's bench and mutant
checks at the head of this repository run in CI.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - synthesized cells (sign-off's size check)
     - 19,046
     - 19,062
   * - setup, func, slow
     - +23.2 ps
     - +21.0 ps, ``host_tx_data[135]`` to ``u_crc_gen.flit[7]``
   * - hold, worst mode and corner
     - +1.9 ps (shift, slow)
     - +7.8 ps (func, fast), ``lane_rx_data[33]`` to ``u_lane_rx.lane_word[33]``
   * - static drop, VDD and VSS
     - 0.40% and 0.36%
     - 0.41% and 0.36%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, with the same four survivors
   * - line and branch coverage
     - met
     - 100% (435 of 435) and 99.4% (173 of 174)
   * - power (sign-off's power check)
     - 43.642 mW
     - 43.808 mW

Own checks
----------

``make lpm_port-figures`` on this run's sign-off output:

.. code-block:: text

   utilization lpm_port 0.5600, target 0.56 +- 0.01
   insertion lpm_port core_clk 301.7 ps mean, 295.3 to 324.0 ps over 3900 sinks, at most 400
   skew lpm_port core_clk 28.7 ps, at most 45.5
   correlation lpm_port 200 paths, +0.72% on average, worst +4.25% (90.8 against 87.1 ps) ... 0 beyond 5%
   layer_rc lpm_port M6 capacitance flow 0.1509 fit 0.1461 fF/um, ratio 1.033, within 0.05
   FAIL: M1: 0.0 um of signal wire in lpm_port, under the 100 um needed for a fit
   stage lpm_port cts: the routed design's 200 worst endpoints lost 0.6 ps on average,
     at most 21.4 ps at u_crc_gen.flit[7]$_DFF_P_/D, margin 10
   FAIL: lpm_port cts: 21.4 ps lost by the routed design at u_crc_gen.flit[7]$_DFF_P_/D

Every fitted layer, M2 to M6, is within 3.3% in resistance and capacitance. The stage check misses
where r13 met it: after the tree stage the routed design lost 21.4 ps at one of its 200 worst
endpoints, the input path into the CRC stage that now sets the worst setup slack, against a 10 ps
margin (0.6 ps on average). The path's change between the tree and the routed design was not traced
cell by cell. It stands in signoff/pending as ``lpm_port_stage_margin``, beside M1's fit.
