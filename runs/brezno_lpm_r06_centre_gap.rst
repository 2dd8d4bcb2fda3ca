brezno_lpm r06: a gap at the centre for the flow table
======================================================

Run r05 filled the band's centre with the flow table, and 3,714 nets crossed
the centre cut on 2,965 tracks. The global router left 215,105 tracks of
overflow, most of it inside the centre region, where the table's own wiring
needs about twice the tracks that a 160 um region of the 70.2 um band holds.
The band's height was tried in r03 and barely helped, so this run widens the
strip instead: ``u_port3`` to ``u_port5`` move east by a gap of 86.4 um (a
multiple of the 10.8 um grid that keeps every track and strap in phase), and
the flow table, arbiter and configuration decoder take the gap between
``u_port2`` and ``u_port3`` and the band above it. Every net across the centre
can now also cross below the band. The strip grows to 679.104 x 267.570 um.

The RTL of 5459183 gives each destination column eight copies of its select
register, one for each 28-bit slice of the bus, in place of one that drove all
224 multiplexers. It passes the twelve bench runs with a latency of 7 and
0.9998 flits per cycle. The views of the partition are its final ones. The run
was ``make -f flow/brezno_lpm/flow.mk brezno_lpm-place brezno_lpm-reports
TOP_VARIANT=r06 TOP_ALLOW_CONGESTION=1`` on six threads, 13 minutes to the
global route.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - synthesized cells
     - 59,446 (14,678 registers)
     - 60,481 (14,930 registers)
   * - placed cells without taps
     - 90,878
     - 84,382, 13,057 um2
   * - worst setup slack after placement repair
     - -55 ps
     - -33.9 ps (-3.7% of 909 ps)
   * - total negative slack, failing endpoints
     - -3,097 ps, 161
     - -559 ps, 64
   * - global route overflow
     - 215,105
     - 226 (M2 52, M4 99, M6 70)
   * - nets across the band's centre cut, of them the flow table's
     - 3,714, 1,089
     - 1,664, 73
   * - wires across the centre cut on its 2,965 usable tracks
     - 5,954 (200.8%)
     - 2,669 (90.0%)

Failing endpoints by unit, from ``report_timing.tcl``:

.. code-block:: text

   from -> to                       endpoints   worst ps
   arbiter -> arbiter                     57      -33.9
   arbiter -> crossbar                     1      -11.1
   crossbar -> crossbar                    4       -9.5
   arbiter -> column                       2       -6.3

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup after placement
     - global route overflow
   * - gap 64.8 um, a 160 um region in the band joined to the gap, density 0.60, the partition's stand-in views
     - -120.4 ps, a select copy's inverter legalized 100 um down into a channel
     - about 27,000 when stopped, vertical in the gap
   * - gap 64.8 um, density 0.45, final views, channel rows removed
     - -215 ps, port buffers legalized to the south strip
     - 46,815 when stopped
   * - gap 86.4 um, density 0.50
     - -211.4 ps, the same
     - 278
   * - r06: cells off the partitions before legalization, the centre region one box
     - -33.9 ps
     - 226

Findings and fixes
------------------

* The select copies took the crossbar paths from -55 ps to a few ps, as soon
  as legalization stopped moving their cells far.
* Legalization moved cells up to 106 um: repair leaves some buffers over the
  partitions and in the 2.6 um channels between them, and the legalizer puts
  each on the nearest free row, often in the south strip on the far side of the
  partition. ``channels.tcl`` now removes the rows and taps of the channels,
  and ``place_repair.tcl`` moves each cell that stands over the partitions to
  their edge on the side of its connections first. The largest move fell to
  7 um.
* A region of several boxes is placed as its bounding box, so the joined
  region let configuration decoder cells into the south strip under
  ``u_port3``. The centre region is now the gap and the band above it alone,
  84 x 254 um.
* A denser or narrower gap overflows in its middle, where the table's read
  multiplexers run upright to the arbiter. At 86.4 um and a density of 0.50 the
  router keeps its overflow to a few hundred tracks.
* The clock tree built for the global route ran each PHY clock about 1.3 mm
  through ten buffers: the clock muxes, free to move, were drawn to the test
  pins at the north centre, and the trees of the PHY clocks went there and back.
  Hold stayed at -579 ps after 18,400 delay cells. ``clock_muxes.tcl`` now fixes
  each mux in the row by its functional clock's pin.
* The remaining failures are the arbiter's own paths: about 30 gates from a
  lookup stage's count through the destination rule and the grant to the
  credit registers, with wires of a few femtofarads.

.. image:: brezno_lpm_r06_placed.png

.. image:: brezno_lpm_r06_congestion.png
