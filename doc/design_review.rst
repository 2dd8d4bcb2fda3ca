Design review
=============

The plan was reviewed before design work began, in independent passes that had only the requirements and the plan. Each pass worked concrete cases through it and reported only faults that it could show with a failing case, and the plan was then fixed. Rows R1 to R14 are those faults. Rows I1 to I3 are decisions taken when the interface was specified that changed the plan, each with the case it answers. Rows R15 to R19 came from a second reading of the plan and the requirements. Each has a bench run written for it, which was seen to fail on the RTL before its fix or, where the RTL already handled the case, on a deliberately broken copy. Row R20 came from the top's first routed run, which failed on it, and is covered by the routed runs that follow the fix. Rows R21 to R29 come from the review of the revised flow table, whose entries hold the home and current port only and whose drain check is kept for each pair of home and carrier port. R21 to R25 were found in drafts of that specification and R26 to R29 in its committed form.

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
   R9, "The crossbar band was sized on raw tracks at 60 um. After its power grid and the router's 25% reduction, 1,656 wires at 85% use need about 76 um, and global route overflows.", serious, "The buses carry bits 255:32 only (224 bits), and the band is 70 um, sized from router capacity.", "first global route of the top, with its congestion map and overflow in the run record", closed
   R10, "A placed slack of -5% of the period, used as the flow's target, becomes about -85 ps on paths across a partition edge once the clock derate applies after the tree.", serious, "-5% only gates the fixing of RTL long paths. Placement repair aims at +40 ps on those paths, then at the loss measured from each stage to sign-off.", "stage margin table from placement, clock tree and global route to sign-off, both levels", open
   R11, "The 800 ps of logic per cycle left out the scan flop's clock to output and the clock derate.", moderate, "About 690 ps of logic and wire, derived in the plan.", "placed timing reports of both levels", open
   R12, "An even split of 1.0% per level ignores that the bump-fed M8 and M9 grid reads about 1.3% at this power density, against about 0.2% inside a partition.", moderate, "1.5% at the top and 0.5% in the partition, with each bump's source spread across its pad.", "sign-off ir at both levels", closed
   R13, "The top's 17,000 cells leave out about 6,300 port buffers, 5,000 repeaters and the four-entry queues, which bring it to about 30,000 placed.", moderate, "The plan carries about 30,000 placed for the top, and the cell limit binds the synthesized netlist.", "first synthesis and placement cell counts of the top", closed
   R14, "With entries alternating between banks, a write and a read meet on one bank in every cycle of even occupancy, not rarely.", minor, "The read goes first and a staging register holds the write one cycle. A read never needs the staged entry, which an assertion in the RTL checks.", "``one_lane``: the hold buffer written and read at one flit per cycle each", closed
   R15, "Only lane 0 is up and the peer asks for it. The port acknowledges, closes lane 0, and the acknowledge is corrupted on the line. The peer repeats and the port answers again, but with no lane open the answer waits in the transmit FIFO behind a data flit that arrived after the acknowledge. At its time-out the port gives up and sends the flit and then the stale acknowledge, a width marker that it no longer keeps, and the peer commits to a sleep that the port never joins. The hang that the second reading expected does not occur, because each end gives up waiting for a marker at its time-out.", moderate, "A repeat that would be answered again is ignored while the responder has no other usable lane. The responder gives up at its time-out and refuses the next repeat.", "``last_lane_loss``: lost and corrupted acknowledges and markers on lane 0, with the port as requester and as responder", closed
   R16, "``phy_rst_n`` alone at a port whose transmit FIFO holds six data flits. If a credit returns only when a flit leaves the FIFO, the six never return, the credits are never full again, so no flow can be steered off the port, and the port takes six flits fewer after every such reset. Reading the pointer's jump to zero as departures instead returns credits the port does not have.", serious, "The core domain counts the data flits in the transmit FIFO whose credits are outstanding, returns that many on the flush, and ignores the read pointer until both sides have left reset. The RTL already did this.", "``phy_reset_credits``: a reset with the FIFO full, after which the port takes 512 flits plus five per stream with its lanes down", closed
   R17, "Port 0 sleeps and flow 0 of stream 0 is steered to port 1, which also carries flow 1 of stream 1, both at one flit per cycle. Port 1 passes its steering watermark and port 0 wakes, but flow 0 moves home only at a lookup that finds none of its flits at port 1. Granted in every second cycle behind dozens of flits, it never does, so port 0 sleeps again and both streams run at half rate.", serious, "With its home port awake, a steered flow's next flit waits at lookup until the flow's flits have left the current port, and then goes home. The home port is kept awake meanwhile. A port with all its credits back counts as returned for every flow, so a stale grant count cannot hold a flit.", "``steering_return``, and ``steering`` at the reset ``STEER_WATERMARK``", closed
   R18, "On the last lane the requester raises ``lane_pd_req`` and, with a wake latched, lowers it at once, and the responder raises its own a link delay later. If a raised request put the lane to sleep, the lane would sleep after the requester's only release and its flits would wait for the peer's traffic. If the PHY waits for both requests, ``lane_relock_done`` never falls, and a responder that waits for it to rise again takes a working lane for asleep.", moderate, "A lane goes down only while both requests are high. An end acts on a latched wake only when its handshake ends, and an end that has raised its request lowers it if ``lane_relock_done`` has not fallen within the time-out, which exceeds the peer's delay. Interface and the RTL already said so.", "``pd_release``: the peer raises its request 80 and 400 cycles late, and lowers it at once", closed
   R19, "All lanes of a port slept at a threshold of 1,000, and their timers kept counting because only a data word restarts them. A hint wakes the port ahead of its traffic, every timer at both ends is past the threshold, and the lanes negotiate sleep again before the flit arrives. With an equality compare the lanes would instead stay awake until data came.", minor, "The timer of a lane that is not usable stays at 0, so a relocked lane waits a full threshold, and the compare is greater than or equal. The RTL and the reference model already did this.", "``hint_relock``: a short hint after a long sleep, and a hint held past the threshold", closed
   R20, "The top has no register on a PHY clock, so its 350 ps of ``lane_*`` count from the ``phy_clk_N`` port, and both levels' clock latency to the partition's registers falls inside them. The partition counted its own 450 ps from its registers, so the top's first routed run found ``lane_pd_req`` 565 ps after the partition's clock pin where the top left 451 ps (-114.6 ps), and ``sw_wake_hint``, which crosses the band with no register, 79.4 ps short at 450 ps.", serious, "The partition's lane outputs leave 780 ps outside its registers and ``host_wake_hint`` 560 ps, derived in the plan from the top's run; the other budgets stay.", "the top's routed run on the partition laid out with the new budgets, signed off for slack", closed
   R21, "Flow g is at home on port 1, which is waking, and its flit F1 is granted there in cycle T. A home write in the same cycle moves g's home to port 4, which is awake. If the mark of (4, 1) were re-taken from port 1's grant count before the grants of T, it would leave F1 out, the flag would set at once, and F2 could leave port 4 before F1 leaves port 1.", serious, "The re-take takes the carrier's grant count after that cycle's grants, at the flow's current port after that cycle's lookup write.", "``config``: a home write in the cycle of a grant to the flow's current port, a window of offsets around it, with the order checked by the reference model (bench, commit 078e49d, all twelve runs pass); the transmit pipeline model with home writes, including one in the cycle of a grant (``make model``, passes)", closed
   R22, "A flow table of six bits an entry, in one piece at the band's centre, adds about 650 wires to a centre cut that already carries 2,834 wires on 3,202 tracks. That is about 109% of the tracks of the 70.2 um band.", serious, "The table stands as two halves beside the band's centre, split by the flow number's top bit, or the band grows to about 86 um. The band's height is set from the first global route of the revised top.", "first global routes of the revised top (run brezno_lpm_r17): at 70.2 um the centre cut held about 3,100 nets on 3,202 tracks, the table's share 250 and then 66 once the halves kept their own hierarchy; at 86.4 um about 2,500 nets on 3,948 tracks and about 600 tracks over capacity, which detailed routing clears", closed
   R23, "The plan's placed figure for the top left out that the top places about 2.1 cells for each synthesized cell (19,148 hold cells in an earlier run), so the block places about 260,000 cells, not 228,000.", moderate, "Plan the top at about 94,000 placed cells, and state the block's excess over the 185,000 of the requirements, with the top's clock insertion delay, which sets its hold cells, as the lever.", "placed and routed cell counts of the revised top (run brezno_lpm_r18): 57,891 after placement and 110,430 routed without fill, taps and decap, 35,194 of them hold delay cells, against the plan's 94,000; the block about 282,100 against 185,000", closed
   R24, "A flit of a steered flow that was looked up before its home port woke, and waits for a credit of its carrier, is never granted there once the home is awake. A mark that froze only after the grants of such flits would keep following the carrier's grant count, the flag would never set, and the stream would stop.", serious, "The mark freezes at the end of the first cycle in which the lookups see the home awake, at the carrier's grant count after that cycle's grants.", "``steering``: the home wakes while a steered flit waits at lookup on a carrier without credits (bench, commit 078e49d); the transmit pipeline model, whose check of the return bound fails on a copy in which the mark never freezes (``make model``, passes)", closed
   R25, "A management stream moves some flow's home to port 1 every 2,000 cycles while port 4, draining on one lane, needs 2,250 cycles to send what it holds. If each such write cleared every flag of home 1, the flows waiting on (1, 4) would never return.", serious, "Only a write that changes a flow's home re-takes, and only the pair of the new home and the flow's current port. The specification states the bound on a return under repeated home writes.", "``config``: a home write every 32 cycles while three flows wait on a carrier draining on one lane, each return held to 60 cycles after the last flit accepted up to eight cycles after the move (bench, commit 078e49d, ``home_return_cycles`` 382)", closed
   R26, "Flow 0's home port 0 sleeps and the flow is on port 1, which then sleeps with all its credits back. Port 2 is awake on one lane with 400 flits held. Stream 2 sends flits A and B of flow 0 back to back. In cycle T, A moves the flow to port 2 while B reads the table for the lookup stage. If that read misses the write of T, B sees port 1, which its peer has woken and the lookups see awake from T+1, and B is granted there and leaves about 1,750 cycles before A. A home write that lands in T is missed in the same way. A flit that reads the table in T still sees the old home, is granted to the flow's current port in T+1, after the re-take of T, and the flag can set before it has left.", serious, "A lookup takes every write to its entry that was decided in the cycle of its table read or earlier, move writes and home writes alike, whether or not the write has reached the table half. State it in *Interface* under Stream columns and in the table of requests that meet.", "``move_read_wake`` at the end of ``steering``: flit A moves a flow off sleeping port 0 to port 1 while flit B reads the table, and port 0 is woken at the last offset that still lets A be steered, found by halving in 7 trials. B keeps port 1 and the flow keeps its order. ``home_write_read`` at the end of ``config``: a home write moved a cycle at a time across three flits that wait at lookup, and the flit that reads the table in the grant cycle of the one before takes the new home. Both pass in sign-off's bench check and fail on a copy of the RTL whose lookup misses a write decided in the cycle of its read. The transmit pipeline model was not run for this row", closed
   R27, "Flow 0's home port 0 sleeps and the flow is steered to port 1, which runs on one lane and also carries its own flow 1. Flow 0's flits leave, but about 450 flits of flow 1 stay in port 1's hold buffer. Port 0 wakes and the mark of (0, 1) freezes, and then ``phy_rst_n_1`` is held low for 20,000 cycles. The next flit of flow 0 waits at lookup, and holds its stream's traffic to every port, until port 1 has left reset, relocked and sent the held flits, though nothing of flow 0 is left there. The per-flow count of the first pass sent it home at once. Neither the bound nor the Resets table of *Interface* says that a carrier's reset holds such flows and their streams.", moderate, "Keep the wait, because the held flits are not known by flow. State under Drain marks and in the ``phy_rst_n_N`` row of Resets that a flow waiting on a pair whose carrier is in reset or relocking holds its stream until the carrier has sent the flits granted to it up to the mark.", "``carrier_reset_wait`` at the end of ``steering``: ``phy_rst_n_4`` held low for 400 cycles while a flit of flow 225, whose home 3 is awake, waits on port 4 behind 120 flits of port 4's own flow. The flit and its stream's next flit wait through the reset and the relock, and the flow reaches home 12.3 ns after port 4's peer received the last flit of the mark, against 60 cycles. Passes in sign-off's bench check and fails on a copy of the RTL whose drain flag ignores the mark", closed
   R28, "The bound asks a management agent that moves flows onto a busy carrier's home to space those writes by the carrier's drain time. The agent cannot read the flow table, so it does not know which flows sit on which carrier, and ``sw_port_state`` does not show a lane width. In the case of R25 with the written flows on port 4, writes every 2,000 cycles hold the flows waiting on (1, 4), and their streams, for as long as the writes go on.", moderate, "Give the rule as a figure for each home port. Home writes that name one home port must be at least 2,253 ``core_clk`` cycles apart (512 flits at one lane), plus the carrier's relock while it sleeps. Otherwise hold such a write in its lookup stage while another lookup holds a flit of a flow on the same pair.", "``spaced_home_writes`` at the end of ``config``: port 4 runs on one lane with no credit left. Three moves into (1, 4) 400 cycles apart hold their flows until port 4 has sent the mark of the third, and the flows return 5.6 to 7.6 ns after it. A fourth move 2,253 cycles after the third holds none of them, and its flow returns 5.7 ns after its own mark. Passes in sign-off's bench check. With the fourth move 2,252 cycles after the third, the last of the three flows is held for another drain, so the stated spacing holds by one cycle at this carrier's ``phy_clk`` of 0.999 ns and would not hold at a slower one", open
   R29, "The bound sends a waiting flow home three ``core_clk`` cycles after its carrier has sent the flits up to the mark. The flit then only requests its home port, which may have no credit or grant other streams first. With five other streams keeping the home port out of credits, the returning flit waits behind up to five grants, about six cycles, and a testbench held to the stated bound fails on a correct design.", minor, "Bound the wait up to the flit's request of its home port, three cycles after the credit (``host_tx_credit``) of the last flit granted to the carrier up to the mark. The flit is then granted as any request for that port.", "``loaded_home_return`` at the end of ``steering``: port 2 has no free credit and grants its own stream at every credit it returns. Flow 238, moved home while port 4 holds a mark of 42 flits, and flow 239, moved home from idle port 5 as in the counterexample T1, are each granted at port 2 ahead of every flit of stream 2 accepted more than four cycles after the moved flit could first request it (its own acceptance for flow 239, the arrival of the mark's last flit at port 4's peer for flow 238). Flow 238 is also granted after every flit of stream 2 accepted 16 cycles before port 4's peer received the eighth flit from the end of the mark. Passes in sign-off's bench check and fails on copies of the RTL whose drain flag ignores the mark or sets 16 cycles late", closed
   R30, "A flow waits on (H, C) long enough that a lane of H passes its idle threshold while the wake holds it off. The wake stops in the cycle in which the drain flag sets, about five cycles before the flow's first flit reaches H's transmit FIFO, and the lane asks to sleep just as the flows return.", minor, "None yet: hold the wake a few cycles after the return, or restart the idle timers on a flit granted to the port; neither is specified.", "``steering``, once specified", open
   I1, "A ``core_rst_n`` reset alone in mid-traffic. The plan relocked every lane of every port on any reset, so the ``phy_clk`` domains, which are not in reset, would cut the flits they are sending and the peers would lose the flits they are gathering, on all six links, for a reset of the core side only.", moderate, "A core reset alone does not relock lanes that are up. Each transmitter finishes its flit and each receiver keeps its alignment. Every ``lane_pd_req`` is released, so the sleeping lanes wake.", "``core_reset``", closed
   I2, "With a separate marker after the acknowledge, the responder has given permission but still sends at the old width until its marker leaves. That adds a flit that can be lost and a wait with its own time-out, and crossing requests would put an acknowledge and a marker in each direction.", minor, "The acknowledge is the responder's width marker, and only the requester sends a marker flit. With crossing requests each acknowledge is its sender's marker and no marker flit is sent.", "``narrowing``, ``model/link_handshake.m``", closed
   I3, "A port's ``phy_clk`` domain is reset while its PHY keeps the lanes up. The peer keeps sending, the receiver in reset drops part of a flit, and after the release it gathers across a flit boundary with nothing to realign it.", serious, "The PHY of a port is taken to be reset with that port's ``phy_rst_n``, so the link's lanes go down at both ends and both restart at four lanes on a flit boundary. The testbench's PHY model does the same.", "``phy_reset``, ``model/link_handshake.m``", closed

Bench runs are named by their ``+test=`` argument. A row is closed when its bench runs pass, its model finds no error, or its flow run is recorded in runs/ with the figure met. The bench runs and both models passed at the commit that the README names, and every chain was non-empty in the CI floorplan and scan check (run lpm_port_r05).

Rows still open:

* R10: each level's worst slack lost no more than its margin from placement, the tree and global route to the routed design (lpm_port_r12, brezno_lpm_r16). The stage check also times each of the routed design's 200 worst endpoints at every stage. The partition lost at most 3.0 ps after the tree (lpm_port_r13). The top lost 65.0 ps after the tree at ``g_stream[3].u_column.g_slot[3].body[220]`` (3.8 ps on average over the 200) against its 10 ps, and gained at every endpoint after global route (run brezno_lpm_r20); the endpoint takes an ``sw_tx_data`` input, on which global route's hold repair puts delay cells after the tree stage has timed it. Run brezno_lpm_r18 lost 31.9 ps after the tree and 119.2 ps after global route, when the routed design's repair still added hold cells. Placement, timed with ideal clocks, is shown but not held to its margin at each endpoint.
* R11: the partition's placed slack is +42.9 ps (lpm_port_r12). The revised top met the -45 ps gate at -33.3 ps in one trial (brezno_lpm_r17, trial 4), but its final placement reads -85.4 ps on the table's early read for a home write, from the crossbar's register stage through the configuration decoder's select into both halves, -59.1 ps on port inputs into the stream columns, and -162.5 ps on one partition output into ``sw_rx_data``, which counts the partition's clock latency before the tree (run brezno_lpm_r20; -70.9 ps and -137.6 ps in run brezno_lpm_r18). The routed top meets sign-off's setup. Starting that read from a register, with the flow number taken at the configuration grant, is the RTL fix that remains.
* R28: the stated spacing of home writes (2,253 ``core_clk`` cycles for one home port) holds by one cycle at a carrier whose ``phy_clk`` runs at 0.999 ns, and would not hold at a slower one (``spaced_home_writes``, in ``config``); see the row. R26, R27 and R29 are closed on their phases, and the model's counterexample T1 has its phase too (*Verification*).
* R30: the home may narrow at the moment its flows come back (seen in a draft of the ``steering`` phases). The outcome follows the rules and loses no flit, and neither fix is specified or built.

R9 is closed: the revised flow table stands in halves beside the band's centre and the partitions are in one row with 2.7 um channels. The band is 86.4 um, set from the first global routes of the revised top (run brezno_lpm_r17); about 530 to 800 tracks stay over capacity after global route's repairs, which detailed routing clears with no violation (527 in run brezno_lpm_r18, 793 in run brezno_lpm_r20). R13 is closed: the revised top synthesizes to 40,919 cells (commit c6131a3), within its corrected limit of 90,000 and 135,000 synthesized, and places as 91,747 routed cells (run brezno_lpm_r20; 110,430 in run brezno_lpm_r18), as R23 states. R12 is closed by sign-off's ir check at both levels: the partition drops 0.39% against its 0.5% (lpm_port_r12), and the top 0.94% on VDD and 0.87% on VSS against its 1.5% (brezno_lpm_r16, from the analysis log of the ir check in the top's whole run, which was stopped before it wrote its report). R20 is closed by the top's run on the partition with the new budgets, which meets sign-off's setup and hold (brezno_lpm_r16).

The review of the revised flow table also worked these cases, which held. A home port that wakes while its flows wait freezes their marks in its first awake cycle. One that sleeps again through a handshake opened before they waited, or is reset, sends their flits back to the carrier, and the mark follows the carrier again. Flits of one flow on several streams read one flag and keep each stream's order. The flows of two homes on one carrier wait on separate marks, so grants for the home that is still asleep do not delay the other. A carrier that sleeps while flows wait on it is woken by the flits that it holds. After a core reset every mark loads before a flit can reach a lookup. At every load of a mark the returned count lies between 512 below the mark and the mark itself, and it moves by one at most a cycle, so a wrap of the counts cannot pass the flag. Moves of one flow in consecutive cycles, home writes that point a waiting flow at a sleeping home or at its own carrier, home writes of 6 or 7 and the steering watermark wake behave as specified, and so do the credits returned by a flush. The change adds no stage to the eight cycles from ``sw_tx`` to the transmit FIFO, and a grant no longer writes the table unless the flow moves, though the re-take's pair now follows the cycle's grants in the arbiter. Order within a flow and stream holds once R26 is fixed.
