.. ==========================================================================
.. r20_release_1_3_release_runs.rst : release bars on release 1.3
.. ==========================================================================

=================================================
Run r20: release runs of release 1.3
=================================================

1 Run
=====

In the clean checkout of commit ``7a3d765`` of record r19, beside the lock
folder, with the build folder and the ``runs/signoff.csv`` that its ``make
signoff`` had written, the release bars were run for the grade and for
release 1.2 side by side, each in a folder of its own under ``build/``::

    signoff run signoff/leu_tile_1600.toml --release --out build/release_leu_tile_1600
    signoff run signoff/leu_tile_eco1.toml --release --out build/release_leu_tile_eco1

Release 1.1's release run was made in the same checkout in record r19
(section 4). The two runs took 115 and 111 minutes side by side.

2 Results
=========

The table below gives the last line of each release run of release 1.3.

=================  =====================================================
Configuration      Result
=================  =====================================================
``leu_tile``       ``SIGNOFF PASS``, 30 passed (record r19)
``leu_tile_eco1``  ``SIGNOFF PASS``, 31 passed
``leu_tile_1600``  ``SIGNOFF FAIL (not signed off)``, 27 passed, failed
                   bench, coverage, mutants and gatesim
=================  =====================================================

The grade failed exactly the items that ``signoff/pending`` lists for it,
because a release run allows no open item::

    fail run/test=order,cases=cases: BENCH FAIL, after: 1 mismatches
    fail run/test=error_stop,cases=cases: BENCH FAIL, after: test error_stop
      from build/eco/src/tests/cases/error_stop.hex, period 0.625 ns
    error run: run test=order,cases=cases of leu_tile_tb does not pass
    fail synth/test=order,cases=cases: fails from seed1, seed2, seed3, ones
    fail final/test=error_stop,cases=cases: fails from seed1, seed2, seed3, ones

Every other check of the grade passed, the lock (3 of 3 items), rebuilt
views (4 of 4), frozen ports, pins and outline (4 of 4), equivalence,
crossings, DRC, LVS, grid, drop, slack and corners included, and the
record check held 17 of 17 figures within 2% of ``runs/signoff.csv``. The
figures equal those of record r19 (setup +11.9 ps, hold +10.6 ps, 300.84 mW,
46,933 synthesized cells). At 625 ps, 14 of the 16 bench items and 20 of
the 24 gate-level items of the grade passed.

3 Cause of the ``error_stop`` abort
===================================

Record r18 had put the abort of ``+test=error_stop`` at 625 ps down to the
10 ns host clock keeping one phase against a 625 ps ``clk``. That did not
hold. The bench binary of the grade's release run was run again by hand
with other periods, with the results below.

=============  =================================================
period_ns      ``+test=error_stop``
=============  =================================================
0.620          ``BENCH PASS``
0.624          ``BENCH PASS``
0.625          ``ABORT ... access for timeline edge 100 made at 116``
0.6255         ``ABORT ... access for timeline edge 100 made at 116``
0.626          ``BENCH PASS``
0.630          ``BENCH PASS``
=============  =================================================

At 624 and 626 ps the host clock is just as close to 16 clk periods, and
the run passes. The testbench toggles its clock every ``period_ns / 2``,
which its 1 ps time precision rounds from 312.5 ps to 313 ps, so at
625 ps the clock runs at 626 ps. The reset times that the run prints
(22,408.296 and 22,479.034 ns) are whole multiples of 313 ps. Its task
``place_access`` computes clk edges with ``period_ns`` of 0.625 ns, so the
prediction falls behind by 1 ps a cycle and the access lands one hclk period
late. Each period tried whose half is a whole picosecond passed. The
``signoff/pending`` row and the README now give this cause. The run
``+test=order`` fails at 0.624, 0.625, 0.626 and 0.66 ns alike (``write at
timeline cycle 75 acknowledged at 254, after 241``, and 246 at 0.66 ns),
and passes at 0.68 ns, as record r18 found.

4 Not checked
=============

The grade's two failing runs are the testbench's own stimulus checks, and
the testbench and its cases are locked as release 1.2 has them (record r18,
section 4). They were not changed, so the grade is not signed off. The
project's own checks passed on the same build folder in record r19 and were
not run again after these runs.
