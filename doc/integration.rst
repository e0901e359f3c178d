Augershell-TSE integration notes
================================

tse_top is delivered as one hard block of 668.304 x 133.92 um, and its two-row derivative tse_top_two_row as one of 331.344 x 217.08 um (section Two-row top), the same design in another outline. The eight FIR tiles (tse_tile, u_tile0 to u_tile7) and the four keystream SRAMs (u_sts_ram0 to u_sts_ram3) are placed inside it and are not seen by the chip. The block takes three supplies: VDD_AO for the always-on logic and the SRAMs, VDD_TX for the tiles, which the PMIC switches off between ranging sessions, and a VSS common to both. Every signal pin of tse_top is on M5 on the north or the south edge, and the supply pins are M9 straps over the whole block. The ports, registers, power sequence and resets are specified in the interface specification, and the floorplan, clocks and power grid are derived in the plan.

The figures below come from the clean run of release 2.0 (``make signoff`` on a fresh clone of commit f95496b, recorded in the run record Clean run of release 2.0), which gave SIGNOFF PASS at both levels and passed every project check, except those of the sections on releases 2.1, 3.0 and 3.1 and on the two-row top, which name their runs. The outline, the placements and every pin position are those of the final layouts of both levels, and release 2.1 keeps them. Each table names the check that gave its figures.

Changes in release 3.1
----------------------

Release 3.1 repairs the power controller, STATUS.COEF_VALID and a tile write at a loss of the rail, and both tops are laid out again from the repaired RTL. Outlines, ports, pins and pin order, supplies, bumps, timing modes, port budgets and exceptions are those of release 3.0, and so is the tile.

- The PMIC sees a four-phase handshake in every case: a PWR write of 0 that reaches the controller before pwr_tx_good has risen takes effect once it has, and pwr_tx_req then falls.
- After tx_resetn the controller reaches OFF only once 2048 clk_tx cycles have passed since the release and pwr_tx_good is low, so STATUS.TILES_OFF and PWR_OFF come at least 1.37 us after the release, also at power-on. Firmware that waits for TILES_OFF before its first PWR write needs no change, and a PWR write of 1 made earlier is served once OFF is reached.
- COEF_VALID reads 0 in every read that shows TILES_READY at 0.
- The power controller has one more register, a scan flop in clk_tx chain 33, which now holds 1,346 flops (chain 32 1,345), in both outlines, so the test patterns must be generated again.

Changes in release 3.0
----------------------

Release 3.0 takes IRQ_STATUS and IRQ_ENABLE bit 10 (KS_COMPLETE) into the RTL, and adds a second outline of the top. The function is that of release 2.1. tse_top keeps its outline, ports, pins and pin order, supplies, bumps, timing modes, port budgets and exceptions, and is laid out again from the RTL with its spares. The tile is that of release 2.1, unchanged.

The two registers of bit 10 are now ordinary scan flops in the hclk chains, so nothing is masked in scan tests: irq and ahb_hrdata[10] are compared like every other output. Chains 34 and 35 hold 784 flops each (783 in release 2.1), and the test patterns must be generated again for both outlines.

tse_top_two_row is the same block in an outline of 331.344 x 217.08 um for a module whose antennas sit on two sides (next section). It has the same RTL, gate-level function, ports, registers, clocks, modes, port budgets, UPF and scan ports as tse_top, and only its pins' places, bumps and layout differ. ``make handoff`` writes the tile and both tops into build/handoff/tse_tile, build/handoff/tse_top and build/handoff/tse_top_two_row. The derivative's files carry the design's name, tse_top.

Two-row top
-----------

The figures of this section come from the layout of the two-row top built from commit 1038ea7 and again, byte for byte the same, from commit 0a15dd6 (release 3.0), signed off by the sign-off command.

.. list-table::
   :header-rows: 1

   * - item
     - position and size (um)
     - note
   * - tse_top_two_row
     - 331.344 x 217.08 (71,928 um2), core inset 2.16
     - aspect 1.53 to 1
   * - u_tile0 to u_tile3
     - at (2.16 + 84.24 c, 7.56), R0
     - south row, channels of 9.936
   * - u_tile4 to u_tile7
     - at (2.16 + 84.24 (c - 4), 131.76), MX (mirrored about the horizontal axis)
     - north row; inputs face the strip, samples and clk_tx face the north edge, lanes west to east
   * - south band, north band
     - y 2.16 to 7.56 and 209.52 to 214.92
     - each row's tile and DAC clock gates, clamps, DAC registers and spine
   * - strip
     - y 85.32 to 131.76
     - port logic, packet logic, SRAMs
   * - u_sts_ram0 to u_sts_ram3
     - 16.72 x 42 each, at (54.432, 87.504) MY, (91.584, 87.504) R0, (222.912, 87.504) MY, (260.064, 87.504) R0
     - fakeram_256x64

The tile's views serve both orientations unchanged. Routing layers and the abstract's obstructions are those of tse_top.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from west or south
     - layer and pitch
   * - south
     - dac0_data to dac3_data, each chain under its tile (x 3.612 to 74.988, 87.852 to 159.228, 172.092 to 243.468 and 256.332 to 327.708); clk_tx at x 165.660
     - M5, 0.024 x 0.384 um, centres at y 0.192; 14 pins of a lane at 0.288, lanes 4.644 apart
   * - north
     - dac4_data to dac7_data over their tiles, at the same x as chains 0 to 3
     - M5, centres at y 216.888, as the south edge
   * - west
     - scan ports of chains 0 to 7 (y 95.100 to 97.980), scan_en, test_mode, scan ports 32 and 33, hclk (99.324), hresetn, tx_resetn, pwr_tx_req, pwr_tx_good, irq, AHB-Lite (ahb_hsel at 100.476 to ahb_hresp at 118.908, in the order of the port list), scan ports of chains 16 to 23 (119.100 to 121.980)
     - M4, 0.384 x 0.024 um, centres at x 0.192, 0.192 apart
   * - east
     - scan ports of chains 8 to 15 (y 95.388 to 98.268), scan ports 34 and 35, MAC stream (mac_tdata at 99.228 to mac_tready at 105.756), STS keystream (sts_tdata at 105.948 to sts_tready at 118.620), scan ports of chains 24 to 31 (118.812 to 121.692)
     - M4, centres at x 331.152, 0.192 apart

Each scan_in[i] stands just below its scan_out[i]. flow/pins/tse_top_two_row.tsv lists every pin with its layer, side and position.

hresetn on the west edge reaches mac_tready and sts_tready on the east edge in one combinational path (both fall in the first cycle of hresetn), so the chip must meet the AHB-Lite budget at hresetn and the stream budget at both tready outputs, as for tse_top; the block keeps the rest, 175 ps, for its 331 um.

Bumps stand at 50 um pitch in five rows, each pad (16 um) over an M9 strap of its net:

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - over
     - bumps (x of the strap fed, um)
   * - 8.54
     - south tiles
     - VDD_TX 24.16, 124.16, 224.16; VSS 77.492, 177.492, 277.492
   * - 58.54
     - south tiles
     - VSS 37.492, 137.492, 237.492; VDD_TX 84.16, 184.16, 284.16
   * - 108.54
     - strip
     - VSS 17.492, 117.492, 217.492; VDD_AO 70.826, 170.826, 270.826
   * - 158.54
     - north tiles
     - as the row at 58.54
   * - 208.54
     - north tiles
     - as the row at 8.54

The grid is that of tse_top, row by row: M9 straps of VDD_TX, VDD_AO and VSS every 20 um across the die (x 4.16, 10.826 and 17.492 + 20 n), M8 pairs of VDD_TX and VSS over each tile row and of VDD_AO and VSS over the strip, and one M8 VDD_AO strap along each band, which takes VDD_AO from the strip's bumps over the M9 straps. The sign-off's static drop with these bumps is given in the README.

clk_tx enters at the south centre, with the same budget and driver as at tse_top. Its trunk runs up the centre channels to the strip and on to the north band, and the south spine is delayed so that both rows' tiles see the same clock at SS (plan, Two-row top). hclk enters on the west edge. Scan works as at tse_top: the same 36 chains and lengths (4c to 4c + 3 through the clamps of tile c, 32 and 33 on clk_tx from the north band to the south band, 34 and 35 on hclk), only their ports stand on the side edges as above. The sign-off's power of the block in its workload is 61.59 mW with tiles and SRAMs (tse_top 61.50 mW), and the standard-cell power, idle share and SLVT share are in the README.

Changes in release 2.1
----------------------

Release 2.1 is the base of release 2.0's RTL with spare cells in both levels, and on it the top's ECO that adds IRQ_STATUS bit 10 (KS_COMPLETE), with IRQ_ENABLE bit 10, as a metal-only change. The block delivered is the ECO top. Its outline, ports, pins and pin order, supplies, bumps, timing modes, port budgets and exceptions are those of release 2.0.

Firmware can enable bit 10 to learn that the keystream buffer has become complete (interface specification, IRQ_STATUS). Bits 31:11 of both registers read 0, as bits 31:10 did.

The spare cells stay in the base layers of every later respin:

.. list-table::
   :header-rows: 1

   * - cell
     - tse_tile (8 groups), each tile
     - tse_top (16 groups)
     - used by the ECO of release 2.1
   * - INVx1
     - 16
     - 32
     - 8
   * - BUFx2
     - 8
     - 16
     - 0
   * - NAND2x1, NOR2x1
     - 16 each
     - 32 each
     - 5 and 9
   * - AOI21x1, OAI21x1
     - 8 each
     - 16 each
     - 4 and 5
   * - AOI22x1, OAI22x1
     - 8 each
     - 16 each
     - 0 and 2
   * - XOR2x1, XNOR2x1
     - 8 each
     - 16 each
     - 0
   * - AO22x1
     - 8
     - 16
     - 1
   * - SDFHx1 (on a clock leaf, D, SE and SI tied low)
     - 16
     - 22
     - 2, on hclk
   * - ICGx1 (clock tied low)
     - 2
     - 4
     - 0
   * - TIELOx1 (one a group)
     - 8
     - 16
     - their nets lose the pins that the ECO frees
   * - all
     - 138 (18.84 um2)
     - 266 (34.03 um2)
     - 36

The ECO changes only wires and vias on M1 to M7 with the vias V1 to V6 between them. Every cell and its place, the fill, the clock tree, the pins and the layers V7, M8, V8 and M9 are those of the base, which the sign-off's frozen check holds against the base's final layout. A respin of release 2.1 therefore takes new masks for M1 to M7 and V1 to V6 only.

The two new registers are spare flops outside the scan chains. They capture in every shift cycle and come up unknown in scan tests, so irq and ahb_hrdata[10] must be masked in the scan compares, and the new logic (36 cells) is tested by no pattern. The scan chains and their lengths are those of release 2.0.

The workload's standard-cell power with the spares is 75.641 mW at TT (release 2.0: 75.322 mW), and with the glitch power of the eight tiles, measured with their extracted delays (run record Glitch power of the tile), 77.761 mW, against the target of 86.5 mW. The spares take 0.244 mW in the tiles and 0.028 mW at the top, most of it in the spare flops' clock pins.

``make handoff-eco`` writes the top's hand-off from the ECO top into build/handoff/tse_top_eco, and ``make handoff`` the tile's (and the base top's) into build/handoff. The tile of release 2.1 is that of the base, with its spares.

Changes in release 2.0
----------------------

Release 2.0 implements both levels again. The tile lost its 1,328 term registers, so its outline was derived again, and the top's outline follows from the smaller tile. CHAINS (0x0034) is part of the RTL, so one build and one hand-off serve each level. The chip must take up these changes:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - block outline (um)
     - 695.952 x 139.32
     - 668.304 x 133.92
   * - tile outline and pitch (um)
     - 77.76 x 82.08, pitch 87.696
     - 74.304 x 77.76, pitch 84.24
   * - signal pin positions
     - as in flow/pins/tse_top.tsv
     - moved with the tiles and lanes (Pins), north pins at y 133.728
   * - M9 supply straps (VDD_TX, VDD_AO, VSS)
     - 35, 35 and 34, up to y 137.169
     - 34, 33 and 33, up to y 131.769, at the same x
   * - scan chain lengths
     - 1,588 to 1,589 in the tiles, 1,341, 1,349, 787 and 779 in the top
     - 1,256 to 1,257 in the tiles, 1,345, 1,345, 783 and 783 in the top
   * - power and static drop
     - given in Supplies and bumps
     - run record Clean run of release 2.0
   * - hand-off
     - ``make handoff`` and ``make handoff-eco``, with the ECO top in build/handoff/tse_top_eco
     - ``make handoff`` alone, build/handoff/tse_tile and build/handoff/tse_top

Port names, directions, sides, layers and the order along each side are those of release 1.1. So are the supplies, the bump rows and columns, the register map, the UPF's names (the clamp enable is tile_clamp_open), the timing modes and the port budgets and exceptions of every mode.

Outline and layers
------------------

The origin is the block's south-west corner. Each tile's lower-left corner is given for chain c.

.. list-table::
   :header-rows: 1

   * - item
     - position and size (um)
     - note
   * - tse_top
     - 668.304 x 133.92 (89,499 um2), core inset 2.16
     - aspect 4.99 to 1
   * - tse_tile
     - 74.304 x 77.76, at (2.16 + 84.24 c, 7.56), R0
     - channels of 9.936 between tiles
   * - south band
     - y 2.16 to 7.56, the whole width
     - tile clock gates, clamps, DAC registers, clk_tx spine
   * - north strip
     - y 85.32 to 131.76, the whole width
     - port logic, packet logic, SRAMs
   * - u_sts_ram0 to u_sts_ram3
     - 16.72 x 42 each, at (181.008, 89.76) MY, (218.16, 89.76) R0, (433.728, 89.76) MY, (470.88, 89.76) R0
     - fakeram_256x64
   * - routing
     - signals M2 to M7, supply straps M8 and M9
     - tiles M2 to M6

The LEF abstract obstructs M1 to M9 over the whole outline, so no chip-level wire may cross the block. The outline and the placements are those of the final DEF of the top.

Pins
----

Every signal pin is a 0.024 x 0.384 um M5 shape on the die edge, with its centre at y 0.192 on the south edge and at y 133.728 on the north edge. The east and west edges carry no pins. The x values below are pin centres from the final DEF of the top, which agrees with its LEF abstract.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
     - order
   * - dac0_data[223:0]
     - 3.612 to 74.988
     - bit 0 at the west end
   * - dac1_data[223:0]
     - 87.852 to 159.228
     - bit 0 at the west end
   * - dac2_data[223:0]
     - 172.092 to 243.468
     - bit 0 at the west end
   * - dac3_data[223:0]
     - 256.332 to 327.708
     - bit 0 at the west end
   * - clk_tx
     - 334.140
     - die centre
   * - dac4_data[223:0]
     - 340.572 to 411.948
     - bit 0 at the west end
   * - dac5_data[223:0]
     - 424.812 to 496.188
     - bit 0 at the west end
   * - dac6_data[223:0]
     - 509.052 to 580.428
     - bit 0 at the west end
   * - dac7_data[223:0]
     - 593.292 to 664.668
     - bit 0 at the west end

Each DAC port lies under its own tile, and each lane's 14 pins lie under the lane that drives them. Within a lane the pins are 0.288 um apart, and the lanes repeat every 4.509 um (the tile's core width over 16), so lane l of chain c starts at about x 3.612 + 84.24 c + 4.509 l. The formula is within 0.04 um of every lane's first pin, which stands on the nearest M5 track.

North edge
~~~~~~~~~~

The north pins stand at a pitch of 0.192 um. Listed from west to east:

.. list-table::
   :header-rows: 1

   * - ports
     - x (um)
     - order
   * - scan_in[4c+k] and scan_out[4c+k], k = 0 to 3, for tile c
     - 38.556 + 84.24 c to 39.900 + 84.24 c
     - over the middle of tile c, pairs in then out, k rising eastward
   * - ahb_hresp, ahb_hreadyout
     - 309.708, 309.900
     -
   * - ahb_hrdata[31:0]
     - 310.092 to 316.044
     - bit 0 at the east end
   * - ahb_hready
     - 316.236
     -
   * - ahb_hwdata[31:0]
     - 316.428 to 322.380
     - bit 0 at the east end
   * - ahb_hprot[3:0], ahb_hburst[2:0], ahb_hsize[2:0]
     - 322.572 to 324.300
     - bit 0 of each at its east end
   * - ahb_hwrite, ahb_htrans[1:0]
     - 324.492 to 324.876
     - bit 0 at the east end
   * - ahb_haddr[15:0]
     - 325.068 to 327.948
     - bit 0 at the east end
   * - ahb_hsel
     - 328.140
     -
   * - hclk, hresetn, tx_resetn, pwr_tx_req, pwr_tx_good, irq, test_mode, scan_en
     - 333.564 to 334.908
     - in this order, west to east
   * - scan_in[32], scan_out[32] to scan_in[35], scan_out[35]
     - 335.340 to 336.684
     - pairs in then out
   * - mac_tdata[31:0]
     - 340.140 to 346.092
     - bit 0 at the west end
   * - mac_tvalid, mac_tlast, mac_tready
     - 346.284 to 346.668
     -
   * - sts_tdata[63:0]
     - 346.860 to 358.956
     - bit 0 at the west end
   * - sts_tvalid, sts_tlast, sts_tready
     - 359.148 to 359.532
     -

The tile's own pins matter only for its hand-off views. They are on M5 as well, in the same 0.024 x 0.384 um shape: samples[223:0] and scan_out[3:0] on its south edge, clk_tx at its south edge centre (x 37.164), and tile_rst_n, the chip and configuration inputs, scan_en and scan_in[3:0] on its north edge (y 77.568). Its supply pins are its M6 straps.

Supplies and bumps
------------------

VDD_AO and VDD_TX are at the same voltage (0.63 V at the sign-off corner), so no level shifters are needed. VDD_TX feeds only the tiles' own grids and comes from the PMIC rail that pwr_tx_req controls. VDD_AO feeds every top cell, the clamps and the SRAMs, and must stay up whenever VDD_TX is switched.

The block's supply pins are its M9 straps, 2 um wide and running from y 2.151 to 131.769 um. Each net has a strap every 20 um:

.. list-table::
   :header-rows: 1

   * - net
     - M9 strap centres (um)
     - straps
   * - VDD_TX
     - x 4.16 + 20 n
     - 34
   * - VDD_AO
     - x 10.826 + 20 n
     - 33
   * - VSS
     - x 17.492 + 20 n
     - 33

VSS is one net on the die. Each tile's VSS leaves the tile on its M6 pins, which the top's M7 straps pick up and join to the M8 pairs over the tiles and to the M9 straps, so the tiles' ground and the top's ground meet in the top's own grid and every VSS bump feeds both. VDD_TX reaches the tiles the same way. The south band's VDD_AO comes from the north strip's bumps, about 110 um away, through the VDD_AO M9 straps that cross every tile and an M8 strap along the band.

The block has no bump or pad shapes of its own. The static drop was signed off with bumps at a 50 um pitch in three rows and in columns from x 29 um. Each bump stands on the nearest M9 strap of its net and was fed at three points 6 um apart along it. The chip's bump plan must put the bumps there, or the drop must be checked again with the chip's own positions.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - over
     - nets and strap x (um)
   * - 20
     - tiles
     - VDD_TX at 24.16 + 100 k (k = 0 to 6), VSS at 77.492 + 100 k (k = 0 to 5)
   * - 70
     - tiles
     - VSS at 37.492 + 100 k (k = 0 to 6), VDD_TX at 84.16 + 100 k (k = 0 to 5)
   * - 120
     - north strip
     - VDD_AO at 30.826 + 100 k (k = 0 to 6), VSS at 77.492 + 100 k (k = 0 to 5)

That gives 13 VDD_TX, 7 VDD_AO and 19 VSS bumps. The rows and columns are those of release 1.1, and every strap x above is still an M9 strap of its net in the final DEF of the top, with each feed point within the strap's length. The last column is at x 629 um, over u_tile7, whose east edge lies 37.144 um further east at x 666.144 um. In release 2.0 the worst VDD_TX drop is 0.65%, inside u_tile5, and the worst VDD_AO drop, 1.61%, is at the clk_tx spine in the south band.

The figures below are those of the clean run of release 2.0, beside release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 2.0
     - from
   * - static drop, top, VDD_AO
     - 1.8%
     - 1.39%
     - 1.61%
     - top sign-off
   * - static drop, top, VDD_TX
     - 1.8%
     - 1.43%
     - 0.65%
     - top sign-off
   * - static drop, top, VSS
     - 1.8%
     - 1.47%
     - 0.87%
     - top sign-off
   * - static drop inside a tile, VDD_TX
     - 0.6%
     - 0.23%
     - 0.23%
     - tile sign-off
   * - power in the workload, whole block
     -
     - 79.29 mW, of which the tiles and SRAMs 70.79 mW
     - 61.34 mW, of which the tiles and SRAMs 52.88 mW
     - top sign-off
   * - power in the workload, one tile
     -
     - 7.78 mW
     - 5.55 mW
     - tile sign-off
   * - standard-cell power in the project's workload, TT
     -
     - 101.785 mW
     - 75.322 mW
     - check-power
   * - idle standard-cell power
     - 15% of full load
     - 2.6%
     - 3.6%
     - check-power

The plan shares 2.4% of static drop at the workload's power between the tile (0.6%) and the top (1.8%), and it sets no share for the bumps and the package. Every SRAM is counted at 2 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - pin
     - period
     - setup and hold uncertainty
   * - clk_tx
     - the DAC
     - south edge centre
     - 667.735 ps (1.4976 GHz)
     - 20.03 ps, 8 ps
   * - hclk
     - the fabric, asynchronous to clk_tx
     - north edge
     - 2.5 ns (400 MHz)
     - 75 ps, 8 ps
   * - shift
     - the tester, on both clk_tx and hclk
     - both clock pins
     - 10 ns (100 MHz)
     - 300 ps, 8 ps

The constraints assume a BUFx8 driving each clock pin and a BUFx4 driving every other input, with 3 fF on each DAC lane and 5 fF on every other output.

The DAC samples its lanes with the clock that it sends to clk_tx. The DAC lanes are therefore constrained from the clock at the clk_tx pin, through the block's own tree, with 300 ps of output delay and a minimum output delay of 0 in every mode. The 300 ps is the chip's share, and it must cover the clk_tx wire from the DAC to the pin, the lane wires back to the DAC and the DAC's setup. Inside the block the DAC row takes its clock straight from the spine at the pin, with one gate and one leaf buffer, and is not balanced against the tiles.

The figures below are those of the clean run of release 2.0, beside release 1.1's (the insertion and the spread of release 1.1 were not recorded, and release 1.0's stand in).

.. list-table::
   :header-rows: 1

   * - figure, SS, extracted
     - budget
     - release 1.1
     - release 2.0
     - from
   * - insertion from the clk_tx pin to the DAC registers
     - 220 ps
     - 204.9 to 216.2 ps (release 1.0)
     - 204.1 to 211.1 ps
     - make clock-report
   * - DAC registers about their mean arrival
     - 33.4 ps
     - -5.7 to +5.6 ps (release 1.0)
     - -3.8 to +3.2 ps
     - make clock-report
   * - slack on the DAC ports
     - 0
     - 15.5 ps
     - 32.1 ps
     - top sign-off
   * - setup slack, every mode
     - 0
     - 15.5 ps
     - 32.1 ps
     - top sign-off
   * - hold slack, FF, every mode
     - 0
     - 8.5 ps
     - 1.0 ps (scan inputs of the tiles)
     - top sign-off

hclk serves only the north strip. The AHB-Lite and stream budgets count from the mean hclk arrival at the block's registers, so the block's own hclk insertion is not part of them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - assertion
     - release
   * - hresetn
     - 8 hclk cycles
     - synchronous to hclk
     - synchronous to hclk, timed with the AHB-Lite inputs
   * - tx_resetn
     - 32 clk_tx cycles
     - asynchronous
     - asynchronous, through the block's reset synchronizer

Both clocks must run during either reset. The interface specification fixes no order between the two resets, because each domain sees the other's reset through a synchronizer and clears its half of every crossing. STATUS.TX_UP rises 2 or 3 hclk cycles after the clk_tx domain leaves reset. A queued AHB write (PWR, OFFSET, COEF or START) waits with ahb_hreadyout low while TX_UP is 0, so firmware should read TX_UP before its first queued write, to avoid stalling the bus for as long as tx_resetn is held.

After tx_resetn the power controller starts in DOWN with pwr_tx_req low, waits 2048 clk_tx cycles and for pwr_tx_good to be low, and then rests in OFF, so TILES_OFF and PWR_OFF come at least 1.37 us after the release. The PMIC must therefore answer pwr_tx_good low at power-on. hresetn alone leaves the tiles powered and keeps their contents.

Power sequence and isolation
----------------------------

The PMIC handshake is four-phase, with both wires asynchronous. pwr_tx_req comes from a register on clk_tx, and pwr_tx_good passes a two-flop synchronizer on clk_tx before use. The PMIC must answer each change of pwr_tx_req within 2048 clk_tx cycles (1.37 us). Otherwise PWR_TIMEOUT is set 2051 cycles after the change and the controller keeps waiting. The controller raises pwr_tx_req only in OFF with pwr_tx_good low, and lowers it only once pwr_tx_good has risen, or at tx_resetn. A PMIC may answer a request that tx_resetn withdrew, so after the release the controller reaches OFF only once 2048 cycles have passed and pwr_tx_good is low.

The clamps are AND gates in the always-on south band on every tile output, the tiles' scan outputs included. Power-up runs as follows:

1. A PWR write with ON at 1 reaches the controller through the command queue, and pwr_tx_req rises.
2. The PMIC brings VDD_TX up and raises pwr_tx_good.
3. The tile clocks run with the tile reset asserted for 16 cycles, then with the reset released for 8 cycles. The clamps stay set.
4. The clamps open, STATUS.TILES_READY rises and PWR_READY is set.

Power-down waits until any running packet has drained, and a power-down written while the controller still waits for pwr_tx_good to rise waits for it. The clamps are then set, the tile clocks stop, the tile reset is asserted and pwr_tx_req falls. The controller reaches OFF, and PWR_OFF is set, when pwr_tx_good has fallen. If pwr_tx_good falls while the tiles are on or coming up, the clamps are set in the same cycle as the synchronized level falls, PWR_LOST is set and the controller goes down, and it stays off until the next PWR write. Every DAC lane reads zero between packets and while the tiles are off.

Firmware after power-up
-----------------------

The tiles lose their offsets and coefficients whenever VDD_TX goes down, so after every power-up (PWR_READY) firmware loads each chain again:

1. Wait for STATUS.TILES_READY.
2. For each chain c, write OFFSETc first, because each coefficient is placed with the offset written before it and an offset write clears the chain's COEF_VALID bit.
3. Write the chain's 48 x FIR_SPAN coefficients (336 at FIR_SPAN 7), each once.
4. Check that STATUS.COEF_VALID (bits 15:8) reads 0xFF.

tx_resetn and a loss of pwr_tx_good both take VDD_TX down, so they too end in a reload. hresetn clears COEF_VALID as well, although the tiles keep their coefficients then. OFFSET and COEF writes get ERROR while TILES_READY is 0 or BUSY is 1. A START does not check COEF_VALID.

From release 1.1, a product that uses fewer than eight antennas clears the CHAINS bits (0x0034) of its unused chains once after hresetn, with BUSY at 0. CHAINS keeps its value through tx_resetn and power cycles of the tiles, and hresetn sets it back to 0xFF. The unused chains need no offset or coefficients, and their DAC lanes stay at zero in every packet.

Scan
----

Every functional flop is a scan flop (SDFH), the power controller's included. The chains are stitched from each flop's inverting QN output to the next flop's SI, so a bit is inverted at every flop. The reset synchronizer and the SRAMs are outside the chains.

.. list-table::
   :header-rows: 1

   * - scan_in and scan_out bits
     - chains
     - clock
     - supply
     - flops a chain
   * - 4c to 4c + 3
     - the four chains of tile c, through the clamps
     - clk_tx
     - VDD_TX
     - 1,256 for bit 4c, 1,257 for the others (release 1.1: 1,588 to 1,589)
   * - 32, 33
     - the top's clk_tx registers, beginning and ending in the DAC row
     - clk_tx
     - VDD_AO
     - 1,345 each (release 1.1: 1,341 and 1,349)
   * - 34, 35
     - the top's hclk registers
     - hclk
     - VDD_AO
     - 783 each (release 1.1: 787 and 779)

The chain lengths are those of the final layouts, and the project's scan check flushes every chain of both levels. The layout stitched every chain again, so the test patterns must be generated again for release 2.0. CHAINS and its address-phase flag (nine flops) are in chain 34 and the eight packet_chains flops in chain 33, stitched like every other register of their clock.

In the clean run of release 2.0 the scan check gave ``SCAN PASS: 4 chains of 1256 to 1257 flops`` at the tile and ``SCAN PASS: 36 chains of 783 to 1345 flops`` at the top.

Scan is entered with the tiles powered, and test_mode is held at 1 for the whole test. test_mode forces pwr_tx_req high so that shifting cannot remove VDD_TX, opens the clamps only while the raw pwr_tx_good is high, and bypasses the reset synchronizer. scan_en selects shifting through every chain. Both clock pins take the 10 ns shift clock, and the capture cycle runs on it as well, so no capture is timed at speed. The scan ports and scan_en have 3 ns outside the block in shift, counted on their chain's clock (scan_en on both). In operation scan_en and test_mode must be held at 0.

Timing modes
------------

The sign-off times the top in three modes, and the tile in func and shift. Each mode has its own constraints, which the hand-off carries.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
     - timed
   * - func
     - clk_tx 667.735 ps, hclk 2.5 ns
     - scan_en 0, test_mode 0
     - every path in operation
   * - tiles_off
     - clk_tx 667.735 ps, hclk 2.5 ns
     - scan_en 0, test_mode 0, every clamp enable 0
     - the top with the tiles isolated, with no path from a tile through its clamps
   * - shift
     - both ports at 10 ns
     - test_mode 1, scan_en free
     - shift (scan_en 1), capture (scan_en 0) and scan_en from its pin to every SE pin, all on the shift clock

The port budgets outside the block are the same in every mode except for the scan ports:

.. list-table::
   :header-rows: 1

   * - ports
     - clock and reference
     - outside (max, min)
   * - dac0_data to dac7_data
     - clk_tx at the clk_tx pin
     - 300 ps, 0
   * - AHB-Lite, with hresetn and irq
     - hclk, mean arrival
     - 1.25 ns, 0
   * - mac and sts streams
     - hclk, mean arrival
     - 1.0 ns, 0
   * - scan_in and scan_out, func and tiles_off
     - the chain's clock, mean arrival
     - 100 ps, 0
   * - scan_in, scan_out and scan_en, shift
     - the chain's clock, mean arrival (scan_en on both clocks)
     - 3 ns, 0

The scan ports carry nothing in operation, and their 100 ps there only keeps every endpoint timed. The crossings between the clocks and the asynchronous ports are bounded by the exceptions below, which integration must carry over together with the SRAM's derate:

.. list-table::
   :header-rows: 1

   * - constraint
     - modes
     - reason
   * - set_max_delay -ignore_clock_latency 667.735 ps between clk_tx and hclk, both ways (10 ns in shift, from the registers of each clock and hresetn)
     - all
     - Gray pointers, synchronizer inputs and held data settle within one clk_tx period
   * - set_false_path -hold on the same paths
     - all
     - the clocks are asynchronous
   * - set_max_delay -ignore_clock_latency 1917.735 ps from hresetn to clk_tx
     - func, tiles_off
     - the 1.25 ns AHB-Lite budget and one clk_tx period to the synchronizer
   * - set_max_delay 667.735 ps from pwr_tx_good and tx_resetn to their synchronizers (u_power_ctrl.u_good_sync.first and both stages of u_tx_reset_sync), set_false_path -hold on the same paths
     - func, tiles_off
     - asynchronous inputs into synchronizers
   * - set_max_delay 10 ns from pwr_tx_good and tx_resetn, set_false_path -hold from them
     - shift
     - test_mode bypasses the reset synchronizer and opens the clamps on the raw pwr_tx_good, and the tester holds both steady around every capture edge
   * - set_max_delay -ignore_clock_latency 667.735 ps to pwr_tx_req, set_false_path -hold to it
     - func, tiles_off
     - the PMIC samples it asynchronously
   * - set_timing_derate 0.90 early and 1.10 late on fakeram_256x64
     - all
     - the SRAM has a typical view only

Not timed: hold between clk_tx and hclk, hold on pwr_tx_good, tx_resetn and pwr_tx_req, the paths of tx_resetn that pass only the redundant term of the synthesized reset bypass in func and tiles_off (test_mode at 0 holds it off), pwr_tx_req in shift (test_mode holds it high), test_mode in any mode, and scan_en outside shift. The sign-off times the top against the tile's Liberty views and not flat. In the clean run of release 2.0 the project's flat check of both levels, with both netlists and their parasitics, met setup (33.7 ps at SS) and hold (5.7 ps at FF) in func and tiles_off, and in shift met hold by 14.0 ps at SS and 5.7 ps at FF (release 1.1: 21.8, 6.3, 21.9 and 6.3 ps).

The mode constraints find their reference registers through at_mean_arrival, a procedure of the sign-off's SDC library, which names the register nearest the mean arrival of a clock. A chip-level timer without it needs that reference pin written out.

The SRAM
--------

The kit's fakeram_256x64 has a typical Liberty view only, and it serves every corner. Every figure that rests on the SRAM is therefore an estimate: its paths at SS and FF (its own delays derated by 10% in the constraints), its power (2 mW for each accessed SRAM) and the drop that this power causes. The kit has no layout for it either, so the four instances are empty in the top's GDS and only their LEF stands for them. The SRAMs are on VDD_AO with their M4 supply pins joined to the top's M5 straps.

Hand-off files
--------------

``make handoff`` builds the files of each level in ``build/handoff/LEVEL/`` (tse_top and tse_tile) from its final database:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - GDS
     - the level's layout, for the top with the tiles' GDS and without SRAM layout
   * - LEF
     - abstract with the outline, pins and obstructions
   * - Liberty
     - timing views at SS, TT and FF
   * - Verilog
     - the final netlist, plain and with supply pins
   * - SPEF
     - parasitics at the kit's one extraction corner
   * - SDC
     - one file for each mode (func, tiles_off and shift for the top, func and shift for the tile), and the base constraints that func and tiles_off source
   * - UPF
     - the power intent, constraints/LEVEL.upf
   * - MANIFEST
     - size, sha256 and commit of every file

This is the only hand-off of release 2.0. The top's tiles are those of the same run, and the target stops if the tile's LEF, Liberty or GDS is not the one that the top was built with. The top's UPF names the clamp enable tile_clamp_open, the RTL's net. Synthesis does not keep that name, so the top's last layout stage gives it to the routed net, and the final netlist carries it. The separate hand-off of release 1.1's ECO top (``make handoff-eco``, ``build/handoff/tse_top_eco/``) no longer exists.
