# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r20: the crossbar band along the north edge above the six partitions](runs/brezno_lpm_r20_routed_small.png)

**Status.** The figures below come from commit 302341f (layouts lpm_port_r13 and brezno_lpm_r20, both built again from scratch from that commit) and were recorded at the last commit that changed this file. The top's flow at the head of this repository lays out run brezno_lpm_r21 (clock-tree leaf clusters of 32 sinks within 60 um, commit 2aa625c), which a build from scratch reproduces bit for bit, on which only sign-off's slack and electrical checks have run (setup +18.7 ps, hold +4.5 ps) and the clock skew reads 28.9 ps; every other top figure here is r20's. **The partition is signed off**: its whole sign-off run, from a clean export of commit 302341f, ends SIGNOFF PASS with 29 checks in 37 minutes. **The top is not signed off.** It is laid out on a 592.596 x 299.700 um die with 2.7 um channels. Its whole sign-off run on r20, from a clean export of commit 2bba8d6, ends in 2 hours 40 minutes with 29 checks passed, sdc, constrained, clocks, exceptions, DRC and LVS among them, and fails record alone: the top's row of runs/signoff.csv was written with `--record` by a run of 28 checks, which had neither the constraint audit's four figures nor the partitions' power that a whole run adds (332.49 mW against 70.644 mW). The next whole run with `--record` writes them; a pending row lists the miss. The top's clock skew and insertion delay, route correlation, stage margin after the tree, placed setup, M1's RC and global-route overflow stay open (below).

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8 | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (commit 302341f) | lpm_port_r13 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +23.2 ps (func, slow), hold +1.9 ps (shift, slow) | lpm_port_r13 |
| partition static drop | 0.5% of the 2% shared with the top | 0.40% on VDD, 0.36% on VSS (sign-off's ir check) | lpm_port_r13 |
| top, whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on record alone, 29 checks pass (2 h 40 min); the top's recorded figures lack the audit's and the partitions' power | brezno_lpm_r20 |
| top setup and hold (sign-off, every corner and mode) | met | setup +12.7 ps (func, slow), hold +6.0 ps (shift, fast) | brezno_lpm_r20 |
| top static drop | 1.5% of the 2% shared with the partition | 0.59% on VDD, 0.58% on VSS (sign-off's ir check) | brezno_lpm_r20 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -162.5 ps at a partition output into `sw_rx_data`; the RTL's worst path -85.4 ps, the flow table's early read for a home write (missed) | brezno_lpm_r20 |
| partition utilization, routed | 56% | 56.1% | lpm_port_r13 |
| cells, synthesized | at most 84,000 partition, 135,000 top | 19,046 partition, 40,913 top (sign-off's size check) | lpm_port_r13, brezno_lpm_r20 |
| cells, routed without fill, taps and decap | about 28,000 partition and 94,000 top (the plan) | 28,616 partition; 91,747 top, 19,219 of them hold delay cells; about 263,400 for the block against 185,000 | lpm_port_r13, brezno_lpm_r20 |
| channels between partitions | at most 12 um | 2.7 um | brezno_lpm_r20 |
| die | 19,340.4 um2 partition (locked) | 94.500 x 204.660 um; top 592.596 x 299.700 um (177,601 um2) | lpm_port_r13, brezno_lpm_r20 |
| SLVT share | at most 35% of cells | 0% partition, 10.6% top | lpm_port_r13, brezno_lpm_r20 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 34.6 ps and 325 ps insertion; top 52.2 ps and 646.9 ps (both missed); 28.9 ps and 702.5 ps on r21 (insertion missed) | lpm_port_r13, brezno_lpm_r20, brezno_lpm_r21 |
| flat timing across both levels | met | func setup +12.7 ps (slow) and hold +4.9 ps (fast), shift hold +28.7 ps (slow) and +9.7 ps (fast), all clean | brezno_lpm_r20 with lpm_port_r13 |
| global route against extraction, 200 worst paths | within 5% | partition none beyond, worst +2.32%; top 3 beyond, worst +6.49%, mean +1.40% (missed) | lpm_port_r13, brezno_lpm_r20 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | partition M2 to M6 within; top M2 to M7 within 2%; M1 cannot be fitted (missed) | lpm_port_r13, brezno_lpm_r20 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition within; top: the tree stage lost 65.0 ps at one endpoint against 10 ps (3.8 ps on average over the 200 worst), global route within (missed) | lpm_port_r13, brezno_lpm_r20 |
| global route overflow | none before detailed route | 793 tracks on 780 edges, none short of tracks; detailed route clean (missed) | brezno_lpm_r20 |
| equivalence with the RTL | proved | synthesized and routed netlists of both levels, by sign-off's equiv and rtl checks | lpm_port_r13, brezno_lpm_r20 |
| scan shift through every chain | every chain shifts | 89 top chains pass | `make scan-shift-brezno_lpm` on brezno_lpm_r20 |
| line and branch coverage over all bench runs | 90% each | met at both levels (sign-off's coverage check passes) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20 in control; partition 27 of 30 and 19 of 20 | sign-off mutants |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the revised flow table: entries of home and current port written on a move, and drain marks per pair of home and carrier port that freeze by cycles at the home's wake and are re-taken by a home write for the written flow's pair alone. The design review of the change ([doc/design_review.rst](doc/design_review.rst), rows R21 to R30) and the Murphi model of the transmit pipeline on the new rule ([doc/models.rst](doc/models.rst), `make model`), whose counterexample to the first text of the return bound led to the restated bound.
* The RTL of both levels with the revised table (40,913 synthesized cells at the top against 62,239), and the self-checking bench with phases for review rows R21, R24 to R27 and R29 and the model's counterexample T1 ([doc/verification.rst](doc/verification.rst)). All twelve runs and fourteen phases pass in the four-state simulator with no failed assertion.
* The top without the centre gap: six partitions in one row with 2.7 um channels, an 86.4 um crossbar band set from the first global routes of the revised top, the table in two halves beside the band's centre (runs brezno_lpm_r17 to brezno_lpm_r20).
* The top's wire RC per layer on M2 to M7, within 2% of the fit to its own extraction, and hold repaired where global route times it, so that the top's routed design adds no hold cell after global route (run brezno_lpm_r20).
* The `scan_clk` false path moved to the layout's constraints, so sign-off's exceptions check passes on the routed top.
* The partition's route correlation (none of 200 beyond 5%) and its wire RC per layer on M2 to M6 (run lpm_port_r13).
* Hand-off views of both levels (`make handoff`, hand-off checks 5 of 5, bad cases 4 of 4 refused), the integration notes ([doc/integration.rst](doc/integration.rst)) and the result tables ([doc/results.rst](doc/results.rst)), made on runs lpm_port_r13 and brezno_lpm_r20, and the technology set-up notes (*Plan*) with `make kit-copies`.

Open, each with its figure in [signoff/pending](signoff/pending) or the design review:

* The top's record check, which fails only because its figures in runs/signoff.csv were written by a run of 28 checks; a whole run with `--record` is to write them, and then the top can sign off.
* The top's clock skew on r20 (52.2 ps against 45.5 ps, 30.6 ps on r18): smaller leaf clusters bring it to 28.9 ps on r21, which the flow now builds and whose other checks are still to run. The insertion delay (646.9 ps on r20, 702.5 ps on r21, against 400 ps): the registers are balanced to the partitions' registers, which add 325 ps of their own.
* The top's global-route estimate against extraction (3 of 200 paths beyond 5%, worst +6.49%) and its stage margin after the tree (65.0 ps lost at one endpoint, into which global route's hold repair puts delay cells).
* The top's placed setup: the flow table's early read for a home write misses the -45 ps gate at -85.4 ps (review row R11); starting it from a register is the RTL fix that remains.
* M1's RC at both levels, which carries no signal wire, and about 800 tracks of global-route overflow that detailed routing clears.
* Review row R28 (the stated spacing of home writes holds by one cycle at a carrier whose `phy_clk` runs at 0.999 ns) and R30 (a home that may narrow as its flows return), neither specified nor built.
* `make signoff` has not been run in one piece from a clean checkout, and release 1.0 waits for it.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, the reset logic check, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It prints a line `N passed, N failed`. Its steps run in five lanes side by side within 14 threads (ci.mk). From a fresh clone with an empty HOME at commit 00ef97c it took 2,985 s (10 passed, 0 failed) alone on the machine, and 3,595 s at commit dd1564c beside sign-off runs. The coverage lane on two threads sets the time, most of it the compiler on the coverage build's largest file; alone on four threads coverage took 716 s at commit 30e2a91.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make signoff` | both levels from the committed sources to GDS, the sign-off command's whole run on each, the project's own checks, scan shift, the four-state reset run and coverage, with each step's verdict and time (outside CI; about three hours by the steps' own runs on lpm_port_r13 and brezno_lpm_r20, the top's whole run under a limit of four hours; not yet run in one piece). `make signoff-brezno_lpm-checks signoff-brezno_lpm-drc signoff-brezno_lpm-early` run the top's checks in runs of their own |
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
