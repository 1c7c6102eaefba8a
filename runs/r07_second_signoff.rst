.. ==========================================================================
.. r07_second_signoff.rst : second whole sign-off run, stopped early
.. ==========================================================================

===================================================
Run r07: second whole sign-off run (layout step h)
===================================================

1 Run
=====

The layout of record r06, step h (commit ``ab13dc6``), was given to a whole
``signoff run signoff/leu_tile.toml -j 10 --record`` in both modes at SS, TT
and FF. The run was stopped after 3,083 s, once it had shown the two misses
below, so that the fixed layout (step i) could take its place in run r08.
The checks ``ir``, ``routing``, ``goals`` and ``record`` had not reported, and
``runs/signoff.csv`` was not written.

2 Results
=========

The following checks passed: lock, rebuilt, size, design, structure, bench,
coverage, mutants, crossings, equiv, placement, rtl, gatesim, grid, lvs,
parasitics, slack, corners, power, exceptions, clocks, constrained, sdc and
macros. The ``structure`` and ``crossings`` entries added after run r05 pass,
as does the ``rebuilt`` check of the committed LEF and Liberty views. The
two misses are listed below::

    OPEN  drc   fail rule/M9.S.5: 1 of 'Min. spacing between two M9' edges, when one
                of the edges is >= 80 nm and < 120 nm : 80nm' at (157.80, 19.44)
    OPEN  electrical
                fail slew/func/SS: 45 pins over; worst
                u_program_load.g_group[2].u_copy_gate.u_icg/SE 0.4778 ns (at most 0.32)
                fail slew/func/TT: 1 pins over; worst ... u_icg/SE 0.3421 ns

The M7.W.2 and M5.W.3 markers of run r05 are gone, and the deck's other
140,399 markers lie in 17 rules that stock blocks break too.

3 Follow-up
===========

The M9.S.5 marker lies between two straps 0.1 um wide and 60 nm apart, which
the grid added to feed the rows between the import bank and bank 0. The
slew misses sit on the scan enable tree, whose nets case analysis hid from
the repair after routing. Both fixes are step i of record r06, and run r08
checks them.
