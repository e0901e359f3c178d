Clean run of release 2.0
========================

``make signoff THREADS=8 RECORD=--record`` was run once as one command on a fresh clone of commit f95496b, with build/ an empty folder. It built both levels from the RTL to GDS with their views and hand-off, ran the sign-off command on the tile and the top, every project check and its bad inputs, and the flow's checks. It ended with exit 0 after 3,456 s (57.6 minutes):

.. list-table::
   :header-rows: 1

   * - phase
     - ended at (minutes from the start)
   * - tile, synthesis to views
     - 1.1
   * - top, synthesis to views, and the hand-off of both levels
     - 2.5
   * - sign-off of tse_tile
     - 13.1
   * - sign-off of tse_top
     - 38.3
   * - project checks
     - 47.3
   * - their bad inputs
     - 55.3
   * - the flow's checks
     - 57.6

The two verdict lines:

.. code-block:: text

   SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because the run wrote its figures to ``signoff.csv`` in place of comparing them. Every check line of both sign-offs, with the mutant survivors, is in ``clean_run_2.0_signoff.txt``. The layouts of this run are byte for byte those of the build in which the commit's last changes were judged (the final DEF, LEF and synthesized netlist of both levels have the same sha256).

Before the clean run
--------------------

The top of the term stage build was signed off in parts, and three things were mended before the clean run:

- check-upf failed on the top: the UPF's tile_clamp_open was not in the layout. Synthesis keeps no name for that net, and a name given at the floorplan did not survive the clock tree, which rebuilds the net. The name is now given in the last layout stage, and the power controller keeps its borders in synthesis, so that the enable leaves it on one net that holds every clamp (check-upf: 1,824 of 1,824 outputs clamped).
- The sign-off's slack check failed the DAC port dac7_data[6] by 7.2 ps at SS. Global placement had left two DAC registers up to 81 um from their lanes, which stretched their leaf buffer's net to 17.2 fF and put two repair buffers on the port path. Every DAC register is now put under its pin after global placement (``dac rows: 1792 registers put under their pins, the farthest from 80.1 um``), and the DAC ports have 32.1 ps.
- The shift mode then missed hold by 6.6 ps at FF from scan_en into the SE pins of two clk_tx registers of the packet clock, whose arrival is about 77 ps later than hclk's mean. In shift, scan_en's budget also counts from hclk's mean arrival, and the flow, which times the clocks as unrelated, never saw that launch. The flow's scan_en hold bound on clk_tx now starts 120 ps early, and the slack and electrical checks then passed in every mode (hold 1.0 ps at FF, on the tiles' scan inputs in func).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tse_tile, release 1.1 (= 1.0)
     - tse_tile, release 2.0
     - tse_top_eco, release 1.1
     - tse_top, release 2.0
   * - setup slack, SS, worst mode
     - 73.2 ps
     - 37.7 ps (stage 3 to 4)
     - 15.5 ps (dac1_data[180])
     - 32.1 ps (dac5_data[0]); 41.1 ps inside the top
   * - hold slack, FF, worst mode
     - 5.9 ps
     - 8.6 ps
     - 8.5 ps
     - 1.0 ps (scan_in[31] into u_tile7 in func)
   * - shift setup slack, SS
     - 4,585 ps
     - 4,788 ps
     - 4,345 ps
     - 4,541 ps
   * - static drop (limit 0.6% tile, 1.8% top)
     - 0.23%
     - 0.23%
     - VDD_AO 1.39%, VDD_TX 1.43%, VSS 1.47%
     - VDD_AO 1.61% (at the clk_tx spine), VDD_TX 0.65%, VSS 0.87%
   * - power in the workload, TT (the top with tiles and SRAMs)
     - 7.78 mW
     - 5.55 mW
     - 79.29 mW
     - 61.34 mW
   * - cells at synthesis
     - 22,970
     - 21,730 (5,027 registers)
     - 15,909
     - 15,551 (4,259 registers)
   * - outline
     - 77.76 x 82.08 um (6,382.5 um2)
     - 74.304 x 77.76 um (5,777.9 um2)
     - 695.952 x 139.32 um (96,960 um2)
     - 668.304 x 133.92 um (89,499 um2)
   * - cell area, utilization in the sign-off
     - 4,163.7 um2, 68.9%
     - 3,636.9 um2, 67.1%
     - 
     - 3,107.9 um2 of standard cells, 60.9%
   * - timed and excepted endpoints, over the modes
     - 32,215 and 0
     - 25,575 and 0
     - 35,305 and 8,498
     - 35,305 and 8,434
   * - coverage of lines and branches
     - 100% and 100%
     - 100% and 100%
     - 99.5% and 99.5%
     - 99.5% and 99.5%
   * - mutants, all and control
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20 (survivor 95)
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20 (survivors 6 and 24)

The top's worst hold is on the scan inputs of the tiles in func, whose budget is 0 to 100 ps outside. It is met, with 1.0 ps at FF, and the flat timing of both levels gives 5.7 ps of hold at FF over every path.

Project checks
--------------

Every project check passed, and every bad input failed as it must. The lines that the checks print are in ``clean_run_2.0_checks.txt``, the power breakdown of this run in ``power_analysis_2.0.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (clean run of b3fd983)
     - release 2.0
   * - flat timing, SS setup and FF hold, every mode
     - 21.8 ps and 6.3 ps
     - 33.7 ps and 5.7 ps
   * - workload standard-cell power, TT
     - 101.785 mW
     - 75.322 mW (-26.0%)
   * - idle power against the workload, and against the workload with chains 4 to 7 out
     - 2.6% and 4.9% (55.007 mW)
     - 3.6% and 6.5% (41.700 mW)
   * - SLVT share, tile, top alone, whole design (limit 25%)
     - 3.8%, 22.8%, 5.7%
     - 8.1%, 11.4%, 8.4%
   * - scan
     - 4 tile chains of 1,588 to 1,589, 36 top chains of 779 to 1,589
     - 4 tile chains of 1,256 to 1,257, 36 top chains of 783 to 1,345
   * - isolation and reset, RTL and netlist
     - none unknown
     - none unknown
   * - UPF
     - pass, 1,824 of 1,824 outputs clamped
     - pass, 1,824 of 1,824 outputs clamped, enable tile_clamp_open
   * - equivalence of the final netlists with the RTL
     - equivalent
     - equivalent at both levels
   * - reset across a START's crossing
     - not run (argued)
     - 122 offsets, none failing
   * - pins against release 1.1
     - 
     - 263 and 2,075 pins, outline and positions as stated

Power by kind and unit
----------------------

From ``make power-breakdown`` in this run and in the build of release 1.1's RTL (run record Power before release 2.0), in mW at TT in the workload:

.. list-table::
   :header-rows: 1

   * - unit or kind
     - release 1.1
     - release 2.0
   * - tiles: term registers (term, negate)
     - 25.34
     - 0 (removed)
   * - tiles: window and selects a cycle later (stage 3)
     - 0 (none)
     - 2.83
   * - tiles: term select logic, and the carry-save tree
     - 11.37 and 3.50
     - 18.03 together
   * - tiles: clock tree buffers
     - 21.46
     - 13.73
   * - tiles: repair and hold buffers
     - 9.52
     - 10.46
   * - tiles: partial registers
     - 8.69
     - 8.73
   * - tiles: output registers
     - 4.40
     - 4.53
   * - tiles: chip window and phase select
     - 2.12
     - 1.81
   * - tiles: final adder and saturation
     - 1.79
     - 1.76
   * - tiles: input registers, coefficient banks, port buffers
     - 1.90
     - 1.78
   * - top: DAC row registers
     - 4.62
     - 4.62
   * - top: clock tree and gates
     - 3.27
     - 3.36
   * - top: packet logic
     - 1.76
     - 1.76
   * - top: clamps, steering, AHB registers, power controller, repair and port buffers
     - 2.02
     - 1.91
   * - kind: clock buffers and gates
     - 24.69
     - 17.06
   * - kind: flops' internal power
     - 45.08
     - 23.67
   * - kind: switching of flop outputs
     - 2.53
     - 1.24
   * - kind: combinational logic
     - 28.91
     - 32.80
   * - kind: leakage
     - 0.57
     - 0.55
   * - standard cells in all
     - 101.78
     - 75.32

The release 2.0 figures, like release 1.1's, come from activity without cell delays, so the glitches that the term logic now sends into the carry-save tree are not in them.

After the release
-----------------

Commit b603936 moved the net walks of the DAC placement and the clamp naming into one file (flow/tse_top/nets.tcl), made the ECO stage's naming a setting of the level (ECO_NAMES_TCL), and let the reset sweep take the bench's flags. Both levels were built again from it on this run's build: every stage whose script changed ran again, and the final DEF, LEF, synthesized and final netlists and SPEF of both levels came out equal to this run's byte for byte, with the GDS equal in geometry (only the header's date differs). check-upf, check-start-reset with its bad input, check-power (75.322 mW) and power-breakdown with its bad input passed again.

