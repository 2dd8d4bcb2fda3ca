brezno_lpm r04: the committed RTL and partition, to a first global route
========================================================================

The flow as committed, on the RTL of 414e0c9 and stand-in views from the
partition's placed database with its whole body and ``FIFO_DEPTH`` = 8
(94.608 x 188.730 um). ``make -f flow/brezno_lpm/flow.mk brezno_lpm-grt
brezno_lpm-reports TOP_SCAN_MAX_FLOPS=1200`` took 12 minutes on four threads,
synthesis 45 s of it. The strip is 592.704 x 267.570 um, with the partitions at
a pitch of 97.2 um from (6.048, 8.640) um and the 70.2 um band above them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 62,929, of them 14,306 registers, 9,879 um2
   * - placed cells without taps
     - 93,290 (5,151 port buffers), 13,604 um2
   * - worst setup slack after placement repair
     - -627 ps (-69.0% of 909 ps), TNS -189,414 ps, 747 failing endpoints
   * - global route overflow
     - 217,120 (M2 66,330, M3 1,524, M4 73,676, M5 1,580, M6 72,775, M7 1,235)
   * - use of each layer's free tracks, whole strip
     - M2 51.3%, M3 40.6%, M4 60.5%, M5 37.9%, M6 68.2%, M7 22.6%
   * - share of the die over capacity
     - 10.6%
   * - nets across the band, on 2,965 free tracks
     - 1,901 to 2,191 between the columns, 3,353 at the centre (794 of the flow table)
   * - scan
     - 12 chains of 1,192 flops on ``core_clk``, ``scan_en`` tree of 1,396 nets, at most 34 loads a net
   * - pins against their partition pins
     - 4,608 lane and receive bits, 0.018 um off on average, 0.34 um at most, 6 out of order
   * - supplies
     - VDD and VSS each connected in one piece; 55 VDD and 72 VSS bumps, 635 feed points
   * - clock tree, unrepaired
     - skew 916 ps on ``core_clk``

Failing paths by the units at their ends, from ``report_timing.tcl``:

.. list-table::
   :header-rows: 1

   * - from, to
     - failing endpoints
     - worst
   * - column, column
     - 22
     - -627 ps
   * - arbiter, column
     - 267
     - -625 ps
   * - arbiter, arbiter (through a column)
     - 220
     - -433 ps
   * - column, crossbar destination register
     - 170
     - -380 ps
   * - arbiter, flow table
     - 54
     - -368 ps
   * - column, arbiter
     - 2
     - -195 ps
   * - reset synchronizer, crossbar destination register
     - 3
     - -172 ps
   * - ``core_rst_n``, partition
     - 6
     - -97 ps
   * - arbiter, crossbar destination register
     - 3
     - -3 ps

Findings
--------

* The band has 25.7 free M4 and M6 tracks a micron across it after the
  straps and the router's reduction, as the plan reckoned (26). At the plan's
  85% of those, the 2,191 nets between the columns need a band of 100 um and
  the 3,353 at the centre one of 154 um. With M2 counted as well (42.2 free
  tracks a micron) they need 61 and 94 um. The plan counted 1,470 crossing
  wires.
* The lookup stages update their entries from the steering writes of the
  same cycle, and those come from another column's lookup register and
  destination logic through the arbiter's grant at the centre. Each such path
  crosses half the strip twice in one cycle.
* A column's destination and request take the arbiter's credit and port
  conditions, and the arbiter's grant and credits take the request back, so
  arbiter paths also run out to a column and back.
* The broadcast buses carry a flit from its column to all six destination
  registers in one cycle, up to 490 um, and miss by up to 380 ps.
* The synchronized core reset reaches the destination registers 300 um away
  as a synchronous reset in one cycle.
* The partition's view takes 671 ps of the 909 ps ``core_rst_n`` bound inside
  the partition, which leaves the top 238 ps to reach ``u_port0`` and
  ``u_port5`` from the pin at the centre of the north edge. The steering wake
  misses by 96 ps at ``u_port5/host_wake_hint``.

.. image:: brezno_lpm_r04_placed.png

.. image:: brezno_lpm_r04_congestion.png
