Augershell-TSE interface specification
======================================

Augershell-TSE builds one UWB packet at a time as a stream of ternary chips at 499.2 Mchip/s and shapes it, for each of eight transmit chains, into 16 samples of 14 bits per clk_tx cycle for that chain's DAC. Firmware configures it over a 32-bit AHB-Lite slave on hclk. The MAC supplies the encoded header and payload bits on a 32-bit AXI4-Stream and the security block supplies the STS keystream on a 64-bit AXI4-Stream, both on hclk. The PMIC switches the supply of the eight FIR tiles (VDD_TX) through a four-phase handshake.

This document gives what is seen at the ports and in the registers. The floorplan, clocking and sizing are in the plan.

Ports
-----

Every input and output is synchronous to the clock named in the table unless it is marked asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_tx
     - in
     - 1
     -
     - DAC clock, 1.4976 GHz
   * - hclk
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to clk_tx
   * - hresetn
     - in
     - 1
     - hclk
     - hclk domain reset, active low, released synchronously to hclk
   * - tx_resetn
     - in
     - 1
     - asynchronous
     - clk_tx domain reset, active low, asserted asynchronously
   * - ahb_hsel, ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite control
   * - ahb_haddr[15:0], ahb_hwdata[31:0]
     - in
     - 16, 32
     - hclk
     - AHB-Lite address and write data
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite read data and response
   * - mac_tdata[31:0], mac_tvalid, mac_tlast
     - in
     - 32, 1, 1
     - hclk
     - encoded PHR and payload bits
   * - mac_tready
     - out
     - 1
     - hclk
     -
   * - sts_tdata[63:0], sts_tvalid, sts_tlast
     - in
     - 64, 1, 1
     - hclk
     - STS keystream
   * - sts_tready
     - out
     - 1
     - hclk
     -
   * - pwr_tx_req
     - out
     - 1
     - asynchronous
     - request for VDD_TX
   * - pwr_tx_good
     - in
     - 1
     - asynchronous
     - VDD_TX is up
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - scan_en, test_mode
     - in
     - 1
     - static
     - scan shift enable and test mode, 0 in operation
   * - scan_in[35:0], scan_out[35:0]
     - in, out
     - 36
     - shift
     - scan chains: bits 4c to 4c+3 belong to tile c, bits 32 to 35 to the top
   * - dac0_data[223:0] to dac7_data[223:0]
     - out
     - 224 each
     - clk_tx
     - samples of chain c, lane l in bits [14l+13:14l], lane 0 the earliest

The samples are two's complement. AHB-Lite responses follow the AMBA AHB-Lite protocol (two-cycle ERROR response, wait states by ahb_hreadyout). The streams follow the AXI4-Stream rules (a transfer happens in a cycle in which tvalid and tready are both high). The streams carry no tkeep or tstrb, and every word is whole.

Chips and timing
----------------

A chip has three values: zero, +1 or -1. It is carried as a pulse flag and a polarity. The chip period is three clk_tx cycles. While a packet runs, chip i of the packet enters the broadcast registers of every chain with steering delay 0 in cycle TS_FIRST + 3i, where TS_FIRST is the transmit timestamp of the packet (see Timestamps). A chain with steering delay d (0 to 31 chips) takes each chip 3d cycles later.

Each chain shapes its chips with a polyphase FIR of FIR_SPAN taps at 48 samples per chip. FIR_SPAN is 7. Let h_c[p][j] be the coefficient of chain c for phase p (0 to 47) and tap j (0 to FIR_SPAN-1), off_c the chain's offset (0 to 47 samples) and v(i) the value of chip i (0 before the packet and after its last chip). The sample of chain c at sample time t (0 to 47) of chip period i is

    y = sat( sum over j of h_c[p][j] * v(m - j) )

with m = i and p = t - off_c when t is at least off_c, and m = i - 1 and p = t - off_c + 48 otherwise. sat() limits the exact sum to the range -8192 to 8191. No rounding is needed because every term is a whole coefficient.

Sample t of chip period i of chain c leaves on lane t mod 16 of dacc_data in cycle TS_FIRST + 3(i + d_c) + 6 + (t div 16). At offset 0 the chip-to-DAC latency from the broadcast register to the DAC port is therefore 6 cycles for every enabled chain, packet and span, and each sample of offset adds one sample time. At offset 47 the first sample of a chip leaves 8 cycles and 15 lanes after the broadcast register. Outside a packet every lane reads zero. The throughput is 16 samples per cycle on every enabled chain (see Chain enables) for as long as the packet lasts.

Packet format
-------------

A packet is a sequence of sections, each built from the registers that were written before START (see Registers):

1. SYNC: PREAMBLE.SYNC_SYMBOLS preamble symbols.
2. SFD: eight preamble symbols, symbol s multiplied by the ternary value SFD[s].
3. Data: DATA.SYMBOLS BPM-BPSK symbols carrying the PHR and payload bits from the MAC stream.
4. STS: STS.SEGMENTS segments (0 to 4), each a gap of STS.GAP zero chips followed by the active part.

The packet ends after its last chip. A section of length zero is left out.

Preamble symbol. The code has L chips, with L = 31, 91 or 127 (PREAMBLE.CODE_LENGTH 0, 1 or 2; 3 acts as 2). Code chip k is the 2-bit field k of the CODE registers (CODE[k div 16] bits [2(k mod 16)+1 : 2(k mod 16)]). Each code chip is followed by delta - 1 zero chips, with delta = 16 at the base PRF (PREAMBLE.PRF = 0) and 4 at the high PRF (PREAMBLE.PRF = 1). A symbol is therefore L x delta chips, and its chip n is code chip n / delta when n mod delta is 0, else zero.

Ternary fields (CODE and SFD) use 00 for zero, 01 for +1, 11 for -1 and 10 for zero.

Data symbol. A symbol has 4 x Nhop x Ncpb chips, with Ncpb = 2^DATA.BURST (1 to 16; BURST values above 4 act as 4) and Nhop = 2^DATA.HOP (1 to 8). Symbol s takes two bits from the MAC stream: g0 = bit 2(s mod 16) and g1 = bit 2(s mod 16) + 1 of word s div 16 of the packet. The symbol holds one burst of Ncpb consecutive pulses starting at chip g0 x 2 x Nhop x Ncpb + h x Ncpb. Every other chip of the symbol is zero. The hop position h and the burst's scrambling come from a 15-bit LFSR x[14:0], loaded with SEED at the start of the packet. Its output bit is x[14] xor x[13], and a step shifts the output in at the bottom (x becomes {x[13:0], x[14] xor x[13]}). At the first chip of each data symbol h is the value of the low DATA.HOP bits of x (0 when HOP is 0). Pulse b of the burst (b = 0 to Ncpb - 1) is negative when g1 xor s_b is 1, where s_b is the output bit before the b-th step, and the LFSR steps once after each pulse of the burst. The LFSR does not step outside bursts.

STS segment. The active part of a segment has 8P chips, with P = 64 x (STS.LENGTH + 1) pulses. Chip 8q of the active part (q = 0 to P - 1) is a pulse and every other chip is zero. The pulses of all segments of a packet are counted together from 0, and pulse k is negative when bit k mod 64 of keystream word k div 64 is 1.

The ranging marker is the first chip after the SFD. Its cycle is stamped as TS_RMARKER. With DATA.SYMBOLS and STS.SEGMENTS both zero it is the first chip after the packet.

Registers
---------

Every register is 32 bits wide and is accessed only by 32-bit transfers (ahb_hsize 2) at word-aligned addresses. Bits not listed read as zero and are ignored on a write. Access types: RW read and write, RO read only (a write gets ERROR), WO write only (reads return zero), W1C a 1 clears the bit.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - [31:0] 0x54534501
   * - 0x0004
     - PWR
     - RW
     - [0] ON: 1 requests the tiles' supply, 0 releases it
   * - 0x0008
     - START
     - WO
     - [0] GO: 1 starts a packet
   * - 0x000C
     - STATUS
     - RO
     - [0] TILES_READY, [1] BUSY, [2] KS_COMPLETE, [3] TX_UP, [4] TILES_OFF, [15:8] COEF_VALID, one bit per chain, [26:16] KS_WORDS
   * - 0x0010
     - IRQ_STATUS
     - W1C
     - events, see below
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - [10:0] one enable per IRQ_STATUS bit ([9:0] before release 2.1)
   * - 0x0018
     - TS_FIRST
     - RO
     - [31:0] cycle count of the last packet's first chip
   * - 0x001C
     - TS_RMARKER
     - RO
     - [31:0] cycle count of the last packet's ranging marker
   * - 0x0020
     - PREAMBLE
     - RW, locked
     - [1:0] CODE_LENGTH, [2] PRF, [13:4] SYNC_SYMBOLS
   * - 0x0024
     - SFD
     - RW, locked
     - [15:0] eight ternary values, SFD[s] in bits [2s+1:2s]
   * - 0x0028
     - DATA
     - RW, locked
     - [11:0] SYMBOLS, [14:12] BURST, [17:16] HOP
   * - 0x002C
     - SEED
     - RW, locked
     - [14:0] LFSR seed
   * - 0x0030
     - STS
     - RW, locked
     - [2:0] SEGMENTS, [15:8] LENGTH, [31:16] GAP
   * - 0x0034
     - CHAINS
     - RW, locked
     - [7:0] ENABLE, one bit per chain, reset to 0xFF (from release 1.1; see Chain enables)
   * - 0x0040 + 4c
     - DELAY0 to DELAY7
     - RW, locked
     - [4:0] steering delay of chain c in chips
   * - 0x0060 + 4c
     - OFFSET0 to OFFSET7
     - RW, queued
     - [5:0] tile offset of chain c in samples, 0 to 47
   * - 0x0100 + 4w
     - CODE0 to CODE7
     - RW, locked
     - [31:0] code chips 16w to 16w + 15, two bits each
   * - 0x8000 + 0x800 x c + 0x20 x p + 4 x j
     - COEF
     - WO, queued
     - [11:0] h_c[p][j], two's complement

STS.SEGMENTS above 4 act as 4. Every other address gets an ERROR response, and so does a transfer of another size or a misaligned address.

Locked registers can be written only while STATUS.BUSY is 0. A write while BUSY is 1 gets an ERROR response and changes nothing. The packet takes their values when it starts, so they can be prepared for the next packet once BUSY has fallen.

Queued writes (PWR, OFFSET, COEF and START) travel to the clk_tx domain through one command queue of eight entries behind the write being executed, which executes them in the order written. A queued write always takes one wait state, in which its write data is taken, and more while the queue is full or STATUS.TX_UP is 0. It then ends with OKAY, or with ERROR for an OFFSET value above 47 or a refused START. OFFSET and COEF writes are refused with an immediate ERROR while STATUS.TILES_READY is 0 or STATUS.BUSY is 1, and so is a COEF address with p above 47 or j of FIR_SPAN or more. A refused write changes nothing. Reads of OFFSET return the last value accepted since hresetn (0 after hresetn, although the tiles keep their offsets), and reads of a valid COEF address return zero. BUSY counts as 1 in an address phase that overlaps the last data-phase cycle of an accepted START, so a locked, OFFSET, COEF or START (GO at 1) write directly behind it gets ERROR. A write of START with GO at 0 ends OKAY and does nothing, also while BUSY is 1. CODE7 bits [31:30] are stored and read back, although chip 127 is never used.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - TILES_READY
     - the tiles are powered, out of reset and unclamped
   * - 1
     - BUSY
     - a START was accepted and its packet has not yet drained
   * - 2
     - KS_COMPLETE
     - the keystream buffer holds a whole keystream (its tlast was accepted)
   * - 3
     - TX_UP
     - the clk_tx domain is out of reset
   * - 4
     - TILES_OFF
     - the power controller is in its off state
   * - 15:8
     - COEF_VALID
     - chain c has taken 48 x FIR_SPAN coefficient writes since its last offset write, power-up or reset
   * - 26:16
     - KS_WORDS
     - keystream words held, 0 to 1024

COEF_VALID counts accepted COEF writes, saturating at 48 x FIR_SPAN, so firmware writes each coefficient once. It is cleared for chain c by an accepted write to OFFSETc, and for every chain when TILES_READY falls, when the tiles enter reset, and by either reset.

IRQ_STATUS
~~~~~~~~~~

Each bit is set by its event and cleared by writing 1 to it. An event in the same cycle as the clearing write leaves the bit set. irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - event
   * - 0
     - DONE
     - a packet has drained; TS_FIRST and TS_RMARKER hold its stamps
   * - 1
     - REFUSED
     - a START reached the clk_tx domain while the tiles were not ready and was dropped
   * - 2
     - MAC_UNDERRUN
     - a MAC word was not there when its first symbol began
   * - 3
     - MAC_LENGTH
     - the MAC packet's tlast was not on its last needed word
   * - 4
     - STS_OVERFLOW
     - a keystream ran past 1024 words and was discarded
   * - 5
     - PWR_READY
     - TILES_READY rose
   * - 6
     - PWR_OFF
     - the power controller reached its off state
   * - 7
     - PWR_TIMEOUT
     - the PMIC did not answer within its response bound
   * - 8
     - PWR_LOST
     - pwr_tx_good fell while the tiles were on
   * - 9
     - TX_RESET
     - the hclk domain saw the clk_tx domain enter reset, or the clk_tx domain was still in reset in the first cycle after hresetn; a clearing write inside the reset does not set it again
   * - 10
     - KS_COMPLETE
     - KS_COMPLETE rose: the keystream's tlast was accepted and stored (from release 2.1)

An event of the clk_tx domain (DONE, REFUSED, MAC_UNDERRUN, MAC_LENGTH, PWR_READY, PWR_OFF, PWR_TIMEOUT, PWR_LOST) sets its bit at most 2 clk_tx cycles plus 5 hclk cycles after it, and BUSY falls at the same hclk edge as DONE or REFUSED is set.

KS_COMPLETE (bit 10) lets firmware write START without polling STATUS.KS_COMPLETE, although KS_WORDS must still equal the packet's length for the START to be accepted. It is set at the hclk rising edge that accepts a keystream word with sts_tlast high and stores it (sts_tvalid and sts_tready high, the stream not being dropped and the buffer not full), which is exactly the edge at which STATUS.KS_COMPLETE goes from 0 to 1, so a read sees both together. A keystream that overflows the buffer is discarded up to and including its tlast, so it sets STS_OVERFLOW but neither KS_COMPLETE nor bit 10. A read of IRQ_STATUS returns the register as it stands in the read's data phase: an event at the edge that ends the address phase reads as 1, and an event at the edge that ends the data phase reads as 0 and is there for the next read. A clearing write whose data phase ends at the edge of an event leaves the bit set, as for every bit. hresetn clears bit 10 and its enable, and tx_resetn leaves both, although it empties the buffer and clears STATUS.KS_COMPLETE. A tlast that is stored in the cycles between the assertion of tx_resetn and the buffer's clear, up to three hclk cycles, sets bit 10 for a keystream that is then discarded, and TX_RESET follows it, so firmware takes the two together as no keystream. The keystream source must drop the rest of a keystream that hresetn cuts, as an AXI4-Stream master on the same reset does, because the buffer takes words sent after hresetn as a new keystream and a tlast among them sets bit 10. Releases 1.0 to 2.0 have bits 0 to 9 only, and bit 10 of both registers reads 0 there.

Starting a packet
-----------------

A write of START with GO at 1 is accepted (OKAY) only when all of these hold in its address phase: TX_UP is 1, TILES_READY is 1, BUSY is 0, and, when STS.SEGMENTS is not 0, KS_COMPLETE is 1 and KS_WORDS equals STS.SEGMENTS x (STS.LENGTH + 1). A write in the transfer directly before the START counts for these conditions. Otherwise it gets an ERROR response and changes nothing. A refused START gets ERROR after its one wait state. A tlast that is accepted in the same cycle as the address phase is not yet counted. An accepted START sets BUSY and enters the command queue behind every earlier queued write.

When START reaches the head of the queue with the tiles ready, the packet begins. The clk_tx domain takes the locked registers, the tile clocks and DAC rows of every enabled chain open (see Chain enables), and the first chip enters the broadcast registers 9 or 10 cycles after START reached the head. A START at the head waits while a packet, or the drain after an aborted packet, is still active. If the tiles are not ready at that point (a power-down was queued ahead of it), the START is dropped, REFUSED is set, BUSY falls, and no stream data is used.

A packet of N chips drains in cycle TS_FIRST + 3(N - 1) + 144, 48 chip periods after its last chip, when every chain has sent the last sample that depends on it. DONE is then set and BUSY falls, and the tile clocks and DAC rows are gated again. A new START is accepted only after that, so a change of steering delays or offsets between packets drops and repeats no chip.

Chain enables
-------------

Products with fewer than eight antennas leave chains unused. CHAINS.ENABLE (from release 1.1) has one bit per chain, and a chain whose bit is 0 takes no part in the packets that start while it is 0. CHAINS resets to 0xFF with hresetn, so that firmware that never writes it sees every chain as in release 1.0, and tx_resetn leaves it unchanged. It is locked like the packet registers: a write while BUSY is 1 (including the address phase behind an accepted START) gets ERROR and changes nothing, and a read returns the value at any time. Bits [31:8] read as zero.

The START carries the ENABLE value of its accepted write through the command queue, and the packet takes it when the START leaves the queue, together with the other locked registers. Because CHAINS cannot change while BUSY is 1, this is the value that CHAINS holds then, and an hresetn right after the START cannot give the packet enables that were never written for it. From then until the clocks are gated after DONE, or after the drain of an aborted packet, a chain whose bit was 0:

- keeps its 224 DAC lanes at zero, because its DAC row takes no clock edge and holds the zero of the last packet, reset or abort,
- keeps its tile clock gated, except to finish an OFFSET or COEF write that was executed before the START (at most five cycles, all before the packet's first chip reaches the chain), for a write executed during the drain of an aborted packet, and in the power controller's RESET and RELEASE states, which run every tile clock,
- sees only zero chips in its broadcast register, so that its tile takes nothing but zero chips whenever it is clocked,
- keeps its steering delay, offset and coefficients for later packets.

A chain whose bit was 1 gives exactly the samples, latency (6 cycles at offset 0) and timing of release 1.0, whatever the other chains do. OFFSET and COEF writes, COEF_VALID, the power sequence, the clamps and the stream inputs behave for every chain as without CHAINS, whether the chain is enabled or not.

A START with ENABLE at 0x00 is accepted under the usual conditions and runs a whole packet: it takes the MAC words and the keystream, sets TS_FIRST, TS_RMARKER, DONE and any stream event, and BUSY falls as usual, but every DAC lane stays zero, no DAC row opens, and tile clocks open only for the cases listed above. A chain that is enabled again after packets without it gives exactly the samples of release 1.0 in its first packet, because its FIR window holds only zero chips: those of the drain at the end of its last packet, or those that its broadcast register gave while it was out.

MAC stream
----------

A packet with DATA.SYMBOLS = N uses W = ceil(N / 16) words of the MAC stream, the last with mac_tlast. The MAC may send a packet's words before its START. A word is taken in cycle TS_FIRST + 3i - 3, where chip i is the first chip of its first symbol, and must have reached the clk_tx side of the MAC FIFO by then. A word accepted at the port at least 16 clk_tx cycles earlier always has.

- Underrun: if a word is missing when its first symbol begins, that symbol and every later data symbol of the packet are sent as zero chips, MAC_UNDERRUN is set, and the packet's remaining words are discarded up to and including the next word with mac_tlast.
- tlast early: if a word with mac_tlast comes before word W - 1, the packet's later data symbols are zero chips and MAC_LENGTH is set.
- tlast missing: if word W - 1 has no mac_tlast, MAC_LENGTH is set and words are discarded up to and including the next word with mac_tlast.

A word that is taken is sent for its own symbols even when it brings an error. Discarding goes on after the packet ends, so the words of the next packet are taken only after that tlast. There is one discard state, so an underrun while the previous packet's words are still being discarded ends at the first tlast that follows.

STS keystream
-------------

The keystream buffer holds one packet's keystream, up to 1024 words of 64 bits in four SRAMs. It takes words only while it is empty or filling: word a goes to SRAM a div 256, row a mod 256, and sts_tlast marks the keystream complete (KS_COMPLETE). sts_tready is low from then until the keystream has been used. A keystream that runs past 1024 words is discarded: STS_OVERFLOW is set and KS_WORDS falls to zero when the 1025th word is accepted, and that word and the rest up to and including tlast are accepted with sts_tready high and dropped. Words discarded after a reset are also accepted with tready high.

A packet with STS segments uses the whole stored keystream. KS_WORDS and KS_COMPLETE keep their values while it is read out. Once the last word has entered the prefetch FIFO to the clk_tx domain, the buffer is empty again (KS_WORDS 0, KS_COMPLETE 0) and takes the next keystream, which may therefore arrive during the packet. No keystream word is ever sent twice, because a START needs a complete keystream of exactly the packet's length and the buffer is emptied by its use. A packet without STS leaves the keystream in place.

Power sequence
--------------

The power controller in the clk_tx domain follows PWR.ON as it arrives through the command queue. pwr_tx_good is synchronized before use.

.. list-table::
   :header-rows: 1

   * - state
     - pwr_tx_req
     - clamps
     - tile clocks
     - tile reset
     - leaves when
   * - OFF
     - 0
     - set
     - stopped
     - asserted
     - ON command with pwr_tx_good low: to UP
   * - UP
     - 1
     - set
     - stopped
     - asserted
     - pwr_tx_good high: to RESET, or to DOWN after an OFF command
   * - RESET
     - 1
     - set
     - running
     - asserted
     - after 16 cycles: to RELEASE
   * - RELEASE
     - 1
     - set
     - running
     - released
     - after 8 cycles: to ON
   * - ON
     - 1
     - open
     - as used
     - released
     - OFF command after the packet drains, or pwr_tx_good low: to DOWN
   * - DOWN
     - 0
     - set
     - stopped
     - asserted
     - pwr_tx_good low, and after tx_resetn 2048 cycles from the release: to OFF

TILES_READY is high in ON only. pwr_tx_req rises only in OFF with pwr_tx_good low and falls only once pwr_tx_good has risen, or at tx_resetn. If pwr_tx_good falls in RESET, RELEASE or ON, the clamps are set in the same cycle as the synchronized level falls, PWR_LOST is set, and the controller goes to DOWN. It then rests in OFF until a new PWR write, although PWR.ON still reads 1. A packet during which pwr_tx_good falls runs to its drain with its lanes at zero, and DONE is set. After a loss during a packet, firmware writes PWR.ON again only after DONE.

The PMIC's response bound is 2048 clk_tx cycles in each direction. If pwr_tx_good has not reached the requested level by then in UP or DOWN, PWR_TIMEOUT is set once, 2051 cycles after pwr_tx_req changed (the bound and three cycles for the synchronizer), and the controller keeps waiting. pwr_tx_req is low from the second clk_tx edge after tx_resetn is asserted. The PMIC may still answer a request that the reset withdrew, so after the release the controller waits in DOWN until 2048 cycles have passed and pwr_tx_good is low. PWR_TIMEOUT is set if pwr_tx_good is still high 2051 cycles after the release.

A PWR write sets the requested level when it leaves the queue, so later queued writes do not wait for the drain, and hresetn keeps the level. An ON request during DOWN is served once OFF is reached, an OFF request during UP once pwr_tx_good has risen, and an OFF request during RESET or RELEASE once ON is reached. PWR_READY and PWR_OFF are set at every entry to ON and OFF, the first OFF after tx_resetn included. An OFF command while a packet, or the drain after an aborted packet, runs waits until it has drained. A START behind an OFF command is refused as described above, so a start and a power-down never act in the same cycle: whichever was written first is served first.

A tile clock also runs for every OFFSET or COEF write to its chain, from two cycles before the write reaches the tile until five cycles after it. Writes to one chain reach it every second cycle, and a write to another chain follows three cycles later. A write is dropped if it reaches the clk_tx domain while the controller is not in ON, or if the controller leaves ON before the write reaches its tile, in which case its tile clock may already have run for up to two cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - hresetn
     - 8 hclk cycles
     - every hclk register (CHAINS to 0xFF, the rest to zero), the hclk half of every crossing but the synchronizers of TX_UP, TILES_READY and TILES_OFF, which keep sampling, the keystream buffer, the command queue, BUSY, COEF_VALID, IRQ_STATUS
     - the tiles' power state and contents
   * - tx_resetn
     - 32 clk_tx cycles
     - every clk_tx register, the clk_tx half of every crossing, the power controller (to DOWN), the tiles (by their reset), the cycle counter
     - the AHB registers but for the fields below

Both clocks must run during either reset. Each domain sees the other's reset through a synchronizer and clears its half of every crossing with it, so a reset of one domain alone also empties the command queue, the MAC FIFO and the keystream buffer and aborts any packet. The effects of a reset of one domain alone:

- The packet is aborted. Every DAC lane reads zero from at most 8 clk_tx cycles after the reset is asserted until the next packet's samples, and DONE is not set for it. Events that happen while hresetn is asserted are lost.
- mac_tready and sts_tready are low while either domain is in reset, as seen in the hclk domain, and no AHB queued write enters the queue then. They fall in the first cycle of hresetn, but only 2 or 3 hclk cycles after tx_resetn is asserted. Words accepted in that window belong to the aborted packet and are lost with it. Queued writes that complete in that window are emptied with the queue (a START among them sets neither DONE nor REFUSED, and BUSY falls with the reset), while a queued write still in its wait state then waits until TX_UP rises and enters the queue afterwards. TX_UP and the tready outputs rise 2 or 3 hclk cycles after the clk_tx domain leaves reset.
- tx_resetn clears BUSY, KS_WORDS, KS_COMPLETE, TILES_READY and COEF_VALID, and sets TX_RESET. The power controller starts in DOWN with pwr_tx_req low, waits for the response bound and for pwr_tx_good to fall (see Power sequence), and then rests in OFF. It powers up again only on a new PWR write, and the offsets and coefficients must then be written again.
- If a stream packet was being taken when tx_resetn came, the rest of that packet is discarded after the reset, up to and including its tlast, before a new packet is taken. hresetn clears this in-packet state of each stream, so a stream packet cut by hresetn must be dropped by its source, which shares hresetn. Words that it sends after hresetn start a new packet (for the keystream, a new keystream, whose tlast sets KS_COMPLETE).
- hresetn leaves the tiles powered and the power controller in its state, and clears COEF_VALID although the tiles keep their coefficients.

hresetn is released synchronously to hclk, and the slave accepts a transfer in the first cycle after it. The cycle counter is zero in the cycle after the third clk_tx edge at which tx_resetn is sampled high and counts up by one at every edge after that. In test mode the reset synchronizer is bypassed.

Timestamps
----------

The cycle counter is a free-running 32-bit count of clk_tx cycles from the end of tx_resetn. TS_FIRST is its value in the cycle in which the packet's first chip enters the broadcast registers of the chains with steering delay 0, and TS_RMARKER its value when the ranging marker does. Both are updated together, in the same hclk cycle as DONE is set.

Orders of requests
------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AHB write against clk_tx state (PWR, OFFSET, COEF, START)
     - executed in the order written, through one queue
   * - OFFSET or COEF write against a packet
     - ERROR from the accepted START until DONE
   * - OFFSET write against COEF writes of the same chain
     - every coefficient is placed with the offset written before it; COEF_VALID falls
   * - locked register write against a packet
     - ERROR while BUSY
   * - CHAINS write against a packet
     - ERROR while BUSY; the running packet keeps the enables it started with
   * - STS stream write against prefetch
     - the stream is held off (sts_tready low) until the stored keystream has been read out
   * - START against a stream tlast in the same cycle
     - the tlast is not counted; the START can get ERROR
   * - power-down against a packet
     - the power-down waits until the packet has drained
   * - START against a queued power-down
     - REFUSED; the power-down is served first
   * - IRQ event against its clearing write
     - the bit stays set
   * - COEF write accepted just before the tiles go down
     - dropped in the clk_tx domain; COEF_VALID is cleared anyway
   * - write and read of one register in consecutive transfers
     - the read returns the written value

Test mode
---------

With test_mode high, pwr_tx_req is forced high so that scan shifting cannot remove the tiles' supply, and the clamps open only while the raw pwr_tx_good is high. Scan is entered with the tiles powered. scan_en enables shifting through every chain. Chains of the tiles pass the clamps on their way to scan_out.
