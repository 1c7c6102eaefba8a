.. ==========================================================================
.. r17_release_1_2_release_runs.rst : release bars on release 1.2
.. ==========================================================================

=================================================
Run r17: release runs of release 1.2
=================================================

1 Run
=====

In the clean checkout of commit ``d492fea`` of record r16, beside the lock
folder, with its build folder and the ``runs/signoff.csv`` that its
``make signoff`` had just written, the release bars were run for each
configuration side by side, each in a folder of its own under ``build/``::

    signoff run signoff/leu_tile.toml --release -j 6 --out build/release/leu_tile
    signoff run signoff/leu_tile_eco1.toml --release -j 6 --out build/release/leu_tile_eco1

2 Results
=========

Both runs passed, in about 92 minutes each, with the lines below::

    SIGNOFF PASS leu_tile: 30 passed; not applicable: frozen, antenna,
    levels, faults
    SIGNOFF PASS leu_tile_eco1: 31 passed; not applicable: antenna, levels,
    faults

The lock check compared the locked limits (2 of 2 items for release 1.1, 1
of 1 for the ECO), and the record check held 17 of 17 figures of each
configuration within 2% of ``runs/signoff.csv``. The ECO's frozen check
passed 7 of 7 items again and its goals 10 of 10.

3 Not checked
=============

The release runs judge the sign-off command's own checks. The project's own
checks passed on the same build folder in record r16 and were not run again
after these runs. The one row of ``signoff/pending`` (``lec-lane-routed``)
is a project key, which the release bars do not judge.
