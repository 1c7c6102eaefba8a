.. ==========================================================================
.. r13_clock_branch_and_phy_tap.rst : SRAM clock branch and PHY clock tap
.. ==========================================================================

=====================================================
Run r13: SRAM clock branch and PHY clock tap
=====================================================

1 Run
=====

Release 1.0 (commit ``92934af``) left one SRAM clock pin outside the plan's
lead of 50 to 100 ps at SS (37.0 ps at lane 0's select SRAM, record r09),
and its PHY transmit paths used 229.3 ps of their 240 ps share at SS
(record r10). The taps of release 1.0 hung each SRAM clock pin on whichever
register tree net lay near it, so the lead rested on the layout: all 43
pins met on one layout of record r09 and 16 missed on another. This run
replaces those taps with a branch that the tree stage designs (plan
section 6.1), and moves the PHY clock tap onto the branch of its transmit
registers (plan section 6).

The scripts of commit ``f58ed4b`` were run from the synthesized netlist of
the frozen RTL through the ECO stage in two build folders: the first layout
at the placement density of the settings (0.60), and a second one with
``LEU_PLACE_DENSITY=0.65``, which places every cell anew. Each layout was
measured with ``make clocks`` and ``make phy-report``, and the first one's
drop with ``signoff run --only ir`` in a folder of its own. The RTL, the
constraints and every other stage are those of release 1.0.

2 SRAM clock branch
===================

2.1 Trials at the tree stage
----------------------------

The branch came to its form in four trials at the tree stage on the placed
database of release 1.0, each read from the stage's lead report.

======  ==================================================  ====================
Trial   Branch                                              Lead at SS (ps)
======  ==================================================  ====================
1       BUFx4 leaves of three pins, binary trees, BUFx6f     -58.8 to 41.6
        chain every 50 um
2       One leaf a macro (BUFx6f), binary trees              22.9 to 76.5
3       One leaf a lane pod (BUFx12f), chain every 120 um    67.1 to 87.5
4       Root fan-out of 4, BUFx12f nodes, first chain stage  64.4 to 86.4
        beside the root buffer, chain every 160 um
======  ==================================================  ====================

In trial 1 a BUFx4 leaf took 108 ps with a 275 ps slew, because each SRAM
clock pin is 25 fF. In trial 2 the lower lanes and the link band missed by
51 and 17 ps at their shortest chains, since every level of the band trees
cost 30 to 47 ps. In trial 3 the register insertion rose from 359 to 388 ps:
the first chain stages stood 100 um out on the root buffer's net and slowed
every register. Trial 4 keeps the root net short, and every band ended with
stages to spare, so that the stage count sets its insertion.

2.2 Routed results
------------------

The clock report of each layout is listed below beside that of release 1.0
(record r09, section 5).

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                 1.0, SS      1.0, FF      First, SS    First, FF    Second, SS   Second, FF
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
SRAM clock lead min (ps)               37.0         5.1          62.0         30.1         52.0         17.9
SRAM clock lead mean (ps)              73.9         38.1         71.9         38.5         69.6         38.2
SRAM clock lead max (ps)               96.0         50.2         84.1         46.9         82.0         52.9
clk register skew (ps)                 49.2         36.6         32.0         19.3         32.1         22.5
PHY pin minus registers (ps)           -14.6        -4.8         -6.3         -3.6         -5.5         -1.2
SRAM input hold slack (ps)             90.7         26.9         84.3         26.7         75.0         28.8
SRAM read setup slack (ps)             75.0         226.0        58.9         226.6        67.0         224.7
SRAM write setup slack (ps)            17.8         278.5        39.2         295.7        44.6         293.8
Hold buffers, all                      2,449                     1,679                     1,999
Hold buffers on SRAM inputs            62                        23                        56
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

Every SRAM clock pin of both layouts lies in the window. On the first
layout the tree stage left the band means 0.2, 4.5 and 2.6 ps off the plan,
and after routing the ECO stage found them 2.9, 15.0 and 0.7 ps off. It
changed the lower lanes' root from BUFx12f to BUFx8, which brought that band
to 5.7 ps, and sized no leaf. The register skew fell by 17 ps, because no
tap loads the register tree any more. The SRAM read paths lose 16 ps of
setup, since their clock pins now sit at a steadier 72 ps lead rather than
up to 96 ps.

On the second layout the link band came out of routing 14.4 ps late. The
ECO stage gave its root the largest size, and since less than a stage was
missing and no size was left, it sized the leaves of the four pins more
than 20 ps off (the read clocks of banks 0 to 2 and the write clock of
bank 4) to BUFx16f. Its lowest pin then leads by 52.0 ps, 2.0 ps inside the
window. The ECO stage cannot remove the last chain stage of a band, and a
faster chain stage was not tried.

3 PHY transmit margin
=====================

3.1 Cause
---------

The PHY clock tap of release 1.0 hung on ``clknet_4_1_0_clk``, while all 65
transmit registers are clocked below ``clknet_7_0__f_clk`` on the other
level-4 branch. The two paths shared the tree only down to level 3, so the
5% derates acted on about 100 ps of tree on each side, and the
reconvergence credit was 12.9 ps at FF. On the tree stage's estimated
wires every transmit pin without a buffer had only 3.5 to 7.8 ps of hold
slack at FF, under the 10 ps margin of the hold repair, which therefore put
buffers in front of all 65 pins. The figures come from the final database
of release 1.0, timed one corner a session with its hold buffers taken out
and their pins joined to the register nets. The worst such pin at FF is
listed below (ps).

================  ======  ======  ======  ======  =======  ======  ======
Pin, FF           Launch  Clock   Wire    Capture  Credit  Hold    Slack
                          to QN                             + unc.
================  ======  ======  ======  ======  =======  ======  ======
``tx_data[46]``   184.38  31.95   1.31    205.52  12.88    28.00   -3.00
================  ======  ======  ======  ======  =======  ======  ======

Without derates that pin has +9.0 ps, so the derates on the unshared tree
cost it 12.0 ps.

3.2 Fix and result
------------------

The tree stage now picks the PHY tap's net from the nets above the transmit
registers, with a BUFx12f tap aimed 15 ps ahead of their mean. The PHY
report of the first layout is listed below beside that of release 1.0
(record r10), in ps. Every figure rests on the PHY's own views and is an
estimate (est.).

=====================================  ===============  ===============  ===============  ===============
Figure                                 1.0, SS          1.0, FF          First, SS        First, FF
=====================================  ===============  ===============  ===============  ===============
Transmit setup slack at 440 ps arcs    +10.7 (est.)     +121.7 (est.)    +66.1 (est.)     +146.0 (est.)
Transmit use of the 240 ps share       229.3 (est.)     118.3 (est.)     173.9 (est.)     94.0 (est.)
Transmit hold slack                    +75.2 (est.)     +21.8 (est.)     +70.3 (est.)     +18.8 (est.)
Receive setup slack at 440 ps arcs     +91.6 (est.)     +128.9 (est.)    +103.1 (est.)    +134.8 (est.)
Receive use of the 240 ps share        148.4 (est.)     111.1 (est.)     136.9 (est.)     105.2 (est.)
Receive hold slack                     +366.1 (est.)    +45.3 (est.)     +379.9 (est.)    +48.3 (est.)
=====================================  ===============  ===============  ===============  ===============

Transmit now uses 173.9 ps of its share at SS, within the plan's 180 ps,
and keeps 66.1 ps. The tap landed on a leaf net of the transmit branch,
5.0 ps ahead of the registers at the tree stage, inside its 10 ps tolerance
of the 15 ps aim. That is too little lead for every pin: 52 of the 65
transmit pins still get one hold buffer (in place of two before each pin),
and 13 are driven by their flop. The second layout gave -5.5         -1.2TX.

4 Drop
======

The drop of the first layout, from ``signoff run --only ir`` in its own
folder (2,669 s), is listed below. The clock tap beside bank 2 that was the
worst VSS node of release 1.0 is gone with the other taps.

=====  ==================================  ==================================
Rail   Release 1.0 (record r11)            First layout
=====  ==================================  ==================================
VDD    1.71%, 10.8 mV at the PHY pins      1.7113%, 10.8 mV at ``u_phy``
                                           (81.288, 46.16)
VSS    1.85%, at ``clock_tap_3618031``     1.6513%, 10.4 mV at bank 1
                                           (179.788, 18.72)
=====  ==================================  ==================================

5 Equivalence bad case on the routed netlist
============================================

The bad case of ``make equivalence-lane-bad`` (one inverter of lane 0's sum
of products made a buffer) is disproved on the synthesized netlist but ends
without an answer on the routed one. The following runs traced why, on the
routed netlist of release 1.0, each with four threads and a wall of 300 s
unless noted.

=========================================================  =======  ====
Netlist and job                                            Time     Exit
=========================================================  =======  ====
Routed, unchanged, as in the project                       21 s     0
Routed, changed gate, as in the project (wall 1,200 s)     818 s    2
Synthesized, the same gate changed                         115 s    1
Routed, unchanged, without the synthesis stage hints       261 s    2
Routed, changed gate, scan flops replaced by DFFHQN        108 s    1
Routed, changed gate, every SE pin on the ``scan_en`` port 276 s    2
=========================================================  =======  ====

The unchanged routed netlist passes only through the stage hints of
synthesis, which state each register's pairing and its polarity. Any real
difference leaves the hints' compare points undecided ("37426 compare points
are not decided"), and the checker falls back to pairing registers by
name and behaviour. That pairing fails at the scan flops (``SDFHx*``),
whose Liberty function holds the scan multiplexer and an inverted state:
without hints, 1,362 points fail on the unchanged routed netlist and 1,363
on the changed one, with the diagnosis that ``host_rdata_q[0]`` should be
the complement of the golden register. With the scan flops of the changed
copy replaced by plain flops and nothing else changed, the checker finds
the difference in 108 s and names lane 0's gate. So the missing answer
comes from the register pairing of the scan flops without hints, and not
from the layout's buffers or sizing. No job setting was found that keeps the
unchanged routed netlist proven and disproves the changed one, so the row
``lec-lane-routed`` stays in ``signoff/pending`` with this cause.

6 Not checked
=============

The second layout's drop was not analysed. The transmit branch's tap was
not aimed closer than its 10 ps tolerance, so the 52 remaining transmit
hold buffers were not removed. The equivalence runs of section 5 with the
reset and settled modes ran out of their 300 s wall, and no longer wall was
tried.
