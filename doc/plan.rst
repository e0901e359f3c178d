Augershell-TSE plan
===================

Augershell-TSE is the transmit symbol engine of an eight-chain UWB direct-RF transmitter on ASAP7. It builds one packet at a time as ternary chips at 499.2 Mchip/s, delays the chip stream separately for each chain by whole chips, and shapes every chain's chips into 16 samples of 14 bits per clk_tx cycle for that chain's 23.96 GS/s DAC. The always-on top (tse_top) holds the packet logic and the keystream SRAMs. Eight copies of one hardened tile (tse_tile) hold the FIR filters on a supply that the PMIC switches off between ranging sessions. The sign-off corner is SS, 0.63 V, 100 C, with FF for hold. The ports and registers are specified in the interface specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - supply
     - layers
   * - top
     - tse_top
     - 1
     - VDD_AO, VSS
     - signals M1 to M7, supplies M8 and M9
   * - tile
     - tse_tile
     - u_tile0 to u_tile7, chain order west to east
     - VDD_TX, VSS
     - M1 to M6, supply pins on M6
   * - SRAM
     - fakeram_256x64 in tse_sram_256x64
     - u_sts_ram0 to u_sts_ram3, in the top
     - VDD_AO, VSS
     - macro

The tile is one hardened block placed eight times with no parameter override. Its size is set by FIR_SPAN in tse_pkg (the FIR span in chips, accepted range 4 to 7). fakeram_256x64 has a typical Liberty view only, so every figure that depends on its timing or power is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup uncertainty
     - hold uncertainty
   * - clk_tx
     - clk_tx, south edge centre
     - 667.735 ps (1.4976 GHz)
     - 20.03 ps
     - 8 ps
   * - hclk
     - hclk, north edge
     - 2.5 ns (400 MHz)
     - 75 ps
     - 8 ps
   * - shift
     - clk_tx and hclk in mode shift
     - 10 ns (100 MHz)
     - 300 ps
     - 8 ps

The setup uncertainty is 3% of each period. clk_tx and hclk are asynchronous. The chip rate is an enable that is high in every third clk_tx cycle, so there is no divided clock. Every crossing uses a two-flop synchronizer (tse_sync), a Gray-coded asynchronous FIFO (tse_async_fifo) or held data qualified by a synchronized toggle or FIFO word, and is bounded by set_max_delay -ignore_clock_latency with set_false_path -hold.

hresetn is released synchronously to hclk and is used directly as the hclk domain's synchronous reset, because a synchronizer would make the slave miss the first address phase after reset. tx_resetn is asserted asynchronously and released through tse_reset_sync, whose output is registered once more on the ungated clk_tx so that the domain reset asserts synchronously at every register. All other flops use a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. The tiles are reset by tile_rst_n from the power controller.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - clk_tx, hclk
     - scan_en 0, test_mode 0
   * - tiles_off
     - clk_tx, hclk
     - scan_en 0, test_mode 0, clamps set
   * - shift
     - both clock ports at 10 ns
     - test_mode 1

The tile has modes func and shift.

Shift mode covers the whole scan test on the shift clock. scan_en is left free with a 3 ns budget on both clocks, so the shift cycles (scan_en 1), the capture cycle (scan_en 0, every functional path with the reset synchronizers bypassed and the clamps opened by test_mode) and the scan enable from its port to every SE pin are all timed in this one mode. The DAC lanes keep their 300 ps from the clk_tx pin in every mode, and the AHB-Lite and stream ports their 1.25 ns and 1.0 ns.

Some paths are left untimed on purpose:

- Capture is not timed at speed, because the scan test captures on the 10 ns shift clock and the design has no at-speed test.
- scan_en is not timed in func and tiles_off, where it is held at 0. The layout flow times every clock at its operating period and takes only the hold bound of scan_en, since the tiles' SE networks take about 990 ps at SS and need not meet 667 ps.
- Hold is not checked between clk_tx and hclk, or on pwr_tx_good, tx_resetn and pwr_tx_req, which are asynchronous and bounded by set_max_delay.
- test_mode is never timed. It is a static pin, set before the scan test and held throughout.

Timing exceptions
~~~~~~~~~~~~~~~~~

The top's path exceptions are listed below with the endpoints that each one covers on the final top of release 1.0 at SS. An endpoint is counted when a path selected by the exception's -from, -through and -to ends there, and a set_max_delay covers the same endpoints as the set_false_path -hold on the same points. No exception covers a path between two registers of one clock, because each one runs from one clock to the other, starts at an asynchronous input or ends at pwr_tx_req. The tile has no path exception.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoints
     - reason
   * - set_max_delay -ignore_clock_latency 667.735 ps from clk_tx to hclk, set_false_path -hold on the same paths
     - func, tiles_off
     - 87
     - first stages of the synchronizers into hclk (23), timestamps held for an event toggle (64)
   * - the same from hclk to clk_tx
     - func, tiles_off
     - 457
     - first stages of the synchronizers into clk_tx (12), packet configuration taken at START (382), command and stream FIFO words read after the synchronized write pointer (63)
   * - set_max_delay -ignore_clock_latency 1917.735 ps from hresetn to clk_tx
     - func, tiles_off
     - 1
     - the clk_tx synchronizer of hresetn, after the 1.25 ns AHB-Lite budget
   * - set_max_delay 667.735 ps from pwr_tx_good and tx_resetn, set_false_path -hold on the same paths
     - func, tiles_off
     - 2,544 in func, 752 in tiles_off, 3 from release 1.1
     - u_power_ctrl.u_good_sync and both stages of u_tx_reset_sync. The other endpoints are reached only through the redundant third term of the test-mode bypass that synthesis built after u_tx_reset_sync, which test_mode at 0 holds off.
   * - set_max_delay -ignore_clock_latency 667.735 ps to pwr_tx_req, set_false_path -hold on the same paths
     - func, tiles_off
     - 1
     - the PMIC samples pwr_tx_req asynchronously
   * - set_max_delay -ignore_clock_latency 10 ns between clk_tx and hclk both ways, set_false_path -hold on the same paths
     - shift
     - 1,649 into hclk and 3,164 into clk_tx, 87 and 457 from release 1.1
     - the functional crossings above, at the shift period. The other 4,269 are scan enable pins that scan_en reaches through its budget on the other clock.
   * - set_max_delay 10 ns from pwr_tx_good and tx_resetn, set_false_path -hold on the same paths
     - shift
     - 2,576
     - test_mode bypasses the reset synchronizer and opens the clamps on the raw pwr_tx_good, so both reach every clk_tx register and the tiles' scan outputs directly. The tester holds them steady around every capture edge.

Two exceptions of release 1.0 are wider than their reasons, and the constraints of release 1.1 and later narrow them. The bound from pwr_tx_good and tx_resetn in func and tiles_off ends at the three synchronizer stages, so tx_resetn's paths through the bypass's redundant term are no longer timed in those modes. They are false while test_mode is 0, and shift mode bounds them. The crossings in shift start at the registers of each clock and at hresetn rather than at the clock, so scan_en is timed on both of its budgets into the scan enables of both clocks. Neither change moves the worst slack of any mode.

The sign-off's exception count of 21 is these 15 constraint lines and its 6 lines of case analysis. Its excepted endpoints (23,698 in release 1.0) are the sum of each exception's endpoints in each mode, so an endpoint counts once for every exception and mode that covers it. Path exceptions cover 2,691 of the 10,916 timed endpoints in func, 899 of 9,161 in tiles_off and 6,991 of 15,182 in shift. In release 1.1 they cover 548 in func and in tiles_off and 2,722 in shift.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - tse_ahb_regs
     - hclk
     - AHB-Lite slave, registers, response rules, interrupt
   * - tse_cfg_cdc
     - both
     - ordered command queue (PWR, OFFSET, COEF, START) into clk_tx and its executor, configuration capture at start, cycle counter and chip strobe, events and timestamps back to hclk
   * - tse_mac_fifo
     - both
     - MAC stream into clk_tx through an asynchronous FIFO, in-packet discard after a reset
   * - tse_sts_buffer
     - hclk
     - keystream into the four SRAMs, prefetch into an asynchronous FIFO to clk_tx
   * - tse_sequencer
     - clk_tx
     - packet framing, chip stream, drain, timestamps, MAC underrun and length handling
   * - tse_preamble
     - clk_tx
     - ternary code of length 31, 91 or 127 spread to the PRF, SFD symbols
   * - tse_bpm_mapper
     - clk_tx
     - BPM-BPSK burst position and polarity, hopping LFSR
   * - tse_sts_assembler
     - clk_tx
     - STS pulses, one keystream bit per pulse, up to four segments
   * - tse_steer
     - clk_tx
     - chip history, per-chain delays of 0 to 31 chips, one broadcast register per chain
   * - tse_power_ctrl
     - clk_tx
     - tile power sequence, isolation enable, tile clock enables and reset, PMIC handshake
   * - tse_iso_clamp
     - clk_tx
     - AND clamp on every tile output, then the DAC output register

The wrappers tse_clock_gate (ICGx1), tse_sync, tse_reset_sync and tse_sram_256x64 stand in front of every clock gate, synchronizer and SRAM.

Tile and FIR
------------

Lane l of cycle k of a chip period emits sample t = 16k + l. With offset off, sample t belongs to the newest chip when t is at least off and to the one before otherwise, so the chip window holds FIR_SPAN + 1 chips and each lane selects, for each tap, one of two adjacent window positions. The window register is copied once for each group of four lanes because every window bit fans out to all 16 lanes and every tap.

A coefficient for phase p and tap j is stored at lane (p + off) mod 16, slot ((p + off) mod 48) div 16, using the offset register at the time of the write. Lane l then needs only its own 3 x FIR_SPAN coefficients (216 at span 6), held in flops behind one clock gate for the lane's bank, with a load enable for each coefficient. The bank's gate opens only for a write to that lane, and writes happen only between packets. Each term is plus, minus or zero of its coefficient, the terms are added in a carry-save tree and the exact sum is saturated to 14 bits. No rounding is needed because every term is a whole coefficient.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - cycle
   * - top
     - broadcast register in tse_steer
     - 0
   * - tile
     - input register
     - 1
   * - tile
     - chip window copies and lane selects
     - 2
   * - tile
     - chip window copies and lane selects, a cycle later (terms in release 1.1)
     - 3
   * - tile
     - terms and carry-save partial sums
     - 4
   * - tile
     - final sum, saturation, output register
     - 5
   * - top
     - clamp and DAC output register
     - 6

The chip-to-DAC latency from the broadcast register to the DAC port is 6 cycles at offset 0 for every span, chain and packet, against the limit of 9. The offset adds exactly off samples and each chip of steering delay adds 3 cycles ahead of the broadcast register.

Power intent
------------

VDD_AO supplies the top, its four SRAMs and the clamps, and VDD_TX the eight tiles, each tile its own partition with its own grid, all on one PMIC rail. VSS is common. Both rails are at the same voltage, so no level shifters are needed. The clamps are AND gates in tse_iso_clamp, in the always-on south band, on every tile output including the scan outputs. The tiles keep no state through a power-down, because firmware writes the offsets and coefficients again after every power-up. The power sequence, its response bound and the test-mode rules are given in the interface specification.

Idle power is cut by clock gates at each tile's clock entry (in the top, beside the tile's clock pin), on the top's root branches (each chain's DAC register row, the packet logic, the STS buffer and the SRAM clocks) and on every coefficient bank. After a packet every chain runs until its window and pipeline hold zeros, then its tile clock and DAC row are gated. The tile clock also runs during tile reset and around every offset or coefficient write.

Each level's power intent is written in UPF, in constraints/tse_top.upf and constraints/tse_tile.upf.

.. list-table::
   :header-rows: 1

   * - statement
     - tse_top
     - tse_tile
   * - supply ports and nets
     - VDD_AO, VDD_TX, VSS
     - VDD_TX, VSS
   * - supply sets
     - SS_AO (VDD_AO, VSS), SS_TX (VDD_TX, VSS)
     - SS_TX
   * - power domains
     - PD_TOP (the top scope, SS_AO), PD_TILE0 to PD_TILE7 (u_tile0 to u_tile7, SS_TX)
     - PD_TILE (the tile scope, SS_TX)
   * - port states
     - VDD_AO ON, VDD_TX ON or OFF, VSS GND
     - VDD_TX ON or OFF, VSS GND
   * - power state table
     - ALL_ON, TILES_OFF
     - TILE_ON, TILE_OFF
   * - isolation
     - ISO_TILE0 to ISO_TILE7
     - none (the clamps are in the parent)
   * - retention
     - none (-no_retention)
     - none (-no_retention)
   * - level shifters
     - none (-no_shift)
     - none (-no_shift)

ON is 0.63 V minimum, 0.70 V nominal and 0.77 V maximum, the voltages of the SS, TT and FF libraries, on both rails.

Isolation strategy ISO_TILEc covers every output of u_tilec (224 sample bits and 4 scan outputs, 1,824 in all) with clamp value 0, location parent and supply set SS_AO. Its isolation signal is the clamp enable of the power controller at its low, closed level. The UPF names the RTL's net tile_clamp_open, which is high while the clamps are open. Synthesis keeps no name for it, so the top's last layout stage, after the tree and every repair, finds the net as the enable of the clamp that drives scan_out[0], behind any buffers, and gives it that name (flow/tse_top/clamp_net.tcl). The power controller keeps its borders in synthesis, so that the enable leaves it on one net, which every clamp takes directly or through the gate that merges the DAC register's clear. The UPF check fails on any name that the RTL lacks and on any clamp that the named net does not hold at 0. Release 1.0 named the synthesized _07004_, and release 1.1's ECO renamed the routed net. use_interface_cell names AND2x2, AND2x4 and AND2x6 in LVT and SLVT, the clamp cells and the sizes that timing repair may give them. No UPF statement for isolation cells already in the design (set_isolation -instance) is taken by the layout tool, so the mapping onto tse_iso_clamp rests on the UPF check below. Synthesis merged the DAC register's clear into the enable of the sample clamps, which therefore take the open level through an AND gate, while the scan output clamps take it through buffers.

Readers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - reader
     - what it reads
   * - layout flow
     - neither file. The tile is a hardened partition with its own grid, and the clamps are RTL logic, so a flow that read the UPF would insert a second set of isolation cells.
   * - UPF check (check-upf)
     - both files, each on its level's final database and against the names of its RTL
   * - hand-off and chip integration
     - both files, beside the views of each level. The top's file gives the domains, supply states and tile isolation of the block, and the tile's file describes the tile on its own.

The UPF check runs each file through read_upf in the layout tool, which must take it without an error or warning, and reads it once more itself. Its own reading knows only the commands and options of the two files and fails on any other command, option or unparsed line. It fails when:

- a supply port, supply net, instance, pin, port or isolation signal that the file names is not in the netlist,
- an instance, pin or isolation signal that the file names is no cell or wire of the level's top module in the RTL, which Yosys elaborates with read_slang, keeping the hierarchy (a pin counts by its instance, and supplies are left out because the RTL has none),
- read_upf holds other domains or isolation strategies than the file,
- an instance's supply pins are not on the supply set of its domain,
- a tile output is covered by no isolation strategy,
- a covered output reaches, through buffers, anything but an AND gate of the strategy's cells on VDD_AO whose other input the isolation signal holds at 0.

check-upf-bad shows it failing on a missing strategy, an instance that does not exist, the wrong isolation level, an unknown command, an unparsed line, a supply pin named by the synthesized name of its flop and a supply port that the tile lacks.

The layout tool's read_upf takes every statement of both files, but checks none of the names in them. OpenROAD's own read_upf (26Q2) refuses both files at their first line. It knows domains without supply sets, isolation without supply sets, interface cells and level shifters, and none of the supply, state or retention commands.

Floorplan
---------

The die outline follows from the tile. At the plan's estimate of 35,000 cells of about 0.13 um2 a tile holds 4,550 um2 of cells, which at 68% needs 6,690 um2, or about 79 x 86 um. Eight tiles with seven 10 um channels span 8 x 79 + 7 x 10 = 702 um, and with 2 um margins the die is about 706 um wide. Its height is the tile's 86 um, the 5 um south band, the 48 um north strip and 2 um of margins, about 141 um, which gives 5.0 to 1.

The first synthesis gave far fewer cells than the estimate. At FIR_SPAN 7, the largest accepted span and the one nearest the estimate, the tile has 22,970 cells and 3,441 um2 at synthesis, and the top 15,485 cells of its own. The planned size is therefore about 23,000 cells a tile and 15,500 for the top, about 200,000 placed instances in all with taps, clock and repair cells. The tile is sized from its placed area with scan flops, plus 4% for hold, clock and tap cells, at 68%, and the die is derived again to keep 5 to 1 with the same strip, band and channels. At RTL freeze the flow builds these outlines, as measured by the sign-off of both levels:

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - die_area_um2
     - aspect
   * - tse_tile
     - 77.76
     - 82.08
     - 6,382.5
     - 0.95
   * - tse_top
     - 695.952
     - 139.32
     - 96,960.0
     - 5.0

The 68% is held on the placed tile, whose cells and taps fill 66.7% of the 6,042 um2 core (3,999.4 and 30.3 um2), and the floorplan check allows 4 points either way. The clock tree and the repair after placement add 1,569 cells and 164.3 um2, so the final tile fills 69.4% of its core with the taps (4,163.7 um2 of cells, fill aside), which the sign-off reports but does not hold to 68%. The channels between tiles are 9.936 um.

Release 2.0 removes 1,328 flops from the tile (Term stage), and the same derivation gives smaller outlines. The tile's placed cells with scan flops come to 3,432.2 um2, and with the 4% allowance at 68% the flow builds:

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - die_area_um2
     - aspect
   * - tse_tile
     - 74.304
     - 77.76
     - 5,777.9
     - 0.96
   * - tse_top
     - 668.304
     - 133.92
     - 89,499.3
     - 4.99

The placed tile fills 65.3% of its 5,454 um2 core, inside the 4 points, and 67.1% in the final layout. The top keeps the band, strip and channels, so the north strip is 46.44 um. Every pin keeps its side, layer and order, and each moves with its lane or tile. The bumps keep their rows and their columns from x 29 um at 50 um pitch, and the drop is signed off with them on the narrower top.

- Tiles stand in one row along the south edge. The 16 lanes are columns in lane order, west to east, each above its 14 output pins. Inputs are on the north edge, outputs on the south edge, and the clock pin at the south edge centre, all on M5.
- The south band holds the tile clock gates, the clamps, the DAC output registers and the clk_tx spine. DAC pins sit directly under their lanes, 224 pins in 79 um at a pitch of about 0.35 um (seven M5 tracks).
- The north strip holds the ports and the landing of the clk_tx trunk at its centre, the hclk logic, the packet logic, and each chain's broadcast register above its tile. The SRAMs (16.72 x 42 um, all pins on M4 along one 42 um edge) stand as two mirrored pairs, one on each side of the centre (MY, a column of STS buffer logic, R0), so that every pin edge faces STS buffer logic and the centre stays free for the trunk and the port registers. The strip's 48 um is the SRAM's 42 um plus room for a routing channel.
- The channels carry top-level buffers and routing only. The channel between u_tile3 and u_tile4 carries the clk_tx trunk from the south centre to the north strip.

Power grid
----------

Bumps are at 50 um pitch. Rows over the tiles carry VDD_TX and VSS, and rows over the north strip carry VDD_AO and VSS. The tile's grid uses M1 and M2 rails with M5 and M6 straps over the adder trees, and its supply pins are its M6 straps. The top adds M7, M8 and M9 straps and feeds the tiles over their M6 straps. The south band's VDD_AO comes from the north strip's bumps about 110 um away, so VDD_AO has its own M9 straps across every tile at about 20 um pitch, interleaved with VDD_TX and VSS and joined by an M8 strap along the band.

The static drop limit of 3% at 1.25 times the workload's power is 2.4% at the workload's power. It is shared as 0.6% inside the tile and 1.8% at the top, on every supply net, because the drops of the two levels add. SRAM power counts 2 mW for each accessed SRAM.

Clock tree
----------

clk_tx enters at the south centre and runs east and west along the south band as a spine on the upper layers, and up the centre channel to the north strip. The DAC output budget counts from the clk_tx pin: 667.7 ps less 20.0 ps of uncertainty and 300 ps of output delay leaves 347.7 ps, about 331 ps after the 5% derate, for insertion, clock to output and the port buffer. With about 73 ps of clock to output and 33 ps for the port buffer, the insertion from the pin to the farthest DAC register's clock pin is budgeted at 220 ps at SS. The DAC row therefore takes its branches from the spine at their earliest point, with one gate and one leaf level, in SLVT, and its registers lie within 5% of the period of their mean arrival. The DAC row is not balanced against the tiles. The tile's tree, about 120 ps deep, starts at the tile clock gates on the same spine, so the tile-to-DAC path runs with its capture about 150 ps ahead of its launch, which the short path absorbs. The north strip is balanced to the tiles' latency from their views, so the broadcast-to-tile path sees little skew. hclk enters at the north and serves the north strip only.

Threshold voltages
------------------

LVT is the library's first flavour and gives the flops and the clock buffers. SLVT is used on the DAC launch path (spine buffers, DAC row gates, leaf buffers, DAC registers and port buffers) and where repair needs it. The limit of 25% SLVT cells is held at each level and for the top with its eight tiles. The top comes closest, because its DAC row of 1,792 registers with their leaf and port buffers is a large part of its own logic, so the DAC lanes' output inverters are kept LVT.

Test
----

Every functional flop is a scan flop (SDFH, which inverts), the power controller's too. Chains of at most about 2,000 flops stay within one clock domain and one supply. Each tile has four chains on its own scan ports, brought to the top's scan ports through the clamps. No chain ends on a synchronizer's first stage. The reset synchronizers and the SRAMs are outside the chains, and test_mode bypasses the reset synchronizers.

Chain enables
-------------

CHAINS (interface specification, Chain enables) came in release 1.1 as a functional ECO on the routed top of release 1.0, with the RTL, model, testbench, constraints and UPF as patches on a copy of the project (release 1.1's commit and the run record ECO of release 1.1 hold that build). From release 2.0 the change is part of the RTL, and both levels are built from it. Each new function sits beside the old one:

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - tse_ahb_regs
     - CHAINS is decoded beside the register map (ahb_haddr 0x0034 with a word size). Such a transfer, unless it is a write while busy_now, goes to PHASE_ACCESS where release 1.0 gave PHASE_ERROR_FIRST. A new address-phase flop chains_selected marks it, the register chains (reset to ones) takes its write, and its value is ORed into ahb_hrdata[7:0] for its read. A START's queue word carries chains in its data field.
   * - tse_cfg_cdc
     - packet_chains takes the enables that the START command carries in its queue word, on clk_tx when the START leaves the queue (start_pop), one cycle before packet_open rises (release 2.0, Chain enables in the start command).
   * - tse_steer
     - The broadcast pulse and polarity registers of a chain whose packet_chains bit is 0 are held at zero.
   * - tse_power_ctrl
     - In ON, a tile clock enable is the chain's write request, or the open packet and the chain's packet_chains bit.
   * - tse_top
     - Each DAC row's clock gate also needs the chain's packet_chains bit or a closed packet. The clamp enable is the top-level net tile_clamp_open, high while the clamps are open, which the top's last layout stage gives that name in the netlist, because the UPF names it.

A disabled chain's DAC row needs no clear of its own, because its register only ever takes the zero of a reset, an abort or the end of a drained packet while the chain is out. All new cells are in the always-on domain, and no tile output gains a path that bypasses the clamps.

Power (release 2.0)
-------------------

Release 2.0 implements both levels again from RTL, with CHAINS in the RTL, and takes the full-load power down at its causes. In release 1.1's workload the tiles take 89% of the 101.8 mW of standard-cell power, leakage is under 1%, and inside the tile the flops that are loaded in every cycle of a packet take most of it, with the clock buffers that drive them (run record Power before release 2.0).

Term stage
~~~~~~~~~~

Stage 3 of release 1.1 held every lane's seven 12-bit terms and their seven negate bits, 1,456 flops in each tile, loaded in every cycle. A term is a fixed function of the lane's coefficient bank, its phase select, its newest bit and two positions of its window copy. Release 2.0 holds those inputs in stage 3 in place of the terms: the four window copies again (window_positive_late, window_negative_late, 64 flops), a phase select for each lane (slot_select_late, 48 flops) and the lane selects (newest_late, 16 flops), 128 flops in each tile. The terms are formed ahead of the carry-save tree, in the same cycle as the tree. Each lane has its own copy of the phase select, because a copy for each window copy drives 336 gates, which at placement cost the stage 3 to 4 path about 10 ps and its buffers switch in every cycle. The pipeline keeps its depth and its latency of 6 cycles.

The samples are those of release 1.1 in every cycle as long as a coefficient does not change while the window holds a chip, because a term now reads its coefficient one cycle later than its window bits. A bank is written only through the command queue, and OFFSET and COEF writes are accepted only while BUSY is 0. A write therefore reaches a tile between packets, once the last packet's drain has emptied its window, or in the drain of an aborted packet, whose DAC rows are cleared, and a new START waits until that drain has ended. An assertion in tse_top holds that no tile write comes in an open packet without the DAC clear. Stage 3 has no reset, as the terms had none. It takes the cleared window one cycle after stage 2, so the samples are still zero from the fourth edge after the reset is sampled.

The stage 3 to 4 path holds the term logic and the carry-save tree, and is now the tile's worst path. At placement it had 15.3 ps of setup slack at SS with ideal clocks (33.3 ps in release 1.1), and the tile's sign-off found 37.7 ps after the tree and repair (73.2 ps in release 1.1). Stage 3 could also stand inside each lane, 20 flops a lane, which gave 25.3 ps at placement but 2.0 mW more in the workload, so the copies stay in the tile (run record Term stage).

The tile's cells shrink by 1,328 flops, so the outline is derived again as in Floorplan, and both levels keep their ports, pin order, sides and layers. flow/pins holds release 1.1's pin tables, written from its build, and flow/pins/stated_changes.txt states the two kinds of change that release 2.0 makes at each level: the outline, and the positions along each side that follow from it. The check-pins target fails on any other difference.

Chain enables in the start command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 packet_chains sampled the hclk register CHAINS on clk_tx when the START left the queue. CHAINS cannot change between an accepted START and the fall of BUSY, except that hresetn returns it to ones, and an hresetn asserted within about 0.6 ns after the START's push could be sampled as it changed. In release 2.0 the START's queue word carries CHAINS in its data field, written in the same hclk cycle as the push, and packet_chains takes the field of the held command at start_pop. The enables therefore cross as queue data, under the queue's own qualification, and no clk_tx register reads CHAINS. The START's GO bit is used only on the hclk side, so nothing on the clk_tx side reads the field for another purpose.

packet_chains is loaded at every start_pop, also in the first cycle of a crossing reset. start_pop can still come in that cycle, because the held command is cleared only at its end, and it opens packet_open for a cycle. Had packet_chains kept the last packet's enables, the tile clocks and DAC rows of chains that the START left out would have opened for that cycle.

DAC row enables
~~~~~~~~~~~~~~~

Each DAC row's clock gate takes dac_clock_enable and its chain's term (packet_chains bit or no open packet), formed from registers of the north strip. In release 1.1 the ECO added that term as a gate ahead of the buffers of each enable, with eight new nets routed beside the finished clock spine, and the spine's first segment gained 2.7 fF. In release 2.0 the term is part of the synthesized enable logic and is placed and routed with the rest of the top, before the spine's wiring is fixed, so the enables take their own tracks like any signal of the band. The DAC registers themselves are put under their pins in the band after global placement (flow/tse_top/global_place.tcl), because global placement had left two of them up to 81 um from their lanes, with their leaf buffer's load and two repair buffers on the port path. In the clean run of release 2.0 the DAC ports have 32.1 ps of setup slack at SS (release 1.0 21.1 ps, release 1.1 15.5 ps), the DAC row's insertion is 204.1 to 211.1 ps against its 220 ps budget, and the DAC row gates' enables have at least the 41.1 ps of the top's worst internal path, which now ends at u_sequencer.count_last (release 1.1: 37.9 ps at a gate enable).

Spare cells (release 2.1)
-------------------------

Release 2.1 puts spare cells into the base layers of both levels, so that a late change to a taped-out respin can be made by changing wires and vias only. A spare group holds the common functions of the synthesized logic in their smallest drive that timing repair also uses (x1, BUFx2), in LVT, and two flops of the kind that every functional register uses:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - inverter
     - INVx1
     - 2
   * - buffer
     - BUFx2
     - 1
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 2 each
   * - AND-OR-invert, OR-AND-invert
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
   * - XOR, XNOR
     - XOR2x1, XNOR2x1
     - 1 each
   * - multiplexer
     - AO22x1 (the kit has no MUX2; with a spare inverter on the select it is one)
     - 1
   * - flop
     - SDFHx1, the scan flop that every register of the design is, with its reset in the D logic as the RTL writes it
     - 2
   * - clock gate
     - ICGx1, in every fourth group
     - 0 or 1

Each group has its own TIELOx1, whose net ties every input of the group low, and every output is left open. A spare flop's clock pin is on a leaf net of the tree of its group's clock that leads back to the clock port through buffers and inverters alone, the leaf whose buffer is nearest, so that it stands on an ungated branch and a change can use it without touching the tree. The six groups along the top's strip take the nearest leaf of any clock, gated ones too, except the DAC rows' clocks, whose insertion is budgeted. A group whose nearest leaf buffer is more than 20 um away has no flops, because the long clock wire would spoil the slew at the leaf's registers (127 ps against the limit of 60 ps at TT in a first build). Five of the top's six strip groups are such, so the top has 22 spare flops, all in the middle of the strip. A spare flop's D, SE and SI are tied low, so it is in no scan chain, and a register that a change builds from it is not scanned (the change's faults are then covered by no pattern, which the change's record must say). The spare clock gate's clock input is tied low as well, because a gate with no load on its output would only add clock power, so using it means joining it to a clock net.

The groups are placed after the clock tree and its repair, at the end of that stage (flow/spares.tcl), in free sites that the script finds by reading every row's occupied intervals from the database, nearest to a target point for each group. They are fixed (FIRM) and don't-touch, and their tie nets are don't-touch, so that repair, resizing, buffering and detailed placement in later stages leave them alone, and fill goes in around them when routing ends. The stage writes spares.tsv beside the layout's results, with each spare's place, clock net and tie net, which a change reads.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - targets
     - cells
     - share of the level's cells
     - area (um2)
   * - tse_tile
     - 8
     - two beside the window and phase select, two beside the coefficient write registers, one in each quarter of the lanes
     - 138
     - 0.58% of 23,821
     - 18.84
   * - tse_top
     - 16
     - four at the register file (hclk), two each at the sequencer and the power controller (clk_tx) and at the command queue (one of each clock), six along the north strip
     - 266
     - 1.21% of its own 22,042
     - 34.03

The top's spares stay in the north strip, because the south band and the channels hold the DAC registers and the clamps, whose timing needs the room. Late changes are expected in the register file, the sequencer, the power controller and the queue at the top, and in the tile beside the phase select and the coefficient writes, so those places get groups of their own. Every level keeps spares of every kind within one group's reach of those places.

A change is mapped onto the spares by the ECO stage (run record Spare-cell ECO of release 2.1). The stage finds the change's cones by comparing the routed base with the patched RTL's synthesis and maps them onto the spare kinds alone. Each gate then takes the nearest free spare of its kind within 50 um, and where none is left within that radius it is rebuilt from NAND2 and inverter spares that all lie within it. Failing both, it takes the nearest spare of its kind at any distance, and, with its kind used up, NAND2 and inverters at any distance. A flop takes only a spare flop on a leaf of its own clock. The record of each change says which of these it needed, and the mix above is corrected for later releases where it fell short. The AO22 stands for a multiplexer in data logic only. It can glitch when its select changes, so it is not used to select a clock, a reset or test_mode.

Two-row top (release 3.0)
-------------------------

tse_top_two_row is a second outline of the same top for a module whose antennas sit on two sides: the RTL, netlist, constraints and modes of tse_top, with the DAC lanes on the south and north edges. It is built by the 5:1 top's flow with the settings of its own level (flow/tse_top_two_row/config.mk) and a pin script of its own. The scripts of the top find the tile rows, their DAC bands and the strip in the database (flow/tse_top/rows.tcl), so that no number of either outline is written twice. The tile is the same partition, with the same views, in both outlines.

Outline
~~~~~~~

The strip holds the same logic as the 5:1 top's strip and keeps its height, 46.44 um, which the 5:1 outline derives (133.92 um less the margins, the south band and the tile). With four tiles across, three channels of 9.936 um and the margins of 2.16 um, the width is 2 x 2.16 + 4 x 74.304 + 3 x 9.936 = 331.344 um. Two rows of tiles with their 5.4 um bands, the strip and the margins give 2 x 2.16 + 2 x (5.4 + 77.76) + 46.44 = 217.08 um. The die is 71,928 um2, 20% less than the 5:1 top's 89,499 um2, at 1.53 to 1.

.. list-table::
   :header-rows: 1

   * - region
     - y (um)
     - contents
   * - south band
     - 2.16 to 7.56
     - chains 0 to 3: tile and DAC clock gates, clamps, DAC registers, the south spine
   * - south row
     - 7.56 to 85.32
     - u_tile0 to u_tile3, R0, at x 2.16, 86.4, 170.64 and 254.88
   * - strip
     - 85.32 to 131.76
     - the SRAM pairs, the packet logic, the ports' registers, the broadcast registers, the landing of the trunk
   * - north row
     - 131.76 to 209.52
     - u_tile4 to u_tile7, MX, at the same x
   * - north band
     - 209.52 to 214.92
     - chains 4 to 7, as the south band

The north row is mirrored about its horizontal axis (MX), so that each tile's broadcast inputs and scan inputs face the strip and its samples, clock pin and scan outputs face the north band, and its 16 lanes still run west to east in lane order. Mirroring keeps every pin's x, so the M5 pins stay on the top's tracks, and the tile's height of 288 rows keeps it on the top's rows. The top meets the tile on M5 and M6 alone, so the half M4 pitch by which both rows lie off the top's M4 grid does not matter. The tile's supply pins are its M6 straps, which the top's M7 straps cross in either orientation (196 VDD_TX and 182 VSS vias a tile in both rows).

The SRAM pairs stand in the middle of the strip (y 87.504 to 129.504 um) over the channels beside the centre one, one tile pitch (84.24 um) either side of the centre: x 54.432 to 108.304 um and 222.912 to 276.784 um, each a mirrored SRAM (MY), the 20.304 um column of keystream buffer logic and an SRAM (R0). That leaves the middle of each tile's north or south edge free, where its 24 broadcast inputs stand, and the centre channel free for the trunk. Each chain's broadcast register is placed by the placer, on the side of the strip that faces its tile, except those of chains 0, 3, 4 and 7, which it puts between the SRAM pairs, 70 to 130 um from their tiles, with at least 254.9 ps of setup in hand.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer, pitch
   * - south
     - dac0_data to dac3_data (896), each straight under its tile's samples pin; clk_tx at the centre (x 165.660 um, on the nearest M5 track)
     - M5, 14 lanes a group at 0.288 um (six tracks), groups 4.644 um apart
   * - north
     - dac4_data to dac7_data (896), each straight over its tile's samples pin
     - M5, as the south edge
   * - west
     - from the south: scan_in and scan_out of chains 0 to 7 (tiles 0 and 1), scan_en, test_mode, scan ports 32 and 33, hclk, hresetn, tx_resetn, pwr_tx_req, pwr_tx_good, irq, AHB-Lite (97), scan ports of chains 16 to 23 (tiles 4 and 5); 141 pins
     - M4, 0.192 um (four tracks), 27.07 um centred on the strip (y 95.0 to 122.1 um)
   * - east
     - from the south: scan ports of chains 8 to 15 (tiles 2 and 3), scan ports 34 and 35, the MAC stream (35), the STS keystream (67), scan ports of chains 24 to 31 (tiles 6 and 7); 138 pins
     - M4, 0.192 um, 26.50 um centred on the strip

Each edge keeps chain order west to east, and the side edges carry everything but the DAC lanes and clk_tx. The scan ports stand on the side edge nearer their tiles, those of the south row below the interfaces and those of the north row above them, because a scan input goes to its tile's edge at the strip and a scan output comes from its clamp in the band. scan_en and test_mode stand with the top's own chains on the west edge, beside hclk. With 141 pins the west edge needs 27.07 um of the strip's 46.44 um at four M4 tracks a pin, so the pitch can stay at the 5:1 top's.

hresetn on the west edge gates mac_tready and sts_tready on the east edge in one combinational path (tready is low in the first cycle of hresetn), and the AHB-Lite and stream budgets leave that path 2.5 - 1.25 - 1.0 - 0.075 = 0.175 ns. It crosses 331 um. The repair builds it of six buffers and the gate, about 185 ps, because the flow derates the clock path of the ports' reference, which the sign-off does not, and so reads it about 35 ps late. The last layout stage therefore turns each two buffers in a row on the worst path to either output into two inverters, which take less time than the buffers that they replace (ECO_PORTS, flow/eco.tcl).

Supply
~~~~~~

Bumps are at 50 um pitch in five rows symmetric about the strip's centre (y 108.54 um): two over each tile row with VDD_TX and VSS (y 8.54 and 58.54, 158.54 and 208.54 um) and one over the strip with VSS and VDD_AO (y 108.54 um). The nets take turns along a row and from row to row, and each row's columns start where its nets' M9 straps fall (x 25 or 35 um), so that every 16 um pad covers a strap of its net, and every pad's centre stays 8 um inside the die. scripts/bump_sources.py writes them from the floorplan for the sign-off and fails on a pad without a strap of its net: 30 bumps, 3 of VDD_AO (x 70.8, 170.8 and 270.8 um), 12 of VDD_TX and 15 of VSS. The grid is the 5:1 top's, row by row: M8 pairs of VDD_TX and VSS over each tile row, of VDD_AO and VSS over the strip, one VDD_AO strap along each band, and M9 straps of all three nets every 20 um across the die. Each band gets VDD_AO from the strip's bumps over the M9 VDD_AO straps, about 100 um to either band, as the 5:1 top's south band does over 110 um. The top's share of the drop is 1.8% on every rail.

Clock
~~~~~

clk_tx enters at the centre of the south edge. The south spine's root (BUFx16f) hangs on the pin and feeds a buffer for each pair of chains (BUFx12f), whose four gates (tile and DAC gate of each chain) hang on it, as in the 5:1 top. The trunk (BUFx12f) also hangs on the pin and runs up the centre channel of the south row to the landing in the strip and on up the centre channel of the north row to the north spine's root (BUFx16f) in the north band, which feeds that band's pairs in the same way. Spine and trunk are at double width and spacing. The north row hangs behind the trunk, about 57 ps later than the south at the tree stage, so the south spine is delayed at its root (three BUFx2) until its tiles' clock pins see the north row's arrival at SS. Both rows' tiles then meet the strip's registers, which are balanced to their latency as in the 5:1 top. The delay buffers do not track the trunk's wire across corners, so at FF the north row runs about 19.5 ps behind the south, which the broadcast-to-tile path takes with 31.2 ps of hold in hand. Hold into the tiles' scan inputs is repaired on the routed top, as in the 5:1 top.

The DAC budget is derived as for the 5:1 top: 667.7 ps less 20.0 ps of uncertainty and 300 ps of output delay leaves 347.7 ps, about 331 ps after the 5% derate, for insertion, clock to output and the port buffer, and with about 73 ps of clock to output and 33 ps for the port buffer the insertion to the farthest DAC register is again 220 ps at SS. The farthest north register lies about 380 um of route from the pin (south band to the strip 83 um, strip to the north band 125 um, north spine to the outer pair 84 um, and the lane), against about 334 um in the 5:1 top, but the north band has one spine level fewer than the 5:1 top's (root and pairs, no halves), so its insertion stays within the budget. The south band is delayed to the north row, so both bands come out at about the same insertion. Hold at the DAC ports holds at FF, with 0 ps of output hold budget and 8 ps of uncertainty against well over 100 ps of insertion and clock to output.

hclk enters on the west edge beside the strip, and its root buffer stands in the strip's middle, 3 um under its top, as in the 5:1 top.

Scan, spares, power and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location as in the 5:1 top: two clk_tx chains (32 and 33, 1,345 flops each) that begin and end in the DAC bands and two hclk chains (34 and 35, 784 flops each); the tiles' chains run through their clamps to the side edges. The spare groups follow the plan of release 2.1 by query: 16 groups in the strip alone, four at the register file, two each at the sequencer, the power controller and the queue, and six along the strip, none in the bands or the channels, whose DAC registers and clamps need the room.
