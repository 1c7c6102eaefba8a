.. ==========================================================================
.. r22_release_1_4_release_runs.rst : release runs of release 1.4
.. ==========================================================================

==========================================
Run r22: release runs of release 1.4
==========================================

1 Runs
======

Commit ``60cb162`` was cloned beside the lock folder into an empty folder
with an empty ``build/``. The three databases and their views were built by
make (the prerequisites of ``make signoff``, 17 minutes), and gave the
routed DEF md5 sums of the releases before them: ``1cd45e63...`` (release
1.1), ``80dcd84c...`` (release 1.2) and ``4d8f37f8...`` (the grade). The
release runs of ``leu_tile`` and ``leu_tile_1600`` were then made side by
side, each in its own ``--out``, and took 102 and 108 minutes. Both gave
``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS leu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS leu_tile_1600: 32 passed; not applicable: antenna, levels

The grade's run is its first ``SIGNOFF PASS``. It ran the corrected bench
(record r21) in every function check, and the power and drop checks on its
workload at exactly 625 ps.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   power total 301.2 mW on the run test=workload,cases=grade_1600,hclk_ns=10.016, mode func, corner SS
   power period/clk the workload ... runs clk at 0.625 ns, and the mode func signs it off at 0.625 ns
   power period/hclk the workload ... runs hclk at 10.016 ns, and the mode func signs it off at 10 ns
   ir drop/VDD 1.8617 % (at most 2), 11.7 mV at u_phy (81.288, 46.16)
   ir drop/VSS 1.7952 % (at most 2), 11.3 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)

The figures against release 1.3's run of the same database (record r19)
are listed below. Only power moved, by the workload's exact clock.

=======================  ==================  ==================
Figure                   r19 (``7a3d765``)   r22 (``60cb162``)
=======================  ==================  ==================
Setup, func SS           +11.9 ps            +11.9 ps
Hold, worst corner       +10.6 ps            +10.6 ps
Power on the workload    300.84 mW           301.16 mW
Drop VDD, VSS            1.86%, 1.79%        1.86%, 1.80%
Bench, coverage,         2 of 12 runs        12 of 12 runs,
mutants, gate level      abort, rest open    100% lines, 97.9%
                                             branches, 30 and 20
                                             of 30 and 20
=======================  ==================  ==================

2 Not run
=========

Release 1.4 is not complete. ``make signoff`` of ``60cb162`` from a clean
checkout, which runs the three configurations with ``--record`` and the
own checks, and the release run of ``leu_tile_eco1`` were not made. Two
sign-off runs fit this machine's memory at once, and each takes about 110
minutes, so the six runs do not fit in one working session. A make signoff
of ``83b6d95`` was started first and stopped after 40 minutes, when the
bench fixes B3 and B4 made a later commit the release candidate. Its
databases had the same DEF md5 sums. ``runs/signoff.csv`` was not renewed,
because a release run does not record.
