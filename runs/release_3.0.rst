Release runs of release 3.0
===========================

Release 3.0 is commit 0a15dd6. The release runs were made in the fresh clone of 0a15dd6 of its clean run (clean run of release 3.0), on that run's build once its sign-offs had passed, each with an --out of its own, the tile's first and then both tops side by side while the clean run's checks went on. Each compared its figures with the record in runs/signoff.csv and passed:

.. code-block:: text

   signoff run signoff/tse_tile.toml --release --out build/signoff-release/tse_tile
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/tse_top.toml --release --out build/signoff-release/tse_top
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/tse_top_two_row.toml --release --out build/signoff-release/tse_top_two_row
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tse_top_two_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' levels check found the tile's run of the clean run (build/signoff/tse_tile) passing on the same GDS and RTL. ``signoff lock`` passes on 0a15dd6. The lines are also in ``release_3.0.txt``.

Earlier release runs from 9f51d03
---------------------------------

Commit 9f51d03 adds the sign-off figures that the clean run of 1038ea7 recorded (clean run of release 3.0, Earlier clean run of 1038ea7) to runs/signoff.csv. The release runs were made from a checkout of 9f51d03 on that clean run's build, each with an --out of its own, the tile's first and then both tops side by side. The files that the sign-off reads are those of 1038ea7, since the commits between add only documents, records and the hand-off's manifest text. Each compared its figures with the record and passed:

.. code-block:: text

   signoff run signoff/tse_tile.toml --release --out build/signoff-release/tse_tile
   PASS  record       21 of 21 items passed
   SIGNOFF PASS tse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/tse_top.toml --release --out build/signoff-release/tse_top
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/tse_top_two_row.toml --release --out build/signoff-release/tse_top_two_row
   PASS  record       22 of 22 items passed
   SIGNOFF PASS tse_top_two_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' levels check found the tile's run of the clean run (build/signoff/tse_tile) passing on the same GDS and RTL. ``signoff lock`` passes on every commit of the release (14 locked files). The lines are also in ``release_3.0.txt``.
