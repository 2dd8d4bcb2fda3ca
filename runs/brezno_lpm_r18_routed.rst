brezno_lpm r18: the revised top routed on partition r13, with sign-off's slack and electrical checks met
======================================================================================================

The revised top (commit a21efee) was laid out from synthesis to GDS on the partition of run
lpm_port_r13 in the floorplan that run r17 settled: the six partitions in a row with 2.7 um channels,
an 86.4 um crossbar band, a 48 um centre box for the arbiter, the drain marks and the configuration
decoder, and 40 um boxes for the flow table's halves. The die is 592.596 x 299.700 um (177,601 um2),
against 678.996 x 283.500 um (192,495 um2) in run r16. From synthesis to GDS the flow takes about
25 minutes on six threads, and from the tree on about 12.

.. figure:: brezno_lpm_r18_routed.png

   The routed top: the crossbar band along the north edge, above the six partitions.

Four routed layouts were judged by ``signoff run signoff/brezno_lpm.toml --only slack,electrical
-j 6``, each with its own ``--out``:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - change
     - sign-off slack
   * - a
     - 48 um halves with one site of padding, partition r13
     - setup +30.5 ps; output hold -5.5 ps (shift, fast) and -3.1 ps (shift, typical) at
       ``lane_pd_req[13]`` to ``[15]`` and ``[9]``
   * - b
     - a with the largest delay cell on each ``lane_pd_req`` output
     - output hold met; hold -4.5 ps (shift, fast) from ``sw_tx_data[1532]`` into a column
   * - c
     - 40 um halves without padding; the smallest delay cell on each ``lane_pd_req`` output; hold
       repair after the tree allowed 40% of the design (it had stopped at its default limit with
       13,878 cells) and then aimed at 16 ps in place of 10
     - setup +4.0 ps; hold -2.1 ps (func, fast) and -4.5 ps (shift, fast) from ``sw_tx_data[254]``
       into ``g_stream[0].u_column.g_slot[0].body[222]``, through five hold cells
   * - d (r18)
     - c with one more repair of the routed design on extracted wires
       (``flow/brezno_lpm/routed_repair.tcl``, hold margin 8 ps)
     - pass: setup +22.0 ps, hold +1.3 ps (shift, fast, at ``lane_tx_data[937]``); electrical
       clean

The ``lane_pd_req`` misses are a case the flow did not time. In shift every clock comes from
``scan_clk``, so an output that leaves a partition's synchronizer must hold past the top's mean core
clock arrival, about 220 ps after the partition's PHY clock pin. In func, which the flow times, these
outputs count from the PHY clock port and hold with hundreds of picoseconds to spare. Run r13's
partition gives ``lane_pd_req`` less clock-to-output than r12's did, so the outputs nearest the clock
mux missed. The input misses are a few picoseconds that the hold repair before routing does not see:
global route's own repair works to a margin of 0, and sign-off reads a port input's reference
register differently from the router.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - r16
     - r18
   * - synthesized cells (sign-off's size check)
     - 62,458
     - 40,919
   * - cells after placement
     - not recorded
     - 57,891
   * - routed cells without fill, taps and decap; hold delay cells among them
     - 129,401 and 19,148 in r15
     - 110,430; 35,194
   * - global route overflow after the stage's repairs
     - 579 tracks on 498 edges
     - 527 tracks on 523 edges, none short of tracks
   * - detailed route violations
     - 0
     - 0
   * - placed worst setup (``report_timing.tcl``, slow corner)
     - -89.6 ps
     - -137.6 ps partition output to ``sw_rx_data``; RTL paths -70.9 ps (the table's early read for a
       home write), -30.1 ps arbiter
   * - sign-off setup and hold, every corner and mode
     - +16.8 ps, +3.8 ps
     - +22.0 ps, +1.3 ps
   * - channels between partitions
     - 2.7 um and 89.1 um
     - 2.7 um (``checks/utilization.tcl``)
   * - SLVT share
     - 11.8%
     - 10.1% (11,144 of 110,430)
   * - ``core_clk`` insertion and skew at the top's registers
     - 689 ps, 35.2 ps
     - 703.8 ps (687 to 718 ps), 30.6 ps (``checks/clock_skew.tcl``)

The routed repair cost the project's own checks two figures. It adds hold cells after global route,
so the routed netlist differs from the one that global route timed: on the 200 worst routed paths
the global-route estimate reads 16.6% under the extraction on average and 45.7% under at worst
(``sw_tx_data[765]`` into ``g_stream[2].u_column.g_slot[4].body[221]``, 168.7 against 310.5 ps),
because the hold cells on these input paths are not there yet, and the stage check finds 119.2 ps
lost after global route at one of the 200 endpoints for the same reason. The tree stage lost 31.9 ps
at ``g_stream[1].u_column.g_slot[2].body[83]`` against its 10 ps. Both stay open. Repairing hold to a
small margin in global route itself, where the correlation and stage checks see it, is the change
to try next.

The flow's wire capacitance, fitted to run r16's extraction, is 8.2% above this run's fit on M4 and
5.3% above on M7 (``checks/layer_rc.py``); the band's wiring changed with the table and the outline.

The insertion delay grew by 15 ps over r16 although the tree's clusters took 70 ps off it on r16's
placement (run r17), since the partition of r13 adds 325 ps of its own where r12 added 279 ps.

Sign-off
--------

Every check of the whole run but DRC, levels and the four that read the constraint audit ran in one
run of its own on six jobs from a clean export of commit a21efee (73 minutes), with sign-off's early
run on the routed DEF beside it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1340 s
   PASS  lvs          7 of 7 items passed, 2107 s
   PASS  slack        42 of 42 items passed, 2369 s
   PASS  gatesim      24 of 24 items passed, 3220 s
   PASS  routing      6 of 6 items passed, 3931 s
   PASS  mutants      2 of 2 items passed, 4219 s
   PASS  ir           2 of 2 items passed, 4368 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brezno_lpm: run once with --record, and commit it
   SIGNOFF FAIL brezno_lpm (not signed off): 23 passed; failed: record; not run: drc, clocks, sdc, constrained, exceptions, levels
   (early run)
   PASS  exceptions   3 of 3 items passed, 2467 s
   PASS  constrained  19 of 19 items passed, 2469 s
   PASS  sdc          26 of 26 items passed, 2481 s

The static drop is 0.63% on VDD and 0.55% on VSS against the top's 1.5%. Mutants: 26 of 30 caught
over all modules and 19 of 20 in control. Flat timing across both levels (``make flat-timing`` with the
partition's netlist and parasitics of run lpm_port_r13) is clean: func setup +22.0 ps and hold
+27.5 ps at the slow corner, func hold +8.6 ps at the fast corner, shift hold +28.7 ps and +1.1 ps.
Scan shift passes through all 89 chains.

A further trial put the hold margin after the tree back at 10 ps, asked global route's repair for
6 ps of hold, and left out the routed repair: it routed with 97,005 cells (20,595 hold delay cells)
and 677 tracks of overflow, but the flow's final report read setup -13.3 ps and hold -7.1 ps, and it
was not taken to sign-off.

Not run on this layout: sign-off's DRC and levels checks, the record check's first ``--record``
run, and the whole sign-off run, whose constraint audit cannot end within a session.
