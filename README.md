# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r23: the crossbar band along the north edge above the six partitions](runs/brezno_lpm_r23_routed_small.png)

**Status.** The figures below come from commit 3ffbb26, whose layouts lpm_port_r14 and brezno_lpm_r23 a build from scratch reproduces bit for bit, and were recorded at the last commit that changed this file. That commit mends four design defects: the stream columns' `sw_tx_ready` at the first edges of a core reset, link control flits sent after a link drop, the partition's link reset used as logic, and the 1,000 ps bound on the `core_clk` to `phy_clk` crossing (now 909 ps). **The partition is signed off**: its whole sign-off run ends SIGNOFF PASS with 28 checks, from clean exports of commits 2ead7fb and 6a869cd, and again from a clean export of commit ddc08c7 in the build folder that holds brezno_lpm_r23 (3 h 29 min on four jobs; the figures in runs/signoff.csv came out unchanged). **The top is not signed off at this commit.** Its whole sign-off run on brezno_lpm_r23, from a clean export of commit 3ffbb26 on six jobs with `--record`, had passed 21 checks when this was written (lock, size, structure, placement, design, crossings, equiv, lvs, grid, macros, power, parasitics, electrical, slack, corners, coverage, ir, rtl, bench, gatesim and routing; failed: none) and was still running mutants, drc, clocks, sdc, constrained, exceptions, levels, goals and record; the constraint audit alone takes about two hours, and the run ended with the session. The rest stands on runs of their own: sign-off's early run on the routed layout passes sdc 26 of 26, constrained 19 of 19 and exceptions 3 of 3 (commit 3ffbb26), CI's run of the lock, design, bench and mutant checks passes both levels (commit ddc08c7), and the levels check, run on its own after the partition's whole run on the same GDS at commit ddc08c7, passes 1 of 1. No whole run of the top has ended since, so drc, clocks, goals and record have no verdict on r23, and record fails until a whole run with `--record` writes the top's row.  The top is laid out on a 592.596 x 299.700 um die with 2.7 um channels. Its clock insertion delay, route correlation, stage margins after the tree and global route, placed setup, M1's RC and global-route overflow stay open (below), and so does the partition's stage margin after the tree.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8 | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (commits 2ead7fb, 6a869cd and ddc08c7) | lpm_port_r14 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +21.0 ps (func, slow), hold +7.8 ps (func, fast) | lpm_port_r14 |
| partition static drop | 0.5% of the 2% shared with the top | 0.41% on VDD, 0.36% on VSS (sign-off's ir check) | lpm_port_r14 |
| top, whole sign-off | SIGNOFF PASS | not reached: 21 checks passed in the whole run, which was still running mutants, drc, clocks, sdc, constrained, exceptions, levels, goals and record when it ended with the session; levels passes in a run of its own at commit ddc08c7 (see Status) | brezno_lpm_r23 |
| top setup and hold (sign-off, every corner and mode) | met | setup +8.9 ps (func, slow, `sw_tx_valid[0]` into a stream column), hold +3.2 ps (shift, fast, a partition output to `lane_tx_data[996]`) | brezno_lpm_r23 |
| top static drop | 1.5% of the 2% shared with the partition | 0.59% on VDD, 0.53% on VSS (sign-off's ir check) | brezno_lpm_r23 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -58.2 ps on the flow table's early read for a home write (missed, review row R11); arbiter -26.9 ps | brezno_lpm_r23 |
| partition utilization, routed | 56% | 56.0% | lpm_port_r14 |
| cells, synthesized | at most 84,000 partition, 135,000 top | 19,062 partition (sign-off's size check), 40,892 top (synthesis's count; sign-off's size check passes) | lpm_port_r14, brezno_lpm_r23 |
| cells, routed without fill and taps | about 28,000 partition and 94,000 top (the plan) | 28,215 partition; 94,275 top (the utilization check's counts); about 263,600 for the block against 185,000 | lpm_port_r14, brezno_lpm_r23 |
| channels between partitions | at most 12 um | 2.7 um | brezno_lpm_r23 |
| die | 19,340.4 um2 partition (locked) | 94.500 x 204.660 um; top 592.596 x 299.700 um (177,601 um2) | lpm_port_r14, brezno_lpm_r23 |
| SLVT share | at most 35% of cells | 0% partition, 9.1% top | lpm_port_r14, brezno_lpm_r23 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 28.7 ps and 301.7 ps; top 34.2 ps and 665.9 ps (insertion missed) | lpm_port_r14, brezno_lpm_r23 |
| flat timing across both levels | met | func setup +8.9 ps (slow) and hold +8.4 ps (fast), shift hold +28.2 ps (slow) and +4.9 ps (fast), all clean | brezno_lpm_r23 with lpm_port_r14 |
| global route against extraction, 200 worst paths | within 5% | partition none beyond, worst +4.25%; top 3 beyond, worst +9.63%, mean +1.58% (missed) | lpm_port_r14, brezno_lpm_r23 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | partition M2 to M6 within 3.3%; top M2 to M7 within 4%; M1 cannot be fitted (missed) | lpm_port_r14, brezno_lpm_r23 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition: the tree stage lost 21.4 ps at one endpoint against 10 ps (missed); top: the tree stage lost 635.3 ps and global route 568.0 ps at one stream column register (missed) | lpm_port_r14, brezno_lpm_r23 |
| global route overflow | none before detailed route | 284 tracks on 282 edges, none short of tracks; detailed route clean (missed) | brezno_lpm_r23 |
| no register, memory or partition input takes logic from an asynchronously asserted reset that does not reset it | met | met at both levels (`make reset-logic`) | commit 3ffbb26 |
| equivalence with the RTL | proved | synthesized and routed netlists of both levels, by sign-off's equiv and rtl checks | lpm_port_r14, brezno_lpm_r23 |
| scan shift through every chain | every chain shifts | 89 top chains pass | `make scan-shift-brezno_lpm` on brezno_lpm_r23 |
| line and branch coverage over all bench runs | 90% each | partition 100% and 99.4%; top met (sign-off's coverage check) | lpm_port_r14, brezno_lpm_r23 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20 (CI's run of sign-off's mutant check at this commit) | lpm_port_r14, brezno_lpm_r23 |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the revised flow table, and ten statements of *Interface* corrected or added where a testbench writer had to guess (the port state's lag behind `lane_relock_done`, the first sequence number after a PHY reset, the transmitter when every lane falls, register writes just after a core reset and others). The design review of the revised table ([doc/design_review.rst](doc/design_review.rst), rows R21 to R30) and the Murphi model of the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`).
* Four design defects, each with a test that fails before its mend and passes after it: `sw_tx_ready` is low from the first edge of a core reset, since each column synchronizes `core_rst_n` itself and gates its ready output with it (bench phase `core_reset_ready`); a link control flit made before every lane went down is never sent after the relock, since the transmitter counts link drops and the merge stage tags each flit with the count it has seen (phase `relock_stale_control`); the partition's link reset passes a two-flop synchronizer before the merge stage uses it as logic, and the FIFOs' entry gates follow the write alone (`make reset-logic`, which at commit 07877be lists 39 endpoints); the `core_clk` to `phy_clk` bound is 909 ps in the partition's constraints and in the flat view. Runs lpm_port_r14 and brezno_lpm_r22 and r23.
* The top's clock skew, 34.2 ps against 45.5 ps, with leaf clusters of up to 32 sinks within 60 um (run brezno_lpm_r23).
* The RTL of both levels (its synthesized cell counts are in sign-off's size check), and the self-checking bench with phases for review rows R21, R24 to R27 and R29, the model's counterexample T1 and the two reset cases ([doc/verification.rst](doc/verification.rst)).
* The top without the centre gap: six partitions in one row with 2.7 um channels, an 86.4 um crossbar band, the table in two halves beside the band's centre (runs brezno_lpm_r17 to brezno_lpm_r20).
* The top's and the partition's wire RC per layer on M2 to M7 and M2 to M6, within 4% of the fit to their own extractions.
* Hand-off views of both levels (`make handoff` on runs lpm_port_r14 and brezno_lpm_r23, hand-off checks 5 of 5, bad cases 4 of 4 refused), the integration notes ([doc/integration.rst](doc/integration.rst)) and the result tables ([doc/results.rst](doc/results.rst)) on the same runs, and the technology set-up notes (*Plan*) with `make kit-copies`.

Open, each with its figure in [signoff/pending](signoff/pending) or the design review:

* The top's whole sign-off on r23: 21 checks passed and mutants, drc, clocks, sdc, constrained, exceptions, levels, goals and record had not ended when the session stopped; the next whole run with `--record` also writes the top's figures in runs/signoff.csv, which are still r20's, so record fails until then (pending row `brezno_lpm:record`). The partition's whole run on the same build now passes (commit ddc08c7), and the top's levels check passes on it in a run of its own. That partition run took 3 h 29 min where earlier ones took 23 to 53 minutes, its checks running one at a time for most of it; at that pace the top's whole run, 2 h 40 min alone on r20, could not end in the time left, so it was not started.
* The top's insertion delay (665.9 ps against 400 ps): the registers are balanced to the partitions' registers, which add about 300 ps of their own.
* The top's global-route estimate against extraction (3 of 200 paths beyond 5%, worst +9.63%) and its stage margins after the tree and global route (635.3 and 568.0 ps lost at a stream column register whose paths take the raw core reset through the synchronizer's scan bypass mux), and the partition's stage margin after the tree (21.4 ps lost at one endpoint).
* The top's placed setup: the flow table's early read for a home write misses the -45 ps gate at -58.2 ps (review row R11); starting it from a register is the RTL fix that remains.
* M1's RC at both levels, which carries no signal wire, and 284 tracks of global-route overflow that detailed routing clears.
* Review row R28 (the stated spacing of home writes holds by one cycle at a carrier whose `phy_clk` runs at 0.999 ns) and R30 (a home that may narrow as its flows return), neither specified nor built.
* A reset of the peer alone restarts its sequence numbers while the port keeps its memory of the last acknowledged request, so a fresh request that matches it is refused as a late repeat at the cost of one time-out (found while writing the reset tests; not specified and not changed).
* `make signoff` has not been run in one piece from a clean checkout, and release 1.0 waits for it.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, the reset logic check, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It prints a line `N passed, N failed`. Its steps run in five lanes side by side within 14 threads (ci.mk). From a fresh clone with an empty HOME at commit 3ffbb26 it took 5,407 s (11 passed, 0 failed) beside two sign-off runs, and 2,985 s at commit 00ef97c alone on the machine. The coverage lane on two threads sets the time, most of it the compiler on the coverage build's largest file; alone on four threads coverage took 716 s at commit 30e2a91.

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
