brezno_lpm r03: the band at 100 um
==================================

The run of r02 with a 100 um band (``make -f flow/brezno_lpm/flow.mk
brezno_lpm-grt TOP_VARIANT=band100 CROSSBAR_BAND_UM=100``), to see whether
height alone makes room for the wiring. The strip grows to 590.004 x 292.140
um.

.. list-table::
   :header-rows: 1

   * - figure
     - band 70.2 um (r02)
     - band 100 um
   * - worst setup slack after placement repair
     - -594 ps
     - -732 ps
   * - crossbar paths, column to destination register
     - -213 ps
     - -423 ps
   * - placed cells without taps
     - 94,731
     - 97,796
   * - global route overflow
     - 287,562
     - 211,640
   * - share of the die over capacity
     - 18.1%
     - 11.5%
   * - nets across the centre, on free tracks
     - 3,318 on about 2,990
     - 4,240 on 4,247
   * - nets across the other cuts, on free tracks
     - 1,738 to 2,001 on about 2,990
     - 1,795 to 2,078 on 4,247

Findings
--------

* The crossing wires away from the centre fit either band. What overflows is
  the centre, where the flow table's 36,415 cells, its own 772 to 879 crossing
  nets and the buffers on the long paths all need the same tracks. The extra
  height cut the overflow by a quarter and spread the units, which cost
  139 ps on the worst path and 210 ps on the crossbar.
* The band stays at 70.2 um. The overflow calls for a smaller flow table or
  one split in two halves beside the centre, and for the RTL stages that take
  the long paths off the strip in one cycle, before the band is sized again.
