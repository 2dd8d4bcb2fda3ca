Design review
=============

The plan was reviewed before design work began, in independent passes that had only the requirements and the plan. Each pass worked concrete cases through it and reported only faults that it could show with a failing case, and the plan was then fixed. Rows R1 to R14 are those faults. Rows I1 to I3 are decisions taken when the interface was specified that changed the plan, each with the case it answers. Rows R15 to R19 came from a second reading of the plan and the requirements. Each has a bench run written for it, which was seen to fail on the RTL before its fix or, where the RTL already handled the case, on a deliberately broken copy. Row R20 came from the top's first routed run, which failed on it, and is covered by the routed runs that follow the fix.

.. csv-table::
   :header: id, failing case, severity, fix, covered by, status
   :widths: 4, 34, 8, 30, 18, 6

   R1, "A stream sends at full rate to its awake port. The core side offers 1.1 flits per ns and four lanes take 1.0 (one lane takes 0.25), so the transmit FIFO fills after about 65 flits (about 8 at one lane) while bypassing flits are still written into it and lost. A control flit and a bypassing flit in one cycle would also need two writes.", serious, "A flit bypasses only while a lane is usable, the hold buffer and its staging register are empty, the FIFO has room and no control flit waits. Otherwise it goes to the hold buffer.", "``workload``, ``one_lane`` and ``latency``, with an assertion that the transmit FIFO is not written while full", closed
   R2, "Port A asks for lane 3 to sleep and B acknowledges. B narrows as it sends the acknowledge, A narrows only after decoding it ten or more cycles later, and each receiver gathers at the wrong width. A lost acknowledge or a reset of one end leaves the two widths apart with no way back.", serious, "Each transmitter sends a width marker in its direction and narrows after it. Receivers gather by ``lane_rx_valid`` in lane order. Requests and answers repeat with the same sequence number, ``lane_pd_req`` rises only after both markers, and a reset ends at four lanes on a flit boundary (I1, I3).", "``model/link_handshake.m`` with lost flits and crossing requests, ``narrowing``, ``corrupt``, ``core_reset``, ``phy_reset``", closed
   R3, "A port down to lane 0 agrees to sleep while a flit that bypassed into the transmit FIFO is still there. Credits returned at the FIFO write look complete, the next flit of the flow is steered elsewhere and leaves first, and the stranded flit has nothing to wake its port.", serious, "Credits return when a flit leaves the transmit FIFO. Lane 0 commits to sleep only with an empty transmit path, and a flit that arrives first cancels it. A data flit held or queued while every lane sleeps wakes the port.", "``model/tx_pipeline.m``, ``last_lane``", closed
   R4, "Ports 1 to 5 sleep in a lull, and all their flows are steered to port 0 and rewritten there. At full load the six streams then share port 0 at a sixth of the throughput, and no flow goes back.", serious, "Entries keep a home and a current port. A flow returns home once home is awake and none of its flits waits at the current port, judged by grant counts against returned credits. A carrier port past the steering watermark wakes the home ports.", "``steering``: a lull, then full load on six streams until each port is back to one flit per cycle, and ``steering_return`` (R17)", closed
   R5, "Port 1 holds 40 flits of flow 7 while it relocks. A configuration flit maps flow 7 to port 3, and the next flit leaves on port 3 ahead of the 40.", moderate, "Configuration writes the home port only, the current port follows the move rule, and later flits of the same stream wait at lookup until the write is applied.", "``config``", closed
   R6, "The platform's default dont-use list bars ``SDF*`` and ``ICG*``, so the scan swap and the clock gating find no cells.", moderate, "The technology set-up writes its own list, which keeps ``SDFH*`` and ``ICG*`` and bars ``DFFHQx4``.", "CI floorplan and scan check: every chain is non-empty after the swap", closed
   R7, "A wake hint that arrives between a sleep request and its acknowledge is lost, and the lane goes down just ahead of the traffic.", minor, "A hint or arrival during a handshake is latched and applied as a wake when the handshake ends.", "``hint``", closed
   R8, "A threshold of 2^20 - 1 is never reached by the saturating 20-bit timer, and a watermark above about 507 is never passed, so a port stays asleep or narrow.", minor, "Hardware clamps the threshold between break-even plus one and 2^20 - 2, and the watermark at 480, derived in the plan.", "``config``: register writes at their limits", closed
   R9, "The crossbar band was sized on raw tracks at 60 um. After its power grid and the router's 25% reduction, 1,656 wires at 85% use need about 76 um, and global route overflows.", serious, "The buses carry bits 255:32 only (224 bits), and the band is 70 um, sized from router capacity.", "first global route of the top, with its congestion map and overflow in the run record", open
   R10, "A placed slack of -5% of the period, used as the flow's target, becomes about -85 ps on paths across a partition edge once the clock derate applies after the tree.", serious, "-5% only gates the fixing of RTL long paths. Placement repair aims at +40 ps on those paths, then at the loss measured from each stage to sign-off.", "stage margin table from placement, clock tree and global route to sign-off, both levels", open
   R11, "The 800 ps of logic per cycle left out the scan flop's clock to output and the clock derate.", moderate, "About 690 ps of logic and wire, derived in the plan.", "placed timing reports of both levels", open
   R12, "An even split of 1.0% per level ignores that the bump-fed M8 and M9 grid reads about 1.3% at this power density, against about 0.2% inside a partition.", moderate, "1.5% at the top and 0.5% in the partition, with each bump's source spread across its pad.", "sign-off ir at both levels", closed
   R13, "The top's 17,000 cells leave out about 6,300 port buffers, 5,000 repeaters and the four-entry queues, which bring it to about 30,000 placed.", moderate, "The plan carries about 30,000 placed for the top, and the cell limit binds the synthesized netlist.", "first synthesis and placement cell counts of the top", open
   R14, "With entries alternating between banks, a write and a read meet on one bank in every cycle of even occupancy, not rarely.", minor, "The read goes first and a staging register holds the write one cycle. A read never needs the staged entry, which an assertion in the RTL checks.", "``one_lane``: the hold buffer written and read at one flit per cycle each", closed
   R15, "Only lane 0 is up and the peer asks for it. The port acknowledges, closes lane 0, and the acknowledge is corrupted on the line. The peer repeats and the port answers again, but with no lane open the answer waits in the transmit FIFO behind a data flit that arrived after the acknowledge. At its time-out the port gives up and sends the flit and then the stale acknowledge, a width marker that it no longer keeps, and the peer commits to a sleep that the port never joins. The hang that the second reading expected does not occur, because each end gives up waiting for a marker at its time-out.", moderate, "A repeat that would be answered again is ignored while the responder has no other usable lane. The responder gives up at its time-out and refuses the next repeat.", "``last_lane_loss``: lost and corrupted acknowledges and markers on lane 0, with the port as requester and as responder", closed
   R16, "``phy_rst_n`` alone at a port whose transmit FIFO holds six data flits. If a credit returns only when a flit leaves the FIFO, the six never return, the credits are never full again, so no flow can be steered off the port, and the port takes six flits fewer after every such reset. Reading the pointer's jump to zero as departures instead returns credits the port does not have.", serious, "The core domain counts the data flits in the transmit FIFO whose credits are outstanding, returns that many on the flush, and ignores the read pointer until both sides have left reset. The RTL already did this.", "``phy_reset_credits``: a reset with the FIFO full, after which the port takes 512 flits plus five per stream with its lanes down", closed
   R17, "Port 0 sleeps and flow 0 of stream 0 is steered to port 1, which also carries flow 1 of stream 1, both at one flit per cycle. Port 1 passes its steering watermark and port 0 wakes, but flow 0 moves home only at a lookup that finds none of its flits at port 1. Granted in every second cycle behind dozens of flits, it never does, so port 0 sleeps again and both streams run at half rate.", serious, "With its home port awake, a steered flow's next flit waits at lookup until the flow's flits have left the current port, and then goes home. The home port is kept awake meanwhile. A port with all its credits back counts as returned for every flow, so a stale grant count cannot hold a flit.", "``steering_return``, and ``steering`` at the reset ``STEER_WATERMARK``", closed
   R18, "On the last lane the requester raises ``lane_pd_req`` and, with a wake latched, lowers it at once, and the responder raises its own a link delay later. If a raised request put the lane to sleep, the lane would sleep after the requester's only release and its flits would wait for the peer's traffic. If the PHY waits for both requests, ``lane_relock_done`` never falls, and a responder that waits for it to rise again takes a working lane for asleep.", moderate, "A lane goes down only while both requests are high. An end acts on a latched wake only when its handshake ends, and an end that has raised its request lowers it if ``lane_relock_done`` has not fallen within the time-out, which exceeds the peer's delay. Interface and the RTL already said so.", "``pd_release``: the peer raises its request 80 and 400 cycles late, and lowers it at once", closed
   R19, "All lanes of a port slept at a threshold of 1,000, and their timers kept counting because only a data word restarts them. A hint wakes the port ahead of its traffic, every timer at both ends is past the threshold, and the lanes negotiate sleep again before the flit arrives. With an equality compare the lanes would instead stay awake until data came.", minor, "The timer of a lane that is not usable stays at 0, so a relocked lane waits a full threshold, and the compare is greater than or equal. The RTL and the reference model already did this.", "``hint_relock``: a short hint after a long sleep, and a hint held past the threshold", closed
   R20, "The top has no register on a PHY clock, so its 350 ps of ``lane_*`` count from the ``phy_clk_N`` port, and both levels' clock latency to the partition's registers falls inside them. The partition counted its own 450 ps from its registers, so the top's first routed run found ``lane_pd_req`` 565 ps after the partition's clock pin where the top left 451 ps (-114.6 ps), and ``sw_wake_hint``, which crosses the band with no register, 79.4 ps short at 450 ps.", serious, "The partition's lane outputs leave 780 ps outside its registers and ``host_wake_hint`` 560 ps, derived in the plan from the top's run; the other budgets stay.", "the top's routed run on the partition laid out with the new budgets, signed off for slack", closed
   I1, "A ``core_rst_n`` reset alone in mid-traffic. The plan relocked every lane of every port on any reset, so the ``phy_clk`` domains, which are not in reset, would cut the flits they are sending and the peers would lose the flits they are gathering, on all six links, for a reset of the core side only.", moderate, "A core reset alone does not relock lanes that are up. Each transmitter finishes its flit and each receiver keeps its alignment. Every ``lane_pd_req`` is released, so the sleeping lanes wake.", "``core_reset``", closed
   I2, "With a separate marker after the acknowledge, the responder has given permission but still sends at the old width until its marker leaves. That adds a flit that can be lost and a wait with its own time-out, and crossing requests would put an acknowledge and a marker in each direction.", minor, "The acknowledge is the responder's width marker, and only the requester sends a marker flit. With crossing requests each acknowledge is its sender's marker and no marker flit is sent.", "``narrowing``, ``model/link_handshake.m``", closed
   I3, "A port's ``phy_clk`` domain is reset while its PHY keeps the lanes up. The peer keeps sending, the receiver in reset drops part of a flit, and after the release it gathers across a flit boundary with nothing to realign it.", serious, "The PHY of a port is taken to be reset with that port's ``phy_rst_n``, so the link's lanes go down at both ends and both restart at four lanes on a flit boundary. The testbench's PHY model does the same.", "``phy_reset``, ``model/link_handshake.m``", closed

Bench runs are named by their ``+test=`` argument. A row is closed when its bench runs pass, its model finds no error, or its flow run is recorded in runs/ with the figure met. The bench runs and both models passed at the commit that the README names, and every chain was non-empty in the CI floorplan and scan check (run lpm_port_r05).

Rows still open:

* R9: in the 70.2 um band alone the top's centre overflowed by 215,105 tracks over the flow table (run brezno_lpm_r05). With an 86.4 um gap between ``u_port2`` and ``u_port3`` for the flow table, the arbiter and the decoder, the centre cut holds 2,834 wires on 3,202 tracks and detailed route ends clean (brezno_lpm_r16), but the gap breaks the 12 um limit on channels between partitions.
* R10: each level's worst slack lost no more than its margin from placement, the tree and global route to the routed design (lpm_port_r12, brezno_lpm_r16; the top's tree stage gained 96.8 ps over its placed slack). The stage check now also times each of the routed design's 200 worst endpoints at every stage: the partition lost at most 5.2 ps at one endpoint after the tree and 0.9 ps after global route, against 10 ps, but the top lost 28.5 ps after the tree at ``g_stream[2].u_column.g_slot[3].body[80]`` (10.6 ps on average over the 200), against its 10 ps: repair put a hold buffer (28.7 ps) on ``sw_tx_data[624]`` after the tree, ahead of the three hold cells that the input already had. After global route it lost at most 6.1 ps. Placement, timed with ideal clocks, is shown but not held to its margin at each endpoint.
* R11: the partition's placed slack is +42.9 ps (lpm_port_r12). The top's was -17.7 ps in brezno_lpm_r15, within the -45 ps gate, but with the wire RC fitted to extraction in its flow it reads -89.6 ps (brezno_lpm_r16), 93 of its 96 failing endpoints in the arbiter, though the routed top meets sign-off's setup at +16.8 ps.
* R13: the top synthesizes to 62,239 cells and places as about 125,700 with the crossbar's register stage (brezno_lpm_r16), against the 30,000 placed that the fix assumed. The flow table alone, 256 entries with six read and six write ports in flip-flops, takes about 31,600.

R12 is closed by sign-off's ir check at both levels: the partition drops 0.39% against its 0.5% (lpm_port_r12), and the top 0.94% on VDD and 0.87% on VSS against its 1.5% (brezno_lpm_r16, from the analysis log of the ir check in the top's whole run, which was stopped before it wrote its report). R20 is closed by the top's run on the partition with the new budgets, which meets sign-off's setup and hold (brezno_lpm_r16).
