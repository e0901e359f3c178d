# Augershell-TSE

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter, on ASAP7 at 1.4976 GHz (SS, 0.63 V, 100 C). It builds one packet at a time (preamble, SFD, BPM-BPSK data, STS) as ternary chips at 499.2 Mchip/s, delays the chip stream by whole chips for each chain, and shapes it in eight hardened FIR tiles into 16 samples of 14 bits per cycle for each chain's DAC. The always-on top (tse_top) holds the AHB-Lite slave, the two AXI4-Stream inputs, the packet logic, four 256x64 keystream SRAMs, the power sequencer and the isolation clamps. The tiles (tse_tile, eight copies) sit on a supply that the PMIC switches off between ranging sessions.

![tse_top layout: eight tiles along the south edge, the SRAM pairs and packet logic in the north strip](doc/images/tse_top.png)

## Release 1.0

Release 1.0 is commit f56937b. Its layouts, hand-off views and figures come from one clean run, `make signoff THREADS=8 RECORD=--record` on a fresh clone of commit 9ac8c7e with an empty build folder, which ended with exit 0 in 51.6 minutes ([runs/clean_run.rst](runs/clean_run.rst)). Commit f56937b adds only the figures that this run recorded, and the release runs of the sign-off were made from it on the same build, where the record check found every figure equal to the clean run's ([runs/release_1.0.rst](runs/release_1.0.rst)):

```
signoff run signoff/tse_tile.toml --release   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release    SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Later commits change documents and run records, and one (ed83dd7) changes how the UPF bad cases and the bench's bad input are built, which touches no design input, view or figure; check-upf-bad, bench-bad, the bench and the hand-off were run again on the clean run's build with the same results. Both levels are signed off: the sign-off command gives SIGNOFF PASS on tse_tile and tse_top, in the clean run and with the release bars, and every project check passes.

## Targets and results

Each figure comes from the clean run of commit 9ac8c7e, from the sign-off of the level named or from the project check named.

| target | limit | measured | from |
|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 20.03 ps uncertainty, every mode | slack at least 0 | tile +73.2 ps, top +21.1 ps (a DAC port) | sign-off slack |
| hold at FF, 8 ps uncertainty, every mode | slack at least 0 | tile +5.9 ps, top +8.5 ps | sign-off slack |
| hclk at 2.5 ns, scan shift and capture at 10 ns | slack at least 0 | met; shift setup tile +4,585 ps, top +4,364 ps | sign-off slack |
| DAC lanes from the clk_tx pin, every mode | 300 ps outside | met; DAC row insertion 204.9 to 216.2 ps against its 220 ps budget | sign-off slack, make clock-report |
| AHB-Lite and stream ports, every mode | 1.25 ns and 1.0 ns outside | met | sign-off slack, sdc |
| flat timing across both levels, func, tiles_off and shift | slack at least 0 | setup +23.9 ps at SS, hold +6.3 ps at FF | check-flat-timing |
| chip-to-DAC latency | at most 9 cycles, constant | 6 cycles on every chain and packet | bench test=workload |
| throughput | 16 samples a cycle a chain | 16 | bench test=workload |
| idle standard-cell power | at most 15% of full load | 2.6% (2.655 of 101.751 mW) | check-power |
| isolation, tiles off and entering shift | no top flop or output unknown | none unknown, RTL and netlist | check-isolation |
| power intent | every tile output isolated in the parent | 1,824 of 1,824, on the RTL's clamps | check-upf |
| SLVT share | at most 25% of cells | tile 3.8%, top alone 22.9%, whole design 5.7% | check-vt |
| static IR drop, tile and top shares | 0.6% and 1.8% | tile 0.23%, top 1.47% (bumps at 50 um pitch) | sign-off ir |
| outline | tile at most 6,446 um2, top at most 97,930 um2, about 5:1 | 77.76 x 82.08 um (6,382.5 um2), 695.952 x 139.32 um (96,960 um2, 5.0:1) | sign-off goals |
| tile utilization | 68% of the core within 4 points, held on the placed tile | 66.7% placed (cells and taps), 69.4% in the final layout with the clock tree and repair buffers | check-floorplan-placed |
| channels between tiles | at most 12 um | 9.936 um, all seven | check-floorplan-placed |
| pin sides | at the tile, inputs north, outputs south in their lane's column and clk_tx at the south centre, all on M5, and at the top, each DAC pin south under its tile pin, clk_tx at the south centre and every other port north | all 263 tile and 2,075 top ports | check-floorplan-placed |
| routing layers | tile to M6, top to M7, supplies M8 and M9 | held | sign-off routing |
| DRC, LVS, router markers | none | none at either level | sign-off drc, lvs, routing |
| scan | every chain flushes | 4 tile chains, 36 top chains, every bit | check-scan |
| equivalence | final netlist equal to the RTL | equivalent at both levels | check-equivalence |
| cells | tile 70,000, top 56,000 planned | tile 22,934, top 15,468 at synthesis | sign-off size |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | tile 100% and 95%, top 96.7% and 100% | sign-off mutants |
| power in the workload, TT | | tile 7.78 mW, top 79.25 mW with tiles and SRAMs | sign-off power |

## Status

Closed in this release: flat timing in every mode (the DAC lanes count from the clk_tx pin in shift, as in operation), the capture cycle and the scan enable, which shift mode now times on the shift clock ([runs/shift_timing.rst](runs/shift_timing.rst)), the power intent in UPF with its check, the hand-off views of both levels, and one clean `make signoff`. The worst path of each level, mode and corner is in [runs/worst_paths.rst](runs/worst_paths.rst).

Open, each with its reason in the document named:

- Two mutants survive the sign-off's draw, each above its limit: top 24 (a tile clock held open after a write), which no port shows and which the clock gate probe of `make bench` catches, and tile 95 (a reset of slot_select lost), which no sequence at the top's ports can show ([doc/verification.rst](doc/verification.rst), Mutants).
- The SRAM has a typical Liberty view only, so every figure that depends on its timing or power is an estimate, and the top's SS and FF views are marked as estimates in the hand-off.
- OpenROAD's own read_upf refuses both UPF files at their first line; the layout tool's read_upf takes every statement, and the UPF check stands in ([doc/plan.rst](doc/plan.rst), Power intent). The top's UPF names the clamp enable by its synthesized net (_07004_), so it must follow every new synthesis of the top. check-upf now holds every name in the file to the RTL and fails on that one, and the UPF of release 1.1 names the RTL's tile_clamp_open instead.
- The bench's time moves with the machine's load. Its twelve runs took 28.1 s at the top and 25.6 s at the tile in the clean run's sign-off, 45 s at the top in an earlier sign-off run at 4 threads, and 48 s at the tile in a rerun of release 1.0 on another machine. Above 40 s the sign-off notes the excess, because a slower bench slows its gatesim and mutant checks.

## Hand-off

`make handoff` builds both levels' views from their final databases into `build/handoff/tse_tile` and `build/handoff/tse_top`: GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist plain and with supply pins, the SPEF (the kit has one extraction corner), the SDC of each mode and the UPF, with a MANIFEST of sizes, sha256 checksums and the commit. None of it is committed. The tile's views are those that the top was built and signed off with, checked by their hashes. [doc/integration.rst](doc/integration.rst) gives the outline, pins, supplies, clocks, resets, power sequence, scan hookup and timing modes as chip integration needs them.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, its lock, design and bench checks on the ECO top of release 1.1 in the patched copy of the project, the bench with the clock gate probe and its bad input, the flow at full size at every level with the project's floorplan, flow and scan checks, the early constraint checks and the equivalence check, and ends with a line that counts the steps passed and failed.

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
