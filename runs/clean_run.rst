Clean run of release 1.0
========================

``make signoff THREADS=8 RECORD=--record`` was run once as one command on a fresh clone of commit 9ac8c7e, with build/ an empty folder. It built both levels from the RTL to GDS and their views, wrote the hand-off, ran the sign-off command on the tile and then on the top, and ran every project check, each check's bad inputs and the flow's checks. It ended with exit 0 after 3,095 s (51.6 minutes) on this machine:

.. list-table::
   :header-rows: 1

   * - phase
     - ended at (minutes from the start)
   * - tile, synthesis to views
     - 1.1
   * - top, synthesis to views, and the hand-off of both levels
     - 2.5
   * - sign-off of tse_tile
     - 14.6
   * - sign-off of tse_top
     - 38.4
   * - project checks, their bad inputs and the flow's checks
     - 51.6

The two verdict lines:

.. code-block:: text

   SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because the run wrote its figures to ``signoff.csv`` (``--record``) in place of comparing them; the release runs compare with that file. No [[fault]] is listed, frozen applies only to an ECO run against a start database, and the tile has no macro and no level below it.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tse_tile
     - tse_top
   * - setup slack, SS, worst mode
     - 73.2 ps
     - 21.1 ps
   * - hold slack, FF, worst mode
     - 5.9 ps
     - 8.5 ps
   * - shift setup slack, SS
     - 4,585 ps
     - 4,364 ps
   * - static drop, worst net (limit)
     - 0.231% on VDD_TX (0.6%)
     - 1.471% on VSS (1.8%)
   * - static drop, VDD_AO and VDD_TX
     - none and 0.231%
     - 1.376% and 1.426%
   * - power in the workload, TT
     - 7.784 mW
     - 79.25 mW, of which tiles and SRAMs 70.79 mW
   * - die area (goal)
     - 6,382.5 um2 (6,446)
     - 96,960 um2 (97,930)
   * - cells at synthesis, buffers and ties aside (limit)
     - 22,934 (105,000)
     - 15,468 (84,000)
   * - lines and branches covered
     - 100% and 100%
     - 99.5% and 99.5%
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - timed endpoints, exceptions
     - 32,215, 1
     - 35,259, 21

Throughput is 16 samples a cycle and latency 6 cycles on every chain (bench test=workload, goals 16 and 9). The SRAMs count 2 mW each, from their typical view.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench with the clock gate probe (make bench)
     - twelve runs, BENCH PASS
   * - scan shift
     - SCAN PASS, 4 tile chains of 1,588 to 1,589 flops, 36 chains at the top of 778 to 1,589 flops
   * - isolation and reset, four states
     - no signal went unknown, in RTL and netlist, tiles off and entering shift
   * - flat timing, func and tiles_off
     - setup 23.9 ps at SS, hold 6.3 ps at FF
   * - flat timing, shift
     - setup 4,248 ps at SS, hold 15.7 ps at SS and 6.3 ps at FF
   * - idle power
     - 2.655 mW against 101.751 mW in the workload, 2.6% (limit 15%)
   * - SLVT share
     - tile 3.8%, top alone 22.9%, top with eight tiles 5.7% (limit 25%)
   * - equivalence with the RTL
     - both levels equivalent
   * - power intent (check-upf)
     - both UPF files pass; 1,824 of 1,824 tile outputs clamped in the parent
   * - flow checks, floorplan, early constraints
     - pass at both levels
   * - DAC row insertion from the clk_tx pin, SS
     - 204.9 to 216.2 ps against the 220 ps budget (make clock-report)
   * - every check on its bad inputs
     - each failed with its expected line

What failed or was not run
--------------------------

Nothing in the run failed. Its first attempt, on commit 1ef591d in a copy whose flow stages had been run before, failed three items, which were mended before this run: the crossings check in shift mode (the capture cycle's direct paths from tx_resetn and pwr_tx_good, now listed), the record check (the new shift endpoints, now written by this run) and check-upf (an ECO had sized one scan-output clamp to AND2x4, which the isolation strategy now allows).

Not run here: the sign-off's DRC deck covered 36 of the tile's 72 windows and 196 of the top's 980, as it draws them. The SRAM's timing and power rest on its typical view. The hand-off views were written but not read back by any chip-level tool.
