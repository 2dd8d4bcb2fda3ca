# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r16: the crossbar band and the centre gap above and between the six partitions](runs/brezno_lpm_r16_routed.png)

**Status: the partition is signed off; the top is not.** Both levels have been taken from RTL through scan, clock trees, routing and fill to GDS. The partition's whole sign-off run ends SIGNOFF PASS with 28 checks on the frozen outline (run lpm_port_r12, commit 0d8dd63). The top's whole sign-off run on that partition (layout of run brezno_lpm_r16, commit 4aade8a, run from a clean export of commit 8b9b38e on four jobs) passed lock, design, structure, placement, equiv, crossings, grid, macros, rtl, bench, LVS, parasitics, electrical, slack, corners, power, coverage, ir, routing and gate-level simulation, with size open on its pending row, but it cannot end within a session: its constraint audit, which the sdc, constrained and exceptions checks read, traces each of the top's ports alone on one thread, before and after the exceptions, in each mode, and one pass took about 3 h 40 min at the slow corner, while a session stops every run at eight hours. It was stopped after 4 h 45 min, and those three checks stand open on pending rows (`tool:` for sdc and constrained). Sign-off's early run on the routed layout stands in for them: sdc and constrained pass, and exceptions fails, since the `scan_clk` false path matches no path at the routed top's clock muxes. DRC, clocks, levels and goals were run on their own: DRC, levels and goals pass, and clocks reads the same audit and stands open with a `tool:` row; the mutant check passed in a run of its own in the session before. **RTL freeze** is declared on the RTL of commit b8c9754, the last RTL change: from then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The frozen outline is derived in [doc/plan.rst](doc/plan.rst) ("Outline at RTL freeze"), and both levels are laid out on it: the partition's die is 94.500 x 204.660 um (core 92.340 x 202.500 um), and the top's die is 678.996 x 283.500 um (core 677.916 x 282.420 um). The figures below come from those runs, and this status from the last commit that changed this file.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8, with the crossbar's mid-strip register stage | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lpm_port_r12 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +26.6 ps (func, SS), hold +5.6 ps (shift, FF) | lpm_port_r12 |
| partition static drop | 0.5% of the 2% shared with the top | 0.39% | lpm_port_r12 |
| top, whole sign-off | SIGNOFF PASS | not reached: 20 checks passed and size open in the whole run, which cannot end within a session (constraint audits); early run on the routed layout: sdc and constrained pass, exceptions fails; in runs of their own, DRC (395 windows drawn from 1,972), levels and goals pass (lane 0.9998 flits a cycle, latency 8 cycles, die 192,500 um2), and clocks reads the same audit | brezno_lpm_r16 |
| top setup and hold (sign-off, every corner and mode) | met | setup +16.8 ps (func, SS), hold +3.8 ps (shift, TT) | brezno_lpm_r16 |
| top static drop | 1.5% of the 2% shared with the partition | 0.94% on VDD, 0.87% on VSS (sign-off's ir check, from its analysis log) | brezno_lpm_r16 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -89.6 ps with the flow's fitted RC (missed; -17.7 ps in r15 with the platform's) | brezno_lpm_r16 |
| partition utilization, routed | 56% | 55.9% | lpm_port_r12 |
| partition cells, synthesized | at most 84,000 | 19,046 | lpm_port_r12 |
| top cells, synthesized | at most 51,000 | 62,239 without buffers and ties, as sign-off counts them (missed) | brezno_lpm_r16 |
| channels between partitions | at most 12 um | 2.7 um, and 89.1 um at the centre gap (missed) | brezno_lpm_r16 |
| SLVT share | at most 35% of cells | 0% partition, 11.8% top | lpm_port_r12, brezno_lpm_r16 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 24.5 ps and 279 ps; top 35.2 ps and 689 ps (insertion missed) | lpm_port_r12, brezno_lpm_r16 |
| flat timing across both levels | met | func setup +16.8 ps (SS) and hold +4.9 ps (FF), shift hold +28.5 ps (SS) and +9.6 ps (FF), all clean, with the budgets counted as in the top's own view | brezno_lpm_r16 with lpm_port_r12, [flat record](runs/brezno_lpm_r16_flat_timing.rst) |
| global route against extraction, 200 worst paths | within 5% | partition 3 paths beyond, worst +8.8% (missed); top none beyond, worst +3.9% | lpm_port_r12, brezno_lpm_r16 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | top M2 to M7 within; partition M2 and M4 capacitance 5.9% and 5.2% off; M1 carries no signal wire at either level (missed) | lpm_port_r12, brezno_lpm_r16 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | worst slack: both levels within; at each of the routed design's 200 worst endpoints: partition within (at most 5.2 ps), top's tree stage 28.5 ps at one endpoint against 10 ps (missed) | lpm_port_r12, brezno_lpm_r16 |
| equivalence with the RTL | proved | partition's synthesized, placed and routed netlists; both levels by sign-off's equiv | lpm_port_r12, brezno_lpm_r16 |
| scan shift through every chain | every chain shifts | 12 partition chains and 89 top chains pass | `make scan-shift` on lpm_port_r12 and brezno_lpm_r16 |
| four-state run from reset | no control output unknown | none unknown at either level | `make reset-x` |
| line and branch coverage over all bench runs | 90% each | 100% of lines, 99.4% of branches | `make coverage`, sign-off coverage of lpm_port_r12 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants of lpm_port_r12 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 in control (90%) | sign-off mutants on commit 4aade8a, run on its own |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review record ([doc/design_review.rst](doc/design_review.rst), 20 review rows and three interface decisions), and the Murphi models of the link handshake and the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`).
* The RTL of both levels, frozen, with the reference model and the self-checking bench ([doc/verification.rst](doc/verification.rst)). Five cases from a second reading of the plan each have a directed phase in the bench (review rows R15 to R19). Two were real faults and are fixed (a repeated answer on the last lane, and a busy steered flow that never went home), and three were already handled.
* The partition from RTL to GDS and views (LEF, and a Liberty view for each corner, each written in a session of its own) on the frozen outline, signed off by the whole sign-off run.
* The port budgets split anew between the levels (review row R20, the plan's "Timing budgets"): the partition's lane outputs leave 780 ps outside its registers and its wake hint input 560 ps, since the top has no register on a PHY clock and the hint crosses the band with no register. With that split, the top's scan chain ports above each partition, the wire RC fitted to extraction in both levels' flows and a buffer on every input port, the top meets sign-off's setup, hold and electrical checks.
* The top from RTL to GDS on the partition's views, with its scan chains, clock tree, M1 to M7 routing and M8 and M9 power.
* The project's own checks, each seen to fail on a bad input kept in tests/cases: flat timing across the hierarchy, utilization, channels and SLVT share, clock skew and insertion, global route against extraction, RC per layer, stage margins, scan shift, the four-state reset run and coverage.
* Flat timing across the hierarchy, in OpenSTA as sign-off times, is clean in both modes at both corners ([runs/brezno_lpm_r16_flat_timing.rst](runs/brezno_lpm_r16_flat_timing.rst)). Its misses came from the flat view's reading of the constraints, not from the layout: it counted the port budgets from the partitions' registers where the top's own view counts them from the top's registers and the PHY clock ports, and it checked the scan flops' D inputs in shift, which they do not capture. The router's timer, which ran it before, differed from sign-off's on the clock muxes' gating and on output hold against a reference pin.

Open, each with its figure in [signoff/pending](signoff/pending):

* The top's whole sign-off run cannot end within a session. In run brezno_lpm_r16 on four jobs its constraint audit traced the top's ports one at a time on one thread, about 6,270 of them a pass, twice in each mode; the first pass took about 3 h 40 min at the slow corner and the second was no faster, so the run was stopped after 4 h 45 min with 20 checks passed and size open. sdc and constrained stand open on `tool:` rows, with sign-off's early run on the routed layout passing them in their place, and so does clocks, which a run of its own showed to read the same audit; the project's clock check stands in for it. levels passes in a run of its own. goals passes in a run with the bench and placement checks whose figures it needs. DRC passes in a run of its own on eight jobs (395 windows drawn from the die's 1,972, in 1 h 53 min).
* The early run on the routed top fails exceptions: `set_false_path -from [get_ports scan_clk]` in the func constraints matches no path, since the routed top's clock muxes are glitch-free OA222 cells, at which sign-off's timer infers no gating check. The router's timer infers one there, so the flow needs the exception, and CI's early run on the synthesized netlist passes. Moving it from the func constraints to the flow's alone changes the flow's inputs, so it waits for the next layout of the top.
* The top's synthesized cell count (62,239) is above the limit of 51,000, the one check of its whole sign-off run that failed as far as the run went. The flow table alone, 256 entries in flip-flops with six read and six write ports, takes about 31,600 cells. Locked limit `brezno_lpm cells = 34,000` comes from the plan's estimate and looks misstated against the requirement's table, so it needs the lead's decision rather than a smaller table.
* The top's crossbar centre needs an 86.4 um gap between `u_port2` and `u_port3` for the flow table, the arbiter and the configuration decoder, which breaks the 12 um channel limit. In the 70.2 um band alone the centre overflowed by 215,105 tracks (run brezno_lpm_r05).
* The top's core clock insertion (689 ps) is over 400 ps, since its tree is balanced to the partitions' own 279 ps.
* The top's placed setup reads -89.6 ps with the fitted RC, beyond the -45 ps gate for RTL long paths (93 arbiter endpoints), although the routed top meets sign-off; the flow's own final report reads -7.7 ps setup and -5.5 ps hold where sign-off reads +16.8 and +3.8 ps.
* The stage-margin check now times each of the routed design's 200 worst endpoints at every stage. The top lost 28.5 ps after its tree stage at one of them, against the tree stage's margin of 10 ps (10.6 ps on average): a hold buffer that repair put on `sw_tx_data[624]` after the tree, ahead of the three hold cells that the input already had. Review row R10 is open again for it.
* The partition's route correlation (3 of 200 paths beyond 5%) and its fitted capacitance on M2 and M4, and M1 at both levels, which carries no signal wire to fit.
* Global route at the top ends with 579 tracks of overflow on 498 edges, which detailed route clears.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, early sign-off of both levels, and the check that no kit file is committed. It prints a line `N passed, N failed`. Run one step after another, it took 40 minutes (9 passed, 0 failed) from a fresh clone with an empty HOME at commit 0ef8265. The steps now run in five lanes side by side within 14 threads (ci.mk). Alone on four threads in a fresh clone, the top's bench and mutants took 1,004 s, the top's early run 646 s, the partition's layout chain with its early run and scan shift 623 s, the partition's bench and mutants 504 s, and coverage 716 s on two threads. The lanes' run from a fresh clone has not been timed yet.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make signoff` | both levels from the committed sources to GDS, the sign-off command on each, and the project's own checks (outside CI; the top's sign-off run alone takes over six hours on four jobs, and flat timing about 50 minutes) |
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
