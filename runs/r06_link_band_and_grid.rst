.. ==========================================================================
.. r06_link_band_and_grid.rst : link band, grid and repair after routing
.. ==========================================================================

=====================================================
Run r06: link band, supply grid and repair after route
=====================================================

1 Runs
======

The misses of the first whole sign-off run (record r05) were worked through
at full size with the flow of ``make eco``, on 8 threads, in about 3 minutes
a run from the floorplan to the final database. Each idea was judged at
placement and global route first. The RTL is that of commit ``87ce482``
throughout. The table below lists the runs that decided something, in order.

=====  ==========================================  =========  =========  ===========  ===============
Step   Change                                      Reserve    Setup      Drop (mV)    Outcome
                                                   edges (1)  (ps) (2)   VDD / VSS
=====  ==========================================  =========  =========  ===========  ===============
a      Start: bank gap, 4-cut stacks               2,115 (3)                          overflow in the
                                                                                      centre channels
b      Write-back region over the link band        101        +18.9      27.3 / 19.0  taken
c      Bank channel 12 um in place of 8 um                                            479 router faults,
                                                                                      rejected
d      M9 at an eighth of the pod pitch, 0.8 um    515        +42.6      14.1 / 17.3  rejected
e      PHY placed with its middle on an M9 pair    609        +2.6       18.8 / 20.3  taken
f      Clock cells padded by 6 sites               532        0.0        16.0 / 12.7  rejected
g      Soft blockage above the memories            451        +26.5      12.6 / 18.3  rejected
h      Region lifted after global placement,       385        +11.7      6.9 / 7.0    taken, one
       ECO setup margin 10 ps                                                         M9.S.5 marker
i      PHY on the pair nearest 36 um, scan enable  109        +15.1      11.7 / 10.7  taken, final
       slew repaired in the ECO
=====  ==========================================  =========  =========  ===========  ===============

(1) Gcell edges whose usage passes the capacity less the 25% reserve, after
the tree and the repair before detailed routing. (2) Worst setup slack of
the final database at SS with extracted parasitics. (3) Before the tree; the
run was not routed.

The drops are those of ``flow/ir_drop.tcl`` on the final database, with the
sheet resistances of the platform's RC values (M8 and M9 at M7's value). On
the layout of step e, sign-off's own drop analysis read 2.94% on VDD and
3.13% on VSS at the same places, and 8.0 mV (1.27%) at the PHY supply pins.

2 Causes and fixes
==================

**Write-back merge in the spine.** The placer put the destination and write
registers and the write-back merge of ``leu_net_memory`` in the spine,
beside the lanes. The 512 bank write data and mask wires then climbed the
two centre channels of the lower band together with the bank bus, and the
global route left 2,137 tracks over the derated capacity. A placement region
over the link band, from 15 um left of the banks to 15 um right of the
sequencer SRAM, holds those cells and the load unit's link band copy. The
overflow fell to 121 tracks before the tree.

**Region as a fence.** Legalization treats the region as a fence for every
cell that is not in it, so the repair buffers of the first placement stood
outside it (placed slack -166 ps) and the clock taps of the banks and the
sequencer SRAM were legalized 30 um above their pins, at the foot of the
lane channels of pods 3 and 4. Four taps and several clock buffers shared
channel rails 9.4 um long, fed by one via stack each over rails 18 nm wide::

    fail drop/VDD: 2.9417 % (at most 2), 18.5 mV at clkbuf_leaf_101_clk (156.87, 67.23)
    fail drop/VSS: 3.1308 % (at most 2), 19.7 mV at rebuffer1556 (165.537, 67.5)

Padding the clock cells and a soft blockage above the memories moved the
drop without curing it. The region is now removed right after global
placement, when the cells have been spread, so that every later cell is
placed by its pins. The worst drop fell to 6.9 mV on VDD and 7.0 mV on VSS.

**DRC width markers.** Each rail met each M9 strap through a stack of 14
cuts across the strap, whose M7 pad was 1.514 um wide (M7.W.2, 6,423
markers, at most 640 nm) and whose M5 pad at the sequencer SRAM was 0.48 um,
an even multiple of the minimum width (M5.W.3, 63 markers). The stacks now
have at most four cuts (M7 0.374 um, M5 0.366 um). Splitting the cuts of M5
and M7 instead cut the grid apart (PDN-0233).

**Drop at the PHY pins.** The analysis draws the PHY's whole 45 mA at the
middle of each M8 pin, which lay 3.5 um from the nearest strap of either
net, on the pin's own M8. A separate M9 pair over the middle of the PHY was
dropped by the grid generator, both in the core grid and in a grid of its
own, and M9 at an eighth of the pod pitch used the reserve on 515 to 718 edges
and left the drop at the foot of the lane channels as it was. The
PHY was placed at x = 47.952 um, the place nearest 40 um whose middle lies
0.08 um from a pair centre (step e), and in the end at x = 36.288 um, 0.215 um
from one (step i).

**Banks 1 and 2.** The bank pairs stood 0.01 um apart, and the router left
one spacing fault each on M1, M2 and M3 there. They now stand one site
(0.064 um) apart. A gap of one pin step (0.432 um) left the middle banks
without supply straps (PDN-0233).

**Import bank.** With the PHY at x = 47.952 um the import bank stood 2.9 um
from bank 0, and the grid fed the rows between them with two straps 0.1 um
wide and 60 nm apart. The deck of run r07 gave one M9.S.5 marker there. The
bank group kept at a full channel from the import bank (the group moved
5 um right) put 34 of the 43 SRAM clock pins outside their lead and needed
4,527 hold buffers, so the PHY now takes the pair nearest x = 36 um
(x = 36.288 um), with the banks where they were and 14.6 um beside the
import bank.

**Slew after routing.** The new ECO stage extracts the routed wires, repairs
slew, capacitance, setup and hold on them, and reroutes the changes. Run r07
found 45 pins over the slew limit at SS on the scan enable tree, which case
analysis had hidden from the repair. The ECO now repairs slew with
``scan_en`` and ``scan_mode`` free, and took 30 violations to 0.

3 Before and after
==================

The table below compares the layout of record r04 with the one of step i.

=====================================  ===================  ===================
Figure                                 r04 (``acff47c``)    r06 step i
=====================================  ===================  ===================
Reserve in use before the tree         577 tracks           85 edges
Reserve in use after the tree          1,269 edges          109 edges, none
                                                            short of tracks
Router violations after routing        3                    0
Setup WNS, final, SS                   +12.6 ps             +15.1 ps
Hold WNS, final                        +10.1 ps             +12.7 ps
Slew violations, final (own STA)       not measured         0
Drop, worst, VDD / VSS (own script)    not measured         11.7 / 10.7 mV
Drop at the PHY pins, VDD / VSS        28.7 / 27.5 mV (5)   5.2 / 5.7 mV
=====================================  ===================  ===================

(5) Sign-off's analysis, run r05.

The clock check of the final database (``make clocks``) gives a register
skew of 50.6 ps at SS against 68 ps, the PHY clock pin 15.9 ps behind the
mean of its registers, and an SRAM clock lead of -58.2 to 115.2 ps at SS,
with 18 of 43 SRAM clock pins outside 50 to 100 ps. The tree's tap placement
is sensitive to the layout: steps h and i gave 13 and 18 pins outside, and
the moved bank group 34. The scan shift simulation passes on all 17 chains
and the routed netlist is equal to the RTL.

4 Not checked here
==================

Step h went through the second whole sign-off run (record r07) and step i
through the third (record r08). The SRAM clock lead is not yet within its
target.
