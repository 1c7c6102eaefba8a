.. ==========================================================================
.. r15_release_1_1_release_run.rst : release bars on release 1.1
.. ==========================================================================

=================================================
Run r15: release run of release 1.1
=================================================

1 Run
=====

A second checkout of commit ``f4b4459`` was made beside the lock folder,
with ``build/`` pointing at the build folder that ``make signoff`` had just
filled in record r14 and with the ``runs/signoff.csv`` that record r14 had
written. The release bars were run in a folder of their own, an empty folder
outside ``build/`` (``RELEASE_OUT`` below), because a run empties its
folder::

    signoff run signoff/leu_tile.toml --release -j 10 --out RELEASE_OUT

The run took 82.8 minutes and ended with the line below::

    SIGNOFF PASS leu_tile: 30 passed; not applicable: frozen, antenna,
    levels, faults

2 Results
=========

Every check of record r14 passed again. The lock check, which had nothing
to compare in the clone of record r14, compared the locked limits and
passed (2 of 2), and the record check passed too (17 of 17 figures within
2% of ``runs/signoff.csv``). The drop, slack and routing figures equal those
of record r14 (setup +31.9 ps, hold +12.5 ps, 974,859 um of signal wire,
275.7 mW).

The release bars judge the sign-off command's own checks and the pending
rows under its keys. The project's own checks passed in record r14 on the
same build folder. The one row left in ``signoff/pending``
(``lec-lane-routed``) is a project key, the bad case of the equivalence
check on the routed netlist, which the release bars do not judge.

3 Not checked
=============

The release run was not repeated from a second empty build folder. The own
checks of ``make signoff`` were not run again after it.
