Sign-off of the tile
====================

The first whole run of ``signoff/tse_tile.toml`` ran every check on the routed tile. The bench and every check that runs it could not build, because the tile is tested where it stands in the top's bench, which needs a model of the keystream SRAM. The layout failed on slew in two places, and the constraints' checks found no port budgets:

.. code-block:: text

   fail slew/func/SS: 64 pins over; worst g_lane[13].u_lane.g_tap[6].g_slot[0].coefficient[2]$_DFFE_PP_/SE 0.352 ns (at most 0.32)
   fail slew/func/TT: 93.304 ps (at most 60), g_lane[6].u_lane.g_tap[6].g_slot[0].coefficient[6]$_DFFE_PP_/CLK; 1547 of 6355 pins over
   fail input_delay/func: cfg_data[0], cfg_data[10], cfg_data[11] and 28 more: no [[timing.port]] gives input_ns

The configuration now names the SRAM's model for the bench and gives the tile's port budgets, drivers and loads from its SDC. The slews were the flow's fault, and are described in the tile's clock tree record: the lane fences pushed every clock and repair buffer out of the lane columns, and the scan enable's tree had been repaired to estimated wires only.

The second run passed every layout, timing and deck check. Six bench tests failed on an AHB response with no transfer and on an assertion at ``tse_top.sv:524``, and every gate-level run stopped at 0 ns on the assertion at ``tse_power_ctrl.sv:192``, all in the top's RTL and bench around the tile. The third run, after the bench had changed, failed on the gate-level runs alone, which start the top's RTL from a random state in which that assertion was already live. The fourth run, after the RTL's assertions were disabled by the reset pins, passed whole on a tile that the flow had built again with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
     - run 4
   * - verdict
     - FAIL
     - FAIL (bench, gatesim)
     - FAIL (gatesim)
     - PASS
   * - setup slack, SS
     - 73.2 ps
     - 73.2 ps
     - 73.2 ps
     - 73.2 ps
   * - hold slack, FF
     - 5.9 ps
     - 5.9 ps
     - 5.9 ps
     - 5.9 ps
   * - clock pin slew, TT
     - 93.3 ps
     - 22.9 ps
     - 22.9 ps
     - 22.9 ps
   * - clock latency, SS, and skew
     - not read
     - 125.1 ps, 12.1 ps
     - 125.1 ps, 12.1 ps
     - 125.1 ps, 12.1 ps
   * - static drop, VDD_TX
     - not run
     - 0.23%
     - 0.23%
     - 0.23%
   * - power, workload
     - not run
     - 7.78 mW
     - 7.78 mW
     - 7.78 mW

The drop check fed the tile at its own M6 pins, as its limit of 0.6% is the tile's share. The deck ran on 36 of the tile's 72 windows, and its 16,396 markers lie in the 11 rules that stock blocks break too. Hold inside the tile against flat timing of both levels was not checked here.
