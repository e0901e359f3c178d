Augershell-TSE verification
===========================

The top-level testbench drives tse_top at its ports only and checks everything it sees against a reference model written from the interface specification. It runs in Verilator with ``--binary --timing``, instantiates the design once as ``dut`` and uses no DPI, no file output and no reference into the design.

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

The scoreboard counts clk_tx cycles as the design's counter does, from the third edge at which tx_resetn is sampled high. Every DAC row is recorded from START. When DONE is seen, TS_FIRST and TS_RMARKER are read over AHB and every recorded row of every chain is compared with the model at its cycle relative to TS_FIRST, zero outside the packet included. A chain whose coefficients the bench does not know (after a tile power loss without a reload) is checked for zero outside its packet window only. Between packets every row must be zero. From eight clk_tx cycles after a reset is asserted, and eight cycles after pwr_tx_good has fallen, every row must be zero at once. A packet cut short by a reset is checked over its recorded prefix under the one TS_FIRST that matches every row.

The AHB and stream agents change their inputs at a falling edge of hclk and read the outputs 50 ps before the next rising edge. The DAC ports are read at the falling edge of clk_tx. The clock edges sit at exact multiples of the half period, so the mean clk_tx period is exact at any time precision. ``+period_ns`` sets the clk_tx period, and hclk runs at 2.5 ns.

Each reset is applied at its minimum length, 8 hclk cycles for hresetn and 32 clk_tx cycles for tx_resetn. hresetn changes at a falling edge of hclk. tx_resetn is asserted at any time and released at a falling edge of clk_tx. The stream sources share hresetn and drop the rest of a begun packet with it, but hold their word valid through tx_resetn. After either reset the bench counts every stream packet with a word accepted before the reset as lost, and the next packet uses the first one sent after it.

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
     - Four segments with gaps, a second keystream held off until the first is read out and then taken during the packet, a second packet with the new keystream, three segments of 128 pulses, SEGMENTS 5 as 4, START refused for an incomplete keystream and a wrong length, a packet without STS leaving the keystream in place, STS_OVERFLOW at 1030 words with a clearing write in the cycle of the 1025th word (the bit stays set) and a full buffer of 1024 words.
     - S4
     - no keystream word sent twice
   * - test=offsets
     - Offsets 0, 5, 16 and 47 at delays 0 and 31 written after power-up and coefficients after them, every lane checked and the latency measured per chain as 96 + off samples. After an idle gap of 2,000 cycles, a reload at new offsets and a packet with one isolated chip. OFFSET above 47 and COEF with p above 47 or j of FIR_SPAN or more refused. All eight OFFSET registers read back after each load and after the refused values. COEF_VALID counted exactly (287 writes leave it clear).
     - R1, R2, R9
     -
   * - test=packets
     - A locked write and a COEF write directly behind an accepted START, locked, OFFSET, COEF and START writes while BUSY refused with every value unchanged and the waveform checked, back-to-back packets with delays 31, 0, alternating and mixed. A START written first after hresetn waits at the head of the queue for the drain of the cut packet, and of the ten PWR writes behind it the first seven take one wait state and a later one finds the queue full.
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
     - OFF during a packet (pwr_tx_req falls only after the drain), START behind OFF (REFUSED, no stream data used, the same streams used after power-up), down then up one write apart (R5), PWR_TIMEOUT at 2051 cycles up and down, pwr_tx_good lost during a packet (PWR_LOST, DAC zero, OFF). Test mode after that forces pwr_tx_req, and with the rail up and the clamps open the DAC ports stay zero while the tiles hold the lost packet's samples. Then tx_resetn with the tiles on, coefficients written just before a power-down and a COEF write directly behind it (OKAY, dropped, the next PWR write served), and OFF during UP.
     - R5, R8, S1, S3
     - PWR_READY timing after the 16 reset and 8 release cycles
   * - test=resets,seed=2
     - the resets run with other random traffic and reset choices
     - R4
     -

A run takes 1 to 5 s and all twelve take about 30 s in Verilator on the development machine. ``make bench`` builds the bench into build/bench/ and runs every entry, ``make bench-one TEST=NAME`` runs one, and ``make bench-one RUN=test=resets,seed=2`` runs an entry with more plusargs. ``+verbose`` prints the start of every packet and sweep step.

Readings of the specification
-----------------------------

The bench takes these readings where the interface specification leaves room:

- The COEF address 0x8000 + 0x800c + 0x20p + 4j is read as 0x8000 + 0x800 x c + 0x20 x p + 4 x j.
- The START condition on KS_WORDS uses SEGMENTS above 4 as 4.
- A tlast accepted one cycle before the START address phase counts.
- hresetn counts as asserted at the first hclk edge that samples it low, for the eight-cycle bound on the DAC lanes.
- A stream master shares hresetn and starts a new packet after it. After tx_resetn it goes on with the packet it had begun.
- OFFSET, COEF and START writes made while TX_UP is 0 are only checked for their ERROR, whether or not wait states come first.
- The latency of the PWR_TIMEOUT event at the ports is checked between 2051 and 2108 cycles, since the specification gives no bound for its crossing to hclk.
- A START waiting at the head of the command queue counts as one of its eight entries. The bench therefore requires one wait state for the first seven queued writes behind it and more for at least one of the next three.
- TILES_READY still reads 1 in the address phase directly behind a PWR write of 0, so a COEF write there gets OKAY.
- Every DAC lane reads zero outside a packet also in test mode with scan_en at 0.

Not covered
-----------

- Four-state behaviour: isolation with tile outputs unknown, and no control output unknown after reset, need the four-state simulator.
- Scan: shift through every chain and the passage from tiles_off to shift (R8) need gate-level scan runs. The bench only checks that test_mode forces pwr_tx_req high and that the DAC ports stay zero while it opens the clamps with no packet running.
- Keystream words 256 to 1023 are stored but never sent. Word 256 is first used by STS pulse 16,384, about 263 us into the STS at 8 chips a pulse, and a run that reaches it takes about 15 s in Verilator, which the 40-second budget of all runs cannot hold.
- The tile clock enable around every tile write (R2) is internal. It is covered by an assertion in the design, which fails the run. A tile clock held open for longer changes no port, because the tile's chip window is empty between packets and every sample it computes is zero.
- Timing, power and the physical findings (R3, R7, R10, R11) are covered by sign-off and the project's own scripts.
