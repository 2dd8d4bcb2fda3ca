Verification
============

The top level is verified by one self-checking testbench, ``lpm_tb``, written from *Interface* alone by an engineer who did not write the RTL. It drives the six switch-core streams, plays the far end of all six links, and checks every output of ``brezno_lpm`` in every cycle in which *Interface* defines it. The same bench is run by sign-off on the RTL, on the synthesized and routed netlists and on the mutants, so it reaches nothing inside ``dut``, uses no DPI and writes no file.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/ref/lpm_ref_pkg.sv``
     - reference model: CRC-32 (a byte at a time from a table, independent of ``lpm_pkg::crc32_body``), flit builders and fields, the expected transmit flit, the expected receive outcome, the clamped register values, the port state from the lane signals, and a seeded random source so that every simulator draws the same stimulus
   * - ``tb/ref/lpm_ref_registers.svh``
     - register decoding by target and address, with unlisted addresses and bits beyond a field ignored
   * - ``tb/ref/lpm_ref_flow_table.svh``
     - flow table entries of home and current port, the destination rule, grant and returned counts, credits, the drain mark and flag of each pair of home and carrier port (frozen at the end of the first cycle in which the home is seen awake, re-taken for its own pair by a home write that moves a flow off its current port), round robin and the steering wake. Grants cannot be seen at the top's pins, so the model states the rule and is not stepped beside the design. The scoreboard and the runs check what the rule makes visible at the pins.
   * - ``tb/ref/lpm_ref_link_end.svh``
     - one end of a link: idle timers, sleep handshake as requester and responder, crossing requests, repeats and time-outs, markers, ``lane_pd_req`` and wakes
   * - ``tb/lpm_tb_pkg.sv``, ``tb/lpm_tb_scoreboard.svh``
     - shared settings of the runs, error reporting and the scoreboard
   * - ``tb/lpm_tb_stream.sv``
     - one core-side stream: valid held until ready, data flits whose bits 235:204 carry an identity multiplied by an odd constant (so that every bit varies) and whose other payload bits are random, and ``sw_tx_ready`` checks
   * - ``tb/lpm_tb_phy.sv``
     - PHY model of one link: lane up, down and relock, a fixed delay of four ``phy_clk`` cycles, words lost on a lane that goes down, every lane down while the port's ``phy_rst_n`` is low
   * - ``tb/lpm_tb_peer.sv``
     - far end of one link: gathers words in lane order, checks the CRC, runs ``lpm_ref_link_end``, sends data flits at a set rate on its enabled lanes, and can corrupt or lose a flit on request
   * - ``tb/lpm_tb_port_monitor.sv``
     - checks at the pins of one port, on both clocks
   * - ``tb/lpm_tb.sv``, ``tb/lpm_tb_tests.svh``
     - clocks, resets, the design, one instance of each of the above per port, and the runs
   * - ``tb/fakeram_256x128.sv``
     - model of the SRAM macro: one-cycle read, a write replaces the word and leaves the read data unknown

``core_clk`` runs at the period given by ``+period_ns``. Each ``phy_clk`` starts at its own phase and runs at 1.000, 1.001, 0.999, 1.001, 0.999 and 1.002 ns for ports 0 to 5, so the clocks drift against each other and against ``core_clk``. Resets are driven low at a random point in a cycle and released mid-cycle.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - output
     - check
   * - ``lane_tx_valid``, ``lane_tx_data``
     - Words appear only on lanes that are usable and have not carried the port's width marker. Each flit starts on a new cycle and its cycles follow one another. Every cycle but the last fills the flit's lanes, and the last carries the remaining words on the lowest of them. A lane usable for more than eight cycles is used from the next flit. Every gathered flit has a correct CRC and is either a data flit that the scoreboard expects or a well-formed link control flit.
   * - link control flits sent
     - A request is made only while ``POWER_ENABLE`` is set, for the highest usable lane with every lane above asleep, with the last sequence number plus one, and no sooner than the lane's threshold in use after the last data flit. A repeat comes no sooner than the time-out in use. An answer matches the peer's request and the verdict that the run expects, and an acknowledge comes no sooner than break-even. A marker carries the sequence number of the port's own request and follows the peer's acknowledge of it. The sequence count goes on across a core reset and starts afresh after a ``phy_rst_n`` reset. Idle time is counted from the last data flit seen at the pins at least 12 cycles before the request, because a data flit written in the cycle that decides a request leaves ahead of it.
   * - ``lane_pd_req``
     - Rises only after the port's marker has left and the peer's marker has arrived. Low from the third ``phy_clk`` edge of a core reset on.
   * - ``sw_tx_ready``
     - Low during a core reset and in the first two cycles after it. Otherwise low only while the stream has at least four flits that are accepted and not delivered.
   * - ``sw_rx_valid``, ``sw_rx_data``, ``sw_rx_crc_err``
     - Every flit that the peer sent arrives once, in order and within 120 ns, with ``sw_rx_crc_err`` matching its CRC. Link control flits with a good CRC never arrive.
   * - ``sw_port_state``
     - Reset while either reset of the port is low, and at the first four ``core_clk`` edges after a ``core_rst_n`` release and the first six after a ``phy_rst_n`` release (two edges in the reset synchronizer, two more in the further synchronizer of a phy reset, and the two cycles of *Interface*, "Resets"). Otherwise the state given by the lane signals at the port's pins one to six cycles earlier. Reset is also accepted for 24 cycles after a release.
   * - every output above
     - Never unknown once the first reset has acted.

The scoreboard checks that every accepted data flit reaches exactly one peer with its CRC written, that the flits of one flow from one stream arrive in order, that a flit leaves its flow's current port only for the flow's home port while that port is awake or for the first awake port after a sleeping one, that a flit leaves a port other than its flow's home only if the home was seen not awake in some cycle from two cycles before its acceptance to its arrival (unless the home was written within eight cycles of its acceptance or later), and that a flit whose destination a run predicts reaches that port. Flits that a reset may destroy are named by the run, and only those may be missing at the end.

Runs
----

Each run is selected by ``+test=NAME``. Sign-off allows twelve runs, so the five cases of design review R15 to R19, the three cases of the drain marks in *Interface*, "Where requests meet", a timing of the marks, the cases of design review R26 to R29, the counterexample T1 of *Models* and three reset cases run as phases at the end of the runs named below, and each phase can also be run alone by its own name. ``+seed=N`` changes the stimulus, and ``+trace=PORT`` prints the link events of one port. The ``steering`` run also takes ``+steer_watermark=N`` and ``+recovery_limit=CYCLES``, ``spaced_home_writes`` takes ``+home_write_spacing=CYCLES``, and every run takes ``+watchdog_ns=N``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus and checks
   * - ``workload``
     - Every stream sends at full rate to its own port and every peer sends one flit per cycle, for 2,000 cycles after a warm-up of 400. Then 400 cycles of cross traffic follow. The run measures ``lane_flits_per_cycle`` and fails below 0.99.
   * - ``latency``
     - 30 single flits go to awake ports with empty hold buffers, from different streams and at drifting phases. The first word must appear after the third or fourth ``phy_clk`` edge that follows the transmit FIFO write, seven ``core_clk`` cycles after acceptance (eight with the crossbar's spare register stage). The run reports ``tx_latency_cycles``.
   * - ``contention``
     - In 30 rounds, five on each port, two to six streams offer a flit to one port in the same cycle (in some rounds two streams on one flow), and the grant order must be round robin from the stream after the last granted. Three rounds on each port follow, stream 5 alone and then stream 5 against stream 0 and against stream 3, because after a grant to stream 5 the order wraps to stream 0. Then port 5 is reset and its lanes never lock again, and five streams load it until exactly 512 flits plus five per stream (queue and lookup stage) are accepted and the five ``sw_tx_ready`` are low. The lanes then lock, everything drains in order, and each stream has its share of the first 512 grants.
   * - ``steering``
     - Ports 1 to 5 sleep in a lull while port 0 stays awake, and a few flits of their flows go to port 0 without waking them. Pairs of streams then look up flows of one sleeping port in one cycle, so that each sees the other's lookup and neither may steer, and both flits must go to that port and wake it. With thresholds of 12 for these, six waves let streams 0 and 1, 2 and 3, and 4 and 5 each meet every port from 1 to 5, and three more meet port 0 while port 1 is awake. ``STEER_WATERMARK`` is then set to 16 and all six streams run at full load. When a home wakes, its flows that were steered to port 0 must wait for what port 0 then held. The first of their flits at home must reach the peer no earlier than port 0's delivery of the last flit of stream 0 accepted 40 cycles before the wake (round robin over six queues of five grants it within 30 cycles of its lookup), and no later than 60 cycles after the arrival at port 0's peer of as many flits as port 0 held at the wake (counted as accepted and not delivered). Each port must carry one flit per ``phy_clk`` cycle again within 1,500 cycles, and after that every flit leaves on its home port. With the reset value of 384 (``+steer_watermark=384 +recovery_limit=20000 +watchdog_ns=100000``) port 0 gains only a tenth of a flit per cycle at full load, so it takes about 4,000 cycles to pass the watermark, and every port carries one flit per cycle again 5,500 cycles after full load began.
   * - ``narrowing``
     - Under bursts of traffic ports 0 and 1 narrow by their own requests and wake past their watermark. The peer of port 2 requests lanes and gets acknowledges when the port is idle, and refusals under traffic or for a lane that is not the highest usable. Two of its requests come 70 and 150 cycles after the last data flit, against a break-even of 120, and must be refused and acknowledged. Crossing requests for one lane agree without a marker flit, and crossing requests for different lanes are both refused. The peer starts a wake at full sleep and at two lanes under traffic. A port with ``POWER_ENABLE`` clear refuses.
   * - ``hint``
     - A hint wakes a sleeping port and holds off requests while it is high. A one-cycle hint inside a handshake is applied once the lane has slept. A hint at an awake port changes nothing. Each case runs on two ports.
   * - ``corrupt``
     - Corrupted data flits and flits of odd kinds from the peer reach ``sw_rx`` with the right flag, and so do a corrupted request and a corrupted acknowledge. A control flit of an unknown opcode is removed. After a lost acknowledge the request is repeated, after a lost marker the port lowers ``lane_pd_req`` at the time-out and uses the lane again, a lost request is repeated with its sequence number, and a repeated request whose acknowledge was lost is acknowledged again (on two ports), while a late repeat after the handshake has ended is refused. Answers with a wrong sequence number or mask are ignored.
   * - ``config``
     - A threshold below break-even gives a request at break-even plus one, and a threshold of 2\ :sup:`20` - 1 gives none. Thresholds of 101, 300, 501 and 677 on lanes 3 to 0 of one port, and 922 on lane 3 of another, must each give their request within 30 cycles, so that every bit of the low ten is seen both ways. A watermark of 1000 at one lane wakes the sleeping lanes with about 480 flits held. A time-out of 0 repeats a request after 32 cycles. Writes to unlisted addresses and to targets 8 to 15 change nothing, on every port. Flow 12 is remapped to port 5 while 40 of its flits wait at port 0, which relocks. Its later flits must wait at lookup until those have left, and then go to port 5. Two configuration flits arrive in one cycle, flow table values 6 and 7 are ignored, bits beyond a field are dropped, and a flit right behind a flow table write on its stream uses the new entry. Every stream offers flits of six reserved kinds, which must be taken and reach no port. While port 0 sleeps, a flit of flow 78 must go to the first awake port after it. Port 2's first request is refused, after which no marker may follow and the next request must wait a time-out.
   * - ``core_reset``
     - A core reset of 20 cycles alone in mid-traffic, while port 1 sleeps two lanes. ``sw_tx_ready``, ``sw_port_state`` and ``lane_pd_req`` are checked during and after it. The flit offered across the reset is taken in the first cycle in which ``sw_tx_ready`` is high and is delivered. No flit accepted before the reset arrives more than 20 ns after its assertion, afterwards every lane is awake and no request is made, and the ports' sequence numbers go on from where they were.
   * - ``phy_reset``
     - ``phy_rst_n_2`` alone in mid-traffic at two lanes. The other ports lose nothing, and port 2 loses at most the flits of its transmit FIFO, transmitter and lanes (16). While port 2 is in reset a flit of flow 56 waits at lookup for it, the flow's home is moved to port 4, and the flit must follow the write to port 4. The port restarts at four lanes. A flit offered in the first cycle after the port leaves reset, and the peer's first flit after the relock, are both delivered.
   * - ``one_lane``
     - Port 3, whose lanes 1 to 3 never lock, runs at full load in both directions and must carry a quarter flit per cycle, while the credits hold at most 512 flits plus the stream's queue. Port 4 runs at four lanes alongside. Then port 3's lanes lock with its ``phy_clk`` at 0.8 ns, so that the core side is the limit, and the hold buffer must be written and read at one flit per ``core_clk`` cycle each. Port 5's lane 2 never locks: the port acknowledges the peer's request for lane 3 and must refuse one for lane 1, because the lane above is relocking and not asleep.
   * - ``last_lane``
     - A flit for the port after its request for lane 0 and before its marker cancels the handshake and leaves at once. A flit after the marker is held until the lane has slept and then wakes the port, or is steered if the lookup already saw the port asleep. Both cases run on two ports. A flit of a flow whose port has slept at the peer's request goes to an awake port, and the sleeping port stays asleep.
   * - ``last_lane_loss``, at the end of ``last_lane``
     - Lane 0 is the last lane up, and one link control flit of its handshake is lost. When the peer's acknowledge is corrupted (port 1), the port repeats, and the peer, which has closed lane 0, gives up, sends a waiting data flit and refuses the next repeat. When the port's acknowledge is lost (port 2), the port ignores the repeat, gives up at its time-out, sends the data flit that waited behind the acknowledge, and refuses the next repeat. When the port's marker is lost (port 3), the port lowers ``lane_pd_req`` at its time-out and uses the lane again. When the peer's marker is corrupted (port 4), the port gives up and sends its waiting flit. Lane 0 must stay up throughout.
   * - ``phy_reset_credits``, at the end of ``phy_reset``
     - ``phy_rst_n_2`` is pulsed with port 2's transmit FIFO full at full load, and the flits it drops are counted. After a drain, a second reset leaves port 2's lanes down, and five streams load it. Port 2 must take exactly 512 flits plus five per stream, so every credit of the dropped flits came back and none more.
   * - ``steering_return``, at the end of ``steering``
     - Port 0 sleeps, and stream 0 sends flow 252 (home 0) and stream 1 flow 247 (home 1) at full rate with ``STEER_WATERMARK`` at 32, so that flow 252 is steered to port 1. Both flow numbers have most bits set, so that a move written to a wrong entry changes the outcome. When port 1 passes the watermark and port 0 wakes, flow 252 must return home, its first flit reaching port 0's peer within 60 cycles of its last flit reaching port 1's, ports 0 and 1 must each carry one flit per ``phy_clk`` cycle within 2,000 cycles of full load, and no flit of flow 252 may leave on port 1 after that. At the end of ``steering`` the same runs with port 1 as the home and port 2 as the carrier (flows 253 and 248).
   * - ``pd_release``, at the end of ``corrupt``
     - On lane 0, after the port's marker and with a wake latched by a hint, the peer raises its request 80 cycles late on port 1, so the lane must go down and relock at once, and 400 cycles late on port 2, so the port must lower its request at its time-out with the lane still up. On port 3 the peer lowers its request right after raising it, before the port raises its own: the lane must stay up, and the port must lower its request at its time-out and send the flit held meanwhile.
   * - ``hint_relock``, at the end of ``hint``
     - With a threshold of 300 at both ends, all lanes of ports 1 and 4 sleep for 600 cycles. A hint of three cycles wakes them, and no request may follow from either end within half a threshold of the relock, so that a flit arriving then finds four lanes. A hint held past the threshold must be followed by a request as soon as it falls.
   * - ``grant_cycle_write``, at the end of ``config``
     - Flows of home 1 are moved to home 4 by a write offered from four cycles before to four cycles after a single flit of the flow, on awake ports. The flit goes to port 4 up to some offset and stays on port 1 from the next one on, and that next offset is the one whose write lands in the flit's grant cycle. Port 1 is then put through a ``phy_rst_n`` reset with its lanes never locking, so that it is waking and holds what it is granted, and a stream offers three flits of a new flow of home 1 back to back with the write one cycle before, at and one cycle after that offset. No flit may reach port 4 while an earlier one waits at port 1, the first flit must go to port 4 only with the earliest write, and the third must go to port 4 once port 1 relocks. The three offsets are then repeated with port 1 asleep, so that the first flit is steered to port 2, which runs on one lane behind a backlog of about 20 flits, and the write lands in the grant that moves the flow. The re-take must then use the flow's port after the move, so that no later flit reaches port 4 before the first has left port 2.
   * - ``credit_wait_wake``, at the end of ``steering``
     - With ``STEER_WATERMARK`` at 1023 and port 3 asleep, streams 0 to 3 steer flows 63, 255, 111 and 219 (home 3), one stream at a time, to port 4. Port 4 is reset with its lanes never locking, and these flows and port 4's own (streams 4 and 5) take its 512 credits and fill their queues, so that their flits wait at lookup for a credit at port 4. A hint then wakes port 3, whose power is on with a threshold of 40. For 150 cycles no flit may reach port 3, and port 3 must stay awake. Port 4 then relocks and streams 4 and 5 go on for 150 cycles. Each flow's first flit at home must reach port 3's peer no earlier than the 496th and no later than 60 cycles after the 512th flit that port 4's peer receives after the wake, and the streams must then go on at home. A move written to a wrong entry would leave the flow on port 3 and send it to port 5, past its flits held at port 4.
   * - ``staggered_wakes``, at the end of ``steering``
     - Ports 1 to 5 sleep with thresholds of 12, and stream N (1 to 5) steers flow N + 240 to port 0, one stream at a time. Port 0 is then reset with its lanes never locking and is granted 16 flits of each of these flows, and afterwards stream 0 sends its own flow at full rate, granted a flit a cycle with no other requester, so that the bench knows how many flits port 0 holds in every cycle. Hints wake ports 1 to 5 in turn, about 40 cycles apart, and each home's stream then offers four more flits, which must wait at lookup. Port 0 then relocks. Each flow's first flit at home must reach the peer no earlier than port 0's delivery of its pair's mark less eight flits, and no later than 60 cycles after its mark, where the mark is the 80 steered flits and stream 0's flits accepted up to two cycles before the bench sees the home awake.
   * - ``move_read_wake``, at the end of ``steering``
     - Port 0 sleeps with a threshold of 12, and port 1 runs on lane 0 behind a backlog of 24 flits. Stream 0 offers flits A and B of a flow of home 0 back to back, and streams 3 to 5 offer four flits each to port 1 in the same cycle, so that A is steered to port 1 after three of them and B, which reads the table in A's grant cycle, waits three more cycles at lookup. A hint wakes port 0 at an offset from the flits that is halved, between 6 cycles after them and 26 before, down to the last offset at which A is still steered. Port 0 then leaves sleep while B waits. In every trial B must reach A's port, or its home after A has arrived, since a lookup that missed the move would send B to port 0 while it wakes, ahead of A. A third flit C follows once port 0 is awake and must wait at lookup until A and B have left port 1. The flows (24, 30, 42, 60, 72, 90, 108 and 156) have bit 3 set, so that a move written to another entry would let C overtake them.
   * - ``carrier_reset_wait``, at the end of ``steering``
     - Flow 225 of home 3 is steered to port 4 while port 3 sleeps, and its flits leave. Port 4's lanes then stay down while stream 4 sends it 120 flits of its own flow, and a hint wakes port 3, which freezes the mark of the pair (3, 4). Stream 0 then offers the next flit of flow 225 and a flit of flow 233 (home 5) behind it, and ``phy_rst_n_4`` is held low for 400 cycles. Neither flit may leave during the reset, and port 3 must stay awake. Port 4 then relocks and sends what it holds. The flit of flow 225 must reach port 3 no earlier than port 4's delivery of the eighth flit from the end of the mark and no later than 60 cycles after its last flit, and the flit behind it no earlier than the same eighth flit. The reset may drop no more than the 16 flits of the transmit FIFO, transmitter and lanes.
   * - ``loaded_home_return``, at the end of ``steering``
     - Port 2 relocks without end while stream 2 gives it 512 flits of its own flow, and then relocks and is granted a flit of that flow for every credit it returns, so that it never has a free credit. Flow 239, at home on idle port 5, is moved home to port 2, which is the counterexample T1 of *Models*. Flow 238 is then moved home to port 2 while port 4, with its lanes down, holds a mark of 42 flits, and port 4 relocks 100 cycles later. The next flit of each moved flow must reach port 2 and be granted at the first credit that port 2 returns after the flit's request, ahead of stream 2. Every flit of stream 2 accepted more than four cycles after the flit of flow 239, or more than four cycles after port 4's peer received the mark's last flit, must therefore arrive after it. The flit of flow 238 must also arrive after every flit of stream 2 accepted 16 cycles before port 4's peer received the eighth flit from the end of the mark. Both flows and stream 2 keep their order.
   * - ``repeated_home_writes``, at the end of ``config``
     - Port 4 runs on lane 0 alone after a ``phy_rst_n`` reset (lanes 1 to 3 never lock). Streams 0 to 2 each send one flow of home 4 at full rate and stream 3 two more at 30%, and after 90 cycles stream 5 moves the three flows to home 1, so that their later flits wait at lookup while port 4 drains. Stream 5 then writes a home every 32 cycles, faster than port 4 drains: the home of a waiting flow again, a flow of home 1 at its home, a flow of home 2 to port 1 and back, and a flow of home 4 to port 5 and back (flows 19, 20 and 22, which no other phase of the run moves). Each waiting flow must reach port 1 within 60 cycles of the arrival at port 4's peer of the last flit accepted up to eight cycles after the move. The run reports ``home_return_cycles``.
   * - ``core_reset_ready``, at the end of ``core_reset``
     - All six streams offer a flit in every cycle with ``sw_tx_ready`` high, and ``core_rst_n`` falls at eleven points from 20 ps to 900 ps after an edge, each held for six edges. ``sw_tx_ready`` sampled just before each ``core_clk`` edge must be low from the first edge after the fall until the top's synchronizer releases, and no flit may be taken at those edges. Traffic must then run as after ``core_reset``.
   * - ``relock_stale_control``, at the end of ``phy_reset``
     - The link of a port drops as if its peer's PHY were reset for 4 to 7 ns, while a link control flit of the port waits behind data flits. On port 0 lanes 3 to 1 are asleep, 40 data flits fill the transmit path, and the peer's request for lane 0 is refused, with the drop from 0 to 39 cycles after the request. On port 1 lanes 3 and 2 are asleep, and the port's own request for lane 1 is acknowledged just after a burst of ten data flits, so its marker waits behind them. After the relock no refusal, acknowledge or flit with the old handshake's mask and sequence number may start on the lanes, and every data flit not on the lanes at the drop must reach the peer once and in order.
   * - ``phy_reset_drain``, at the end of ``phy_reset``
     - ``phy_rst_n`` falls 24 times on each of two ports, at points spread over the ``core_clk`` cycle, and is held low for 3 to 6 ns. Port 4 runs at four lanes while stream 4 offers a flit of one flow in every cycle, so that its transmit FIFO is full and flits reach the port in the cycles after the fall. Port 3 runs on lane 0 alone (lanes 1 to 3 never lock) and is given 40 flits back to back, so that its hold buffer drains into the transmit FIFO, and the reset falls 0 to 5 cycles after the last of them is accepted. The flits that a reset loses must be consecutive in the port's order: first any whose last word was on ``lane_tx`` within five ``phy_clk`` cycles of the fall, which covers the PHY's delay of four, then the oldest of the rest. No more than nine of them may be flits that had not left ``lane_tx`` whole, the eight of the transmit FIFO and the one part way out of the transmitter. Both ports are then reset with their lanes down and loaded by three streams each, and each must take exactly 512 flits plus five per stream.
   * - ``home_write_read``, at the end of ``config``
     - Flows of home 3 are moved to port 0 by a home write that is offered from 4 cycles before to 7 cycles after three flits of the flow on stream 2, one trial for each offset. Streams 0 and 1 offer three flits each to port 3 in the same cycle, and a flit of stream 4 before each trial makes the round robin grant them first, so that each flit of stream 2 waits three cycles at lookup and the next one reads the table in its grant cycle. Across the offsets the number of flits that keep port 3 must grow from none to all three, by at most one from one offset to the next. A lookup that missed a write decided in the cycle of its read would keep the old home at one offset and take the new one at the next.
   * - ``spaced_home_writes``, at the end of ``config``
     - Port 4 runs on lane 0, and streams 0 to 4 send flows of home 4 to it at full rate until it has no credit left. Stream 5 then moves the flows of streams 0, 1 and 2 to home 1 400 cycles apart, faster than port 4 drains. None of them may reach port 1 before port 4's peer has received the eighth flit from the end of the third move's mark, and each must reach it within 60 cycles after the mark's last flit. With port 4 at zero credits the mark is the 512 flits after those delivered at the move, plus up to three that were on their way to the peer. Stream 5 moves the flow of stream 3 to home 1 2,253 cycles after the third move, the spacing that *Interface* asks of a management agent. That write must hold none of the three flows, and the flow of stream 3 must return within the same bounds of its own mark. Once home, streams 0 to 2 run at 25%, so that port 1 holds no backlog that would delay the last return.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - figure
     - run
     - definition
   * - ``lane_flits_per_cycle``
     - ``workload``
     - lowest over ports and directions of data flits per ``phy_clk`` cycle, on ``lane_tx`` for transmit and ``sw_rx`` for receive, over 2,000 ``core_clk`` cycles after warm-up
   * - ``tx_latency_cycles``
     - ``latency``
     - largest over the samples of the first word's appearance on ``lane_tx`` less three ``phy_clk`` periods, from the accepting edge, rounded up to whole ``core_clk`` cycles
   * - ``home_return_cycles``
     - ``repeated_home_writes``
     - largest over the three waiting flows of the time from the acceptance of the last move into the pair (1, 4) to the flow's first flit at port 1's peer, in ``core_clk`` cycles

Running
-------

``make -f tb/bench.mk bench`` builds the bench with Verilator under ``build/tb`` and runs all twelve runs with ``+period_ns=0.909``, printing each run's result, time and figures. ``make -f tb/bench.mk bench-NAME`` runs one, or one of the phases alone. Four-state runs in the simulator are in tools/.

``make -f tb/bench.mk bench-order`` builds a second top, ``lpm_tb_link_order``, under ``build/tb_order``. It holds ``lpm_tb`` unchanged and forces each port's merge stage to take the core-side link reset one ``core_clk`` edge later than in a zero-delay run, as a late resolution of its synchronizer would, while the transmit FIFO's read side still takes the reset at its own edges. It adds one check at every port: no credit comes back on ``host_tx_credit`` for a flit that the top did not give on ``host_tx_valid``, and no more than 512 flits are outstanding. It runs ``phy_reset``, ``core_reset``, ``phy_reset_credits`` and ``phy_reset_drain``. Because it reads names inside ``dut``, it runs on the RTL only and is not part of sign-off's bench.

All four runs of ``bench-order`` pass on the RTL of this commit. On the RTL before the transmit FIFO's read side held its pointer for the write side (commit c6f1d16), ``phy_reset`` and ``phy_reset_credits`` fail when port 2 returns a credit for a flit that was never given and the arbiter's credit assertion stops the run, and ``phy_reset_drain`` stops at the transmit FIFO's assertion of a write into a full FIFO at port 3.

Verilator 5.046 mishandles push, pop and delete on a queue picked from an array of queues by a variable index, so every per-port queue in the bench is an object reached through a handle.

Results
-------

Every run and every phase alone passes on the RTL of this commit in Verilator. The twelve runs passed with seeds 2 to 5 before the phases of design review R26 to R29 were added, and ``steering`` and ``config`` pass with them at seeds 2 to 5. Sign-off's bench check of the top passes all its items, and its figures are those below. The partition's bench check (the partition is tested where it stands, in all six copies) passes with them too (16 of 16 items, in the partition's whole sign-off run from a clone of commit 692b677). In the four-state simulator (the rule in tools/, which fails a run that exits non-zero or logs an error, a fatal or a failed assertion, and one whose last line is not BENCH PASS) all twelve runs and the fourteen phases alone pass on commit 302341f with no error: 0.5 to 3.1 s a run, one thread each. Before the flow table's assertions were qualified (commits 280765e and da3b87a) the same rule failed ``latency`` and ``workload`` with 30 and 2,805 errors: the flow written by a configuration write and the read flow of a stream that has seen no flit are not reset, and the old checks read them while unknown. The new check, that no two moves in flight hold one flow, fails 59 times in ``steering`` on a copy whose port 0 also writes its moves into port 5.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - made by
   * - ``lane_flits_per_cycle``
     - 0.9998
     - ``make -f tb/bench.mk bench-workload``
   * - ``tx_latency_cycles``
     - 8
     - ``make -f tb/bench.mk bench-latency``
   * - steering recovery
     - 500 cycles
     - ``steering``, against a limit of 1,500
   * - steering recovery at the reset ``STEER_WATERMARK``
     - 5,500 cycles
     - ``steering`` with ``+steer_watermark=384 +recovery_limit=20000 +watchdog_ns=100000``
   * - return of one busy steered flow
     - 1,250 cycles, first flit home 13.6 ns after its last on the carrier, for both pairs
     - ``steering_return`` phase of ``steering``, against 2,000 cycles and 60 cycles
   * - return home after a wake while the carrier held 512 flits
     - 12.7 ns after the carrier's peer received the 512th
     - ``credit_wait_wake`` phase of ``steering``, against 60 cycles
   * - ``home_return_cycles``
     - 383 cycles, 4 cycles after the carrier's peer received the last flit accepted before the move
     - ``repeated_home_writes`` phase of ``config``, against 60 cycles
   * - write offset that lands in a flit's grant cycle
     - 3 cycles before the flit, and the later flits 13.0 ns after the held one (10.3 ns with a move)
     - ``grant_cycle_write`` phase of ``config``
   * - returns home at full load, steered flows of homes 1 to 5 on port 0
     - 34.5 to 35.5 ns after the home's wake
     - ``steering``, between two bounds from port 0's deliveries
   * - returns home against marks of 136 to 307 flits
     - 13.0 to 14.2 ns after the carrier's peer received the mark's last flit
     - ``staggered_wakes`` phase of ``steering``, against eight flits before and 60 cycles after
   * - move in the grant cycle of a flit whose next flit reads the table, with the old port waking
     - A steered up to a hint one cycle after the flits, found in 7 trials
     - ``move_read_wake`` phase of ``steering``
   * - return home after a reset of the carrier
     - 12.3 ns after the carrier's peer received the mark's last flit, 169.7 ns after the reset ended
     - ``carrier_reset_wait`` phase of ``steering``, against eight flits before and 60 cycles after
   * - returns at a home port without a free credit
     - both flows inside their bounds from stream 2's acceptances, the second 513.2 ns after its mark, behind the 512 flits that the home holds
     - ``loaded_home_return`` phase of ``steering``
   * - flits that keep the old home, by the write's offset from the flits
     - none up to 2 cycles before, one from 1 before to 1 after, two from 2 to 4 after, all three from 5 after
     - ``home_write_read`` run alone
   * - returns under home writes into one pair
     - 5.6 to 7.6 ns after the mark of the last of three close writes (2,270 to 2,272 cycles after that write), and 5.7 ns after its own mark for the spaced write's flow
     - ``spaced_home_writes`` phase of ``config``, against eight flits before and 60 cycles after
   * - closest spacing of home writes into one pair that holds no flow
     - 2,253 cycles, and at 2,252 the last of three flows is held for another drain
     - ``spaced_home_writes`` run alone with ``+home_write_spacing`` from 2,244 to 2,253, carrier ``phy_clk`` at 0.999 ns
   * - hold buffer at four lanes
     - 1.000 read, 1.000 written
     - ``one_lane``, flits per ``core_clk`` cycle
   * - flits lost to a phy reset
     - 7
     - ``phy_reset``, against a limit of 16
   * - flits taken after a phy reset with the transmit FIFO full
     - 537, with 17 dropped by the reset
     - ``phy_reset_credits`` phase of ``phy_reset``, against 512 plus five queues of five

.. list-table:: Run times in sign-off's bench check, Verilator 5.046, one thread
   :header-rows: 1
   :widths: 16 14 14 16 14 14

   * - run
     - simulated
     - CPU
     - run
     - simulated
     - CPU
   * - ``workload``
     - 2.8 us
     - 2.1 s
     - ``corrupt``
     - 1.9 us
     - 1.5 s
   * - ``latency``
     - 1.1 us
     - 0.7 s
     - ``config``
     - 10.2 us
     - 7.2 s
   * - ``contention``
     - 2.8 us
     - 2.0 s
     - ``core_reset``
     - 0.8 us
     - 0.5 s
   * - ``steering``
     - 12.8 us
     - 8.2 s
     - ``phy_reset``
     - 2.6 us
     - 1.7 s
   * - ``narrowing``
     - 2.0 us
     - 1.3 s
     - ``one_lane``
     - 4.0 us
     - 2.8 s
   * - ``hint``
     - 2.3 us
     - 1.5 s
     - ``last_lane``
     - 1.1 us
     - 0.7 s

Sign-off's bench check gave 30.4 s and then 24.3 s of simulation for the twelve runs together (its figure ``rtl_simulation_s``), against the limit of 40 s, on a machine loaded by other work (a load average of about 13 on 15 cores). The table above is from the first of these checks. Before the phases of R26 to R29 it gave 20.3 s, and 17.7 to 21.3 s over five checks of nearly the same bench. The phases of the drain marks, the waves of paired lookups and the phases of R26, R27 and R29 add 8.9 us to ``steering``, and the phases 8.4 us to ``config``, of which ``spaced_home_writes`` takes about 5.5 us because each of its marks drains 512 flits on one lane. The bench's own build takes 12 to 18 minutes with three jobs on the same machine, and its runs take about twice sign-off's CPU time.

Sign-off's coverage check passes with the phases of R26 to R29 at 99.5% of lines (878 of 882) and 98.7% of branches (298 of 302). It leaves out lines 147, 148, 151 and 152 of ``rtl/lpm_flow_table.sv`` and the branches of 147 and 151, which pass a home write or a move of a flow on to the read of a later home write of the same flow, because no phase puts two such writes within those cycles. The other branches left out are the scan-mode arms of the clock mux and the reset synchronizer. Before these phases, ``make -f tb/coverage.mk coverage``, which counts otherwise, gave 99.8% of lines (878 of 880) and 99.2% of branches (499 of 503) with the same lines left out, and it was not run again.

A trial of the bench against mutants was made before sign-off's own: Yosys placed one-bit mutants in the partition (so that all six ports carry them) and the four-state simulator ran the twelve runs on each. After the bench was strengthened, 29 of 40 were caught. Of the eleven left, four change only scan paths, a synchronizer stage or a clock gate's test enable, and seven changed no link event, flit or figure in the runs that exercise their units.

Sign-off's mutant check of the top passes both bars with the phases of R26 to R29: 27 of 30 drawn over all modules and 19 of 20 in control logic are caught, and one more was proved equivalent. Before these phases the same draw gave 26 of 30 and 19 of 20. The top is mutated with its partitions as six separate instances, so a fault in one port's power controller has to be met on that port, which is why most power cases run on more than one port and port 5 also answers as a responder. The draw changes with the RTL, and draws were answered with better tests: port 2's grant count with a bit stuck, which the return phase of ``steering`` now times, stream 5 kept first after its own grant on one port, which the contention run now sets up on every port, and, on the revised table, the registered mark take of the pair of home 3 and carrier 0 inverted. That fault sent home 3's flows back about 15 ns early at full load without breaking the order of any flow, and ``staggered_wakes`` now catches it. Bit 3 of a move's flow number stuck at 0 in a flow table register of port 1 writes a move of flow 24 into the entry of flow 16, and ``move_read_wake`` now catches it, because its third flit then finds flow 24 still at home and overtakes the first two. Two survivors change no line that any run prints: the drain flag's term for a registered re-take stuck, and the held-port term of the steering rule for one stream and port, although the pairs of lookups in ``steering`` now put every stream on every port. The other two are the steering watermark compare of port 2, whose wake then comes 16 flits late without changing any outcome, and a timer enable of port 5 during reset, which shows only in cycles the bench does not reach.

Sign-off's mutant check of ``lpm_port`` passes with the revised bench: 27 of 30 drawn over all modules and 19 of 20 in control logic are caught (two more were proved equivalent and one set aside). Its survivors are a stuck path-empty term of the merge stage, which shows only in the cycle in which a flit reaches an idle port at its lane 0 threshold; lane 2 counted asleep from its request alone, which differs only in the few cycles in which its request is high and it is still locked; a synchronizer stage that is never reset; and one compare in the lane receiver's gathering.

On lpm_port_r15, with the transmit FIFO's write side reset with the merge stage and the phase ``phy_reset_drain``, the partition's whole sign-off run draws anew and catches 27 of 30 and 18 of 20 in control. Its survivors are the stuck path-empty term of the merge stage, lane 2 counted asleep from its request alone and a synchronizer stage that is never reset, as before, the lane receiver's gathering compare, and, new, the link reset held high in the reset of the power controller's ``release_delay``. That mutant lets the port state leave reset without its two-cycle delay after a link reset. The port monitor now requires the state to read reset at the first six ``core_clk`` edges after a ``phy_rst_n`` release and the first four after a ``core_rst_n`` release (see Checks). With the mutant written into a copy of the RTL, ``phy_reset``, ``contention``, ``phy_reset_credits`` and ``phy_reset_drain`` fail at the sixth edge after a phy reset's release and ``core_reset`` passes; all twelve runs and seventeen phases pass on the RTL. Sign-off's mutant check was not run again with this bench on lpm_port_r15.

Reset logic
-----------

A reset synchronizer asserts its output at any point in the cycle, so a register that takes logic from that output can see part of its fan-in settle on the old value and part on the new one, or go metastable. Zero-delay simulation never shows this. The reset logic check therefore requires that no register, memory or partition input outside the synchronizers takes logic from an asynchronously asserted reset, unless asserting that reset holds the register at a constant.

Each level is read into generic gates with ``scan_mode`` tied low. The partition stands as a black box at the top, since it is checked on its own. The resets are the outputs of the flops with an asynchronous clear or load and everything computed from them. The two stages of each synchronizer are exempt. For every other register the check takes the cone of its next state, which includes its enables and, on a gated clock, the enables of every clock gate on its clock path (the gated clock is read as the clock while enabled). A reset that reaches this cone is set to its asserted value, every other input is unknown, and the next state is evaluated in three values (0, 1 and X). The register passes only if that next state is a constant. A memory macro or partition input that a reset reaches fails in every case, because a memory is never reset and the partition's check takes its inputs as plain data. A register left unknown is also simulated on 256 random settings of its other inputs. Where these give both values it is shown not to be constant, and the check notes every register where they do not.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``lpm_port``
     - ``brezno_lpm``
   * - commit 07877be
     - fails on 39 endpoints
     - passes
   * - commit 0659209
     - passes
     - passes

At commit 07877be the partition's link reset ``core_link_reset_n`` reached ``returns_pending``, ``host_tx_credit``, the four idle timers, the hold buffer's pointers, occupancy and staging register, the ``ce_in``, ``we_in`` and ``addr_in`` pins of its four SRAMs and the eight entries of the transmit FIFO, and ``phy_link_reset_n`` the eight entries of the receive FIFO. Every register listed was shown not to be constant. ``merge_valid`` and ``merge_holds_data`` were not listed, because the same reset gated every term of their next state and so held them at 0. Three bad cases in tests/cases put a reset back into logic after the mend (into the bypass decision, into the FIFO's write enable and out of the home entries' gate enables at the top), and each is refused. A run of both levels takes about 15 s, and the cases about 20 s.

Three-valued evaluation is conservative, because it loses the correlation of a net that reconverges, so it can flag a register that is in fact held at a constant. None did on these commits. A register that the reset holds at a constant passes although its input changes asynchronously when the reset asserts, since it settles at the next edge while the reset stays asserted. Clock paths are followed through buffers, inverters, clock gates and muxes with a tied select, and a clock through any other logic stops the check.

Open misses
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - finding
   * - latency figure
     - *Interface* says the figure derived from the first word is never below the true one. When the word appears just after the third ``phy_clk`` edge that follows the write, the derived figure is one below it: one of the 30 samples gives 6 against the seven cycles of the pipeline.
   * - receive FIFO and a fast ``phy_clk``
     - The receive FIFO is sized for ``phy_clk`` at its specified period. With ``phy_clk`` at 0.8 ns and the peer sending, it overflows and the RTL's FIFO assertion stops the run, so ``one_lane`` sends nothing to that port while its clock is fast.

Not checked
-----------

* When a peer's reset drops the link, the words of the flit under way and of one more flit that starts at the next edge are not checked against the lanes' state, and an answer cut off by the drop is not matched against the peer's request, which the reset has cleared. ``relock_stale_control`` counts data flits that were on the lanes at the drop as lost, within a bound of the flits the lanes can hold, and cannot see which control flits were still queued, only which had not started on the lanes.
* At four lanes ``phy_reset_drain`` cannot tell the transmit FIFO's write side reset two edges before the merge stage from the design of this commit, since either loses at most nine flits there. The fault shows only at one lane, and only through the flit part way out on ``lane_tx``, in 7 of 24 resets (commit 66bedb1). Lanes 1 to 3 of that case never lock, where *Interface*'s case has them asleep, because narrowing again after each reset would cost about 300 cycles a trial.
* A reset of the peer alone restarts the peer's sequence numbers at 0 while the port keeps its memory of the last acknowledged request, so a fresh request that matches that memory would be refused as a late repeat, at the cost of one time-out. No run makes that case.
* The threshold of 2\ :sup:`20` - 2 in use is never reached, because a run would need a million cycles. Only the absence of a request is checked.
* ``scan_mode`` and ``scan_en`` are held low. The scan chains are checked by their own simulation.
* Timer values are not observed directly, only the times of requests and answers, with a margin of a few cycles.
* The transmit FIFO is not seen, so a write into a full FIFO shows only as a lost or duplicated flit.
* Which of the flits in flight a core reset destroys is not predicted. Only stale flits after it are checked.
* The steering rule's credit condition (all 512 credits back) is checked through per-flow order only.
* Grants and credit returns are not seen at the pins, so a return home is timed at the peers against the carrier's delivery of its pair's mark, with 60 cycles for the pipeline between them and, where a lower bound is checked, eight flits. The mark is known to a flit in ``credit_wait_wake`` and ``staggered_wakes``. In ``repeated_home_writes`` it is taken as the flits accepted up to eight cycles after the move, which counts up to five flits that waited in stream 3's queue and makes the bound up to 20 ns looser than *Interface* gives. At full load in ``steering`` it is taken from accepted flits, with a slack of about 40 flits.
* A drain flag that sets a cycle early or late moves a return by less than the spread of the pipeline at the peers, so the flag's timing to the cycle is not checked.
* Home writes into the waiting pair are timed only at port 4 on one lane with all its credits taken, where the spaced write of ``spaced_home_writes`` comes 2,253 cycles after the last close one. A port whose ``phy_clk`` is slower drains its 512 flits later against the same spacing, and no phase runs that case.
* Grants at a loaded home port are seen only in the order of its peer's arrivals, so ``loaded_home_return`` bounds a returning flit's grant by the acceptance of stream 2's flits, from 16 cycles before the eighth flit from the end of the mark reaches the carrier's peer to four cycles after its last, and not to the cycle.
