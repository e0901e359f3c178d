# Augershell-TSE

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter, on ASAP7 at 1.4976 GHz (SS, 0.63 V, 100 C). It builds one packet at a time (preamble, SFD, BPM-BPSK data, STS) as ternary chips at 499.2 Mchip/s, delays the chip stream by whole chips for each chain, and shapes it in eight hardened FIR tiles into 16 samples of 14 bits per cycle for each chain's DAC. The always-on top (tse_top) holds the AHB-Lite slave, the two AXI4-Stream inputs, the packet logic, four 256x64 keystream SRAMs, the power sequencer and the isolation clamps. The tiles (tse_tile, eight copies) sit on a supply that the PMIC switches off between ranging sessions. From release 1.1 a register, CHAINS, leaves unused chains out of every packet, for products with fewer than eight antennas.

![tse_top of release 1.1: eight tiles along the south edge, the SRAM pairs and packet logic in the north strip](doc/images/tse_top_eco.png)

The picture is the ECO top of release 1.1, drawn from its final DEF by `make picture-eco`; release 1.0's, drawn by `make pictures`, is [doc/images/tse_top.png](doc/images/tse_top.png). The ECO's 209 cells lie in the north strip and beside the DAC rows' clock gates and are too small to see at this scale.

## Release 1.1

Release 1.1 is commit e3dd8a3. It adds CHAINS, the per-chain enable ([doc/interface.rst](doc/interface.rst), Chain enables), to the routed, signed-off top of release 1.0 as a functional ECO: the RTL, reference model, testbench, constraints and UPF changes are patches in [eco/](eco) that the build applies to a copy of the project, and the layout change is a script on release 1.0's final database ([eco/chains.tcl](eco/chains.tcl); plan, Chain enables (release 1.1)). The tile and its views are those of release 1.0, and release 1.0's own RTL, constraints and the scripts of its flow stages are unchanged (only the spine trial's script, which no stage ran, is gone), so `make` still rebuilds release 1.0 and its sign-off still passes on it.

Its layouts, hand-off views and figures come from one clean run, `make signoff THREADS=8 RECORD=--record` on a fresh clone of commit b3fd983 with an empty build folder, which built release 1.0, applied the ECO, ran the sign-off on tse_tile, tse_top and the ECO top, every project check and its bad inputs on the ECO top, the flow's checks and the ECO top's hand-off, and ended with exit 0 in 87.8 minutes ([runs/clean_run_1.1.rst](runs/clean_run_1.1.rst)). Commit e3dd8a3 adds only the figures that this run recorded, and the release runs were made from it on the same build, where the record check found every figure equal to the clean run's ([runs/release_1.1.rst](runs/release_1.1.rst)):

```
signoff run signoff/tse_tile.toml --release       SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top_eco.toml --release    SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

The ECO added 209 cells (146 for the function and 63 in repair, each listed in the stage's log), moved, resized and removed no cell of release 1.0, and routed the 311 nets on its cells again (the sign-off counts 329 nets whose routing changed); [runs/eco_chains.rst](runs/eco_chains.rst) has the record, with the slack before and after. Both levels and the ECO top are signed off: the sign-off command gives SIGNOFF PASS on tse_tile, tse_top and tse_top_eco in the clean run, and with the release bars on tse_tile and the ECO top, and every project check passes on the ECO top. The commits after e3dd8a3 add run records and documents, and one (the bench's shared bad-case steps) changes how the bad cases are built, which touches no design input, view or figure; make bench-bad and make eco-bench were run again with the same results.

## Release 1.0

Release 1.0 is commit f56937b. Its layouts, hand-off views and figures come from one clean run, `make signoff THREADS=8 RECORD=--record` on a fresh clone of commit 9ac8c7e with an empty build folder, which ended with exit 0 in 51.6 minutes ([runs/clean_run.rst](runs/clean_run.rst)). Commit f56937b adds only the figures that this run recorded, and the release runs of the sign-off were made from it on the same build, where the record check found every figure equal to the clean run's ([runs/release_1.0.rst](runs/release_1.0.rst)):

```
signoff run signoff/tse_tile.toml --release   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Both levels were signed off: the sign-off command gave SIGNOFF PASS on tse_tile and tse_top, in the clean run and with the release bars, and every project check passed. Release 1.0 stays buildable from its commit, and later commits leave its RTL, constraints and the scripts of its flow stages as they are, so `make` still builds it, as the start of release 1.1's ECO, and its sign-off passed again in the clean run of release 1.1 with the same figures. Two findings of the release review stand against it as released: its UPF names the synthesized _07004_, on which the project's UPF check now fails, and two of its timing exceptions are wider than their reasons (run record Timing exceptions).

## Targets and results

The release 1.0 column comes from the clean run of release 1.0 (commit 9ac8c7e, [runs/clean_run.rst](runs/clean_run.rst)), and the release 1.1 column from the clean run of release 1.1 (commit b3fd983, [runs/clean_run_1.1.rst](runs/clean_run_1.1.rst)), on the ECO top unless the row names the tile, whose figures are those of release 1.0 in both. Each figure is from the sign-off of the level named or from the project check named.

| target | limit | release 1.0 | release 1.1 | from |
|---|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 20.03 ps uncertainty, every mode | slack at least 0 | tile +73.2 ps, top +21.1 ps (a DAC port) | tile +73.2 ps (release 1.0), ECO top +15.5 ps (a DAC port), +37.9 ps inside the top | sign-off slack |
| hold at FF, 8 ps uncertainty, every mode | slack at least 0 | tile +5.9 ps, top +8.5 ps | tile +5.9 ps, ECO top +8.5 ps | sign-off slack |
| hclk at 2.5 ns, scan shift and capture at 10 ns | slack at least 0 | met; shift setup tile +4,585 ps, top +4,364 ps | met; shift setup ECO top +4,345 ps | sign-off slack |
| DAC lanes from the clk_tx pin, every mode | 300 ps outside | met; DAC row insertion 204.9 to 216.2 ps against its 220 ps budget | met; the DAC row's clock tree is release 1.0's | sign-off slack, make clock-report |
| AHB-Lite and stream ports, every mode | 1.25 ns and 1.0 ns outside | met | met | sign-off slack, sdc |
| flat timing across both levels, func, tiles_off and shift | slack at least 0 | setup +23.9 ps at SS, hold +6.3 ps at FF | setup +21.8 ps at SS, hold +6.3 ps at FF | check-flat-timing |
| chip-to-DAC latency | at most 9 cycles, constant | 6 cycles on every chain and packet | 6 cycles on every enabled chain and packet | bench test=workload, test=chains |
| throughput | 16 samples a cycle a chain | 16 | 16 on every enabled chain | bench test=workload |
| idle standard-cell power | at most 15% of full load | 2.6% (2.655 of 101.751 mW) | 2.6% (2.684 of 101.785 mW); 4.9% against a workload with chains 4 to 7 left out (55.007 mW) | check-power, check-power-chains |
| isolation, tiles off and entering shift | no top flop or output unknown | none unknown, RTL and netlist | none unknown, RTL and netlist | check-isolation |
| power intent | every tile output isolated in the parent | 1,824 of 1,824, on the RTL's clamps, enable named _07004_ | 1,824 of 1,824, enable named tile_clamp_open as in the RTL | check-upf |
| SLVT share | at most 25% of cells | tile 3.8%, top alone 22.9%, whole design 5.7% | top alone 22.8%, whole design 5.7% | check-vt |
| static IR drop, tile and top shares | 0.6% and 1.8% | tile 0.23%, top 1.47% (bumps at 50 um pitch) | top 1.47% (VDD_AO 1.39%, VDD_TX 1.43%, VSS 1.47%) | sign-off ir |
| outline | tile at most 6,446 um2, top at most 97,930 um2, about 5:1 | 77.76 x 82.08 um (6,382.5 um2), 695.952 x 139.32 um (96,960 um2, 5.0:1) | unchanged | sign-off goals, frozen |
| tile utilization | 68% of the core within 4 points, held on the placed tile | 66.7% placed (cells and taps), 69.4% in the final layout with the clock tree and repair buffers | the tile of release 1.0 | check-floorplan-placed |
| channels between tiles | at most 12 um | 9.936 um, all seven | unchanged | check-floorplan-placed |
| pin sides | at the tile, inputs north, outputs south in their lane's column and clk_tx at the south centre, all on M5, and at the top, each DAC pin south under its tile pin, clk_tx at the south centre and every other port north | all 263 tile and 2,075 top ports | unchanged (ports, pins and pin order frozen) | check-floorplan-placed, sign-off frozen |
| routing layers | tile to M6, top to M7, supplies M8 and M9 | held | held | sign-off routing |
| DRC, LVS, router markers | none | none at either level | none | sign-off drc, lvs, routing |
| scan | every chain flushes | 4 tile chains, 36 top chains, every bit | 36 top chains of 779 to 1,589 flops (chains 33 and 34 longer by 8 and 9), every bit | check-scan |
| equivalence | final netlist equal to the RTL | equivalent at both levels | ECO netlist equivalent to the patched RTL | check-equivalence, sign-off equiv |
| ECO changes | cells added at most 250, none moved, resized or removed, rerouted nets at most 400 | | 209 added (146 for the function, 63 repair buffers), none moved, resized or removed, 329 nets rerouted | sign-off frozen, goals |
| cells | tile 70,000, top 56,000 planned | tile 22,934, top 15,468 at synthesis | top 15,909 at synthesis of the patched RTL | sign-off size |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | top 99.5% and 99.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | tile 100% and 95%, top 96.7% and 100% | top 93.3% and 100% | sign-off mutants |
| power in the workload, TT | | tile 7.78 mW, top 79.25 mW with tiles and SRAMs | top 79.29 mW with tiles and SRAMs | sign-off power |

## Status

Closed in release 1.1:

- CHAINS, specified first, reviewed as a change of the architecture (findings E1 to E6 in [doc/design_review.rst](doc/design_review.rst), of which E1 added the broadcast gating), and made as an ECO on the signed-off top with every cell of release 1.0 in place ([runs/eco_chains.rst](runs/eco_chains.rst)).
- The top's UPF names the clamp enable by the RTL's tile_clamp_open, which the ECO gives the routed net, and check-upf fails on any name that the RTL lacks ([doc/plan.rst](doc/plan.rst), Power intent).
- Every timing exception of the top is counted by endpoints and reason, none covers a path inside one clock, and the two that were wider than their reasons are narrowed in the ECO top's constraints ([runs/exceptions.rst](runs/exceptions.rst); plan, Timing exceptions).
- The spine trial's script is gone from the flow, and its result stays in [runs/top_clock_tree.rst](runs/top_clock_tree.rst).
- The targets table has rows for the tile's utilization, the channels and the pin sides, and says which utilization the target is held to.

Open, each with its reason in the document named:

- Three mutants survive the sign-off's draws, each level above its limit: ECO top 5 (a disabled chain's DAC row clocked through the packet) and top 24 (a tile clock held open after a write), which no port shows and which the clock gate probe of `make bench` catches in each release's bench, and tile 95 (a reset of slot_select lost), which no sequence at the top's ports can show ([doc/verification.rst](doc/verification.rst), Mutants).
- hresetn asserted within about 0.6 ns after a START is pushed can let packet_chains sample CHAINS as it changes. The packet is cancelled and sends nothing, but the case is argued, not simulated (plan, Chain enables; review E2).
- Release 1.0's weaknesses stay in release 1.0 as released: its UPF names the synthesized _07004_, on which check-upf now fails, so `make checks` fails on release 1.0, and its constraints keep the two exceptions that release 1.1 narrows.
- The SRAM has a typical Liberty view only, so every figure that depends on its timing or power is an estimate, and the top's SS and FF views are marked as estimates in both hand-offs.
- OpenROAD's own read_upf refuses the UPF files at their first line; the layout tool's read_upf takes every statement, and the UPF check stands in ([doc/plan.rst](doc/plan.rst), Power intent).
- The bench's time moves with the machine's load. Its twelve runs took 26.8 s at the top, 27.4 s at the tile and 27.5 s at the ECO top in the clean run of release 1.1, 28.1 s and 25.6 s at the top and the tile in that of release 1.0, 45 s at the top in an earlier sign-off run at 4 threads, and 48 s at the tile in a rerun of release 1.0 on another machine. Above 40 s the sign-off notes the excess, because a slower bench slows its gatesim and mutant checks.

## Hand-off

`make handoff` builds both levels' views from their final databases into `build/handoff/tse_tile` and `build/handoff/tse_top`: GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist plain and with supply pins, the SPEF (the kit has one extraction corner), the SDC of each mode and the UPF, with a MANIFEST of sizes, sha256 checksums and the commit. None of it is committed. The tile's views are those that the top was built and signed off with, checked by their hashes. `make handoff-eco` builds the same files for the ECO top of release 1.1 into `build/handoff/tse_top_eco`, whose tiles are release 1.0's. [doc/integration.rst](doc/integration.rst) gives the outline, pins, supplies, clocks, resets, power sequence, scan hookup and timing modes as chip integration needs them, and what changes with release 1.1.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, its lock, design, bench, coverage and mutant checks on the ECO top of release 1.1 in the patched copy of the project, the bench with the clock gate probe and its bad input, the flow at full size at every level with the project's floorplan, flow and scan checks, the early constraint checks, the equivalence check, and the ECO top's bench with the probe, its ECO stage on the flow's final top and its equivalence check, and ends with a line that counts the steps passed and failed.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with the clock gate probe in Verilator and runs its twelve runs |
| `make ci` | the CI steps above |
| `make views-tile views-top` | both levels through routing, ECO, GDS and their views; each stage is redone only when the content of what it reads has changed |
| `make handoff` | the hand-off views of both levels, with their manifests |
| `make signoff` | every level to GDS with the hand-off, the ECO of release 1.1, the sign-off command on each level and on the ECO top, every project check and its bad inputs on the ECO top, the flow's checks and the ECO top's hand-off |
| `make eco-chains` | the patched copy of the project in `build/eco/src`, its synthesis of the top and the ECO on release 1.0's final top, to GDS |
| `make eco-checks eco-checks-bad` | the project's own checks and their bad inputs, run in the patched copy on the ECO top |
| `make handoff-eco` | the ECO top's hand-off views in `build/handoff/tse_top_eco`, with their manifest |
| `make eco-bench` | the patched copy's bench with the clock gate probe, and the three chain bad cases |
| `make eco-equivalence` | the equivalence check of the ECO top's netlist with the patched RTL |
| `make picture-eco` | the picture of the ECO top above |
| `make checks` | the project's own checks: bench with probe, scan shift, four-state isolation and reset, flat timing, idle power, Vt share, equivalence, UPF |
| `make exception-report` | the endpoints that each timing exception of the top covers in each mode, with their clocks, on the final top |

Tools that the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, and the synthesis, layout, four-state simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, power grid, power intent and test structure and their derivations
- [doc/interface.rst](doc/interface.rst): ports, registers, packet format, power sequence, resets and the order of requests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, what they cover and the mutants
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases, their fixes and the runs that cover them
- [runs/README.rst](runs/README.rst): the table of layout and sign-off runs and a record of each run that decided something
