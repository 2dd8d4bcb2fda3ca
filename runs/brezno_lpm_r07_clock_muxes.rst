brezno_lpm r07: clock muxes at their pins
=========================================

In r06 each PHY clock ran about 1.3 mm through ten tree buffers, out to its
clock mux and back to its partition, and the core clock had four buffers
ahead of its mux. The muxes were free cells, and their test inputs
(``scan_clk`` and ``scan_mode``, pinned at the north centre) drew them to the
middle of the strip. ``clock_muxes.tcl`` now fixes each mux in the row nearest
its functional clock's pin: the core clock's on the north edge by
``core_clk``, each PHY clock's on the south edge below its partition. The run
was r06's flow with that change (``TOP_VARIANT=r07``), 7 minutes to the
global route.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - PHY clock trees, wire and latency at the partition pin (slow)
     - 1,317 to 1,337 um, 420 to 830 ps
     - 10 to 12 um, 96 to 133 ps
   * - worst setup slack after placement repair
     - -33.9 ps
     - -189.5 ps
   * - global route overflow
     - 226
     - 66
   * - wires across the band's centre cut, on 2,965 tracks
     - 2,669
     - 2,422 (81.7%)

The trees are right now, but placement came out worse, from two causes that
the mux change did not touch:

* ``host_port_state`` of each partition feeds both ``sw_port_state`` on the
  north edge and the arbiter 300 um away, and repair hung the pin's buffer on
  the far end of the arbiter's branch (-189.5 ps on ``sw_port_state[1]``).
* The flow table's read, from a lookup stage's flow register through the
  256-entry multiplexer to the stage's port and count, reached -112 ps where
  r06 had it inside the slack. The table's cells spread over the whole 84 x
  254 um region in this placement, and the read crosses it.

.. image:: brezno_lpm_r07_placed.png
