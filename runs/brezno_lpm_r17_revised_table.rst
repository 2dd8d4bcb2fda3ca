brezno_lpm r17: the revised flow table without the centre gap, global route and clock tree trials
===============================================================================================

The revised flow table (commit c6131a3) keeps the home and current port only, in two halves of 128
entries, with drain marks per pair of home and carrier port. It synthesizes to 40,919 cells and
14,369 registers, against 62,464 and 16,587 for the table of run r16. The top was then laid out
without the 86.4 um centre gap, with the six partitions at their 97.2 um pitch and 2.7 um channels,
so the strip is 592.596 um wide. Each trial below ran from the floorplan to global route on six
threads (about 15 minutes), on the partition of run lpm_port_r12 unless noted, and was judged by the
router's overflow after the stage's last repair, the band report
(``flow/brezno_lpm/band_usage.py``) and the placed timing report (``report_timing.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 18 18

   * - trial
     - floorplan
     - placed worst setup
     - centre cut
     - overflow after global route
   * - 1
     - 70.2 um band; 40 um centre box, 36 um table halves; RTL before the halves kept their
       hierarchy, so their read multiplexers voted themselves into the centre box (14,194 cells)
       until a forward pass gave them to the halves (7,895 centre, 5,276 and 5,446 halves)
     - -327.9 ps (configuration decoder to the table's early read for a home write)
     - 3,116 nets on 3,202 tracks
     - 13,382 tracks on 11,582 edges
   * - 2
     - 1 with each stream's crossbar register stage on its own side of the middle
     -
     - 3,082 nets on 3,202 tracks
     - 13,050 tracks
   * - 3
     - 2 with an 86.4 um band, 48 um centre box, 40 um halves
     -
     - 3,038 nets on 3,948 tracks
     - 208 tracks after the first route, 773 after the repairs
   * - 4
     - 3 on the committed RTL (halves with their own hierarchy)
     - -33.3 ps (6 endpoints)
     - 2,468 nets, 66 of them the table's, on 3,948 tracks
     - 589 tracks on 582 edges
   * - 5
     - 4 with a 97.2 um band and 48 um halves
     -
     -
     - 531 tracks on 518 edges
   * - 6
     - 4 with a 16.2 um strip along the band's foot for the crossbar destination registers
     -
     -
     - 71 tracks after the first route, 18,726 after the repairs
   * - 7
     - 4 with one full route of 100 congestion iterations after the repairs
     -
     -
     - 234 tracks, but setup fell to -17.9 ps with no repair after it
   * - 8
     - 4 with 48 um halves and their cells padded by one site, partition of run lpm_port_r13
     - -129.4 ps (the same early read)
     -
     - 634 tracks; routed, sign-off setup +30.5 ps and output hold -5.5 ps at the fast corner in
       shift

.. figure:: brezno_lpm_r17_congestion.png

   Trial 4 after global route, use of the adjusted capacity from blue to red; the two lobes stand
   at the table's halves and the band's foot over the middle partitions.

The table's wiring no longer decides the band's height. At 70.2 um the centre cut carried about
3,100 nets, of which the table's were about 250: 1,353 were the six broadcast buses leaving the
crossbar's register stage, and most of the rest the arbiter's own nets, which the cut runs through.
With the halves keeping their own hierarchy the table's share fell to 66 nets (trial 4). The 86.4 um band took the overflow from 13,382 tracks to about 600, and
a taller band or wider halves gained little more (trials 5 and 8), since what remains lies at the
edges of the halves and at the foot of the two middle columns, where repair buffers and hold cells
are legalized. The strip along the band's foot cleared the first route (71 tracks) but left the
destination registers no room for repair, and global route ended far worse. The full route at the end
of the stage is not kept, because its detours cost setup that no later step repairs. Detailed routing
clears the remaining overflow in two minutes with no violation in every trial that was routed.

The early read of the table for a home write, from the crossbar's register stage through the
configuration decoder's select into both halves, is the worst RTL path. With 40 um halves it meets
the -45 ps gate for RTL long paths (trial 4), and with 48 um halves and padding it does not (trial 8).
The final floorplan keeps the 40 um halves and the 86.4 um band.

Clock tree
----------

The top's ``core_clk`` tree was tried on its own, on the placed top of run r16 and of trial 4, with
``clock_tree_synthesis`` alone in a session of the router (23 s a tree after a load of about three
minutes):

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - tree
     - levels
     - latest register
     - partition pins
   * - stock clusters (run r16's settings)
     - 17
     - 699 ps
     - 362 ps
   * - leaf clusters of up to 64 sinks within 120 um
     - 14
     - 626 ps
     - 279 to 350 ps
   * - the same with LVT tree buffers
     - 17
     - 609 ps
     -
   * - the same without the partitions' insertion delay
     - 14
     - 424 to 686 ps
     - 527 ps
   * - revised RTL (trial 4), 64-sink clusters
     - 13
     - 603 ps
     -
   * - own trunk: a buffer at the mux, one to the band's foot, one each half, one node above each
       partition's pin, trees grown under the nodes and the clock gates
     -
     - 750 to 840 ps
     - 280 to 400 ps

The partitions' own insertion delay is about 280 ps (325 ps in lpm_port_r13), and the top balances its
registers to the partitions' registers, so the top's registers can come no earlier than the
partitions' clock pins plus that delay. Reaching the pins from the clock mux at the north edge takes
four or five buffers over up to 300 um of M4 to M6, each stage 35 to 65 ps, so about 250 ps, and the
top's registers then sit near 550 ps at the least. The hand-built trunk did not beat the tree
builder: its unbuffered runs of 100 to 150 um made each stage slow, and the trees under the nodes
balanced the partitions' pins against the gated registers. The 64-sink clusters are kept
(``tools/brezno_lpm.mk``), and the insertion delay stays open against the 400 ps of the plan. The
tree's 5% derate is what sets the top's hold cells: about 13,900 after the tree and a similar number
in global route's repair.

Not checked here: detailed routing and sign-off of trials 1 to 7, whose figures are from global route.
