Two-row top of release 3.0
==========================

tse_top_two_row was built with the 5:1 top's flow once its scripts found the tile rows, the DAC bands and the strip by query (commit d650570), at 8 threads. The 5:1 top built before and after that commit gave the same final DEF (cmp), and so did every later build of it in this record. The derivative's whole flow takes about 8 minutes.

First layout
------------

The outline came out as planned, 331.344 x 217.08 um, with the strip at 46.44 um, the north row in MX and the SRAM pairs over the channels beside the centre one. At the tree stage the north row hung 57 ps behind the south, because it is fed through the trunk:

.. code-block:: text

   dac row south: 896 registers, insertion 151.3 to 161.1 ps, mean 156.3 ps
   dac row north: 896 registers, insertion 208.2 to 217.1 ps, mean 213.1 ps
   tile registers: pin arrival plus 112.2 ps, 226.7 to 284.0 ps, mean 255.3 ps

The tree stage now delays the south spine at its root until the south row's tiles see the north row's arrival:

.. code-block:: text

   clock balance: south row, tile pins 114.8 ps before, 176.3 ps after 3 buffers, north row 171.5 ps
   dac row south: 896 registers, insertion 213.4 to 221.3 ps, mean 217.7 ps
   dac row north: 896 registers, insertion 205.5 to 215.0 ps, mean 210.6 ps
   tile registers: pin arrival plus 112.2 ps, 280.8 to 288.7 ps, mean 284.8 ps
   strip clk_tx: 901 registers, 279.8 to 287.1 ps, mean 283.4 ps

Routing left no DRC marker and no overflow. The sign-off's slack check found one path short, and every other timing, electrical and clock check passed:

.. code-block:: text

   FAIL  slack  fail output_setup/func/SS: -0.001393 ns (at least 0), hresetn to sts_tready

hresetn to the tready outputs
-----------------------------

The pin plan puts hresetn on the west edge with the AHB-Lite port and the streams on the east edge, and tready falls in the first cycle of hresetn, so hresetn gates mac_tready and sts_tready across 331 um within 2.5 - 1.25 - 1.0 - 0.075 = 0.175 ns. The repair built it of an input buffer, three repeaters, the AND gate and two output buffers, about 185 ps. The flow reads it about 35 ps later than the sign-off does (-36 ps against -1.4 ps), because it derates the clock path of the ports' reference register, late for the input and early for the output, and so its repair buffered the path without gain. Each attempt was judged by the sign-off's slack check on the routed layout:

.. list-table::
   :header-rows: 1

   * - attempt
     - sign-off slack at SS (ps)
     - kept
   * - first layout, the repair's buffers
     - -1.4
     - no
   * - the path's nets held to M6 and M7 by the router's net rule, from placement on
     - -10.4
     - no
   * - the two gates beside their pins, and a buffered net of their own from hresetn, on M6 and M7
     - -16.3
     - no
   * - each cell on the worst path one drive larger, after the last repair (BUFx24 and BUFx16f take 29 to 38 ps at these loads, BUFx12f 21 to 30)
     - -32.9
     - no
   * - each two buffers in a row on the worst path, the first driving only the second, turned into two INVx6 after the last repair (ECO_PORTS)
     - +21.4
     - yes
   * - six INVx6 of its own across the die, with the gates beside their pins and no output buffers
     - -1.9, and the sign-off's port buffer check failed
     - no

With the inverter pairs the worst path is still the flow's -14.3 ps, so the project's flow and flat-timing checks failed on it. They now time the clock path of each clock's port reference register without derates, as the sign-off counts port budgets from the mean clock arrival, which gives +5.2 ps for this path in both checks (scripts/port_reference.tcl). The sign-off's figures of the kept layout:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   figures: setup_slack_ns=0.021435 hold_slack_ns=0.008797

Review and mends
----------------

The plan was then reviewed (design review, Release 3.0, T1 to T15) and mended before the release's runs. The bump rows now start where their nets' straps fall, so that every pad covers a strap of its net: the east VDD_AO bump of the first plan stood over a VDD_TX strap and fed the VDD_AO strap 14.2 um away. The strip has three VDD_AO bumps, and the sign-off's drop on VDD_AO went from 1.40% to 1.46%. make clock-report fails above the DAC budget of 220 ps, and every project check runs on the derivative.

What was not done: the trunk and spines are routed at the least width (T5), a few tile outputs meet always-on buffers ahead of their clamps (T6), and the north row's lag at FF (19.5 ps, T8) and two spare groups in the SRAM columns (T13) stay.
