brezno_lpm r01: placement guides for the top's units
=====================================================

The first committed top RTL (13b88c4) was placed with the partitions as
stand-in views taken from the partition's placed database (91.908 x 183.330
um), ``TOP_SCAN_MAX_FLOPS=1200`` on the command line (see below), and the
floorplan of the flow's first commit: 10.8 um channels, a 70.2 um band and a
108 um centre region.

.. list-table::
   :header-rows: 1

   * - trial
     - synthesized cells
     - worst setup slack after placement repair
   * - no guides (an earlier netlist of the same units)
     - 69,053
     - -803 ps, the columns drawn to the centre
   * - guides, units optimised across their borders, loose cells by neighbours
     - 67,997
     - -1,007 ps
   * - the same, loose cells by their loads
     - 67,997
     - -2,407 ps
   * - guides, units kept as modules in synthesis
     - 63,268 (14,306 registers, 9,910 um2)
     - -695 ps

Slacks are from ``flow/brezno_lpm/report_timing.tcl`` on ``3_place.odb`` at
SS with the functional constraints (uncertainty, 5% derates, scan flops and
clock gates in).

Findings and fixes
------------------

* Without guides the placer pulled all six stream columns towards the flow
  table at the centre, leaving the band over ``u_port0`` and ``u_port5`` empty.
* The placer keeps every cell that belongs to no group out of all group areas,
  repair and clock buffers included. The guides are therefore groups only for
  the global placement, and ``release_regions.tcl`` removes them before
  repair, legalisation and the clock tree.
* Optimised across the unit borders, synthesis left 9,303 cells with no unit in
  their names. Given the group of most of their neighbours, the crossbar's
  6-to-1 multiplexers landed by one of their six sources, and data paths ran
  274 to 516 to 76 to 546 um across the strip. Given the group of their loads,
  arbiter logic went to the columns. Synthesis now keeps the units as modules:
  every cell but 280 carries its unit's path, and the netlist came out 7%
  smaller.
* The flow table alone is 36,415 cells and 4,994 um2 of the 9,910, so a
  108 um centre region (about 7,000 um2 of rows) was 80% full before repair.
* 14,306 scan flops in the top's 12 chains make 1,193 a chain, above the
  1,000 that the scan plan allows. 15 chains would hold 954 each.
