# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r18: the crossbar band along the north edge above the six partitions](runs/brezno_lpm_r18_routed_small.png)

**Status.** The figures below come from commit a21efee (layouts lpm_port_r13 and brezno_lpm_r18) and were recorded at the last commit that changed this file. **The partition is signed off**: its whole sign-off run on r13, from a clean export of commit 95aa4fa (the layouts of a21efee with the bench's figures recorded), ends SIGNOFF PASS with 29 checks in 53 minutes. A run before it on a21efee passed 28 checks and failed only record, since the revised bench reports a figure (`bench_home_return_cycles`) that runs/signoff.csv did not yet hold. **The top is not signed off.** The top is laid out without the centre gap on a 592.596 x 299.700 um die with 2.7 um channels, and it is not signed off. Sign-off's slack and electrical checks pass on it (setup +22.0 ps, hold +1.3 ps), and its other checks ran in runs of their own: 23 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, electrical and goals), record failed then because runs/signoff.csv had no row for the top, which a later run with `--record` wrote (commit dafd429), levels passes in a run of its own on the partition's signed-off run, and DRC was not run on this layout. Its whole sign-off run cannot end within a session, since its constraint audit traces the top's 6,270 ports one at a time at about 1,650 an hour, so sdc, constrained and clocks stand on `tool:` rows, with sign-off's early run on the routed layout passing sdc, constrained and exceptions in their place. The top's insertion delay, route correlation, stage margins, layer RC on M4 and M7, placed setup and global-route overflow stay open (below).

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8 | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (commit 95aa4fa) | lpm_port_r13 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +23.2 ps (func, slow), hold +1.9 ps (shift, slow) | lpm_port_r13 |
| partition static drop | 0.5% of the 2% shared with the top | 0.40% on VDD, 0.36% on VSS (sign-off's ir check) | lpm_port_r13 |
| top, whole sign-off | SIGNOFF PASS | not reached: the constraint audit cannot end within a session; 23 checks pass in a run of their own and levels in another, record has its first row since; DRC not run; early run on the routed layout: sdc, constrained and exceptions pass | brezno_lpm_r18 |
| top setup and hold (sign-off, every corner and mode) | met | setup +22.0 ps (func, slow), hold +1.3 ps (shift, fast) | brezno_lpm_r18 |
| top static drop | 1.5% of the 2% shared with the partition | 0.63% on VDD, 0.55% on VSS (sign-off's ir check) | brezno_lpm_r18 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -137.6 ps at a partition output into `sw_rx_data`; the RTL's worst path -70.9 ps, the flow table's early read for a home write (missed) | brezno_lpm_r18 |
| partition utilization, routed | 56% | 56.1% | lpm_port_r13 |
| cells, synthesized | at most 84,000 partition, 135,000 top | 19,050 partition, 40,919 top | lpm_port_r13, brezno_lpm_r18 |
| cells, routed without fill, taps and decap | about 28,000 partition and 94,000 top (the plan) | 28,616 partition; 110,430 top, 35,194 of them hold delay cells; about 282,100 for the block against 185,000 | lpm_port_r13, brezno_lpm_r18 |
| channels between partitions | at most 12 um | 2.7 um | brezno_lpm_r18 |
| die | 19,340.4 um2 partition (locked) | 94.500 x 204.660 um; top 592.596 x 299.700 um (177,601 um2) | lpm_port_r13, brezno_lpm_r18 |
| SLVT share | at most 35% of cells | 0% partition, 10.1% top | lpm_port_r13, brezno_lpm_r18 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 325 ps insertion; top 30.6 ps and 703.8 ps (insertion missed) | lpm_port_r13, brezno_lpm_r18 |
| flat timing across both levels | met | func setup +22.0 ps (slow) and hold +8.6 ps (fast), shift hold +28.7 ps (slow) and +1.1 ps (fast), all clean | brezno_lpm_r18 with lpm_port_r13 |
| global route against extraction, 200 worst paths | within 5% | partition none beyond, worst +2.32%; top 200 beyond, -16.6% on average (missed: hold cells added after global route) | lpm_port_r13, brezno_lpm_r18 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | partition M2 to M6 within; top M2, M3, M5, M6 within, M4 and M7 capacitance 8.2% and 5.3% off; M1 cannot be fitted (missed) | lpm_port_r13, brezno_lpm_r18 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition within; top: the tree stage lost 31.9 ps and global route 119.2 ps at one endpoint each against 10 ps (missed) | lpm_port_r13, brezno_lpm_r18 |
| global route overflow | none before detailed route | 527 tracks on 523 edges, none short of tracks; detailed route clean (missed) | brezno_lpm_r18 |
| equivalence with the RTL | proved | synthesized and routed netlists of both levels, by sign-off's equiv and rtl checks | lpm_port_r13, brezno_lpm_r18 |
| scan shift through every chain | every chain shifts | 89 top chains pass | `make scan-shift-brezno_lpm` on brezno_lpm_r18 |
| line and branch coverage over all bench runs | 90% each | met at the top's run (sign-off's coverage check passes) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 19 of 20 in control; partition passes both bars | sign-off mutants |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)) with the revised flow table: entries of home and current port written on a move, and drain marks per pair of home and carrier port that freeze by cycles at the home's wake and are re-taken by a home write for the written flow's pair alone. The design review of the change ([doc/design_review.rst](doc/design_review.rst), rows R21 to R30) and the Murphi model of the transmit pipeline on the new rule ([doc/models.rst](doc/models.rst), `make model`), whose counterexample to the first text of the return bound led to the restated bound.
* The RTL of both levels with the revised table (40,919 synthesized cells at the top against 62,239), and the self-checking bench with phases for review rows R21, R24 and R25 ([doc/verification.rst](doc/verification.rst)).
* The top without the centre gap: six partitions in one row with 2.7 um channels, an 86.4 um crossbar band set from the first global routes of the revised top, the table in two halves beside the band's centre (runs brezno_lpm_r17 and brezno_lpm_r18).
* The `scan_clk` false path moved to the layout's constraints, so sign-off's exceptions check passes on the routed top.
* The partition's route correlation (none of 200 beyond 5%) and its wire RC per layer on M2 to M6 (run lpm_port_r13).
* Hand-off views of both levels (`make handoff`, hand-off checks 5 of 5), the integration notes ([doc/integration.rst](doc/integration.rst)) and the result tables ([doc/results.rst](doc/results.rst)), made on runs lpm_port_r13 and brezno_lpm_r18, and the technology set-up notes (*Plan*) with `make kit-copies`.

Open, each with its figure in [signoff/pending](signoff/pending) or the design review:

* The top's whole sign-off run cannot end within a session (constraint audit, `tool:` rows sdc, constrained and clocks). Its DRC has not run on r18.
* The top's insertion delay (703.8 ps against 400 ps): its registers are balanced to the partitions' registers, which add 325 ps of their own, and the tree's trials found nothing much below 550 ps. It sets most of the top's 35,194 hold delay cells.
* The top's global-route estimate against extraction (200 of 200 paths beyond 5%) and its stage margins: the routed design's repair, which closed the last hold misses, adds hold cells after global route. Repairing that hold in global route is the next change.
* The top's placed setup: the flow table's early read for a home write misses the -45 ps gate at -70.9 ps (review row R11); starting it from a register is the RTL fix that remains.
* The top's wire capacitance on M4 and M7 (8.2% and 5.3% over this layout's fit), M1 at both levels, and about 530 tracks of global-route overflow that detailed routing clears.
* Bench phases for review rows R26 to R29 and the model's counterexample T1 are not written; R30 (a home that may narrow as its flows return) is neither specified nor built.
* In four-state runs of the simulator the flow table's invariant on the grants of a written flow (`rtl/lpm_flow_table.sv`, the first assertion) fails from 71 ns in most runs, while every run still ends BENCH PASS; it is not yet known whether unknown values or a real violation cause it ([doc/verification.rst](doc/verification.rst), open misses). The bench's Verilator build, which sign-off runs, does not evaluate it.
* `make signoff` has not been run in one piece from a clean checkout, and release 1.0 waits for it.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It prints a line `N passed, N failed`. Its steps run in five lanes side by side within 14 threads (ci.mk). From a fresh clone with an empty HOME at commit 30e2a91 it took 2,243 s (10 passed, 0 failed), on a machine that ran two sign-off runs of ten jobs beside it; the coverage lane, 2,242 s on two threads, sets the time, and alone on four threads coverage took 716 s.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make signoff` | both levels from the committed sources to GDS, the partition's whole sign-off run, the top's checks and DRC in runs of their own, its early run, the project's own checks, and last the top's whole run under a two-hour limit, with each step's verdict and time (outside CI; about six and a half hours by the steps' own runs, not yet run in one piece) |
| `make lpm_port-final` | the partition to GDS, DEF, LEF and Liberty views under build/lpm_port/final |
| `make brezno_lpm-final` | the top to GDS and DEF under build/brezno_lpm/final |
| `make lpm_port-figures brezno_lpm-figures` | the project's own layout and timing checks of each routed level |
| `make figure-cases` | each own layout and timing check on its bad cases in tests/cases (10 of 10 refused at commit 0ef8265, on brezno_lpm_r16 and lpm_port_r12) |
| `make scan-shift reset-x coverage` | scan shift, the four-state reset run and coverage |
| `make handoff` | each level's views for chip integration under build/handoff, with a manifest each ([doc/integration.rst](doc/integration.rst)); about 33 minutes, most of it three clock sessions of the top |
| `make handoff-checks handoff-cases` | both abstracts read back into the router, the top's timing views against the port budgets at three corners, and their bad cases |
| `make kit-copies kit-copies-cases` | no committed file holds the content of a kit file, and its bad cases |
| `make result-tables` | the generated tables of [doc/results.rst](doc/results.rst) from the figures of both levels and the hand-off's budget check |
| `make model` | the Murphi models (outside CI; needs the rumur package) |

The project needs the machine's sign-off command `signoff` (read `signoff help`), which is the project's sign-off: only its SIGNOFF PASS signs a level off. It also needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis, place and route, simulation and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst) lists with their versions and the step that each runs. Coverage runs on Verilator, since the simulator writes no coverage points. build/ holds every result and is not committed.

Runs are recorded in [runs/README.rst](runs/README.rst), one record per run that decided something, with the layout picture of each level and excerpts of the sign-off reports.
