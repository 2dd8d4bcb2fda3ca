brezno_lpm r09: the arbiter amid the flow table (dropped)
=========================================================

In r08 the arbiter sat at the top of the centre region (half its cells above
y = 218 um) and the flow table below it down to y = 33 um, so each lookup's
read went 190 um down and back. This run gave the arbiter a region of its own
across the gap from 35% to 60% of the region's height, with the table above
and below it.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - worst setup slack after placement repair
     - -165.9 ps
     - -133.7 ps
   * - arbiter and flow table paths
     - -91.3 ps
     - -99.8 ps
   * - after the tree and its repair, setup and hold
     - not reached
     - -74.5 ps, +8.5 ps
   * - global route overflow
     - not reached
     - 16,051 (M3 8,963, M7 4,423, M5 2,429)

The read did not get faster, since its time is in the decoder's fan-out and the
multiplexer's depth, and the arbiter's own wires up to the columns and the
table's around it crowded the gap's upright tracks at (305, 124) um. The
arbiter went back into the centre region. The gain on the worst path came
from the ``sw_port_state`` pins, which in this run lay on a shorter branch by
chance.
