Release 1.0
===========

After the clean run, its figures were committed as ``signoff.csv`` (commit f56937b), and the sign-off was run with the release bars on both levels from that commit, on the clean run's build folder, tile first:

.. code-block:: text

   signoff run signoff/tse_tile.toml --release -j 8     696 s
   signoff run signoff/tse_top.toml --release -j 8     1456 s

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars leave no open item, and none was listed. The record check now compared every recorded figure with the clean run's and passed (21 figures on the tile, 22 on the top), so the release runs repeat the clean run exactly: setup 73.2 ps and 21.1 ps at SS, hold 5.9 ps and 8.5 ps at FF, 7.784 mW and 79.25 mW. The lock check compared the locked limits and passed, and the top's levels check found the tile's release run passing.

Commit f56937b differs from the clean run's 9ac8c7e only in ``signoff.csv``, so no flow stage was redone, and the layouts, the hand-off views and the project checks of the clean run are those of release 1.0. Release 1.0 is commit f56937b. Later commits change documents and run records, apart from ed83dd7, which derives the UPF bad cases from the committed UPF files and shares the bench's compile step with its bad input. No flow stage reads those files, and the checks that do were run again on this build with the same results.

Not applicable: frozen (no ECO against a start database), antenna (the kit has no antenna rules), rebuilt (no committed view), faults (no project fault is listed), and at the tile macros and levels (it holds no macro). The DRC deck ran on the windows that it draws, as in the clean run. Short excerpts of both runs are in ``release_1.0.txt``.
