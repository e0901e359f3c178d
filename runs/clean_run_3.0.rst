Clean run of release 3.0
========================

``make signoff THREADS=8`` ran on a fresh clone of commit 0a15dd6 with an empty build folder. It built the tile and both tops from RTL, wrote the hand-off of all three, ran the sign-off on tse_tile, tse_top and tse_top_two_row with their figures compared with the record in runs/signoff.csv, the project's checks and their bad inputs on each top, the glitch check for each, and the flow's checks, and ended after 156 minutes with exit 0 (its last hour beside the release runs, release record of 3.0):

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tse_top_two_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed on both tops and every bad input failed as it must. The sign-off's lines and the checks' figures are in ``clean_run_3.0_signoff.txt`` and ``clean_run_3.0_checks.txt``. The release runs were made from the same clone on this build (release record of 3.0).

This run's final DEF, final netlist, SPEF, LEF and Liberty views at SS, TT and FF of all three levels are byte for byte those of the earlier clean run of 1038ea7 (last section, cmp), and its hand-off GDS of each level equals that run's but for the dates of the library and structure records (scripts/gds_compare.py: 3,281,949, 7,446,216 and 6,748,822 records equal). So the figures of the next sections, first taken from the run of 1038ea7, are this run's too; the checks' lines in ``clean_run_3.0_checks.txt`` give the same values.

The tile
--------

The tile's RTL files changed (rtl/tse_pkg.sv gained bit 10's constant), so synthesis ran again, and every stage after it. Its synthesized netlist, final DEF, final netlist, LEF, the Liberty views at SS, TT and FF, the SPEF and the hand-off netlists (plain and with supply pins) are byte for byte those of release 2.1's clean run (cmp). The GDS differs only in the dates of its library and structure records: scripts/gds_compare.py, which compares two GDS files record by record with those dates left out, gives

.. code-block:: text

   PASS gds: 3281949 records equal, the dates of 130 library and structure records left out

and fails on a copy of the GDS with one bit of a coordinate flipped (record at byte 15770162, type 0x2c). Its sign-off figures are those of release 2.1: setup +35.4 ps, hold +8.9 ps, 5.570 mW, IR 0.22%.

The 5:1 top
-----------

tse_top's final DEF from this run equals, byte for byte, the one that the build of commit b6d7dc9 (the folded RTL, before any of the derivative's commits) made, so the derivative's commits did not change it. Against release 2.1's base, the folded interrupt adds its two registers and their logic: 15,525 cells at synthesis, 3,385.8 um2 of cells, 784 flops in each hclk chain. Every limit and target of release 2.1 is met again:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (base)
     - release 3.0
   * - setup at SS (DAC port), inside the top
     - +33.2 ps, +65.6 ps
     - +38.8 ps, +59.8 ps
   * - hold at FF (the tiles' scan inputs)
     - +3.1 ps
     - +3.8 ps
   * - DAC row insertion
     - 203.7 to 210.6 ps
     - 202.4 to 210.4 ps
   * - flat timing, setup at SS and hold at FF
     - +29.4, +6.2 ps
     - +29.4, +5.5 ps
   * - sign-off power with tiles and SRAMs
     - 61.55 mW
     - 61.50 mW
   * - workload standard-cell power, with glitches
     - 75.641, 77.761 mW
     - 75.681, 77.801 mW
   * - idle, against chains 4 to 7 left out
     - 3.8%, 6.8%
     - 3.5%, 6.3%
   * - SLVT top alone, whole design
     - 12.4%, 8.5%
     - 11.3%, 8.4%
   * - IR VDD_AO, VDD_TX, VSS
     - 1.60, 0.66, 0.89%
     - 1.63, 0.66, 0.88%
   * - spares
     - 266 cells, 22 flops
     - 250 cells

The two-row top
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
   * - outline
     - 331.344 x 217.08 um, 71,928 um2 (limit 73,300), 1.53:1
   * - setup at SS, hold at FF
     - +21.4 ps (hresetn to mac_tready), +8.8 ps
   * - DAC row insertion
     - 203.4 to 212.0 ps (south 203.4 to 210.4, north 206.5 to 212.0)
   * - flat timing, setup at SS and hold at FF
     - +5.2 ps (hresetn to mac_tready), +8.8 ps
   * - sign-off power with tiles and SRAMs
     - 61.59 mW
   * - workload standard-cell power, with glitches
     - 75.736, 77.856 mW
   * - idle, against chains 4 to 7 left out
     - 3.7%, 6.6%
   * - SLVT top alone, whole design
     - 22.0%, 9.4%
   * - IR VDD_AO, VDD_TX, VSS
     - 1.46, 1.17, 1.10% (30 bumps)
   * - scan
     - 36 chains of 784 to 1,345 flops, every bit
   * - UPF
     - 1,824 of 1,824 tile outputs clamped, both rows
   * - spares
     - 254 cells in 16 groups, all in the strip

The SLVT share of its own cells, 22.0%, is nearly twice the 5:1 top's and under the limit of 25%. Its cause was not analysed.

Earlier clean run of 1038ea7
----------------------------

``make signoff THREADS=8 RECORD=--record`` ran on a fresh clone of commit 1038ea7 with an empty build folder, beside a CI run of the same commit, and ended after 122 minutes with exit 2:

.. code-block:: text

   failed:
   the project's checks on bad inputs
   the project's checks on bad inputs, tse_top_two_row

Both are check-flat-timing-bad. scripts/port_reference.tcl, sourced into the flat-timing check, looped over early and late in a variable that the check uses for its corner's name, so every line of the check read -late in place of SS or FF, and the bad case's grep for its SS line found nothing. The slacks and verdicts were right: the bad case failed as it must, and the check itself passed at both tops. Commit 925f67a keeps the step in a procedure of its own. From 925f67a, on this run's build, ``make check-flat-timing check-flat-timing-bad`` and the same with TOP_LEVEL=tse_top_two_row both end with exit 0 (tse_top: ``func SS all paths setup 29.4 hold 20.9`` and ``func FF all paths setup 127.8 hold 5.5``, the bad case ``func SS tile to clamp setup -120.2``; tse_top_two_row: ``func SS all paths setup 5.2 hold 25.8`` and ``func FF all paths setup 66.1 hold 8.8``, the bad case ``func SS tile to clamp setup -118.1``). Its sign-off lines and checks' figures are in ``clean_run_3.0_1038ea7_signoff.txt`` and ``clean_run_3.0_1038ea7_checks.txt``.

.. code-block:: text

   SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tse_top_two_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. Commit 9f51d03 adds the figures that this run wrote to runs/signoff.csv, and the clean run of 0a15dd6 and both sets of release runs compare them.
