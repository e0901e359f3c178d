Augershell-TSE verification
===========================

The top-level testbench drives tse_top at its ports only and checks everything it sees against a reference model written from the interface specification. It runs in Verilator with ``--binary --timing``, instantiates the design once as ``dut`` and uses no DPI, no file output and no reference into the design. The one exception is the probe of the tile clock gates, which ``make bench`` binds into the testbench and the sign-off leaves out, because the sign-off's bench must not reach inside the design.

Testbench
---------

The bench (module tse_tb) holds the clocks, the resets and these agents:

.. list-table::
   :header-rows: 1

   * - file
     - function
   * - model/tse_model.sv
     - reference model: the chip stream of a packet (preamble, SFD, BPM-BPSK data with its LFSR, STS) and every chain's 16 samples for every cycle relative to TS_FIRST, with the FIR, the offset and saturation
   * - tb/tse_ahb_master.sv
     - AHB-Lite master running transfer lists back to back, with wait states, deselected transfers that stretch hready, and a check of the two-cycle ERROR response
   * - tb/tse_stream_source.sv
     - AXI4-Stream source for the MAC and STS streams, with random stalls, held words and packet bookkeeping
   * - tb/tse_pmic.sv
     - PMIC that follows pwr_tx_req after a set number of cycles, can drop the rail or answer late, and fails when pwr_tx_req rises while pwr_tx_good is still high
   * - tb/tse_dac_scoreboard.sv
     - cycle counter, recording of all eight DAC ports and comparison with the model
   * - tb/tse_tb.sv
     - register shadow, packet, power and reset sequences, and the runs
   * - tb/tse_gate_probe.sv
     - probe of every tile's clock gate enable, bound into tse_tb by ``make bench`` only

The scoreboard counts clk_tx cycles as the design's counter does, from the third edge at which tx_resetn is sampled high. Every DAC row is recorded from START. When DONE is seen, TS_FIRST and TS_RMARKER are read over AHB and every recorded row of every chain is compared with the model at its cycle relative to TS_FIRST, zero outside the packet included. A chain whose coefficients the bench does not know (after a tile power loss without a reload) is checked for zero outside its packet window only. Between packets every row must be zero. From eight clk_tx cycles after a reset is asserted, and eight cycles after pwr_tx_good has fallen, every row must be zero at once. A packet cut short by a reset is checked over its recorded prefix under the one TS_FIRST that matches every row.

The AHB and stream agents change their inputs at a falling edge of hclk and read the outputs 50 ps before the next rising edge. The DAC ports are read at the falling edge of clk_tx. The clock edges sit at exact multiples of the half period, so the mean clk_tx period is exact at any time precision. ``+period_ns`` sets the clk_tx period, and hclk runs at 2.5 ns.

Each reset is applied at its minimum length, 8 hclk cycles for hresetn and 32 clk_tx cycles for tx_resetn. hresetn changes at a falling edge of hclk. tx_resetn is asserted at any time and released at a falling edge of clk_tx. The stream sources share hresetn and drop the rest of a begun packet with it, but hold their word valid through tx_resetn. After either reset the bench counts every stream packet with a word accepted before the reset as lost, and the next packet uses the first one sent after it.

No port shows a tile clock that stays open, but the idle power depends on it. The probe therefore reads each tile's gate enable (tile_clock_enable) from inside the design, together with the writes that reach the tile (tile_cfg_valid), the packet state (packet_open) and the power controller's ON state (tiles_ready). It holds the gates to a bound of five clk_tx cycles, the one that the interface specification gives for a write. In ON, a tile's gate must be open from two cycles before each write reaches the tile until the bound after it, and in every cycle that follows one with a packet open. In every other cycle of ON it must be closed, once the bound has passed since the tile's last write and since the packet closed. The cycles from the assertion of either reset until 16 cycles after its release are not judged, because a reset can drop a write whose clock has already opened, and neither are the two cycles before the tiles leave ON, in which a write that is then dropped may have opened its clock. A probe error counts as a bench error.

The bench checks irq against IRQ_STATUS and IRQ_ENABLE wherever it reads IRQ_STATUS, and it checks the set of events after every packet, reset and power change. A run stops after 25 errors. A watchdog ends every run that outlives its time limit. The last line of a run is BENCH PASS, or BENCH FAIL followed by an $error.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 24

   * - run
     - checks
     - findings
     - further cases
   * - test=workload
     - Two packets back to back of 80 BPM-BPSK symbols at 16 chips a burst and one hop (the densest bursts) on all eight chains, channel-9 pulses on six chains and full-scale taps on two, delays 0 to 31, offset 0. Every sample is checked, both saturation limits must be reached, and the latency measured at the ports against TS_FIRST must be 6 cycles on every chain and packet.
     - R9, R12
     - FIGURE samples_per_cycle, latency_cycles, burst_start_ns, burst_end_ns
   * - test=idle
     - Tiles powered and loaded, one short packet, then 12,000 clk_tx cycles with no packet. The DAC ports stay zero, irq stays low and STATUS stays constant.
     -
     - FIGURE idle_start_ns, idle_end_ns
   * - test=preamble
     - Codes of 31, 91 and 127 chips (CODE_LENGTH 3 as 127) at both PRFs, SFD signs and zero values, SYNC symbols, bursts of 1 to 16 chips (BURST 5 as 16) with 1 to 8 hops. The base-PRF packets of 91 and 127 chips are checked over one and a half symbols and cut by hresetn.
     -
     - ternary code 10, random upper bits in every write
   * - test=sts
     - Four segments with gaps, a second keystream held off until the first is read out and then taken during the packet, a second packet with the new keystream, three segments of 128 pulses, SEGMENTS 5 as 4, START refused for an incomplete keystream and a wrong length, a packet without STS leaving the keystream in place, a keystream of 258 words in two segments whose last 128 pulses take words 256 and 257 from the second SRAM, STS_OVERFLOW at 1030 words with a clearing write in the cycle of the 1025th word (the bit stays set) and a full buffer of 1024 words.
     - S4
     - no keystream word sent twice
   * - test=offsets
     - Offsets 0, 5, 16 and 47 at delays 0 and 31 written after power-up and coefficients after them, every lane checked and the latency measured per chain as 96 + off samples. After an idle gap of 2,000 cycles, a reload at new offsets and a packet with one isolated chip. OFFSET above 47 and COEF with p above 47 or j of FIR_SPAN or more refused. All eight OFFSET registers read back after each load and after the refused values. COEF_VALID counted exactly (287 writes leave it clear).
     - R1, R2, R9
     -
   * - test=packets
     - A locked write and a COEF write directly behind an accepted START, locked, OFFSET, COEF and START writes while BUSY refused with every value unchanged and the waveform checked, back-to-back packets with delays 31, 0, alternating and mixed. A START written first after hresetn waits at the head of the queue for the drain of the cut packet, and of the ten PWR writes behind it the first seven take one wait state and a later one finds the queue full. The bench does not check that exactly the ninth is the first to wait.
     - R12, S6
     - TS_FIRST advancing, DONE at the drain cycle
   * - test=streams
     - 18 MAC words queued with random stalls on both streams and backpressure seen, MAC underrun (zero chips from the missing word on, MAC_UNDERRUN, discard to tlast) with 13 late words, more than the MAC FIFO holds, taken between packets. An underrun while the words of an earlier underrun are still discarded, after which the one discard ends at the earlier packet's tlast and the next packet takes the following MAC packet. Then tlast early and missing (MAC_LENGTH), START in the cycle of the keystream's tlast (ERROR) and one cycle after it (OKAY).
     - S4
     -
   * - test=ahb
     - Reset values, field masks, bad addresses, narrow and wide sizes, misaligned addresses, RO writes, WO reads, IDLE, BUSY and deselected transfers, another slave's wait states, START with GO at 0, START refused with the tiles off, while BUSY, with no keystream and with a wrong length, wait states during 2,304 queued writes, W1C and IRQ_ENABLE, a write and read back in the first cycle after hresetn, START refused during tx_resetn and a PWR write in the first cycle after it, held by wait states until TX_UP.
     - R6
     -
   * - test=resets
     - hresetn in mid-payload and mid-STS (registers cleared, tiles and coefficients kept), tx_resetn in mid-STS and in mid-payload with the MAC source holding the aborted packet's word (registers kept, power controller to OFF, streams lost), then three rounds of random traffic cut by hresetn, tx_resetn or both at minimum length, each followed by a packet checked against the model. mac_tready and sts_tready are checked low during every reset.
     - R4, R6, S2, S5
     - DAC zero within 8 cycles of the reset
   * - test=sweep
     - tx_resetn swept over 20 successive clk_tx phases of a queued COEF or OFFSET write from its address phase on and hresetn over 8 hclk phases, each followed by an exact COEF_VALID count, then each reset swept over a MAC and keystream word and over a START with its keystream prefetch, each followed by a packet.
     - R4
     -
   * - test=power
     - OFF during a packet (pwr_tx_req falls only after the drain), START behind OFF (REFUSED, no stream data used, the same streams used after power-up), down then up one write apart (R5), PWR_TIMEOUT at 2051 cycles up and down, pwr_tx_good lost during a packet (PWR_LOST, DAC zero, OFF). Test mode after that forces pwr_tx_req, and with the rail up and the clamps open the DAC ports stay zero while the tiles hold the lost packet's samples. Then tx_resetn with the tiles on, coefficients written just before a power-down and a COEF write directly behind it (OKAY, dropped, the next PWR write served), and OFF during UP (pwr_tx_req high until pwr_tx_good rises, TILES_OFF once it has fallen). After every tx_resetn the bench requires TILES_OFF no sooner than 2048 cycles after the release.
     - R5, R8, S1, S3
     - PWR_READY timing after the 16 reset and 8 release cycles
   * - test=resets,seed=2
     - the resets run with other random traffic and reset choices
     - R4
     -
   * - test=drain
     - From release 2.1, in the entry test=chains+drain. hresetn cuts a packet with every chain enabled and chains 0 and 1 at delay 31, and the first writes after the reset reach the tiles while chips are still in their windows: a new OFFSET0 with three coefficients and four changed coefficients of chain 1. The DAC lanes must stay zero through the drain, COEF_VALID and the OFFSET read-back must follow the writes, and the next packet must match the model with the new coefficients, chain 1's changes showing in it. In ``make bench`` the tile probe (tb/tse_tile_probe.sv) also compares all eight tile outputs in every cycle with a model of the tile at its ports, which places each write at the tile's offset and lets the terms see it one cycle after the chip window.
     - F5, P4
     - bad cases drain_dac_not_cleared and drain_write_lost
   * - test=ks_irq
     - In the entry test=ahb+ks_irq (release 2.1's patched bench; the bench of release 3.0). IRQ_STATUS bit 10 and STATUS.KS_COMPLETE read with the address phase at the tlast's edge and at the edge before, irq low in the tlast's cycle and high in the next, irq with only bit 10 enabled and low with every other enable or none, W1C of the other bits and of bit 10, a clearing write at the tlast's edge (the bit stays) and an edge later (it clears), no bit for an overflowing keystream or for a keystream cut by tx_resetn and dropped to its tlast, tx_resetn keeping both bits and hresetn clearing both, each followed by an access in the first cycle after the reset, and bits 31:11 reading zero. The other runs accept KS_COMPLETE only after a tlast taken since the last event check.
     - R1, R3, R4, R12
     - bad cases ks_irq_never_set, ks_irq_clear_wins, ks_irq_enable_ignored and ks_irq_kept_by_hresetn in make bench-bad
   * - test=chains
     - From release 1.1 (see Chain enables). CHAINS reset value and field, writes refused directly behind START and while BUSY, each chain out alone, chains 0, 2, 5 and 7 out, every chain out with both streams used, chain 2 reloaded while out. Chain 0 out in a packet cut by hresetn and in a packet in which the rail is lost and restored, then back in. CHAINS after hresetn (0xFF) and tx_resetn (kept).
     - E1, E6
     - random upper bits in every CHAINS write
   * - test=handshake
     - From release 3.1, with a four-phase PMIC model that finishes every cycle that it begins and counts an error when pwr_tx_req falls before pwr_tx_good has risen (but during tx_resetn) or rises while pwr_tx_good is high. PWR 0 written 0 to 7 hclk cycles after PWR 1 with the PMIC answering in 150 to 450 cycles: pwr_tx_req stays high until pwr_tx_good rises, and TILES_OFF and PWR_OFF come only once it has fallen. tx_resetn of 32 to 48 cycles, 20 to 120 cycles into a power-up that the PMIC answers in 500 to 700 cycles, with and without PWR 1 written after the release: TILES_OFF no sooner than 2048 cycles after the release, and pwr_tx_req rising again only with pwr_tx_good low. tx_resetn with a PMIC that takes the rail down after its bound (PWR_TIMEOUT 2051 cycles after the release).
     - S1
     - bad cases handshake_request_withdrawn and handshake_reset_unsettled
   * - test=coef_status
     - From release 3.1. STATUS read in every transfer, back to back, across every kind of fall of TILES_READY with every chain loaded: PWR 0 with the tiles idle and during a packet, the rail lost idle and during a packet, and tx_resetn. COEF_VALID must read 0 in the first read that shows TILES_READY at 0.
     -
     - bad case coef_status_unmasked
   * - test=lost_write
     - From release 3.1. The rail is lost 4 clk_tx cycles and 50 ps after the data phase of the last of an OFFSET and six COEF writes to one chain, moved by -600 to 1400 ps from round to round. No assertion may fail, PWR_LOST and PWR_OFF follow, and each round ends with a power-up, a reload of the chain and a packet checked in every sample.
     -
     - bad case lost_write_issued
   * - test=drain_write
     - From release 3.1. hresetn for 8 hclk cycles cuts a packet, and 0 to 5 hclk cycles after its release an OFFSET and 336 COEF writes to one chain follow back to back, in 48 rounds (12 in the sign-off's run). Every write is accepted, the DAC lanes stay zero through the drain, no assertion fails, and the next packet is exact.
     -
     - bad case drain_write_assertion

A run takes 1 to 5 s in Verilator, except test=sts, whose keystream of 258 words alone takes about 13 s. The sign-off's bench checks measured 28.1 s for all twelve at the top and 25.6 s at the tile in the clean run of release 1.0, against the 40 s that the sign-off budgets for the runs together. An earlier run of the top's bench check with ``-j 4`` measured 45 s, which the sign-off reported as a note. Every run, with the probe, also passes in the four-state simulator. ``make bench`` builds the bench with the probe into build/bench/ and runs every entry, ``make bench-one TEST=NAME`` runs one, and ``make bench-one RUN=test=resets,seed=2`` runs an entry with more plusargs. ``+verbose`` prints the start of every packet and sweep step.

Chain enables
-------------

The bench of release 1.1 is that of release 1.0 with the chain enables added, and from release 2.0 it is the bench of main and is locked. The reference model gives zero in every cycle for a chain left out of the packet, and the bench keeps the enables written before each START with the packet. The scoreboard therefore compares such a chain with zero over the whole packet, even where its coefficients are unknown after a lost rail. Every check after hresetn reads CHAINS as 0xFF, and every check after tx_resetn reads it unchanged.

The probe takes the enables of each packet as packet_open rises. Through a packet that leaves a chain out, the chain's tile clock gate must stay closed except around its writes, and its DAC row gate (the enable of u_dac_gate) must be closed in every cycle. The tile gates are judged in ON only, as before, so RESET and RELEASE, which run every tile clock, are exempt. The DAC row gates are judged in every cycle of the packet.

Two cases of test=chains clock the tile of a chain that is out while chips pass its tap, which the interface specification (Chain enables) allows. Both run with CHAINS at 0xFE and a SYNC at the high PRF whose code chips are all pulses, so that every fourth chip is a pulse.

- hresetn cuts the packet in its SYNC with DELAY0 at 31. The first transfers after it are OFFSET0 and three coefficients of chain 0, which reach the tile about 15 chip periods into the abort drain while chain 0's tap still passes the packet's chips. The other coefficients follow once the drain is over, because a tile clocked to its end would be flushed by the drain's zero chips. CHAINS must then read 0xFF, with TILES_READY at 1 and BUSY at 0.
- The rail is lost during the packet, and PWR is written to 1 once the controller is OFF. The PMIC answers at a time chosen so that a pulse reaches chain 0's tile in the middle of RELEASE, and the packet must still be running when PWR_READY is seen. Chain 0 must stay zero through the packet. After DONE, chain 0 is reloaded and CHAINS is written to 0xFF.

In the next packet of each case, chain 0 must match the model in every cycle, zero before its first chip included, with a latency of 96 samples plus its offset.

Three bad cases in tests/cases are sed edits of the RTL, which ``make bench-bad`` applies to a copy of the RTL, builds with the probe and runs test=chains on, requiring each to fail with its message:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - bad case
     - change
     - result
   * - chains_ignored
     - packet_chains takes ones at every START
     - fails on the probe (``dac row 0 clock gate: open in cycle 20699 in a packet that leaves the chain out``, then tile 0) and on the samples (``chains, chain 0 out: dac0 has 1411 mismatching cycles with the chain left out of the packet``), and stops at 25 errors
   * - chains_dac_row_ignored
     - the DAC row gates follow dac_clock_enable alone, as in release 1.0
     - fails on the probe only, with ``dac row 0 clock gate: open in cycle 20699 in a packet that leaves the chain out`` and the same for each chain left out (24 errors). The ports do not change, because the tile of a chain that is out holds only zero chips, and the bench without the probe passes.
   * - chains_steer_not_gated
     - the broadcast registers of a chain that is out follow the chips
     - fails on chain 0 in the packet after each case above, with ``chains, chain 0 back in after the abort: dac0 has 13 mismatching cycles`` and ``chains, chain 0 back in after the restored rail: dac0 has 18 mismatching cycles``, nonzero from TS_FIRST+3. Seeds 1 to 4 fail in both places.

The sign-off's configuration of the top (designs/tse_top.json) has twelve runs, the most that it takes. From release 1.1 it drops test=resets,seed=2 and adds test=chains, while ``make bench`` runs test=resets,seed=2 as well. From release 2.1 an entry can name several tests joined by +, each starting from a fresh reset of both domains, so test=drain shares the entry test=chains+drain and test=ks_irq the entry test=ahb+ks_irq. From release 3.1 test=handshake, test=coef_status and test=lost_write share the entry of test=power, and test=drain_write, with 12 rounds, that of test=chains+drain, while ``make bench`` runs them as entries of their own, seventeen in all.

Reset across a START's crossing
-------------------------------

``make check-start-reset`` builds tests/start_reset_tb.sv with the RTL in Verilator. It powers the tiles, writes every chain's offset and coefficients, and then repeats one sequence: CHAINS written to 0x0F, START, and hresetn asserted at an offset from the end of the START's data phase. The offsets step by a quarter of a clk_tx period from that point to four cycles past the START's start_pop, for four phases of the START against clk_tx, 122 in all, so every cycle of the START's crossing gets a reset at several phases of each clock. At every clk_tx edge after a start_pop, packet_chains must equal the CHAINS value written before that START, the DAC ports of the chains left out must stay zero, and every lane must be zero from eight cycles after hresetn. After each reset CHAINS must read 0xFF, and a new START with CHAINS at 0xF0 must end with DONE and samples on exactly chains 4 to 7. A time-out, a missing start_pop or a refused START fails the run. It takes about 10 s of simulation.

``make check-start-reset-bad`` runs it on the RTL with release 1.1's configuration crossing, made by sed edits in tests/cases/start_reset_live_chains, in which packet_chains reads the live CHAINS register at start_pop. That fails at 11 offsets, each with 0xFF taken in place of 0x0F, where hresetn came 1.0 to 3.5 cycles after the START. Both run in CI and in ``make signoff``. The simulation is two-state and runs one ratio of the clocks, so a metastable sample is not modelled, and the 0xFF window is reached in one of the four phases.

Keystream cut by hresetn
------------------------

``make check-keystream-reset`` builds tests/keystream_reset_tb.sv with the RTL in Verilator. After both resets it powers the tiles and loads and uses a one-word keystream, so that IRQ_STATUS reads 0x401 (DONE and KS_COMPLETE) with irq high. Each case then sends a keystream of six words, asserts hresetn for eight hclk cycles after word 1, 2, 3 or 5, with the next word held valid through the reset or with the source idle, and sends the rest of the keystream after the release, tlast included, as a source that ignores the reset would. The run checks that sts_tready is low in every cycle of hresetn; that between the reset and the tlast IRQ_STATUS, IRQ_ENABLE and irq read 0 and KS_WORDS counts only the words sent after the reset; that the tlast sets IRQ_STATUS to exactly 0x400 and, with IRQ_ENABLE bit 10 written, irq in the next cycle, with STATUS.KS_COMPLETE at 1 and KS_WORDS equal to the words sent after the reset; that the buffer's rows hold those words; that a W1C clears bit 10 and irq and leaves KS_COMPLETE; and that a START for six words is refused while a START for the words after the reset runs a packet that takes exactly them. That is the outcome that the interface specification gives (Resets, IRQ_STATUS): the rest is a new keystream. It takes under a second of simulation.

``make check-keystream-reset-bad`` runs it on the RTL with a sed edit (tests/cases/keystream_reset_kept.sed) that clears the buffer's word count and KS_COMPLETE with the clk_tx side's reset only, so that hresetn keeps a cut keystream's words. Every case then fails on KS_WORDS (13 or 14 where 2 to 4 are expected). Both run in CI and in ``make signoff``. The run is two-state with one seed, every reset starts at an hclk falling edge, and the keystreams stay within the first SRAM. Inside the buffer, a word held valid through hresetn counts as taken while the synchronous resets clear the count, so only those resets keep it out; the bad case shows what a weaker reset of the count would let through.

Readings of the specification
-----------------------------

The bench takes these readings where the interface specification leaves room:

- The START condition on KS_WORDS uses SEGMENTS above 4 as 4.
- A tlast accepted one cycle before the START address phase counts.
- hresetn counts as asserted at the first hclk edge that samples it low, for the eight-cycle bound on the DAC lanes.
- A stream master shares hresetn and starts a new packet after it. After tx_resetn it goes on with the packet it had begun.
- OFFSET, COEF and START writes made while TX_UP is 0 are only checked for their ERROR, whether or not wait states come first.
- TILES_READY still reads 1 in the address phase directly behind a PWR write of 0, so a COEF write there gets OKAY.
- Every DAC lane reads zero outside a packet also in test mode with scan_en at 0.

Not covered
-----------

- No test checks to the cycle the specification's bound on the crossing of clk_tx events to IRQ_STATUS (2 clk_tx cycles plus 5 hclk cycles). The latency of PWR_TIMEOUT at the ports is checked between 2051 and 2108 cycles, a window that takes in the bench's polling of irq.
- Four-state behaviour: isolation with tile outputs unknown, and no control output unknown after reset, need the four-state simulator.
- Scan: shift through every chain and the passage from tiles_off to shift (R8) need gate-level scan runs. The bench only checks that test_mode forces pwr_tx_req high and that the DAC ports stay zero while it opens the clamps with no packet running.
- Keystream words 258 to 1023 are stored but never sent, so rows 2 to 255 of the second keystream SRAM and all of the third and fourth are read by no run. Word 512 is first used by STS pulse 32,768, about 525 us into the STS at 8 chips a pulse, and would add about 26 s to the runs.
- The tile clock enable (R2) is internal. Assertions in the design cover it around every tile write, and the probe also covers its closing. A tile clock held open for longer changes no port, because the tile's chip window is empty between packets and every sample it computes is zero. The sign-off draws its mutants in RTL without assertions and runs the bench without the probe, so its mutant check cannot see such a clock (see Mutants).
- Timing, power and the physical findings (R3, R7, R10, R11) are covered by sign-off and the project's own scripts.
- hresetn asserted within about 0.6 ns after a START push (case E2 of the design review, section Release 1.1) is outside the bench, which changes hresetn only at a falling edge of hclk. ``make check-start-reset`` covers it (see above).
- test=drain (from release 2.1) writes changed coefficients to enabled chains with chips in their windows, in an abort's drain. The assertion in tse_top that such a write comes only with the DAC clear watches dac_clear_all and not each clamp's own clear, so it cannot see a clamp that misses the clear; only the bench's check of the DAC lanes does (bad case drain_dac_not_cleared). The tile outputs are compared with the tile model in ``make bench`` only, since the sign-off's bench may not reach inside the design. The one cycle by which a write reaches the terms later than in release 1.1 shows at a tile output only with some seeds (6 of seeds 1 to 8, seed 1 among them).
- The two registers of IRQ_STATUS bit 10 and IRQ_ENABLE bit 10 in release 2.1's ECO top are spare flops outside the scan chains, so no scan pattern tests them. From release 3.0 they are RTL registers in the hclk chains.
- No run sends the rest of a keystream after hresetn, which the interface specification now leaves to the source (case R2 of the design review).

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and a mutant counts as caught when a run fails or hangs on it. The figures below come from the sign-off's mutants check in the clean run of release 1.0 (``make signoff`` from a clean checkout, recorded in the run record of that name). Release 2.0's are given further down.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivor
   * - tse_top
     - 29 of 30
     - 20 of 20
     - 24
   * - tse_tile
     - 30 of 30, with 2 more proved equivalent and replaced
     - 19 of 20
     - 95

The numbers are those of the sign-off's draw. Three mutants survived before the long keystream and the probe were added:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - now
   * - top 13
     - write enable of the second keystream SRAM stuck at 0
     - caught by test=sts, whose last 128 STS pulses take keystream words 256 and 257 from that SRAM
   * - top 24
     - bit 2 of tile_hold ignored where it counts down, so that tile 5's clock stays open after its first write
     - survives in the sign-off, caught by the probe of ``make bench``
   * - tile 95
     - reset of slot_select lost for lanes 12 to 15
     - survives, equivalent at the top's ports

Mutant 24 changes no port. Only the probe sees it, and the sign-off's bench may not contain the probe. The bench with the probe was built in Verilator on a copy of the RTL with the mutant and run as the sign-off runs its mutants (random initial values, assertions off). Every one of the twelve runs failed with ``tile 5 clock gate: open in cycle 15501 more than 5 cycles after its last write or packet`` or the same at another cycle, and test=idle failed the same way in the four-state simulator.

Release 1.1's ECO top had a draw of its own on the patched RTL, which caught 28 of 30 mutants over all modules and 20 of 20 in control logic. Release 2.0 draws on its own RTL at both levels. In its clean run the tile caught 30 of 30 and 19 of 20, with 95 surviving as before, and the top 28 of 30 and 20 of 20, with two survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - now
   * - top 6 (release 2.0)
     - packet_open stuck at 0 in the DAC row enable's term NOT packet_open, so that a disabled chain's DAC row is clocked through the packet (release 1.1's ECO top 5)
     - survives in the sign-off, caught by the probe of ``make bench`` (bad case chains_dac_row_ignored, the same change)
   * - top 24 (release 2.0)
     - bit 2 of tile_hold ignored where it is tested for zero, so that a tile clock stays open after a write
     - survives in the sign-off, caught by the probe of ``make bench`` (bad case tile_clock_held_open)

Release 2.1 draws on release 2.0's RTL at both levels and on the patched RTL at the ECO top. In its clean run the tile caught 30 of 30 and 19 of 20 with 95 surviving, and the top and the ECO top each 28 of 30 and 20 of 20 with 6 and 24 surviving, the same mutants as above. The patched bench's test=ks_irq has four bad cases of its own (``make bench-bad-irq`` in the patched copy). Release 3.0 draws on its RTL, with bit 10 in it, at the tile and at tse_top; the two-row top has the same RTL and bench, and its sign-off draws again. test=ks_irq's bad cases are part of ``make bench-bad``.

Mutant 6 changes no port either. A disabled chain's tile takes only zero chips and is not clocked through the packet, so its outputs are zero, and a DAC row that is clocked only loads that zero again. The fault costs power alone, which the probe sees as the row's clock gate opening in a packet that leaves the chain out.

``make bench-bad`` keeps this case: it applies the mutant from tests/cases to a copy of the RTL, builds the bench with the probe and requires test=idle to fail on the probe's message. It runs in ``make checks-bad`` and in CI.

Mutant 95 lets slot_select of one group of lanes go on shifting in chip_valid through the tile reset. slot_select holds the last three values of chip_valid and selects coefficients only for chips in the tile's window, which the reset clears. A difference at the samples therefore needs a chip_valid taken in reset followed, within two tile clock edges, by a pulse taken after it. The tile reset is released only as the power controller enters RELEASE, with every tile clock running, and chip_valid then either comes every third cycle or stands still with the packet clock stopped, when no chip carries a pulse. No sequence at the top's ports can show the mutant, while the sign-off judges it at the tile's own ports, where chip_valid is free. As a check of this reading, a run on a copy of the RTL with the mutant lost the rail during a long packet and restored it while the packet still ran, once as is and once with scan_en toggled at random while the tiles were in reset. Its DAC ports matched those of the RTL in every cycle (65,963 and 65,669 nonzero rows), although slot_select differed during the reset.
