Release runs of release 3.1
===========================

Release 3.1 is commit bf0cd2a. The release runs were made from commit b9d18a9, whose design, flow and sign-off inputs are those of bf0cd2a and whose runs/signoff.csv holds the figures that the clean run of 0102f83 recorded (commit 291a124), in the fresh clone of that clean run, on its build, each with an --out of its own, the tile's first and then both tops side by side. Each compared its figures with the record and passed:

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

The tops' levels check passed on the tile's GDS. ``signoff lock`` passes on b9d18a9. The lines are also in ``release_3.1.txt``.
