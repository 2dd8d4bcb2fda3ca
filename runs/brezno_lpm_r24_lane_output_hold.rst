brezno_lpm r24: on partition r15, with lane output delay cells and two routed edits
===================================================================================

The top laid out again on partition r15, whose transmit FIFO's write side is now reset with the
merge stage. The top's RTL is that of r23. The floorplan and the flow are those of r23 but for three
changes, each made for a miss that sign-off's slack check read on the run before it.

.. list-table::
   :header-rows: 1

   * - build
     - sign-off's slack check
     - change for the next build
   * - commit 7824945
     - func setup -4.7 ps at four stream column inputs (``sw_tx_data[252]`` into
       ``g_stream[0].u_column.queue_ready``); shift-mode output hold -8.2 ps at 254 of 3,239
       endpoints at the fast corner and 20 at the typical one (``u_port3/lane_tx_data[253]`` to
       ``lane_tx_data[1021]``)
     - every partition lane output gets the smallest delay cell after the tree, as ``lane_pd_req``
       did, since the flow times func only; the routed repair aims at 15 ps of setup instead of 5
       (commit f19d767)
   * - commit f19d767
     - setup -2.9 ps from ``sw_wake_hint[0]`` into ``u_port0/host_wake_hint``, whose input buffer the
       hold repair had made a delay cell (64.9 ps); shift-mode hold -0.3 ps at ``lane_tx_data[1011]``
     - two edits after the routed repair, a scripted stage in the route step: that input buffer
       becomes BUFx2, and the delay cell before that output the next larger one (commits 7512454
       and 59b737a)
   * - commit 59b737a
     - 42 of 42 items pass, setup +0.8 ps, hold +0.2 ps
     -

The edits are named instances in the flow's settings (``TOP_ROUTED_EDITS``), which a build from the
same commit reproduces. The layout was built from commit 59b737a in the clone that had built
partition r15 from scratch at commit 7824945, the top from its tree stage on in 4 minutes 26 seconds
(DEF md5 cac4ffa2, the same as the trial build from the working tree).

.. figure:: brezno_lpm_r24_routed.png

   The routed top, run r24.

Sign-off
--------

The top's whole sign-off run was not made on r24, because the partition's whole run on r15 came
first and the two take longer together than the session had left. A run of its own from a clean
export of commit 59b737a, on four jobs, took the checks that need no simulation, DRC or constraint
audit:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    6 of 6 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 585 s
   PASS  electrical   13 of 13 items passed, 635 s
   PASS  slack        42 of 42 items passed, 637 s
   PASS  power        9 of 9 items passed, 3113 s
   PASS  routing      6 of 6 items passed, 3206 s
   PASS  ir           2 of 2 items passed, 3352 s
   SIGNOFF PARTIAL brezno_lpm (not signed off): 18 passed; not applicable: antenna; not run: bench,
     coverage, mutants, gatesim, frozen, drc, clocks, sdc, constrained, exceptions, rebuilt, levels,
     goals, faults, record

Lock, size, structure, placement, design, grid, parasitics, corners, rtl and macros passed as well.
The static drop is 0.67% on the worse rail and the power 70.032 mW, both by sign-off's own figures.

A whole run was started later from a clean clone of commit 7c75a6c, on eight jobs with
``--record``, in the build folder of partition r15's passing run. It did not end: the machine
stopped after 2 hours 45 minutes, with drc (360 windows) and the constraint audit of func and shift
still running, and its report was lost with the build folder. By then lock, size, placement,
structure, design, crossings, lvs (7 of 7), grid, equiv, macros, rtl, parasitics, electrical, slack
(42 of 42), corners, bench (21 of 21), coverage, power, routing, ir and mutants had passed, and
gatesim had failed 0 of 24: every test at the random start (``+verilator+rand+reset+2``, seed 3),
on the synthesized and on the final netlist, stopped at time 0 on the transmit FIFO's assertion of a
write into a full FIFO in ``u_port3.u_tx_fifo``. The FIFO's write side is reset by the merge stage's
synchronized link reset, a register, which reads its random start value before the first edges, so
the write count could read full while the write side was not yet in reset. Seeds 1 and 2 passed.
The assertion now starts once that reset has been seen low (commit 0f1890c), which leaves both
levels' synthesized netlists as they were. No whole run of the top has ended on r24.

Own checks
----------

``make brezno_lpm-figures`` on that run's extraction:

.. code-block:: text

   insertion brezno_lpm core_clk 671.1 ps mean, 640.3 to 699.2 ps over 14381 sinks, at most 400
   skew brezno_lpm core_clk 58.9 ps, from g_stream[5].u_column.g_slot[1].body[93]$_DFF_P_/CLK
     to u_flow_table.g_half[0].u_half.g_entry[116].current_q[2]$_SDFF_PP0_/CLK, at most 45.5
   correlation brezno_lpm 200 paths, global route against extraction +1.24% on average,
     worst -8.03% (314.9 against 342.4 ps) from sw_tx_valid[0] ..., 3 beyond 5%
   stage brezno_lpm cts: the routed design's 200 worst endpoints lost 25.4 ps on average,
     at most 51.9 ps at g_stream[1].u_column.g_slot[0].body[222]$_DFF_P_/D, margin 10
   stage brezno_lpm global_route: the routed design's 200 worst endpoints lost -12.2 ps on average,
     at most 2.8 ps at g_stream[1].u_column.g_slot[1].body[143]$_DFF_P_/D, margin 10
   flat func SS setup slack 0.8 ps, 0 failing endpoints
   flat func FF hold slack 7.7 ps, 0 failing endpoints
   flat shift SS hold slack 14.3 ps, 0 failing endpoints
   flat shift FF hold slack -2.4 ps, 22 failing endpoints, worst at lane_tx_data[1022]

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - sign-off setup and hold
     - +8.9 ps, +3.2 ps
     - +0.8 ps, +0.2 ps
   * - ``core_clk`` insertion (mean) and skew
     - 665.9 ps, 34.2 ps
     - 671.1 ps, 58.9 ps (skew missed)
   * - routed cells without fill and taps (SLVT share)
     - 94,275 (9.1%)
     - 94,192 (8.7%)
   * - global-route overflow
     - 284 tracks on 282 edges
     - 383 tracks on 377 edges
   * - route correlation, paths beyond 5% of 200
     - 3, worst +9.63%
     - 3, worst -8.03%
   * - stage margins, most lost at one endpoint, tree and global route
     - 41.4 ps and within (r23 rebuilt, timed on the flow's extraction with the mended check)
     - 51.9 ps and within
   * - placed setup (the flow's placement report)
     - -58.2 ps, flow table
     - -203.5 ps, ``u_port0/host_rx_data[127]`` to ``sw_rx_data[127]``
   * - flat timing
     - clean
     - shift hold at the fast corner -2.4 ps at 22 lane data outputs (missed)

The stage check used to keep, for each of the routed design's worst endpoints, the first path that
timing returned at the earlier stage, one from each path group, and not the least slack. At the
stream columns' ``queue_ready`` registers, which take ``core_rst_n`` through their synchronizer's
scan bypass mux under a 909 ps bound, the reset's max-delay group came first, so r23's tree stage
read 567.9 ps at ``g_stream[3].u_column.queue_ready`` where the path from ``sw_tx_data`` in
``core_clk``'s group has 16.0 ps. That was the 635.3 and 568.0 ps of r23. The check now keeps the
least slack (commit 37eb858), and on r23 rebuilt the tree stage loses at most 41.4 ps and global
route meets its margin.

On r24 the tree stage's worst loss is on an input path into a stream column, as on r20 and r23. At
``g_stream[4].u_column.g_slot[1].body[101]`` (42.5 ps on the flow's extraction), the tree stage
timed ``sw_tx_data[1157]`` with three delay cells from its hold repair at +37.5 ps. The routed path
carries a fourth cell from global route's repair (32.1 ps), and the register's clock arrives 35.5 ps
earlier than the tree stage estimated, against a reference arrival 9.9 ps earlier. Global route's
estimate also times the tree's upper levels slower than extraction: on the trial build from commit 37eb858
its nets read about twice the extracted wire capacitance (59.3 against 28.5 fF on one
net of 48.1 um), which put one column register's clock 117 ps later at global route than routed.

The placed setup figure moved to a partition output. Partition r15's view gives
``host_rx_data[127]`` 470 ps from its clock pin at the smallest load, against 426 ps in r14's, and
the top's placement drives that output to ``sw_rx_data[127]`` over two long wires (159 and 164 ps).
The routed design meets it. Why the partition's output became slower was not traced.

The skew and the flat shift-mode hold at the lane data outputs were met on r23 and are missed on
r24. Both stand in signoff/pending with the other open figures.
