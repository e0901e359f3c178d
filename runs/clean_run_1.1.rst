Clean run of release 1.1
========================

``make signoff THREADS=8 RECORD=--record`` was run once as one command on a fresh clone of commit b3fd983, with build/ an empty folder, while a CI run of the same commit shared the machine for its first 27 minutes. It built both levels of release 1.0 from the RTL to GDS with their views and hand-off, made the patched copy of the project and its synthesis, ran the ECO stage on release 1.0's final top, ran the sign-off command on the tile, the top and the ECO top, every project check and its bad inputs on the ECO top, the flow's checks and the ECO top's hand-off. It ended with exit 0 after 5,270 s (87.8 minutes):

.. list-table::
   :header-rows: 1

   * - phase
     - ended at (minutes from the start)
   * - tile, synthesis to views
     - 1.2
   * - top, synthesis to views, and the hand-off of both levels
     - 2.7
   * - patched copy, its synthesis and the ECO stage to GDS
     - 3.0
   * - sign-off of tse_tile
     - 15.7
   * - sign-off of tse_top
     - 41.7
   * - sign-off of tse_top_eco
     - 69.1
   * - project checks on the ECO top
     - 78.5
   * - their bad inputs, with the three chain bad cases
     - 85.5
   * - the flow's checks and the ECO top's hand-off
     - 87.8

Two runs came before it. A CI run of commit 4aa6d99 failed its step ci-signoff-eco with ``cp: cannot stat 'build/stamps/tse_tile'``: on a clean checkout CI patches the ECO's copy before any flow stage has run, and the copy then took the tile's stamps, which did not exist yet. Commit b3fd983 makes the copy take them right before its synthesis, and CI of b3fd983 passed every step (7 passed, 0 failed, 27.2 minutes). A first clean run of 4aa6d99 had passed the sign-off of the tile and was in that of the top when it was stopped, so that the clean run would be of the fixed commit.

The three verdict lines:

.. code-block:: text

   SIGNOFF PASS tse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tse_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check was not applicable because the run wrote its figures to ``signoff.csv`` in place of comparing them. The tile's and the top's figures came out equal to those of release 1.0's clean run, so only the ECO top's rows are new. frozen applies to the ECO top alone, and its levels check found the tile's run of the same GDS passing.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tse_top (release 1.0)
     - tse_top_eco (release 1.1)
   * - setup slack, SS, worst mode
     - 21.1 ps (dac1_data[180])
     - 15.5 ps (dac1_data[180])
   * - worst setup slack inside the top, SS
     - 57.3 ps (u_tx_reset_sync.domain to g_chain[0].u_dac_gate ENA)
     - 37.9 ps (u_cfg_cdc.packet_open to g_chain[0].u_dac_gate ENA)
   * - hold slack, FF, worst mode
     - 8.5 ps
     - 8.5 ps
   * - shift setup slack, SS
     - 4,364 ps
     - 4,345 ps
   * - static drop, VDD_AO, VDD_TX and VSS (limit 1.8%)
     - 1.376%, 1.426% and 1.471%
     - 1.392%, 1.426% and 1.471%
   * - power in the workload, TT, with tiles and SRAMs
     - 79.25 mW
     - 79.29 mW
   * - cells at synthesis (logic cells)
     - 15,473 (15,468)
     - 15,909 (15,904), the patched RTL
   * - timed and excepted endpoints, over the modes
     - 35,259 and 23,698
     - 35,305 and 8,498
   * - coverage of lines and branches
     - 99.5% and 99.5%
     - 99.5% (814 of 818) and 99.5% (406 of 408)
   * - mutants, all and control
     - 29 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - the bench's twelve runs
     - 26.8 s
     - 27.5 s
   * - cells added, moved, resized and removed, nets rerouted
     -
     - 209, 0, 0, 0 and 329
   * - die area (goal)
     - 96,960 um2 (97,930)
     - 96,960 um2 (97,930)

The tile's figures are those of release 1.0: setup 73.2 ps at SS, hold 5.9 ps at FF, drop 0.231%, 7.784 mW, mutants 30 of 30 and 19 of 20, and its bench took 27.4 s. The ECO top's excepted endpoints fell from 23,698 to 8,498 because its constraints narrow the two exceptions that were wider than their reasons (run record Timing exceptions). Its setup slack fell by 5.5 ps on the DAC port path, whose launch clock now reaches the DAC row later: the first spine segment carries 52.2 fF where it carried 49.6 fF, and clock_spine_w's delay rose from 61.9 to 66.8 ps. The new nets that run from the north strip to the DAC row gates beside the spine account for that load. The ECO top's survivors are its mutant 5 and release 1.0's 24, both caught only by the clock gate probe (doc/verification.rst, Mutants).

Project checks on the ECO top
-----------------------------

All ran in the patched copy on the ECO top's final netlist, with the tile of release 1.0, and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench with the clock gate probe
     - 13 runs, BENCH PASS each, test=chains among them
   * - scan shift
     - 36 chains of 779 to 1589 flops at the top, 4 of 1588 to 1589 at the tile, every bit
   * - isolation and reset
     - no signal unknown with the tiles off and entering shift, RTL and netlist; 1,993 samples of six control outputs after reset, none unknown
   * - flat timing
     - func and tiles_off: setup 21.8 ps at SS, hold 6.3 ps at FF; shift: setup 4,229.7 ps at SS, hold 6.3 ps at FF
   * - idle power
     - 2.6% (2.684 of 101.785 mW), and 4.9% against a workload with chains 4 to 7 left out (55.007 mW)
   * - threshold voltages and floorplan
     - SLVT 22.8% of the top's own cells, 5.7% of the whole design, 3.8% of the tile
   * - UPF
     - both levels pass; 1,824 of 1,824 tile outputs clamped in the parent, the isolation signal tile_clamp_open found in the RTL
   * - equivalence
     - the ECO top equivalent to the patched RTL, the tile to its RTL

Every bad input failed as it must, among them the three chain bad cases (eco_steer_not_gated, eco_chains_ignored, eco_dac_row_ignores_chain) and the UPF name that the RTL lacks. Excerpts of the reports are in ``clean_run_1.1_tse_top_eco.txt`` and ``clean_run_1.1_checks.txt``.
