Shift, capture and the scan enable
==================================

Until this run shift mode held scan_en at 1 by case analysis and func held it at 0, so no mode timed the capture cycle of a scan test or the scan enable from its port to the SE pins. The DAC lanes in shift also counted their 300 ps from the mean clk_tx arrival, which the project's flat timing takes from the tiles' registers as well, and there they missed hold by 49.1 ps at SS and 43.4 ps at FF.

Shift mode now leaves scan_en free, with 3 ns outside on both clocks, and holds only test_mode at 1. The shift cycles, the capture cycle (every functional path on the 10 ns shift clock, the reset synchronizers bypassed, the clamps opened by test_mode) and scan_en into every SE pin are then timed under the one mode. The DAC lanes count from the clk_tx pin as they do in operation, and the streams have 1.0 ns.

The first timing run of the top with these constraints, on the layouts signed off at commit 1ea1c68, found 20 hold misses from scan_en:

.. code-block:: text

   fail hold/shift/SS: -0.003589 ns (at least 0), scan_en to u_sequencer.count[12]$_DFFE_PP_/SE; 20 of 13311 endpoints miss, by 0.04331 ns in all

The packet logic's branch runs about 100 ps behind the register nearest the mean clk_tx arrival, through four delay buffers ahead of its clock gate, and scan_en reached it through three buffers in 111 ps. The flow had never timed scan_en, so nothing had repaired that path. The tree and the ECO stage of the top now read a constraint file of their own that gives scan_en its hold bound on both clocks and leaves its setup to shift mode, because the tiles' SE networks take 990 ps at SS and can't meet 667 ps. The tile needed no change, as its shift hold passed with the same margin as before. Giving scan_en the whole functional budget in the flow's constraints was tried first and stopped at the floorplan's repair with -591 ps into u_tile0/scan_en.

The capture cycle also showed in the crossings check, which failed on 4,336 unlisted crossings in shift: tx_resetn reaches the clk_tx registers through the test-mode bypass of the reset synchronizer, and pwr_tx_good reaches the DAC registers through the clamps that test_mode opens. Both are listed for shift, as other, with that reason.

Figures of the sign-off before (the last whole runs at commit 1ea1c68, scan_en held at 1) and after (the clean run of release 1.0), at SS and FF:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - after
   * - tse_tile
     - shift setup, SS
     - 5,564 ps (cfg_data[9])
     - 4,585 ps (scan_en to an SE pin)
   * - tse_tile
     - shift hold, FF
     - 5.9 ps
     - 5.9 ps
   * - tse_tile
     - timed endpoints
     - 25,844
     - 32,215
   * - tse_top
     - shift setup, SS
     - 6,471 ps (scan_in[29])
     - 4,364 ps (scan_en to a DAC register's SE pin)
   * - tse_top
     - shift hold, SS
     - 25.4 ps
     - 25.6 ps
   * - tse_top
     - shift hold, FF
     - 8.7 ps
     - 8.5 ps
   * - tse_top
     - timed endpoints
     - 30,986
     - 35,259
   * - both, flat
     - shift hold, SS and FF
     - -49.1 ps and -43.4 ps (dac7_data[41])
     - 15.7 ps and 6.3 ps

The top's other modes kept their slacks within the ECO's change: setup at SS went from 24.1 ps to 21.1 ps on the same DAC port path, and hold at FF from 8.7 ps to 8.5 ps.
