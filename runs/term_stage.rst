Term stage
==========

The power breakdown of release 1.1's design (run record Power before release 2.0) put 25.3 of the workload's 101.8 mW in the tiles' term registers and most of the tiles' 21.4 mW of clock tree in driving them and the other flops that are loaded in every cycle. A term is a fixed function of the lane's coefficients and of a few window and select bits, so release 2.0 holds those bits in stage 3 in place of the terms (plan, Term stage). Three forms of the change were placed, each from the same RTL otherwise, at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage 3
     - flops a tile
     - placed setup slack at SS, ideal clocks
     - workload power
     - result
   * - window copies and one phase select for each of the four copies
     - 4,991
     - 5.6 ps, from slot_select_late through two inverters and a 33-load buffer into the term gates and four full adders
     - not measured
     - the phase select drives 336 gates, and its buffers took 92 ps of the path
   * - window copies and a phase select for each lane, in the tile
     - 5,027
     - 15.3 ps
     - 75.36 mW (75.21 mW in a first build)
     - kept
   * - all of stage 3 inside each lane, 20 flops a lane
     - 5,219
     - 25.3 ps
     - 77.21 mW
     - 2.0 mW more in the workload for equal slack after the tree (flow's report 34.3 ps against 33.1 ps), so not kept

The kept form was built to GDS at both levels (``make views-top``), with the tile's sign-off and the project's checks, and its power was broken down as before (``make check-power power-breakdown``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 design (commit 72c4f54 build, or release 1.1's clean run)
     - term stage (commit fde9dcd build)
   * - workload standard-cell power at TT, power check
     - 101.78 mW
     - 75.36 mW (-26.0%)
   * - idle power against the workload
     - 2.7%
     - 3.6%
   * - mean tile in the workload
     - 11.26 mW
     - 7.96 mW
   * - the top's own cells in the workload
     - 11.69 mW
     - 11.69 mW
   * - tse_tile sign-off power
     - 7.78 mW
     - 5.55 mW (-28.8%)
   * - tse_tile setup slack at SS, sign-off
     - 73.2 ps
     - 37.7 ps
   * - tse_tile hold slack at FF, sign-off
     - 5.9 ps
     - 8.6 ps
   * - tile flops
     - 6,355
     - 5,027
   * - tile cells at synthesis
     - 22,970
     - 21,730
   * - tile standard cells in the final layout (fill aside), and their area
     - 26,568, 4,194.0 um2
     - 24,525, 3,661.5 um2
   * - clock buffers of the tile
     - 471
     - 398
   * - tile utilization, placed (check-floorplan-placed) and final
     - 66.7%, 69.4%
     - 65.3%, 67.1%
   * - tile outline
     - 77.760 x 82.080 um
     - 74.304 x 77.760 um
   * - SLVT share, tile
     - 3.8%
     - 8.1%

By kind, the workload moved as follows (mW, all levels):

.. list-table::
   :header-rows: 1

   * - kind
     - before
     - after
   * - clock buffers and gates
     - 24.69
     - 17.00
   * - flops' internal power
     - 45.08
     - 23.67
   * - switching of flop outputs
     - 2.53
     - 1.25
   * - combinational logic
     - 28.91
     - 32.86
   * - leakage
     - 0.57
     - 0.58

The combinational power rose by 4 mW. The term logic now drives the carry-save tree directly, and the buffers that carry the phase selects and window bits to the term gates (375 in each tile, 9.37 mW in all) replace the 107 that fed the term registers (7.67 mW). The tile's worst path is now the stage 3 to 4 path, and the sign-off repaired it with SLVT cells, which raised the tile's SLVT share from 3.8% to 8.1%, well inside 25%.

Left out
--------

The activity comes from simulations without cell delays. The term logic's inputs arrive at different times (the phase selects through their buffers, the window and coefficients directly), and the carry-save tree behind it is deep, so the glitches that this change adds are not in the 75.36 mW. The sign-off's power check says the same of its own figure. No simulation with delays was run.
