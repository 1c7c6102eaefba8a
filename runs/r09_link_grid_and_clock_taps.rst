.. ==========================================================================
.. r09_link_grid_and_clock_taps.rst : link band grid, SRAM clock taps
.. ==========================================================================

=================================================
Run r09: link band macro grid and SRAM clock taps
=================================================

1 Runs
======

Run r08 left two misses on the layout of record r06: the static drop on VSS
at bank 0 (2.04%) and the SRAM clock lead, outside 50 to 100 ps at SS at 18
of 43 SRAM clock pins. Both were worked on the same RTL (commit ``87ce482``)
and floorplan. Each grid change was judged on the floorplan database with a
scratch drop analysis that gave only the macros sign-off's powers, and the
result with ``signoff run --only ir`` on the routed database in a folder of
its own. Each clock change was judged with ``make clocks`` on the routed
database. The flow gives the same database for the same scripts, so each
figure below belongs to the scripts of the step named.

2 Static drop
=============

2.1 Cause
---------

Sign-off draws each macro's power, its Liberty power on the workload plus
the macro power of the limits, at the middle of each of its M4 supply pins.
A register file bank then draws 9.3 mW (14.8 mA), not the 2 mA of the
specification's analysis figure, so every one of its 44 VSS pins carries
0.34 mA. The current file of run r08 shows the path of one pin of bank 0::

    M4,159.9330,18.3360,M4,163.4260,18.3360,3.365e-04
    M4,159.9330,18.3360,M5,159.9330,18.3360,3.365e-04
    M5,159.9330,18.3360,M6,159.9330,18.3360,3.365e-04

The pin runs 3.49 um along a 96 nm M4 shape (17.7 ohm) to the one M9 strap
of its net over the bank, and the stack there has a single V5 cut (11.8
ohm), because the kit's only multi-cut M5 to M6 rule needs an M6 shape
0.288 um wide. Of the 12.8 mV, 6.0 mV fell on the M4 and 6.9 mV in the
stack.

2.2 Fix
-------

The link band memories get a grid of their own (plan section 9). M5 straps
over the middle of each macro cross every M4 supply pin where sign-off draws
the current, M6 straps 0.288 um wide join the M5 straps with multi-cut V5
vias, and each M6 strap has a stack to every M9 strap of its net over the
macro. A macro that an M9 strap of each net does not cross by at least
0.5 um keeps the direct stacks of the lane SRAMs, and the grid generator
adds a strap over it.

Two variants failed first. M5 and M6 straps on every link band memory left
banks 1 and 2, which stand back to back 0.064 um apart, each without an M9
strap of one net over its body: the generator joins the M6 straps only to
M9 over the macro itself, and the rows around it hold the halo to 1.08 um,
so both banks were cut off on one net (230 to 290 mV in the scratch
analysis). Extra M9 straps over the two banks, added to the core or mesh
grid for one net, were not drawn by the generator. Banks 1 and 2 therefore
keep the direct stacks.

2.3 Result
----------

``signoff run --only ir`` on the routed database of the new grid (before the
clock tap changes of section 3, which leave the grid as it is) gave the
lines below. The run failed only because the pending row of the drop no
longer held a miss::

    drop/VDD pass 1.7113 % (at most 2), 10.8 mV at u_phy (81.288, 46.16)
    drop/VSS pass 1.6525 % (at most 2), 10.4 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)

The drop before and after is given per place in the following table
(sign-off figures, at SS).

==========================  =================  =================
Place                       Run r08            Run r09
==========================  =================  =================
Bank 0, VSS                 12.84 mV (2.04%)   4.07 mV (0.65%)
Bank 3, VDD                 12.45 mV (1.98%)   under 8.7 mV
Bank 1, VSS                 under 12.8 mV      10.41 mV (1.65%)
Bank 2, VDD                 under 12.5 mV      8.68 mV (1.38%)
PHY pins, VDD               10.78 mV (1.71%)   10.78 mV (1.71%)
PHY pins, VSS               3.54 mV (0.56%)    3.54 mV (0.56%)
Lane SRAMs, worst           not read           3.41 mV (0.54%)
Worst, VDD                  1.98%              1.71% (PHY)
Worst, VSS                  2.04%              1.65% (bank 1)
==========================  =================  =================

The PHY's VDD pins are now the worst place on VDD. 7.8 mV of their 10.8 mV
falls on the 0.77 um of the PHY's own M8 pin between its middle and the
edge of the VDD strap, because the PHY's middle lies 0.215 um off the centre
of its M9 pair (plan section 4.4). That was not changed.

3 SRAM clock lead
=================

3.1 Cause
---------

The clock tree stage hangs each SRAM clock pin on the register tree through
a tap buffer, on the tree net whose estimated arrival gives the planned lead
of 75 ps. Two things moved the leads after that. The tree stage took one
target for the whole macro, while the clock report leads each register file
clock pin against the registers of its own port, so the read clocks of the
banks missed by up to 40 ps. More, the estimate underrates the wire from a
far tree net to the tap: fitted on the routed database, a tap costs 65 ps
plus 0.2 to 0.3 ps per um of distance to its tree net, about twice the
estimate. With the tap 129 um from its net, the lane 7 SRAMs lagged their
registers by 15 ps.

3.2 Attempts
------------

Three changes were made in turn, each on the routed database of the one
before. Their results at SS are listed below.

==========================================  ==========  ==============  ==========
Scripts                                     Pins out    Lead (ps)       Reg. skew
==========================================  ==========  ==============  ==========
Run r06 (record r06, step i)                18 of 43    -58.2 to 115.2  50.6 ps
New grid, taps as before                    19 of 43    0.7 to 112.8    57.9 ps
1: per-pin targets, one ECO move pass       14 of 43    -15.4 to 112.2  not read
2: delay fitted on distance, 2 passes       10 of 43    36.6 to 113.3   not read
2: the same, 4 passes                       3 of 43     38.1 to 44.9    not read
2: 6 passes, 4 taps a net                   10 of 43    33.8 to 87.2    not read
2: 6 passes, window of 40 ps                7 of 43     15.9 to 104.8   87.5 ps
3: 4 move passes, then 2 size passes        0 of 43     60.4 to 87.7    39.9 ps
==========================================  ==========  ==============  ==========

1. The tree stage takes each clock pin's target from the registers of the
   inputs checked against that pin, as the clock report does, and the ECO
   stage moves each tap whose routed lead is more than 20 ps from 75 ps to
   the tree net that brings it nearest. With the tree stage's radius and
   delay estimate, most taps found no better net.
2. Each ECO pass fits the taps' delay against the distance to their tree
   net from the extracted arrivals, moves the taps out of the window within
   250 um, routes the moved nets and extracts again. Four passes left three
   pins 5 to 12 ps short. More passes, or more taps on one net, loaded the
   mid-level nets of the tree and moved the registers' own arrivals, which
   spread the register skew to 87.5 ps.
3. After four move passes, taps still out of the window are sized one step
   a pass (BUFx2 to BUFx16f), which moves their own delay without loading
   the tree.

3.3 Result
----------

Attempt 3 met the lead at every SRAM clock pin of that layout. Its clock
report (``make clocks``) gave the figures below.

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
SRAM clock lead min                    60.4 ps     20.5 ps
SRAM clock lead mean                   73.7 ps     38.4 ps
SRAM clock lead max                    87.7 ps     54.3 ps
clk register skew                      39.9 ps     32.6 ps
PHY pin minus registers                -2.9 ps     -0.8 ps
SRAM input hold slack                  105.6 ps    28.7 ps
SRAM read setup slack                  89.5 ps     218.9 ps
SRAM write setup slack                 12.4 ps     275.6 ps
Hold buffers, all                      3,522
Hold buffers on SRAM inputs            228
=====================================  ==========  ==========

Before, on the new grid with the taps as they were, 121 hold buffers served
SRAM inputs (1,686 in record r04, 287 after attempt 1). The read and write
setup slacks were not reported before attempt 1, which gave 43.0 and 44.5 ps
at SS.

4 Port hold
===========

Run r08 read +1.8 ps of hold at FF on ``ld_data`` against the 10 ps hold
margin of the flow. On the layout of section 3.3 the flat timing of
``make model-check`` read +16.3 ps at FF on the ``ld_`` inputs and +17.4 ps
on the ``reg_`` inputs, and a flow session with the fast corner alone read
+26.5 ps from ``ld_data``. On the final layout the flat timing reads
+33.7 ps on the ``ld_`` inputs and +16.5 ps on the ``reg_`` inputs.
The hold repair margin therefore reaches the port paths, and no change was
made for them. A session with both corners loaded takes the mean register
arrival at FF 9 ps earlier than the fast corner alone, so the repair sees
the input paths with that much less slack. The figure of sign-off stands in
the record of the whole run that follows.

5 Stacks of the link band grid
==============================

The stacks from the M6 straps to M9 were first generated four bars of V6
wide at a cut pitch of 0.322 um. That leaves 34 nm between V6 bars, where
the deck asks for 45 nm (V6.S.1-2-3), and makes M7 pads 1.25 um wide, past
the 640 nm maximum of M7 (M7.W.2). Those stacks now keep one column of bars
at a pitch of 0.34 by 0.08 um, which gives 52 and 48 nm between cuts and
M7 pads of 0.288 um, an odd multiple of the M7 width. Banks 0, 3 and 4 read
about 2.5 mV more in the scratch analysis with the narrower stacks, below
the banks with direct stacks.

The layout changed with the stacks, and the clock taps with it. On that
layout (scripts of commit ``a00d5e4``) the same ECO, with five size passes,
left 16 of 43 SRAM clock pins outside the window (19.5 to 104.1 ps at SS),
and a trial that gave the tree stage the fitted delay of a routed tap left
the leads at the tree stage at -49.9 to 120.9 ps and was not kept. After
the via change of section 6 (scripts of commit ``92934af``), the final
layout leaves one pin outside, as listed below (``make clocks``).

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
SRAM clock lead min                    37.0 ps     5.1 ps
SRAM clock lead mean                   73.9 ps     38.1 ps
SRAM clock lead max                    96.0 ps     50.2 ps
clk register skew                      49.2 ps     36.6 ps
PHY pin minus registers                -14.6 ps    -4.8 ps
SRAM input hold slack                  90.7 ps     26.9 ps
SRAM read setup slack                  75.0 ps     226.0 ps
SRAM write setup slack                 17.8 ps     278.5 ps
Hold buffers, all                      2,449
Hold buffers on SRAM inputs            62
=====================================  ==========  ==========

The pin outside is the clock pin of lane 0's select SRAM, at 37.0 ps. The
register tree has no net early enough within reach of it, and moving more
taps onto its mid-level nets spreads the register skew (attempt 2). The
result of the ECO rests on the layout, from all 43 pins met to 16 out on
three layouts of one set of scripts, so the miss stands in
``signoff/pending`` with the final figure. The lead still serves its
purpose at FF: hold at the SRAM inputs is met by 26.9 ps with 62 hold
buffers on them, and the SRAM read paths keep 75.0 ps of setup at SS.

6 Vias of the link band grid
============================

Before the whole run, the kit's DRC deck was run flat (as sign-off runs it)
on a clip of the link band (x = 130 to 240 um, y = 0 to 52 um) of the
final GDS, with only M4 to M9 and their vias kept, and on a clip of a lane
pod with direct stacks only, for comparison. The link band showed three
classes that the lane pod and the whole run r08 did not::

    2156  M4.W.3      M4 vertical width an even multiple of its minimum width
      21  V4.W.1      V4 narrower than 24 nm
       9  V5.M5.EN.1  V5 enclosed by less than 11 nm of M5

An M5 strap 0.216 um wide takes the kit's bar via to M4, whose M4 pad is
96 nm tall (four times the M4 width), and the V5 bars left 9 nm of M5 beside
the outer ones. The M5 straps are now 0.408 um wide, which makes the M4 to
M5 vias the four-cut stack vias of the lane SRAMs, and the V5 bars stand
0.12 um apart, which leaves 12 nm. The same clip of a floorplan built with
these settings showed only classes that run r08 had (V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2, M8.W.2). The markers along the clip
edges (M4.W.1, M7.W.5) are cuts of the clip and were left out.

7 Not checked
=============

The drop of the final layout was not analysed again before the whole
sign-off run, which is recorded on its own.
