brezno_lpm r25: on partition r16, with wire estimates that follow the extraction rules from the tree on
=====================================================================================================

The top laid out again on partition r16, whose transmit FIFO holds its read pointer for the write
side. The top's RTL is that of r24. The flow changed in four ways:

* From the tree stage on, wires are estimated with the kit's extraction rules after the fitted layer
  values (commit fdaf361). On the layer values alone the tree was balanced on leaf arrivals that
  strayed from extraction by 8.3 ps (one standard deviation, 38.4 ps in all), the outer branches
  13.6 to 15.6 ps early and the central ones 2.4 to 2.9 ps, so its skew followed the placement of
  each build (r23 34.2 ps, r24 58.9 ps). Global route read the trunk's nets at about twice their
  extracted capacitance and the leaves 108 ps late, which misled its repair. With the rules the two
  estimates stray by about 3 ps and 2 ps. On a second placement (seed 2, the flow's own extraction)
  the skew was 32.3 ps without the rules and 23.9 ps with them. The stage and correlation checks
  time the tree and global-route stages with the same rules.
* The input buffers that placement repair removes are put back before the tree stage's repair as
  well as after global route (commit 8286aa2). Putting back ``port_buffer_584939`` took the tree
  stage's loss at ``sw_tx_data[252]`` from 54.6 to 20.7 ps.
* The two routed edits of r24 named cells of that build; a new layout has none (commit e1ca636).
* A new slow view of the partition redoes the top from its floorplan (commit 1aa2cac). Before, only
  the LEF was a prerequisite, so new partition timing redid the top from its tree stage on a
  placement timed against the old view.

The layout was built from commit 1aa2cac, from the top's netlist on (DEF md5 9846f642). A build of
commit 3d3f50d in another folder, which differs only in that dependency, gave the same figures
(skew 30.3 ps, placed -166.7 ps).

.. figure:: brezno_lpm_r25_routed.png

   The routed top, run r25.

Sign-off
--------

A run of its own in the working tree of commit 1aa2cac, on four jobs, beside the
partition's whole run:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 839 s
   PASS  equiv        6 of 6 items passed, 2778 s
   PASS  electrical   13 of 13 items passed, 2985 s
   PASS  slack        42 of 42 items passed, 2987 s
   PASS  power        9 of 9 items passed, 3062 s
   PASS  ir           2 of 2 items passed, 3310 s
   PASS  clocks       10 of 10 items passed, 7390 s
   figures: synth_cells=40886 ... cell_area_um2=12872 power_mw=331.52 period_ns=0.909
     setup_slack_ns=0.014458 hold_slack_ns=0.008398
   SIGNOFF PARTIAL brezno_lpm (not signed off): 19 passed; not run: bench, coverage, mutants,
     gatesim, frozen, antenna, drc, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Lock, size, design, structure, placement, grid, rtl, macros, parasitics, corners and routing passed
as well. Setup +14.5 ps and hold +8.4 ps, static drop 0.94% on the worse rail against 1.5%, power
331.5 mW with the six partitions.

Not run on r25: drc, gatesim, bench, coverage, mutants, sdc, constrained, exceptions, levels,
goals and record. The top's whole run did not fit beside the partition's in the time left. CI runs
the bench and mutant checks of both levels on the RTL of the head, and the bench's phases pass with
a random start in Verilator (seeds 1 to 6 of ``latency``, ``phy_reset_drain`` and
``core_reset_ready``), where r24's whole run had failed gatesim at seed 3.

Own checks
----------

``make brezno_lpm-figures`` on that run's output, with partition r16's whole run:

.. code-block:: text

   insertion brezno_lpm core_clk 633.8 ps mean, 620.5 to 650.8 ps over 14381 sinks, at most 400
   skew brezno_lpm core_clk 30.3 ps, at most 45.5
   correlation brezno_lpm 200 paths, global route against extraction +0.90% on average,
     worst +1.96% (319.0 against 312.9 ps) from sw_tx_data[455], 0 beyond 5%
   stage brezno_lpm place slack -166.7 ps at sw_rx_data[681]
   stage brezno_lpm cts: the routed design's 200 worst endpoints lost 8.8 ps on average,
     at most 27.0 ps at u_port0/host_wake_hint, margin 10
   stage brezno_lpm global_route: ... at most -0.3 ps, margin 10
   flat func SS setup slack 18.2 ps, 0 failing endpoints
   flat func FF hold slack 8.4 ps, 0 failing endpoints
   flat shift SS hold slack 26.7 ps, 0 failing endpoints
   flat shift FF hold slack 8.4 ps, 0 failing endpoints
   FAIL: M1: 0.0 um of signal wire in brezno_lpm, under the 100 um needed for a fit

Flat timing now reads a copy of the kit's sequential Liberty without the clock gates' enable
condition (commit d2cae4e). With it the timer passed no edge through any gate in shift, 39,428
registers of both levels had no clock, and the budgets' mean arrival was taken over the ungated
registers alone. That is the 2.6 ps by which r24's flat shift hold at the fast corner read worse
than sign-off's slack check.

The tree stage still misses its margin at ``u_port0/host_wake_hint`` (27.0 ps). Global route's setup
repair sizes cells on paths that meet as well, and turned input buffers that the tree stage's hold
repair had made delay cells (``input2089``, HB1xp67) back into BUFx6f, so hold missed at about ten
stream inputs and global route gave each a further delay cell. At a hold margin of 0 the same repair
also padded ends that met narrowly. A trial (run1 below) froze the tree stage's delay cells through
its repair and aimed global route's hold repair at -0.5 ps, and met the margin (7.8 ps).

The placed setup (-166.7 ps, against the plan's -45 ps) is on partition outputs to ``sw_rx_data``:
the placer put the path's output buffer (``output5922``) in the rows south of the partitions, so the
wire runs about 200 um down and back up as two wires of about 100 ps. The partition's slow view gives
the bit 474 ps. The flow table's early read follows at -136.6 ps, whose RTL fix is in signoff/pending.
Global route ends its own route at 273 tracks of overflow on 264 edges, none short of tracks; its
repairs and port buffers are then routed incrementally, which leaves more into detailed route, which
clears it.

Trials on r25's flow
--------------------

Three trials from this flow were built and read with sign-off's slack and electrical checks, and none
was kept:

.. list-table::
   :header-rows: 1

   * - figure
     - r25's flow
     - run1: tree stage's delay cells held, global route's hold aim -0.5 ps, buffered partition outputs
     - run3: run1 with output buffers moved north after placement repair
     - run2: run3 with a full global route at the end of that stage
   * - sign-off setup, hold
     - +14.5 ps, +8.4 ps
     - +30.4 ps, +2.2 ps
     - +21.5 ps, -20.4 ps (shift, 258 lane outputs at the fast corner)
     - +22.9 ps, -3.1 ps
   * - most lost after the tree stage
     - 27.0 ps
     - 7.8 ps
     - not run
     - 18.6 ps
   * - placed setup
     - -166.7 ps
     - -230.0 ps
     - -84.8 ps (flow table; partition outputs +73.7 ps)
     - as run3
   * - overflow into detailed route
     - 916 tracks on 885 edges
     - 822 on 800
     - 803 on 783
     - 248 on 244
   * - skew
     - 30.3 ps
     - 26.1 ps
     - not run
     - 35.6 ps

Run1 met the tree stage's margin but made placed setup worse, thinned hold to +2.2 ps and moved M7's
capacitance to 0.909 of the fit, so it was not taken into the flow. Runs 2 and 3 failed sign-off's
hold. Why run3's lane outputs missed shift hold by 20 ps was not traced; each sign-off run picks its
own reference register for them.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - sign-off setup and hold
     - +0.8 ps, +0.2 ps
     - +14.5 ps, +8.4 ps
   * - ``core_clk`` insertion (mean) and skew
     - 671.1 ps, 58.9 ps (skew missed)
     - 633.8 ps, 30.3 ps
   * - route correlation, paths beyond 5% of 200
     - 3, worst -8.03%
     - 0, worst +1.96%
   * - stage margins, most lost at one endpoint, tree and global route
     - 51.9 ps and within
     - 27.0 ps and within
   * - placed setup
     - -203.5 ps
     - -166.7 ps
   * - flat timing
     - shift hold at the fast corner -2.4 ps (missed)
     - clean, least hold +8.4 ps
   * - routed edits
     - two
     - none
