lpm_port r12: the frozen outline and the new port budgets
==========================================================

The partition laid out on the outline frozen at RTL freeze (core 92.340 x
202.500 um), with the port budgets split anew between the levels (the plan,
"Timing budgets"), its scan pins on the north edge, the wire RC per layer
fitted to extraction, and a flow SDC that leaves ``scan_en`` free (commits
82e087e to d532bf6; the RTL is that of the freeze). The flow ran from
synthesis on four threads in 4.5 minutes. Its layout and views in
``build/lpm_port/final`` are the partition's hand-off.

Runs on the way
---------------

Each was judged by ``signoff run signoff/lpm_port.toml --only
slack,electrical`` with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off slack
     - electrical
   * - p1
     - frozen outline, new budgets, scan pins north, fitted RC
     - pass (setup +22.8 ps, hold +7.3 ps)
     - 20 slew misses at the slow corner, up to 0.345 ns against 0.32 ns
   * - p2
     - p1 with a 20% slew margin in repair
     - pass
     - the same 20 pins, up to 0.329 ns
   * - sm35
     - p1 with a 35% slew margin
     - 234 output hold misses in shift, FF, down to -6.2 ps
     - the same 20 pins, up to 0.355 ns
   * - platrc
     - p1 with the platform's RC
     - 13 output hold misses in shift, FF, down to -0.4 ps
     - the same 20 pins, up to 0.337 ns
   * - r12
     - p2 with ``scan_en`` free in the flow's SDC
     - pass (setup +26.6 ps, hold +5.6 ps)
     - pass

The 20 pins were enable inputs of the transmit FIFO's scan flops and clock
gates on one net: a BUFx2 (``rebuffer1344``) driving 19 loads over 112 um.
Both modes hold ``scan_en`` by case analysis, so to repair the net was a
constant: placement repair removed buffers of the enable's tree (438 in the
stage) and no later slew repair touched it, whatever the margin. The taller
core only made the net long enough to show it. With the pin free in the flow's
SDC, as the top's has been, the tree is sized like any other net.

Whole sign-off
--------------

Run in a clean export of commit 0d8dd63 (the partition as of d532bf6) as ``signoff run
signoff/lpm_port.toml -j 4 --record --out build/signoff_lpm_port`` (39
minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 1088 s
   PASS  slack        45 of 45 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  clocks       13 of 13 items passed, 1858 s
   PASS  gatesim      24 of 24 items passed, 2135 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 2330 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 19,046, of them 6,892 registers
   * - placed cells without taps, fill and decap
     - 28,060, 4,775 um2
   * - utilization (cells with taps and the SRAMs over the core)
     - 55.9% against 56%
   * - core and die
     - 92.340 x 202.500 um, die 94.500 x 204.660 um (19,340 um2, the goal)
   * - setup (func, SS)
     - +26.6 ps, host_tx_data[167] into the CRC generator
   * - hold, worst
     - +5.6 ps (shift, FF), +8.0 ps (func, FF)
   * - static drop
     - 0.39% (2.75 mV) against 0.5%
   * - DRC, router violations
     - 0, 0
   * - clock latency and skew (func, SS)
     - 272 ps at the core clock's registers, 212 ps at the PHY clock's; skew 79 ps
   * - clock slew at the registers (TT)
     - 41.8 ps against 60
   * - power
     - 43.8 mW on the workload

The smallest clock-to-output of ``lane_pd_req`` in the slow view fell from
455 ps to 297 ps and of ``lane_tx_data`` from 397 ps to 287 ps, against the
top's 451 ps.

.. image:: lpm_port_r12_routed.png
