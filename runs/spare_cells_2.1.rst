Spare cells of release 2.1
==========================

Release 2.1 builds both levels again from release 2.0's RTL with spare cells in their base layers (plan, Spare cells (release 2.1)). The figures are those of the clean run of release 2.1 beside the clean run of release 2.0.

Spares by level and kind
------------------------

flow/spares.tcl places them at the end of the tree stage and writes spares.tsv beside each level's results.

.. list-table::
   :header-rows: 1

   * - cell
     - tse_tile, each of 8 tiles
     - tse_top
   * - INVx1
     - 16
     - 32
   * - BUFx2
     - 8
     - 16
   * - NAND2x1, NOR2x1
     - 16 each
     - 32 each
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 8 each
     - 16 each
   * - XOR2x1, XNOR2x1, AO22x1
     - 8 each
     - 16 each
   * - SDFHx1
     - 16
     - 22
   * - ICGx1
     - 2
     - 4
   * - TIELOx1
     - 8
     - 16
   * - all, and their area
     - 138, 18.84 um2
     - 266, 34.03 um2
   * - share of the level's placed cells
     - 0.58% of 23,821
     - 1.21% of 22,042

The top's six groups along the north strip have no leaf of any clock within 20 um but one (group 12, on the packet clock), so five of them have no flops and the top has 22 rather than 32. A first build hung those flops on leaves up to 258 um away, and the sign-off's clocks check failed on their slew (127 ps at TT against 60 ps on spare_g15_flop_0/CLK, eight pins over). The leaf is now the one whose buffer is nearest, within 20 um, and the DAC rows' clocks are excluded.

What the spares changed
-----------------------

The spares cost the tile 0.35 points of utilization and 24.8 uW of sign-off power, and the top about 0.2 mW with its tiles. The top's repair after the tree cloned the gate that drives the clamp enable in the first build with the new tile views, which left the sample clamps behind a net that the UPF does not name (check-upf failed). The enable's driver and net are now kept through that repair (flow/tse_top/keep_nets.tcl). check-scan counted the spare flops, which are in no chain, and now leaves them out and checks them against the spare table.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - from
   * - tile setup at SS
     - 37.7 ps
     - 35.4 ps (stage 3 to 4)
     - sign-off slack
   * - tile hold at FF
     - 8.6 ps
     - 8.9 ps
     - sign-off slack
   * - top setup at SS
     - 32.1 ps (a DAC port)
     - 33.2 ps (a DAC port)
     - sign-off slack
   * - top setup inside the top at SS
     - 41.1 ps
     - 65.6 ps
     - sign-off slack
   * - top hold at FF
     - 1.0 ps (a tile's scan input)
     - 3.1 ps (a tile's scan input)
     - sign-off slack
   * - tile cell area
     - 3,636.9 um2
     - 3,655.9 um2
     - sign-off placement
   * - tile utilization, placed and final
     - 65.3%, 67.1%
     - 65.7% with the spares, 67.5%
     - check-floorplan-placed, sign-off placement
   * - top cell area (the sign-off's count)
     - 3,107.9 um2
     - 3,120.6 um2
     - sign-off placement
   * - wire length, tile and top
     - 114,184 and 168,554 um
     - 114,370 and 167,700 um
     - sign-off routing
   * - cells at synthesis, top
     - 15,551
     - 15,540 (the tile's views changed)
     - sign-off size
   * - tile power, sign-off workload at TT
     - 5.545 mW
     - 5.570 mW (spares 20.4 uW of it)
     - sign-off power
   * - top power with tiles and SRAMs
     - 61.34 mW
     - 61.55 mW
     - sign-off power
   * - workload standard-cell power at TT
     - 75.322 mW
     - 75.641 mW (spares 0.272 mW of it)
     - check-power, power-breakdown
   * - workload with the tiles' glitch power
     - 77.438 mW (measured on release 2.0's tile)
     - 77.761 mW
     - check-glitch
   * - idle power
     - 2.708 mW, 3.6%; 6.5% against chains 4 to 7 out
     - 2.848 mW, 3.8%; 6.8% against chains 4 to 7 out (41.920 mW)
     - check-power
   * - static drop
     - tile 0.23%; top VDD_AO 1.61%, VDD_TX 0.65%, VSS 0.87%
     - tile 0.22%; top VDD_AO 1.60%, VDD_TX 0.66%, VSS 0.89%
     - sign-off ir

Everything else of release 2.0 holds again at the same figure: the outlines, pins and pin order (check-pins), the scan chains (4 of 1,256 to 1,257 flops in the tile, 36 of 783 to 1,345 at the top), the isolation in its four states and the UPF (1,824 of 1,824 outputs clamped), the latency of 6 cycles and 16 samples a cycle, coverage (tile 100% and 100%, top 99.5% and 99.5%) and mutants (tile 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20, the same survivors 95, 6 and 24).
