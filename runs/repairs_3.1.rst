Repairs of release 3.1
======================

Release 3.0 broke four rules at the ports of tse_top, each shown by a two-state RTL simulation with hclk near 400 MHz and clk_tx near 1.4976 GHz, and its flat-timing and flow checks timed the register paths below the ports' reference clock path without the 5% OCV. This record gives each cause, the change, the test that fails on the release 3.0 RTL and passes now, and the new layouts of both tops. The tile's design and layout are unchanged.

PMIC handshake
--------------

The integration notes make the handshake four-phase, but the power controller's UP state went to DOWN on an OFF command, and DOWN went to OFF as soon as the synchronized pwr_tx_good was low, which it still was. A PWR write of 1 followed by one of 0 dropped pwr_tx_req 7 to 11 clk_tx cycles after it rose, and STATUS showed TILES_OFF while the PMIC was still raising the rail. After a tx_resetn during UP the controller rested in OFF a few cycles after the release, so the PMIC's late answer to the withdrawn request raised pwr_tx_good with STATUS at TILES_OFF, and a PWR write of 1 then took that level as its answer.

UP now leaves only with pwr_tx_good high, to RESET or, after an OFF command, to DOWN, and OFF raises the request only with pwr_tx_good low. After tx_resetn, DOWN takes a low pwr_tx_good as the end of the handshake only once 2048 cycles (the PMIC's bound) have passed since the release, counted by the state's dwell counter and held in one new register. PWR_TIMEOUT comes 2051 cycles after the release if pwr_tx_good is still high.

The bench's PMIC model dropped its ramp when the request fell, so it could show neither case. It now finishes every cycle that it begins, and counts an error for a request that falls before its answer (except in tx_resetn) or rises while pwr_tx_good is high. test=handshake fails on the release 3.0 RTL with::

   pmic: pwr_tx_req fell at tick 273, 8 cycles after it rose, before pwr_tx_good rose
   TILES_OFF read 84 cycles after the release of tx_resetn, inside the PMIC's response bound of 2048 cycles

and the bad cases handshake_request_withdrawn and handshake_reset_unsettled restore each half of the old controller. Every test that asserts tx_resetn now requires TILES_OFF no sooner than 2048 cycles after the release, and the four-state isolation check opens its window at 1500 ns in place of 200 ns, once the controller rests in OFF.

COEF_VALID
----------

The register file cleared the chains' coefficient counts on the synchronized TILES_READY level, and COEF_VALID was compared from the counts, so the first STATUS read with TILES_READY at 0 still showed COEF_VALID at 0xFF (0x0000FF08). COEF_VALID is now masked with the level. test=coef_status reads STATUS in every transfer across PWR 0 idle and in a packet, the rail lost idle and in a packet, and tx_resetn; on release 3.0 it fails with ``PWR 0: STATUS 00008208 in the first read with TILES_READY 0`` and in every other kind of fall. Bad case coef_status_unmasked.

A tile write at a rail loss
---------------------------

The configuration crossing issued a held tile write on the power controller's registered tiles_ready, which is still 1 in the cycle in which the synchronized rail falls, while the controller already clears the tile clock enable for the next cycle. The write then reached a tile whose clock had stopped, and the tile clock assertion of tse_top failed. A tile write now goes out only if the controller stays in ON for the next cycle (tiles_writable), and is dropped otherwise, as the specification drops a write that reaches the clk_tx domain outside ON. test=lost_write loses the rail 4 clk_tx cycles and 50 ps after the data phase of the last of an OFFSET and six COEF writes, moved by -600 to 1400 ps over its rounds; on release 3.0 the assertion fails in round 0 on seeds 1 to 5. Bad case lost_write_issued.

With the repair, a write that is dropped in this way may have opened its tile clock in the two cycles before the controller leaves ON, which the bench's clock gate probe reported as a clock without a write. The probe now excuses those two cycles, and its bad case tile_clock_held_open still fails.

Writes in an abort's drain
--------------------------

At the end of a drain the sequencer clears aborting and chain_active at one edge, while packet_open, which keeps the DAC clocks running, follows chain_active a cycle later. A write executed in that cycle had packet_open at 1 and no clear, and the assertion that a tile write in a packet comes with cleared DAC rows failed, with every lane correct, since the windows then hold only the drain's zero chips. The rule is now stated on chain_active. test=drain_write cuts a packet with hresetn and sends an OFFSET and 336 COEF writes to one chain 0 to 5 hclk cycles after the release, in 48 rounds; on release 3.0 the assertion fails in rounds 8 to 14 (seeds 1 to 12 tried, all failed). Bad case drain_write_assertion.

OCV in the flat-timing and flow checks
--------------------------------------

The sign-off counts port budgets from the mean clock arrival, a time that no derate moves. To match it, release 3.0's checks set derates of 1.0 on every cell and net from each clock's port to its port reference register. An instance derate acts on every clock path through the cell, so every register path that parts below one of those cells was timed without OCV on its unshared part. The checks also took the reference pin again after the parasitics, which was not always the pin that the constraints had used.

The checks now record every port delay in the order that the constraints set it, and set them all again, those that name a reference pin from the clock edge plus the mean arrival at the level's registers at the corner, midway between early and late, without the tiles' registers of a flat top, which the sign-off times by their views. Every path is then timed with the full derates. The flow check, which loads both corners, sets the delays for each corner in turn. The new bad input tests/cases/reference_clock_ocv.tcl gives the clock cells on the way to the named registers far more variation than the derates allow; both checks fail it on register paths (flow check on the tile: setup -108.3 ps, hold -80.7 ps at SS).

A first form set only the delays with a reference pin again, which overwrote a later plain delay on the same port; the flow check's bad input sets one such delay, and check-flow-bad failed in the CI of cdfdad2 and in the clean run (run record Clean run of release 3.1) until bf0cd2a replayed every delay in order. Every figure below is the same in both of those forms.

Both forms of the checks on the same layouts of release 3.1, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - release 3.0's form
     - release 3.1's form
   * - check-flow, tse_tile, func, setup SS / hold FF
     - +32.3 / +9.1
     - +28.9 / +9.1
   * - check-flow, tse_top, func, setup SS / hold FF
     - +43.4 / +6.0
     - +38.7 / +6.0
   * - check-flow, tse_top_two_row, func, setup SS / hold FF
     - -23.7 / +8.7
     - +5.9 / +8.7
   * - check-flat-timing, tse_top, setup SS / hold FF
     - +29.4 / +6.0
     - +29.4 / +6.0
   * - check-flat-timing, tse_top_two_row, setup SS / hold FF
     - -11.5 / -1.7
     - +5.9 / +8.7

The two-row top's worst path in both checks and in the sign-off is hresetn on the west edge to sts_tready on the east. The old form failed it because its reference pin was taken after the parasitics and its derates went onto that pin's clock path, not onto the one that the constraints used, and its hold miss at FF (dac_data to scan_out[32]) came from a mean that counted the tiles' registers.

Layouts
-------

The tile was not built again in a new form: its inputs are those of release 3.0, and its final DEF draws the same picture byte for byte. Both tops were built from the repaired RTL by the unchanged flow, at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - tse_top, 3.0
     - tse_top, 3.1
     - two-row, 3.0
     - two-row, 3.1
   * - cells at synthesis
     - 15,525
     - 15,480
     - 15,525
     - 15,480
   * - cell area of the top (um2)
     - 3,385.8
     - 3,142.6
     - 3,207.9
     - 3,279.0
   * - setup at SS, sign-off (ps)
     - +38.8 (a DAC port)
     - +38.0 (a DAC port)
     - +21.4 (hresetn to mac_tready)
     - +2.3 (hresetn to sts_tready)
   * - hold at FF, sign-off (ps)
     - +3.8
     - +3.7
     - +8.8
     - +8.7
   * - DAC row insertion at SS (ps)
     - 202.4 to 210.4
     - 201.1 to 209.9
     - 203.4 to 212.0
     - 203.4 to 213.9
   * - workload standard-cell power at TT (mW)
     - 75.681
     - 75.748
     - 75.736
     - 76.114
   * - SLVT share, top alone
     - 11.3%
     - 13.3%
     - 22.0%
     - 22.1%
   * - scan chains 32 and 33 (flops)
     - 1,345 and 1,345
     - 1,345 and 1,346
     - 1,345 and 1,345
     - 1,345 and 1,346

The release 3.0 figures are those of its clean run, and the release 3.1 figures those of this build, in which both tops and their checks were run before the clean run of release 3.1 (run record Clean run of release 3.1), which gives the same layouts.

The two-row top's hresetn path kept +21.4 ps at the sign-off in release 3.0's layout and keeps +2.3 ps in this one. The sign-off reads +2.3 ps, the flow check +5.9 ps and the flat-timing check +5.9 ps. No attempt was made to win it back, because every check passes.

Sign-off runs before the clean run
----------------------------------

On the working build, before the clean run, each run with an --out or the default folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what it decided
   * - both tops, every check but bench, coverage, mutants, gatesim and record
     - 23 passed; levels failed (no run of the tile had judged its GDS in that build) and goals (no bench figures)
     - the new layouts pass drc, lvs, slack, ir, clocks and electrical (two-row setup +2.3 ps)
   * - tile, record compared
     - 27 passed; record failed on the bench's times (+1,365 ns) and power (5.382 against 5.570 mW)
     - the tile's record must be written again although its layout is unchanged
   * - both tops with --record, before a tile run had passed
     - 28 passed; levels failed, and power left the tiles out (16.81 and 17.14 mW)
     - the tops' record must come from a run in which the tile's sign-off passes first, so the clean run wrote it
   * - tile with --record
     - SIGNOFF PASS, 27 passed
     - the tile signs off on this bench

Not run or not checked
----------------------

- The bench's new tests are two-state, so a PMIC that samples a short request metastably is not modelled.
- The bench does not check that exactly the ninth queued write behind a START waiting at the head is the first to wait (the verification document says so).
