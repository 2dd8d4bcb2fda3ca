brezno_lpm r20: the top on the wire RC fitted again, with hold repaired where global route times it
=====================================================================================================

Run r18 left three of the top's own figures open for one cause. The routed design's repair put
12,173 hold delay cells in after global route, so the global-route database that the correlation
and stage checks time did not hold them: 200 of the 200 worst paths were beyond 5%, and the global
route stage lost 119.2 ps at one endpoint. Its extraction also read the flow's wire capacitance,
fitted to run r16, 8.2% high on M4 and 5.3% high on M7 (``checks/layer_rc.py``). Commit 302341f
changes the top's flow at both causes and nothing else. The RTL, floorplan, partition (run
lpm_port_r13) and the margins of the tree and global-route stages are those of r18.

* ``flow/brezno_lpm/layer_rc.tcl``: resistance (kohm per um) and capacitance (fF per um) of M2 to M7
  fitted again on r18's extraction: M2 2.97081e-02 and 2.16562e-01, M3 3.13022e-02 and 1.47858e-01,
  M4 1.80293e-02 and 1.92758e-01, M5 1.89906e-02 and 1.63246e-01, M6 1.18762e-02 and 2.33855e-01,
  M7 1.25077e-02 and 1.61127e-01.
* The repair after detailed route, a hook in tools/ because it uses a command of the router's own,
  now mends hold only where it misses (hold margin -0.5 ps; setup margin 5 ps as before).

With the refit, the tree stage's hold repair converges (+16.5 ps against -14.7 ps on r18, with 12,868
delay cells against 15,342), global route's repair has 831 hold endpoints to mend against 3,112, and
the routed repair finds no hold miss: it adds no delay cell and 14 repeaters.

.. figure:: brezno_lpm_r20_routed.png

   The routed top, run r20: the crossbar band along the north edge, above the six partitions.

Hold margin of the routed repair
--------------------------------

The margin was chosen on three routed layouts of the same flow, each judged by sign-off's slack and
electrical checks (``--only slack,electrical``, its own ``--out``):

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - trial
     - routed repair's hold margin
     - result
   * - a
     - 8 ps, as in r18
     - 12,485 delay cells put in after global route; the correlation and stage figures stay as on r18
   * - b
     - 0
     - 5,182 delay cells after global route; sign-off setup +10.2 ps, hold +22.4 ps
   * - c (r20)
     - -0.5 ps
     - no delay cell after global route; sign-off setup +12.7 ps (``sw_tx_data[1020]`` to
       ``held_count[2]``), hold +6.0 ps (shift, fast, from the input ``sw_wake_hint[5]`` to
       ``u_port5/host_wake_hint``, which crosses the band with no register); electrical clean

At a margin of zero or more the repair also pads every endpoint that meets hold narrowly, most of
them the ``sw_tx_data`` inputs, and so puts back the cells after global route that broke r18's
correlation. A trial that also set the clock nets' wire estimate to M5 (``set_wire_rc -clock -layer
M5`` in the layer file) gave placement and tree databases identical to r20's, bit for bit, and was not
kept.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r18
     - r20
   * - synthesized cells (sign-off's size check)
     - 40,919
     - 40,919 (the same netlist)
   * - tree stage, flow's worst setup and hold after its repair
     - not recorded, hold -14.68 ps
     - +6.44 ps, +16.54 ps
   * - hold delay cells after the tree
     - 15,342
     - 12,868
   * - hold endpoints mended in global route; cells it put in
     - 3,112; 13,758
     - 831; 9,775
   * - global route overflow after the stage's repairs
     - 527 tracks on 523 edges
     - 793 tracks on 780 edges, none short of tracks
   * - detailed route violations
     - 0
     - 0
   * - routed cells without fill, taps and decap; hold delay cells among them
     - 110,430; 35,194
     - 91,747; 19,219
   * - SLVT share
     - 10.1%
     - 10.6% (9,721 cells)
   * - flow's final report, setup and hold
     - +5.7 ps, +12.8 ps
     - +8.20 ps, +4.20 ps
   * - sign-off setup and hold, every corner and mode
     - +22.0 ps, +1.3 ps
     - +12.7 ps, +6.0 ps
   * - placed worst setup (``report_timing.tcl``, slow corner)
     - -137.6 ps at a partition output; RTL paths -70.9 ps (the table's early read for a home
       write), -30.1 ps arbiter
     - -162.5 ps at a partition output into ``sw_rx_data``; RTL paths -85.4 ps (the same read, 6
       endpoints), -59.1 ps port to column (10 endpoints), -29.4 ps arbiter
   * - global route against extraction, 200 worst routed paths
     - 200 beyond 5%, mean -16.6%, worst -45.7%
     - 3 beyond 5%, mean +1.40%, worst +6.49% (``sw_tx_data[1020]`` to
       ``g_stream[3].u_column.held_count[1]``, 344.5 against 323.5 ps)
   * - flow's RC against the fit to this run's extraction
     - M4 and M7 capacitance 8.2% and 5.3% high
     - every fitted layer within 2% (M2 0.995, M3 0.994, M4 1.001, M5 0.982, M6 1.005, M7 0.989
       of the fit); M1 carries no signal wire
   * - stage margins at the routed worst slack
     - tree stage lost 31.9 ps at one endpoint, global route 119.2 ps
     - routed 1.6 ps; placed -162.5 ps; tree stage +4.8 ps; global route -29.6 ps at
       ``g_stream[3].u_column.g_slot[3].body[220]``
   * - ``core_clk`` insertion at the top's registers; skew
     - 703.8 ps (687 to 718); 30.6 ps
     - 646.9 ps (623.6 to 675.8); 52.2 ps, over the 45.5 ps limit
   * - channels between partitions
     - 2.7 um
     - 2.7 um

The figures of the table's r20 column that come from the project's checks (correlation, layer RC,
stages, clock) were read with ``make brezno_lpm-figures`` on the netlist and parasitics of sign-off's
slack run on r20; the rest come from the flow's logs and reports of the run.

Clock skew
----------

With the refit the insertion delay fell by 57 ps and the skew rose over its limit. The arrivals at the top's
registers (``checks/clock_skew.tcl`` on the flow's own extraction, which reads 57.5 ps of skew) fall
by place: the crossbar columns of streams 0, 1 and 5 and their stream columns (``g_stream[N].u_column``) arrive at 630 to
635 ps on average, those of stream 3 at 659 to 668 ps, the crossbar's register stage at 655 to 668 ps
and the flow table's halves at 657 and 663 ps. The tree builder reports a skew of 48.4 ps on its own
tree and about 50 ps more that routing may add, against its ``-max_skew`` of 30 ps, and calls that a
pass. Four trials from r20's placement, each routed to the end:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - no skew on purpose (``-useful_skew 0 -may_skew 0``)
     - the same tree (48.4 ps at the tree); skew 58.7 ps routed
   * - ``-max_skew 15``
     - the same tree
   * - a tree built without timing (``-no_timing``)
     - 34.0 ps at the tree, but 67.0 ps routed; flow setup +12.5 ps, hold +5.3 ps
   * - the routed tree evened out on extracted wires (the router's own repair of clock trees, skew
       limit 35 ps, after the routed repair)
     - its own skew measure, which counts the partitions, from 116.6 to 112.9 ps for 3.4 ps of
       setup; a second round lost 11.5 ps and was undone

Two more trials followed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - non-default rules on every level of the tree but the leaves (``-apply_ndr full``)
     - the same tree
   * - leaf clusters of up to 32 sinks within 60 um, in place of 64 within 120 um
     - 27.4 ps at the tree; routed, skew 32.0 ps and insertion 698.6 ps on the flow's extraction
       (57.5 ps and 645.5 ps for r20 on the same reading); the tree stage's hold repair put 14,570
       delay cells and ended at -22.7 ps; flow setup +6.3 ps, hold +6.0 ps. Sign-off's slack and electrical checks on
       it (their own ``--out``): setup +18.7 ps, hold +4.5 ps, electrical clean; the clock check on
       sign-off's extraction reads 28.9 ps of skew and 702.5 ps of insertion

The smaller clusters are taken into the flow after this run (run brezno_lpm_r21, below):
with them the builder's own skew fell from 48.4 to 27.4 ps, so the wide leaf clusters account for
much of r20's spread, at about 55 ps more insertion and 1,700 more hold cells after the tree. The skew
of r20 stays open in the pending list.

Sign-off
--------

Every check of the whole run but sdc, constrained and clocks ran on r20 in runs of their own, each
with its own ``--out``, from a clean export of commit 302341f, on a layout rebuilt from scratch
(below). One run of 28
checks on six jobs, which also wrote the top's figures into runs/signoff.csv with ``--record``
(40 minutes):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 376 s
   PASS  rtl          6 of 6 items passed, 557 s
   PASS  bench        21 of 21 items passed, 1109 s
   PASS  slack        42 of 42 items passed, 1437 s
   PASS  coverage     3 of 3 items passed, 1459 s
   PASS  gatesim      24 of 24 items passed, 1825 s
   PASS  power        9 of 9 items passed, 1928 s
   PASS  routing      6 of 6 items passed, 1971 s
   PASS  ir           2 of 2 items passed, 2309 s
   PASS  mutants      2 of 2 items passed, 2334 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL brezno_lpm (not signed off): 22 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc, clocks, sdc, constrained, exceptions, levels

and lvs, drc, levels and sign-off's early run on the routed DEF, each in a run of its own:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 652 s
   PASS  drc          3 of 3 items passed, 5470 s
           note: the deck ran on 360 of the die's 1800 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 30 s
   (early run)
   PASS  exceptions   3 of 3 items passed, 1050 s
   PASS  constrained  19 of 19 items passed, 1052 s
   PASS  sdc          26 of 26 items passed, 1059 s

The lvs failure of the first run is the make fault below; lvs passes on the GDS merged again. The
static drop is 0.59% on VDD and 0.58% on VSS against the top's 1.5%. Mutants: 27 of 30 caught over
all modules and 19 of 20 in control, with the survivors that *Verification* describes. Flat timing
across both levels (``make brezno_lpm-figures``, with the partition's netlist and parasitics from
its whole run) is clean: func setup +12.7 ps and hold +17.0 ps at the slow corner, func hold +4.9 ps
at the fast corner, shift hold +28.7 ps and +9.7 ps. Scan shift passes through all 89 chains.

The whole run
-------------

The whole run was started on r20 from a clean export of commit 2bba8d6 at 13:18 on six jobs, with
its own ``--out``, and ended at 15:58, after 2 hours 40 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8580 s
   PASS  exceptions   3 of 3 items passed, 9582 s
   PASS  clocks       10 of 10 items passed, 9583 s
   PASS  constrained  19 of 19 items passed, 9584 s
   PASS  sdc          26 of 26 items passed, 9592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       12 of 14 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail power_mw: 332.49, recorded as 70.644 (within 1.41)
   SIGNOFF FAIL brezno_lpm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but record passes, with the verdicts of the runs of their own above. Record fails on the
top's row of runs/signoff.csv, which the run of 28 checks wrote: that run had no constraint audit,
so the audit's four figures are missing, and no levels check, so its power is the top's own
70.644 mW, where the whole run adds the partitions' power from the partition's run (70.644 + 6 x
43.642 = 332.496 mW). The figures are to be recorded by the next whole run with ``--record``; until
then a pending row lists the miss.

The constraint audit traces each mode's ports one at a time, before the exceptions and again after
them, each mode in a session of its own. On six jobs func and shift ran side by side; in a run of
sdc, constrained and clocks alone on two jobs, started at 12:24, they ran in turn. Its progress is
the count of ``before-port`` and ``after-port`` lines in ``timing/MODE/SS/audit.tsv``:

.. code-block:: text

   run of sdc, constrained and clocks            whole run
   12:49:51  func audit starts                   13:37:37  func and shift audits start
   12:59:20  before-port     10                  14:14:40  func before-port  1,410
   13:17:42  before-port    993                  14:36:49  func before-port  5,595
   13:45:22  before-port  5,391                  15:02:59  func after-port     421
   14:08:05  before-port  6,268, after-port 36   15:25:57  func after-port   1,525
   14:36:49  after-port   1,525                  15:57:19  func after-port   6,244; shift ended
   15:13:04  after-port   6,244                  15:58:25  the run ends
   15:13:44  func audit ends, shift audit starts
   15:25:46  shift before-port 202

The pace is 2,800 to 3,300 ports an hour where each port has its own paths, and several thousand an
hour over the ``lane_*`` buses, so that one mode's two passes take about 2 hours 20 minutes. The
earlier pace of about 1,650 ports an hour on run brezno_lpm_r16 kept the
whole run from ending within a session; at this pace and with the modes side by side it ends in
under three hours.

The layout was rebuilt from commit 302341f in a new build folder: its DEF is identical to the
trial's (MD5 7948a41b...), and the flow's final report reads the same setup and hold. The rebuild
showed a fault of the make files: the partition's GDS was named by a wildcard, which make reads
before the partition's views are copied, so a top built from scratch merged an empty ``lpm_port``
into its GDS, and sign-off's lvs check failed (1 of 3 items, ``lpm_port is not drawn as in its
library``). Commit dd1564c names the file as a path; the GDS merged again holds the partition's
shapes.

Run r21
-------

Commit 2aa625c takes the smaller leaf clusters into the top's flow, and its make files build the
tree again when the tree's options change. Run brezno_lpm_r21 is the trial above: the flow's stages
from the tree on, with these options, from r20's placement, which the flow builds the same from
scratch. Sign-off on r21 so far: setup +18.7 ps and hold +4.5 ps, electrical clean, skew 28.9 ps
and insertion 702.5 ps at the top's registers. The committed flow built from scratch in a new
build folder (commit 9af702e, ``make lpm_port-final`` then ``make brezno_lpm-final``, 16 minutes)
gives the trial's DEF bit for bit (MD5 25b983f0...), and its merged GDS holds the partition's
shapes. No other check has run on r21, and every other figure of this record and of the README is
r20's.

.. figure:: brezno_lpm_r21_routed.png

   The routed top, run r21.
