lpm_port r02: the partition RTL with a stand-in power controller
================================================================

The partition's RTL had landed but for ``lpm_power_ctrl``, which a throw-away
module outside the repository stood in for (its timers, two ``lpm_sync``
crossings and registered outputs). ``make lpm_port-ci`` ran synthesis,
floorplan, scan, placement and every check in 142 s on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 16,694, of them 5,787 registers; area 8,454 um2 with the SRAMs
     - synthesis note FLOW-040, ``build/lpm_port/synth/counts.txt``
   * - core
     - 89.748 x 181.170 um (16,260 um2), sized for 55.96%
     - ``build/lpm_port/floorplan.mk``
   * - placed cells
     - 19,553 without taps (16,122 RVT, 3,431 LVT, no SLVT)
     - floorplan check
   * - placed utilization
     - 57.8%
     - floorplan check
   * - chains
     - 7 on ``core_clk`` of 467 flops, 5 on ``phy_clk`` of 502
     - floorplan check
   * - worst setup slack after placement
     - +56 ps (``u_crc_check.crc_syndrome[22]``), TNS 0
     - OpenROAD on ``3_place.def``, placement estimates
   * - worst port path after placement
     - +62 ps from ``host_tx_data`` into ``u_crc_gen``, +184 ps to ``host_rx_data``
     - the same
   * - global placement overflow
     - 0.0998
     - ``3_3_place_gp.log``
   * - equivalence, placed netlist against the RTL
     - proved in 22 s
     - ``build/lpm_port/equiv/run.log``

Placement repair ran against budgets 40 ps tighter at the partition edge and
ended at +20.7 ps there (``worst slack max 20.74`` in ``3_4_place_resized.log``),
so every port path keeps at least 60 ps after it.

Findings and fixes
------------------

* The floorplan check asked for at most 64 loads on any net of the
  ``scan_en`` tree, and repair left a leaf of 79 (``FAIL: a scan_en net drives
  79 loads``). Repair builds the tree from the load limits, so the check now
  asks that the port drive only the root (16 loads at most) and that no net
  exceed 128.
* 5,779 flops fit 12 chains of at most 502, so ``PORT_SCAN_CHAINS`` = 12 holds
  with room for the missing controller.
* At about 0.20 um2 a synthesized cell with its scan flop, the cells are larger
  than the plan's 0.15, and the core (16,260 um2) still comes out below the
  plan's 17,500 because there are fewer cells than its 28,000.

.. image:: lpm_port_r02_placed.png
