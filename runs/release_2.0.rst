Release 2.0
===========

After the clean run of release 2.0, its figures were committed to ``signoff.csv`` (commit 521e3e6), and the sign-off was run with the release bars on the tile and on the top from that commit, on the clean run's build folder, tile first:

.. code-block:: text

   signoff run signoff/tse_tile.toml --release -j 8    about 10 minutes
   signoff run signoff/tse_top.toml --release -j 8     about 24 minutes

.. code-block:: text

   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars leave no open item. signoff/pending does not exist, and tb/pending holds only the row that the lock gives it, under which nothing is listed. The record check compared every recorded figure with the clean run's and passed (21 figures on the tile, 22 on the top), so the release runs repeat the clean run exactly: setup 37.7 ps and 32.1 ps at SS, hold 8.6 ps and 1.0 ps at FF, 5.545 mW and 61.34 mW. The lock check compared the locked limits, model and testbench, and the top's mutants check drew the same survivors as in the clean run (6 and 24).

Commit 521e3e6 differs from the clean run's f95496b only in ``signoff.csv``, so no stage was redone, and the layouts, the hand-off views and the project checks of the clean run are those of release 2.0. Short excerpts of both runs are in ``release_2.0.txt``.
