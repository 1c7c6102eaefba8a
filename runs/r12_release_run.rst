.. ==========================================================================
.. r12_release_run.rst : release bars on release 1.0
.. ==========================================================================

=================================================
Run r12: release run of release 1.0
=================================================

1 Run
=====

In the clean checkout of commit ``92934af`` (tag ``v1.0``) whose build
folder ``make signoff`` had just filled (record r11), the release bars were
run in a folder of their own::

    signoff run signoff/leu_tile.toml --release -j 10 --out build/signoff_release

Its working tree held the ``runs/signoff.csv`` that record r11 had written.
The run ended with the line below::

    SIGNOFF PASS leu_tile: 30 passed; not applicable: frozen, antenna,
    levels, faults

2 Results
=========

Every check of record r11 passed again, and the record check passed too
(17 of 17 figures within 2% of ``runs/signoff.csv``). The drop, slack and
routing figures equal those of record r11.

The release bars judge only the sign-off command's own checks and the
pending rows under its keys. The project's own clock check is not among
them, so the miss of the SRAM clock lead at one of 43 pins, listed in
``signoff/pending`` under the project key ``clocks``, still stands, and the
tile is not signed off (README, section 2).

3 Not checked
=============

The release run was not repeated from a second empty build folder. The own
checks of ``make signoff`` were not run again after it.
