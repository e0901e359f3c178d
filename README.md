# Augershell-TSE

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter, on ASAP7 at 1.4976 GHz (SS, 0.63 V, 100 C). It builds one packet at a time (preamble, SFD, BPM-BPSK data, STS) as ternary chips at 499.2 Mchip/s, delays the chip stream by whole chips for each chain, and shapes it in eight hardened FIR tiles into 16 samples of 14 bits per cycle for each chain's DAC. The always-on top (tse_top) holds the AHB-Lite slave, the two AXI4-Stream inputs, the packet logic, four 256x64 keystream SRAMs, the power sequencer and the isolation clamps. The tiles (tse_tile, eight copies) sit on a supply that the PMIC switches off between ranging sessions. A register, CHAINS, leaves unused chains out of every packet, for products with fewer than eight antennas.

![tse_top_two_row of release 3.1: four tiles along the south edge, four mirrored along the north, the SRAM pairs and packet logic in the strip between them](doc/images/tse_top_two_row.png)

Release 3.1 has one RTL and two outlines of the top, both signed off, with the same tile in both: tse_top, 668.304 x 133.92 um with the eight tiles in one row along the south edge ([doc/images/tse_top.png](doc/images/tse_top.png)), and tse_top_two_row, a derivative of 331.344 x 217.08 um for a module whose antennas sit on two sides, with four tiles along the south edge and four, mirrored, along the north, and the DAC lanes on both edges (picture above). The pictures are the final layouts drawn from their DEF by `make pictures`, which also draws [the tile](doc/images/tse_tile.png). Release 2.1's ECO top is [doc/images/tse_top_ks_irq.png](doc/images/tse_top_ks_irq.png) and release 1.1's [doc/images/tse_top_eco.png](doc/images/tse_top_eco.png).

## Release 3.1

Release 3.1 repairs four faults that release 3.0 showed at the ports of tse_top and a fault of the project's timing checks, with the same tile and both tops laid out again from the repaired RTL ([runs/repairs_3.1.rst](runs/repairs_3.1.rst)). Each repair has a test in the bench that fails on the release 3.0 RTL and passes now, and a bad case in `make bench-bad` that restores the old RTL.

- The PMIC handshake is four-phase again: a PWR write of 0 that reaches the power controller while it waits for pwr_tx_good no longer withdraws pwr_tx_req, and after tx_resetn the controller takes a low pwr_tx_good as the end of a handshake only once 2048 cycles have passed since the release, so a PMIC that still answers the withdrawn request is never taken as answering a new one (test=handshake, with a PMIC model that finishes every cycle it begins). The power table, the power sequence and the integration notes give the repaired controller; TILES_OFF after tx_resetn now comes at least 1.37 us after the release.
- STATUS.COEF_VALID reads 0 in the first read that shows TILES_READY at 0 (test=coef_status).
- A tile write that is on its way to a tile when pwr_tx_good falls in ON is dropped, as the specification drops writes outside ON, in place of reaching a tile whose clock has stopped (test=lost_write).
- The assertion on tile writes in a packet holds for writes in the last cycle of an aborted packet's drain (test=drain_write).
- The flat-timing check and the flow check time every path with the full 5% derates, and give the port budgets from the mean clock arrival at each corner, as the sign-off counts them. Release 3.0's checks took the derates off every clock cell from each clock's port to the ports' reference register, and so off the register paths through them.
- The interface specification settles sixteen points that a reader had to guess, among them the COEF address, START with GO at 0, the command queue's depth, OFFSET reads after hresetn, the PWR level in the queue, TX_RESET and the latency of clk_tx events to IRQ_STATUS.

Release 3.1 is commit bf0cd2a. The commits after it add records and documents, and 104a13d renames a list in the check script that sets the port budgets, with the same results of check-flow, check-flow-bad and check-flat-timing-bad. Its layouts, hand-off views and figures come from the clean run of commit 0102f83, `make signoff THREADS=8 RECORD=--record` on a fresh clone with an empty build folder, which built the tile and both tops, wrote the hand-off of all three, ran the sign-off on each and wrote its figures to runs/signoff.csv (commit 291a124 adds them), every project check on both tops with their bad inputs, both glitch checks and the flow's checks, in 137 minutes ([runs/clean_run_3.1.rst](runs/clean_run_3.1.rst)). Every sign-off, project check and bad input passed as it must but one step of the flow's checks: check-flow-bad failed, because the flow check's new port budgets overwrote a spoiled port delay of its bad input, and so the run ended with exit 2. Commit bf0cd2a mends the check script, which no layout stage reads, and on the clean run's build the flow's checks (make ci-flow) and the flat-timing checks with their bad inputs on both tops were run again from bf0cd2a and passed, with every figure unchanged. The record check was not applicable in the clean run, because the run wrote the figures in place of comparing them.

```
SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS tse_top_two_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

The tile's inputs are those of release 3.0, and its sign-off gives release 3.0's setup and hold slack, cell area, wire length and cell count exactly. Its sign-off power falls from 5.57 to 5.38 mW because the sign-off averages the workload run from its start, which the power controller's wait after tx_resetn makes 1,365 ns longer: the tile's energy in the run is the same 215.8 nJ. tse_top's falls from 61.50 to 59.87 mW for the same reason, with 2,401 nJ in the run against 2,383 nJ.

The release runs were made from b9d18a9, which adds the record and these documents to bf0cd2a, on the clean run's build ([runs/release_3.1.rst](runs/release_3.1.rst)):

```
signoff run signoff/tse_tile.toml --release          SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release           SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
signoff run signoff/tse_top_two_row.toml --release   SIGNOFF PASS tse_top_two_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Each compared its figures with the record (21, 22 and 22 items passed). No second clean run was made from bf0cd2a. CI (`.ci/run` with CI=true and an empty HOME on a clean clone) passed on bf0cd2a (5 passed, 0 failed, 41 minutes) and on 104a13d (5 passed, 0 failed, 28 minutes); on cdfdad2 before it, ci-flow failed on the same check-flow-bad step. `signoff lock` passes.

## Release 3.0

Release 3.0 is commit 0a15dd6. The commits after 925f67a add records and documents, drop tb/pending and give the floorplan check one clock pin rule for both tops (0a15dd6); the commits after 0a15dd6 add only records and documents. It takes release 2.1's interrupt into the RTL and adds the two-row derivative of the top.

- IRQ_STATUS and IRQ_ENABLE bit 10 (KS_COMPLETE) are ordinary RTL: release 2.1's model, RTL and bench patches are applied to model/, rtl/, tb/ and designs/, and tb/ and model/ equal the locked bench and model. The two registers are scan flops in the hclk chains (784 flops each), so nothing is masked in scan tests (review R11 of release 2.1). The spare-cell ECO of release 2.1 left main with its patches, configuration and make targets; release 2.1 builds from its commit.
- The tile is release 2.1's: built from main, its final DEF, netlists, LEF, Liberty views and SPEF are byte for byte those of release 2.1's clean run, and its GDS differs only in the dates of its records ([runs/clean_run_3.0.rst](runs/clean_run_3.0.rst)).
- tse_top is built again from the folded RTL with its spares and meets every limit and target of release 2.1 again (table below).
- tse_top_two_row is the same netlist, constraints and modes in the derivative's outline, built by the same flow: the top's scripts find the tile rows, their DAC bands and the strip in the database, and the derivative's level holds only its settings and its pin script ([doc/plan.rst](doc/plan.rst), Two-row top (release 3.0)). tse_top built before and after the derivative's commits gives the same final DEF. The plan was reviewed with concrete cases by a reviewer with no part in it (review T1 to T15 in [doc/design_review.rst](doc/design_review.rst)), and its derivation, the attempts on its one hard path (hresetn on the west edge to mac_tready and sts_tready on the east) and the review's mends are in [runs/two_row_3.0.rst](runs/two_row_3.0.rst).
- Review of release 2.1: check-glitch's 86.5 mW bound has a bad input of its own (G1), a directed test cuts a keystream with hresetn and checks the rest against the interface specification (G2, `make check-keystream-reset`), and the ECO's stale layer setting left main with it (G3).
- Every project check runs on both tops (`make checks TOP_LEVEL=tse_top_two_row`), each with its own figures: floorplan, pins against the derivative's own table, scan, isolation, UPF, flat timing, power and glitch power, Vt share, DAC insertion and equivalence.

Its layouts, hand-off views and figures come from the clean run of release 3.0, `make signoff THREADS=8` on a fresh clone of commit 0a15dd6 with an empty build folder, which built the tile and both tops, wrote the hand-off of all three, ran the sign-off on each with its figures compared with the record, every project check on both tops with their bad inputs, both glitch checks and the flow's checks, and ended with exit 0 in 156 minutes ([runs/clean_run_3.0.rst](runs/clean_run_3.0.rst)). Its final DEF, netlists, SPEF, LEF and Liberty views of all three levels are byte for byte those of an earlier clean run of 1038ea7, which wrote the record (commit 9f51d03 adds it to runs/signoff.csv) and ended with exit 2 on a fault of the flat-timing check's labels that 925f67a mends. The release runs were made from 0a15dd6 on the clean run's build ([runs/release_3.0.rst](runs/release_3.0.rst)):

```
signoff run signoff/tse_tile.toml --release          SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release           SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
signoff run signoff/tse_top_two_row.toml --release   SIGNOFF PASS tse_top_two_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

The tile and both tops are signed off, and every project check passes on both tops. CI (`.ci/run` with CI=true and an empty HOME on a clean clone) passed on 1038ea7 (5 passed, 0 failed, 24.7 minutes), on 925f67a (26.0 minutes), on 0a15dd6 (5 passed, 0 failed) and on 742eec4, which adds this release's records (5 passed, 0 failed, 30 minutes); `signoff lock` passes.

## Release 2.1

Release 2.1 is commit 9fb7b66. It puts spare cells into the base layers of both levels and signs that base off, and then adds an interrupt as a metal-only ECO on the routed top, built from the spares.

- The base is release 2.0's RTL, built again with spare groups of inverters, buffers, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, AO22 (the kit has no MUX2), scan flops on a clock leaf and clock gates: 138 cells in each tile and 266 at the top, placed by query in free sites beside the logic where late changes land ([doc/plan.rst](doc/plan.rst), Spare cells (release 2.1); [runs/spare_cells_2.1.rst](runs/spare_cells_2.1.rst)). It meets every limit and target of release 2.0 again, and the power targets are now goals of the sign-off and a bound of check-power (review F1).
- IRQ_STATUS bit 10, KS_COMPLETE, is set when the keystream buffer stores its tlast, the edge at which STATUS.KS_COMPLETE rises, with IRQ_ENABLE bit 10 and irq as for the other bits ([doc/interface.rst](doc/interface.rst), IRQ_STATUS). The RTL, model and bench changes are patches in eco/ that make applies to a copy of the project, as in release 1.1. The ECO stage maps the change's cones onto 36 spares of the top (34 gates and 2 flops), rewires 193 pins and routes only the nets that it touched (86 rerouted). No cell was added, removed, moved or resized, the fill stays, and only M1 to M7 and V1 to V6 change; tse_top_eco's sign-off holds that against the base's final layout and proves the ECO top equal to the patched RTL ([runs/eco_2.1.rst](runs/eco_2.1.rst)).
- The tiles' glitch power, measured by replaying each routed tile with its extracted delays at TT, is 2.120 mW, so the workload with glitches is 77.761 mW against the target of 86.5 mW ([runs/glitch_power.rst](runs/glitch_power.rst), review F2).
- test=drain writes changed coefficients into enabled chains with chips in their windows, in an abort's drain, and checks the DAC lanes, the tile outputs and the next packet against the model (review P4 and F5).

Its layouts, hand-off views and figures come from the clean run of release 2.1, `make signoff THREADS=8` on a fresh clone of commit 9fb7b66 with an empty build folder, which built both levels, wrote the hand-off, applied the ECO, ran the sign-off on tse_tile, tse_top and tse_top_eco with the record compared, every project check on the base and on the ECO top with their bad inputs, the glitch check and the flow's checks, and wrote the ECO top's hand-off, and ended with exit 0 in 99.2 minutes ([runs/clean_run_2.1.rst](runs/clean_run_2.1.rst)). The commits after 9fb7b66 add records and documents, and 534ec75 makes the patched copy a prerequisite of the ECO checks' shared gate, eco-ready, which changes no layout or figure (CI passed on it). The figures of runs/signoff.csv were recorded by an earlier clean run of 7be4057 (commit 2a56a79), which gave the same layouts and SIGNOFF PASS on all three configurations and failed two project checks that 9fb7b66 mends. The release runs were made on that earlier run's build from 2a56a79, whose files that the sign-off reads are those of 9fb7b66 ([runs/release_2.1.rst](runs/release_2.1.rst)):

```
signoff run signoff/tse_tile.toml --release      SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
signoff run signoff/tse_top.toml --release       SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
signoff run signoff/tse_top_eco.toml --release   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

The tile, the base top and the ECO top are signed off, and every project check passes. The ECO top is the block that chip integration takes, with the tile of the base.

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

## Releases 3.0, 2.1, 2.0, 1.1 and 1.0

Release 3.0 is commit 0a15dd6, release 2.1 is commit 9fb7b66, release 2.0 is commit 521e3e6, release 1.1 is commit e3dd8a3 and release 1.0 is commit f56937b. Each is built again from its own commit with `make signoff THREADS=8` in a clean checkout of it (`git worktree add ../tse-3.0 0a15dd6`, then `make signoff` there); release 2.1's target builds its base, applies the spare-cell ECO and signs off all three configurations, and release 1.1's builds release 1.0, applies its ECO and signs off all three. In release 1.1's checkout, `make eco-views` alone on an empty build folder fails, because its ECO stage waits for release 1.0's stamp rather than its final database, so run `make signoff` or `make eco-top` first. Their clean runs are [runs/clean_run_3.0.rst](runs/clean_run_3.0.rst), [runs/clean_run.rst](runs/clean_run.rst), [runs/clean_run_1.1.rst](runs/clean_run_1.1.rst), [runs/clean_run_2.0.rst](runs/clean_run_2.0.rst) and [runs/clean_run_2.1.rst](runs/clean_run_2.1.rst), and their release runs [runs/release_3.0.rst](runs/release_3.0.rst), [runs/release_1.0.rst](runs/release_1.0.rst), [runs/release_1.1.rst](runs/release_1.1.rst), [runs/release_2.0.rst](runs/release_2.0.rst) and [runs/release_2.1.rst](runs/release_2.1.rst).

Release 1.1 added CHAINS as a functional ECO on release 1.0's routed top (209 cells added, none of release 1.0 moved, resized or removed, [runs/eco_chains.rst](runs/eco_chains.rst)). Release 1.0's UPF named the synthesized _07004_, and two of its timing exceptions were wider than their reasons. Both stand in release 1.0 as released, and release 1.1 and later mend them.

## Targets and results

Each column comes from its release's clean run: release 1.0 from commit 9ac8c7e ([runs/clean_run.rst](runs/clean_run.rst)), release 1.1 from commit b3fd983 on its ECO top, with the tile of release 1.0 ([runs/clean_run_1.1.rst](runs/clean_run_1.1.rst)), release 2.0 from commit f95496b ([runs/clean_run_2.0.rst](runs/clean_run_2.0.rst)), release 2.1 from commit 7be4057, the base and the ECO top ([runs/clean_run_2.1.rst](runs/clean_run_2.1.rst)), release 3.0 from commit 0a15dd6 (the same layouts and figures as its earlier clean run of 1038ea7), tse_top and tse_top_two_row with the tile ([runs/clean_run_3.0.rst](runs/clean_run_3.0.rst)), and release 3.1 from commit 0102f83 ([runs/clean_run_3.1.rst](runs/clean_run_3.1.rst)). Release 3.1's flat-timing figures come from the repaired check, which keeps the derates on every path; release 3.0's check read them without the derates on the clock cells to the ports' reference register. Each figure is from the sign-off of the level named or from the project check named.

| target | limit | release 1.0 | release 1.1 | release 2.0 | release 2.1 | release 3.0, tse_top | release 3.0, tse_top_two_row | release 3.1, tse_top | release 3.1, tse_top_two_row | from |
|---|---|---|---|---|---|---|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 20.03 ps uncertainty, every mode | slack at least 0 | tile +73.2 ps, top +21.1 ps (a DAC port) | tile +73.2 ps (release 1.0), ECO top +15.5 ps (a DAC port), +37.9 ps inside the top | tile +37.7 ps (stage 3 to 4), top +32.1 ps (a DAC port), +41.1 ps inside the top | tile +35.4 ps (stage 3 to 4), top and ECO top +33.2 ps (a DAC port), +65.6 and +64.6 ps inside the top | tile +35.4 ps (stage 3 to 4), top +38.8 ps (a DAC port), +59.8 ps inside the top | +21.4 ps (hresetn to mac_tready), +80.7 ps inside the top | tile +35.4 ps (stage 3 to 4), top +38.0 ps (a DAC port), +47.1 ps inside the top | +2.3 ps (hresetn to sts_tready), +62.1 ps inside the top | sign-off slack |
| hold at FF, 8 ps uncertainty, every mode | slack at least 0 | tile +5.9 ps, top +8.5 ps | tile +5.9 ps, ECO top +8.5 ps | tile +8.6 ps, top +1.0 ps (the tiles' scan inputs) | tile +8.9 ps, top and ECO top +3.1 ps (the tiles' scan inputs) | tile +8.9 ps, top +3.8 ps (the tiles' scan inputs) | +8.8 ps (a DAC register's scan input) | tile +8.9 ps, top +3.7 ps (the tiles' scan inputs) | +8.7 ps (a DAC register's scan input) | sign-off slack |
| hclk at 2.5 ns, scan shift and capture at 10 ns | slack at least 0 | met; shift setup tile +4,585 ps, top +4,364 ps | met; shift setup ECO top +4,345 ps | met; shift setup tile +4,788 ps, top +4,541 ps | met; shift setup tile +4,787 ps, top +4,535 ps | met; shift setup tile +4,787 ps, top +5,058 ps | met; shift setup +4,832 ps | met; shift setup tile +4,787 ps, top +4,641 ps | met; shift setup +4,161 ps | sign-off slack |
| DAC lanes from the clk_tx pin, every mode | 300 ps outside | met; DAC row insertion 204.9 to 216.2 ps against its 220 ps budget | met; the DAC row's clock tree is release 1.0's | met; DAC row insertion 204.1 to 211.1 ps | met; DAC row insertion 203.7 to 210.6 ps | met; DAC row insertion 202.4 to 210.4 ps against its 220 ps budget | met; DAC rows 203.4 to 212.0 ps (south 203.4 to 210.4, north 206.5 to 212.0) against 220 ps | met; DAC row insertion 201.1 to 209.9 ps against its 220 ps budget | met; DAC rows 203.4 to 213.9 ps (south 203.4 to 210.2, north 208.2 to 213.9) against 220 ps | sign-off slack, make clock-report |
| AHB-Lite and stream ports, every mode | 1.25 ns and 1.0 ns outside | met | met | met | met | met | met; hresetn on the west edge to mac_tready on the east +21.4 ps | met | met; hresetn on the west edge to sts_tready on the east +2.3 ps | sign-off slack, sdc |
| flat timing across both levels, func, tiles_off and shift | slack at least 0 | setup +23.9 ps at SS, hold +6.3 ps at FF | setup +21.8 ps at SS, hold +6.3 ps at FF | setup +33.7 ps at SS, hold +5.7 ps at FF | setup +29.4 ps at SS, hold +6.2 ps at FF, base and ECO top | setup +29.4 ps at SS, hold +5.5 ps at FF | setup +5.2 ps at SS (hresetn to mac_tready), hold +8.8 ps at FF | setup +29.4 ps at SS, hold +6.0 ps at FF, with the full derates on every path | setup +5.9 ps at SS (hresetn to sts_tready), hold +8.7 ps at FF, with the full derates on every path | check-flat-timing |
| chip-to-DAC latency | at most 9 cycles, constant | 6 cycles on every chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | 6 cycles on every enabled chain and packet | bench test=workload, test=chains |
| throughput | 16 samples a cycle a chain | 16 | 16 on every enabled chain | 16 on every enabled chain | 16 on every enabled chain | 16 on every enabled chain | 16 on every enabled chain | 16 on every enabled chain | 16 on every enabled chain | bench test=workload |
| standard-cell power in the workload, TT | 86.5 mW from release 2.0 | 101.751 mW | 101.785 mW | 75.322 mW (-26.0% against release 1.1) | 75.641 mW; 77.761 mW with the tiles' glitch power | 75.681 mW; 77.801 mW with the tiles' glitch power | 75.736 mW; 77.856 mW with the tiles' glitch power | 75.748 mW; 77.868 mW with the tiles' glitch power | 76.114 mW; 78.234 mW with the tiles' glitch power | check-power |
| power in the sign-off's workload, TT | tile at most 6.62 mW from release 2.0, top at most 67.4 mW as a goal from release 2.1 | tile 7.78 mW, top 79.25 mW with tiles and SRAMs | top 79.29 mW with tiles and SRAMs | tile 5.55 mW, top 61.34 mW with tiles and SRAMs | tile 5.57 mW, top 61.55 mW, ECO top 61.55 mW, with tiles and SRAMs | tile 5.57 mW, top 61.50 mW with tiles and SRAMs | 61.59 mW with tiles and SRAMs | tile 5.38 mW, top 59.87 mW with tiles and SRAMs | 60.20 mW with tiles and SRAMs | sign-off power |
| idle standard-cell power | at most 15% of full load | 2.6% (2.655 mW) | 2.6% (2.684 mW); 4.9% against a workload with chains 4 to 7 left out (55.007 mW) | 3.6% (2.708 mW); 6.5% against chains 4 to 7 left out (41.700 mW) | 3.8% (2.848 mW); 6.8% against chains 4 to 7 left out (41.920 mW) | 3.5% (2.632 mW); 6.3% against chains 4 to 7 left out (41.897 mW) | 3.7% (2.787 mW); 6.6% against chains 4 to 7 left out (41.943 mW) | 3.7% (2.780 mW); 6.6% against chains 4 to 7 left out (41.944 mW) | 3.9% (3.003 mW); 7.1% against chains 4 to 7 left out (42.312 mW) | check-power |
| isolation, tiles off and entering shift | no top flop or output unknown | none unknown, RTL and netlist | none unknown, RTL and netlist | none unknown, RTL and netlist | none unknown, RTL and netlist, base and ECO top | none unknown, RTL and netlist | none unknown, RTL and netlist | none unknown, RTL and netlist | none unknown, RTL and netlist | check-isolation |
| power intent | every tile output isolated in the parent | 1,824 of 1,824, enable named _07004_ | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, both rows, enable tile_clamp_open | 1,824 of 1,824, enable tile_clamp_open as in the RTL | 1,824 of 1,824, both rows, enable tile_clamp_open | check-upf |
| SLVT share | at most 25% of cells | tile 3.8%, top alone 22.9%, whole design 5.7% | top alone 22.8%, whole design 5.7% | tile 8.1%, top alone 11.4%, whole design 8.4% | tile 8.0%, top alone 12.4%, whole design 8.5% | tile 8.0%, top alone 11.3%, whole design 8.4% | top alone 22.0%, whole design 9.4% | tile 8.0%, top alone 13.3%, whole design 8.6% | top alone 22.1%, whole design 9.5% | check-vt |
| static IR drop, tile and top shares | 0.6% and 1.8% | tile 0.23%, top 1.47% (bumps at 50 um pitch) | top 1.47% (VDD_AO 1.39%, VDD_TX 1.43%, VSS 1.47%) | tile 0.23%, top 1.61% (VDD_AO 1.61%, VDD_TX 0.65%, VSS 0.87%) | tile 0.22%, top 1.60% (VDD_AO 1.60%, VDD_TX 0.66%, VSS 0.89%) | tile 0.22%, top 1.63% (VDD_AO 1.63%, VDD_TX 0.66%, VSS 0.88%) | 1.46% (VDD_AO 1.46%, VDD_TX 1.17%, VSS 1.10%), 30 bumps | tile 0.22%, top 1.60% (VDD_AO 1.60%, VDD_TX 0.63%, VSS 0.87%) | 1.47% (VDD_AO 1.47%, VDD_TX 1.13%, VSS 1.01%), 30 bumps | sign-off ir |
| outline | tile at most 6,446 um2, top at most 97,930 um2, about 5:1; two-row top at most 73,300 um2, about 1.5:1 | 77.76 x 82.08 um (6,382.5 um2), 695.952 x 139.32 um (96,960 um2, 5.0:1) | unchanged | 74.304 x 77.76 um (5,777.9 um2), 668.304 x 133.92 um (89,499 um2, 4.99:1) | unchanged | unchanged, 668.304 x 133.92 um (89,499 um2, 4.99:1) | 331.344 x 217.08 um (71,928 um2 against at most 73,300 um2, 1.53:1) | unchanged, 668.304 x 133.92 um (89,499 um2, 4.99:1) | 331.344 x 217.08 um (71,928 um2 against at most 73,300 um2, 1.53:1) | sign-off goals |
| tile utilization | 68% of the core within 4 points, held on the placed tile | 66.7% placed, 69.4% final | the tile of release 1.0 | 65.3% placed, 67.1% final | 65.7% placed with the spares, 67.5% final | 65.7% placed with the spares, 67.5% final (release 2.1's tile) | the same tile | 65.7% placed with the spares, 67.5% final (release 2.1's tile) | the same tile | check-floorplan-placed |
| channels between tiles | at most 12 um | 9.936 um, all seven | unchanged | 9.936 um, all seven | 9.936 um, all seven | 9.936 um, all seven | 9.936 um, three in each row, strip 46.44 um | 9.936 um, all seven | 9.936 um, three in each row, strip 46.44 um | check-floorplan-placed |
| pin sides | tile inputs north, outputs south in their lane's column, clk_tx at the south centre, all on M5; top DAC pins south under their tile pins, clk_tx south centre, every other port north; two-row top as its plan places them | all 263 tile and 2,075 top ports | unchanged (frozen) | all 263 and 2,075, names, sides, layers and order equal to release 1.1's | all 263 and 2,075, equal to release 1.1's | all 263 and 2,075, equal to release 1.1's | DAC pins of chains 0 to 3 south and 4 to 7 north under and over their tile pins, clk_tx south centre, 141 ports west and 138 east within the strip, north row MX; equal to its own pin table | all 263 and 2,075, equal to release 1.1's | as release 3.0, equal to its own pin table | check-floorplan-placed, check-pins |
| routing layers | tile to M6, top to M7, supplies M8 and M9 | held | held | held | held | held | held | held | held | sign-off routing |
| DRC, LVS, router markers | none | none at either level | none | none at either level | none at any level | none at any level | none | none at any level | none | sign-off drc, lvs, routing |
| scan | every chain flushes | 4 tile chains, 36 top chains, every bit | 36 top chains of 779 to 1,589 flops | 4 tile chains of 1,256 to 1,257, 36 top chains of 783 to 1,345, every bit | unchanged; the spare flops and the ECO's two registers are in no chain | 4 tile chains of 1,256 to 1,257, 36 top chains of 784 to 1,345, every bit; bit 10's registers in the hclk chains | the same 36 chains and lengths, every bit | 4 tile chains of 1,256 to 1,257, 36 top chains of 784 to 1,346, every bit; the power controller's new register in a clk_tx chain | the same 36 chains and lengths, every bit | check-scan |
| equivalence | final netlist equal to the RTL | equivalent at both levels | ECO netlist equivalent to the patched RTL | equivalent at both levels | equivalent at both levels; ECO top equivalent to the patched RTL | equivalent at both levels | equivalent | equivalent at both levels | equivalent | check-equivalence, sign-off equiv |
| cells | tile 70,000, top 56,000 planned | tile 22,934, top 15,468 at synthesis | top 15,909 at synthesis of the patched RTL | tile 21,730, top 15,551 at synthesis | tile 21,730, top 15,540, ECO top 15,525 at synthesis of the patched RTL; spares 138 a tile and 266 at the top | tile 21,730, top 15,525 at synthesis; spares 138 a tile and 250 at the top | the same netlist; 254 spares | tile 21,730, top 15,480 at synthesis; spares 138 a tile and 250 at the top | the same netlist; 256 spares | sign-off size |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.5% and 99.5% | top 99.5% and 99.5% | tile 100% and 100%, top 99.5% and 99.5% | tile 100% and 100%, top and ECO top 99.5% and 99.5% | tile 100% and 100%, top 99.5% and 99.5% | 99.5% and 99.5% | tile 100% and 100%, top 99.5% and 99.5% | 99.5% and 99.5% | sign-off coverage |
| mutants | 85% of all, 70% of control | tile 100% and 95%, top 96.7% and 100% | top 93.3% and 100% | tile 100% and 95%, top 93.3% and 100% | tile 100% and 95%, top and ECO top 93.3% and 100% | tile 100% and 95%, top 93.3% and 100% | 93.3% and 100% | tile 100% and 95%, top 93.3% and 100% | 93.3% and 100% | sign-off mutants |
| ECO | metal-only from release 2.1: no cell added, removed, moved or resized, base layers, clock tree and pins kept | | 209 cells added, none of release 1.0 moved, resized or removed | | 0 cells added, removed, moved or resized; 86 nets rerouted; M1 to M7 and V1 to V6 changed, V7 to M9 and the base layers kept | none; release 2.1's interrupt is RTL | none | none | none | sign-off frozen and goals of tse_top_eco |

## Status

Closed in release 3.1:

- The four-phase PMIC handshake, also for a power-up cancelled before the answer and for tx_resetn before it (review S1 extended), COEF_VALID with the fall of TILES_READY, a tile write at a rail loss, and the drain assertion, each with a test that fails on the release 3.0 RTL, and the interface specification, the integration notes and the review table written for the repaired design.
- The flat-timing and flow checks with the full derates on every path and the port budgets from the mean arrival at each corner; both pass on both tops, and their bad input reference_clock_ocv fails as it must.
- Sixteen points of the interface specification that a reader had to guess, and one false statement (the synchronizers that hresetn does not clear).
- The clean run of release 3.1 from 0102f83, with SIGNOFF PASS on all three levels and every project check on both tops; its one failed step, check-flow-bad, passed on its build from bf0cd2a ([runs/clean_run_3.1.rst](runs/clean_run_3.1.rst)). The release runs from b9d18a9 on that build passed with the record compared ([runs/release_3.1.rst](runs/release_3.1.rst)).

Closed in release 3.0:

- IRQ_STATUS bit 10 in the RTL, scanned (release 2.1's review R11), with tb/ and model/ equal to the locked bench and model, and the ECO off main. tb/pending, which held the locked row while the release was in work, is gone, since nothing fails under it; the earlier release runs from 9f51d03 were made with it in place and had nothing pending, and the clean run and release runs of 0a15dd6 without it.
- The two-row derivative tse_top_two_row, signed off, in 331.344 x 217.08 um (71,928 um2 against the limit of 73,300 um2, 1.53 to 1), with the same tile, and tse_top signed off again from the folded RTL with its layout unchanged by the derivative's commits.
- Review T1 to T15 of the derivative's plan, with the fixes and covers in [doc/design_review.rst](doc/design_review.rst), and the review of release 2.1 (G1 to G3).
- The clean run of release 3.0: `make signoff THREADS=8` on a fresh clone of 0a15dd6 with an empty build folder ended with exit 0, with SIGNOFF PASS on all three levels, every project check on both tops and the release runs ([runs/clean_run_3.0.rst](runs/clean_run_3.0.rst), [runs/release_3.0.rst](runs/release_3.0.rst)).

Open, each with its reason in the document named:

- Three mutants survive the sign-off's draws, each level above its limit: top 6 (a disabled chain's DAC row clocked through the packet) and top 24 (a tile clock held open after a write), which no port shows and which the clock gate probe of `make bench` catches (bad cases chains_dac_row_ignored and tile_clock_held_open), and tile 95 (a reset of slot_select lost), which no sequence at the top's ports can show ([doc/verification.rst](doc/verification.rst), Mutants).
- The derivative's hresetn to mac_tready and sts_tready path crosses the die, and the last layout stage turns its buffer pairs into inverter pairs to meet it (review T1, [runs/two_row_3.0.rst](runs/two_row_3.0.rst)). In release 3.1's layout it keeps +2.3 ps at the sign-off and +5.9 ps in the flow and flat-timing checks, the least margin of any path of the design.
- No package rule for a bump's distance from the die's edge was available; the derivative keeps each 16 um pad inside the die (review T4). Its strip has three VDD_AO bumps.
- The trunk and spines of both tops are routed at the least width, not at the double width of their rule, and the trunk's slew at the north spine root is about 112 ps at SS (review T5). The sign-off's clock and electrical limits pass.
- A few tile outputs meet always-on buffers before their clamp, and each scan output clamp has one ahead of it, at both tops, so those buffers see a floating input while VDD_TX is off; the UPF check allows buffers there (review T6).
- At FF the derivative's north row runs about 19.5 ps behind its south row, because the south spine's delay buffers do not track the trunk's wire (review T8). Two spare groups fall in the SRAM pairs' logic columns (review T13).
- The glitch figure counts no pulse shorter than a gate's delay, and replays each tile alone with its constraints' output load ([runs/glitch_power.rst](runs/glitch_power.rst)).
- test=drain's check of the tile outputs runs in `make bench` only, and the one cycle by which release 2.0 differs from release 1.1 there shows with some seeds only ([doc/verification.rst](doc/verification.rst), Not covered).
- The reset sweep across a START's crossing, the keystream reset test and the handshake tests are two-state simulations, so they model no metastable sample, and no PMIC that samples a short request metastably ([doc/verification.rst](doc/verification.rst)).
- The pin check states changes by level and kind and does not compare the size of a pin's shape.
- The SRAM has a typical Liberty view only, so every figure that depends on its timing or power is an estimate, and the tops' SS and FF views are marked as estimates in the hand-off.
- OpenROAD's own read_upf refuses the UPF files at their first line. The layout tool's read_upf takes every statement, and the UPF check stands in ([doc/plan.rst](doc/plan.rst), Power intent).
- The bench's time moves with the machine's load. Above the sign-off's 40 s it notes the excess.
- Release 1.0's weaknesses stay in release 1.0 as released: its UPF names the synthesized _07004_, and two of its exceptions are wider than their reasons. Release 2.1's open items on its ECO (13 masks, the two unscanned registers) stay with release 2.1.

## Hand-off

`make handoff` builds the views of the tile and both tops from their final databases into `build/handoff/tse_tile`, `build/handoff/tse_top` and `build/handoff/tse_top_two_row`: GDS, the LEF abstract, Liberty at SS, TT and FF, the netlist plain and with supply pins, the SPEF (the kit has one extraction corner), the SDC of each mode and the UPF, with a MANIFEST of sizes, sha256 checksums and the commit. The two-row top's files carry the design's name, tse_top. None of it is committed. The tile's views are those that both tops were built and signed off with, checked by their hashes. [doc/integration.rst](doc/integration.rst) gives the outlines, pins by edge, supplies and bumps, clocks, resets, power sequence, scan hookup and timing modes as chip integration needs them, and what changes with releases 2.0, 2.1, 3.0 and 3.1.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing its packages. It runs the sign-off command's lock, design, bench, coverage and mutant checks on the tile and on tse_top (the two-row top has the same RTL and bench), the bench with the clock gate probe and its bad inputs, the reset sweep across a START's crossing and the keystream reset test with their bad inputs, the flow at full size for the tile and both tops through their final layouts and views, with the project's floorplan, flow, early sign-off, clock report, pin and bump checks, and the equivalence check, and ends with a line that counts the steps passed and failed.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with the clock gate and tile probes in Verilator and runs its seventeen runs |
| `make check-start-reset`, `make check-keystream-reset` | hresetn at 122 offsets across a START's crossing; a keystream cut by hresetn at five word positions and its rest sent after it |
| `make ci` | the CI steps above |
| `make views-tile views-top views-two-row` | the tile and both tops through routing, ECO, GDS and their views; each stage is redone only when the content of what it reads has changed |
| `make handoff` | the hand-off views of the tile and both tops, with their manifests |
| `make signoff` | the tile and both tops to GDS with the hand-off, the sign-off command on each, every project check and its bad inputs on both tops, the glitch check and the flow's checks |
| `make checks`, `make checks-bad` | the project's own checks on tse_top, or with `TOP_LEVEL=tse_top_two_row` on the derivative: bench with probe, reset sweeps, scan shift, four-state isolation and reset, flat timing, idle power, power breakdown, Vt share and floorplan, equivalence, UPF, pins; and each on its bad inputs, which must fail |
| `make check-glitch` | the tiles' glitch power, from replays of the routed tile with and without its delays, after `make check-power` (with `TOP_LEVEL` as above) |
| `make power-breakdown` | the workload's power by level, unit and kind, after `make check-power` |
| `make clock-report` | DAC row insertion of both tops against its 220 ps budget, and the strip's balance |
| `make exception-report` | the endpoints that each timing exception covers in each mode, on both final tops |
| `make bump-sources-two-row`, `make pin-table-two-row` | the two-row top's bumps for the sign-off (signoff/tse_top_two_row.bumps.toml) and its pin table (flow/pins/tse_top_two_row.tsv), both generated and committed |
| `make pictures` | the layout pictures of the tile and both tops |

Tools that the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, and the synthesis, layout, four-state simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking, power grid, power intent, test structure, the power changes of release 2.0, the spare cells of release 2.1 and the two-row top of release 3.0, and their derivations
- [doc/interface.rst](doc/interface.rst): ports, registers, packet format, power sequence, resets and the order of requests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, what they cover and the mutants
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases, their fixes and the runs that cover them
- [runs/README.rst](runs/README.rst): the table of layout and sign-off runs and a record of each run that decided something
