Release runs of release 2.1
===========================

``signoff run --release`` was run on tse_tile, tse_top and tse_top_eco from commit 2a56a79, on the build of the clean run of 7be4057 that recorded the figures (run record Clean run of release 2.1), begun once that run's three sign-offs had ended, while its project checks still ran. The files that the sign-off reads (configurations, design files, RTL, bench, constraints, the patched copy and runs/signoff.csv) are equal in 2a56a79 and 9fb7b66. The tile's and the top's runs went side by side, beside the project checks of that clean run, and the ECO top's after the tile's, beside the clean run of 9fb7b66, at 4 threads each.

.. code-block:: text

   signoff run signoff/tse_tile.toml --release      SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/tse_top.toml --release       SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/tse_top_eco.toml --release   SIGNOFF PASS tse_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's first release run went beside the tile's, which empties the tile's sign-off folder when it starts, so the top found no run of the tile that had judged its GDS (levels) and counted no tile power (16.991 mW against the recorded 61.553 mW). It was run again once the tile's had ended:

.. code-block:: text

   SIGNOFF FAIL tse_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The release bars hold: nothing is open, no pending list exists, and the record check compares every figure with ``signoff.csv``. Every check line is in ``release_2.1.txt``.
