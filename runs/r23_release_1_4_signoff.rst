.. ==========================================================================
.. r23_release_1_4_signoff.rst : make signoff of release 1.4
.. ==========================================================================

===================================================
Run r23: make signoff of release 1.4
===================================================

1 Run
=====

Commit ``60cb162`` was cloned beside the lock folder into a new folder with
an empty ``build/``, and ``make signoff`` was run once. It built release
1.1's database, the ECO of release 1.2 on it and the 1600 MHz grade, each
to GDS with its views (18 minutes), ran the sign-off command with
``--record`` on ``leu_tile`` and ``leu_tile_1600`` side by side (92 and 98
minutes) and on ``leu_tile_eco1`` once the first of them had ended (89
minutes), and then every own check of the three databases (7 minutes). The
target took 206 minutes and exited with status 0. The three routed DEFs
have the md5 sums listed below.

==================  ======================================  ============
Database            Routed DEF md5                          As before
==================  ======================================  ============
Release 1.1         ``1cd45e6391d6ef1e88f358e6cb15f900``    record r14
Release 1.2 (ECO)   ``80dcd84c166c7d09c2acd9ddf53035a7``    record r16
1600 MHz grade      ``4d8f37f802a618fd0ce0b63c0e68bbe8``    record r18
==================  ======================================  ============

The three sign-off runs ended with the lines below::

    SIGNOFF PASS leu_tile: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
    SIGNOFF PASS leu_tile_1600: 31 passed; not applicable: antenna, levels,
    record
    SIGNOFF PASS leu_tile_eco1: 30 passed; not applicable: antenna, levels,
    faults, record

The record check is not applicable in a run with ``--record``, which
writes the figures to ``runs/signoff.csv`` instead of comparing them. Of
the grade's figures only the power changed, from 300.844 mW (record r19,
with the bench's clock at 626 ps) to 301.159 mW at exactly 625 ps. The
figures of ``leu_tile`` and ``leu_tile_eco1`` are those already in the
file.

2 The grade
===========

This is the grade's first ``SIGNOFF PASS`` from ``make signoff``. Its
bench, coverage, mutant and gate-level checks ran the corrected copy of
record r21, and its three faults were caught. The lines below are from its
run.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       3 of 3 items passed
   total    301.2 mW on the run test=workload,cases=grade_1600,hclk_ns=10.016, mode func, corner SS
   drop/VDD 1.8617 % (at most 2), 11.7 mV at u_phy (81.288, 46.16)
   drop/VSS 1.7952 % (at most 2), 11.3 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)

Setup at SS is +11.9 ps and the worst hold +10.6 ps, as in records r19 and
r22.

3 Own checks
============

Every own check passed on the three databases. The grade's results are
listed below, and those of releases 1.1 and 1.2 equal records r14 and r16.

=================================  ==========================================
Check                              Result
=================================  ==========================================
LEF against release 1.1's          pass, same size, pins and pin shapes
Floorplan and chains               pass, 0 misses
SLVT share                         pass, 12,667 of 60,741 cells (20.9%)
Routed layout against pending      pass
Drop at the PHY supply pins        pass, 11.73 mV (1.86%) VDD, 3.85 mV
                                   (0.61%) VSS
PHY keep-out                       pass
PHY transmit and receive timing    met: transmit 164.9 ps of 185 ps,
                                   receive 135.3 ps (est.)
Four-state reset                   pass, 400 cycles after the resets
Scan shift                         pass, 17 chains of 7,972 flops
Equivalence                        pass, 5,547 points, 15 s
Clock targets                      pass: register skew 25.8 ps (62.5 ps
                                   allowed), SRAM lead 59.2 to 88.0 ps at SS
Bench at 680 ps on release 1.2's   pass, 12 of 12 runs
RTL, cases for 680 ps
=================================  ==========================================

4 Release run of the ECO
========================

In the checkout of the same commit that holds the release runs of record
r22, the release run
of release 1.2's configuration was made in its own ``--out`` while
``leu_tile_eco1`` of the make signoff ran beside it. It took 83 minutes and
gave the line below, with the lock and record checks passing::

    SIGNOFF PASS leu_tile_eco1: 31 passed; not applicable: antenna, levels,
    faults

With the release runs of ``leu_tile`` and ``leu_tile_1600`` in record r22,
all three configurations of release 1.4 have passed ``--release``.

5 Not checked
=============

Three limits of the grade's bench are unchanged (record r21 and design
review section 6).
The bench runs ``hclk`` at 10.016 ns, where the design description and the
SDC give 10 ns. No run places a received word near edge a of interface
section 11. The gate-level runs use zero-delay cells, so the spacing of
``hclk`` and ``clk`` edges is not judged against the synchronizers.
