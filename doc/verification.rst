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
     - destination rule, grant and returned counts, credits, round robin and the steering wake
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
     - Reset while either reset of the port is low, otherwise the state given by the lane signals at the port's pins one to six cycles earlier. Reset is also accepted for 24 cycles after a release.
   * - every output above
     - Never unknown once the first reset has acted.

The scoreboard checks that every accepted data flit reaches exactly one peer with its CRC written, that the flits of one flow from one stream arrive in order, that a flit leaves its flow's current port only for the flow's home port while that port is awake or for the first awake port after a sleeping one, and that a flit whose destination a run predicts reaches that port. Flits that a reset may destroy are named by the run, and only those may be missing at the end.

Runs
----

Each run is selected by ``+test=NAME``. Sign-off allows twelve runs, so the five cases of design review R15 to R19 run as phases at the end of the runs named below, and each phase can also be run alone by its own name. ``+seed=N`` changes the stimulus, and ``+trace=PORT`` prints the link events of one port. The ``steering`` run also takes ``+steer_watermark=N`` and ``+recovery_limit=CYCLES``, and every run ``+watchdog_ns=N``.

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
     - Ports 1 to 5 sleep in a lull while port 0 stays awake, and a few flits of their flows go to port 0 without waking them. Two streams then look up flows of sleeping port 3 in one cycle, so that each sees the other's lookup and neither may steer, and both flits must go to port 3 and wake it. ``STEER_WATERMARK`` is then set to 16 and all six streams run at full load. Each port must carry one flit per ``phy_clk`` cycle again within 1,500 cycles, and after that every flit leaves on its home port. With the reset value of 384 (``+steer_watermark=384 +recovery_limit=20000 +watchdog_ns=100000``) port 0 gains only a tenth of a flit per cycle at full load, so it takes about 4,000 cycles to pass the watermark, and every port carries one flit per cycle again 8,750 cycles after full load began.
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
     - Port 0 sleeps, and flow 0 (stream 0) and flow 1 (stream 1) run at full rate with ``STEER_WATERMARK`` at 32, so that flow 0 is steered to port 1. When port 1 passes the watermark and port 0 wakes, flow 0 must return home, its first flit reaching port 0's peer within 60 cycles of its last flit reaching port 1's, ports 0 and 1 must each carry one flit per ``phy_clk`` cycle within 2,000 cycles of full load, and no flit of flow 0 may leave on port 1 after that. At the end of ``steering`` the same runs with port 1 as the home and port 2 as the carrier.
   * - ``pd_release``, at the end of ``corrupt``
     - On lane 0, after the port's marker and with a wake latched by a hint, the peer raises its request 80 cycles late on port 1, so the lane must go down and relock at once, and 400 cycles late on port 2, so the port must lower its request at its time-out with the lane still up. On port 3 the peer lowers its request right after raising it, before the port raises its own: the lane must stay up, and the port must lower its request at its time-out and send the flit held meanwhile.
   * - ``hint_relock``, at the end of ``hint``
     - With a threshold of 300 at both ends, all lanes of ports 1 and 4 sleep for 600 cycles. A hint of three cycles wakes them, and no request may follow from either end within half a threshold of the relock, so that a flit arriving then finds four lanes. A hint held past the threshold must be followed by a request as soon as it falls.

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

Running
-------

``make -f tb/bench.mk bench`` builds the bench with Verilator under ``build/tb`` and runs all twelve runs with ``+period_ns=0.909``, printing each run's result, time and figures. ``make -f tb/bench.mk bench-NAME`` runs one, or one of the phases alone. Four-state runs in the simulator are in tools/.

Verilator 5.046 mishandles push, pop and delete on a queue picked from an array of queues by a variable index, so every per-port queue in the bench is an object reached through a handle.

Results
-------

Every run passes on the RTL of this commit, in Verilator and in the four-state simulator, and the runs also pass with seeds 2 to 5. Sign-off's bench check passes all its items at both levels (the partition is tested where it stands, in all six copies), and its figures are those below.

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
     - 8,750 cycles
     - ``steering`` with ``+steer_watermark=384 +recovery_limit=20000 +watchdog_ns=100000``
   * - return of one busy steered flow
     - 1,250 cycles, first flit home 12 ns after its last on the carrier
     - ``steering_return`` phase of ``steering``, against 2,000 cycles and 60 cycles
   * - hold buffer at four lanes
     - 1.000 read, 1.000 written
     - ``one_lane``, flits per ``core_clk`` cycle
   * - flits lost to a phy reset
     - 3
     - ``phy_reset``, against a limit of 16
   * - flits taken after a phy reset with the transmit FIFO full
     - 537, with 13 dropped by the reset
     - ``phy_reset_credits`` phase of ``phy_reset``, against 512 plus five queues of five

.. list-table:: Run times, Verilator 5.046, one thread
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
     - 3.1 s
     - ``corrupt``
     - 1.9 us
     - 1.9 s
   * - ``latency``
     - 1.1 us
     - 1.1 s
     - ``config``
     - 1.8 us
     - 1.6 s
   * - ``contention``
     - 2.8 us
     - 3.1 s
     - ``core_reset``
     - 0.8 us
     - 0.7 s
   * - ``steering``
     - 3.9 us
     - 4.1 s
     - ``phy_reset``
     - 2.6 us
     - 2.9 s
   * - ``narrowing``
     - 2.0 us
     - 2.0 s
     - ``one_lane``
     - 4.0 us
     - 4.3 s
   * - ``hint``
     - 2.3 us
     - 2.3 s
     - ``last_lane``
     - 1.1 us
     - 1.3 s

The twelve runs take about 28 s of CPU time here, on a loaded machine, and 13 to 16 s in sign-off, whose build is faster, against the limit of 40 s. The build takes about 4 minutes with four jobs. The four-state simulator runs ``latency``, ``core_reset``, ``phy_reset``, ``workload``, ``config`` and ``narrowing`` in 9 s together, compilation included.

A trial of the bench against mutants was made before sign-off's own: Yosys placed one-bit mutants in the partition (so that all six ports carry them) and the four-state simulator ran the twelve runs on each. After the bench was strengthened, 29 of 40 were caught. Of the eleven left, four change only scan paths, a synchronizer stage or a clock gate's test enable, and seven changed no link event, flit or figure in the runs that exercise their units.

Sign-off's mutant check of the top passes both bars with the crossbar's register stage on: 26 of 30 drawn over all modules and 18 of 20 in control logic are caught, one more was proved equivalent. The top is mutated with its partitions as six separate instances, so a fault in one port's power controller has to be met on that port, which is why most power cases run on more than one port and port 5 also answers as a responder. The draw changes with the RTL, and two draws were answered with better tests: port 2's grant count with a bit stuck, which the return phase of ``steering`` now times, and stream 5 kept first after its own grant on one port, which the contention run now sets up on every port. Its survivors are two flow table entries whose flows were not steered while their home slept, the held-port term of the steering rule, the steering watermark compare of port 2, whose wake then comes a few flits late without changing any outcome, and two faults in port 5 that show only in cycles the bench does not reach: a timer enable during reset and the CRC stage's valid during a core reset.

Sign-off's mutant check of ``lpm_port`` passes: 27 of 30 drawn over all modules and 19 of 20 in control logic are caught (two more were proved equivalent and one set aside). Its survivors are a stuck path-empty term of the merge stage, which shows only in the cycle in which a flit reaches an idle port at its lane 0 threshold; lane 2 counted asleep from its request alone, which differs only in the few cycles in which its request is high and it is still locked; a synchronizer stage that is never reset; and one compare in the lane receiver's gathering.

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

* The threshold of 2\ :sup:`20` - 2 in use is never reached, because a run would need a million cycles. Only the absence of a request is checked.
* ``scan_mode`` and ``scan_en`` are held low. The scan chains are checked by their own simulation.
* Timer values are not observed directly, only the times of requests and answers, with a margin of a few cycles.
* The transmit FIFO is not seen, so a write into a full FIFO shows only as a lost or duplicated flit.
* Which of the flits in flight a core reset destroys is not predicted. Only stale flits after it are checked.
* The steering rule's credit condition (all 512 credits back) is checked through per-flow order only.
