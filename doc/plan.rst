Plan
====

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die, which carries twelve of these blocks for its 72 ports. It sits between the switch core on the north side and the PHYs of six ports on the south side. Each port has four 64 Gb/s lanes that are put to sleep one at a time when they are idle and woken before traffic needs them. Flits for a port whose lanes are asleep or relocking are held in SRAM and drained in order once the lanes are up, and the top steers flows away from sleeping ports.

The block is built in ASAP7 for a 1.1 GHz core clock. It moves one flit per port per cycle in each direction, which is 282 Gb/s on the core side against 256 Gb/s on the four lanes of a port. The SerDes and PHY are outside the block. Ports, registers, flit formats, the link protocol and the outcome wherever two requests meet are specified in *Interface*, and this document does not repeat them.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 20 28

   * - level
     - module
     - instances
     - cells (placed, estimate)
     - macros
   * - top
     - ``brezno_lpm``
     - 1
     - 30,000
     - six ``lpm_port``
   * - partition
     - ``lpm_port``
     - ``u_port0`` to ``u_port5``
     - 28,000 each
     - four ``fakeram_256x128``

The top writes the six partition instances out one by one, without a generate loop, so that netlists and DEF carry plain names. The partition is hardened once and placed six times. It takes no parameter override from the top, and its sizes (``FIFO_DEPTH`` among them) are constants of ``lpm_pkg``. With four macros in each partition the block holds 24 SRAMs.

SRAMs are instantiated only inside ``lpm_sram_bank``. Clock gates, clock muxes and synchronizers are likewise reached only through ``lpm_clock_gate``, ``lpm_clock_mux``, ``lpm_sync`` and ``lpm_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - level
     - unit
     - job
   * - top
     - stream column (six)
     - input queue of four flits, registered ready, request to the centre
   * - top
     - flow table
     - 256 entries of home port and current port in flip-flops, in two halves split by the flow number's top bit, six lookup reads and one read for home writes, configuration writes and a write only when a flow's current port changes; a drain mark and flag for each of the 30 pairs of home and carrier port
   * - top
     - arbiter
     - credits, round robin for each destination, steering decision, configuration slot
   * - top
     - crossbar
     - six 224-bit broadcast buses, destination multiplexers and registers
   * - top
     - configuration decoder
     - register writes from configuration flits to the flow table, the top and the partitions
   * - partition
     - CRC generator and checker
     - CRC-32 over bits 255:32, one stage each
   * - partition
     - hold buffer
     - two-bank FIFO of 512 flits with bypass and in-order drain
   * - partition
     - transmit merge
     - control flit insertion, transmit FIFO write, credit return
   * - partition
     - asynchronous FIFOs
     - ``FIFO_DEPTH`` entries each way, Gray pointers, two-flop synchronizers
   * - partition
     - lane transmitter and receiver
     - striping and gathering at four, three, two or one lanes
   * - partition
     - receive filter
     - removal of link control flits, CRC error flag
   * - partition
     - power controller
     - idle timers, clamped thresholds, peer and PHY handshakes, port state
   * - partition
     - configuration registers
     - thresholds, break-even times, watermark, time-out, enable

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 909 ps
     - switch-core side of both levels
   * - ``phy_clk_0`` to ``phy_clk_5`` (top), ``phy_clk`` (partition)
     - 1,000 ps
     - PHY side of one port, asynchronous to ``core_clk`` and to the other ports
   * - ``scan_clk`` (top only)
     - 10 ns
     - scan shift

There are two modes, ``func`` and ``shift``. The clock muxes that select ``scan_clk`` are placed at the top only, one for ``core_clk`` near its pin and one for each ``phy_clk_N`` beside partition N. The partition therefore has no ``scan_clk`` port. Its shift-mode constraints create a clock named ``scan_clk`` on both ``core_clk`` and ``phy_clk``, so one timing view of the partition serves both modes at the top. ``scan_mode`` is static and is set by case analysis in both modes, and ``scan_en`` is 1 in shift and 0 in func.

No ASAP7 scan flop has an asynchronous reset, so functional flops use a synchronous reset or none. Each level synchronizes ``core_rst_n`` and ``phy_rst_n`` where they enter their domains, with asynchronous assertion and synchronous release, and the synchronizer is bypassed in ``scan_mode``. Because the synchronized resets assert at any point in the cycle, they only reset registers. Where a reset must also steer logic, as the partition's link reset does in the merge stage, it passes through a two-flop synchronizer first, and that register also resets every register that works with the merge stage (the transmit FIFO's write side and the power controller's link state), so that all of them change at one edge. A port's core domain therefore takes a ``phy_rst_n`` reset two or three ``core_clk`` edges late, as *Interface*, "Resets", states. The synchronizers of the two levels can release one cycle apart. The top therefore grants a port nothing while the port reports the reset state, and no port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone behaves as follows, and the full table is in *Interface*, "Resets". A ``core_rst_n`` reset clears the top and the core domain of every partition, hold buffers and registers included, and flushes every asynchronous FIFO. The ``phy_clk`` domains keep running, so lanes that are up stay up, each transmitter finishes its flit and each receiver keeps its alignment. Every ``lane_pd_req`` is released, which wakes the sleeping lanes. A ``phy_rst_n_N`` reset clears only port N's ``phy_clk`` domain and flushes that port's FIFOs. The flits dropped from the transmit FIFO return their credits, while the hold buffer, the registers and the top keep their state. The PHY of the port is reset with it, so the lanes go down at both ends, relock when the reset ends, and restart at four lanes on a flit boundary.

Flit format
-----------

Flits are 256 bits on both sides, with the kind, flow, payload and CRC fields given in *Interface*, "Flits".

Pipeline and latency
--------------------

In the transmit direction each core-side stream enters the top in the band above its partition. A flit is accepted into the stream's queue of four entries, whose ready is driven from a register, and its bits 31:0 are not stored because the partition writes the CRC. The flow number goes to the centre of the band, where the flow table gives the flow's destination and a central arbiter grants each destination to one stream per cycle. The grant returns to the stream's column, and bits 255:32 cross the strip on that stream's 224-bit broadcast bus to the destination column. There a six-to-one multiplexer and a register drive the partition below. Configuration flits are arbitrated as a seventh destination and are consumed by the decoder at the centre.

In the partition the flit gets its CRC. It bypasses the hold buffer only when a lane is usable, the hold buffer and its staging register are empty, the transmit FIFO has room and no link control flit waits, and is otherwise written into the hold buffer. The merge stage puts a waiting link control flit first and writes one flit per cycle into the transmit FIFO. In the ``phy_clk`` domain the lane transmitter sends each flit as four 64-bit words over the enabled lanes, and changes width only between flits.

In the receive direction the lane receiver builds each flit from the next four words marked by ``lane_rx_valid``, in lane order, so the receive width does not depend on decoding a control flit. It writes the receive FIFO. In the core domain the CRC is checked, link control flits go to the power controller, and data flits leave on the partition's north edge straight to the top's north pins through buffers. This side has no ready, since the core clock is faster than the lanes.

The latency limit is 8 ``core_clk`` cycles from the edge that accepts a flit on ``sw_tx_*`` to the edge that writes it into the transmit FIFO, for an awake port with an empty hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - stage
     - place
   * - 1
     - flow number and kind to the centre
     - column to band centre
   * - 2
     - flow table read into the lookup stage
     - band centre
   * - 3
     - arbitration, grant registered in the column's broadcast register and the destination's select
     - band centre to columns
   * - 4
     - crossbar, destination register
     - destination column
   * - 5
     - CRC generation
     - partition
   * - 6
     - hold buffer bypass and control flit merge
     - partition
   * - 7
     - transmit FIFO write
     - partition
   * - 8
     - spare
     - a mid-strip crossbar register (``CROSSBAR_BUS_STAGE``), used only if placed timing asks for it

The lookup, the arbiter and the flow table sit together at the centre, so that the loop from a request through its grant to the next lookup stays inside the centre. Every path that leaves the centre is registered at its far end: the grant in the stream's column and in the destination's column, the steering wake in the destination's column. Every column synchronizes ``core_rst_n`` itself, so no synchronized reset leaves the centre, and a column's ready and valid outputs are low from the first edge in reset. The first placement had the lookup in the columns, and that loop crossed half the strip twice in one cycle (run brezno_lpm_r04, -627 ps). Moving it to the centre took the transport edge 1 from the spares (run brezno_lpm_r05). The longest crossbar route, from a corner column to the far destination, is about 540 um in one cycle, which is why the last spare is kept for a mid-strip register. The bench's ``+test=latency`` run measures the figure.

Throughput is one flit per port per cycle in each direction. On the lanes that is one data flit per ``phy_clk`` cycle per port at four lanes, with the core side held back by ready. The bench reports it as ``lane_flits_per_cycle`` from the sustained ``+test=workload`` run, whose activity also feeds power analysis.

Flow control and credits
------------------------

Each destination port has a credit counter at the arbiter, set to 512 at reset. A grant takes a credit, and the partition returns it with one ``host_tx_credit`` pulse when the flit leaves the transmit FIFO, as seen through the synchronized read pointer, or is dropped by a flush. Link control flits are made and consumed inside the partition and need no credit. A stream whose head flit has no credit or loses arbitration waits, and its queue closes ``sw_tx_ready``.

Every data flit between its grant and its exit from the transmit FIFO holds a credit, so the partition and the registers that feed it hold at most 512 flits. That is the capacity of the hold buffer. A flit that cannot bypass always finds a free entry, and the partition needs no ready towards the top. A full credit count also means that none of the port's flits is anywhere between the grant and the lanes, which the steering rule relies on.

The hold buffer can only fill to 512 less the flits that hold a credit elsewhere, so a watermark near 512 might not be passed. At the largest accepted ``FIFO_DEPTH`` of 8, those flits are:

* up to 8 in the transmit FIFO,
* up to 6 in registers outside the buffer (the destination register, the two spare registers, the CRC stage, the write staging register and the merge stage),
* up to 4 that have left the FIFO while their credit is still in the read-pointer synchronizer and the credit pulse register.

In the worst case the buffer therefore stops at about 494 flits (512 less 18), and a higher watermark might not wake the lanes. The watermark in use is clamped at ``WATERMARK_MAX`` (480), 32 below the credit limit, which leaves 14 flits of margin for a further pipeline register without a new clamp.

Steering
--------

Each flow table entry holds the flow's home port, written by configuration, and its current port, written by steering. A configuration write changes only the home port, and the current port follows by the rules below. A flow moves off its current port only when all lanes of that port are asleep, all 512 of its credits are back and no other stream's lookup stage holds a flit bound for that port. The flit then goes to the next awake port in ascending order, and the entry's current port is rewritten in the same cycle, with the lookups taking the cycle's move and home writes into the reads of that cycle. If no port is awake, the flit goes to the current port and wakes it.

A steered flow moves back to its home port as soon as the home port is awake. Its next flit waits at lookup until the flits granted to its current port have left it, and the home port is kept awake meanwhile, so that a flow granted faster than its carrier drains still goes home. Whether they have left is kept per ordered pair of home port H and carrier port C, not per flow, so that the table's entries are written only when a flow's current port changes. Each port has a 10-bit count of flits granted to it and a 10-bit count of credits it has returned. Each pair has a 10-bit mark, which follows C's grant count (after the cycle's grants) while the lookups see H not awake and freezes at the end of the first cycle in which they see it awake, and a drain flag, which sets when C's returned count less the mark, modulo 1024 and read as a signed number, is zero or more, or when C has all 512 credits back, and clears whenever the mark takes a new value, so also while H is seen not awake. A configuration write that changes a flow's home to H while the flow sits on C re-takes the mark of (H, C) and clears its flag, since that flow's flits reached C while H was not its home. The exact rule, its bound under repeated home writes and its cases are in the interface specification ("Drain marks").

The mark freezes by cycles, not by grants: a flit that was looked up before H woke and waits for a credit at C may never be granted, and a mark that kept following C's grants until such grants ended would never let the flag set. Ten bits are enough because the credits allow at most 512 of a port's flits to be outstanding: at the freeze the returned count less the mark lies between -512 and 0, and since the flag is evaluated in every cycle and the returned count moves by one at most a cycle, the flag sets at the first cycle the difference reaches zero and cannot be passed by a wrap.

This replaces the first pass's table, which held each flow's grant count at its last grant (16 bits an entry) and was written on every grant: it took about 31,600 of the top's 62,239 synthesized cells, and its six 256-to-1 read ports of 16 bits needed the tracks of the crossbar band's centre (runs brezno_lpm_r05 and brezno_lpm_r16).

A port that carries steered flows and holds more than ``STEER_WATERMARK`` flits wakes their home ports, so that steered traffic does not pile up on one port. Order is kept for the flits of one flow from one stream, in the order in which they leave the transmit FIFOs.

Lane power
----------

Each lane has a 20-bit idle timer that counts ``core_clk`` cycles, restarts whenever the port carries a data flit in either direction, stays at zero while the lane is not usable, and saturates. A lane woken by a hint or a relock therefore waits a full threshold before it is asked to sleep again. Lanes sleep one at a time from lane 3 down. A lane is put to sleep when its timer is at or above its threshold, the lanes above it are already asleep, and the peer agrees.

The threshold is a prediction that an idle period will last, and sleep is only worth its cost beyond the break-even time. The leakage saved while a unit is off has to repay the energy spent switching it off and on again. "Microarchitectural Techniques for Power Gating of Execution Units" derives this break-even point in section 2.1, "Fundamentals", and section 4, "Time-Based Power Gating", uses an idle-count threshold as the trigger. "Fine-Grained Run-Time Power Gating through Co-optimization of Circuit, Architecture, and System Software Design" states the same balance in section 2.3, "Break-Even Time of Power Gating". The compiler-directed papers build on it, in "Compiler-Directed Fine Grain Power Gating for Leakage Power Reduction in Microprocessor Functional Units", section 2.1, "Leakage Reduction by Power Gating", and in "Compiler-Directed Functional Unit Shutdown for Microarchitecture Power Optimization", section 3.2.1, "Overhead Energy and BreakEven Cycles".

Hardware therefore clamps each lane's threshold in use to at least one above that lane's break-even register, so a lane sleeps only after an idle period that has already outlasted its break-even time. The threshold is also held at or below 2\ :sup:`20` - 2, which the saturating timer can reach. The registers keep what was written, and the clamps are given in *Interface*, "Registers".

Sleep is negotiated with the peer by link control flits that carry a lane mask and a sequence number, and only grant permission. The acknowledge is the responder's width marker, and the requester answers it with a marker of its own. Each end narrows right after its own marker, at a flit boundary, and raises ``lane_pd_req`` only after it has sent its marker and received the peer's. The PHY takes a lane down only while both ends' requests are high, and an end that does not see ``lane_relock_done`` fall within its time-out lowers its request and uses the lane again. A request or answer lost to a CRC error is repeated with the same sequence number, so the loss costs time and nothing else. On the last lane no lane can carry a repeated answer, so the repeat is ignored there and both ends give up at their time-outs. Lane 0 commits to sleep only while the port's transmit path is empty. Every sleeping lane is woken when the hold buffer passes its watermark, when a data flit waits while no lane is usable, on ``sw_wake_hint`` for the port, and while ``POWER_ENABLE`` is clear. A wake condition that arises during a handshake is latched and applied when the handshake ends. The handshake, its time-outs and the PHY behaviour assumed are specified in *Interface*, "Lane power".

Memories
--------

Each partition holds two banks. A bank is two ``fakeram_256x128`` macros side by side in width, giving 256 words of 256 bits, so the buffer holds 512 flits. Entries alternate between banks. Whenever the occupancy is even, a write and a read fall on the same bank in the same cycle, so the read goes first and a write staging register holds the write for one cycle. The buffer takes one write and gives one read in every cycle.

The macro is single-port with a one-cycle read. The kit gives it a typical Liberty view only (218 ps clock to output, 50 ps setup and hold), and no slow or fast view. Sign-off derates its arcs by 10%, and the SRAM timing figures in this project are estimates.

Asynchronous FIFOs
------------------

Each port has a transmit and a receive FIFO between ``core_clk`` and its ``phy_clk``, with Gray-coded pointers and two-flop synchronizers. 6 to 8 entries are accepted with throughput unchanged, and ``FIFO_DEPTH`` is 8.

A FIFO sustains one flit per cycle only if its depth covers the pointer round trip. A write is seen by the reader after two synchronizer stages and up to one cycle of phase, the read pointer moves one cycle later, and it returns to the writer through two more stages. The round trip is close to six cycles, so the depth decides whether a port keeps up, and a shortfall shows as a rate of depth over round trip. The receive FIFO has no back-pressure towards the lanes. Its reader runs on the faster clock, but its writer sees free entries only through the same round trip, so the depth must cover that trip on this side as well.

The bench measures the rate as ``lane_flits_per_cycle`` in the ``+test=workload`` run. At a depth of 6 it read 0.9998, so 6 keeps up. The depth was then set by size: the first placed partition had 20,142 cells at 6 and 22,500 at 8 (runs lpm_port_r04 and lpm_port_r05), and 8 is the accepted value nearest the planned 28,000.

Scan and clock gating
---------------------

The technology set-up writes its own dont-use list in place of the platform's default, which bars ``SDF*`` and ``ICG*``. The project's list keeps the ``SDFH*`` scan flops and the ``ICG*`` clock gates usable, and bars ``DFFHQx4``, which has no scan twin.

Scan is full, with separate chains for each clock domain so that no chain crosses from one clock tree to another. A chain holds at most about 1,000 flops. Partition chains are brought out to top ports, as numbered in *Interface*, "Ports of the top", and never cross a partition edge. Reset synchronizer flops stay off the chains, and no chain ends on the first stage of a synchronizer. The flow swaps flops for ``SDFH*`` after the floorplan and stitches the chains by location after a first global placement.

Clock gates (``ICG*``, with the test enable on ``scan_en``) gate the FIFO entries, the hold buffer's staging register, the crossbar registers and the timers. The CI floorplan and scan check holds the placed design to these rules.

Floorplan
---------

The block is a strip along the die edge, planned at about 3:1. The six partitions stand in a row along the strip's south edge with channels of at most 12 um between them. The top's logic fills a band along the north edge, arranged as six stream columns above the partitions with the flow table, the arbiter and the configuration decoder at the centre. A narrow band along the south edge holds the top's port buffers for ``lane_*``. Each stream's pins sit above its partition, so the home path is short and only steered traffic crosses the strip.

The band's height is set by the crossbar, not by its cells. About 1,470 wires cross the middle of the strip, six 224-bit buses and about 120 control wires, and they run east to west on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - result
   * - M4 at a 48 nm pitch and M6 at 64 nm
     - 36.5 tracks per um
   * - less the band's own power grid
     - about 34 tracks per um
   * - less the router's 25% capacity reduction
     - about 26 tracks per um
   * - at 85% use
     - about 22 wires per um
   * - 1,470 wires
     - about 67 um

The band is sized at 70 um, and the first global route of the top checks it.

The flow table stands as two halves of 128 entries beside the band's centre, split by the flow number's top bit, with the lookup stages, the arbiter, the drain marks and the configuration decoder between them. Each half's read multiplexers stay on its own side of the centre cut, which then carries only the flow numbers, the read results and the writes, about 130 wires. In one piece at the centre the table's six reads would add about 650 wires to a cut that held 2,834 wires on 3,202 usable tracks in the 70.2 um band (run brezno_lpm_r16), about 109%, and the band would need about 86 um. The channel between ``u_port2`` and ``u_port3`` is held to the 12 um limit like the others, and the band's height is set from the first global route of the revised top by the centre cut's wires against its tracks.

Each partition has its ``host_*`` pins on its north edge and its ``lane_*`` pins on its south edge, in bit order, matching the top's ``sw_*`` pins above it and its ``lane_*`` pins below it. Each edge carries 528 pins, an average pitch of about 178 nm along 94 um.

In the partition the four SRAMs stand in two columns, flush with the west and east core edges, one bank to a column with its two macros stacked. The macros' pins, all on one side on M4, are turned to face the centre. The logic runs between the columns, with the transmit path from north to south and the receive path from south to north. The CRC units sit near the north edge and the FIFOs and lane logic near the south edge.

Partition utilization is taken as standard cells with taps, without fill and decap, plus macros, over the core area, measured on the routed design. A macro is 16.72 by 84.0 um (1,404.5 um2), so four take 5,618 um2. At 28,000 cells of about 0.15 um2 (4,200 um2) and 56% utilization, the core is (4,200 + 5,618) / 0.56, about 17,500 um2, which is about 94 by 187 um at 1:2. Six partitions and five channels make the strip about 630 um wide. With the 70 um band and the south buffer band it is about 265 um high, near 2.4:1 rather than 3:1 because of the crossbar band.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

RTL freeze is declared on the RTL of commit b8c9754. After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The outline is fixed at RTL freeze from the routed areas of the first full pass, and each level's ``die_area_um2`` then has a goal at its value. The partition's core was sized from the synthesized netlist at 56%, and routing brought it to 60.9%, since hold repair at two corners in two modes, the clock trees and timing repair add about a quarter to the cell area. The frozen outline keeps the partition's width, so that the top's partition pitch of 97.2 um and its channels stay on the 10.8 um strap grid, and takes the height that brings the routed area to 56%.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - step
     - result
   * - routed standard cells with taps, run lpm_port_r11
     - 4,852 um2
   * - four SRAMs
     - 5,618 um2
   * - at 56% utilization
     - 18,696 um2 of core
   * - core width kept at 1,710 sites
     - 92.340 um
   * - core height, 750 rows of 0.27 um
     - 202.500 um (55.99%)
   * - die, with 1.08 um of margin on each side
     - 94.500 x 204.660 um

The top's outline follows from the partition's. Its width is the six partitions at a pitch of 97.2 um, which leaves channels of 2.7 um, and 5.94 um at each end, rounded to the track grid. Its height is the 8.64 um south band, the partition and the crossbar band. The first full pass needed an 86.4 um gap between ``u_port2`` and ``u_port3`` for its flow table (run brezno_lpm_r06). With the revised table the gap is gone, and the band's height was set from the first global routes of the revised top (run brezno_lpm_r17): at 70.2 um the centre cut carried about 3,100 nets on 3,202 usable tracks and global route ended 13,382 tracks over capacity, at 86.4 um it carries about 2,500 on 3,948 tracks and about 600 tracks remain over capacity at the table's halves and the middle columns' foot, which a 97.2 um band did not clear either (531), and detailed routing clears them. The band is therefore 86.4 um, 16 pitches of the 5.4 um strap grid.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - step
     - result
   * - six partitions at a 97.2 um pitch, 94.500 um wide
     - 580.500 um
   * - 6.048 um at each end, on the track grid
     - 592.596 um of die width
   * - south band, partition, crossbar band
     - 8.640 + 204.660 + 86.400 um
   * - die height
     - 299.700 um
   * - strip ratio
     - 1.98 : 1

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - die
     - core
   * - ``lpm_port``
     - 94.500 x 204.660 um (19,340 um2)
     - 92.340 x 202.500 um
   * - ``brezno_lpm``
     - 592.596 x 299.700 um (177,601 um2)
     - 591.516 x 298.620 um

The first full pass had the partition at 94.500 x 188.460 um and the top at 678.996 x 267.300 um, and then at 678.996 x 283.500 um (192,495 um2) with the centre gap. The second pass is laid out on the frozen outline: the partition's flow takes its core from it (``LPM_PORT_CORE_UM``) and the top's die follows from the partition's height. Routed, the partition fills 55.9% of it (run lpm_port_r12).

Partition signals and supplies use M1 to M6, with supply pins on M6. Top signals use up to M7, and M8 and M9 carry power only.

Power grid
----------

The partition grid has M1 rails and M5 and M6 straps, with M5 straps over the SRAMs to reach their M4 supply stripes. The top adds M7 straps over the partitions' M6 supply pins, and M8 and M9 straps fed from the bump positions, which are given to sign-off as power sources. Each bump's source is spread across its pad, not placed at one point.

The limit is a static drop of 2% per rail at 3 mW per SRAM. The drops of the two levels add, so the limit is shared between them. The bump-fed M8 and M9 grid reads about 1.3% at this power density, and a partition grid about 0.2%. The top is given 1.5% and the partition 0.5%, which keeps about 0.2% of margin at the top and 0.3% in the partition within the 2%. Sign-off ir at both levels measures them.

Timing budgets
--------------

The cycle budget at SS, 0.63 V and 100 C is derived as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - less
     - left
   * - ``core_clk`` period
     -
     - 909 ps
   * - setup uncertainty
     - 25 ps
     - 884 ps
   * - clock derate, about
     - 40 ps
     - 844 ps
   * - setup of the capturing flop
     - 22 ps
     - 822 ps
   * - 5% data derate (822 / 1.05)
     - 39 ps
     - 783 ps
   * - scan flop clock to output, about
     - 90 ps
     - about 690 ps

About 690 ps of logic and wire are therefore left in each ``core_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - level
     - ports
     - budget
     - source
   * - top
     - ``sw_*``
     - 410 ps
     - the specification, in ``func``
   * - top
     - ``lane_*``
     - 350 ps
     - the specification, in ``func``
   * - partition
     - ``host_*`` but ``host_wake_hint``
     - 450 ps
     - 410 ps at the top pins plus about 40 ps of top port buffer and wire to the partition edge
   * - partition
     - ``host_wake_hint``
     - 560 ps
     - 410 ps at the top pin plus the 120 ps that the top's first routed run spent through the band, where no register stands, and 30 ps of margin
   * - partition
     - ``lane_*`` inputs
     - 450 ps
     - 350 ps at the top pins plus about 100 ps through the south buffer band
   * - partition
     - ``lane_*`` outputs
     - 780 ps
     - 350 ps at the top pins, about 60 ps through the south buffer band, and the clock latency of both levels, which the top's budget includes

Both levels count a port budget from the mean clock arrival at their own registers. The top balances its ``core_clk`` registers to the partition's, so on ``host_*`` both count from about the same arrival, and the partition budget is what the top's budget leaves after its port buffers and wires. Inside the partition that is 459 ps of a ``core_clk`` cycle on ``host_*``. The ``host_tx_*`` and ``host_cfg_*`` inputs come from registers in the column above, so 450 ps is conservative for them, and ``host_rx_*`` sets the figure. ``sw_wake_hint`` is the exception: it runs from the top's north edge through the crossbar band to the partition's pin with no register, and the top's first routed run (brezno_lpm_r15) missed it by 79.4 ps at 450 ps, so its partition budget is 560 ps.

The top has no register on a PHY clock, so its ``lane_*`` budget counts from the ``phy_clk_N`` port, and the whole clock latency to the partition's registers, about 100 ps of the top's tree to the partition pin and about 230 ps inside, falls within it. In run brezno_lpm_r15 the top left a lane output 451 ps after the partition's ``phy_clk`` pin, and the partition gave ``lane_pd_req`` 565 ps after it, since its 450 ps counted from its own registers. The partition's lane outputs therefore leave 780 ps outside its registers' mean arrival: an output then leaves the partition about 420 ps after its clock pin. Lane inputs reach the partition pin about 300 ps before its registers' clock there, so 450 ps outside them is more than the top needs.

RTL long paths are fixed in the RTL until placed worst setup slack is no worse than -5% of the period (-45 ps), with scan, clock gates, derates and uncertainty in place. That gate applies to the RTL only. Placement repair aims first at +40 ps on paths that cross a partition edge, which covers the clock derate of about 40 ps that those paths only see once the clock tree is built, and then at the loss measured from each stage to sign-off on this block. The stage margin table at both levels records those losses in runs/.

The clock derate of about 40 ps in the cycle budget is 5% early and 5% late of a 400 ps insertion delay. The top does not reach it. Its ``core_clk`` registers are balanced to the partitions' registers, which sit about 325 ps behind the partition's clock pin (run lpm_port_r13), and the pins lie up to 300 um from the clock mux at the north edge, which the tree crosses in four or five buffers of 35 to 65 ps on M4 to M6. The top's registers therefore see about 650 ps (647 ps in run brezno_lpm_r20, 704 ps in run brezno_lpm_r18 before its wire capacitance was fitted again), and the tree's trials in run brezno_lpm_r17, including a hand-built trunk, found none much below 550 ps with the partitions balanced. The larger derate falls on paths inside the top and across the partition edge, which still meet sign-off's setup, and it sets most of the top's hold cells on the port inputs, which count from the mean arrival with no minimum delay.

SLVT cells are at most 35% of the cells at each level, and LVT and RVT are free.

The resistance and capacitance per layer, M1 to M7, are fitted to extraction on this block. The correlation run after the first routed pass of each level records them in runs/, with the global-route estimate of the 200 worst routed paths against extracted delay (within 5%).

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 20 22

   * - level
     - placed, estimate
     - limit
     - synthesized, at most
   * - partition
     - 28,000
     - 56,000
     - 84,000
   * - top
     - 94,000
     - 90,000
     - 135,000

The limit is twice the logic estimate, and the synthesized netlist may reach 1.5 times the limit. The top's estimate of logic is about 45,000 synthesized cells, after the correction below.

The first runs corrected both estimates. The partition synthesizes to about 19,000 cells (19,050 in run lpm_port_r13) and places as about 28,600 with its clock tree and hold cells, and it stays far inside its limit. The top's first table, 256 entries of 16 bits with six read ports of 256 to 1 and a write on every grant, took about 31,600 of its 62,239 synthesized cells (run brezno_lpm_r16). The revised table, six bits an entry written only on a move, with drain marks per pair of ports, brings the top to 40,919 synthesized cells and 14,369 registers (commit c6131a3), against the corrected estimate of about 45,000.

Placed, the top is larger than its logic. In run brezno_lpm_r20 it has 57,848 cells after placement (without taps and the six partitions) and 91,747 routed, without fill, taps and decap, of which 19,219 are hold delay cells: 12,868 put in after the clock tree and the rest in global route's repair, with cells that repair resized; the routed design's repair adds none. They come from the top's clock insertion of about 650 ps under the 5% derate against port inputs with no minimum delay, and from the scan chains' shift paths, and the insertion cannot fall much while the top's registers are balanced to the partitions', which add about 325 ps of their own (run brezno_lpm_r17). Run brezno_lpm_r18, whose wire capacitance on M4 and M7 read 8.2% and 5.3% high and whose routed repair padded hold after global route, had 110,430 routed cells and 35,194 hold delay cells. The top thus places about 92,000 cells against the plan's 94,000, and the block about 91,700 + 6 x 28,616 = 263,400 against the 185,000 that the requirements estimate. The top's insertion delay is the lever on that excess.

Technology set-up
-----------------

The technology set-up is written at build time by ``flow/tech/make_tech.py`` from the ASAP7 platform as installed under ``$FLOW_HOME/platforms/asap7``. It reads the kit's cell LEFs and Liberty files where they lie and writes ``build/tech/settings.mk``, ``settings.tcl`` and ``dont_use.txt``, which synthesis, both layout flows and the project's checks read. Against the kit it only bars cells and narrows layer ranges. No file of the kit is changed or copied into the project, and ``make kit-copies`` checks that no committed file has the content of a kit file.

The script stops when the kit does not match what the set-up assumes: five Liberty files for each threshold flavour and corner, a layout for every Liberty cell, and every clock and hold cell that it names present in the kit. The kit carries the RVT FF ``SIMPLE`` library twice, as ``211120`` and ``250407`` with the same content, and the ``250407`` file is left out so that no cell is read twice.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - item
     - set-up
     - reason
   * - dont-use list
     - the project's own list of 195 cells in place of the platform's default
     - the platform's default also bars ``SDF*`` and ``ICG*``, which scan and clock gating need
   * - small cells
     - the platform's bars on ``*x1p*`` and ``*xp*`` kept (177 cells over three flavours)
     - the weakest cells are kept out to ease congestion, as the platform intends
   * - ``DFFHQx4`` and ``DFFLQx4``
     - barred in every flavour
     - neither has a scan twin, so the swap to ``SDFH*`` after the floorplan could not replace them
   * - free flavours
     - RVT and LVT, for synthesis and every repair
     -
   * - limited flavour
     - SLVT, at most 35% of a level's cells, used only by the top's layout repair
     - SLVT leaks most, and only the arbiter's and the flow table's reads needed it after placement (run brezno_lpm_r08). The partition uses none.
   * - clock cells
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f`` in RVT as the tree's buffers, and ``CKINVDCx8`` to ``x16`` in RVT listed
     - with one flavour in the tree its delay tracks one set of devices across corners. Neither flow uses the listed inverters.
   * - hold cells
     - ``HB1xp67`` to ``HB4xp67`` in RVT, barred by the ``*xp*`` pattern and freed only for the hold repair after the clock tree
     - synthesis and setup repair would otherwise pick delay cells. The top also puts chains of ``HB4xp67`` ahead of the partitions' lane and scan inputs.
   * - partition layers
     - signals on M2 to M6, supply pins on M6
     - M7 is left to the top, which routes over the partitions
   * - top layers
     - signals on M2 to M7, M8 and M9 for power only
     - the bump-fed grid takes the two top layers
   * - SRAM
     - ``fakeram_256x128`` LEF and its one typical Liberty view at every corner
     - the kit has no slow or fast view of it (see "Memories")

The flows give the router only the dont-use entries of the flavours that a level loads, so the partition's list holds no SLVT names.

Models
------

The link handshake and the transmit pipeline are model-checked in Murphi before their RTL is written (``model/link_handshake.m`` and ``model/tx_pipeline.m``, run by ``make model``). doc/models.rst describes the models, what they leave out, and what had to be decided to write them.
