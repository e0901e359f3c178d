Tile size at the first synthesis
================================

The plan estimated 35,000 cells a tile and 28,000 of the top's own. The first synthesis of the tile at SS, with the LVT and SLVT libraries, registers kept under their RTL names and 667.735 ps as the clock, gave far fewer cells at every accepted span:

.. list-table::
   :header-rows: 1

   * - FIR_SPAN
     - cells
     - flops
     - area (um2)
     - worst stage, no wires (ps)
   * - 4
     - 10,251
     - 3,976
     - 1,822
     - 552
   * - 5
     - 11,419
     - 4,769
     - 2,168
     - 570
   * - 6
     - 12,860
     - 5,562
     - 2,488
     - 578
   * - 7
     - 15,014
     - 6,355
     - 2,859
     - 592

The flops follow 793 x FIR_SPAN + 804. Span 7, the largest that the specification accepts, comes nearest the planned size, so FIR_SPAN is 7. The logic was not padded to reach the estimate, and the planned size is corrected in the plan.

The coefficient banks then moved from one clock gate a word to one gate a lane with a load enable a word, because the testbench ran at about 2 us of simulated time per second with 2,688 gated clocks in the top (see the bench speed record). That added the load multiplexers and took the tile to 22,970 cells and 3,441 um2 at synthesis. The worst stage is the final sum and saturation, which synthesis builds as a ripple adder because its estimate just fits.
