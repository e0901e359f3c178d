Runs
====

Each row is one run of the layout flow or of the sign-off, in the order in which they were made, at 8 threads. The slacks are the flow's own, from its extraction of the final layout, unless the row is a sign-off run. WNS and hold are the worst setup and hold slack over the corners, in ps; TNS is 0 where setup is met. Overflow is the global router's, in tracks at its last iteration, and DRC counts the detailed router's markers at the end. Area is the placed cell area with the macros and the utilization of the core, or for a sign-off run its count of the cells alone.

The later sign-off runs were made in a copy of the work tree without ``tb/pending``, because the sign-off refuses to run while both ``tb/pending`` and ``signoff/pending`` exist; the copy reads the same build folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - stock tree
     - tile
     - clock tree
     - -152.8
     - -15,969
     - not timed
     - not routed
     - not routed
     - 3,486, 67.5%
     - ``tile_clock_tree.rst``
   * - SLVT tree, constraints read after it
     - tile
     - GDS
     - 54.0
     - 0
     - 4.4
     - 0
     - 0
     - 3,680, 71%
     - ``tile_clock_tree.rst``
   * - first top with the spine
     - top
     - GDS, ECO
     - 32.8
     - 0
     - 2.6
     - 0
     - 0
     - 57,197, 61%
     - ``top_clock_tree.rst``, ``top_grid.rst``
   * - M8 straps counted in pairs
     - top
     - GDS, ECO (126 hold buffers)
     - 37.3
     - 0
     - -1.0 before the ECO
     - 0
     - 0
     - 57,197, 61%
     - ``top_grid.rst``
   * - tile sign-off 1
     - tile
     - sign-off, FAIL
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``signoff_tse_tile.rst``
   * - slew aim of 30 ps
     - tile
     - GDS, ECO
     - -975.8 at the tree, -746.8 routed
     - not read
     - 4.9
     - not read
     - not read
     - 4,133, 68%
     - ``tile_clock_tree.rst``
   * - lane fences taken down
     - tile
     - GDS, ECO, views
     - 71.0
     - 0
     - 6.2
     - 0
     - 0
     - 4,194, 69%
     - ``tile_clock_tree.rst``
   * - tile sign-off 2
     - tile
     - sign-off, FAIL
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``signoff_tse_tile.rst``
   * - hclk balanced, hclk chains on hclk
     - top
     - GDS, ECO
     - 36.5
     - 0
     - 0.6
     - 0
     - 0
     - 57,197, 61%
     - ``top_clock_tree.rst``
   * - top sign-off 1
     - top
     - sign-off, stopped on the tiles_off constraints
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not read
     - ``signoff_tse_top.rst``
   * - top sign-off 2
     - top
     - sign-off, FAIL
     - 33.8
     - 0
     - 1.5
     - 0
     - 0
     - 3,088.3 cells, 61%
     - ``signoff_tse_top.rst``
   * - clk_tx chains end in the DAC row, scan ports 100 ps
     - top
     - GDS, ECO, views
     - 28.2
     - 0
     - 1.0
     - 0
     - 0
     - 57,456, 62%
     - ``signoff_tse_top.rst``
   * - tile sign-off 3, recorded
     - tile
     - sign-off, FAIL
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``signoff_tse_tile.rst``
   * - tile sign-off 4
     - tile
     - sign-off, PASS
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``signoff_tse_tile.rst``
   * - top sign-off 3, in a copy without tb/pending
     - top
     - sign-off, FAIL
     - 24.2
     - 0
     - 4.3
     - 0
     - 0
     - 3,346.4 cells, 61.5%
     - ``signoff_tse_top.rst``
   * - DAC inverters kept LVT
     - top
     - GDS, ECO, views
     - 24.2
     - 0
     - 0.9
     - 0
     - 0
     - 57,456, 62%
     - ``signoff_tse_top.rst``
   * - tile sign-off 5, in the copy
     - tile
     - sign-off, PASS
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``signoff_tse_tile.rst``
   * - top sign-off 4
     - top
     - sign-off, stopped on a name under timing.offset
     - not read
     - not read
     - not read
     - 0
     - not run
     - as run 3
     - ``signoff_tse_top.rst``
   * - M8 and M9 straps 2 um, M8 pairs 8 um apart
     - top
     - GDS, ECO
     - 25.9
     - 0
     - -2.3 before the ECO, 8.6 after
     - 0
     - 0
     - 57,456, 62%
     - ``top_grid.rst``
   * - top sign-off 5
     - top
     - sign-off, PASS
     - 24.1
     - 0
     - 8.7
     - 0
     - 0
     - 3,345.2 cells, 61.5%
     - ``signoff_tse_top.rst``
   * - shift mode with scan_en free, timing only
     - top
     - sign-off timing, on the layouts of top sign-off 5
     - 24.1
     - 0
     - -3.6 (scan_en into the packet branch)
     - 0
     - 0
     - as top sign-off 5
     - ``shift_timing.rst``
   * - flow with the scan_en hold bound
     - top
     - GDS, ECO, sign-off timing
     - 33.9
     - 0
     - 4.7
     - 0
     - 0
     - not read
     - ``shift_timing.rst``
   * - scan_en with the functional budget in the flow's constraints
     - top
     - floorplan, stopped
     - -590.9 (into u_tile0/scan_en)
     - -4,727
     - not timed
     - not routed
     - not routed
     - not read
     - ``shift_timing.rst``
   * - rehearsal of make signoff, in a copy with stages built before
     - both
     - sign-off FAIL (crossings, record, levels), check-upf FAIL
     - 73.2 and 21.1
     - 0
     - 5.9 and 8.5
     - 0
     - 0
     - as the clean run
     - ``clean_run.rst``
   * - clean run of release 1.0, tile sign-off 6
     - tile
     - sign-off, PASS
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``clean_run.rst``
   * - clean run of release 1.0, top sign-off 6
     - top
     - sign-off, PASS
     - 21.1
     - 0
     - 8.5
     - 0
     - 0
     - 3,346.6 cells, 61.5%
     - ``clean_run.rst``, ``worst_paths.rst``
   * - release 1.0, tile sign-off 7, --release
     - tile
     - sign-off, PASS, record compared
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     - 4,163.7 cells, 69.4%
     - ``release_1.0.rst``
   * - release 1.0, top sign-off 7, --release
     - top
     - sign-off, PASS, record compared
     - 21.1
     - 0
     - 8.5
     - 0
     - 0
     - 3,346.6 cells, 61.5%
     - ``release_1.0.rst``
   * - ECO of release 1.1, first run
     - top, variant chains
     - ECO routed, final report
     - -67.1
     - -134.8
     - -7.1
     - incremental
     - 0
     - 122 cells added
     - ``eco_chains.rst``
   * - ECO, gate ahead of the row's own buffers, repair on new nets
     - top, variant chains
     - ECO routed, final report
     - -20.6
     - -39.2
     - 8.6
     - incremental
     - 0
     - 122 and 63 repair cells
     - ``eco_chains.rst``
   * - ECO, each new cell at its home cell
     - top, variant chains
     - ECO routed, final report
     - 0.0
     - 0
     - 8.6
     - incremental
     - 0
     - 122 and 66 repair cells
     - ``eco_chains.rst``
   * - sign-off of tse_top_eco, first
     - top, variant chains
     - sign-off, FAIL (frozen, electrical, goals, levels, record)
     - 15.5
     - 0
     - 8.5
     - 0
     - 0
     - 216 cells added
     - ``eco_chains.rst``
   * - sign-off of tse_top_eco, second
     - top, variant chains
     - sign-off, FAIL (levels, record)
     - 15.5
     - 0
     - 8.5
     - 0
     - 0
     - 209 cells added
     - ``eco_chains.rst``
   * - CI of 4aa6d99
     - tile, top and ECO top
     - CI, FAIL (ci-signoff-eco: the tile's stamps missing in the ECO's copy)
     - not run
     - not run
     - not run
     - not run
     - not run
     -
     - ``clean_run_1.1.rst``
   * - clean run of 4aa6d99, stopped
     - tile and top
     - sign-off of the tile PASS, stopped during the top's
     - 73.2
     - 0
     - 5.9
     - 0
     - 0
     -
     - ``clean_run_1.1.rst``
   * - clean run of release 1.1, make signoff at b3fd983
     - tile, top and ECO top
     - sign-off, PASS at all three, every check
     - 73.2, 21.1, 15.5
     - 0
     - 5.9, 8.5, 8.5
     - 0
     - 0
     - 209 cells added
     - ``clean_run_1.1.rst``
   * - release 1.1, tile and ECO top, --release
     - tile and ECO top
     - sign-off, PASS at both, record compared
     - 73.2, 15.5
     - 0
     - 5.9, 8.5
     - 0
     - 0
     - 209 cells added
     - ``release_1.1.rst``
   * - build of the folded RTL (72c4f54)
     - tile and top
     - GDS and views
     - tile 71.0, top 22.5
     - 0
     - tile 6.2
     - not read
     - 0
     - tile 4,194.0, 69.4%
     - ``fold_equivalence.rst``, ``power_analysis.rst``
   * - term stage, one phase select a window copy
     - tile
     - placement
     - 5.6 (ideal clocks)
     - not read
     - not timed
     - not routed
     - not routed
     - cells 3,429.1
     - ``term_stage.rst``
   * - term stage, a phase select a lane (kept)
     - tile and top
     - GDS and views
     - tile 33.1, top 27.2
     - 0
     - tile 9.0, top 2.9
     - tile 17, top 4 (last iteration)
     - 0
     - tile 3,661.5, 67.1%
     - ``term_stage.rst``
   * - term stage inside each lane
     - tile and top
     - GDS and views
     - tile 34.3, top 28.1
     - 0
     - tile 9.3
     - not read
     - 0
     - tile cells 3,519.7 at placement
     - ``term_stage.rst``
   * - sign-off of tse_tile, term stage
     - tile
     - sign-off, FAIL (record only)
     - 37.7
     - 0
     - 8.6
     - 0
     - 0
     - 3,636.9 cells
     - ``term_stage.rst``
   * - two sign-offs of tse_top in the term stage build, stopped
     - top
     - stopped: the layout was rebuilt under them (clamp name, then DAC placement)
     - not read
     -
     -
     -
     -
     -
     - ``clean_run_2.0.rst``
   * - sign-off slack of tse_top, power controller's borders kept
     - top
     - sign-off --only slack, FAIL
     - -7.2 (dac7_data[6])
     - not read
     - -1.1 (shift, FF)
     - 0
     - 0
     -
     - ``clean_run_2.0.rst``
   * - slack of tse_top, DAC registers under their pins
     - top
     - sign-off --only slack, FAIL
     - met
     - 0
     - -6.6 (shift, FF, scan_en)
     - 0
     - 0
     -
     - ``clean_run_2.0.rst``
   * - slack of tse_top, scan_en's hold bound in the flow
     - top
     - sign-off --only slack,electrical, PASS
     - 32.1
     - 0
     - 1.0
     - 4 (last iteration)
     - 0
     -
     - ``clean_run_2.0.rst``
   * - clean run of release 2.0, make signoff at f95496b
     - tile and top
     - sign-off, PASS at both, every check
     - 37.7, 32.1
     - 0
     - 8.6, 1.0
     - 0
     - 0
     - 3,636.9 and 3,107.9 cells
     - ``clean_run_2.0.rst``
   * - release 2.0, tile and top, --release
     - tile and top
     - sign-off, PASS at both, record compared
     - 37.7, 32.1
     - 0
     - 8.6, 1.0
     - 0
     - 0
     - 3,636.9 and 3,107.9 cells
     - ``release_2.0.rst``
   * - CI of 2a325b4
     - tile and top
     - CI, PASS (5 passed, 0 failed, 16.8 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - rebuild after the shared net walks and the ECO naming setting (b603936)
     - tile and top
     - GDS and views
     - equal to the clean run
     - 0
     - equal to the clean run
     -
     - 0
     - final DEF, LEF, netlist and SPEF equal to the clean run's
     - ``clean_run_2.0.rst``
   * - CI of b603936
     - tile and top
     - CI, PASS (5 passed, 0 failed, 16.0 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - release 2.1 base, first build with spares
     - tile and top
     - sign-off, tile PASS; top FAIL on clocks (spare flops on far leaves, 127 ps slew at TT), levels and record
     - 37.9, 34.9
     - 0
     - 9.2, 3.5
     - 0
     - 0
     - 3,655.6 and 3,187.5 cells
     - ``spare_cells_2.1.rst``
   * - release 2.1 base, spare flops only on leaves within 20 um
     - tile and top
     - sign-off, tile PASS; top every check but levels and record (tile not yet judged, new cell area)
     - 37.9, 34.9
     - 0
     - 9.2, 3.5
     - 0
     - 0
     - 3,655.9 and 3,187.5 cells
     - ``spare_cells_2.1.rst``
   * - release 2.1 base, clamp enable kept through the repair after the tree
     - tile and top
     - GDS and views, check-upf PASS (FAIL before: sample clamps behind a cloned enable), make checks and check-glitch PASS
     - 28.9, 36.0 (flow)
     - 0
     - 9.1, 3.1 (flow)
     - 0
     - 0
     -
     - ``spare_cells_2.1.rst``
   * - make checks and check-glitch on the base with spares, twice
     - tile and top
     - checks, FAIL: first check-upf (sample clamps behind a cloned enable) and check-glitch (130 spare cells without a unit), then check-scan (spare flops counted); each mended, then PASS
     -
     -
     -
     -
     -
     -
     - ``spare_cells_2.1.rst``
   * - release 2.1 ECO, router held to M2 to M5
     - top
     - ECO stage, FAIL (306 router violations, untouched nets rerouted)
     -
     -
     -
     -
     - 306
     -
     - ``eco_2.1.rst``
   * - release 2.1 ECO, the top's layers
     - top
     - ECO stage to GDS, sign-off every check but record (no row yet); the project's equivalence check undecided until the spare flops in use carry their registers' names
     - 33.2
     - 0
     - 3.1
     -
     - 0
     - 86 nets rerouted, no cell changed
     - ``eco_2.1.rst``
   * - clean run of 0b9ebbb, make signoff with RECORD
     - tile and top
     - stopped during tse_top's sign-off, since the ECO top's equivalence check would have ended undecided
     -
     -
     -
     -
     -
     -
     - ``clean_run_2.1.rst``
   * - CI of 7be4057
     - tile, top and ECO top
     - CI, PASS (7 passed, 0 failed, 28.1 minutes, beside a clean run)
     -
     -
     -
     -
     -
     -
     -
   * - clean run of 7be4057, make signoff with RECORD
     - tile, top and ECO top
     - sign-off, PASS at all three; exit 2 on check-vt-bad and check-pins on the ECO top
     - 35.4, 33.2, 33.2
     - 0
     - 8.9, 3.1, 3.1
     - 0
     - 0
     - 3,655.9, 3,120.6 and 3,120.6 cells
     - ``clean_run_2.1.rst``
   * - release 2.1, --release from 2a56a79 on that build
     - tile, top and ECO top
     - sign-off, PASS at all three, record compared (the top run again after a first run beside the tile's failed levels and record)
     - 35.4, 33.2, 33.2
     - 0
     - 8.9, 3.1, 3.1
     - 0
     - 0
     - 3,655.9, 3,120.6 and 3,120.6 cells
     - ``release_2.1.rst``
   * - clean run of release 2.1, make signoff at 9fb7b66
     - tile, top and ECO top
     - sign-off, PASS at all three with the record compared, every project check and bad input, exit 0 in 99.2 minutes
     - 35.4, 33.2, 33.2
     - 0
     - 8.9, 3.1, 3.1
     - 0
     - 0
     - 3,655.9, 3,120.6 and 3,120.6 cells
     - ``clean_run_2.1.rst``
   * - CI of 9fb7b66
     - tile, top and ECO top
     - CI, PASS (7 passed, 0 failed, 30.3 minutes, beside the clean run of release 2.1)
     -
     -
     -
     -
     -
     -
     -
   * - make eco-map-bad on the build of the clean run of release 2.1
     - top
     - the ECO's self-check on a spoiled edit table, FAIL as required (miter; checker undecided), 20 minutes
     -
     -
     -
     -
     -
     -
     - ``eco_2.1.rst``
   * - CI of 534ec75
     - tile, top and ECO top
     - CI, PASS (7 passed, 0 failed, 28.1 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - two-row top, first layout (d650570 and 7dc97c1's flow before ECO_PORTS)
     - two-row top
     - sign-off slack
     - -1.4 (hresetn to sts_tready)
     -
     -
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - two-row top, the path's nets on M6 and M7
     - two-row top
     - sign-off slack
     - -10.4
     -
     -
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - two-row top, gates beside their pins and a net of their own
     - two-row top
     - sign-off slack
     - -16.3
     -
     -
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - two-row top, cells on the path one drive larger
     - two-row top
     - sign-off slack
     - -32.9
     -
     -
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - two-row top, buffer pairs to inverter pairs (ECO_PORTS), kept
     - two-row top
     - sign-off slack and electrical
     - +21.4
     - 0
     - +8.8
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - two-row top, six inverters across the die
     - two-row top
     - sign-off slack and electrical
     - -1.9, port buffers missing
     -
     -
     - 0
     - 0
     -
     - ``two_row_3.0.rst``
   * - clean run of 1038ea7, make signoff THREADS=8 RECORD=--record
     - tile, top and two-row top
     - sign-off of all three, SIGNOFF PASS; every check passed, and make signoff ended with exit 2 on check-flat-timing-bad at both tops (mended in 925f67a, run again there with exit 0)
     - +35.4, +38.8, +21.4
     - 0
     - +8.9, +3.8, +8.8
     - 0
     - 0
     -
     - ``clean_run_3.0.rst``
   * - CI of 1038ea7
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed, 24.7 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - release runs from 9f51d03 on the clean run's build
     - tile, top and two-row top
     - signoff --release, SIGNOFF PASS (28, 30 and 30 passed, record compared)
     -
     -
     -
     -
     -
     -
     - ``release_3.0.rst``
   * - CI of 925f67a
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed, 26.0 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - CI of 0a15dd6
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed)
     -
     -
     -
     -
     -
     -
     -
   * - clean run of 0a15dd6, make signoff THREADS=8
     - tile, top and two-row top
     - sign-off of all three with the record compared, SIGNOFF PASS (28, 30 and 30 passed); every check and bad input as it must; exit 0 in 156 minutes; every final DEF, netlist, SPEF, LEF and Liberty view equal to the run of 1038ea7
     - +35.4, +38.8, +21.4
     - 0
     - +8.9, +3.8, +8.8
     - 0
     - 0
     - 5,777.9, 89,499, 71,928
     - ``clean_run_3.0.rst``
   * - release runs from 0a15dd6 on the clean run's build
     - tile, top and two-row top
     - signoff --release, SIGNOFF PASS (28, 30 and 30 passed, record compared)
     -
     -
     -
     -
     -
     -
     - ``release_3.0.rst``
   * - CI of 742eec4
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed, 30 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - layouts of both tops from the repaired RTL of release 3.1, with the flow and flat-timing checks in their new form
     - top and two-row top
     - GDS; check-flow and check-flat-timing pass on both (two-row +5.9 ps, hresetn to sts_tready)
     - +38.0, +2.3
     - 0
     - +3.7, +8.7
     - 0
     - 0
     - 89,499, 71,928
     - ``repairs_3.1.rst``
   * - sign-off runs on the working build before the clean run (tops without the bench; tile with the record compared; tops and tile with --record)
     - tile, top and two-row top
     - tops 23 passed, levels and goals failed; tile record failed (bench times, power 5.382 mW); tops with --record levels failed, power without the tiles; tile with --record SIGNOFF PASS
     - +35.4, +38.0, +2.3
     - 0
     - +8.9, +3.7, +8.7
     - 0
     - 0
     - 5,777.9, 89,499, 71,928
     - ``repairs_3.1.rst``
   * - clean run of 0102f83, make signoff THREADS=8 RECORD=--record
     - tile, top and two-row top
     - sign-off of all three with the figures written to the record, SIGNOFF PASS (27, 29 and 29 passed); every project check and bad input as it must; exit 2 in 137 minutes on check-flow-bad, which passed on this build from bf0cd2a with ci-flow and the flat-timing checks; every final DEF, netlist, SPEF, LEF and Liberty view equal to the working build's
     - +35.4, +38.0, +2.3
     - 0
     - +8.9, +3.7, +8.7
     - 0
     - 0
     - 5,777.9, 89,499, 71,928
     - ``clean_run_3.1.rst``
   * - CI of cdfdad2
     - tile, top and two-row top
     - CI, FAIL (4 passed, 1 failed: ci-flow, check-flow-bad)
     -
     -
     -
     -
     -
     -
     -
   * - CI of bf0cd2a
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed, 41 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - CI of 104a13d
     - tile, top and two-row top
     - CI, PASS (5 passed, 0 failed, 28 minutes)
     -
     -
     -
     -
     -
     -
     -
   * - release runs from b9d18a9 on the clean run's build
     - tile, top and two-row top
     - signoff --release, SIGNOFF PASS (28, 30 and 30 passed, record compared)
     -
     -
     -
     -
     -
     -
     - ``release_3.1.rst``

The sign-off's own figures of each level's last run are kept in ``signoff.csv``, which ``signoff run --record`` writes, and short excerpts of the reports are in ``signoff_tse_tile.txt`` and ``signoff_tse_top.txt`` for the runs before release 1.0, in ``clean_run_tse_tile.txt``, ``clean_run_tse_top.txt``, ``clean_run_checks.txt`` (the project checks) and ``release_1.0.txt`` for the clean run and the release runs of release 1.0, in ``clean_run_1.1_tse_top_eco.txt``, ``clean_run_1.1_checks.txt`` and ``release_1.1.txt`` for those of release 1.1, in ``clean_run_2.0_signoff.txt``, ``clean_run_2.0_checks.txt`` and ``release_2.0.txt`` for those of release 2.0, in ``clean_run_2.1_signoff.txt``, ``clean_run_2.1_checks.txt`` and ``release_2.1.txt`` for those of release 2.1, in ``clean_run_3.0_signoff.txt``, ``clean_run_3.0_checks.txt`` and ``release_3.0.txt`` for those of release 3.0 (with ``clean_run_3.0_1038ea7_signoff.txt`` and ``clean_run_3.0_1038ea7_checks.txt`` for its earlier clean run of 1038ea7), and in ``clean_run_3.1_signoff.txt``, ``clean_run_3.1_checks.txt`` and ``release_3.1.txt`` for those of release 3.1. The power breakdowns before and after release 2.0's change are ``power_analysis_1.1.txt`` and ``power_analysis_2.0.txt``.
