Clean run of release 3.1
========================

``make signoff THREADS=8 RECORD=--record`` ran on a fresh clone of commit 0102f83 with an empty build folder. It built the tile and both tops from RTL, wrote the hand-off of all three, ran the sign-off on tse_tile, tse_top and tse_top_two_row and wrote their figures to runs/signoff.csv, ran the project's checks and their bad inputs on each top, the glitch check for each, and the flow's checks, and ended with exit 2 in 137 minutes, on one step of the flow's checks:

.. code-block:: text

   SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tse_top_two_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable, because the run wrote its figures in place of comparing them; commit 291a124 adds them to runs/signoff.csv. Every project check passed on both tops and every bad input failed as it must, both glitch checks passed (77.868 and 78.234 mW with the tiles' glitch power, 86.5 mW allowed), and of the flow's checks all passed but check-flow-bad (next section). The sign-off's lines and the checks' figures are in ``clean_run_3.1_signoff.txt`` and ``clean_run_3.1_checks.txt``.

This run's final DEF, final netlist, SPEF, LEF and Liberty views at SS, TT and FF of all three levels are byte for byte those of the build in which the repairs were judged and the figures of the run record Repairs of release 3.1 were taken (cmp).

The tile
--------

The tile's inputs (its RTL, constraints, flow settings and tools) are those of release 3.0, and its sign-off gives release 3.0's figures exactly for setup (+35.4 ps), hold (+8.9 ps), cell area (3,655.9 um2), wire length (114,370 um) and cells at synthesis (21,730); IR drop 0.22%. Its power falls from 5.570 to 5.382 mW and its bench figures move by 1,365 ns, because the bench's workload run is that much longer: the power controller now waits 2048 cycles after tx_resetn at the start. The sign-off averages the run from its start, and the energy is the same (215.8 nJ against 215.8 nJ).

The tops
--------

.. list-table::
   :header-rows: 1

   * - figure
     - tse_top, 3.0
     - tse_top, 3.1
     - two-row, 3.0
     - two-row, 3.1
   * - setup at SS, worst
     - +38.8 ps (a DAC port)
     - +38.0 ps (a DAC port)
     - +21.4 ps (hresetn to mac_tready)
     - +2.3 ps (hresetn to sts_tready)
   * - hold at FF, worst
     - +3.8 ps
     - +3.7 ps (the tiles' scan inputs)
     - +8.8 ps
     - +8.7 ps (a DAC register's scan input)
   * - power in the sign-off's workload, TT
     - 61.50 mW
     - 59.87 mW
     - 61.59 mW
     - 60.20 mW
   * - static IR drop, VDD_AO, VDD_TX, VSS
     - 1.63%, 0.66%, 0.88%
     - 1.60%, 0.63%, 0.87%
     - 1.46%, 1.17%, 1.10%
     - 1.47%, 1.13%, 1.01%
   * - cells at synthesis, cell area
     - 15,525, 3,385.8 um2
     - 15,480, 3,142.6 um2
     - 15,525, 3,207.9 um2
     - 15,480, 3,279.0 um2
   * - coverage, mutants
     - 99.5%, 93.3% and 100%
     - 99.5%, 93.3% and 100%
     - 99.5%, 93.3% and 100%
     - 99.5%, 93.3% and 100%

The four lines that coverage misses are the power controller's exits from RESET and RELEASE on a lost rail (rtl/tse_power_ctrl.sv, lines 78, 79, 85 and 86). The mutants that survive are the top's 6 (packet_open stuck at 0 in a DAC row's clock enable) and 24 (a bit of a tile clock's hold count stuck at 0), the same two as in release 3.0.

The failed step
---------------

check-flow-bad runs the flow check on a spoiled tile and requires, among other failures, a setup miss on samples[5], whose output delay the spoil raises to 650 ps after the constraints are read. The new form of the check set the port delays that name a reference pin again from the mean arrival at each corner, and so overwrote the spoil's later delay on that port: the miss vanished and the step failed (the CI of cdfdad2 failed the same way). Commit bf0cd2a records every port delay in its order and sets them all again, with only those that name a reference pin given from the mean. No layout stage reads that script. On this run's build, after a pull of bf0cd2a into the clone:

.. code-block:: text

   make -k ci-flow THREADS=8                                                 exit 0
   make -k check-flat-timing check-flat-timing-bad THREADS=8                  exit 0
   make -k check-flat-timing check-flat-timing-bad TOP_LEVEL=tse_top_two_row  exit 0

check-flow-bad then found the spoiled tile's setup miss at -277.1 ps (SS) and -157.2 ps (FF), and every figure of check-flow and check-flat-timing on the tile and both tops is that of the failed run's form and of the working build (tse_top +38.7/+6.0 ps in the flow check and +29.4/+6.0 ps flat, the two-row top +5.9/+8.7 ps in both).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - tse_top
     - tse_top_two_row
   * - flat timing, setup SS and hold FF, every mode
     - +29.4 ps, +6.0 ps
     - +5.9 ps (hresetn to sts_tready), +8.7 ps
   * - workload standard-cell power at TT, with the tiles' glitch power
     - 75.748 mW, 77.868 mW
     - 76.114 mW, 78.234 mW
   * - idle power, against the workload and against chains 4 to 7 left out
     - 3.7% (2.780 mW), 6.6% (41.944 mW)
     - 3.9% (3.003 mW), 7.1% (42.312 mW)
   * - SLVT share, top alone and whole design
     - 13.3%, 8.6%
     - 22.1%, 9.5%
   * - DAC row insertion at SS, against 220 ps
     - 201.1 to 209.9 ps
     - 203.4 to 213.9 ps (south 203.4 to 210.2, north 208.2 to 213.9)
   * - scan
     - 4 tile chains of 1,256 to 1,257, 36 top chains of 784 to 1,346, every bit
     - the same
   * - isolation, UPF, pins, equivalence
     - pass, 1,824 of 1,824 outputs isolated
     - pass, both rows

The release runs were made from b9d18a9 on this build once runs/signoff.csv held this run's figures, and passed with the record compared (release record of 3.1). No second clean run was made from bf0cd2a.
