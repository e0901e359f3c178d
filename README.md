# Augershell-TSE

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter, on ASAP7 at 1.4976 GHz (SS, 0.63 V, 100 C). It builds one packet at a time (preamble, SFD, BPM-BPSK data, STS) as ternary chips at 499.2 Mchip/s, delays the chip stream by whole chips for each chain, and shapes it in eight hardened FIR tiles into 16 samples of 14 bits per cycle for each chain's DAC. The always-on top (tse_top) holds the AHB-Lite slave, the two AXI4-Stream inputs, the packet logic, four 256x64 keystream SRAMs, the power sequencer and the isolation clamps. The tiles (tse_tile, eight copies) sit on a supply that the PMIC switches off between ranging sessions. A register, CHAINS, leaves unused chains out of every packet, for products with fewer than eight antennas.

![tse_top of release 2.0: eight tiles along the south edge, the SRAM pairs and packet logic in the north strip](doc/images/tse_top.png)

The picture is the final top of release 2.0, drawn from its DEF by `make pictures`, which also draws [the tile](doc/images/tse_tile.png). Release 1.1's top is [doc/images/tse_top_eco.png](doc/images/tse_top_eco.png).

## Release 2.0

Release 2.0 is commit 521e3e6. It implements both levels again from RTL with CHAINS in the RTL, and takes the power at full load down at its causes while keeping release 1.1's function, ports, pin order, sides and layers, and timing.

- The tile's stage 3 holds its window copies, a phase select for each lane and the lane selects (128 flops) in place of the lanes' 1,456 term registers, and the terms are formed ahead of the carry-save tree (plan, Term stage; review P1 to P7). The workload's standard-cell power at TT falls from 101.785 mW in release 1.1 to 75.322 mW (-26.0%), against the target of 86.5 mW, and the tile's sign-off power from 7.784 to 5.545 mW, against 6.62 mW. The analysis before the change is [runs/power_analysis.rst](runs/power_analysis.rst), and the change with its two other forms is [runs/term_stage.rst](runs/term_stage.rst).
- The smaller tile gives smaller outlines (tile 74.304 x 77.76 um, top 668.304 x 133.92 um). flow/pins holds release 1.1's pin tables, and `make check-pins` fails on any difference of the abstracts or the top's pins from them that the plan does not state; it states the outline and positions only.
- The START's queue word carries CHAINS, so no hresetn can give a packet enables that were never written for it (review E2 and P1), and `make check-start-reset` asserts hresetn at 122 offsets across a START's crossing.
- Every DAC register is placed under its pin, and the DAC ports have 32.1 ps of setup slack at SS (release 1.0 21.1 ps, release 1.1 15.5 ps).
- Release 1.1's UPF name, its two narrowed exceptions and its ECO build are folded in. Every target that this README names passes on main's design, `make checks` included.

Its layouts, hand-off views and figures come from one clean run, `make signoff THREADS=8 RECORD=--record` on a fresh clone of commit f95496b with an empty build folder, which built both levels, wrote the hand-off, ran the sign-off on tse_tile and tse_top, every project check and its bad inputs and the flow's checks, and ended with exit 0 in 57.6 minutes ([runs/clean_run_2.0.rst](runs/clean_run_2.0.rst)). Commit 521e3e6 adds only the figures that this run recorded, and drops the rows of release 1.1's ECO top from runs/signoff.csv. The release runs were made from it on the same build ([runs/release_2.0.rst](runs/release_2.0.rst)):

```
signoff run signoff/tse_tile.toml --release   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Both levels are signed off: the sign-off command gives SIGNOFF PASS on tse_tile and tse_top in the clean run and with the release bars, and every project check passes. The commits after 521e3e6 add run records and documents, build the reset sweep's bad input from sed edits of the RTL (5c657fe), and share two net walks of the top's layout hooks and make the ECO stage's naming a setting of the level (b603936). Neither changes a design input, view or figure: both levels built from b603936 give the clean run's final DEF, LEF, netlists and SPEF byte for byte ([runs/clean_run_2.0.rst](runs/clean_run_2.0.rst), After the release).

## Releases 1.1 and 1.0

Release 1.1 is commit e3dd8a3 and release 1.0 is commit f56937b. Each is built again from its own commit with `make signoff THREADS=8` in a clean checkout of it (`git worktree add ../tse-1.1 e3dd8a3`, then `make signoff` there); release 1.1's target builds release 1.0, applies its ECO and signs off all three configurations. In release 1.1's checkout, `make eco-views` alone on an empty build folder fails, because its ECO stage waits for release 1.0's stamp rather than its final database, so run `make signoff` or `make eco-top` first. Their clean runs are [runs/clean_run.rst](runs/clean_run.rst) and [runs/clean_run_1.1.rst](runs/clean_run_1.1.rst), and their release runs [runs/release_1.0.rst](runs/release_1.0.rst) and [runs/release_1.1.rst](runs/release_1.1.rst).

Release 1.1 added CHAINS as a functional ECO on release 1.0's routed top (209 cells added, none of release 1.0 moved, resized or removed, [runs/eco_chains.rst](runs/eco_chains.rst)). Release 1.0's UPF named the synthesized _07004_, and two of its timing exceptions were wider than their reasons. Both stand in release 1.0 as released, and release 1.1 and later mend them.

## Targets and results

Each column comes from its release's clean run: release 1.0 from commit 9ac8c7e ([runs/clean_run.rst](runs/clean_run.rst)), release 1.1 from commit b3fd983 on its ECO top, with the tile of release 1.0 ([runs/clean_run_1.1.rst](runs/clean_run_1.1.rst)), and release 2.0 from commit f95496b ([runs/clean_run_2.0.rst](runs/clean_run_2.0.rst)). Each figure is from the sign-off of the level named or from the project check named.

| target | limit | release 1.0 | release 1.1 | release 2.0 | from |
|---|---|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 20.03 ps uncertainty, every mode | slack at least 0 | tile +73.2 ps, top +21.1 ps (a DAC port) | tile +73.2 ps (release 1.0), ECO top +15.5 ps (a DAC port), +37.9 ps inside the top | tile +37.7 ps (stage 3 to 4), top +32.1 ps (a DAC port), +41.1 ps inside the top | sign-off slack |
| hold at FF, 8 ps uncertainty, every mode | slack at least 0 | tile +5.9 ps, top +8.5 ps | tile +5.9 ps, ECO top +8.5 ps | tile +8.6 ps, top +1.0 ps (the tiles' scan inputs) | sign-off slack |
| hclk at 2.5 ns, scan shift and capture at 10 ns | slack at least 0 | met; shift setup tile +4,585 ps, top +4,364 ps | met; shift setup ECO top +4,345 ps | met; shift setup tile +4,788 ps, top +4,541 ps | sign-off slack |
| DAC lanes from the clk_tx pin, every mode | 300 ps outside | met; DAC row insertion 204.9 to 216.2 ps against its 220 ps budget | met; the DAC row's clock tree is release 1.0's | met; DAC row insertion 204.1 to 211.1 ps | sign-off slack, make clock-report |
| AHB-Lite and stream ports, every mode | 1.25 ns and 1.0 ns outside | met | met | met | sign-off slack, sdc |
| flat timing across both levels, func, tiles_off and shift | slack at least 0 | setup +23.9 ps at SS, hold +6.3 ps at FF | setup +21.8 ps at SS, hold +6.3 ps at FF | setup +33.7 ps at SS, hold +5.7 ps at FF | check-flat-timing |
| chip-to-DAC latency | at most 9 cycles, constant | 6 cycles on every chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | bench test=workload, test=chains |
| throughput | 16 samples a cycle a chain | 16 | 16 on every enabled chain | 16 on every enabled chain | bench test=workload |
| standard-cell power in the workload, TT | 86.5 mW from release 2.0 | 101.751 mW | 101.785 mW | 75.322 mW (-26.0% against release 1.1) | check-power |
| power in the sign-off's workload, TT | tile at most 6.62 mW from release 2.0 | tile 7.78 mW, top 79.25 mW with tiles and SRAMs | top 79.29 mW with tiles and SRAMs | tile 5.55 mW, top 61.34 mW with tiles and SRAMs | sign-off power |
| idle standard-cell power | at most 15% of full load | 2.6% (2.655 mW) | 2.6% (2.684 mW); 4.9% against a workload with chains 4 to 7 left out (55.007 mW) | 3.6% (2.708 mW); 6.5% against chains 4 to 7 left out (41.700 mW) | check-power |
| isolation, tiles off and entering shift | no top flop or output unknown | none unknown, RTL and netlist | none unknown, RTL and netlist | none unknown, RTL and netlist | check-isolation |
| power intent | every tile output isolated in the parent | 1,824 of 1,824, enable named _07004_ | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, enable tile_clamp_open as in the RTL | check-upf |
| SLVT share | at most 25% of cells | tile 3.8%, top alone 22.9%, whole design 5.7% | top alone 22.8%, whole design 5.7% | tile 8.1%, top alone 11.4%, whole design 8.4% | check-vt |
| static IR drop, tile and top shares | 0.6% and 1.8% | tile 0.23%, top 1.47% (bumps at 50 um pitch) | top 1.47% (VDD_AO 1.39%, VDD_TX 1.43%, VSS 1.47%) | tile 0.23%, top 1.61% (VDD_AO 1.61%, VDD_TX 0.65%, VSS 0.87%) | sign-off ir |
| outline | tile at most 6,446 um2, top at most 97,930 um2, about 5:1 | 77.76 x 82.08 um (6,382.5 um2), 695.952 x 139.32 um (96,960 um2, 5.0:1) | unchanged | 74.304 x 77.76 um (5,777.9 um2), 668.304 x 133.92 um (89,499 um2, 4.99:1) | sign-off goals |
| tile utilization | 68% of the core within 4 points, held on the placed tile | 66.7% placed, 69.4% final | the tile of release 1.0 | 65.3% placed, 67.1% final | check-floorplan-placed |
| channels between tiles | at most 12 um | 9.936 um, all seven | unchanged | 9.936 um, all seven | check-floorplan-placed |
| pin sides | tile inputs north, outputs south in their lane's column, clk_tx at the south centre, all on M5; top DAC pins south under their tile pins, clk_tx south centre, every other port north | all 263 tile and 2,075 top ports | unchanged (frozen) | all 263 and 2,075, names, sides, layers and order equal to release 1.1's | check-floorplan-placed, check-pins |
| routing layers | tile to M6, top to M7, supplies M8 and M9 | held | held | held | sign-off routing |
| DRC, LVS, router markers | none | none at either level | none | none at either level | sign-off drc, lvs, routing |
| scan | every chain flushes | 4 tile chains, 36 top chains, every bit | 36 top chains of 779 to 1,589 flops | 4 tile chains of 1,256 to 1,257, 36 top chains of 783 to 1,345, every bit | check-scan |
| equivalence | final netlist equal to the RTL | equivalent at both levels | ECO netlist equivalent to the patched RTL | equivalent at both levels | check-equivalence, sign-off equiv |
| cells | tile 70,000, top 56,000 planned | tile 22,934, top 15,468 at synthesis | top 15,909 at synthesis of the patched RTL | tile 21,730, top 15,551 at synthesis | sign-off size |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | top 99.5% and 99.5% | tile 100% and 100%, top 99.5% and 99.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | tile 100% and 95%, top 96.7% and 100% | top 93.3% and 100% | tile 100% and 95%, top 93.3% and 100% | sign-off mutants |

## Status

Closed in release 2.0:

- The full-load power targets: 75.322 mW of standard-cell power in the workload against 86.5 mW, and 5.545 mW for the tile's sign-off against 6.62 mW, with every limit and target of release 1.1 met again ([runs/clean_run_2.0.rst](runs/clean_run_2.0.rst)).
- Release 1.1 folded into the RTL, with its folded top proved equivalent to release 1.1's patched RTL before any power change ([runs/fold_equivalence.rst](runs/fold_equivalence.rst)).
- Review E2, by the enables in the START's queue word, with `make check-start-reset` in CI and in `make signoff`, and the crossing-reset case P1 that its draft left.
- `make checks` passes on main's design: the top's UPF names tile_clamp_open, which the last layout stage gives to the routed net.
- The DAC row gates' enables and registers are placed with the floorplan, and the DAC port path's slack is 32.1 ps beside release 1.0's 21.1 ps.
- The pins of both levels are compared with release 1.1's by `make check-pins`, with its bad cases.

Open, each with its reason in the document named:

- Three mutants survive the sign-off's draws, each level above its limit: top 6 (a disabled chain's DAC row clocked through the packet) and top 24 (a tile clock held open after a write), which no port shows and which the clock gate probe of `make bench` catches (bad cases chains_dac_row_ignored and tile_clock_held_open), and tile 95 (a reset of slot_select lost), which no sequence at the top's ports can show ([doc/verification.rst](doc/verification.rst), Mutants).
- No bench run writes a changed coefficient to an enabled chain while chips are in its window, which an abort's drain allows, and the bench is locked. An assertion in tse_top holds that such a write comes only with the DAC rows cleared (review P4).
- The power figures come from activity without cell delays, so they leave out glitches, which the term logic now sends into the carry-save tree. No simulation with delays was run ([runs/term_stage.rst](runs/term_stage.rst)).
- The top's worst hold, on the tiles' scan inputs in func at FF, is met by 1.0 ps. The flat timing of both levels gives 5.7 ps.
- The reset sweep across a START's crossing is a two-state simulation at one ratio of the clocks, so it models no metastable sample, and it reaches the release 1.1 hazard in one of its four phases ([doc/verification.rst](doc/verification.rst), Reset across a START's crossing).
- The pin check states changes by level and kind, so a stated change of positions lets any pin move along its side as long as the order holds, and it does not compare the size of a pin's shape. The floorplan check keeps each DAC pin under its tile pin.
- The SRAM has a typical Liberty view only, so every figure that depends on its timing or power is an estimate, and the top's SS and FF views are marked as estimates in the hand-off.
- OpenROAD's own read_upf refuses the UPF files at their first line. The layout tool's read_upf takes every statement, and the UPF check stands in ([doc/plan.rst](doc/plan.rst), Power intent).
- The bench's time moves with the machine's load. Its twelve runs took 23.3 s at the tile and 24.5 s at the top in the clean run of release 2.0, and between 25.6 s and 48 s in earlier runs. Above 40 s the sign-off notes the excess.
- Release 1.0's weaknesses stay in release 1.0 as released: its UPF names the synthesized _07004_, and two of its exceptions are wider than their reasons.

## Hand-off

`make handoff` builds both levels' views from their final databases into `build/handoff/tse_tile` and `build/handoff/tse_top`: GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist plain and with supply pins, the SPEF (the kit has one extraction corner), the SDC of each mode and the UPF, with a MANIFEST of sizes, sha256 checksums and the commit. None of it is committed. The tile's views are those that the top was built and signed off with, checked by their hashes. [doc/integration.rst](doc/integration.rst) gives the outline, pins, supplies, clocks, resets, power sequence, scan hookup and timing modes as chip integration needs them, and what changes with release 2.0.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the bench with the clock gate probe and its bad inputs, the reset sweep across a START's crossing and its bad input, the flow at full size at both levels with the project's floorplan, flow, early constraint and pin checks, and the equivalence check, and ends with a line that counts the steps passed and failed.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with the clock gate probe in Verilator and runs its thirteen runs |
| `make check-start-reset` | hresetn at 122 offsets across a START's crossing, with the enables that each START takes checked |
| `make ci` | the CI steps above |
| `make views-tile views-top` | both levels through routing, ECO, GDS and their views; each stage is redone only when the content of what it reads has changed |
| `make handoff` | the hand-off views of both levels, with their manifests |
| `make signoff` | both levels to GDS with the hand-off, the sign-off command on each level, every project check and its bad inputs, and the flow's checks |
| `make checks` | the project's own checks: bench with probe, reset sweep, scan shift, four-state isolation and reset, flat timing, idle power, power breakdown, Vt share and floorplan, equivalence, UPF, pins |
| `make checks-bad` | each of those checks on its bad inputs, each of which must fail |
| `make power-breakdown` | the workload's power by level, unit and kind, after `make check-power` |
| `make exception-report` | the endpoints that each timing exception of the top covers in each mode, with their clocks, on the final top |
| `make pictures` | the layout pictures of both levels |

Tools that the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, and the synthesis, layout, four-state simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, power grid, power intent, test structure and the power changes of release 2.0, and their derivations
- [doc/interface.rst](doc/interface.rst): ports, registers, packet format, power sequence, resets and the order of requests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, what they cover and the mutants
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases, their fixes and the runs that cover them
- [runs/README.rst](runs/README.rst): the table of layout and sign-off runs and a record of each run that decided something
