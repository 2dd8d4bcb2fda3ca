lpm_port r04: the committed partition RTL
=========================================

The RTL of commit 505176c, with the power controller and the five reset
synchronizers, and the constraints as they now stand: each chain's scan ports
on the clock of its chain, and both resets bounded by the core period.
``make lpm_port-ci`` passed every check in 194 s on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 17,334, of them 5,858 registers; 8,518 um2 with the SRAMs
     - synthesis note FLOW-040, ``build/lpm_port/synth/counts.txt``
   * - core and die
     - core 90.126 x 181.710 um at (1.08, 1.08), sized for 55.99%; die 92.286 x 183.870 um
     - ``build/lpm_port/floorplan.mk``
   * - placed cells
     - 20,142 without taps (16,486 RVT, 3,656 LVT, no SLVT)
     - floorplan check
   * - placed utilization
     - 57.7%
     - floorplan check
   * - chains
     - 0 to 6 on ``core_clk``, 478 flops each; 7 to 11 on ``phy_clk``, 498 to 501; the ten reset synchronizer flops stay plain
     - floorplan check, ``2_1_floorplan.log``
   * - worst setup slack after placement
     - +44 ps, ``u_crc_check.crc_syndrome[5]`` (+32 ps by the placer's own estimate); TNS 0
     - OpenROAD on ``3_place.def``; ``3_4_place_resized.log``
   * - worst port paths after placement
     - +56 ps from ``host_tx_data`` into ``u_crc_gen``, +188 ps to ``host_rx_data``, +306 ps to ``lane_tx_data``, +382 ps from the lane inputs
     - OpenROAD on ``3_place.def``
   * - global placement overflow
     - 0.0986
     - ``3_3_place_gp.log``
   * - equivalence with the RTL
     - synthesized netlist in 12 s, netlist after global placement in 22 s
     - ``build/lpm_port/equiv/*/run.log``

Findings and fixes
------------------

* ``u_core_phy_reset_sync`` takes ``phy_rst_n`` into the core domain, and the
  link synchronizers take both resets into both domains. A bound of one PHY
  period on ``phy_rst_n`` was too loose for the core side, so both resets are
  now bounded by 909 ps.
* With the chains split by flop count at stitch time, the functional
  constraints could not know which scan ports belong to ``phy_clk``, and a
  ``phy_clk`` chain's ports were timed on ``core_clk`` through the crossing
  bounds, without a hold check. The split is now fixed in the flow settings
  (``LPM_SCAN_SPLIT``: 7 on ``core_clk``, 5 on ``phy_clk``), the stitcher
  refuses it if it strays more than one chain from the flop counts (6.86 and
  5.14 here), and the constraints time each chain's ports on its own clock.
  The top then has no path between ``core_clk`` and a ``phy_clk_N`` outside its
  partitions, so its crossing bounds moved to ``brezno_lpm.func_flat.sdc`` for
  flat timing.
* Two placements from the same floorplan gave the same databases bit for bit
  (``3_5_place_dp`` sha1 equal), so the runs repeat at four threads and seed 1.

.. image:: lpm_port_r04_placed.png
