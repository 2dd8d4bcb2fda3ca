lpm_port r03: first run on the whole partition RTL
==================================================

The RTL as it stood after commit 81e365e, with ``lpm_power_ctrl`` and edits of
``lpm_async_fifo``, ``lpm_lane_tx`` and ``lpm_port`` present but not yet
committed. ``make lpm_port-ci`` passed every check in 168 s on four threads, and
a second placement from the same floorplan gave the same databases bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 17,313, of them 5,858 registers; 8,521 um2 with the SRAMs
     - synthesis note FLOW-040, ``build/lpm_port/synth/counts.txt``
   * - core and die
     - core 90.126 x 181.980 um at (1.08, 1.08), die 92.286 x 184.140 um
     - ``build/lpm_port/floorplan.mk``
   * - placed cells
     - 20,169 without taps (16,266 RVT, 3,903 LVT, no SLVT)
     - floorplan check
   * - placed utilization
     - 57.6%
     - floorplan check
   * - chains
     - 7 on ``core_clk`` of 478 flops, 5 on ``phy_clk`` of 498 to 501
     - floorplan check
   * - worst setup slack after placement
     - +34 ps, ``u_crc_check.crc_syndrome[10]``; TNS 0
     - OpenROAD on ``3_place.def``, placement estimates
   * - worst port paths after placement
     - +56 ps from ``host_tx_data`` into ``u_crc_gen``, +182 ps to ``host_rx_data``, +286 ps to ``lane_tx_data``
     - the same
   * - global placement overflow
     - 0.0988
     - ``3_3_place_gp.log``
   * - equivalence with the RTL
     - synthesized netlist in 9 s, netlist after global placement in 22 s
     - ``build/lpm_port/equiv/*/run.log``

Core size
---------

The core is sized from this netlist. Its 17,309 cells take 3,443.9 um2 once
the 5,848 plain flops are counted as the scan flops that replace them, about
3,793 taps take 110.6 um2, and the four SRAMs 5,617.9 um2. At 56% that asks
for 16,379 um2; at a width to height of 1:2 the core is 90.126 x 181.980 um
(16,401 um2, 55.93%), which clears the SRAM stack of 168 um with 14 um to
spare. It is smaller than the plan's 94 x 187 um because the netlist has fewer
cells than the 28,000 estimated, although each, at about 0.20 um2 with its scan
flop, is larger than the 0.15 um2 assumed.

Findings
--------

* Synthesis put the latest path from ``host_tx_data`` into ``u_crc_gen`` and
  estimated ``core_clk`` 13 ps short once trees are built (FLOW-040).
  Placement repair, aiming 40 ps past the port budgets, closed it: that path
  keeps +56 ps, and the worst path is now inside ``u_crc_check`` at +34 ps.
  Both are the one-stage CRC over 224 bits, which is where the loss to the
  tree and routing will show first.
* 5,848 flops fill the 12 chains to at most 501, half the limit of 1,000, so
  ``PORT_SCAN_CHAINS`` = 12 stands.

.. image:: lpm_port_r03_placed.png
