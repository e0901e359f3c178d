Top clock trees
===============

A trial of the spine on the placed top of release 1.0 gave 231 to 239 ps of insertion at SS to the DAC registers, against the budget of 220 ps, most of the excess in the root's first stage. That trial's script and make target were removed later, so its figures stand only in this record. The trees are now built in the flow itself, before the tree builder, by ``flow/tse_top/clock_tree.tcl``:

- the spine, a BUFx16f root at the clk_tx pin, one BUFx16f for each half of the band and one BUFx12f for each pair of chains, all SLVT;
- for each chain a DAC gate (ICGx5 SLVT) and a tile gate (ICGx4 SLVT) under the middle of the tile, both on the spine;
- one BUFx4 SLVT leaf a lane, which drives the lane's 14 DAC registers, which are SLVT with their output inverters and port buffers;
- a trunk up the channel between u_tile3 and u_tile4 to a landing in the north strip, which feeds the packet logic's gate and a buffer of its own for the other clk_tx registers there.

The tree builder then takes only the north strip's nets and hclk. Both north branches of clk_tx are delayed, a buffer at a time, until their registers' mean arrival meets that of the tiles' registers, which is the tile clock pins' arrival plus the tile's tree from its slow view (``flow/tse_top/clock_balance.tcl``).

The first routed top met setup in every mode, but the shift mode missed hold by 144.5 ps at the first flop of the hclk chain on ``scan_in[35]``:

.. code-block:: text

   Startpoint: scan_in[35] (input port clocked by hclk)
   Endpoint: u_sts_buffer.words[3]$_SDFFE_PP0P_
                 216.0 ^ u_sts_buffer.words[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                -144.5   slack (VIOLATED)

The keystream buffer's registers, behind their gate, were 130 ps later than the rest of hclk, because the tree builder does not balance a named gated net against the others, and the flow's constraints timed every scan port on clk_tx, so hold repair never saw that path. hclk's ungated registers now hang behind a buffer of their own and are delayed to the keystream buffer's arrival, and the flow's constraints time the hclk chains' scan ports on hclk. Hold in shift then came to 13.5 ps at SS and 0.6 ps at FF in the flow, and the last sign-off run gave 8.7 ps at FF in every mode.

.. list-table::
   :header-rows: 1

   * - figure, SS, extracted
     - budget
     - first routed top
     - final top
   * - DAC row insertion from the clk_tx pin
     - 220 ps
     - 201.8 to 211.4 ps
     - 199.7 to 214.3 ps
   * - DAC registers about their mean
     - 33.4 ps
     - -3.8 to +5.8 ps
     - -8.7 to +5.9 ps
   * - tile registers, mean (pin plus view)
     -
     - 316.1 ps
     - 291.3 ps
   * - north strip clk_tx registers, mean
     - the tiles' mean
     - 321.3 ps
     - 287.5 ps
   * - slack on the DAC ports
     -
     - 32.8 ps
     - 25.9 ps
   * - worst hold slack in shift, FF
     -
     - -144.5 ps (SS)
     - 8.7 ps (sign-off)

The router wrote the spine's wires on M6 at the default width, marked TAPER in the DEF, although the nets carry a rule of double width and spacing. The insertion above is from the flow's own extraction of that layout, with ``make clock-report``.
