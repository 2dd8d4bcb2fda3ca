brezno_lpm r02: first global route, 70.2 um band
================================================

The top RTL of r01 with the units kept, a 160 um centre region, and the
partitions' stand-in views bloated so that each partition blocks M1 to M6 over
its whole area. The partitions stand at a pitch of 97.2 um from (6.048, 8.640)
um with 5.292 um channels, and the strip is 590.004 x 262.170 um. The flow ran
to a global route after an unrepaired clock tree (``make -f
flow/brezno_lpm/flow.mk brezno_lpm-grt``, about 10 minutes on four threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack after placement repair
     - -594 ps (-65.3% of 909 ps), TNS -168,853 ps, 824 failing endpoints
   * - placed cells
     - 94,731 without taps (5,505 port buffers), 13,769 um2
   * - global route overflow
     - 287,562 (M2 86,826, M3 6,400, M4 91,363, M5 5,532, M6 90,482, M7 6,959)
   * - use of each layer's free tracks, whole strip
     - M2 49.8%, M3 42.3%, M4 57.8%, M5 40.2%, M6 65.1%, M7 29.4%
   * - share of the die over capacity
     - 18.1%, worst 432% at (289.6, 189.2) um by the router
   * - clock tree, unrepaired
     - 14,313 sinks on ``core_clk``, skew 843 ps
   * - pins against their partition pins
     - 4,608 lane and receive bits, 0.02 um off on average, 0.34 um at most

The router's summary is from ``5_1_grt.log``. The cut table is from
``flow/brezno_lpm/band_usage.py`` on the router's guides: nets with a
horizontal guide across an upright cut in the band, against the free
M2, M4 and M6 tracks there after the supply straps and the router's 25%
reduction.

.. list-table::
   :header-rows: 1

   * - cut (x um)
     - nets across
     - of them the flow table's
     - free tracks
   * - 100.6 (between columns 0 and 1)
     - 1,738
     - 0
     - 2,758
   * - 197.8
     - 2,001
     - 0
     - 2,758
   * - 295.0 (centre)
     - 3,318
     - 772
     - 2,758
   * - 392.2
     - 1,999
     - 0
     - 2,758
   * - 489.4
     - 1,777
     - 0
     - 2,758

The first version of the script spread M2's grouped tracks too tightly and
counted 19% too few of them. Corrected, each cut has about 2,990 free tracks,
1,180 of them on M2.

Findings and fixes
------------------

* Taken from the placed partition, the views blocked only the shapes placed so
  far, and the router ran the top's wires through ``u_port2`` and ``u_port3``
  on M2, M4 and M6. The views now block each layer that the partition uses.
* With the partitions blocked, 52 of their M6 scan pins had no access point
  (``DRT-0073``): at (5.94 + 102.6 N, 6.48) um their M4 and M6 tracks missed
  the top's. The partition origins are now on every shared track grid and the
  rows (0.432 um across, 8.64 um up), at a pitch that also holds the 5.4 um
  strap period, and the top's M6 straps continue the partitions' own across
  the channels.
* The band does not hold the wiring at 70.2 um. Away from the centre 1,738 to
  2,001 nets cross it, more than the plan's 1,470 and 96 to 111% of the free
  M4 and M6 tracks alone. The broadcast buses are 1,344 of them, and the
  lookup, steering, credit and configuration buses the rest. At the centre the
  flow table adds 772 nets of its own and its dense local wiring, and the band
  overflows from x = 120 to 470 um. In ``brezno_lpm_r02_congestion.png`` each
  pixel is a routing tile, blue empty, green half full, yellow at 85% and red
  full or over.
* The worst paths after placement repair, by the units at their ends:

  .. list-table::
     :header-rows: 1

     * - from, to
       - failing endpoints
       - worst
     * - column, column
       - 181
       - -594 ps
     * - arbiter, column
       - 107
       - -573 ps
     * - column, arbiter
       - 140
       - -433 ps
     * - arbiter, arbiter (through a column)
       - 82
       - -370 ps
     * - column, flow table
       - 31
       - -255 ps
     * - arbiter, flow table
       - 25
       - -247 ps
     * - column, crossbar destination register
       - 258
       - -213 ps

.. image:: brezno_lpm_r02_placed.png

.. image:: brezno_lpm_r02_congestion.png
