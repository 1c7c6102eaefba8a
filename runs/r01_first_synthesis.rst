.. ==========================================================================
.. r01_first_synthesis.rst : first full-size synthesis and LANES
.. ==========================================================================

==========================================
Run r01: first synthesis and lane count
==========================================

1 Run
=====

The RTL of commit ``132fb7f`` (16 lanes, four relay copies) was synthesized
at full size with ``make synth`` against the SS libraries and
``constraints/leu_tile.func.sdc``, on 4 threads in 14 s. The counts below are
from ``make counts``.

2 Cells by unit
===============

The cell count of each unit is given in the following table.

=================  ========  =======  ===========
Unit               Cells     Flops    Estimate
=================  ========  =======  ===========
Crossbar           28,776    1,408    58,000
Lanes (16)          5,062    1,856     4,000
Net memory         13,592      188     5,000
Sequencer             712      284     1,500
Program load          256      156     2,000
Link adapter          555      274     1,000
Register port         181       88     1,500
Trace                  37       17       100
Top                   554        4
Total              49,725    4,275    73,100
=================  ========  =======  ===========

All 39 macros (32 ``fakeram_256x128``, 5 ``fakeregfile_128x64``, 1
``fakeram_256x64`` and the PHY) and 46 clock gates are kept. Every flop maps
to a cell with a scan twin. SLVT cells are 16.1% of the total, against the
28% limit.

3 Lane count
============

LANES is set to the count within 10 to 16 that comes nearest 80,000 cells.
The lanes and their share of the crossbar scale with LANES, so the total only
falls below 49,725 for fewer lanes. LANES therefore stays at its maximum of
16, which the 64-bit transmit word also sets, and no reduction is needed for
the 110,000-cell ceiling of one sign-off level. The crossbar is about half its
estimate because a 320-to-1 multiplexer maps to fewer cells than planned. The
net memory is nearly three times its estimate, because the write-back merge
of 16 lanes onto 256 bank bits with lane priority is built from wide
AND-OR trees.

4 Timing estimate
=================

Synthesis met 680 ps by its own layout estimate with 9 ps to spare. The
latest paths were the transmit data, gated by ``tx_valid`` in front of the
PHY, and ``ld_ready`` from the reset synchronizer. Both are taken up in the
first placement record.
