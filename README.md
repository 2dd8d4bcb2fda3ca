# Brezno-LPM

Brezno-LPM is the link power manager and hold buffer for six ports of a scale-up switch die. It sits between the switch core (north) and the PHYs of six ports of four 64 Gb/s lanes (south), puts idle lanes to sleep one at a time under a handshake with the link peer, holds the flits of a sleeping or relocking port in SRAM and drains them in order, and steers flows away from sleeping ports. It is written in SystemVerilog for ASAP7 at 1.1 GHz, as a top `brezno_lpm` with six instances `u_port0` to `u_port5` of one hardened partition `lpm_port`, each with four `fakeram_256x128` SRAMs.

![The top level after placement, run brezno_lpm_r05: the crossbar band and centre above the six partitions](runs/brezno_lpm_r05_placed.png)

**Status: not signed off.** The design has been placed at both levels. The partition meets timing at placement, and the top misses the RTL gate by 10 ps (see below). No clock tree, routing, GDS or whole sign-off run has been made yet. The figures below come from the runs named, on the RTL of commit 786522c, and the bench and mutant figures from the sign-off command's checks at commit ca2490d.

| target | specification | measured | run |
|---|---|---|---|
| lane throughput, lowest port and direction | at least 0.995 data flits per `phy_clk` cycle | 0.9998 | bench `+test=workload` |
| latency, core input to transmit FIFO | at most 8 `core_clk` cycles | 7 | bench `+test=latency` |
| partition setup slack at placement (SS, 0.63 V, 100 C, derates, uncertainty, scan) | no worse than -45 ps (-5% of 909 ps) | +33 ps | lpm_port_r05 |
| top setup slack at placement | no worse than -45 ps | -55 ps (missed) | brezno_lpm_r05 |
| partition utilization | 56% | 57.7% placed (core sized for 55.9%) | lpm_port_r05 |
| partition cells, synthesized | at most 84,000 | 19,395 | lpm_port_r05 |
| top cells, synthesized | at most 51,000 | 59,446 (missed) | brezno_lpm_r05 |
| channels between partitions | at most 12 um | 5.3 um | brezno_lpm_r04 |
| SLVT share | at most 35% of cells | 0% at both levels | lpm_port_r05, brezno_lpm_r05 |
| top crossbar band | routes without overflow | 3,714 nets across the centre on 2,965 tracks (missed) | brezno_lpm_r05 |
| equivalence of the partition's netlists with the RTL | proved | both proved | lpm_port_r05 |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | CI function check at ca2490d |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | CI function check at ca2490d |
| hold, static IR drop, RC per layer, stage margins, route correlation, DRC, LVS | as the specification | not run | |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review record ([doc/design_review.rst](doc/design_review.rst)), the Murphi models of the link handshake and of the transmit pipeline ([doc/models.rst](doc/models.rst), `make model`), the RTL of both levels, the reference model and the self-checking testbench with its twelve runs ([doc/verification.rst](doc/verification.rst)), constraints for both modes at both levels, the technology set-up, synthesis, and the partition flow through placement with scan and its floorplan, scan and equivalence checks.

Open, each with its figure in [signoff/pending](signoff/pending):

* The top misses the RTL gate of -45 ps by 10 ps at placement (-55 ps, run brezno_lpm_r05), on the destination multiplexers' select fan-out. The first placement, with the lookup stages in the stream columns, missed by 627 ps (brezno_lpm_r04); the lookup now sits at the band centre with the flow table and arbiter, as the plan intended.
* The crossbar band overflows at the centre, where the flow table's 31,600 cells sit under every crossing wire.
* The top's synthesized cell count (59,446) is above the limit of 51,000. The flow table alone, 256 entries in flip-flops with six read and six write ports, takes about 31,600 cells; the plan's estimate of 17,000 for the whole top left those ports out.
* At the reset value of `STEER_WATERMARK` (384), flows that never pause stay on their carrier ports after a lull; the steering run programs 16, with which the ports recover within 500 cycles ([doc/verification.rst](doc/verification.rst)).
* Clock trees, routing, GDS, hand-off views, the whole sign-off runs and the project's own sign-off scripts (flat timing, scan shift simulation, four-state simulation, utilization, channels, SLVT share, skew, RC fit, stage margins, route correlation) have not been run.
* Coverage is not yet in CI; it joins at RTL freeze.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the sign-off command's lock, design, bench and mutant checks on both levels, the partition's synthesis, floorplan, scan and placement with its constraint, floorplan and scan checks and the equivalence proofs, and early sign-off of both levels. It prints a line `N passed, N failed`, and took 25 minutes from a fresh clone with an empty HOME at commit 4c6034e.

| command | result |
|---|---|
| `make ci` | the CI set |
| `make lpm_port-place` | the partition from RTL to a placed database under build/lpm_port |
| `make lpm_port-picture` | a picture of the placed partition |
| `make brezno_lpm-place brezno_lpm-reports` | the top to placement, with timing, band and picture reports |
| `make brezno_lpm-grt` | the top's first global route |
| `make model` | the Murphi models (outside CI; needs the rumur package) |

The project needs the machine's sign-off command `signoff` (read `signoff help`), which is the project's sign-off: only its SIGNOFF PASS signs a level off. It also needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator and the ASAP7 platform of OpenROAD-flow-scripts. Synthesis, place and route, simulation and equivalence run on the team's tools, which [tools/README.rst](tools/README.rst) lists with their versions and the step that each runs. build/ holds every result and is not committed.

Runs are recorded in [runs/README.rst](runs/README.rst), one record per run that decided something.
