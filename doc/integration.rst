.. ==========================================================================
.. integration.rst : chip integration notes for leu_tile
.. ==========================================================================

=================================
Dawn-LEU tile: integration notes
=================================

``leu_tile`` is one logic evaluation tile of a gate-level simulation
accelerator. It is delivered as one flat ASAP7 block that contains 38 SRAMs
and the x4 link PHY (``link_phy``, instance ``u_phy``), which joins it to the
partner tile on the next chip. The main clock ``clk`` runs at 680 ps
(1.47 GHz) at SS and the host clock ``hclk`` at 10 ns. The hand-off set is
listed in "Dawn-LEU tile and link PHY views and models", section 6.1, and the
status of release 1.1 is given in "Dawn-LEU logic evaluation tile", section
2. Release 1.2, an ECO of release 1.1, is described in section 11, and
the 1600 MHz grade of release 1.3 in section 12. Every other section holds
for all three, with the clock figures of section 12 for the grade.

Every figure read from a layout or a run stands in a table with a Run
column, which names the run it was read from. "r14 final" is the layout of
release 1.1 (commit ``f4b4459``), read from its committed views and its
reports, and made again by the whole sign-off run of record r14 from a
clean checkout of that commit. The floorplan, pin, grid and scan scripts
are those of release 1.0, so the pins, straps and chains are the same as in
that release. The sign-off figures come from the runs of records r14 and
r15.
Cells that no record gives read "to be measured". Figures marked (est.) rest
on the typical-only SRAM views or on the PHY's own views (section 10).
Coordinates are in um from the lower left corner of the tile in R0.

1 Outline and pins
==================

The tile is 368.064 x 298.350 um (109,812 um2), an outline fixed at the RTL
freeze. The core lies 2.16 um inside every edge and is 363.744 x 294.030 um.
The signal pins are 0.024 um wide and 0.084 um deep, on M5 along the top
edge and on M4 along the side edges. Each is centred on a track of its layer
(0.012 um plus a whole number of 0.048 um pitches). The bottom edge carries
no pins, because the PHY lies along it. The supply pins are the M9 straps of
section 3.

The pins of each edge, read from ``views/leu_tile.lef``, are listed below in
their order along the edge. Spans and positions are those of the pin centres.

======  =====  ===========================================  =====  ======================  ==========
Edge    Layer  Ports                                        Pins   Span (um)               Run
======  =====  ===========================================  =====  ======================  ==========
Top     M5     ``ld_ready``, ``ld_valid``, ``ld_data``,     86     x = 151.020 to 263.532  r14 final
               ``rst_n``, ``sync_start``, ``clk``,
               ``trace_result``, ``trace_valid``
Left    M4     ``reg_wdata``, ``reg_addr``, ``reg_rdata``,  73     y = 151.020 to 183.756  r14 final
               ``reg_write``, ``reg_ack``, ``reg_req``,
               ``hclk``, ``hrst_n``
Right   M4     ``scan_en``, ``scan_out``, ``scan_in``,      36     y = 151.020 to 184.140  r14 final
               ``scan_mode``
Bottom  none   none                                         0                              r14 final
Total                                                       195                            r14 final
======  =====  ===========================================  =====  ======================  ==========

The side pins are kept to the spine (y = 150.96 to 200.88 um), because the
lane SRAMs stand against both side edges and block M4 above and below it.
The clock pins are placed as given in the following table.

========  =====  =====  ==============  ==========
Pin       Edge   Layer  Centre (um)     Run
========  =====  =====  ==============  ==========
``clk``   Top    M5     x = 172.236     r14 final
``hclk``  Left   M4     y = 183.084     r14 final
========  =====  =====  ==============  ==========

2 PHY position and keep-out
===========================

The PHY is 90 x 45 um and is placed in R0 with its origin at (36.288, 2.160),
on the bottom edge of the core. Its signal pins face up into the tile along
its own top edge, and its M8 supply pins lie at y = 42.56 to 44.16 um (VSS)
and 45.36 to 46.96 um (VDD). The x position is the one nearest 36 um on the
0.432 um grid of sites and M5 tracks whose middle lies on an M9 supply pair.
The middle (x = 81.288 um) lies 0.215 um from that pair's centre, as
derived in "Dawn-LEU tile: implementation plan", sections 4.4 and 9. R0 keeps
the PHY's pins on the tile's M5 tracks, where MY puts them half a pitch off.

The PHY's abstract carries no bump or pad shapes, so the hand-off set does
not give the position of its bumps on the chip's bump grid. It follows from
the PHY's own layout at the origin above and is listed below as to be
measured.

The PHY keeps a hard placement halo of 10 um. It stands only 2.16 um above
the tile's bottom edge, so 7.84 um of the halo below it falls outside the
tile and must be kept by the chip. The keep-out is given in the following
table.

==========================  ================================  ==========================================
Area                        Extent (um)                       Rule
==========================  ================================  ==========================================
Halo inside the tile        x = 26.288 to 136.288,            No cells (placement blockage of the tile)
                            y = 2.160 to 57.160
Halo below the tile         x = 26.288 to 136.288,            No chip cells
                            y = -7.840 to 0
PHY outline                 x = 36.288 to 126.288,            No routing on M1 to M7. Only M8 and M9
                            y = 2.160 to 47.160               cross it.
PHY bumps on the chip grid  to be measured                    From the PHY's own layout
==========================  ================================  ==========================================

The PHY's own serial wiring runs on M1 to M7 under its whole outline, and the
tile's abstract obstructs those layers over it. Above M7 the PHY carries the
tile's M9 straps, the lower M8 pair of section 3 and its own M8 pins.

The routed DEF of the final layout (r14 final) holds no cell in the halo and
no wire or via on M1 to M7 over the PHY outline (``tests/check_keepout.py``).

3 Supply
========

Rails on M1 and M2 follow the rows. Via stacks join them, and the lane
SRAMs' M4 supply pins, to vertical M9 straps over the whole tile. Where an M9
strap of each net crosses a link band memory, M5 straps over the middle of
the macro (0.408 um wide, in pairs at a 2.816 um pitch) take the current off
its M4 pins, and M6 straps (0.288 um wide at a 1.536 um pitch) carry it to
the M9 crossings through stacks of one column of V6 bars. Banks 1 and 2
stand back to back and each lack an M9 strap of one net, so they keep the
direct stacks of the lane SRAMs, and the grid adds an M9 strap of the
missing net over each.

Two horizontal M8 pairs lie over bands without rows, one across the PHY at
half its height and one at the middle of the spine, and tie the M9 straps
together. The M9 straps are the tile's supply pins, and the chip grid must
land on them, either with M9 straps of the same centres, width and net or
with vias from the layer above. The M8 straps are not pins. Every M8 and M9
strap is 1.6 um wide with 1.0 um between the two nets of a pair, and every
pair has VSS first (left or lower) and VDD second.

The strap positions are derived below from ``flow/settings.tcl`` and
``flow/floorplan.tcl``. They agree with the supply pins of the abstract.

=========================  ===================================  =============================================
Figure                     Value                                Derivation
=========================  ===================================  =============================================
M9 pitch                   11.367 um                            A quarter of the 45.468 um pod pitch
                                                                (842 sites)
First VSS centre           x = 12.001 um                        Core edge 2.160 plus (22.508 - 2.1 + 0.8)
                                                                mod 11.367 = 9.841, from a pair centred on
                                                                the first lane channel, 22.508 um from the
                                                                core edge
VSS centres                x = 12.001 + 11.367 k, k = 0 to 31   32 straps
VDD centres                x = 14.601 + 11.367 k, k = 0 to 30   31 straps, 2.6 um right of VSS
M9 length                  y = 2.12 to 296.23 um                About the core height
Lower M8 pair              y = 22.68 to 24.28 (VSS),            PHY middle (y = 24.66) less half a pair,
                           25.28 to 26.88 (VDD)                 on the 0.27 um row grid
Upper M8 pair              y = 173.88 to 175.48 (VSS),          Spine middle (y = 175.92) less half a
                           176.48 to 178.08 (VDD)               pair, on the row grid
M8 length, VSS             x = 11.201 to 365.178 um             First to last VSS strap on M9
M8 length, VDD             x = 13.801 to 356.411 um             First to last VDD strap on M9
=========================  ===================================  =============================================

The last VSS strap (x = 364.378 um) has no VDD partner, since that strap
would lie past the core edge. The M8 bands leave 4 rows (1.08 um) free on
each side of a pair.

The short M9 straps over the link band memories, read from the supply pins
of ``views/leu_tile.lef``, are listed below. Each runs from the bottom of the
core (y = 2.12 to 2.16 um) up to the top y given. They are the same eight
straps as in the abstract of run r06, step i.

=====  ======================  ===========  ================  ==========
Net    x (um)                  Width (um)   Top y (um)        Run
=====  ======================  ===========  ================  ==========
VDD    168.796 to 169.196      0.4          36.490            r14 final
VSS    176.916 to 178.516      1.6          46.647            r14 final
VDD    179.596 to 179.996      0.4          47.031            r14 final
VDD    186.956 to 187.356      0.4          47.031            r14 final
VSS    188.436 to 190.036      1.6          46.647            r14 final
VSS    198.636 to 199.036      0.4          36.220            r14 final
VDD    210.596 to 212.196      1.6          36.729            r14 final
VSS    213.196 to 214.796      1.6          36.760            r14 final
=====  ======================  ===========  ================  ==========

The static drop at SS is limited to 2% of 0.63 V (12.6 mV) on each rail for
the tile alone, counted from its M9 straps. The drops add across levels, so
the chip's own drop down to the M9 straps comes on top of the tile's. The
tile's worst figures from sign-off's analysis of the final layout are listed
below. They rest on fixed macro powers and are estimates (section 10).

===========================  ========================  ==========================  =====
Figure                       Value                     Place                       Run
===========================  ========================  ==========================  =====
Worst drop, VDD              1.71%, 10.78 mV (est.)    ``u_phy`` M8 pin            r14
Worst drop, VSS              1.65%, 10.40 mV (est.)    Bank 1 (179.79, 18.72)      r14
Drop at the PHY pins, VDD    1.71%, 10.78 mV (est.)    ``u_phy`` M8 pin            r14
Drop at the PHY pins, VSS    0.56%, 3.54 mV (est.)     ``u_phy`` M8 pin            r14
Power on the workload, SS    275.7 mW (est.)           Whole tile                  r14
===========================  ========================  ==========================  =====

Of the 2% on each rail, the tile takes the worst drop per rail of record
r14: 1.71% of VDD (10.78 mV) and 1.65% of VSS (10.40 mV). The chip must
hold its own drop down to the M9 straps to the rest of the 2% on that rail
(0.29%, 1.8 mV, on VDD and 0.35%, 2.2 mV, on VSS), or the tile's share must
be agreed anew at the level above.

4 Clocks
========

One tree from ``clk`` reaches every register, clock gate, the 38 SRAM clock
pins and the PHY clock pin. A small tree from ``hclk`` reaches the host side
of the register port. The two clocks are asynchronous, and every path between
them passes through the register port's synchronizers or its held request
fields, so the chip needs no phase or skew relation between them. Both
clocks must run during any reset (section 7).

The timing models give the insertion delay as the minimum and maximum clock
tree path from the clock port, and the chip balances its own tree to these.
The figures below (ps) were read from the models of the final layout at
20 ps of input transition, as the smaller of rise and fall for the early path
and the larger for the late path.

========  ======  ======  ======  ======  ==========
Clock     Path    SS      TT      FF      Run
========  ======  ======  ======  ======  ==========
``clk``   early   227.3   171.9   140.3   r14 final
``clk``   late    341.5   257.9   213.5   r14 final
``hclk``  early   99.2    75.3    61.3    r14 final
``hclk``  late    117.3   84.6    68.4    r14 final
========  ======  ======  ======  ======  ==========

Inside the tile the 43 SRAM clock pins hang on a branch of their own from
the root of the ``clk`` tree, which places them 50 to 100 ps ahead of the
registers that feed them ("Dawn-LEU tile: implementation plan", section
6.1). The chip sees only the register insertion above.

The PHY's arcs count from its clock pin and include its 60 ps internal
insertion delay. Its clock pin is therefore balanced to the mean of its
transmit and receive registers with no offset for that delay, within 30 ps,
and hangs on the tree branch of its transmit registers. The chip has
nothing to balance for the PHY, because the PHY is clocked from the tile's
own tree. The clock figures of the final layout, from its clock report
(``make clocks``), are listed below.

=====================================  ===============  ======================  ======================  ==========
Figure                                 Target           SS                      FF                      Run
=====================================  ===============  ======================  ======================  ==========
PHY clock pin against its registers    within 30 ps     6.3 ps ahead (est.)     3.6 ps ahead (est.)     r14 final
Register clock spread, ``clk``         at most 68 ps    32.0 ps                 19.3 ps                 r14 final
SRAM clock lead, min / mean / max      50 to 100 ps     62.0 / 71.9 / 84.1 ps   30.1 / 38.5 / 46.9 ps   r14 final
Worst hold slack at SRAM inputs                         84.3 ps (est.)          26.7 ps (est.)          r14 final
=====================================  ===============  ======================  ======================  ==========

Every clock target is met at all 43 SRAM clock pins.

5 Timing views
==============

The timing models are written from the routed database and its extracted
parasitics, one RC set for all corners. Each corner is written in a session
of its own with only that corner's libraries loaded, because with several
corners loaded the fast model takes the slow clock-to-output and hides hold
misses at the level above. The models are timed in function mode from
``constraints/leu_tile.func.sdc`` without its ``set_driving_cell`` line,
since the model writer would otherwise count the driver into every arc and
the chip adds its own. Shift mode has no model and is timed only in the
tile's sign-off.

The views and the corners and modes they cover are listed below. The PHY
view is the corner of ``views/link_phy_*.lib`` loaded with each model. The
minimum period covers every internal path, those to and from the SRAMs
included.

===================  ==================  =====  ==============  ==========  ================  ==========
View                 Corner              Mode   SRAM view       PHY view    Min. period (ps)  Run
===================  ==================  =====  ==============  ==========  ================  ==========
``leu_tile_ss.lib``  SS, 0.63 V, 100 C   func   typical (est.)  SS          648.1 (est.)      r14 final
``leu_tile_tt.lib``  TT, 0.70 V, 25 C    func   typical (est.)  TT (est.)   506.3 (est.)      r14 final
``leu_tile_ff.lib``  FF, 0.77 V, 0 C     func   typical (est.)  FF (est.)   454.2 (est.)      r14 final
none                 all                 shift
===================  ==================  =====  ==============  ==========  ================  ==========

The SRAMs have a typical view only, which stands in at all three corners with
a derate of 10% on their cell delays (5% on every other cell and net). The
derates are inside the input setup and hold figures and the minimum period,
but not inside the clock-to-output arcs or the insertion. A cell derate
applied by the chip therefore falls once on the output arcs, and the input
checks must not be derated again. Exceptions that end inside the tile (the
crossings of the register port) are left out of the models. ``scan_en`` and
``scan_mode`` have a capacitance and no arc.

The models were timed under the port budgets below, which count from the mean
clock arrival at the tile's registers. Every output carries 4 fF of load, and
sign-off also drives every input from ``BUFx2_ASAP7_75t_R``.

=================================  =======  ==========  ==========
Ports                              Clock    Max (ps)    Min (ps)
=================================  =======  ==========  ==========
``ld_*`` in and out                clk      310         0
``sync_start``                     clk      340         0
``trace_*`` out                    clk      270         0
``scan_in``, ``scan_out`` 0 to 15  clk      200         0
``reg_*`` in and out               hclk     4,000       0
``scan_in``, ``scan_out`` 16       hclk     200         0
=================================  =======  ==========  ==========

The models were compared with the flat netlist and its SPEF on the port
paths under these budgets (``make model-check``). On the final layout they
give the same slack as the flat netlist on every input group, and up to
14.4 ps less at SS and 14.0 ps less at FF on the outputs, so they err on the
safe side. The flat hold slacks of the inputs at FF are listed below. A chip
path into these ports faster than the 0 ps minimum input delay takes its
margin from them.

================  ===============  ==========
Ports             Hold at FF (ps)  Run
================  ===============  ==========
``ld_*`` in       +25.5            r14 final
``sync_start``    +36.2            r14 final
``reg_*`` in      +19.7            r14 final
================  ===============  ==========

The tile's own paths to and from the PHY pins must fit in the 240 ps that
the PHY's 440 ps arcs leave of the 680 ps period. Their worst slacks and the
use of that share, timed against 440 ps arcs at both corners by the PHY
report (``make phy-report``), are listed below (ps).

=====================================  ===============  ===============  ==========
Figure                                 SS               FF               Run
=====================================  ===============  ===============  ==========
Transmit setup slack                   +66.1 (est.)     +146.0 (est.)    r14 final
Transmit use of the 240 ps share       173.9 (est.)     94.0 (est.)      r14 final
Transmit hold slack                    +70.3 (est.)     +18.8 (est.)     r14 final
Receive setup slack                    +103.1 (est.)    +134.8 (est.)    r14 final
Receive use of the 240 ps share        136.9 (est.)     105.2 (est.)     r14 final
Receive hold slack                     +379.9 (est.)    +48.3 (est.)     r14 final
=====================================  ===============  ===============  ==========

The worst slack of the final layout in each mode and corner, from the whole
sign-off run, is given below (ps).

=======  =======  ================  ================  =====
Mode     Corner   Setup             Hold              Run
=======  =======  ================  ================  =====
func     SS       +31.9             +35.1             r14
func     TT       +129.8            +23.2             r14
func     FF       +182.1            +12.5             r14
shift    SS       +149.6            +35.1             r14
shift    TT       +317.3            +23.2             r14
shift    FF       +413.5            +12.5             r14
=======  =======  ================  ================  =====

6 Scan chains
=============

Every flip-flop except the first stage of each synchronizer is a scan flop.
The chains are stitched by location after global placement, each within one
clock domain. Every clock gate takes ``scan_en`` as its test enable, and
``scan_mode`` bypasses the reset synchronizers, so that ``rst_n`` and
``hrst_n`` act directly in shift ("Dawn-LEU tile: ports, registers, timing",
section 2). The layout flow writes the order of each chain to
``build/pnr/scan_chains.txt``, which is not part of the hand-off set.

The chains are listed below. Their lengths were read from the chain order
of the final layout, and the scan shift simulation of run r06, step i,
shifted all 7,970 flops of that layout's chains.

=========  ======================================  ========  ===========================  ==========
Chains     Ports                                   Clock     Length                       Run
=========  ======================================  ========  ===========================  ==========
0 to 15    ``scan_in[15:0]``, ``scan_out[15:0]``   ``clk``   494 or 495 flops each        r14 final
16         ``scan_in[16]``, ``scan_out[16]``       ``hclk``  54 flops                     r14 final
All 17                                                       7,970 scan flops             r14 final
=========  ======================================  ========  ===========================  ==========

The shift mode constraints of ``constraints/leu_tile.shift.sdc`` are given
below. In function mode ``scan_en`` and ``scan_mode`` must be held at 0.

===============================  ====================================================
Setting                          Value
===============================  ====================================================
``clk`` and ``hclk`` period      10 ns each
``scan_en``, ``scan_mode``       1
Scan ports, chains 0 to 15       4,000 ps max, 0 ps min, against ``clk``
Scan ports, chain 16             4,000 ps max, 0 ps min, against ``hclk``
``rst_n``, ``hrst_n``            5,000 ps max (half the period), no hold check
Crossings of the register port   680 ps max, no hold check, as in function mode
Uncertainty                      20 ps setup, 8 ps hold
Driver and load                  ``BUFx2_ASAP7_75t_R``, 4 fF
===============================  ====================================================

7 Resets and start-up
=====================

Each reset passes through a synchronizer of its own clock. For ``rst_n``
first sampled low at edge ``a`` of ``clk``, the port handshakes are low after
edge ``a + 2`` and the control registers are reset at edge ``a + 3``. On
release at edge ``b``, ``ld_ready`` is high after edge ``b + 2`` and
``sync_start`` and received words are taken from edge ``b + 3``. ``hrst_n``
acts the same way on ``hclk``. Either reset may be applied alone at any time after start-up, and
transfers may begin in the first cycle after it ends ("Dawn-LEU tile: ports,
registers, timing", section 11).

The requirements on the resets are listed below.

==========================  ========================================================
Requirement                 Value
==========================  ========================================================
Clocks                      ``clk`` and ``hclk`` running throughout every reset
``rst_n`` minimum length    4 ``clk`` cycles (2.72 ns)
``hrst_n`` minimum length   4 ``hclk`` cycles (40 ns)
Power-up                    Both resets asserted. ``rst_n`` stays asserted until
                            ``hrst_n`` has been asserted for at least 5 ``hclk``
                            cycles (50 ns).
Release                     Asynchronous to both clocks, in either order, once the
                            power-up condition is met
==========================  ========================================================

The host side must be cleared first at power-up, because the main domain
cannot tell a request left in the host side's registers from one that has
waited through a main reset. After reset the sequencer is stopped, ``STEPS``
reads 255 and both link parities are clear. A reset of one tile of a linked
pair alone calls for the procedure of section 8.

8 Linking two tiles
===================

Two tiles on neighbouring chips are joined PHY to PHY, and each tile's
transmit words fill the partner's import bank. The chip must keep the link
within the rules below, which are given in "Dawn-LEU tile: ports, registers,
timing" in the section named.

========================  ======================================================  ==================================
Rule                      Limit                                                   Section
========================  ======================================================  ==================================
Step count                Both tiles run the same ``N`` (``STEPS``)               6.4 Link timing limits
Link delay ``D``          1 to 8 ``clk`` cycles, from the edge at which the       6.4 Link timing limits
                          partner's PHY samples a word to the edge after which
                          the local PHY drives it
Start skew                Step 0 of the two tiles at most 2 cycles apart, either  6.4 Link timing limits
                          way, which bounds the skew of ``sync_start``
First safe read           Step ``last + 20 - N`` of the next design cycle, from   6.4 Link timing limits
                          step 19 on at ``N`` = 256
Import window error       STATUS bit 9, sticky, set while running with            6.4 Link timing limits,
                          ``N`` >= 24 when a word arrives with                    9.2 Registers
                          ``age - last`` >= 22, cleared by writing 1
Stop before arm           Both tiles stopped before either is armed               7.2 Start, sync and stop
Common stop               A stop written to both running tiles is taken at the    7.2 Start, sync and stop
                          next aligned ``sync_start``, so both stop at one
                          boundary
Reset of one tile         The host stops both tiles and clears both links         7.2 Start, sync and stop
                          (CONTROL bit 2) before the next start
========================  ======================================================  ==================================

A set import window error bit means that a received word was written after
the first step allowed to read it, so that step may have read the old word.
It points to a link delay or start skew beyond the limits above.

9 Orientation
=============

The tile is to be placed in R0 only, and its abstract declares no symmetry.
Each other orientation fails on at least one of the facts below.

=========================  ==================================================================
Orientation                Reason it is not used
=========================  ==================================================================
R90, R270, MXR90, MYR90    The M9 straps would run horizontally and the M8 pairs vertically,
                           against the directions of those layers in the chip grid. The top
                           M5 pins would lie on a side edge, where the M5 tracks run along
                           the edge instead of into it.
MY                         Each M9 pair would read VDD, VSS from the left, so the straps
                           could not land on the grid that serves tiles in R0. The tile is a
                           whole number of M5 pitches wide (7,668 x 0.048 um), so the top
                           pins would fall 0.024 um off the M5 tracks. The PHY and its
                           bumps would be mirrored, and the PHY is used in R0 only.
MX                         The PHY and the link would move to the top edge and the top
                           interface to the bottom. The height (298.350 um) is not a whole
                           number of M4 pitches, so the side pins would fall 0.006 um off the
                           M4 tracks at a y on the 0.048 um grid. The PHY and its bumps
                           would be mirrored, and the SRAMs would stand in MX and R180,
                           outside the R0 and MY rule for macros.
R180                       Both of the above
=========================  ==================================================================

The macro rule ("Dawn-LEU tile: implementation plan", section 4.2) allows R0
and MY only, and the PHY uses R0 alone. Only R0 keeps every macro within that
rule on the chip, the M9 pairs in the order of section 3 and every pin on its
track.
A chip that needs a tile with the PHY on another edge needs another layout of
the tile.

10 Estimates
============

The memories are ASAP7 platform macros with abstracts and a typical-only
Liberty view (218 ps clock to output, 50 ps setup and hold). The PHY is a
black box whose views were written from its hand-off figures, which fix only
the 440 ps setup and clock-to-output at SS ("Dawn-LEU tile and link PHY views
and models", section 3.2). Neither has a layout, so both stand as empty cells
in the tile's GDS, and the chip must merge their own layouts. The figures
that rest on these views are listed below and are estimates.

==============================================  ============================================================
Figure                                          Rests on
==============================================  ============================================================
Slack of every path that starts or ends at an   Typical SRAM view at all three corners, with a 10% derate
SRAM, and the minimum period of each model
Hold slack at SRAM inputs, mainly at FF         Typical SRAM view (50 ps hold) at FF
Static drop at the banks and at the PHY pins    Fixed macro powers (1.575, 1.26, 0.945 and 28.35 mW) drawn
                                                at the middle of the abstracts' supply pins
Power on the workload                           The same fixed macro powers, with no internal power for
                                                the PHY
TT and FF arcs of the PHY, the PHY share at     PHY delays scaled from SS by 0.68 and 0.49, a transmit hold
those corners and hold at the PHY               of 20 ps and a receive minimum of 80 ps at FF, all chosen
DRC and LVS next to the macros                  Abstracts only, with no macro layout merged
Bump positions of the PHY                       Not in any view (section 2)
==============================================  ============================================================

Electromigration on the PHY's supply stripes was not checked.

11 Release 1.2
==============

Release 1.2 is release 1.1 with one functional change made as an ECO on its
routed database. STEPS bit 8 stops the run on a sync or import window error,
and IDENT reads version 2 ("Dawn-LEU tile: ports, registers, timing",
sections 7.3, 9.2 and 10). Software that reads IDENT can tell the releases
apart, and a write of bit 8 to a release 1.1 tile is ignored. The error stop
is local to the tile, so the host must stop the partner tile and clear both
links before the next start, as after a reset of one tile alone.

The ECO keeps the outline, the pins and their order, the placement of every
cell of release 1.1 and its clock tree, as sign-off's frozen check holds them
(record r16). It adds 204 cells and two scan flops, which join chains 1 and 2
(496 flops each, 7,972 in all), and removes 45 gates. The hand-off views of
the ECO database are in ``views/eco1/``. The LEF has the size, pins and pin
shapes of release 1.1, and differs from it only in the obstruction shapes
(2,417 of about 75,800 rectangles), which follow the ECO's cells and rerouted
wires.

The timing models change as listed below (ps), read as in "Dawn-LEU tile and
link PHY views and models", section 6.3. Every other arc of the models
changed by at most 3.7 ps, and the clock insertion by at most 0.2 ps.

=====================================  =====  ======  ======  ======
Arc                                    Clock  SS      TT      FF
=====================================  =====  ======  ======  ======
``clk`` minimum period, release 1.1    clk    648.1   506.3   454.2
``clk`` minimum period, release 1.2    clk    670.5   506.2   454.2
``ld_ready`` clock to output, 1.1      clk    539.3   396.8   317.1
``ld_ready`` clock to output, 1.2      clk    548.6   403.4   322.2
``reg_rdata[7]`` clock to output, 1.1  hclk   484.2   324.4   235.9
``reg_rdata[7]`` clock to output, 1.2  hclk   495.6   332.0   241.4
``rst_n`` setup, 1.1                   clk    -129.1  -103.7  -89.5
``rst_n`` setup, 1.2                   clk    -125.8  -101.6  -87.8
=====================================  =====  ======  ======  ======

The minimum period at SS follows the ECO's new logic, whose path into the
added error event register is now the tile's worst ``clk`` path. ``ld_ready`` and the ``reg_`` outputs are
slower because the nets that drive them were rerouted when the ECO joined
them, and every ``reg_rdata`` bit moved by up to the figure above. The
chip's budgets for these ports are still met inside the tile, with 79.8 ps
left at ``ld_ready`` at SS (record r16).

12 Release 1.3, the 1600 MHz grade
==================================

Release 1.3 adds a speed grade of the tile with ``clk`` at 625 ps (1.6 GHz)
at SS. It has the function of release 1.2 (IDENT version 2), and the
outline, pins, pin shapes and PHY place of release 1.1, so it drops into
the same place in the chip. Its layout is its own, built from release 1.2's
RTL by the flow's scripts with the grade's constraints
(``constraints/leu_tile_1600.func.sdc``) and settings
(``grade_1600/settings.tcl``). Its hand-off views are in
``views/grade_1600/``, and ``make grade-views`` builds the whole set in
``build/grade_1600/views/``.

12.1 Clocks and link
--------------------

The grade's clock conditions are listed below. ``hclk``, scan shift and the
register port are as for release 1.1.

=============================  ==============================================
Item                           Value
=============================  ==============================================
``clk`` period                 625 ps at SS, 20 ps setup and 8 ps hold
                               uncertainty
``rst_n`` minimum length       4 ``clk`` cycles (2.5 ns)
Link delay ``D``               1 to 8 cycles, at most 5.0 ns
Start skew of linked tiles     at most 2 cycles (1.25 ns)
Crossings of the register      625 ps max, no hold check
port
=============================  ==============================================

The link limits of "Dawn-LEU tile: ports, registers, timing", section 6.4,
count cycles. A link built for 680 ps may take up to 5.44 ns, which is 9
cycles at 625 ps, and its words then arrive after their first safe read and,
while running with ``N`` >= 24, set the import window error. A chip that runs
the grade must keep the link within 5.0 ns and the start skew within 1.25 ns.

12.2 Timing models
------------------

The minimum period of the grade's models is listed below (ps) against
those of releases 1.1 and 1.2, read as in "Dawn-LEU tile and link PHY views
and models", section 6.3.

==========================  ======  ======  ======
Model                       SS      TT      FF
==========================  ======  ======  ======
Release 1.1                 648.1   506.3   454.2
Release 1.2                 670.5   506.2   454.2
1600 MHz grade              604.9   476.2   437.4
==========================  ======  ======  ======

The slack of each port group at the grade's budgets (285, 312.5 and 249 ps
outside, 4 ns on ``reg_``) is listed below (ps), from the models and from
the flat netlist with SPEF (``make grade-model-check``), setup at SS and
hold at FF.

==================  ===========  ===========  ==========  ==========
Port group          Setup flat   Setup model  Hold flat   Hold model
==================  ===========  ===========  ==========  ==========
``ld_`` inputs      25.6         25.6         34.3        34.3
``ld_ready``        64.0         51.7         58.3        54.9
``sync_start``      67.0         67.0         37.1        37.1
``trace_`` outputs  77.0         70.5         26.0        18.6
``reg_`` inputs     5,768.8      5,768.8      18.5        18.5
``reg_`` outputs    5,493.1      5,477.4      56.9        55.1
==================  ===========  ===========  ==========  ==========

Every port group keeps positive slack inside the tile at the grade's
budgets. The models err on the safe side by up to 15.7 ps, as those of
release 1.1 do.

12.3 LEF
--------

The grade's LEF has the size, the 197 pins and the pin shapes of release
1.1's LEF (``tests/compare_lef.py``). Its obstruction shapes on M1, M8 and
M9 are those of release 1.1, since the rails and the grid are unchanged.
Those on M2 to M7 and on the threshold layers follow the grade's own cells
and wires, and share only about 2% of their shapes with release 1.1's.

12.4 Power and drop
-------------------

The grade's power and drop at SS are listed below with release 1.1's, from
the sign-off runs of record r19. The macro currents are the specification's
scaled by 680 / 625 (plan section 13.7).

=================================  ==============  ==============
Figure                             Release 1.1     1600 MHz grade
=================================  ==============  ==============
Power on the workload              275.7 mW        300.8 mW
Worst drop, VDD (at the PHY)       10.8 mV, 1.71%  11.7 mV, 1.86%
Worst drop, VSS (at bank 1)        10.4 mV, 1.65%  11.3 mV, 1.79%
Drop at the PHY's VDD pins         10.78 mV        11.73 mV
Drop at the PHY's VSS pins         3.54 mV         3.85 mV
=================================  ==============  ==============

The power is an estimate, since the macros draw only what the
specification states for them (283.9 mW of the grade's 300.8 mW). The
grade's grid is release 1.1's, so the chip's supply bumps and the share of
the drop left to the level above are as in section 3, with 0.14% of the
tile's 2% left on VDD.

