.. ==========================================================================
.. r14_release_1_1_signoff.rst : whole sign-off of release 1.1
.. ==========================================================================

=================================================
Run r14: make signoff of release 1.1
=================================================

1 Run
=====

Commit ``f4b4459`` (the scripts of record r13, RTL of commit ``87ce482``)
was cloned into an empty folder with an empty ``build/``, and ``make
signoff`` was run once. It synthesized the RTL, built the layout from the
floorplan to the merged GDS, wrote the hand-off views, ran
``signoff run signoff/leu_tile.toml -j 10 --record`` in both modes at SS, TT
and FF, and then every own check of the project. The whole target took
96.0 minutes, with a CI run of the same commit beside it for the last
35 minutes. The target exited without error, and the sign-off command ended
with the line below::

    SIGNOFF PASS leu_tile: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record

The clone stood in a folder with no locked limits beside it, so the lock
check had nothing to compare and was not applicable. The release run
of record r15, made in a checkout of the same commit beside the lock, passed
it. The record check is not applicable in a run with ``--record``, which
rewrote ``runs/signoff.csv`` with this run's figures. The routed DEF of the
clean build has the same md5 sum as that of the first layout of record r13
(``1cd45e6391d6ef1e88f358e6cb15f900``), and the clock and PHY reports gave
the same figures.

2 Sign-off checks
=================

Every check passed: rebuilt, size (46,886 cells), structure, design, bench
(15 of 15), coverage, mutants, equiv, placement, crossings, rtl, gatesim
(22 of 22), lvs (traced, as ASAP7 has no LVS deck), grid, drc (no marker
outside the stock classes), electrical, parasitics, slack, corners, power
(275.7 mW on the workload at SS), exceptions, constrained, clocks, sdc,
macros, ir, routing (0 violations, 974,859 um of signal wire) and goals. The
worst slack of each mode and corner is listed below (ps).

=======  =======  ==========  =========  ==========================================
Mode     Corner   Setup       Hold       Worst setup path
=======  =======  ==========  =========  ==========================================
func     SS       +31.9       +35.1      ``ld_data[1]`` to
                                         ``u_program_load.load_error_q``
func     TT       +129.8      +23.2      ``ld_valid`` to
                                         ``u_program_load.remaining_q[0]``
func     FF       +182.1      +12.5      ``ld_valid`` to
                                         ``u_program_load.address_q[2]``
shift    SS       +149.6      +35.1
shift    TT       +317.3      +23.2
shift    FF       +413.5      +12.5
=======  =======  ==========  =========  ==========================================

The worst setup path at SS is no longer the PHY transmit path of release
1.0 but a load input. The worst hold at FF lies inside the net memory
(``high_q[68]`` to ``high_q[25]``, a scan shift path). The drop lines read
as follows::

    drop/VDD pass 1.7113 % (at most 2), 10.8 mV at u_phy (81.288, 46.16)
    drop/VSS pass 1.6513 % (at most 2), 10.4 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)

3 Own checks
============

The checks that ``make signoff`` runs after the sign-off command gave the
results below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Floorplan and chains               pass, 0 misses
SLVT share                         pass, 3,378 of 58,579 cells (5.8%)
Routed layout against pending      pass, 0 router violations, setup
                                   +31.9 ps, hold +12.7 ps in the ECO stage
Drop at the PHY supply pins        pass, 10.78 mV (1.71%) VDD, 3.54 mV
                                   (0.56%) VSS
PHY keep-out                       pass, no cell in the halo, no wire or via
                                   over the macro on M1 to M7
PHY transmit and receive timing    met at SS and FF, transmit +66.1 ps at SS
                                   (173.9 ps of the share), hold +18.8 ps at
                                   FF (est.)
Four-state reset                   pass, 400 cycles after the resets
Scan shift                         pass, 17 chains of 7,970 flops
Equivalence                        pass, 5,547 points, 16 s
Clock targets                      pass: SRAM clock lead 62.0 to 84.1 ps at
                                   SS at all 43 pins, register skew 32.0 ps,
                                   PHY pin 6.3 ps ahead of its registers
=================================  ==========================================

The equivalence bad case on the routed netlist is not part of ``make
signoff``. It stays in ``signoff/pending`` (record r13, section 5) and runs
in CI.

4 Before and after
==================

The main figures of this run and of run r11 (release 1.0) are compared
below.

============================  ==============  ==============
Figure                        Run r11         Run r14
============================  ==============  ==============
Verdict                       PASS            PASS
Setup, func SS                +11.1 ps        +31.9 ps
Hold, func FF                 +13.0 ps        +12.5 ps
Drop, VDD                     1.71%           1.71%
Drop, VSS                     1.85%           1.65%
Power on the workload         275.7 mW        275.7 mW
Signal wire                   975,359 um      974,859 um
Placed cells                  59,176          58,579
SLVT share                    7.8%            5.8%
SRAM clock pins out of lead   1 of 43         0 of 43
PHY transmit use at SS        229.3 ps        173.9 ps
============================  ==============  ==============

5 Not checked
=============

CI does not run the drop analysis or the deck, which only this run and the
release run made. The deck ran on 222 of the die's 1,110 windows, as
sign-off draws them. The release run is recorded in record r15.
