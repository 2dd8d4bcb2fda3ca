Integration
===========

Brezno-LPM is hardened as the block ``brezno_lpm``, a strip that stands along an edge of the switch die with its north edge towards the switch core and its south edge towards the PHYs of its six ports. The die carries the block twelve times. The block holds six instances ``u_port0`` to ``u_port5`` of the hardened partition ``lpm_port`` in a row along its south edge, and its own logic in a band along the north edge. ``make handoff`` writes the views that the die needs into ``build/handoff/brezno_lpm`` and ``build/handoff/lpm_port``, each folder with a ``MANIFEST.txt`` that names every file with its size, checksum and source. The figures below name the run that they come from.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``brezno_lpm.gds``
     - the routed block, merged with the partitions' GDS
   * - ``brezno_lpm.lef``
     - the abstract: outline, pins and supply straps, every layer blocked over the whole area
   * - ``brezno_lpm_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing view of each corner, in func, written in a session of its own with one corner loaded and the partitions' views of that corner
   * - ``brezno_lpm_slow_clocks.txt`` and the other corners
     - clock arrivals at the block's registers and at the partitions' clock pins, as sign-off's timer reads them
   * - ``brezno_lpm.v``
     - routed netlist, with the partitions as instances of ``lpm_port``
   * - ``brezno_lpm_slow.spef`` and the other corners
     - parasitics as sign-off extracted them. ASAP7 has one set of extraction rules, so the three files have the same content.
   * - ``brezno_lpm.func.sdc``, ``brezno_lpm.shift.sdc``
     - constraints of the two modes
   * - ``lpm_port.*``
     - the same views of the partition, whose LEF and Liberty come from the partition's own flow

The timing views are written from the func constraints as the layout was timed with them, without ``set_driving_cell``, since the model would count the driving cell into every arc. The layout's constraints add one exception to the func mode, a false path from ``scan_clk``, because the router's timer infers a gating check at each clock mux where sign-off's does not. Without it the views carry setup and hold arcs from ``scan_clk`` to ``core_clk``. Both SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which puts each port budget on the register nearest the mean clock arrival, and need that file, or a procedure of the same name, where the die times the block.

``make handoff-checks`` reads each abstract back into the router, places one instance and compares its size, pins and blocked layers with the layout, and times one instance of the block's Liberty against the port budgets at each corner (``checks/lef_readback.tcl``, ``checks/port_budgets.tcl``). ``make handoff-cases`` shows both checks failing on edited inputs from ``tests/cases``.

Outline and orientation
-----------------------

The outline of the top follows from the partition's height and the partition pitch, as *Plan*, "Outline at RTL freeze", derives it. The rows of this table change with every layout of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - figure
     - run
   * - die of ``brezno_lpm``
     - 592.596 x 299.700 um
     - brezno_lpm_r23
   * - core of ``brezno_lpm``
     - 591.516 x 298.620 um
     - brezno_lpm_r23
   * - partitions' lower left corners, y = 8.640 um
     - x = 6.048, 103.248, 200.448, 297.648, 394.848 and 492.048 um
     - brezno_lpm_r23
   * - partition pitch, and channel between partitions
     - 97.2 um, 2.7 um
     - brezno_lpm_r23
   * - die of ``lpm_port``
     - 94.500 x 204.660 um
     - lpm_port_r14

The block is placed with its south edge on the die's PHY side. The partitions are placed in orientation N inside it. The abstract declares no ``SYMMETRY``, so a placer that honours it takes the block in orientation N only. Each mirrored placement on the die must be asked for explicitly and checked against the die's track grid.

Pins and layers
---------------

Every signal pin is a 0.024 x 0.192 um rectangle on M5 that touches the north or the south edge. The pins of a bus stand in bit order from west to east, each above or below the partition pin that it feeds or that drives it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - edge
     - pins
     - place
   * - north
     - ``sw_tx_*``, ``sw_wake_hint``, ``sw_port_state``, ``sw_rx_*`` of stream N
     - above partition N, at the partition's ``host_*`` pins; ``sw_tx_data`` bits 31:0 of each stream, which the partition does not see, continue the bit order west of bit 32
   * - north
     - ``scan_in`` and ``scan_out`` of partition N's twelve chains
     - above partition N, at its scan pins
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - the middle of the gap between ``u_port2`` and ``u_port3``
   * - north
     - ``scan_in`` and ``scan_out`` of the block's own seventeen chains
     - in the gap between partitions nearest each chain's slice of the strip
   * - south
     - ``lane_*`` of port N, ``phy_clk_N``, ``phy_rst_n_N``
     - below partition N, at the partition's ``lane_*``, ``phy_clk`` and ``phy_rst_n`` pins

Signals of the block are routed on M2 to M7, and M8 and M9 carry only the supply grid. The abstract blocks M1 to M9 over the whole outline, pins aside, so the die routes to the edge pins and does not cross the block. The partition's abstract blocks M1 to M6 and leaves M7 to M9 open, which the block uses over it.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, brought out as straps on M9 in the abstract. M8 (horizontal) and M9 (vertical) carry straps 1.6 um wide, a strap of each supply every 10 um. The bumps stand on a 50 um grid for each supply, the ``VDD`` grid centred on the middle of the block and the ``VSS`` grid shifted 25 um in x and in y, with pads of 16 um. Sign-off's drop analysis feeds the grid at the straps under each pad.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - figure
     - run
   * - centre of the ``VDD`` bump grid, in block coordinates
     - (296.298, 149.850) um
     - brezno_lpm_r23
   * - bumps whose centre falls on the block
     - 55 ``VDD``, 72 ``VSS``
     - brezno_lpm_r23
   * - static drop, block's share and measured
     - 1.5%, 0.59% on ``VDD`` and 0.53% on ``VSS``
     - brezno_lpm_r23
   * - static drop, partition's share and measured
     - 0.5%, 0.41% on ``VDD`` and 0.36% on ``VSS``
     - lpm_port_r14

The limit is a static drop of 2% a rail, counted from the bump pads on M9 at 3 mW a SRAM, and the block and its partitions share it. The drop in the bumps, the package and the die's own supply ahead of the pads is not part of it.

Clocks
------

``core_clk`` (909 ps) clocks the block's band and the core side of every partition. Each port has its own ``phy_clk_N`` (1,000 ps), asynchronous to ``core_clk`` and to the other ports, which reaches only partition N. The block holds no register on a PHY clock. ``scan_clk`` (10 ns) replaces all seven clocks in scan shift through seven clock muxes, one beside the ``core_clk`` pin and one beside each ``phy_clk_N`` pin, selected by ``scan_mode``. The muxes are glitch-free ``OA222`` cells, which sign-off's timer gives no gating check.

The clock tree balances the block's ``core_clk`` registers to the partitions' own registers, so the arrivals at the block's registers hold the partitions' insertion delay (about 300 ps). The die must balance the registers that drive and take ``sw_*`` to the mean arrival at the block's registers, since the port budgets count from there. The figures below are midway between early and late arrival at the slow corner, with the constraints' 5% derates, as the block's hand-off file ``brezno_lpm_slow_clocks.txt`` gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - arrival, slow corner
     - figure
     - run
   * - ``core_clk`` at the block's 14,381 registers, mean
     - 635.1 ps (619.3 to 650.7)
     - brezno_lpm_r23
   * - ``core_clk`` at the partitions' ``core_clk`` pins, early to late
     - 323 to 406 ps
     - brezno_lpm_r23
   * - ``phy_clk_N`` at partition N's ``phy_clk`` pin, early to late
     - 88 to 128 ps
     - brezno_lpm_r23
   * - ``core_clk`` inside the partition, its own tree
     - 302 ps
     - lpm_port_r14

The Liberty views carry the insertion delay of each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``.

Resets
------

``core_rst_n`` and each ``phy_rst_n_N`` are active low and may be asserted and released at any time, each on its own. Each is synchronized where it enters a clock domain, asserting at once and releasing after two edges of that domain's clock, and must stay low for at least three cycles of the slower clock that it resets. In ``scan_mode`` the synchronizers are bypassed. The full behaviour is in *Interface*, "Resets".

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - resets the block's band and the core side of every partition, the hold buffers included, and flushes every asynchronous FIFO. ``sw_tx_ready`` stays low until the block's synchronizer releases. The PHY sides keep running, so lanes that are up stay up, and every ``lane_pd_req`` falls within three ``phy_clk`` cycles, which wakes every sleeping lane.
   * - ``phy_rst_n_N``
     - resets port N's PHY side and flushes that port's FIFOs, returning the credits of the flits dropped from its transmit FIFO. The hold buffer, the registers and the band keep their state. The port reports the reset state, the band grants it nothing, and its lanes go down and relock when the reset ends. The port's PHY is reset with it.

Scan
----

Scan is full, with 89 chains: the block's own 17 on ``core_clk`` and 12 in each partition, the first seven on ``core_clk`` and the last five on ``phy_clk_N``. A chain holds at most 1,000 flops and never crosses a partition edge or a clock domain. Port N's chains are ``scan_in`` and ``scan_out`` bits ``17 + 12 N`` to ``28 + 12 N``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks and timing
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``phy_clk_0`` to ``phy_clk_5``; the scan ports are held and timed against 100 ps
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every register; the tester drives and strobes every pin 2 ns from ``scan_clk``

Port budgets
------------

The specification gives the die 410 ps outside the block on ``sw_*`` and 350 ps on ``lane_*``, in func at the slow corner. ``sw_*`` counts from the mean ``core_clk`` arrival at the block's registers, and ``lane_*`` from the ``phy_clk_N`` pin, since the block has no register on a PHY clock. The minimum delay outside is 0 ps on both.

``checks/port_budgets.tcl`` times one instance of the block's Liberty view in OpenSTA with these budgets, the block's clocks at their ports, the reference register's early and late arrival from the clocks file, and the 5% derates that the block's constraints put on a view. Its figures are the slack of the worst path of each group. On the slow corner of run brezno_lpm_r16 they read 1 to 10 ps below sign-off's slack check of the same layout at the same ports; the table below is from run brezno_lpm_r23.

.. include:: results/port_budgets.rst

The ``sw_*`` inputs have the tightest figures (setup +6.9 ps at the slow corner and hold +7.7 ps at the fast corner, in run brezno_lpm_r23), so a die register that launches into them earlier or later than the block's mean ``core_clk`` arrival takes that time straight off one of them.

SRAM views
----------

Each partition holds four ``fakeram_256x128`` macros. The kit gives the macro a typical Liberty view only and no layout. Every corner times it from the typical view with 10% derates early and late, so every figure through an SRAM arc, in the partitions' views and in the block's, is an estimate. The GDS of both levels holds ``fakeram_256x128`` as an empty cell, which the die must fill with the memory's own layout before DRC and LVS of the die.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - the block's whole sign-off
     - the layouts are now lpm_port_r15 and brezno_lpm_r24, and the views above are still those of lpm_port_r14 and brezno_lpm_r23, since ``make handoff`` was not run again. The partition's whole run on r15 is in its run record. On brezno_lpm_r24 sign-off's slack check passes (setup +0.8 ps, hold +0.2 ps) with 17 other checks in a run of their own, and no whole run of the block has ended on r23 or r24. The block is not signed off until a whole run ends SIGNOFF PASS
   * - core clock insertion and skew
     - 671.1 ps on average at the block's registers against a goal of 400 ps, and a skew of 58.9 ps against 45.5 ps (run brezno_lpm_r24, on sign-off's extraction); the tree is balanced to the partitions' own registers, about 300 ps behind their clock pin
   * - SRAM layout and slow and fast views
     - not in the kit; see "SRAM views"
   * - mirrored placement
     - the abstract declares no ``SYMMETRY``
