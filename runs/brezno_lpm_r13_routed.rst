brezno_lpm r11 to r13: the top routed to GDS
============================================

The flow now runs past placement: the clock tree with the constraints read
again against it and repair at both corners, the lane inputs' delay cells,
global route with repair on its parasitics, detailed route on M2 to M7 with
antenna repair, filler cells, the final report with each corner's extracted
parasitics read again, and the GDS merged with the partition's. ``make -f
flow/brezno_lpm/flow.mk brezno_lpm-final TOP_VARIANT=r13`` took 14 minutes on
six threads from the synthesized netlist, detailed route 4 of them. The views
are the partition's final ones, and the RTL is that of 89054d3 with the
arbiter's change of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
     - r13
   * - change
     - r10 with the lane delay cells, south band 8.64 um
     - south strip blocked in global placement, repair at global route
     - no blockage, loose cells join a group by nets of up to 64 pins, cells moved off the partitions take their connections' mean x, hold margin 0 at global route
   * - worst setup after placement repair (``report_timing.tcl``)
     - -193.4 ps, crossbar select paths
     - -92.5 ps, lane paths
     - -98.2 ps, one ``sw_rx_data`` path; arbiter -54.5 ps
   * - after the tree and its repair, setup and hold
     - -69.3 ps, +8.8 ps
     - -312.4 ps, +12.0 ps
     - -31.8 ps, +3.7 ps
   * - global route overflow
     - 35
     - 20,874
     - 30
   * - detailed route violations, antenna violations
     - 0, 0
     - stopped
     - 0, 0
   * - final setup, TNS (slow)
     - -208.1 ps, -50,274 ps
     - not reached
     - -61.3 ps, -1,782 ps
   * - final hold, TNS (fast)
     - -20.5 ps, -663 ps
     - not reached
     - -13.0 ps, -43 ps
   * - cells without taps and fill, area
     - 103,890, 14,748 um2
     - not reached
     - 123,390, 16,480 um2
   * - SLVT cells, delay cells
     - 11.9%, 19,577
     - not reached
     - 16.4%, 15,977
   * - wires across the band's centre cut, on 2,965 tracks
     - not kept
     - not kept
     - 2,854 (96.3%)

Findings
--------

* In r11 the placement estimate took the broadcast buses' long wires for far
  less than they routed: the worst final path ran from ``g_stream[5]``'s
  broadcast register to ``u_crossbar.g_column[2]``'s through six ``BUFx2``
  cells with slews up to 190 ps, at -208 ps. Repair on the global route's
  parasitics (r13) took the crossbar off the final list.
* Global placement parks loose cells in free rows: with the south strip open,
  crossbar inverters landed there and their select chains crossed the
  partitions' height twice (r11). Blocking the strip (r12) drove every loose
  cell into the band, and the router overflowed by 20,874. r13 leaves the strip
  open and lets a cell join the group of its loads through nets of up to 64
  pins, which holds the select copies' decoders in their columns.
* Repair places a partition pin at the partition's middle, so it builds buffer
  chains over the partitions and through the gap. Cells over the partitions
  now move to the edge and to the mean x of their connections.
* At the global route the hold repair, at the flow's margin of 10 ps, added
  13,010 buffers in r12; at a margin of 0 it added 15,051 in r13 still, since
  hold moves by a few picoseconds on every port path once the routes are
  estimated. These take room in the band's columns.
* The final misses of r13 are the switch inputs into a column's counts and
  ``tx_ready`` (-61 ps from ``sw_tx_data[766]``), the lookup stages' flow
  table read (-52 ps), ``sw_wake_hint[1]`` into ``u_port1`` (-47 ps), and the
  hold of the partitions' PHY-clocked scan inputs (-13 ps at the fast
  corner). ``post_cts.tcl`` now gives each partition scan input a delay cell.
* The switch-side port paths into and out of the partitions leave the top
  about 40 ps: the partition's own ``host_*`` budget is 450 ps outside it, and
  the top's ``sw_*`` budget 410 ps, so the band's 70 um between the partition
  pin and the top pin must fit in the difference.

.. image:: brezno_lpm_r13_routed.png
