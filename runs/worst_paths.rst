Worst paths
===========

The table lists the worst setup and hold path of each level, mode and corner at SS and FF, as the sign-off reported them in the clean run of release 1.0 (``make signoff`` at 8 threads). Output checks are those that end on a port. A slack in ps counts from the limits of the specification: 20.03 ps of setup and 8 ps of hold uncertainty, 5% derates, and the port budgets.

.. include:: worst_paths_table.rst

What limits each
----------------

The top's setup margin at SS is 21.1 ps, on the DAC port path from ``g_chain[1].u_clamp.dac_data[180]`` to ``dac1_data[180]``. It is bounded by the DAC row's insertion from the clk_tx pin, which takes 219.4 ps of the 347.7 ps that the 300 ps budget and the uncertainty leave:

.. code-block:: text

   clock_spine           BUFx16f   30.0 ps
   clock_spine_w         BUFx16f   91.9 ps
   clock_spine_0_1       BUFx12f  129.0 ps
   u_dac_gate (ICGx5)             170.0 ps
   clock_dac_leaf_1_12   BUFx4    216.7 ps
   dac_data[180]/CLK              219.4 ps, clock to QN 52.9 ps
   rebuffer, inverter, port buffer 326.6 ps, required 347.7 ps

The spine's west buffer alone takes 62 ps, since it drives 28 fF of spine wire and the next stage. If the margin had to grow, the next step would be to split that load between two buffers at the spine's root, and then to drive the output inverter straight from QN: the rebuffer sits there only because QN also feeds the next flop's scan input, which could be taken from the inverter's output instead. The internal setup paths have 57.3 ps (the domain reset into the DAC row's clock gate enable).

Hold at FF is 8.5 ps at the top, between neighbouring DAC registers on their scan path, and 5.9 ps in the tile, from a lane's negate register into a coefficient's scan input. Both are scan paths between neighbouring flops of a chain, which the flow repairs to its hold margin of 6 ps at its own extraction. The same paths bind in shift mode, whose hold is that of func at the same corner.

In shift mode the worst setup is scan_en into the SE pins, 4,364 ps at the top and 4,585 ps in the tile, out of a 10 ns period less the 3 ns and 4 ns budgets outside.

The output hold of the top (23.9 ps at FF) runs from hresetn through the stream ready logic to sts_tready, which falls in the first cycle of hresetn as the specification asks.
