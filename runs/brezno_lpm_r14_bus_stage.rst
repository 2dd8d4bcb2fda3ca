brezno_lpm r14: the crossbar's register stage at mid-strip
==========================================================

With the gap at the centre the strip is 679 um wide, and in r13 a broadcast
bus still crossed up to 600 um of it and a destination multiplexer in one
cycle. This run turns on the spare stage of the plan (``CROSSBAR_BUS_STAGE``
in ``rtl/lpm_pkg.sv``): each stream's bus and each destination's select pass
a register, and the stage's 1,344 flops stand in a region of their own in the
band above the gap, halfway from every stream to its farthest destination. The
transmit latency rises from seven cycles to eight, the limit. The stage's
flops make 16,585 scan flops, over 1,000 a chain in fifteen chains, so the top
has seventeen (``TOP_SCAN_CHAINS``), and the functional constraints count the
top's chains from the scan ports. The RTL passes the twelve bench runs with a
latency of 8 and 0.9998 flits per cycle. Its mutant runs catch 25 of 30 over
all modules, under the bar of 85%, against 26 with the stage off: the bench no
longer sees bit 5 of the arbiter's round-robin mask stuck at 0. The flow also lifts the case analysis
on ``scan_mode`` for one repair of its net, whose inverter drives the seven
clock muxes across the strip (sign-off read a slew of 3.1 ns there in r11).
``make -f flow/brezno_lpm/flow.mk brezno_lpm-final TOP_VARIANT=r14`` took 17
minutes on four threads from synthesis, beside the bench.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - synthesized cells, registers
     - 60,105, 14,936
     - 62,464, 16,587
   * - worst setup after placement repair (``report_timing.tcl``)
     - -98.2 ps
     - -139.7 ps, switch ports into the columns and one ``sw_rx_data`` path
   * - after the tree and its repair, setup and hold
     - -31.8 ps, +3.7 ps
     - -15.8 ps by the repair's own count, +7.5 ps
   * - global route overflow, edges short of tracks
     - 30, 0
     - 68, 0
   * - wires across the band's centre cut, on its usable tracks
     - 2,854 on 2,965 (the router's reduction taken as 0.25)
     - 3,120 on 3,205 (97.4%, the flow's reductions)
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - final setup, TNS (slow)
     - -61.3 ps, -1,782 ps
     - -11.4 ps, -46 ps
   * - final hold, TNS (fast)
     - -13.0 ps, -43 ps
     - -5.8 ps, -9 ps
   * - cells without taps and fill, area
     - 123,390, 16,480 um2
     - 128,687, 17,279 um2
   * - SLVT cells, delay cells
     - 16.4%, 15,977
     - 11.7%, 18,883

The final misses, from the final report:

.. code-block:: text

   sw_tx_data[1277] -> g_stream[4].u_column.tx_ready            -11.35  slow
   sw_tx_valid[5]   -> g_stream[5].u_column.held_count[2]       -10.15  slow
   sw_wake_hint[2]  -> u_port2                                    -6.08  slow
   sw_tx_data[1188] -> g_stream[4].u_column.g_slot[1].body[132]   -5.11  slow
   scan_in[25]      -> u_port0 (hold)                             -3.40  fast

Findings
--------

* The crossbar left the list of failing paths: the worst bus path now
  crosses half the strip into the stage and half out of it.
* What fails is the switch side's input budget: 410 ps of the 909 ps period
  are outside, and a column's queue count and ``tx_ready`` take the flit's kind
  through the intake logic in what is left. ``sw_wake_hint`` into a partition
  has only the difference between the partition's 450 ps budget and the
  top's 410 ps.
* The core clock reaches the partitions' pins about 370 ps before the top's
  registers (335 ps against 700 ps at the slow corner), the insertion delay of
  the partition's view, so the tree is balanced to the registers inside them.
* The band's centre cut is at 97.4% of its tracks, with the flow's track
  reductions of 0.25 on M2 and M3 and 0.15 above; M2 alone is at 113% there
  and the router moves the rest onto M4 and M6.
* One delay cell before each PHY-clocked partition scan input leaves hold
  3.4 ps short at the fast corner; two are needed.

.. image:: brezno_lpm_r14_routed.png

.. image:: brezno_lpm_r14_congestion.png
