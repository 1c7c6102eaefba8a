.. ==========================================================================
.. r11_clean_signoff.rst : whole sign-off from a clean checkout
.. ==========================================================================

=================================================
Run r11: make signoff from a clean checkout
=================================================

1 Run
=====

Commit ``92934af`` (layout scripts of record r09, RTL of commit ``87ce482``)
was cloned into an empty folder with an empty ``build/``, and ``make
signoff`` was run once. It synthesized the RTL, built the layout from the
floorplan to the merged GDS, wrote the hand-off views, ran
``signoff run signoff/leu_tile.toml -j 10 --record`` in both modes at SS, TT
and FF, and then every own check of the project. The whole target took
87.5 minutes. The sign-off command ended with the line below::

    SIGNOFF PASS leu_tile: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

The record check is not applicable in a run with ``--record``, which
rewrote ``runs/signoff.csv`` with this run's figures. The layout of the clean
build equals the one of record r09: the clock report gave the same figures
to the last digit.

2 Sign-off checks
=================

Every check passed: lock, rebuilt, size (46,886 cells), structure, design,
bench (15 of 15), coverage, mutants, equiv, crossings, rtl, gatesim (22 of
22), lvs (traced, as ASAP7 has no LVS deck), placement, grid, drc (no
marker outside the stock classes), electrical, parasitics, slack, corners,
power (275.7 mW on the workload at SS), clocks, constrained, exceptions,
sdc, macros, ir, routing (0 violations, 975,359 um of signal wire) and
goals. The worst slack of each mode and corner is listed below (ps).

=======  =======  ==========  =========  ==========================================
Mode     Corner   Setup       Hold       Worst setup path
=======  =======  ==========  =========  ==========================================
func     SS       +11.1       +35.3      ``g_slot[3].word_n_q[14]`` to
                                         ``u_phy/tx_data[62]``
func     TT       +116.8      +21.9      ``ld_valid`` to ``u_program_load.idle_q``
func     FF       +167.6      +13.0
shift    SS       +186.2      +35.3
shift    TT       +343.5      +21.9
shift    FF       +429.5      +13.0
=======  =======  ==========  =========  ==========================================

The worst hold at FF lies inside the net memory (``high_q[0]`` to
``high_q[57]``). The worst hold from an input port at FF is +17.0 ps
(``reg_addr[3]``), and the load inputs keep more, against +1.8 ps in run
r08. The drop lines read as follows::

    drop/VDD pass 1.7113 % (at most 2), 10.8 mV at u_phy (81.288, 46.16)
    drop/VSS pass 1.8494 % (at most 2), 11.7 mV at clock_tap_3618031 (193.86, 34.02)

The worst VSS node is no longer at a memory but at the tap of bank 2's
write clock (``BUFx6f``, sized up one step by the ECO) in the channel beside
bank 2, on the rails of the bank row. The worst memory on VSS is bank 1 at 10.41 mV (1.65%), as in
record r09.

3 Own checks
============

The checks that ``make signoff`` runs after the sign-off command gave the
results below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Floorplan and chains               pass, 0 misses
SLVT share                         pass, 4,642 of 59,176 cells (7.8%)
Routed layout against pending      pass
Drop at the PHY supply pins        pass, 10.78 mV (1.71%) VDD, 3.54 mV
                                   (0.56%) VSS
PHY keep-out                       pass, no cell in the halo, no wire or via
                                   over the macro on M1 to M7
PHY transmit and receive timing    met at SS and FF (record r10)
Four-state reset                   pass, 400 cycles after the resets
Scan shift                         pass, 17 chains of 7,970 flops
Equivalence                        pass, 5,547 points, 21 s
Clock targets                      open: SRAM clock lead 37.0 ps at one of
                                   43 pins (50 to 100 ps), listed in
                                   ``signoff/pending``; skew 49.2 ps and the
                                   PHY pin (-14.6 ps) met
=================================  ==========================================

Because the clock check failed, the target exited with an error, as it
must while a row stands in the pending list.

4 Before and after
==================

The main figures of this run and of run r08 are compared below.

============================  ==============  ==============
Figure                        Run r08         Run r11
============================  ==============  ==============
Verdict                       FAIL (ir)       PASS
Setup, func SS                +17.5 ps        +11.1 ps
Hold, func FF                 +1.8 ps         +13.0 ps
Drop, VDD                     1.98%           1.71%
Drop, VSS                     2.04%           1.85%
Power on the workload         275.4 mW        275.7 mW
Signal wire                   974,228 um      975,359 um
SRAM clock pins out of lead   18 of 43        1 of 43
============================  ==============  ==============

5 Not checked
=============

CI does not run the drop analysis or the deck, which only this run and the
release run made. The release run is recorded in record r12.
