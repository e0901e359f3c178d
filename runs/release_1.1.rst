Release 1.1
===========

After the clean run of release 1.1, its figures were committed to ``signoff.csv`` (commit e3dd8a3), and the sign-off was run with the release bars on the tile and on the ECO top from that commit, on the clean run's build folder, tile first:

.. code-block:: text

   signoff run signoff/tse_tile.toml --release -j 8        793 s
   signoff run signoff/tse_top_eco.toml --release -j 8    1578 s

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release bars leave no open item, and none was listed. The record check compared every recorded figure with the clean run's and passed (21 figures on the tile, 22 on the ECO top), so the release runs repeat the clean run exactly: setup 73.2 ps and 15.5 ps at SS, hold 5.9 ps and 8.5 ps at FF, 7.784 mW and 79.29 mW. The lock check compared the locked limits, the ECO top's levels check found the tile's release run passing, its frozen check allowed the 17 new flops in the clock tree that its configuration lists, and its goals held the ECO to 209 cells added, none moved, resized or removed, and 329 nets rerouted.

Commit e3dd8a3 differs from the clean run's b3fd983 only in ``signoff.csv``, so no stage was redone, and the layouts, the hand-off views and the project checks of the clean run are those of release 1.1. Release 1.0's top was not run again with the release bars; its sign-off passed in the clean run with the figures of release 1.0. Short excerpts of both runs are in ``release_1.1.txt``.
