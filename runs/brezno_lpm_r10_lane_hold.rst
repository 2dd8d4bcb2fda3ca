brezno_lpm r10: branch buffers, and hold at the lane inputs
===========================================================

Changes against r08:

* ``regions.tcl`` gives each partition output that feeds both a top pin and
  the centre (``host_port_state``, two bits a port) a buffer of its own for
  the centre's branch, in the partition's column, so that the pin's path stays
  short whatever repair does with the long branch.
* The flow's global-route track reduction is 0.25 on M2 and M3 and 0.15 on M4
  to M7 (``global_route.tcl``), where the gap's upright wires crowd.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - worst setup slack after placement repair
     - -116.2 ps (``sw_tx_data`` to a column's ``tx_ready``), arbiter -72.8 ps
   * - after the tree and its repair, setup and hold
     - -34.6 ps (TNS -192 ps), -247.6 ps
   * - delay cells inserted by hold repair
     - 18,412
   * - global route overflow
     - 34
   * - wires across the band's centre cut
     - 2,531 on 2,969 tracks (85.2%)

Findings
--------

* Hold repair left the partitions' lane inputs alone: ``lane_rx_data[138]``
  into ``u_port0`` missed hold by 208.7 ps at the slow corner with no delay
  cell on it. The partition's view asks 122 ps of hold after its PHY clock
  pin, the pin's clock comes 111 ps after the port's edge, and the port's
  budget counts from that edge, since the top has no register on a PHY
  clock. Four ``HB4xp67`` delay cells before each of the 1,584 lane input pins
  met hold by 32.8 ps at both corners and left 248 ps of setup, in a trial on
  this run's tree. ``post_cts.tcl`` now inserts them ahead of hold repair
  (``TOP_LANE_HOLD_CELLS``).
* Repair estimated the partitions' pins at their middle, put whole buffer
  chains over the partitions, and the first heuristic sent some chains to the
  south strip by the average place of their connections (the -116 ps path ran
  from the north edge down to y = 16 um and back). ``place_repair.tcl`` now
  sends a cell south only if it joins a south pin or a partition's lane pin.
* A trial with a south band of 17.28 um, for room for the delay cells, left
  room that global placement filled with loose crossbar inverters, and the
  crossbar's select paths went to -273 ps. The south band stays at 8.64 um,
  which holds the 6,336 delay cells.
