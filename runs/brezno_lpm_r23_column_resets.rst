brezno_lpm r22 and r23: column reset synchronizers, on partition r14
=====================================================================

Each stream column drove ``sw_tx_ready`` from a register whose synchronous reset was a register copy
of the centre's synchronized reset, one edge late, so the ready stayed high at the first two
``core_clk`` edges after ``core_rst_n`` fell and a stream could hand over two flits that the reset
then cleared. The crossbar's destination columns had the same copy behind the partitions'
``host_tx_valid``. Both levels were laid out again with the mends, the top on partition r14 (whose
link reset, link-drop count and 909 ps crossing bound are in that run's record). The floorplan, the
flow and its settings are those of r21 (leaf clusters of up to 32 sinks within 60 um).

Run r22
-------

Each column got a reset synchronizer of its own on ``core_rst_n`` in place of the copy (commit
0c06d0b), so no synchronized reset leaves the centre. The layout was built from scratch from commit
2ead7fb in a clone with an empty build folder, the partition in 1 minute 53 seconds and the top in
4 minutes 41 seconds, and again from commit 6a869cd, which gave the same DEF bit for bit. Sign-off's
slack, electrical, crossings and routing checks passed on it.

Its whole sign-off run stopped at two findings, and r22 was not taken further:

* gatesim on the top's netlist with random initial states (seed 3) stopped at time 0 on the
  transmit FIFO's overflow assertion, which, once the entry write no longer waited for the write
  side's reset, met a pointer difference of random value. The assertion now holds only out of
  reset (commit 6a869cd).
* The bench's new ``core_reset_ready`` phase found ``sw_tx_ready`` still high just before the
  first edge in reset, E1, at all eleven offsets of the fall: the column's ready register was
  cleared only at that edge. In r23 the output is the register ANDed with the column's synchronized
  reset, which falls with ``core_rst_n`` (commit 8012d08), and the phase passes.

Its own checks, for the record, on the extraction of a parasitics run of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r22
   * - ``core_clk`` skew, insertion (mean)
     - 52.2 ps, 646.9 ps
     - 37.6 ps, 610.7 ps
   * - routed cells without fill and taps, as the utilization check counts them (SLVT share)
     - 91,747 (10.6%)
     - 93,624 (8.5%)
   * - global-route overflow
     - 793 tracks on 780 edges
     - 348 tracks on 342 edges
   * - route correlation, paths beyond 5% of 200
     - 3
     - 26, worst -34.42% (``sw_wake_hint[0]`` to ``u_port0/host_wake_hint``)
   * - tree stage and global-route stage, most lost at one endpoint
     - 65.0 ps, within 10 ps
     - 152.1 ps (``sw_rx_data[881]``), 46.3 ps (``sw_rx_data[538]``)
   * - flat timing, both modes and corners
     - clean
     - clean (func setup +34.0 ps, hold +4.8 ps fast; shift hold +28.2 ps and +9.8 ps)

Run r23
-------

The layout of commit 8012d08 (the ready output gated by the column's synchronized reset), built
from scratch from commit d9e7cca in a clone with an empty build folder (partition r14 again, bit for
bit, then the top in 7 minutes 43 seconds beside other runs; DEF md5 b25042c9). Commit 3ffbb26 adds
only a crossing entry: with the ready gate, synthesis builds each stream column's scan bypass mux
with a consensus term, so the raw ``core_rst_n`` meets the column's synchronously reset registers in
the netlist, and sign-off's crossing check listed 78 such crossings until the entry gave the reason.

.. figure:: brezno_lpm_r23_routed.png

   The routed top, run r23: the crossbar band along the north edge, above the six partitions.

Whole sign-off, from a clean export of commit 3ffbb26 on six jobs with ``--record``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  crossings    6 of 6 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  lvs          7 of 7 items passed, 969 s
   PASS  grid         7 of 7 items passed, 3324 s
   PASS  macros       7 of 7 items passed, 5751 s
   PASS  power        9 of 9 items passed, 6350 s
   PASS  parasitics   3 of 3 items passed, 6396 s
   PASS  electrical   13 of 13 items passed, 6397 s
   PASS  slack        42 of 42 items passed, 6399 s
   PASS  corners      11 of 11 items passed, 6399 s
   PASS  coverage     3 of 3 items passed, 6416 s
   PASS  ir           2 of 2 items passed, 8201 s
   PASS  rtl          6 of 6 items passed, 8428 s
   PASS  bench        21 of 21 items passed, 8956 s
   PASS  gatesim      24 of 24 items passed, 9481 s
   PASS  routing      6 of 6 items passed, 10110 s

The run had not ended when this was recorded: mutants, drc, clocks, sdc, constrained, exceptions, levels, goals and record were still to come, the constraint audit of func and shift among them, which started at about 8,500 s and takes about two hours. Its slack check reads setup +8.9 ps (func, slow, ``sw_tx_valid[0]`` to ``g_stream[0].u_column.write_pointer[2]``) and hold +3.2 ps (shift, fast, from ``u_port3`` to ``lane_tx_data[996]``), and its ir check 0.59% on VDD and 0.53% on VSS. Its bench check passes 21 of 21 items with the phases ``core_reset_ready`` and ``relock_stale_control``. Sign-off's early run on the routed layout, a run of its own from the same export, passes sdc (26 of 26), constrained (19 of 19) and exceptions (3 of 3).

The levels check needs a passing run of the partition on the same GDS and RTL. The partition's run
that this build first carried was a copy of the one from 6a869cd, made on another build folder whose
GDS differs in its bytes, and a levels run of its own failed on it ("no run of its own has judged
this GDS"). A whole run of the partition on this build, from a clean export of the head, was under
way when this was recorded, so the top's levels check had that run to read only if it ended first.

Own checks on the whole run's extraction (``make brezno_lpm-figures``, ``make brezno_lpm-reports``):

.. code-block:: text

   slvt_share brezno_lpm 0.0907, 8555 of 94275 cells, at most 0.35
   insertion brezno_lpm core_clk 665.9 ps mean, 649.2 to 683.4 ps over 14381 sinks, at most 400
   skew brezno_lpm core_clk 34.2 ps, ... at most 45.5
   correlation brezno_lpm 200 paths, global route against extraction +1.58% on average,
     worst +9.63% (340.3 against 310.4 ps) from sw_tx_data[509] to g_stream[1].u_column.held_count[2], 3 beyond 5%
   FAIL: brezno_lpm cts: 635.3 ps lost by the routed design at g_stream[2].u_column.queue_ready$_DFF_P_/D
   FAIL: brezno_lpm global_route: 568.0 ps lost by the routed design at g_stream[2].u_column.queue_ready$_DFF_P_/D
   stage brezno_lpm routed setup slack -2.2 ps at g_stream[0].u_column.write_pointer[2]$_DFFE_PP_/D
   flat func SS setup slack 8.9 ps, 0 failing endpoints, worst at g_stream[0].u_column.write_pointer[2]
   flat func FF hold slack 8.4 ps, 0 failing endpoints
   flat shift SS hold slack 28.2 ps; flat shift FF hold slack 4.9 ps, 0 failing endpoints
   worst slack -58.2 ps after placement (crossbar -> flow_table, 6 endpoints; arbiter -26.9 ps)
   Overflow: 284 tracks on 282 gcell edges, 0 edges short of tracks
   brezno_lpm scan shift: 89 chains pass

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r23
   * - ``core_clk`` skew, insertion (mean)
     - 52.2 ps, 646.9 ps
     - 34.2 ps (met), 665.9 ps
   * - routed cells without fill and taps (SLVT share)
     - 91,747 (10.6%)
     - 94,275 (9.1%)
   * - placed setup, worst and the RTL's worst (R11)
     - -162.5 and -85.4 ps
     - -58.2 ps, the early read itself
   * - global-route overflow
     - 793 tracks on 780 edges
     - 284 tracks on 282 edges
   * - route correlation, paths beyond 5% of 200
     - 3, worst +6.49%
     - 3, worst +9.63%
   * - tree stage and global-route stage, most lost at one endpoint
     - 65.0 ps, within 10 ps
     - 635.3 ps, 568.0 ps
   * - RC per layer, M2 to M7
     - within 2%
     - within 4%
   * - flat timing, both modes and corners
     - clean
     - clean

The stage check's worst losses are at the stream columns' registers, whose paths the tree and
global-route databases read with about 600 ps more slack than the routed design. These registers
take the column's synchronized reset, and through the synchronizer's scan bypass mux the raw
``core_rst_n`` under its 909 ps bound. The check's own reading of the routed design is -2.2 ps at
``g_stream[0].u_column.write_pointer[2]``, where flat timing reads +8.9 ps and a plain timing of the
same netlist and extraction read several hundred ps. Sign-off's slack check decides. The difference
between these readings was not traced, and the rows in signoff/pending carry the figures.

The hand-off views were made again on r14 and r23 (``make handoff``; ``make handoff-checks
handoff-cases``: every check passes and the 4 bad cases are refused), and the result tables with them.

The partition's run on this build, and the levels check
-------------------------------------------------------

Both levels were built again from scratch from commit ddc08c7 in a clone with an empty build folder
(partition r14 in 2 minutes 4 seconds, then the top in 5 minutes 43 seconds; top DEF md5 b25042c9
again). The partition's whole sign-off, from a clean export of ddc08c7 with ``build`` linked to that
folder, on four jobs with ``--record``, took 3 hours 29 minutes; for most of it one compile ran at a
time. It left runs/signoff.csv unchanged:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 4345 s
   PASS  slack        45 of 45 items passed, 4432 s
   PASS  sdc          21 of 21 items passed, 8708 s
   PASS  crossings    7 of 7 items passed, 10296 s
   PASS  bench        16 of 16 items passed, 12232 s
   PASS  gatesim      24 of 24 items passed, 12439 s
   PASS  drc          3 of 3 items passed, 12450 s
   PASS  mutants      2 of 2 items passed, 12554 s
   N/A   levels       no macro is a hardened block
   SIGNOFF PASS lpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's levels check, in a run of its own from the same export with its own output folder, then
passes on that run:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 12 s
   SIGNOFF PARTIAL brezno_lpm (not signed off): 1 passed; not run: lock, design, bench, ...

No whole run of the top was started on this build: at the partition's pace the top's, 2 hours 40
minutes alone on r20, could not have ended in the time that was left. Its drc, clocks, goals and
record checks still have no verdict on r23, and record fails until a whole run with ``--record``
writes the top's row.
