ECO of release 1.1: chain enables
=================================

The ECO stage (eco/chains.tcl) adds the chain enables to the final top of release 1.0 as the flow variant chains. These runs were made on the release 1.0 build of commit b3b00b8, at 8 threads, while the stage was written. Slacks are the flow's own, from its extraction of the final layout at SS and FF in func, unless the row is a sign-off run.

First run
---------

The first run added 122 cells, placed each at the mean of the placed cells on its nets, legalized them with every start cell locked and routed the 210 nets that they touch, with no timing repair. It moved no start cell and routed clean, but missed setup by 67.1 ps and hold by 7.1 ps::

    eco_chains_dac_enable_7/Y (AND2x2_ASAP7_75t_L)   slew 131.5  delay 70.8   768.2 ^
    g_chain[7].u_dac_gate.u_cell/ENA (ICGx5_ASAP7_75t_SL)        19.0   787.2 ^
    ...                                                       720.1   data required time
                                                              -67.1   slack (VIOLATED)

The DAC row's gating AND had no free site beside its clock gate in the packed south band and went 22.8 um away, so an LVT gate drove a long wire into the gate's enable. That enable already carried the top's worst internal path of release 1.0 (56.2 ps at chain 0, 62.7 ps at chain 7), because it comes from the north strip through five or six buffers to a gate clocked early from the spine. The hold miss was hresetn's short path into the new address-phase flop.

Two changes followed. The AND goes ahead of the buffers that serve its clock gate alone, where the rows have room, and is SLVT. Timing repair runs with every start cell and every untouched net set dont_touch, so it may only size new cells and buffer the nets that they touch, and it reports each repair. With the cells still placed at their neighbours' mean, chains 0, 6 and 7 missed by 9.0, 9.6 and 20.6 ps: the mean pulled each AND towards its other input in the north strip, and repair had to buffer both sides. Placing each new cell at the start cell that it feeds, or at its anchor flop, removed that, and the run met timing in the flow's report.

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - repair cells
     - setup (ps)
     - hold (ps)
     - DAC gate enables (ps)
   * - release 1.0
     -
     -
     - 23.9
     - 8.4
     - 56.2 to 195.8
   * - first run
     - 122
     - none
     - -67.1
     - -7.1
     - -67.1 to 132.6
   * - AND ahead of the row's own buffers, repair on new nets
     - 122
     - 63
     - -20.6
     - 8.6
     - -20.6 to 176.6
   * - each new cell at its home cell
     - 122
     - 66
     - 0.0 (met)
     - 8.6
     - 33.9 to 161.1

The first equivalence run of that netlist against the patched RTL ended undecided after 13.5 minutes, with no partner found for the new registers: a quoting error in the script had given the new flops the suffix $suffix in place of their synthesized names. With the names right, the equivalence checker proved the netlist equal to the patched RTL in about a minute.

The review of the change then added the broadcast gating of finding E1 (doc/design_review.rst), which brought the stage to 146 cells.

First sign-off of the ECO top
-----------------------------

``signoff run signoff/tse_top_eco.toml`` on that database failed five checks and passed the other 26::

    FAIL  frozen       5 of 6 items passed
            fail clock_tree: 17 changes: u_ahb_regs.chains[0]$_SDFFE_PP1P_ (added), ...
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_hrdata[0], ...
    FAIL  goals        5 of 6 items passed
            fail cells_added: 216 (at most 200)
    FAIL  levels       0 of 1 items passed
            fail tse_tile: no run of its own has judged this GDS
    ERROR record       0 of 1 items passed

The clock tree's only changes were the 17 new flops, which the configuration now lists under the [frozen] table's except with their reason. The read data's OR gates had taken the place of the ports' output buffers as their drivers, so the stage now puts them ahead of those buffers. The bound on cells added was the configuration's first guess and became 250, with the count explained beside it. levels and record fail in a sign-off of the ECO top alone, because the tile's own sign-off and the recorded figures come from make signoff. Setup slack was 15.5 ps at SS (the DAC port path dac1_data[180], 21.1 ps in release 1.0), hold 8.5 ps at FF, and 28 of 30 mutants were killed: survivor 5, which keeps a disabled chain's DAC row clocked during the packet, leaves every port unchanged because the row only takes the zero of its idle tile, and the gate probe of make bench catches it (bad case eco_dac_row_ignores_chain); survivor 24 is release 1.0's.

The second sign-off of the ECO top, with those fixes and the narrowed constraints, passed every check but levels and record, which need make signoff's order and recording.

The ECO in the clean run of release 1.1
---------------------------------------

In the clean run (run record Clean run of release 1.1) the stage ran on release 1.0's final top of the same run, at 8 threads, and its log lists every change:

.. code-block:: text

   chains: start: worst setup slack 23.9 ps, worst hold slack 8.4 ps
   chains: clamp enable _07004_ of _16409_ named tile_clamp_open
   chains: 9 flops after u_ahb_regs.write$_SDFFE_PP0P_ in its scan chain, ahead of u_ahb_regs.sts_gap\[8\]$_SDFFE_PP0P_
   chains: 8 flops after u_cfg_cdc.start_pending$_SDFF_PP0_ in its scan chain, ahead of u_cfg_cdc.held_valid$_SDFFE_PP0P_
   chains: 146 cells added
   chains: placed: worst setup slack -302.5 ps, worst hold slack -4.8 ps
   chains: repaired: worst setup slack 0.2 ps, worst hold slack 8.6 ps
   chains: 0 cells of the start database moved
   chains: 311 nets to route again

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - cells added for the function: 17 scan flops and 129 gates, 16 of them SLVT on the DAC row path
     - 146
   * - repair buffers: 46 for slew, load and wire length, mostly on the eight nets from the north strip to the DAC row gates, and 17 for hold on the new flops' inputs
     - 63
   * - new cells resized by repair (eco_chains_write, _no_read, _in_reset, _packet_open, _dac_allowed_3 and _4)
     - 6
   * - cells of release 1.0 moved, resized or removed
     - 0
   * - nets routed again by the stage, and nets whose routing the sign-off found changed
     - 311 and 329
   * - router markers after the detailed route
     - 0

The slack before and after, from the flow's own analysis and from the sign-off of release 1.0's top and of the ECO top in the same clean run:

.. list-table::
   :header-rows: 1

   * - slack
     - release 1.0
     - after the ECO
   * - setup, flow's final report
     - 23.9 ps
     - met (0 violations)
   * - setup at SS, sign-off, DAC port path
     - 21.1 ps
     - 15.5 ps
   * - setup at SS, sign-off, worst path inside the top (a DAC row gate's enable)
     - 57.3 ps
     - 37.9 ps
   * - hold at FF, sign-off
     - 8.5 ps
     - 8.5 ps
   * - flat timing, setup at SS and hold at FF
     - 23.9 and 6.3 ps
     - 21.8 and 6.3 ps

The placed, unrepaired ECO read -302.5 ps before repair, because the eight new nets from the north strip to the DAC row gates were then unbuffered wires of about 380 um. The DAC port path lost 5.5 ps through the clock: the new nets beside the spine add 2.7 fF to its first segment (run record Clean run of release 1.1).
