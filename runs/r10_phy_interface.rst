.. ==========================================================================
.. r10_phy_interface.rst : PHY timing and keep-out on the final layout
.. ==========================================================================

==================================================
Run r10: PHY interface on the final layout
==================================================

1 Run
=====

The final layout was built in ``build/pnr`` by the layout scripts of commit
``92934af`` from the RTL of commit ``87ce482``. Against the scripts of commit
``a00d5e4`` they widen the link band M5 straps to 0.408 um and space the V5
bars 0.12 um apart (record r09, sections 5 and 6). The layout was timed at
the PHY pins at SS and FF with ``make phy-report``, its clock report was made
with ``make clocks``, and its routed DEF was checked against the PHY keep-out
with ``tests/check_keepout.py``. The files are identified by the md5 sums
below.

=================  ====================================
File               md5
=================  ====================================
``6_final.odb``    ``e82b89f6ac011aeb244879c43b7dc7af``
``6_final.def``    ``d8672c4cb60ab452582e0f42064fb892``
``6_final.spef``   ``7a5fea27a5233244f091356e8ce05f37``
=================  ====================================

Two earlier layouts are given as before columns only. The layout of commit
``c7003b3`` is the one from before the stacks of the link band grid were
changed, and the layout of commit ``a00d5e4`` is the one with a single
column of V6 bars and the 0.216 um M5 straps.

Every timing figure below rests on the PHY's own Liberty views and is an
estimate (est.). The keep-out is judged against the PHY's own LEF.

2 Transmit and receive timing
=============================

2.1 Method
----------

``flow/phy_report.tcl`` runs one corner a session, with only that corner's
libraries, the final database, its SPEF and the function mode SDC with the
clock tree built. It first requires a setup and a hold path at each of the
65 transmit pins (``u_phy/tx_data[*]``, ``u_phy/tx_valid``) and each of the
65 receive pins (``u_phy/rx_data[*]``, ``u_phy/rx_valid``), and parasitics on
every net at those pins and on the worst paths. It then writes the figures
to ``phy_slow.txt`` or ``phy_fast.txt`` and the four worst paths to
``phy_paths_slow.rpt`` or ``phy_paths_fast.rpt`` in ``build/phy``. It fails
on a negative hold slack, a negative setup slack against the 440 ps arcs or
a PHY net without parasitics, and leaves no figure file when it cannot
measure.

The tile's share is 680 - 440 = 240 ps. Its use on a side is 240 ps less
the setup slack of that side's worst path timed against the PHY's 440 ps
arcs. At SS the views carry 440 ps, so the use is 240 ps less the reported
slack. The FF view carries a 216 ps setup and an 80 ps clock to output, so
the FF slack is moved by the difference of the arcs, as follows::

    slack at 440 = slack - (440 d - a)

Here ``a`` is the PHY arc as timed on the path and ``d`` is ``a`` over the
arc's Liberty value. ``d`` is 1 for the transmit setup check and 1.05 for
the receive clock to output, because the SDC's late cell derate reaches the
PHY's delay arcs and not its checks (462 ps at SS, 84 ps at FF). The arcs
are flat over slew and load, so every path of a side moves by the same
amount and the worst path at FF stays the worst.

2.2 Results
-----------

The slacks and share use (ps) from ``make phy-report`` are listed below.

=====================================  ===============  ===============
Figure                                 SS               FF
=====================================  ===============  ===============
Transmit setup slack                   +10.7 (est.)     +345.7 (est.)
Transmit setup slack at 440 ps arcs    +10.7 (est.)     +121.7 (est.)
Transmit use of the 240 ps share       229.3 (est.)     118.3 (est.)
Transmit hold slack                    +75.2 (est.)     +21.8 (est.)
Receive setup slack                    +91.6 (est.)     +506.9 (est.)
Receive setup slack at 440 ps arcs     +91.6 (est.)     +128.9 (est.)
Receive use of the 240 ps share        148.4 (est.)     111.1 (est.)
Receive hold slack                     +366.1 (est.)    +45.3 (est.)
=====================================  ===============  ===============

Transmit setup and both receive checks have the same worst path at both
corners. Transmit setup ends at ``tx_data[62]`` from
``u_link_adapter.g_slot[3].word_n_q[14]`` through two hold buffers. Transmit
hold ends at ``tx_data[46]`` from ``g_slot[2].word_n_q[14]`` at SS, through
two hold buffers, and at ``tx_data[55]`` from ``g_slot[3].word_n_q[7]`` at
FF, through one. Receive setup runs from ``rx_valid`` through an SLVT buffer
(``rebuffer18184``) and an LVT AND2 (``remap17490``) to
``u_link_adapter.rx_valid_q1``, and receive hold from ``rx_data[52]``
straight to ``rx_data_q1[52]``.

The use breaks down as given in the next table (ps), beside the plan's
figures ("Dawn-LEU tile: implementation plan", section 5.2). Skew is the
launching clock arrival less the capturing one, less the reconvergence
credit. Each part is rounded on its own.

=====================================  ========  ========  ========  ========
Part                                   Tx SS     Tx FF     Rx SS     Rx FF
=====================================  ========  ========  ========  ========
Flop, buffer and wire                  169.1     77.7      64.5      40.5
Clock skew                             40.3      20.6      9.0       11.7
Uncertainty                            20.0      20.0      20.0      20.0
Setup of the capturing flop                                32.9      16.8
Derate on the PHY arc                                      22.0      22.0
Use                                    229.3     118.3     148.4     111.1
Plan, section 5.2                      180                 100
=====================================  ========  ========  ========  ========

Transmit uses 49.3 ps more than the plan's 180 ps and leaves 10.7 ps of the
share. The flop of ``tx_data[62]`` is an ``SDFHx1`` that gives 87.2 ps from
clock to QN where the plan took 120 ps. The two hold buffers between the
flop and the pin (``hold20414``, a BUFx2, and ``hold19184``, a BUFx4) add
81.9 ps with the wire, where the plan took 10 ps of wire. The skew is
40.3 ps where the plan allowed 30 ps. The launching clock arrives 62.40 ps
after the early arrival at the PHY clock pin, and the reconvergence credit
returns 22.14 ps of that. The hold repair, which keeps 10 ps of margin,
drives all 65 transmit pins through a hold buffer (``hold<N>``, 53 BUFx2 and
12 BUFx4) in the final netlist (``build/pnr/6_final.v``). At FF it leaves
21.8 ps of slack against the PHY's 20 ps hold check.

Receive uses 48.4 ps more than the plan's 100 ps. The derate on the PHY's
own 440 ps arc adds 22.0 ps, which section 5.3 of the plan names but
section 5.2 does not count in the share. The buffer and the AND2 on
``rx_valid`` take 64.5 ps with their wire, 54.5 ps more than the plan's
10 ps of wire. The skew comes in 21.0 ps under the plan's 30 ps and the flop
setup 7.1 ps under its 40 ps. The clock of ``rx_valid_q1`` arrives 26.06 ps
before the PHY clock pin at SS, of which the reconvergence credit returns
17.05 ps. Without the derate the receive use at SS is 126.4 ps.

The SS figures of the layout of commit ``a00d5e4`` are given below beside
those of the final layout (ps). Uncertainty and the derate are the same on
both.

=====================================  ========  ========  ========  ========
Part at SS                             Tx        Tx        Rx        Rx
                                       a00d5e4   final     a00d5e4   final
=====================================  ========  ========  ========  ========
Flop, buffer and wire                  190.0     169.1     39.3      64.5
Clock skew                             8.6       40.3      48.7      9.0
Setup of the capturing flop                                35.8      32.9
Use                                    218.6     229.3     165.8     148.4
Setup slack                            +21.4     +10.7     +74.2     +91.6
=====================================  ========  ========  ========  ========

Transmit setup lost 10.7 ps and receive setup gained 17.4 ps, mainly through
the skew. The PHY clock pin now arrives 14.6 ps before the mean of its
registers at SS, where it arrived 3.1 ps after them (section 3). The worst
transmit path moved from ``tx_data[9]`` to ``tx_data[62]``, whose flop,
buffers and wire are 20.9 ps faster. On the receive side a buffer now
stands before the AND2 on ``rx_valid``, and the data path takes 25.2 ps
more.

2.3 Path reports
----------------

The lines below are taken from ``phy_paths_slow.rpt``. They show the worst
transmit setup path at SS::

     349.17  349.17   clock network delay (propagated)
      87.16  436.33 v u_link_adapter.g_slot[3].word_n_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      37.89  474.22 v hold20414/Y (BUFx2_ASAP7_75t_R)
      43.37  517.59 v hold19184/Y (BUFx4_ASAP7_75t_R)
       0.67  518.26 v u_phy/tx_data[62] (link_phy)
     286.77  966.77   clock network delay (propagated)
     -20.00  946.77   clock uncertainty
      22.14  968.91   clock reconvergence pessimism
    -440.00  528.91   library setup time
              10.65   slack (MET)

The worst receive setup path at SS reads as follows::

     331.30  331.30   clock network delay (propagated)
     462.00  793.30 ^ u_phy/rx_valid (link_phy)
      37.24  830.54 ^ rebuffer18184/Y (BUFx2_ASAP7_75t_SL)
      27.17  857.71 ^ remap17490/Y (AND2x2_ASAP7_75t_L)
       0.06  857.77 ^ u_link_adapter.rx_valid_q1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     305.24  985.24   clock network delay (propagated)
     -20.00  965.24   clock uncertainty
      17.05  982.29   clock reconvergence pessimism
     -32.93  949.37   library setup time
              91.59   slack (MET)

The worst transmit hold path at FF, from ``phy_paths_fast.rpt``, reads as
follows::

     184.33  184.33   clock network delay (propagated)
      37.05  221.37 ^ u_link_adapter.g_slot[3].word_n_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      20.21  241.59 ^ hold19168/Y (BUFx4_ASAP7_75t_R)
       0.80  242.39 ^ u_phy/tx_data[55] (link_phy)
     205.52  205.52   clock network delay (propagated)
       8.00  213.52   clock uncertainty
     -12.88  200.64   clock reconvergence pessimism
      20.00  220.64   library hold time
              21.75   slack (MET)

The worst receive hold path at FF reads as follows::

     179.14  179.14   clock network delay (propagated)
      76.00  255.14 v u_phy/rx_data[52] (link_phy)
       0.26  255.41 v u_link_adapter.rx_data_q1[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     213.53  213.53   clock network delay (propagated)
       8.00  221.53   clock uncertainty
     -12.88  208.64   clock reconvergence pessimism
       1.43  210.08   library hold time
              45.33   slack (MET)

2.4 Bad inputs
--------------

The report script was run at both corners, as the target runs it, on the
bad inputs below with the database of commit ``a00d5e4``. They test the
script and not the layout, and were not repeated on the final database.
With the bad FF view the SS session gave the same figures and paths as with
the proper views.

=========================================================  ==========================================
Input                                                      Result
=========================================================  ==========================================
FF view with a transmit hold of 80 ps (``LEU_PHY_LIB``)    SS met, FF failed on ``tx.hold.slack``,
                                                           ``PHY interface missed at fast``
SPEF without the net of ``rx_data[0]``                     Both corners failed: ``no parasitics on the
                                                           PHY net driven by u_phy/rx_data[0]``
Database folder without a SPEF                             Both corners failed: ``6_final.spef is
                                                           missing``, no figure file written
No ``LEU_CORNER``                                          Failed: ``LEU_CORNER must be slow or fast``
=========================================================  ==========================================

3 PHY clock pin
===============

The PHY clock pin is balanced to the mean of its 65 transmit and 65 receive
registers. ``make clocks`` on the final database gave the figures below
(ps), which depend on the clock pin load of the PHY's own view. SS reads the
late arrivals and FF the early ones. The balance agrees with record r09,
section 5.

=======================================  ==============  ==============  ==========
Figure (key of the clock report)         SS              FF              Target
=======================================  ==============  ==============  ==========
PHY clock pin (``phy.pin``)              331.3 (est.)    179.1 (est.)
Registers (``phy.registers.mean``)       345.9 (est.)    183.9 (est.)
Pin less registers (``phy.balance``)     -14.6 (est.)    -4.8 (est.)     within 30
=======================================  ==============  ==============  ==========

The balance of the earlier layouts is given in the following table (ps).

=======================================  ==============  ==============  ==============
Pin less registers                       ``c7003b3``     ``a00d5e4``     Final
=======================================  ==============  ==============  ==============
SS                                       -2.9 (est.)     +3.1 (est.)     -14.6 (est.)
FF                                       -0.8 (est.)     +2.2 (est.)     -4.8 (est.)
=======================================  ==============  ==============  ==============

4 Keep-out
==========

``tests/check_keepout.py`` streams the routed DEF and reads the platform's
LEF files for cell sizes, layer widths and vias, and the PHY's LEF for its
outline, pins and obstructions. It fails when any component other than
``u_phy``, fill and taps included, overlaps the outline grown by 10 um on
every side, or when any wire, patch or via of a signal, clock or supply net
on M1 to M7 overlaps the outline. A shape is allowed inside the outline only
within the opening that the PHY's M5 obstruction leaves around a pin, and
only for the net on that pin. Regular wires are taken to extend half their
width past each point, and special wires to end flush. The script exits 1 on
a miss and 2 on an input that it cannot read, such as a missing or cut-off
file, a master or via in no LEF, or a DEF without ``u_phy``.

The final DEF gave the lines below (``build/keepout_final.log``)::

    python3 tests/check_keepout.py build/pnr/6_final.def

    u_phy (link_phy): (36.288, 2.160) to (126.288, 47.160), halo (26.288, -7.840) to (136.288, 57.160)
    read 1332353 components, 63858 nets, 4424779 shapes
    shapes in the pin pockets of their own net: 131
    cells in the halo: 0
    wires and vias over the outline on M1 to M7: 0
    check_keepout: PASS, no cell in the 10 um halo, no wire or via over u_phy

The 131 shapes in the pin openings are the last M5 segments of the 131 PHY
signal nets. A scratch reading of the same DEF, which is not kept, found the
nearest shape of any other net on M1 to M7 0.125 um from the outline, an M7
wire of ``clknet_4_0_0_clk`` above its top edge. Outside the outline the
PHY's own signal nets come within 157 nm of it on M3 to M5, where they run
to their pins. That gap counts the end extension and is far more than the
9 to 12 nm that the extension adds on those layers, so the extension taken
at wire ends does not decide the result.

The bad case ``tests/cases/keepout_bad/6_final.def`` holds a filler in the
halo, an M6 wire across the PHY and a receive wire into its own pin opening.
It failed on the first two only::

    python3 tests/check_keepout.py tests/cases/keepout_bad/6_final.def

    shapes in the pin pockets of their own net: 1
    cells in the halo: 1
      FILLER_halo (FILLER_ASAP7_75t_R) at (130.000, 30.240) to (130.108, 30.510)
    wires and vias over the outline on M1 to M7: 1
      signal net _0790_ on M6 at (29.984, 19.984) to (140.016, 20.016)
    check_keepout: FAIL, 1 cells in the halo, 1 shapes over u_phy

Edited copies of the bad case, which are not kept, gave the results below.

==================================================  ============================
Copy                                                Result
==================================================  ============================
Receive wire moved to the net of ``rx_data[1]``     Exit 1, the wire is reported
Filler at x = 26.238 um, its body in the halo       Exit 1, the filler is
                                                    reported
Filler outside the halo, M6 wire above the PHY      Exit 0
Without ``u_phy``                                   Exit 2
Cut off before ``END DESIGN``                       Exit 2
Via name in no LEF or VIAS section                  Exit 2
DEF or PHY LEF missing                              Exit 2
==================================================  ============================

5 Summary
=========

The PHY figures of the targets table in "Dawn-LEU logic evaluation tile",
section 1, are compared below for the final layout and the layouts of
commits ``c7003b3`` and ``a00d5e4``.

===========================  =============================  =============================  =======================================
Figure                       Layout ``c7003b3``             Layout ``a00d5e4``             Final layout, ``92934af`` (r10)
===========================  =============================  =============================  =======================================
Transmit setup, SS           +58.2 ps (est.)                +21.4 ps (est.)                +10.7 ps, 229.3 ps of 240 (est.)
Transmit setup at 440, FF    +144.3 ps (est.)               +125.5 ps (est.)               +121.7 ps, 118.3 ps of 240 (est.)
Transmit hold, FF            +19.0 ps (est.)                +24.9 ps (est.)                +21.8 ps (est.)
Receive setup, SS            +93.6 ps (est.)                +74.2 ps (est.)                +91.6 ps, 148.4 ps of 240 (est.)
Receive setup at 440, FF     +132.2 ps (est.)               +125.8 ps (est.)               +128.9 ps, 111.1 ps of 240 (est.)
Receive hold, FF             +47.5 ps (est.)                +57.3 ps (est.)                +45.3 ps (est.)
PHY clock pin balance        -2.9 ps SS, -0.8 ps FF (est.)  +3.1 ps SS, +2.2 ps FF (est.)  -14.6 ps SS, -4.8 ps FF (est.)
Cells in the 10 um halo      none                           none                           none, routed DEF with fill
Wires over the PHY, M1-M7    none                           none                           none
Drop at the PHY supply pins                                                                from the whole sign-off run, record r11
===========================  =============================  =============================  =======================================

The transmit and receive shares are met at SS and FF, and so is hold at
both corners. Transmit keeps the least margin, 10.7 ps of its share at SS.
The PHY clock pin is balanced within 14.6 ps of its registers, and the PHY
keep-out holds on the routed layout.

6 Not checked
=============

TT was not timed, and only the worst path of each side and check was read.
Slew and capacitance at the PHY pins were not read here. Why the hold repair
put two buffers in series on ``tx_data[62]``, which cost 81.3 ps of its
setup at SS, was not traced. The bad inputs of section 2.4 were not run on
the final database. The keep-out check does not read the tile's own pins,
none of which lies on the bottom edge, nor cut shapes, each of which carries
metal on the layers above and below, nor M8 and M9, which may cross the PHY.
``make phy-report`` and the keep-out check run in ``make signoff``, which was
not run for this record, and neither is part of ``make ci``. The drop at the
PHY supply pins of this layout waits for the whole sign-off run of record
r11.
