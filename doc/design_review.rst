Design review
=============

The plan was reviewed against the requirements before any design work, by reading it through concrete cases: ordinary operation, limits and mode changes, and the timing, area and power budgets. A second reading of the plan added the cases S1 to S6. Each row gives the failing case, its severity, the fix now in the specification or the plan, and the test or run that covers it. Runs of the testbench are named by their plusargs (tb/tse_tb.sv). A row whose cover is still open says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The offset crossed only at packet start while coefficients crossed at once, so coefficients loaded after power-up were placed for offset 0 and the first packet at offset 5 had the wrong phase and no delay.
     - high
     - The offset is a tile register written through the same ordered queue as the coefficients. An offset write clears the chain's COEF_VALID.
     - tb +test=offsets (offsets 5, 16 and 47 set after power-up, coefficients loaded, every lane checked against the model)
   * - R2
     - A coefficient write to a gated or resetting tile was lost while the AHB write ended OKAY.
     - high
     - A tile write opens the tile clock at least two cycles ahead and holds it four cycles after. Writes before TILES_READY get ERROR.
     - tb +test=offsets (reload at a new offset after an idle gap, then one isolated chip), the RTL assertion in tse_top that the tile clock enable is high at every write strobe and for four cycles after it, tb +test=sweep (hresetn swept over a queued COEF write), tb +test=ahb (writes before TILES_READY)
   * - R3
     - Insertion to the farthest DAC register (about 240 ps) plus clock to output and port buffer missed the 300 ps DAC budget by about 15 ps, and balancing the DAC row to the tiles added 120 ps more.
     - high
     - Insertion to the farthest DAC register budgeted at 220 ps at SS, the launch path in SLVT, the DAC row kept out of balancing against the tiles.
     - sign-off timing of tse_top in the clean run of release 1.0 (DAC ports met from the clk_tx pin at SS and FF in func, tiles_off and shift, 21.1 ps at SS), make clock-report in that run (insertion 204.9 to 216.2 ps at SS), a trial of the spine at placement in release 1.0, whose script was removed later (run record Top clock trees), make check-flat-timing (every mode)
   * - R4
     - A reset of one domain alone left the other half of each crossing in its old state, so the MAC FIFO replayed stale words and keystream words were sent twice.
     - high
     - Each domain sees the other's reset through a synchronizer and clears its half of every crossing. The packet is aborted, the keystream discarded, and both stream tready outputs are low until both domains are out of reset.
     - tb +test=resets (each reset alone in mid-payload and mid-STS, at its minimum length and in each cycle of a transfer between clocks, then a packet checked against the model)
   * - R5
     - A power-down then power-up within a few nanoseconds saw a stale pwr_tx_good high and opened the clamps on a falling rail.
     - high
     - Four-phase handshake. OFF is reached only with pwr_tx_good seen low, power-up starts only from OFF, a timeout is flagged after 2048 cycles, and the clamps are set at once if pwr_tx_good falls while on.
     - tb +test=power (PMIC model with a bounded response, down-then-up inside the bound, timeout, pwr_tx_good falling while on)
   * - R6
     - A two-stage synchronizer on hresetn held the slave in reset during the first address phase after reset, so a write was lost with OKAY.
     - high
     - hresetn, released synchronously to hclk, is used directly as the hclk domain's synchronous reset. Queued writes wait by wait states until the clk_tx domain is out of reset.
     - tb +test=ahb (a register written and read back in the first cycle after hresetn, a PWR write in the first cycle after tx_resetn)
   * - R7
     - The south band's VDD_AO came from bumps 110 um away over nine M9 straps, about 32 mV (4.6%) against the top's 1.8% share.
     - high
     - VDD_AO gets its own M9 straps across every tile at about 20 um pitch, joined by an M8 strap along the band.
     - sign-off ir of tse_top fed at the bump positions, clean run of release 1.0 (VDD_AO 1.38%, VDD_TX 1.43%, VSS 1.47% against 1.8%)
   * - R8
     - In shift, pwr_tx_req followed the shifted state and could drop VDD_TX, and entering shift from tiles_off opened the clamps onto floating outputs.
     - medium
     - pwr_tx_req is ORed with test_mode after its flop, and test_mode opens the clamps only while the raw pwr_tx_good is high. Scan is entered with the tiles powered.
     - make check-scan (pwr_tx_req stays 1 through a random shift of the final netlists), make check-isolation (four-state passage from tiles_off to shift with pwr_tx_good low and high, no scan_out unknown)
   * - R9
     - The bench could not see the broadcast register, so a port-to-port latency varied by up to three cycles, and the plan defined the latency two ways.
     - medium
     - The sequencer stamps the cycle of the first chip and of the ranging marker (TS_FIRST, TS_RMARKER). Latency is quoted at offset 0, the offset adds exactly off samples and each steering chip three cycles.
     - tb +test=workload (FIGURE latency_cycles against TS_FIRST), tb +test=offsets (offsets 0, 5, 16 and 47)
   * - R10
     - 35,000 cells in 79 x 86 um were already 67%, and scan, hold, clock and tap cells would take the tile to 70 to 76%.
     - medium
     - The tile is sized at the first synthesis from its placed area with scan flops, plus 4% for hold, clock and tap cells, at 68%, and the die derived again.
     - tile placement at full size, read by the floorplan check in CI
   * - R11
     - All 139 signal pins of an SRAM lie on one 42 um edge, so in one row of four only two pin edges could face logic, and the row sat on the trunk's landing.
     - medium
     - Two mirrored pairs (MY, a column of STS buffer logic, R0), one on each side of the centre.
     - floorplan check in CI (orientation, pin edge facing logic, nothing in the halos)
   * - R12
     - A packet started while a chain with a 31-chip delay still sent the previous one, and the new delay dropped or repeated 31 chips.
     - medium
     - A new START is accepted only after the previous packet has drained from every chain (48 chip periods after its last chip).
     - tb +test=packets (back-to-back packets changing delays between 31 and 0, every chain checked)
   * - S1
     - A tx_resetn pulse with the tiles on dropped pwr_tx_req without the power-down sequence, then raised it again and took the old pwr_tx_good high as the answer, and the status still called the lost coefficients valid. In release 3.0 the same held for a tx_resetn before the PMIC had answered: the controller was off a few cycles after the release, and the PMIC's late answer to the withdrawn request was taken as the answer to the next one.
     - high
     - The power controller resets into DOWN with pwr_tx_req low, leaves it only once the PMIC's bound of 2048 cycles has passed since the release and pwr_tx_good is low, and powers up only on a new PWR write. TILES_READY and COEF_VALID are cleared when the tiles go down or are reset, and by either reset.
     - tb +test=power (tx_resetn with the tiles on), +test=handshake (tx_resetn before the PMIC has answered; bad case handshake_reset_unsettled)
   * - S2
     - After tx_resetn the MAC, which is not reset, held word 12 of an aborted packet valid, and the empty FIFO took it as the next packet's header.
     - high
     - Each stream keeps an in-packet flag in hclk that tx_resetn does not clear. After a reset the rest of the packet is discarded up to its tlast.
     - tb +test=resets (tx_resetn in mid-payload with the MAC driver holding its word)
   * - S3
     - A queued start and a power-down could both act when the transmitter became idle, so a packet used its streams while the clamps closed.
     - medium
     - Start and power commands travel through one ordered queue. A power-down waits for the running packet to drain, and a start behind a power-down is refused with REFUSED and uses no stream data.
     - tb +test=power (START queued behind a power-down)
   * - S4
     - A packet could start with part of its keystream and read the previous packet's words again, and a MAC underrun had no defined outcome.
     - high
     - START needs a complete keystream of exactly the packet's length, and the buffer empties as it is used. A MAC underrun sends zero chips to the end of the data, sets MAC_UNDERRUN and discards the packet's words through tlast.
     - tb +test=sts (a second packet with a new keystream), tb +test=streams (underrun, tlast early and missing)
   * - S5
     - The asynchronous assertion of tx_resetn could reach a DAC row's gate-enable flop a cycle before the distant DAC registers, closing their clock before they were cleared.
     - medium
     - The reset synchronizer's output is registered once more on the ungated clk_tx, so assertion is synchronous too, and every root clock gate is held open while its domain is in reset.
     - tb +test=resets (DAC lanes zero after tx_resetn in mid-packet); the path is timed as an ordinary clk_tx path
   * - S6
     - An offset write during a packet changed the live tile offset while the coefficients were still placed for the old one.
     - medium
     - OFFSET and COEF writes get ERROR from an accepted START until the packet has drained, and the START travels through the same queue as the writes.
     - tb +test=packets (OFFSET and COEF writes during a packet refused, waveform unchanged)

Release 1.1
-----------

The chain enables of release 1.1 and their ECO were reviewed in the same way, from the interface specification and the plan's section Chain enables (release 1.1), against the RTL of release 1.0, before the RTL patch took its final form. The cases worked through were a chain disabled amid coefficient writes and enabled again, START with ENABLE at 0x00, power-down queued behind a packet and the rail lost during one, the AHB corner cases of a locked register, the crossing into clk_tx, scan and isolation of the new cells, and the timing of the changed clock-gate enables. The testbench's writer added the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A disabled chain's tile could take chips and keep them: with the rail lost during a packet and PWR written again, RESET and RELEASE clock every tile while chips still pass, and after an hresetn abort a queued OFFSET or COEF write clocks the tile during the drain. The chain's first packet after it is enabled again then carried stale terms.
     - high
     - The broadcast pulse and polarity registers of a chain left out of the packet are held at zero (tse_steer), so its tile only ever takes zero chips.
     - tb +test=chains (both sequences, then the chain checked against the model), bad case chains_steer_not_gated fails it
   * - E2
     - hresetn asserted within about 0.6 ns after a START push returns CHAINS to ones while the START can still leave the queue, so packet_chains may sample a changing value.
     - medium
     - Release 1.1 argued that the crossing reset cancels that START. Release 2.0 removes the cause: the START's queue word carries CHAINS, and packet_chains takes the word's field at start_pop, also in the first cycle of a crossing reset, in which packet_open still rises for a cycle.
     - make check-start-reset (hresetn at quarter clk_tx periods across each START's crossing, four phases, 122 offsets, the enables taken checked at every start_pop), with release 1.1's crossing as its bad input (0xFF taken at 11 offsets)
   * - E3
     - "A flop of its own clock nearby" allowed a gated branch (clock_packet, a DAC row, clock_sts), where CHAINS writes or the capture at start_pop would be lost, and stitching behind a chain's last flop would move its end off the DAC row.
     - medium
     - The new flops take the clock, scan enable and chain position of named flops on the ungated trees (u_ahb_regs.write on hclk, u_cfg_cdc.start_pending on clock_direct), and the ECO stage stops if either drives no scan input directly.
     - ECO stage log, make check-scan on the ECO netlist (every chain flushed), sign-off equivalence and crossings of tse_top_eco
   * - E4
     - The DAC row gates' enables carry the top's worst internal path of release 1.0 (56.2 ps at SS), and the ECO puts a gate on each of them and eight new nets of about 380 um from the north strip.
     - medium
     - One SLVT AND gate for each row, placed ahead of the buffers that serve that gate alone. Repair may only size new cells and buffer the nets they touch, and the ECO stage stops if a start cell changes.
     - sign-off timing of tse_top_eco in the clean run of release 1.1 (37.9 ps at the worst gate enable, 15.5 ps at the DAC ports), ECO stage log (each repair), run record of the ECO
   * - E5
     - Fill cells cover every free site of the start database, so no new cell could be legalized with all start cells locked.
     - medium
     - The ECO stage removes the fill, legalizes the new cells with every other start cell locked, and fills again.
     - ECO stage log (no start cell moved), sign-off frozen check of tse_top_eco
   * - E6
     - The specification said that no tile clock opens in a packet with ENABLE at 0x00 and that a disabled chain's steering line takes no chip, and it left out RESET and RELEASE and writes during an abort drain. It still gave the throughput and latency for every chain, and said that hresetn clears every hclk register.
     - low
     - The specification was reworded for each.
     - tb +test=chains with the gate probe of make bench (its exemptions follow the wording)

Release 2.0
-----------

The term stage of the tile and the chain enables in the START command were worked through in the same way, from the specification and the plan's section Power (release 2.0), against the drafted RTL, by a reviewer who had no part in either. The cases were a coefficient write between packets, an OFFSET write and its lane selects, writes in the drain of an hresetn abort and of a tx_resetn abort followed by a new packet, a tile reset in a packet, a disabled chain's tile clock gated and opened again with chips in the window, START with ENABLE at 0x00 and 0xFF, hresetn in each part of a START's crossing, a refused START, and a queue word of another kind. The DAC ports of all thirteen bench runs were compared cycle by cycle with release 1.1's RTL and were equal, and so were the tile outputs except in P4's case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A START whose start_pop fell in the first cycle of a crossing reset opened packet_open for a cycle while packet_chains, loaded only out of reset, kept the last packet's enables, so the tile clocks and DAC rows of chains that the START left out opened for that cycle. Release 1.1 did the same.
     - medium
     - packet_chains is loaded at every start_pop.
     - make check-start-reset (16 of 122 offsets failed on the draft, none on the fix)
   * - P2
     - The README still listed the 0.6 ns case as open, and the plan did not say why packet_chains is loaded in a crossing reset.
     - low
     - Both reworded.
     - README, plan (Chain enables in the start command)
   * - P3
     - The stage 3 to 4 path, term logic and carry-save tree in one cycle, became the tile's worst path: 42.4 ps at synthesis and, in a draft with one phase select for each window copy driving 336 gates, little margin at placement.
     - medium
     - A phase select for each lane, and the tile's timing judged at placement and after the tree. Stage 3 inside each lane was tried and gave more slack at placement but 2.0 mW more in the workload.
     - tile placement at SS (15.3 ps with ideal clocks), sign-off slack of tse_tile (37.7 ps at SS), run record Term stage
   * - P4
     - Equal ports now depend on the DAC clear in an abort's drain: after an hresetn abort with chain 0 at delay 31, OFFSET and COEF writes during the drain reached the bank with chips in the window, and chain 0's tile output differed from release 1.1 in one cycle, while its DAC lanes were cleared.
     - low
     - An assertion in tse_top: a tile write in an open packet comes only with the DAC clear. None of the bench runs writes a changed coefficient to an enabled chain with chips in its window, and the bench is locked.
     - the assertion in every bench run (held, and a spoiled copy of it fails test=offsets)
   * - P5
     - The power saving was not measured: the sign-off's power counts no glitches, and the term logic now feeds the tree directly.
     - low
     - Measured with the workload's activity on the routed design, and the glitches that zero-delay activity leaves out are named in the run records.
     - make check-power and power-breakdown, run record Term stage
   * - P6
     - The tile's outline shrinks to 74.304 x 77.760 um and the top's to about 668 um wide, which the pin check, the plan and the integration notes must state.
     - low
     - flow/pins/stated_changes.txt states the outline and positions of both levels, and the documents give the new outlines.
     - make check-pins, plan (Floorplan), integration notes
   * - P7
     - The plan gave the draft's 92 flops and fanout of 336, and its pipeline table still showed the terms in stage 3.
     - low
     - The plan gives the RTL's 128 flops and fanout of 84 and the new stage 3.
     - plan (Tile and FIR, Power (release 2.0))


Release 2.1
-----------

The findings F1 to F5 come from the review of release 2.0 after its release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The power targets of release 2.0 stood in the README only: no sign-off goal or project check held them.
     - medium
     - Goals of at most 6.62 mW on tse_tile's and 67.4 mW on tse_top's power_mw, and a bound of 86.5 mW on the workload in check-power.
     - sign-off goals of tse_tile, tse_top and tse_top_eco; make check-power, and check-power-bad with a workload whose toggle counts are ten times over (732.7 mW in the clean run of release 2.1, fails)
   * - F2
     - The saving of release 2.0 was measured with zero-delay activity only, while its term logic feeds the carry-save tree directly.
     - medium
     - make check-glitch replays each routed tile with its extracted delays at TT over the workload's window and reports the glitch power by unit.
     - make check-glitch and check-glitch-bad (run record Glitch power of the tile)
   * - F3
     - The UPF said that an ECO named tile_clamp_open.
     - low
     - The comment says that the top's last layout stage names it.
     - constraints/tse_top.upf
   * - F4
     - Neither level had spare cells, so a change after tape-out could only rewire the logic that is there.
     - medium
     - Spare groups in both levels (plan, Spare cells (release 2.1)).
     - sign-off of tse_tile and tse_top with the spares, the ECO of release 2.1
   * - F5
     - Review row P4 rested on an assertion alone: no run wrote a changed coefficient to an enabled chain with chips in its window.
     - low
     - test=drain writes a new OFFSET and changed coefficients in an abort's drain with chips in the windows and checks the DAC lanes, the tile outputs and the next packet against the model.
     - test=chains+drain in make bench and in the sign-off's bench, bad cases drain_dac_not_cleared and drain_write_lost in make bench-bad

The change (IRQ_STATUS bit 10) and the spare plan were then worked through with concrete cases, before the ECO was made, by a reviewer who had no part in either, on the patched RTL, a directed bench of the reviewer's own in the four-state simulator, the placed spares and the base top's database, with timing at FF and SS on placement parasitics and equivalence proofs of a hand mapping. The ECO was routed and signed off only afterwards.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bench did not yet know bit 10 (IRQ_ENABLE read back 0x7FF, events "none"), and the ECO's make file named a bad-case target and a mapper that did not exist yet.
     - high
     - The patched bench (eco/03_bench.patch) knows 11 bits and adds test=ks_irq and bench-bad-irq, and eco/spare_map.py was delivered.
     - make eco-bench (13 runs and four bad cases), the sign-off's bench of tse_top_eco
   * - R2
     - hresetn in mid-keystream: the buffer takes the words sent after the reset as a new keystream, and its tlast sets KS_COMPLETE and bit 10. The interface specification said that the rest is discarded after either reset.
     - medium
     - The specification now says that the source must drop a stream packet cut by hresetn, as the bench's sources do, and that words sent after it start a new packet. The behaviour predates the change and a metal-only ECO cannot alter it.
     - interface specification (Resets, IRQ_STATUS); no bench run sends the rest of a keystream after hresetn
   * - R3
     - A tlast stored in the few cycles between tx_resetn and the buffer's clear sets bit 10 for a keystream that is then discarded.
     - low
     - The specification says so, and that TX_RESET follows.
     - interface specification (IRQ_STATUS); test=ks_irq checks a keystream cut by tx_resetn and dropped to its tlast
   * - R4
     - An event at the edge of its clearing write, with a clear of another bit and an IRQ_ENABLE write at that edge, reads at the edges of the address and data phase, and overflow, behave as specified.
     - none
     - none
     - test=ks_irq
   * - R5
     - A base net that equals the keystream buffer's store on random patterns need not be it: a mapping that took such a net was refuted by the equivalence checker deep into a sequence.
     - medium
     - The mapper proves every point that its edits reach and feeds each counterexample back, and the edited netlist is proved equal to the patched synthesis.
     - make eco-map (spare_check.py), the sign-off's equiv check of tse_top_eco
   * - R6
     - Hold at FF from ahb_hwdata[10] into the new status flop was 8.8 ps with the raw input tapped, near the flow's 6 ps margin.
     - medium
     - The routed ECO was timed in every mode at SS and FF.
     - make eco-paths (hold through the edits 13.3 ps at FF), the sign-off's slack check of tse_top_eco
   * - R7
     - Rewiring a pin rewrites M1 and V1 too, and some touched nets have M6 and M7 wires in the base.
     - medium
     - The ECO reroutes each touched net whole on M2 to M7, and [frozen] keeps only V7, M8, V8 and M9 with the base layers.
     - the sign-off's frozen check of tse_top_eco
   * - R8
     - The register file's spare flops hang on ungated hclk leaves about 2 ps later than irq_status[9]. The ECO must not touch a clock pin or net, nor use a spare clock gate, nor give an hclk register a flop on the gated packet clock.
     - low
     - The mapper takes only flops of the register's own clock, the ECO edits no clock pin, and [frozen] keeps clock_tree.
     - the sign-off's frozen check (clock_tree) and clocks check of tse_top_eco
   * - R9
     - In a first build the strip's groups hung their flops 125 to 258 um from their leaves, and slews reached 149 ps at SS. The plan was stale.
     - medium
     - A group gets flops only where a leaf buffer lies within 20 um, and the plan was brought up to date.
     - the sign-off's clocks check of tse_top, plan (Spare cells (release 2.1))
   * - R10
     - check-scan failed on the spare flops, and leaving out spares by name would also pass a spare flop that a change puts to use.
     - medium
     - The spare flops in use must be exactly those that the change's mapping names (none in the base).
     - make check-scan at both tops, check-scan-bad with a spare flop put to use (spare_flop_used)
   * - R11
     - The two new registers are not scanned and come up unknown in scan tests, so irq and ahb_hrdata[10] must be masked in scan compares.
     - low
     - Stated in the integration notes. No pattern generation was run.
     - integration notes (Scan)
   * - R12
     - Both new flops clear one hclk edge into hresetn through their D logic.
     - none
     - none
     - test=ks_irq, the reset check
   * - R13
     - The patched synthesis uses AO32, AND2, AO21 and AND5, which have no spares, and the kit has no MUX2.
     - low
     - The mapper maps the cones onto the spare kinds alone. The plan keeps the AO22 from selecting a clock, a reset or test_mode.
     - plan (Spare cells (release 2.1))
   * - R14
     - The top's spares lie in the north strip only, 90 um or more from the DAC rows and clamps.
     - low
     - Accepted: the band and channels have no room that timing can spare.
     - plan (Spare cells (release 2.1))
   * - R15
     - Spare power.
     - none
     - none
     - make power-breakdown (0.244 mW in the tiles, 0.028 mW at the top)
   * - R16
     - The specification did not say that KS_WORDS must still match the packet's length.
     - low
     - Added.
     - interface specification (IRQ_STATUS)
   * - R17
     - Unused spares do not disturb equivalence.
     - none
     - none
     - the sign-off's equiv and rtl checks of tse_tile and tse_top

Release 3.0
-----------

The findings G1 to G3 come from the review of release 2.1 after its release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - check-glitch's bound of 86.5 mW had never been seen to fail, because its bad input spoiled only the delay files.
     - low
     - check-glitch-bad also judges a copy of the power check's log whose workload figure is raised to 85.0 mW, below the power check's own bound and above 86.5 mW with the glitch power.
     - make check-glitch-bad (glitch_workload_raised)
   * - G2
     - Review row R2 of release 2.1 rested on the specification alone: no run sent the rest of a keystream after hresetn.
     - medium
     - A directed test beside the reset sweep cuts a keystream with hresetn at five word positions and sends the rest, as a source that ignores the reset would. The rest is taken as a new keystream, its tlast sets KS_COMPLETE and bit 10 (irq with the enable), nothing from before the reset survives, and sts_tready is low through the reset, as the interface specification gives. Its bad input keeps the cut keystream's words through hresetn.
     - make check-keystream-reset and check-keystream-reset-bad, in make checks, checks-bad and CI
   * - G3
     - The ECO's make file passed ECO_LAYERS := M2-M5, with a comment that the rewiring stays on M2 to M5, to a stage that read neither, while its run record said M2 to M7.
     - low
     - The interrupt is RTL in release 3.0, and the spare-cell ECO, its patches, configuration and make targets left main with it. Release 2.1 builds from its commit.
     - none needed; release 2.1's record stands for its ECO

The plan of the two-row top (plan, Two-row top (release 3.0)) was then read through concrete cases by a reviewer with no part in it, against the first routed layout of the level, its flow logs and a sign-off timing run, with timing queries of the reviewer's own at SS and FF, the project's flow, flat timing, floorplan and UPF checks run on copies, and a static drop solved as the sign-off solves it. The layout existed when the review was made, and its findings were mended in the flow before the release's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - hresetn on the west edge gates mac_tready and sts_tready on the east edge, 331 um apart, within 175 ps. With the repair's buffers and three buffer pairs turned into inverter pairs the path kept 21.4 ps at sign-off, but the flow's timing, which derates the ports' reference clock path, read -14.3 ps, so check-flow and check-flat-timing failed.
     - high
     - The pin plan of the statement of work stands. The last layout stage turns each pair of buffers on the worst path to mac_tready and sts_tready into a pair of inverters (ECO_PORTS, flow/eco.tcl). From release 3.1 the flow and flat-timing checks give the port budgets from the mean clock arrival at each corner, as the sign-off counts them, and time every path with the full derates.
     - sign-off slack (output_setup/func/SS), check-flow and check-flat-timing on the two-row top
   * - T2
     - check-floorplan stopped on the two-row top, because it did not read the settings that the level's config.mk includes, and its pin, row and SRAM rules were tse_top's alone. Every database check judged tse_top alone.
     - high
     - check-floorplan reads included settings and has the two-row top's rules (north row MX, DAC pins of chains 4 to 7 on the north edge, the side pins inside the strip, the outline). Every project check runs on both tops (TOP_LEVEL), with its own pin table.
     - make checks and checks-bad with TOP_LEVEL=tse_top_two_row, check-floorplan, check-floorplan-two-row-bad, check-pins
   * - T3
     - The strip row's east VDD_AO bump stood over a VDD_TX strap, and the bump script fed the VDD_AO strap 14.2 um away, which no ordinary pad reaches.
     - medium
     - Each row's columns start where its nets' M9 straps fall, and scripts/bump_sources.py fails when a pad does not cover a strap of its net. The strip row has three VDD_AO bumps.
     - sign-off ir, make bump-sources-bad
   * - T4
     - The outer bump rows stand 8.54 um inside the die's edges, where the 5:1 top keeps 13.92 um.
     - medium
     - The bump script keeps each pad's centre at least 8 um (half a pad) inside the die. No package rule for the distance was available.
     - make bump-sources-bad (the edge rule); open for the package's own rule
   * - T5
     - The trunk and spines are routed at the least width, not at the double width and spacing of their rule, and the trunk's slew at the north spine root is 111.6 ps at SS. The 5:1 top's spine is the same.
     - medium
     - Open. The sign-off's clock slew limit at register clock pins and its electrical limits pass at both tops.
     - sign-off clocks and electrical
   * - T6
     - Four sample outputs of u_tile2 and u_tile3 meet always-on buffers before their clamp, and one clamp stands 88 um from its tile pin, so those buffers take a floating input while VDD_TX is off. Both tops have one buffer ahead of each scan output clamp.
     - medium
     - Open at both tops. The UPF check allows buffers between a tile output and its clamp.
     - check-upf and check-isolation (outputs held, not the buffers' inputs)
   * - T7
     - The farthest north DAC register saw 212.0 ps against the 220 ps budget, and no target failed above the budget.
     - low
     - make clock-report fails when the routed insertion of either top exceeds 220 ps.
     - make clock-report and clock-report-bad
   * - T8
     - The three LVT buffers that delay the south spine balance the rows at SS, but at FF the north row runs 19.5 ps behind the south.
     - low
     - Stated in the plan. Broadcast to tile keeps 31.2 ps of hold at FF.
     - check-flat-timing on the two-row top
   * - T9
     - The tiles' scan inputs missed hold by 2.3 ps on the base layout, and the last stage closed it with hold buffers (14.0 ps at FF).
     - low
     - Stated in the plan.
     - sign-off slack (hold/func/FF)
   * - T10
     - The broadcast registers of chains 0, 3, 4 and 7 stand between the SRAM pairs, 70 to 130 um from their tiles, not on their tiles' side of the strip, with at least 254.9 ps of setup.
     - low
     - The plan says where placement put them.
     - sign-off slack, check-flow
   * - T11
     - The plan said that the tiles' rows align with the top's M4 tracks. Both rows lie half an M4 pitch off, which is harmless, because the top meets the tile on M5 and M6.
     - low
     - The plan no longer says so.
     - check-flow (supply connection, router DRC), sign-off grid and lvs
   * - T12
     - No pin table or check covered the two-row top's new pin sides.
     - low
     - flow/pins/tse_top_two_row.tsv, written by the generator of the others, and check-pins against it.
     - make check-pins TOP_LEVEL=tse_top_two_row
   * - T13
     - Spare groups 11 and 14 fall in the SRAM pairs' logic columns, where routing is tightest, and have no flops.
     - low
     - Open. The targets are the 5:1 top's, found by query.
     - check-scan's spare table check
   * - T14
     - Chains 32 to 35 hold 1,345, 1,345, 784 and 784 flops, each on one clock and supply.
     - none
     - none
     - check-scan on the two-row top
   * - T15
     - check_flat_timing named the first path that the timer returned, not the worst.
     - low
     - It names the worst path of all groups.
     - check-flat-timing

