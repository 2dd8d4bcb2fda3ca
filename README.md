# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The routed top, run brezno_lpm_r15: the crossbar band and the centre gap above and between the six partitions](runs/brezno_lpm_r15_routed.png)

**Status: the partition is signed off, the top is not.** Both levels have been taken from RTL through scan, clock trees, routing and fill to GDS. The partition's whole sign-off run ends SIGNOFF PASS (run lpm_port_r11, commit b8c9754). The top's whole sign-off run is open (run brezno_lpm_r15, layout from the RTL of commit 1d510df, sign-off at commit b795459), with the misses below. **RTL freeze** is declared on the RTL of commit b8c9754, the last RTL change: from then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The frozen outline is derived in [doc/plan.rst](doc/plan.rst) ("Outline at RTL freeze"): the partition's die is 94.500 x 204.660 um (core 92.340 x 202.500 um), and the top's die is 678.996 x 283.500 um (core 677.916 x 282.420 um). The routed layouts of this pass still use the partition's earlier 94.500 x 188.460 um.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 8, with the crossbar's mid-strip register stage | bench `+test=latency` |
| partition, whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | lpm_port_r11 |
| partition setup and hold (sign-off, every corner and mode) | met | setup +27.0 ps (func, SS), hold +5.1 ps (shift, FF) | lpm_port_r11 |
| partition static drop | 0.5% of the 2% shared with the top | 0.36% | lpm_port_r11 |
| top, whole sign-off | SIGNOFF PASS | not signed off: lock, design, equiv, placement, grid, macros and LVS pass, size open, structure and crossings failed on entries that its configuration lacked (added since) | brezno_lpm_r15 |
| top setup (sign-off, func, SS) | met | -109.8 ps on the partitions' lane outputs, -72.2 ps on `sw_wake_hint` (missed) | brezno_lpm_r15 |
| top hold (sign-off, func, every corner) | met | +8.3 ps | brezno_lpm_r15 |
| top setup after placement repair | no worse than -45 ps (-5% of 909 ps) | -17.7 ps | brezno_lpm_r15 |
| partition utilization, routed | 56% | 60.9% (missed; the frozen outline gives 56%) | lpm_port_r11 |
| partition cells, synthesized | at most 84,000 | 19,085 | lpm_port_r11 |
| top cells, synthesized | at most 51,000 | 62,464 (missed) | brezno_lpm_r15 |
| channels between partitions | at most 12 um | 2.6 um, and 89.1 um at the centre gap (missed) | brezno_lpm_r15 |
| SLVT share | at most 35% of cells | 0% partition, 12.2% top | lpm_port_r11, brezno_lpm_r15 |
| clock skew and insertion, `core_clk` | 5% of the period, 400 ps | partition 27.1 ps and 312 ps; top 26 ps and 671 ps (insertion missed) | lpm_port_r08, brezno_lpm_r15 |
| flat timing across both levels | met | func SS setup -208.1 ps, FF hold -20.5 ps, shift hold misses (missed) | brezno_lpm_r11 with lpm_port_r08 |
| global route against extraction, 200 worst paths | within 5% | partition 10 paths beyond (missed), top passes | lpm_port_r08, brezno_lpm_r15 |
| RC per layer M1 to M7, fitted to extraction | the flow's values within 5% | M2 to M4 resistance 13 to 56% high at both levels, M1 carries no signal (missed) | lpm_port_r08, brezno_lpm_r15 |
| setup margins of placement, tree and global route | the slack lost after each within the margin | partition within; top 96.7 ps lost after placement (missed) | lpm_port_r08, brezno_lpm_r15 |
| equivalence with the RTL | proved | partition's synthesized, placed and routed netlists proved; top proved by sign-off's equiv | lpm_port_r11, brezno_lpm_r15 |
| scan shift through every chain | every chain shifts | 12 partition chains (lpm_port_r11) and 89 top chains (brezno_lpm_r15) pass | `make scan-shift` |
| four-state run from reset | no control output unknown | none unknown at either level | `make reset-x` |
| line and branch coverage over all bench runs | 90% each | 100% of lines, 99.5% of branches | `make coverage` |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | sign-off mutants at ec2d876 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | sign-off mutants at ec2d876 |

## What is closed and what is open

Closed:

* The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review record ([doc/design_review.rst](doc/design_review.rst), 19 review rows and three interface decisions), and the Murphi models of the link handshake and the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`).
* The RTL of both levels, frozen, with the reference model and the self-checking bench ([doc/verification.rst](doc/verification.rst)). Five cases from a second reading of the plan each have a directed phase in the bench (review rows R15 to R19). Two were real faults and are fixed (a repeated answer on the last lane, and a busy steered flow that never went home), and three were already handled.
* The partition from RTL to GDS and views (LEF, and a Liberty view for each corner, each written in a session of its own), signed off by the whole sign-off run.
* The top from RTL to GDS on the partition's views, with its scan chains, clock tree, M1 to M7 routing and M8 and M9 power.
* The project's own checks, each seen to fail on a bad input kept in tests/cases: flat timing across the hierarchy, utilization, channels and SLVT share, clock skew and insertion, global route against extraction, RC per layer, stage margins, scan shift, the four-state reset run and coverage.

Open, each with its figure in [signoff/pending](signoff/pending):

* The top's setup misses on paths across the partitions' edges. The partition's constraints leave 450 ps outside its lane and host pins, against the top's 350 ps and 410 ps, and the top's clock reaches a partition's pins about 140 ps late, so both levels' budgets cannot be met as they stand. The budgets need a new split.
* The top's crossbar centre needs an 86.4 um gap between `u_port2` and `u_port3` for the flow table, the arbiter and the configuration decoder, which breaks the 12 um channel limit. In the 70.2 um band alone the centre overflowed by 215,105 tracks (run brezno_lpm_r05).
* The top's synthesized cell count (62,464) is above the limit of 51,000. The flow table alone, 256 entries in flip-flops with six read and six write ports, takes about 31,600 cells. Locked limit `brezno_lpm cells = 34,000` comes from the plan's estimate and looks misstated against the requirement's table, so it needs the lead's decision rather than a smaller table.
* The top's core clock insertion (671 ps) is over 400 ps, since its tree is balanced to the partitions' own 335 ps.
* Partition utilization is 60.9% in this pass. The frozen outline gives 56% on this pass's routed area.
* Flat timing across the hierarchy, the route correlation of the partition, the flow's RC per layer and the top's stage margins miss, as listed.
* The top's whole sign-off run failed structure on the flit's 192 ignored header bits and crossings on 21 reset and scan clock crossings, because its configuration did not list them. Both are listed now and wait for the next whole run. The rest of that run is in [runs/brezno_lpm_r15_signoff.rst](runs/brezno_lpm_r15_signoff.rst).

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the four-state reset run, line and branch coverage, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, scan shift through the placed partition's chains, and early sign-off of both levels. It prints a line `N passed, N failed`, and took 36 minutes (9 passed, 0 failed) from a fresh clone with an empty HOME at commit 536b475.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make signoff` | both levels from the committed sources to GDS, the sign-off command on each, and the project's own checks (outside CI, about two hours) |
| `make lpm_port-final` | the partition to GDS, DEF, LEF and Liberty views under build/lpm_port/final |
| `make brezno_lpm-final` | the top to GDS and DEF under build/brezno_lpm/final |
| `make lpm_port-figures brezno_lpm-figures` | the project's own layout and timing checks of each routed level |
| `make scan-shift reset-x coverage` | scan shift, the four-state reset run and coverage |
| `make model` | the Murphi models (outside CI; needs the rumur package) |

The project needs the machine's sign-off command `signoff` (read `signoff help`), which is the project's sign-off: only its SIGNOFF PASS signs a level off. It also needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis, place and route, simulation and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst) lists with their versions and the step that each runs. Coverage runs on Verilator, since the simulator writes no coverage points. build/ holds every result and is not committed.

Runs are recorded in [runs/README.rst](runs/README.rst), one record per run that decided something, with the layout picture of each level and excerpts of the sign-off reports.
