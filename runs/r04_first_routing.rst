.. ==========================================================================
.. r04_first_routing.rst : first clock tree, routing and GDS
.. ==========================================================================

=========================================
Run r04: first clock tree and routing
=========================================

1 Run
=====

The RTL with the ``reg_ack`` reset fix was taken from synthesis to GDS with
``make gds ROUTE_OVERFLOW_LIMIT=2000`` at commit ``acff47c``, in
3 min 43 s on 8 threads. The override lets detailed routing start past the
flow's overflow gate. It was taken because the router reported free tracks
on every overflowing gcell edge, and this pass is meant to reach a GDS and a
whole sign-off run, however dirty.

2 Congestion before the tree
============================

Run r03 left 6,005 tracks of overflow, 3,837 of them on M2. The M2 rails are
already obstructions to the router, so the extra 0.5 reserve on M2 counted
them twice. With the platform's 0.25 the same placement gave 819 tracks.
Padding of 2 sites on the crossbar and write-back logic cells, port
buffers and the floorplan fixes below bring it to 577 tracks on 543 edges.
Padding of 1 or 3 sites, regions pulling the relay copies into the spine
(45,928 tracks), a soft keep-out above the banks and density 0.50 were each
tried and rejected on overflow or slack.

The first detailed route stopped on 8,051 SRAM and PHY pins off their
tracks, and on M4 spacing between back-to-back SRAMs 0.02 um apart. The lane
bands now start on the SRAMs' 2.16 um pin grid, the PHY keeps to the M5
tracks, and back-to-back SRAMs stand 0.452 um apart (channel 11.576 um).

3 Clock tree
============

The tree is priced on M5 with a skew bound of 25 ps. SRAM and PHY clock pins
are taken off before the tree and hung on taps of their own afterwards. The
figures at both corners are given in the following table.

========================================  ================  ================
Figure                                    SS                FF
========================================  ================  ================
clk register arrival, min / mean / max    369.7 / 394.5 /   202.8 / 214.6 /
(ps)                                      430.5             234.6
clk register spread (ps)                  60.9              31.8
hclk register spread (ps)                 1.7               1.6
SRAM clock lead, min / mean / max (ps)    22.5 / 68.7 /     5.4 / 35.7 /
                                          101.7             53.7
PHY clock pin ahead of its registers      8.7               7.0
(ps)
========================================  ================  ================

Hold repair after the tree inserted 1,686 hold buffers, 145 of them on SRAM
inputs, and the worst hold slack at an SRAM input is +17.2 ps. Some SRAM
clock pins lead their registers by less than the planned 50 ps, so the lead
is not yet as design review finding R8 asks.

4 Routing
=========

Detailed routing on M2 to M7 took 36 s and fell from 17,281 violations to 3
after seven rounds. The three are one spacing fault each on M1, M2 and M3
between banks 1 and 2, which stand 0.01 um apart. Moving that pair broke the
bank's M9 strap (PDN-0233), so the fix needs the bank positions and the M9
offsets reworked together. Wire length is 1,129,342 um. No antenna violation
was found. After extraction at SS and FF the setup WNS is +12.6 ps (PHY
transmit ``tx_data[21]``), the hold WNS +10.1 ps, and TNS 0 at both.

5 Not checked here
==================

The GDS holds the kit's cells and empty cells for the SRAMs and the PHY,
whose layouts the kit does not ship. Its DRC and LVS, and every other
sign-off check, are left to the whole sign-off run, record r05.
