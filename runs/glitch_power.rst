Glitch power of the tile
========================

The power figures of the project and of the sign-off come from simulation without cell delays, which counts one transition for each change of a net's settled value and no glitch. Release 2.0 forms the tile's terms in front of the carry-save tree, in the same cycle as the tree, where a phase select that settles late can make the term logic and the tree switch more than once in a cycle. ``make check-glitch`` measures what that adds.

Method
------

The power check's netlists run the workload once more, with a recorder on each tile's ports (tests/glitch_recorder.sv), over the power check's window (13,820 to 38,681 ns, 24.86 us). Each tile's record is then replayed into the routed tile alone (tests/glitch_replay_tb.sv) twice: with the cell and wire delays of an SDF file that the layout tool writes at TT from the tile's final SPEF, with the clock tree propagated, and without delays. Both replays must give the recorded outputs in every cycle of the window, and the zero-delay replay must give the power check's toggle count on every net of the tile. The SDF must reach every cell, arc and timing check. The simulator runs at 1 ps, because the kit's cell models keep 10 ps. The tile's power is then reported at TT with its SPEF for both replays, and grouped by the units of the power breakdown. Logic that reaches the coefficients of at most one tap counts as term select logic, and the rest of the logic in front of the partial registers as the carry-save tree.

All eight tiles are replayed, because their activity differs with their steering delay and coefficients. Tile 0 is also replayed over the first eighth, quarter and half of the window, to show that the figure has settled.

Results
-------

From ``make check-glitch`` on the base of release 2.1 (spare cells in, the same RTL as release 2.0), in the build in which that base was signed off. The clean run of release 2.1 repeats it (run record Clean run of release 2.1).

.. list-table:: eight tiles summed, mW at TT
   :header-rows: 1

   * - unit
     - zero-delay
     - with delays
     - glitch
     - share
   * - chip window and phase select
     - 1.825
     - 1.949
     - 0.124
     - 6.8%
   * - term select logic
     - 14.954
     - 15.192
     - 0.238
     - 1.6%
   * - carry-save tree
     - 3.070
     - 4.053
     - 0.983
     - 32.0%
   * - partial registers
     - 8.797
     - 8.968
     - 0.171
     - 1.9%
   * - final adder and saturation
     - 1.781
     - 2.287
     - 0.506
     - 28.4%
   * - output registers
     - 4.565
     - 4.623
     - 0.058
     - 1.3%
   * - clock tree buffers
     - 13.901
     - 13.901
     - 0.000
     - 0.0%
   * - hold and repair buffers
     - 10.438
     - 10.478
     - 0.040
     - 0.4%
   * - the other units
     - 5.035
     - 5.035
     - 0.000
     - 0.0%
   * - all tiles
     - 64.366
     - 66.486
     - 2.120
     - 3.3%

Each tile adds 0.253 to 0.294 mW (3.1% to 3.6%). Over the first eighth of the window tile 0 gives 2.5%, over a quarter 3.2%, over half 3.5% and over the whole 3.5%, so a quarter of the window is the least that gives a stable figure.

.. code-block:: text

   workload standard-cell power, zero-delay             75.641 mW
   glitch power of the eight tiles                       2.120 mW
   workload with the glitch power                       77.761 mW, target 86.5 mW, within

The tree and the final adder carry most of it, as expected of carry-save and carry-propagate logic, while the term logic itself, whose inputs are registers, adds 1.6%. Release 2.0's change therefore keeps its saving with glitches counted: the workload with glitches is 10.1% under the 86.5 mW target.

Limits of the measurement
-------------------------

- The simulator drops a pulse shorter than a gate's delay, so partial-swing glitches are not counted. With the early delays in place of the late ones, tile 0's glitch power was 0.305 mW in place of 0.292 mW (on release 2.0's tile).
- The tile is replayed alone, so its outputs carry the 2 fF load of its constraints and not the top's wires. Its zero-delay power is within 0.5% of the power breakdown's figure for u_tile0.
- The tile's outputs are unknown until its coefficients are written, up to 0.73 us before the window opens for tile 7. An unknown inside the window fails the check.
- 207 setup and hold violations are reported at each tile's first clock edges, while the logic settles from unknown, and none in the window. They are counted in the table, not judged.
- The 228 wire delays that end at output ports are not applied, which changes only the timing at the ports.
- The target is a bound of the check. check-glitch-bad shows that the check fails on an SDF that reaches none of the tile's cells and on one that is 30 to 300 ps slower on every arc; no bad input of the bound itself was run.

On release 2.0's routed tile, before the spares, the same check gave 2.116 mW of glitch power (75.322 + 2.116 = 77.438 mW).
