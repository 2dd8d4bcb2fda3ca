brezno_lpm r16: the top on the partition of r12, with its fitted RC and port buffers
===================================================================================

The build folder was lost between sessions, so the committed top of r15 was
first rebuilt from synthesis (commit 028d0c4, 15 minutes on six threads).
Sign-off's slack and electrical checks on it gave r15's figures to the
picosecond (outputs -109.8 ps, setup -72.2 ps, hold +8.3 ps, 34 slew misses
and 11 unbuffered ports), so the flow repeats at a fixed thread count.

Then the top was laid out on the partition of run lpm_port_r12 (the frozen
outline, the new port budgets, its scan pins on the north edge), in three
steps, each judged by ``signoff run signoff/brezno_lpm.toml --only
slack,electrical -j 6`` with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - sign-off slack
     - electrical
   * - t1
     - the first r12 views only
     - stopped once t2 was built
     - stopped
   * - t2
     - the r12 views; the partitions' chain ports on the north edge above each partition; the wire RC per layer fitted to the extraction of the rebuilt r15 in the flow
     - setup +20.2 ps; hold -1.2 ps (shift, fast) on ``sw_wake_hint[0]`` into ``u_port0``
     - 6 input ports meet logic with no buffer: ``core_clk`` and ``phy_clk_0`` to ``phy_clk_2`` at their clock muxes, ``sw_wake_hint[0]`` and ``[5]``
   * - t3 (r16)
     - t2 with a buffer put on each such input port after the last repair of global route (``flow/brezno_lpm/port_buffers.tcl``, 7 buffers with ``scan_mode``)
     - pass: setup +16.8 ps (func, slow), hold +3.8 ps (shift, typical)
     - pass

Both failing pending rows, ``brezno_lpm:slack`` and ``brezno_lpm:electrical``,
were then removed. From t2 on, the lane outputs have 100 ps to spare at the
slow corner (-109.8 ps before), and the worst setup path runs from
``sw_tx_data`` into a column's queue slots, which was -33.9 ps in r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - worst setup after placement repair (``report_timing.tcl``, the flow's RC)
     - -17.7 ps (the platform's RC)
     - -89.6 ps: one partition output to ``sw_rx_data``, which counts the partition's clock latency before the tree, and 93 endpoints of the arbiter to -86.5 ps
   * - global route overflow, largest on one edge
     - 63 tracks on 62 edges
     - 579 tracks on 498 edges, at most 4
   * - wires across the band's centre cut, on its usable tracks
     - 2,809 on 3,220 (87.2%)
     - 2,834 on 3,202 (88.5%)
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off setup (func, slow) and hold
     - -109.8 ps, +8.3 ps
     - +16.8 ps, +3.8 ps
   * - SLVT cells
     - 12.2%
     - 11.8% (14,792 of 125,711)
   * - core clock insertion and skew at the top's registers (``checks/clock_skew.tcl``)
     - 671 ps, 26.0 ps
     - 689 ps (676 to 711), 35.2 ps
   * - widest channel between partitions
     - 89.1 um
     - 89.1 um

First whole sign-off run, not complete (two jobs)
-------------------------------------------------

Run in a clean export of commit 4aade8a as ``signoff run
signoff/brezno_lpm.toml -j 2 --record --out build/signoff_brezno_lpm``, with
the partition's whole run of lpm_port_r12 where the top's check of its levels
reads it. It had printed this after 3 hours and 20 minutes, when the work had
to land; the DRC deck (38 of its 42 windows done), the gate-level simulations,
the clock, constraint and exception checks, and levels and goals were still
running. Memory peaked at about 20 GB.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 71 s
           fail cells: 62239 cells (at most 51000), buffers and ties aside; 34000 planned [open: 62,464 synthesized cells against 51,000 (run brezno_lpm_
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  crossings    5 of 5 items passed, 1085 s
   PASS  equiv        6 of 6 items passed, 1702 s
   PASS  grid         7 of 7 items passed, 1883 s
   PASS  lvs          7 of 7 items passed, 2213 s
   PASS  rtl          6 of 6 items passed, 2666 s
   PASS  power        9 of 9 items passed, 4310 s
   PASS  macros       7 of 7 items passed, 5050 s
   PASS  ir           2 of 2 items passed, 5130 s
   PASS  parasitics   3 of 3 items passed, 7102 s
   PASS  electrical   13 of 13 items passed, 7103 s
   PASS  slack        42 of 42 items passed, 7107 s
   PASS  corners      11 of 11 items passed, 7109 s
   PASS  coverage     3 of 3 items passed, 7426 s
   PASS  bench        21 of 21 items passed, 7833 s
   PASS  routing      6 of 6 items passed, 11866 s

The mutant check ran on its own on the same export, as ``signoff run
signoff/brezno_lpm.toml --only mutants -j 4`` (15 minutes): PASS, 26 of 30
caught (86.7%, one more proved equivalent) and 18 of 20 in control logic
(90%). The synthesized cells, 62,239 without buffers and ties, stay open against
51,000 on the pending row ``brezno_lpm:size``.

Second whole sign-off run (four jobs)
-------------------------------------

Run again in a clean export of commit 8b9b38e, whose layout, constraints and
sign-off configuration are those of 4aade8a (later commits changed documents,
pending rows and checks outside the run), as ``signoff run
signoff/brezno_lpm.toml -j 4 --record --out build/signoff_brezno_lpm``, on
the same build and the same partition run. It was stopped after 4 hours and 45 minutes with the output below. The DRC deck (220 of about 396 windows done), the mutant check and the constraint audit, which the sdc, constrained and exceptions checks read, were still running. The audit ran in one thread for each mode at the slow corner and wrote a line for each port that it traced: in func it traced 6,268 ports from 18:32 to about 22:15, before the exceptions, and had traced 135 more after them by 22:24; shift went alike (6,276 ports, then 268). At that pace the second pass would have ended after the eight hours at which a session stops every run, so the run was stopped, and the remaining checks were run on their own.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   OPEN  size         1 of 2 items passed, 104 s
           fail cells: 62239 cells (at most 51000), buffers and ties aside; 34000 planned [open: 62,239 synthesized cells without buffers and ties, as si
   PASS  design       14 of 14 items passed, 119 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  crossings    5 of 5 items passed, 479 s
   PASS  grid         7 of 7 items passed, 494 s
   PASS  macros       7 of 7 items passed, 1683 s
   PASS  rtl          6 of 6 items passed, 2029 s
   PASS  bench        21 of 21 items passed, 2054 s
   PASS  lvs          7 of 7 items passed, 2376 s
   PASS  parasitics   3 of 3 items passed, 2924 s
   PASS  electrical   13 of 13 items passed, 2925 s
   PASS  slack        42 of 42 items passed, 2929 s
   PASS  corners      11 of 11 items passed, 2932 s
   PASS  power        9 of 9 items passed, 3093 s
   PASS  coverage     3 of 3 items passed, 3636 s
   PASS  ir           2 of 2 items passed, 3736 s
   PASS  routing      6 of 6 items passed, 5857 s
   PASS  gatesim      24 of 24 items passed, 5986 s

Checks run on their own
-----------------------

Sign-off's early run on the routed layout (``--early
build/brezno_lpm/final/brezno_lpm.def``), which traces a bus's bits together
and took 17 minutes, stands in for the three checks that read the audit:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 99 s
   FAIL  exceptions   2 of 3 items passed, 986 s
           fail paths: 1 of 11 exceptions match no path in any mode: set_false_path at constraints/brezno_lpm.func.sdc:49
   PASS  constrained  19 of 19 items passed, 991 s
   PASS  sdc          26 of 26 items passed, 1001 s

The false path from ``scan_clk`` in func was written for the clock muxes'
gating checks. The routed top's muxes are OA222 cells that pass one clock
glitch-free (the flat timing record shows the function), and sign-off's timer
infers no gating check at them, so the exception matches nothing; the router's
timer does infer one, so the flow needs it, and CI's early run on the
synthesized netlist passes it. It is to move from the func constraints to the
flow's at the next layout of the top.

A run of ``--only clocks,levels,goals -j 3`` timed both modes at every corner
(about 20 minutes) and then started the same per-port constraint audit for
func at the slow corner, so the clocks check reads it too; that run was
stopped. Run again as ``--only levels,goals -j 2``, levels passed and goals
could not be judged without the figures of the bench and the placement:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 46 s
   ERROR goals        0 of 3 items passed, 0 s
           error bench_lane_flits_per_cycle: this run measured no figure bench_lane_flits_per_cycle; it has none

Run as ``--only bench,placement,goals -j 4``, with the figures that goals needs:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 101 s
   PASS  bench        21 of 21 items passed, 208 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_lane_flits_per_cycle=0.9998 bench_tx_latency_cycles=8 die_area_um2=1.925e+05 core_area_um2=1.9146e+05 cell_area_um2=17108

Run as ``--only drc -j 8``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6791 s
           note: the deck ran on 395 of the die's 1972 windows; --seed draws others
           note: 331041 markers lie in 14 rules that stock blocks break too, and are not judged

.. image:: brezno_lpm_r16_routed.png
