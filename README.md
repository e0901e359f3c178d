# Augershell-TSE

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter, on ASAP7 at 1.4976 GHz (SS, 0.63 V, 100 C). It builds one packet at a time (preamble, SFD, BPM-BPSK data, STS) as ternary chips at 499.2 Mchip/s, delays the chip stream by whole chips for each chain, and shapes it in eight hardened FIR tiles into 16 samples of 14 bits per cycle for each chain's DAC. The always-on top (tse_top) holds the AHB-Lite slave, the two AXI4-Stream inputs, the packet logic, four 256x64 keystream SRAMs, the power sequencer and the isolation clamps. The tiles (tse_tile, eight copies) sit on a supply that the PMIC switches off between ranging sessions.

![tse_top layout: eight tiles along the south edge, the SRAM pairs and packet logic in the north strip](doc/images/tse_top.png)

## Targets and results

Figures come from the sign-off runs of both levels and the project's own checks on the layouts built from commit 1ea1c68 (the RTL is that of commit 7a7fb44; the layouts and sign-off runs were made from the same files, and the checks were run again on them at that commit). The sign-off gave SIGNOFF PASS on tse_tile and on tse_top. Excerpts are in [runs/](runs/README.rst).

| target | limit | measured | from |
|---|---|---|---|
| clk_tx, setup at SS with 5% OCV and 20.03 ps uncertainty, every mode | 667.735 ps, slack at least 0 | tile +73.2 ps, top +24.1 ps | sign-off slack |
| hclk and scan shift | 2.5 ns and 10 ns | met in every mode | sign-off slack |
| hold at FF, 8 ps uncertainty | slack at least 0 | tile +5.9 ps, top +8.7 ps | sign-off slack |
| DAC lanes, output delay from the clk_tx pin | 300 ps | met; DAC row insertion 199.7 to 214.3 ps against its 220 ps budget | sign-off slack, flow clock report |
| AHB-Lite and stream port budgets | 1.25 ns and 1.0 ns | met, registers within the port skew limit | sign-off sdc, clocks |
| chip-to-DAC latency | at most 9 cycles, constant | 6 cycles on every chain and packet | bench +test=workload |
| throughput | 16 samples a cycle a chain | 16 | bench +test=workload |
| idle standard-cell power | at most 15% of full load | 2.6% | check-power |
| SLVT share | at most 25% of cells | tile 3.8%, top 22.2%, whole design 5.6% | check-vt |
| static IR drop, tile and top shares | 0.6% and 1.8% | tile 0.23%, top 1.47% (bumps at 50 um pitch) | sign-off ir |
| outline | about 5:1 | 695.95 x 139.32 um (5.0:1) | sign-off placement |
| tile utilization | 68% | 69.4% with taps, 66.7% of cells (tile 77.76 x 82.08 um) | sign-off placement, check-floorplan |
| channels between tiles | at most 12 um | 9.9 um | check-floorplan |
| routing layers | tile to M6, top to M7, supplies M8 and M9 | held | sign-off routing |
| DRC, LVS, router markers | none | none at either level | sign-off drc, lvs, routing |
| isolation proof | no top flop or output unknown | none unknown with the tiles off or entering shift | check-isolation |
| scan | every chain flushes | 4 tile chains, 36 top chains, every bit | check-scan |
| equivalence | final netlist equal to the RTL | proved at both levels | check-equivalence |
| flat timing across the levels | slack at least 0 | func and tiles_off met (setup 25.9 ps, hold 6.3 ps); shift misses hold on the DAC ports by 49.1 ps | check-flat-timing (open) |
| cells | tile 70,000, top 56,000 at most | tile 22,970, top 15,473 at synthesis | sign-off size |
| coverage and mutants | 90% lines and branches, 85% and 70% of mutants | top 99.5% and 99.5%, 93% and 100%; tile 100%, 100% and 95% | sign-off coverage, mutants |

## Status

The design is signed off by the sign-off command at both levels (SIGNOFF PASS for tse_tile and tse_top, commit 1ea1c68). It is not yet signed off as a whole, because one of the project's own checks is open:

- Flat timing misses hold on the DAC ports in shift mode (49.1 ps at SS and 43.4 ps at FF). Flat, the mean clk_tx arrival that the shift-mode DAC budget counts from includes the tiles' registers, while the top's own run counts only its own. It stands in [signoff/pending](signoff/pending).

Also open or not yet run: `make signoff` as one command from a clean checkout (its parts were run one by one), and two surviving mutants that the test plan lists with their reasons (keystream words 256 on, whose check costs about 15 s more than the bench's budget, and a tile clock held open with an empty window, which no port shows). The RTL is frozen at commit 7a7fb44: from there on it changes only with a reason from a report, a review or a failing test. The SRAM has a typical Liberty view only, so every figure that depends on its timing or power is an estimate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's lock, design, bench and mutant checks on both levels, the flow at full size at every level with the project's floorplan, flow and scan checks, the early constraint checks and the equivalence check, and ends with a line that counts the steps passed and failed.

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make ci` | the CI steps above |
| `make views-tile views-top` | both levels through routing, ECO, GDS and their hand-off views (LEF, Liberty per corner) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the project's own checks |
| `make checks` | the project's own checks: scan shift, four-state isolation and reset, flat timing, idle power, Vt share, equivalence |

Tools that the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, and the synthesis, layout, four-state simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, power grid and test structure and their derivations
- [doc/interface.rst](doc/interface.rst): ports, registers, packet format, power sequence, resets and the order of requests
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and what they cover
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases, their fixes and the runs that cover them
- [runs/README.rst](runs/README.rst): the table of layout and sign-off runs and a record of each run that decided something
