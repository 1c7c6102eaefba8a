.. ==========================================================================
.. r19_release_1_3_signoff.rst : make signoff of release 1.3
.. ==========================================================================

===================================================
Run r19: make signoff of release 1.3
===================================================

1 Run
=====

Commit ``7a3d765`` was cloned beside the lock folder into an empty folder
with an empty ``build/``, and ``make signoff`` was run once. It built
release 1.1's database, the ECO of release 1.2 on it and the 1600 MHz
grade, each to GDS with its views, ran the sign-off command with
``--record`` on ``leu_tile`` and ``leu_tile_1600`` side by side and on
``leu_tile_eco1`` once the first of them had ended, and then every own
check of the three databases. The target took 196.3 minutes and exited
without error. The three routed DEFs have the md5 sums listed below.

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
    SIGNOFF OPEN leu_tile_1600 (not signed off): 26 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, levels, faults,
    record
    SIGNOFF PASS leu_tile_eco1: 30 passed; not applicable: antenna,
    levels, faults, record

2 The grade
===========

Every check of the grade that judges the layout passed: rebuilt, lock,
size, structure, design, equiv, crossings, frozen (ports, pins, pin order
and outline of release 1.1), rtl, placement, lvs, grid, electrical,
parasitics, slack, corners, power, drc, exceptions, clocks, constrained,
sdc, macros, ir, routing and goals. The open checks are those of
``signoff/pending``. Ten of the twelve bench runs passed at 625 ps, and
``test=order`` and ``test=error_stop`` failed as in record r18, section 4;
their gate-level runs fail alike, and coverage and mutants stop on the
first of them.

The worst slack of each mode and corner is listed below (ps), against
release 1.2 at 680 ps.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup grade   Setup 1.2     Hold grade    Hold 1.2
=======  ======  ============  ============  ============  ============
func     SS      +11.9         +19.1         +30.5         +35.1
func     TT      +100.0        +129.1        +20.1         +23.2
func     FF      +147.4        +181.3        +10.6         +12.5
shift    SS      +187.4        +133.1        +30.5         +35.1
shift    TT      +334.3                      +20.1
shift    FF      +409.2                      +10.6
=======  ======  ============  ============  ============  ============

The grade's worst setup path at SS runs from ``ld_valid`` to
``u_program_load.remaining_q[7]``, and its worst hold at FF from
``u_link_adapter.g_slot[0].word_n_q[6]`` to ``u_phy/tx_data[6]``. The drop
and power lines read as follows::

    drop/VDD pass 1.8617 % (at most 2), 11.7 mV at u_phy (81.288, 46.16)
    drop/VSS pass 1.7927 % (at most 2), 11.3 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)
    total pass 300.8 mW on the run test=workload,cases=cases, mode func, corner SS

The drop is that of plan section 13.7 (1.86% and 1.80% estimated from the
scaled currents). The workload power is 300.8 mW against 275.7 mW at
680 ps, of which the macros draw 283.9 mW. The power check notes that the
testbench runs ``clk`` at 626 ps, since it rounds the half period to 1 ps.

3 Own checks
============

The own checks of the grade gave the results below. Those of releases 1.1
and 1.2 passed as well, on databases with the md5 sums of records r14 and
r16.

=================================  ==========================================
Check                              Result
=================================  ==========================================
LEF against release 1.1's          pass, same size, 197 pins and pin shapes
Floorplan and chains               pass, 0 misses
SLVT share                         pass, 12,667 of 60,741 cells (20.9%)
Routed layout against pending      pass
Drop at the PHY supply pins        pass, 11.73 mV (1.86%) VDD, 3.85 mV
                                   (0.61%) VSS
PHY keep-out                       pass
PHY transmit and receive timing    met at SS and FF: transmit 164.9 ps of
                                   185 ps (+20.1), receive 135.3 ps (+49.7),
                                   hold +10.5 and +44.7 ps at FF (est.)
Four-state reset                   pass, 400 cycles after the resets
Scan shift                         pass, 17 chains of 7,972 flops
Equivalence                        pass, 5,547 points, 18 s
Clock targets                      pass: register skew 25.8 ps (62.5 ps
                                   allowed), SRAM lead 59.2 to 88.0 ps at
                                   SS, PHY pin 4.8 ps ahead
=================================  ==========================================

4 Release runs
==============

In the same checkout, ``signoff run signoff/leu_tile.toml --release`` gave
``SIGNOFF PASS leu_tile: 30 passed; not applicable: frozen, antenna,
levels, faults``, the lock and record checks included. The release runs of
``leu_tile_1600`` and ``leu_tile_eco1`` were not made in this session. The
grade's cannot pass while the rows of ``signoff/pending`` stand, since a
release run allows none open.

5 Not checked
=============

CI was not run on these commits before landing. The grade's sign-off trial
of record r18 was killed for memory while the first two sign-off runs of
this run went beside it, so three runs at once do not fit this machine.
