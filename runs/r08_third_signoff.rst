.. ==========================================================================
.. r08_third_signoff.rst : third whole sign-off run
.. ==========================================================================

==========================================
Run r08: third whole sign-off run
==========================================

1 Run
=====

The final layout of record r06 (step i), built from the scripts of commit
``29fb4dd`` with the RTL of commit ``87ce482``, was given to a whole
``signoff run signoff/leu_tile.toml -j 10 --record`` in both modes at SS, TT
and FF. It ended after 4,738 s with the verdict below. The pending list at
its start did not yet name the drop, so the verdict reads FAIL; the row has
been added since.

::

    SIGNOFF FAIL leu_tile (not signed off): 28 passed; failed: ir; not
    applicable: frozen, antenna, levels, faults, record

2 Results
=========

Every check passed but ``ir``: lock, rebuilt, size, structure, design,
bench, coverage, mutants, crossings, equiv, placement, rtl, gatesim, grid,
lvs (traced, as ASAP7 has no LVS deck), drc, electrical, parasitics, slack,
corners, power, clocks, constrained, exceptions, sdc, macros, routing (with
974,228 um of signal wire) and goals. The record check wrote the run's 15
main figures to ``runs/signoff.csv`` (power 275.4 mW on the workload). The
deck's M7.W.2, M5.W.3 and M9.S.5 markers of runs r05 and r07 are gone, and
the slew misses of run r07 too. The worst slack of each mode and corner,
read from the run's reports, is given below.

=======  =======  ==========  =========
Mode     Corner   Setup (ps)  Hold (ps)
=======  =======  ==========  =========
func     SS       +17.5       +8.4
func     TT       +147.4      +2.8
func     FF       +187.0      +1.8
shift    SS       +146.3      +8.4
shift    TT       +322.3      +2.8
shift    FF       +416.9      +1.8
=======  =======  ==========  =========

The worst hold paths start at ``ld_data`` with the specification's minimum
input delay of 0 ps (``ld_data[0]`` to ``u_program_load.two_beat_q``). The
one miss is listed below::

    FAIL  ir    fail drop/VSS: 2.0378 % (at most 2), 12.8 mV at
                u_net_memory.u_bank0.u_macro (163.426, 18.72)

VDD dropped 1.98% (12.45 mV at bank 3). At the PHY supply pins the drop is
10.78 mV (1.71%) on VDD and 3.54 mV (0.56%) on VSS, within the 2% target.

3 Diagnosis
===========

The analysis draws each bank's 2 mA at the middle of its M4 supply pins. In
bank 0 that point lies 3.5 um from the stack of the nearest VSS strap, and
the current crosses that length of each 48 nm M4 pin (0.34 mA a pin). The
via stacks carry it with little drop, so more cuts per stack would not help.
A bank whose middle lies on an M9 pair would see about 0.5 um of pin. The
four banks' middles lie 4.995, 2.43 and 7.425 um off the pair pitch from one
another, so no shift of the group puts all of them on a pair. Placing each
bank on a pair needs wider gaps between the back-to-back banks, and those
gaps must each hold a full pair, or the grid repairs them with straps that
break the M9 spacing rule (record r07). That rework is open.

The project's own drop script reads 1.8 mV at bank 0 and 5.2 mV at the PHY
pins, where sign-off reads 12.8 and 10.8 mV, because it spreads a macro's
power differently. Its figures at macro pins are therefore not a stand-in
for sign-off's, and the script is listed as such in the README.

4 Not checked here
==================

The levels and faults checks do not apply to this configuration, and the
antenna check has no rules on ASAP7. The own checks of ``make signoff`` were
run on the same layout one by one (record r06), not through that target.
