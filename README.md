# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r24: the crossbar band along the north edge above the six partitions](runs/brezno_lpm_r24_routed_small.png)

**Status.** The figures below come from the layouts lpm_port_r15 and brezno_lpm_r24, which builds from scratch reproduce bit for bit (the partition from a clean clone of commit 7824945, the top from commit 59b737a in the same clone), and were recorded at the last commit that changed this file. Since r14 and r23, the transmit FIFO's write side is reset by the merge stage's synchronized link reset, so a phy reset drops no flit beyond the transmit FIFO's eight and the one in the transmitter (bench phase `phy_reset_drain`, which fails on the RTL before the mend), and the stage-margin check keeps each endpoint's least slack over its path groups, which removes r23's 635.3 ps. **The partition is signed off**: its whole sign-off run on r15 ends SIGNOFF PASS, 28 checks from a clean export of commit 7824945 (2 h 16 min on six jobs, with `--record`). **The top is not signed off.** On brezno_lpm_r24, after three layouts and two edits of the routed design, sign-off's slack check passes (setup +0.8 ps, hold +0.2 ps), and in the same run of its own from a clean export of commit 59b737a 17 other checks pass (lock, size, structure, placement, design, equiv, crossings, grid, lvs, parasitics, electrical, corners, rtl, macros, power, routing and ir; failed: none). The whole run, with drc, gatesim, bench, coverage, mutants, the constraint audit, levels, goals and record, was not made: the partition's whole run had to come first, and the two did not fit in the time left. CI's run of the lock, design, bench and mutant checks covers both levels at the head. The top's clock skew (58.9 ps) and flat shift-mode hold at 22 lane data outputs (-2.4 ps), both met on r23, are missed on r24, beside the insertion delay, route correlation, the stage margin after the tree at both levels, placed setup, M1's RC and global-route overflow (below).

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8 | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (commit 7824945); r14 passed at commits 2ead7fb, 6a869cd and ddc08c7 | lpm_port_r15 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +17.4 ps (func, slow), hold +4.4 ps | lpm_port_r15 |
| partition static drop | 0.5% of the 2% shared with the top | 0.34% on the worse rail (sign-off's ir check) | lpm_port_r15 |
| top, whole sign-off | SIGNOFF PASS | not reached: no whole run on r24; slack and 17 other checks pass in a run of their own (see Status) | brezno_lpm_r24 |
| top setup and hold (sign-off, every corner and mode) | met | setup +0.8 ps (func, slow), hold +0.2 ps | brezno_lpm_r24 |
| top static drop | 1.5% of the 2% shared with the partition | 0.67% on the worse rail (sign-off's ir check) | brezno_lpm_r24 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -203.5 ps from `u_port0/host_rx_data[127]` to `sw_rx_data[127]` (missed); flow table's early read -60.6 ps (missed, review row R11); arbiter -22.6 ps | brezno_lpm_r24 |
| partition utilization, routed | 56% | 56.4% | lpm_port_r15 |
| cells, synthesized | at most 84,000 partition, 135,000 top | 19,038 partition (sign-off's size check), 40,886 top (sign-off's size check) | lpm_port_r15, brezno_lpm_r24 |
| cells, routed without fill and taps | about 28,000 partition and 94,000 top (the plan) | 29,173 partition; 94,192 top (the utilization check's counts); about 269,200 for the block against 185,000 | lpm_port_r15, brezno_lpm_r24 |
| channels between partitions | at most 12 um | 2.7 um | brezno_lpm_r24 |
| die | 19,340.4 um2 partition (locked) | 94.500 x 204.660 um; top 592.596 x 299.700 um (177,601 um2) | lpm_port_r15, brezno_lpm_r24 |
| SLVT share | at most 35% of cells | 0% partition, 8.7% top | lpm_port_r15, brezno_lpm_r24 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 32.4 ps and 301.4 ps; top 58.9 ps and 671.1 ps (both missed) | lpm_port_r15, brezno_lpm_r24 |
| flat timing across both levels | met | func setup +0.8 ps (slow) and hold +7.7 ps (fast), shift hold +14.3 ps (slow); shift hold -2.4 ps at 22 lane data outputs (fast, missed) | brezno_lpm_r24 with lpm_port_r15 |
| global route against extraction, 200 worst paths | within 5% | partition 1 beyond, +5.11% at `lane_pd_req[0]` (missed), mean +0.99%; top 3 beyond, worst -8.03%, mean +1.24% (missed) | lpm_port_r15, brezno_lpm_r24 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | partition M2 to M6 within 3.3%; top M2 to M7 within 3%; M1 cannot be fitted (missed) | lpm_port_r15, brezno_lpm_r24 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition: the tree stage lost 54.7 ps at one endpoint against 10 ps (missed); top: the tree stage lost 51.9 ps at one stream column input (missed), global route within | lpm_port_r15, brezno_lpm_r24 |
| global route overflow | none before detailed route | 383 tracks on 377 edges, none short of tracks; detailed route clean (missed) | brezno_lpm_r24 |
| no register, memory or partition input takes logic from an asynchronously asserted reset that does not reset it | met | met at both levels (`make reset-logic`) | commit 12ee96e |
| equivalence with the RTL | proved | synthesized and routed netlists of both levels, by sign-off's equiv and rtl checks | lpm_port_r15, brezno_lpm_r24 |
| scan shift through every chain | every chain shifts | 89 top chains pass (not run again on r24) | `make scan-shift-brezno_lpm` on brezno_lpm_r23 |
| line and branch coverage over all bench runs | 90% each | partition 100% and 99.4%; top met on r23 (not run on r24) | lpm_port_r15, brezno_lpm_r23 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20; top 27 of 30 and 19 of 20 on the RTL before the mend (CI runs it at the head) | lpm_port_r15, brezno_lpm_r23 |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the revised flow table, and ten statements of *Interface* corrected or added where a testbench writer had to guess (the port state's lag behind `lane_relock_done`, the first sequence number after a PHY reset, the transmitter when every lane falls, register writes just after a core reset and others). The design review of the revised table ([doc/design_review.rst](doc/design_review.rst), rows R21 to R30) and the Murphi model of the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`).
* Five design defects, each with a test that fails before its mend and passes after it: `sw_tx_ready` is low from the first edge of a core reset, since each column synchronizes `core_rst_n` itself and gates its ready output with it (bench phase `core_reset_ready`); a link control flit made before every lane went down is never sent after the relock, since the transmitter counts link drops and the merge stage tags each flit with the count it has seen (phase `relock_stale_control`); the partition's link reset passes a two-flop synchronizer before the merge stage uses it as logic, and the FIFOs' entry gates follow the write alone (`make reset-logic`, which at commit 07877be lists 39 endpoints); the transmit FIFO's write side and the power controller's link state are reset by that same synchronized reset, so a phy reset drops no flit beyond the FIFO's eight and the one in the transmitter (phase `phy_reset_drain`); the `core_clk` to `phy_clk` bound is 909 ps in the partition's constraints and in the flat view. Runs lpm_port_r14 and r15 and brezno_lpm_r22 to r24.
* The stage-margin check's reading of the earlier stages, which kept a reset's max-delay path at the stream columns' registers (r23's 635.3 ps), now keeps each endpoint's least slack (commit 37eb858).
* The RTL of both levels (its synthesized cell counts are in sign-off's size check), and the self-checking bench with phases for review rows R21, R24 to R27 and R29, the model's counterexample T1 and the two reset cases ([doc/verification.rst](doc/verification.rst)).
* The top without the centre gap: six partitions in one row with 2.7 um channels, an 86.4 um crossbar band, the table in two halves beside the band's centre (runs brezno_lpm_r17 to brezno_lpm_r20).
* The top's and the partition's wire RC per layer on M2 to M7 and M2 to M6, within 4% of the fit to their own extractions (runs lpm_port_r15 and brezno_lpm_r24).
* Hand-off views of both levels (`make handoff` on runs lpm_port_r14 and brezno_lpm_r23, not made again on r15 and r24, hand-off checks 5 of 5, bad cases 4 of 4 refused), the integration notes ([doc/integration.rst](doc/integration.rst)) and the result tables ([doc/results.rst](doc/results.rst)) on the same runs, and the technology set-up notes (*Plan*) with `make kit-copies`.

Open, each with its figure in [signoff/pending](signoff/pending) or the design review:

* The top's whole sign-off on r24, which was not made (see Status); the pending row `brezno_lpm:record` stays until a whole run with `--record` writes the top's figures in runs/signoff.csv, which are still r20's. The next step is that run on an otherwise idle machine, from a clean export of the head, in the build folder of the partition's passing run on r15, with the levels check reading that run.
* The top's clock: insertion 671.1 ps against 400 ps, since the registers are balanced to the partitions' registers, which add about 300 ps of their own, and skew 58.9 ps against 45.5 ps, met at 34.2 ps on r23 with the same flow (what moved it was not traced).
* Flat timing across both levels misses shift-mode hold at the fast corner by up to 2.4 ps at 22 lane data outputs of r24, where sign-off's slack check, which times the partitions by their views, passes at +0.2 ps.
* The stage margin after the tree at both levels, lost on input paths to which global route's hold repair adds delay cells after the tree stage has timed them (top 51.9 ps, partition 54.7 ps against 10 ps), and the top's global-route estimate against extraction (3 of 200 paths beyond 5%, worst -8.03%).
* The top's placed setup: -203.5 ps from a partition output, `u_port0/host_rx_data[127]`, whose clock-to-output in partition r15's view is slower than in r14's (not traced), and -60.6 ps on the flow table's early read for a home write (review row R11); starting that read from a register is the RTL fix that remains.
* M1's RC at both levels, which carries no signal wire, and 383 tracks of global-route overflow that detailed routing clears.
* The transmit FIFO's write side now takes a phy reset two or three edges after its read side. In zero-delay simulation the read pointer's return to its reset value reaches the write side no earlier than the merge stage's synchronized reset, but on silicon that order rests on the reset's two paths, which no timing check bounds (found by reasoning; *Verification*, "Not checked").
* A mutant of the partition's power controller survives the bench: the link reset held high in the reset of `release_delay`, so that the port state would leave reset without its two-cycle delay after a link reset (sign-off's mutant check on r15, survivor 99; both bars still pass). It needs a better test, which was not written.
* Review row R28 (the stated spacing of home writes holds by one cycle at a carrier whose `phy_clk` runs at 0.999 ns) and R30 (a home that may narrow as its flows return), neither specified nor built.
* A reset of the peer alone restarts its sequence numbers while the port keeps its memory of the last acknowledged request, so a fresh request that matches it is refused as a late repeat at the cost of one time-out (found while writing the reset tests; not specified and not changed).
* `make signoff` has not been run in one piece from a clean checkout, and release 1.0 waits for it.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, the reset logic check, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It prints a line `N passed, N failed`. Its steps run in five lanes side by side within 14 threads (ci.mk). From a fresh clone with an empty HOME at commit e8f8cf9 it took 4,720 s (11 passed, 0 failed) alone on the machine, the partition's function lane (bench and mutants) setting the time at 4,669 s; at commit 3ffbb26 it took 5,407 s beside two sign-off runs. The coverage lane on two threads sets the time, most of it the compiler on the coverage build's largest file; alone on four threads coverage took 716 s at commit 30e2a91.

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
