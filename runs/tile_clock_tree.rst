Tile clock tree
===============

The first tree on the placed tile was built with the tree builder's stock settings. It came out 178 to 297 ps deep with 119 ps of skew, against the plan's tree of about 120 ps, and repair after it ended at a worst slack of -152.8 ps on ``samples[119]`` and ``scan_out[1]``. The output delays of the tile count from the mean clock arrival at its registers, and the stock flow still timed them from the ideal clock, so the tree's whole latency counted against the 380 ps outside the tile.

The constraints are now read again once the tree stands (``flow/after_tree.tcl``), so that the port delays take their reference pin, and the tree is built of SLVT buffers in clusters of at most 10 um with a slew aim of 50 ps. That gave 122 to 173 ps, and the routed tile met setup by 54 ps and hold by 4.4 ps.

The first sign-off run of the tile then failed on clock slew at the typical corner, 93.3 ps at the worst of 1,547 clock pins against the limit of 60 ps, and on the slew at 64 scan enable pins, 352 ps against their limit of 320 ps. A tree with a slew aim of 30 ps did not help: it took 996 buffers, the rows filled, the tree step ran for 7 minutes and the worst slack fell to -975.8 ps.

The cause was the lane fences. They leave 0.32 um between lane columns, and a BUFx12f is 0.97 um wide, so every clock, hold and repair buffer of a lane stood outside its column and drove its registers over long wires. The fences are now taken down after global placement, once they have set the columns (``flow/tse_tile/global_place.tcl``). Repair also keeps a fifth of each slew and load limit in hand, which mended the scan enable's tree.

.. code-block:: text

   [INFO CTS-0901]  Latency 133.6 - 142.0 ps, skew 8.3 ps, largest slew at a register 32.0 ps, wire 8720 um

.. list-table::
   :header-rows: 1

   * - tree
     - latency at the tree step
     - skew
     - clock pin slew, TT
     - worst setup slack
   * - stock settings
     - 178 to 297 ps
     - 119 ps
     - not measured
     - -152.8 ps
   * - SLVT, 10 um clusters, fences kept
     - 122 to 173 ps
     - 50 ps
     - 93.3 ps (sign-off)
     - 54 ps (flow)
   * - slew aim 30 ps, fences kept
     - 149 to 182 ps
     - 33 ps
     - not measured
     - -975.8 ps (flow)
   * - SLVT, fences taken down
     - 133.6 to 142 ps
     - 8.3 ps
     - 22.9 ps (sign-off)
     - 73.2 ps (sign-off)

The tile's view gives a clock tree path of 124 to 139 ps at the slow corner, which the top uses to balance the north strip. Hold at the fast corner was left unchecked against flat timing of both levels, which the project's own check covers.
