Power before release 2.0
========================

The workload's power was broken down on the build of commit 72c4f54, which holds release 1.1's RTL unchanged and was laid out again from it. Its power check gives 101.777 mW of standard-cell power at TT in the workload (release 1.1's clean run: 101.785 mW) and 2.706 mW idle, and the sign-off's power check of the tile gives 7.784 mW, as in release 1.1. The breakdown is ``make power-breakdown`` after ``make check-power``: ``scripts/power_breakdown.tcl`` reads exactly what the power check reads (final netlists of both levels, their parasitics, TT Liberty, the func constraints and the workload's pin activity from the window's start) and writes the power of each of the 226,643 leaf cells. ``scripts/power_breakdown.py`` groups them by level, unit and kind, and fails unless the groups add up to the power check's figure within 0.1% (here +0.0006%). ``make power-breakdown-bad`` gives it a power check's figure of 90 mW and sees it fail. The full output is ``power_analysis_1.1.txt``.

By level
--------

.. list-table::
   :header-rows: 1

   * - level
     - mW
     - share
   * - each of u_tile0 to u_tile5
     - 11.50 to 11.68
     - 11.3 to 11.5%
   * - u_tile6, u_tile7 (short steering delays in the workload)
     - 10.34, 10.32
     - 10.2%
   * - the top's own cells
     - 11.69
     - 11.5%
   * - standard cells
     - 101.78
     - 100%

The four SRAMs add 0.52 mW of leakage in the power check, which leaves them out of the standard-cell figure.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit (all eight tiles, or the top)
     - cells of one tile or of the top
     - mW
     - share
   * - tile: term registers (term, negate)
     - 1,456
     - 25.34
     - 24.9%
   * - tile: clock tree
     - 219
     - 21.37
     - 21.0%
   * - tile: term select logic
     - 4,340
     - 11.37
     - 11.2%
   * - tile: repair buffers and hold buffers
     - 1,920
     - 9.52
     - 9.4%
   * - tile: partial registers (partial_sum, partial_carry)
     - 480
     - 8.69
     - 8.5%
   * - tile: output registers (sample)
     - 448
     - 4.40
     - 4.3%
   * - tile: carry-save tree
     - 1,968
     - 3.50
     - 3.4%
   * - tile: chip window and phase select
     - 246
     - 2.13
     - 2.1%
   * - tile: final adder and saturation
     - 940
     - 1.79
     - 1.8%
   * - tile: input registers and write decode
     - 155
     - 1.09
     - 1.1%
   * - tile: coefficient banks with their gates and trees
     - 12,817
     - 0.33
     - 0.3%
   * - tile: port buffers
     - 256
     - 0.57
     - 0.6%
   * - top: DAC row registers
     - 3,584
     - 4.62
     - 4.5%
   * - top: clock tree and gates
     - 420
     - 3.27
     - 3.2%
   * - top: packet logic (command crossing, sequencer, preamble, STS, mapper, MAC FIFO)
     - 6,446
     - 1.76
     - 1.7%
   * - top: port buffers
     - 2,056
     - 0.85
     - 0.8%
   * - top: clamps, AHB registers, steering, power controller, repair buffers
     - 9,901
     - 1.17
     - 1.2%

Of the tile's repair buffers, 107 in each tile carry the phase selects (slot_select) to the term select logic and take 7.67 mW of the 9.52. The phase selects change in every cycle, and each of their bits drives 336 gates.

By kind
-------

.. list-table::
   :header-rows: 1

   * - kind
     - tiles (mW)
     - top (mW)
     - share
   * - clock buffers and gates
     - 21.42
     - 3.27
     - 24.3%
   * - register clock pins (the flops' internal power)
     - 38.54
     - 6.54
     - 44.3%
   * - register data (switching of the flops' outputs)
     - 2.33
     - 0.20
     - 2.5%
   * - combinational logic
     - 27.35
     - 1.55
     - 28.4%
   * - leakage
     - 0.45
     - 0.12
     - 0.6%

The flops' internal power is not split by pin in the report, so the second row holds their clock pins and their data transitions together. In the tile it is almost all in the 2,323 flops that are loaded in every cycle of a packet (term, partial and output registers, the window and the input registers). The 4,032 coefficient flops behind their gates take 0.09 mW.

The sign-off's own report of the tile, grouped the same way, gives 7.784 mW with the same order: term registers 2.17 mW (27.8%), clock tree 1.86, term select logic 1.07, repair buffers 0.76, partial registers 0.74, output registers 0.38. Its activity is the sign-off's own bench run, lighter than the workload's 11.26 mW for a mean tile.

What the figures leave out
--------------------------

Both activities come from simulations without cell delays, so every net changes at most once at each clock edge and no glitch is counted. The register and clock tree figures are complete. The combinational figures are lower bounds: the term select logic, whose phase selects arrive late through their buffers while the window and coefficients arrive early, the carry-save tree, a deep XOR network with unequal arrivals, and the final adder, where carries ripple. Those three take 16.7 mW here. A change that moves logic behind fewer registers can add glitches that these checks do not show.

Fixes, largest first
--------------------

1. The term registers (25.3 mW) and their share of the tile's clock tree (about 60% of the 21.4 mW, by the flops that it drives in every cycle). A term is a fixed function of 92 flops of each tile (window copies, phase and lane selects) and the lane's coefficients, so stage 3 can hold those inputs in place of the 1,456 terms (plan, Power (release 2.0)).
2. The partial registers (8.7 mW), which hold 30 bits a lane between the carry-save tree and the final adder. They could go only by putting the carry-save tree and the final adder into one cycle. With fix 1 the term logic and the tree already take about 595 ps of the 667.7 ps cycle at SS in placement, so the adder cannot join them, and the partial registers stay.
3. The phase selects' buffers (7.7 mW), which fall with fix 1 only if each lane gets its own copy of the selects.
4. The clock tree's slew and skew targets and buffer sizes, once fix 1 has taken most of its sinks away.

The DAC row registers (4.6 mW) carry the output and are loaded only in packets, and the coefficient banks and leakage are too small to matter.
