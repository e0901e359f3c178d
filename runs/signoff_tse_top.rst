Sign-off of the top
===================

The first whole run of ``signoff/tse_top.toml`` stopped in every timing check, because OpenSTA could not read the tiles_off constraints:

.. code-block:: text

   error run: openroad exited with 1: Error: constraints/tse_top.tiles_off.sdc:24: unsupported object type Port.

The search for the clamps' enables asked for the nets of a port, which OpenSTA does not take, while the layout tool had. It now starts from the nets of the scan outputs. The run also listed eight unread AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``), which the slave ignores by design and which are now allowed with that reason.

The second run passed slack, electrical, grid, drop, routing, DRC, LVS, bench and gate-level simulation, and failed on these:

.. code-block:: text

   fail unlisted/func: 3778 crossings with no [[crossing]] entry
   fail port_skew/func/SS/clk_tx: 0.05321 ns (at most 0.033387), u_cfg_cdc.packet_code[217]$_DFFE_PP_/CLK at 0.2802, mean 0.2269; 4 of 1796 port registers over
   fail paths: 2 of 24 exceptions match no path in any mode: set_max_delay at constraints/tse_top.shift.sdc:45, set_false_path at constraints/tse_top.shift.sdc:47
   fail input_delay/func: hresetn: no [[timing.port]] gives input_ns

The crossings are now listed by scheme: the two resets, the PMIC's answer, the FIFOs' Gray pointers, the event toggles and power levels as synchronizers, and the FIFO words, the packet configuration and the timestamps as qualified data. Synthesis built the test-mode bypass after ``tse_reset_sync`` as an OA222 whose third term still holds ``tx_resetn``; with ``test_mode`` at 0 that term cannot change the output, so the remaining crossings of ``tx_resetn`` are listed as other, with that reason. The chains of the top's clk_tx registers began on north strip registers, which made them port registers far from the DAC row's mean, so the stitching now begins and ends those chains on DAC registers. The exceptions on ``pwr_tx_req`` in shift are gone, since ``test_mode`` holds that port high there, and the configuration gives the budgets of hresetn, irq and the scan ports.

The early run of the top then showed that a configuration may not set ``against`` beside the locked budgets, and that a port budget must be above 0, so the scan ports have 100 ps outside in operation and the DAC lanes in shift count from the mean arrival.

The third run failed on three items. The RTL had renamed the steering delays' register to ``delay_words``, which the configuration now names. The two registers of the PMIC handshake, ``u_power_ctrl.u_good_sync.q`` and ``u_power_ctrl.request``, stand on the north strip's branch, 49 ps from the DAC row's mean, and are listed as clocked apart, since their ports are bounded by set_max_delay alone. The tile's run was missing, because another run of the tile had emptied its folder. The project's own check counted 31% SLVT cells in the top, because repair had swapped the DAC lanes' output inverters to SLVT; they now stay LVT and untouched, which gives 18.7%.

The fourth run stopped in the clock check on the names under ``timing.offset``, which the sign-off matches against whole instance names, and a run of that check alone then found ``u_power_ctrl.tiles_ready`` as a third such register: it reaches the scan outputs as the clamps' enable. With the three names given with their suffixes, the check passed. The fifth run, on a top whose M8 and M9 straps had been widened (``top_grid.rst``), passed whole.

.. code-block:: text

   PASS  ir           3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 5
   * - setup slack, SS
     - 33.8 ps
     - 24.2 ps
     - 24.1 ps
   * - hold slack, FF
     - 1.5 ps
     - 4.3 ps
     - 8.7 ps
   * - port skew, clk_tx, SS
     - 53.2 ps
     - 49.1 ps
     - 32.5 ps
   * - static drop, worst net
     - passed, tiles' power missing
     - 2.01% on VDD_TX
     - 1.47% on VSS
   * - power, workload, with the tiles and SRAMs
     - 16.96 mW, tiles' power missing
     - 17.04 mW, tiles' power missing
     - 79.26 mW
   * - SLVT cells of the top alone
     - not counted
     - 31.0%
     - 18.7%

Timing rests on the tile's Liberty views and on the SRAM's typical view, so it is not flat, and the SRAMs' power is the 2 mW each that the configuration gives. The deck ran on 196 of the top's 980 windows. The drop check was fed at the bump positions that ``signoff/tse_top.toml`` lists, at three points under each pad, which assumes that a pad covers one M9 strap of its net.
