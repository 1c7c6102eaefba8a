.. ==========================================================================
.. r05_first_signoff.rst : first whole sign-off run
.. ==========================================================================

==================================
Run r05: first whole sign-off run
==================================

1 Run
=====

The routed layout of run r04 (``build/pnr/6_final.def`` and ``.gds``) and the
synthesized netlist of commit ``87ce482`` were given to a whole
``signoff run signoff/leu_tile.toml`` on 10 cores, in both modes at SS, TT
and FF. The drop analysis ended after 70 minutes. The ``routing``, ``goals`` and
``record`` checks had not reported when this record was written.

2 Results
=========

The checks that passed, or failed only on a pending row that no longer
applies, are: lock, design, bench, coverage, mutants, size, equiv, rtl,
gatesim, placement, grid, antenna, lvs, macros, power, corners, parasitics,
slack, clocks, sdc, constrained and exceptions. The worst slack of each mode
and corner is given below.

=======  =======  ==========  =========
Mode     Corner   Setup (ps)  Hold (ps)
=======  =======  ==========  =========
func     SS       +15.2       +23.0
func     TT       +138.4      +11.3
func     FF       +178.4      +3.1
shift    SS       +173.7      +23.0
shift    TT       +345.5      +11.3
shift    FF       +438.3      +3.1
=======  =======  ==========  =========

The failing items are listed below::

    OPEN  structure  fail unread_input: 21 unread inputs ... reg_wdata[11] ...
    OPEN  crossings  fail unlisted/func: 248 crossings with no [[crossing]] entry
    OPEN  drc        fail rule/M5.W.3: 63 of 'M5 horizontal width may not be an
                     even integer multiple of its minimum width'
                     fail rule/M7.W.2: 6423 of 'Max. horizontal width of M7 : 640nm'
    OPEN  ir         fail drop/VDD: 4.5527 % (at most 2), 28.7 mV at u_phy
                     fail drop/VSS: 4.3586 % (at most 2), 27.5 mV at u_phy
    OPEN  electrical fail slew/func/SS: 130 pins over; worst
                     u_register_port._186_/B 0.7016 ns (at most 0.32)

3 Follow-up
===========

Write data bits 31 to 11 are reserved in the specification and are now
listed as unread inputs with that reason. The register port's synchronizers,
held request fields and read data, and both reset synchronizers now have
crossing entries. Neither change has been through a sign-off run yet. The
DRC markers lie at y 159 um in the spine and near the sequencer SRAM, and
their shapes have not yet been traced. The drop is worst where the PHY's
45 mA enters through eight M9 crossings on each rail, and sign-off feeds the
grid over its M9 pin shapes only, where the project's own script fed every
strap and read 2.24 mV, so that script is to be given the same sources. The slew misses sit mostly on long
nets of the register port, which no repair after routing has treated yet.
