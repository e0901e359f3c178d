Clean run of release 2.1
========================

``make signoff THREADS=8`` was run once as one command on a fresh clone of commit 9fb7b66, with build/ an empty folder. It built both levels from the RTL to GDS with their spares, views and hand-off, made the patched copy and its synthesis, mapped the change onto the spares with its proof and applied the ECO to the base top, ran the sign-off command on tse_tile, tse_top and tse_top_eco with the record compared, the project's checks and their bad inputs on the base, the project's checks on the ECO top in the patched copy, the interrupt's bad cases, the ECO's path report, the glitch check with its bad inputs and the flow's checks, and wrote the ECO top's hand-off. It ended with exit 0 after 5,953 s (99.2 minutes):

.. list-table::
   :header-rows: 1

   * - phase
     - ended at (minutes from the start)
   * - tile, synthesis to views
     - 1.3
   * - top, synthesis to views, and the hand-off of both levels
     - 2.7
   * - patched copy, its synthesis, the spare mapping and its proof, the ECO to GDS
     - 4.0
   * - sign-off of tse_tile
     - 14.1
   * - sign-off of tse_top
     - 38.6
   * - sign-off of tse_top_eco
     - 64.8
   * - project checks on the base, and their bad inputs
     - about 80
   * - project checks on the ECO top, the interrupt's bad cases, the ECO's paths
     - 92.0
   * - glitch check and its bad inputs
     - 96.9
   * - the flow's checks and the ECO top's hand-off
     - 99.2

The three verdict lines:

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared every figure with ``signoff.csv``, which the run before it had written (see below). Every check line of the three sign-offs, with the mutant survivors, is in ``clean_run_2.1_signoff.txt``, and the project checks' result lines in ``clean_run_2.1_checks.txt``. The phases' ends are the times of the files that each phase writes last, since the log carries no clock.

Figures
-------

The base beside release 2.0 is in the run record Spare cells of release 2.1, the ECO in Spare-cell ECO of release 2.1, and the glitch power in Glitch power of the tile. The glitch check of this run gave the figures of that record to the last digit (2.120 mW, 77.761 mW).

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO top
   * - make check-scan
     - 4 tile chains of 1,256 to 1,257 flops, 36 top chains of 783 to 1,345; 16 and 22 spare flops, none in use
     - the same chains; 2 spare flops in use, those of the change's mapping
   * - make check-flat-timing
     - setup 29.4 ps at SS, hold 6.2 ps at FF (func and tiles_off); shift 4,437.7 and 6.2 ps
     - the same: setup 29.4 ps at SS, hold 6.2 ps at FF; shift 4,437.6 and 6.2 ps
   * - make check-power
     - 75.641 mW, idle 3.8% (2.848 mW), 6.8% against chains 4 to 7 left out (41.920 mW)
     - 75.642 mW, idle 3.8%, 6.8% against chains 4 to 7 left out (41.920 mW)
   * - make check-vt
     - tile 8.0%, top 12.4%, whole 8.5% SLVT
     - the same
   * - make check-equivalence
     - both levels equivalent
     - both levels equivalent, the ECO top against the patched RTL
   * - make check-upf
     - 1,824 of 1,824 partition outputs clamped
     - the same
   * - make check-pins
     - 263 and 2,075 pins as release 1.1's
     - the same
   * - make check-isolation, reset
     - no signal unknown, RTL and netlist; 1,993 samples, none unknown
     - the same

Before the clean run
--------------------

``make signoff THREADS=8 RECORD=--record`` on a fresh clone of 7be4057 ran every phase above in 98.9 minutes and gave SIGNOFF PASS on tse_tile (27 passed), tse_top (29 passed) and tse_top_eco (30 passed), with the record written, not compared. Commit 2a56a79 adds those figures. It ended with exit 2 on two faults of the project's own targets:

- check-vt-bad's spoil swapped masters without regard to don't-touch and stopped at the tile's first spare (ODB-0368).
- The project's checks on the ECO top ran before the ECO top's views existed, so check-pins found no LEF in the patched copy. Every other check on the ECO top passed.

Commit 9fb7b66 mends both, and on that run's build both targets then passed. The release runs were made on the same build (run record Release 2.1). This clean run gave the same layouts as that one: the sha256 of the tile's and both tops' final DEF and netlists, the tile's LEF, the ECO top's SPEF and the edit table are equal.

Four things were mended earlier, while the base and the ECO were judged in parts, each recorded in its commit and in the run records named:

- The first top with spares failed the sign-off's clocks check: the strip's spare flops hung on leaves up to 258 um away (Spare cells of release 2.1).
- With the spares' new tile views the top's repair after the tree cloned the clamp enable's driver, and check-upf failed until that driver and net were kept through the repair.
- check-scan counted the spare flops, which are in no chain.
- On the ECO top the project's equivalence check ended undecided after its 943 s budget until the spare flops in use carried their registers' names in the checker's copy. A clean run of commit 0b9ebbb was started before that fix and stopped during tse_top's sign-off.
