# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r25: the crossbar band along the north edge above the six partitions](runs/brezno_lpm_r25_routed_small.png)

**Status.** The figures below come from the layouts lpm_port_r16 (built from commit 692b677, DEF md5 28754b25, the same in two build folders) and brezno_lpm_r25 (commit 1aa2cac), and were recorded at the last commit that changed this file. Since r15 and r24 the transmit FIFO's read side holds its pointer at the start only once the write side is in reset, and the write side leaves reset only once it has seen that hold, so no credit or write count rests on the order in which the two domains see one phy reset (bench top `lpm_tb_link_order`, which forces that order and fails on the RTL before the mend). The partition's flow repairs hold in full at the tree stage and places the lane power-down synchronizers at their pins; the top's flow estimates wires with the extraction rules from the tree on, which brings its skew to 30.3 ps; flat timing now clocks the gated registers in shift as sign-off does, and is clean. **The partition is signed off**: its whole sign-off run on r16 ends SIGNOFF PASS, 28 checks from a clean clone of commit 692b677 (2 h 5 min on six jobs, with `--record`). **The top is not signed off.** On brezno_lpm_r25, sign-off's slack check passes (setup +14.5 ps, hold +8.4 ps), and in the same run of its own 18 other checks pass (lock, size, design, structure, placement, crossings, lvs, equiv, grid, rtl, macros, parasitics, electrical, corners, power, routing, ir and clocks; failed: none). The whole run, with drc, gatesim, bench, coverage, mutants, the constraint audit, levels, goals and record, was not made: it takes three to four hours and had to follow the partition's. A whole run on r24 was cut off by the machine's stop after failing gatesim at a random start on an assertion of the RTL, since mended (commit 0f1890c; see the run record). The top's tree-stage margin, placed setup, insertion, overflow and M1's RC are missed (below). The two routed edits of r24 named cells of that build and are not made on r25; they run at commit 59b737a (`TOP_ROUTED_EDITS` in flow/brezno_lpm/route.mk).

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8 | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (commit 692b677); r15 passed at 7824945 | lpm_port_r16 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +19.9 ps (func, slow), hold +8.4 ps | lpm_port_r16 |
| partition static drop | 0.5% of the 2% shared with the top | 0.37% on the worse rail (sign-off's ir check) | lpm_port_r16 |
| top, whole sign-off | SIGNOFF PASS | not reached: no whole run on r25; slack and 18 other checks pass in a run of their own (see Status) | brezno_lpm_r25 |
| top setup and hold (sign-off, every corner and mode) | met | setup +14.5 ps (func, slow), hold +8.4 ps | brezno_lpm_r25 |
| top static drop | 1.5% of the 2% shared with the partition | 0.94% on the worse rail, partitions included (sign-off's ir check) | brezno_lpm_r25 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -166.7 ps from `u_port2/host_rx_data[169]` to `sw_rx_data[681]` (missed); flow table's early read -136.6 ps (missed, review row R11) | brezno_lpm_r25 |
| partition utilization, routed | 56% | 56.6% | lpm_port_r16 |
| cells, synthesized | at most 84,000 partition, 135,000 top | 19,116 partition, 40,886 top (sign-off's size check) | lpm_port_r16, brezno_lpm_r25 |
| cells, routed without fill and taps | about 28,000 partition and 94,000 top (the plan) | 29,602 partition; 89,916 top (the utilization check's counts); about 267,500 for the block against 185,000 | lpm_port_r16, brezno_lpm_r25 |
| channels between partitions | at most 12 um | 2.7 um | brezno_lpm_r25 |
| die | 19,340.4 um2 partition (locked) | 94.500 x 204.660 um; top 592.596 x 299.700 um (177,601 um2) | lpm_port_r16, brezno_lpm_r25 |
| SLVT share | at most 35% of cells | 0% partition, 8.4% top | lpm_port_r16, brezno_lpm_r25 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 26.7 ps and 301.9 ps; top 30.3 ps and 633.8 ps (insertion missed) | lpm_port_r16, brezno_lpm_r25 |
| flat timing across both levels | met | func setup +18.2 ps (slow), hold +8.4 ps (fast); shift hold +26.7 ps (slow) and +8.4 ps (fast) | brezno_lpm_r25 with lpm_port_r16 |
| global route against extraction, 200 worst paths | within 5% | partition 0 beyond, worst +2.16%; top 0 beyond, worst +1.96% | lpm_port_r16, brezno_lpm_r25 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | partition M2 to M6 within 3.3%; top M2 to M7 within 4.2%; M1 cannot be fitted (missed) | lpm_port_r16, brezno_lpm_r25 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition: the tree stage lost 15.3 ps at one endpoint against 10 ps (missed), global route within; top: the tree stage lost 27.0 ps at `u_port0/host_wake_hint` (missed), global route within | lpm_port_r16, brezno_lpm_r25 |
| global route overflow | none before detailed route | top 273 tracks at global route's own route, 916 after its incremental repairs, none short of tracks; detailed route clean (missed); partition 3 | brezno_lpm_r25, lpm_port_r16 |
| no register, memory or partition input takes logic from an asynchronously asserted reset that does not reset it | met | met at both levels (`make reset-logic`) | commit edbf73f |
| equivalence with the RTL | proved | synthesized and routed netlists of both levels, by sign-off's equiv and rtl checks | lpm_port_r16, brezno_lpm_r25 |
| scan shift through every chain | every chain shifts | 89 top chains pass (not run on r24 or r25) | `make scan-shift-brezno_lpm` on brezno_lpm_r23 |
| line and branch coverage over all bench runs | 90% each | partition 100% and 99.4%; top met on r23 (not run on r25) | lpm_port_r16, brezno_lpm_r23 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 and 19 of 20; top 27 of 30 and 19 of 20 on earlier RTL (CI runs it at the head) | lpm_port_r16, brezno_lpm_r23 |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the revised flow table, and ten statements of *Interface* corrected or added where a testbench writer had to guess (the port state's lag behind `lane_relock_done`, the first sequence number after a PHY reset, the transmitter when every lane falls, register writes just after a core reset and others). The design review of the revised table ([doc/design_review.rst](doc/design_review.rst), rows R21 to R30) and the Murphi model of the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`).
* Six design defects, each with a test that fails before its mend and passes after it: `sw_tx_ready` is low from the first edge of a core reset, since each column synchronizes `core_rst_n` itself and gates its ready output with it (bench phase `core_reset_ready`); a link control flit made before every lane went down is never sent after the relock, since the transmitter counts link drops and the merge stage tags each flit with the count it has seen (phase `relock_stale_control`); the partition's link reset passes a two-flop synchronizer before the merge stage uses it as logic, and the FIFOs' entry gates follow the write alone (`make reset-logic`, which at commit 07877be lists 39 endpoints); the transmit FIFO's write side and the power controller's link state are reset by that same synchronized reset, so a phy reset drops no flit beyond the FIFO's eight and the one in the transmitter (phase `phy_reset_drain`); the `core_clk` to `phy_clk` bound is 909 ps in the partition's constraints and in the flat view; the transmit FIFO's read pointer returns to its start only once the write side is in reset, and the write side leaves reset only once it has seen that hold, so no release, credit or write count rests on the order in which the two domains see one phy reset (bench top `lpm_tb_link_order`, `make -f tb/bench.mk bench-order`, in CI). Runs lpm_port_r14 to r16 and brezno_lpm_r22 to r25.
* Two statements of *Interface*, "Resets" and "Ports of the partition", on when a port reports a reset and on a flit that reaches the port before its core domain takes a phy reset.
* The top's clock skew (30.3 ps on r25), since the flow estimates wires with the extraction rules from the tree on; flat timing across both levels, clean since its check clocks the gated registers in shift as sign-off does (commit d2cae4e); route correlation at both levels (0 of 200 beyond 5%); the partition's global-route margin, read from sign-off's own reference registers (commit 5f1841d).
* The stage-margin check's reading of the earlier stages, which kept a reset's max-delay path at the stream columns' registers (r23's 635.3 ps), now keeps each endpoint's least slack (commit 37eb858).
* The RTL of both levels (its synthesized cell counts are in sign-off's size check), and the self-checking bench with phases for review rows R21, R24 to R27 and R29, the model's counterexample T1 and the two reset cases ([doc/verification.rst](doc/verification.rst)).
* The top without the centre gap: six partitions in one row with 2.7 um channels, an 86.4 um crossbar band, the table in two halves beside the band's centre (runs brezno_lpm_r17 to brezno_lpm_r20).
* The top's and the partition's wire RC per layer on M2 to M7 and M2 to M6, within 4.2% of the fit to their own extractions (runs lpm_port_r16 and brezno_lpm_r25).
* Hand-off views of both levels (`make handoff` on runs lpm_port_r14 and brezno_lpm_r23, not made again since, hand-off checks 5 of 5, bad cases 4 of 4 refused), the integration notes ([doc/integration.rst](doc/integration.rst)) and the result tables ([doc/results.rst](doc/results.rst)) on the same runs, and the technology set-up notes (*Plan*) with `make kit-copies`.

Open, each with its figure in [signoff/pending](signoff/pending) or the design review:

* The top's whole sign-off on r25, which was not made (see Status); the pending row `brezno_lpm:record` stays until a whole run with `--record` writes the top's figures in runs/signoff.csv, which are still r20's. The next step is that run on an otherwise idle machine, from a clean clone of the head, in the build folder of the partition's passing run on r16, with the levels check reading that run. Gate-level simulation at a random start failed on r24 and has not been run by sign-off since its mend; the RTL bench passes at a random start in Verilator (seeds 1 to 6 of three runs).
* The top's clock insertion, 633.8 ps against 400 ps, since the registers are balanced to the partitions' registers, which add about 300 ps of their own.
* The stage margin after the tree at both levels: top 27.0 ps at `u_port0/host_wake_hint`, where global route's setup repair turns the tree stage's delay cells back into buffers and then pads the inputs again; partition 15.3 ps at an input from `host_tx_data`, where global route's hold repair adds a buffer, likely because each session of the flow chooses its own reference register for the budgets (not shown). A top trial that held the tree stage's delay cells met the margin but lost placed setup and M7's fit, and was not taken.
* The top's placed setup: -166.7 ps on partition outputs to `sw_rx_data`, whose output buffers the placer puts south of the partitions, and -136.6 ps on the flow table's early read for a home write (review row R11); starting that read from a register is the RTL fix that remains. Moving the buffers north reached -84.8 ps but failed shift-mode hold at the lane outputs (not traced).
* M1's RC at both levels, which carries no signal wire, and the top's global-route overflow (273 tracks at its own route, 916 after its incremental repairs) that detailed routing clears.
* Mutants of the partition that survive the bench (sign-off's mutant check on r16, both bars still pass): `core_rst_n` held at 1 in the partition's link reset (survivor 15), `data_queued == 0` held at 1 in `path_empty` (16), bit 2 of `~lane_up` held at 1 (26), the phy link reset synchronizer's first stage never reset (31) and the lane receiver's word position compare (90, control). Each needs a better test, which was not written.
* Review row R28 (the stated spacing of home writes holds by one cycle at a carrier whose `phy_clk` runs at 0.999 ns) and R30 (a home that may narrow as its flows return), neither specified nor built.
* A reset of the peer alone restarts its sequence numbers while the port keeps its memory of the last acknowledged request, so a fresh request that matches it is refused as a late repeat at the cost of one time-out (found while writing the reset tests; not specified and not changed).
* `make signoff` has not been run in one piece from a clean checkout, and release 1.0 waits for it.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, the reset logic check, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It also runs the bench top that forces the merge stage's reset synchronizer one edge late. It prints a line `N passed, N failed`. Its steps run in five lanes side by side within 14 threads (ci.mk). From a fresh clone with an empty HOME at commit 1aa2cac it took 4,958 s (12 passed, 0 failed) beside two sign-off runs; at commit e8f8cf9 it took 4,720 s (11 passed) alone on the machine, the partition's function lane (bench and mutants) setting the time at 4,669 s. The coverage lane on two threads sets the time, most of it the compiler on the coverage build's largest file; alone on four threads coverage took 716 s at commit 30e2a91.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make signoff` | both levels from the committed sources to GDS, the sign-off command's whole run on each, the project's own checks, scan shift, the four-state reset run and coverage, with each step's verdict and time (outside CI; about three hours by the steps' own runs on lpm_port_r13 and brezno_lpm_r20 alone on the machine, the top's whole run under a limit of five hours; not yet run in one piece). `make signoff-brezno_lpm-checks signoff-brezno_lpm-drc signoff-brezno_lpm-early` run the top's checks in runs of their own |
| `make lpm_port-final` | the partition to GDS, DEF, LEF and Liberty views under build/lpm_port/final |
| `make brezno_lpm-final` | the top to GDS and DEF under build/brezno_lpm/final |
| `make lpm_port-figures brezno_lpm-figures` | the project's own layout and timing checks of each routed level |
| `make figure-cases` | each own layout and timing check on its bad cases in tests/cases (10 of 10 refused at commit 0ef8265, on brezno_lpm_r16 and lpm_port_r12) |
| `make scan-shift reset-x coverage` | scan shift, the four-state reset run and coverage |
| `make handoff` | each level's views for chip integration under build/handoff, with a manifest each ([doc/integration.rst](doc/integration.rst)); about 33 minutes, most of it three clock sessions of the top |
| `make handoff-checks handoff-cases` | both abstracts read back into the router, the top's timing views against the port budgets at three corners, and their bad cases |
| `make reset-logic reset-logic-cases` | no register, memory or partition input of either level takes logic from an asynchronously asserted reset that does not hold it, and the check's bad cases |
| `make kit-copies kit-copies-cases` | no committed file holds the content of a kit file, and its bad cases |
| `make result-tables` | the generated tables of [doc/results.rst](doc/results.rst) from the figures of both levels and the hand-off's budget check |
| `make model` | the Murphi models (outside CI; needs the rumur package) |

The project needs the machine's sign-off command `signoff` (read `signoff help`), which is the project's sign-off: only its SIGNOFF PASS signs a level off. It also needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis, place and route, simulation and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst) lists with their versions and the step that each runs. Coverage runs on Verilator, since the simulator writes no coverage points. build/ holds every result and is not committed.

Runs are recorded in [runs/README.rst](runs/README.rst), one record per run that decided something, with the layout picture of each level and excerpts of the sign-off reports.
