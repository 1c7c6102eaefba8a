.. ==========================================================================
.. plan.rst : floorplan, clocking and budgets of leu_tile
.. ==========================================================================

=====================================
Dawn-LEU tile: implementation plan
=====================================

1 Design
========

``leu_tile`` is one logic evaluation tile of a gate-level simulation
accelerator. A compiled user netlist is held as sum-of-products programs in
SRAM. Each cycle the tile issues one step, reads five 64-bit words of net
values, routes any of the 320 bits read to 128 operand slots, evaluates one
sum of products in each of 16 lanes, and writes the 16 results back by bit.
The results of every four steps leave through the link PHY (``link_phy``,
instance ``u_phy``) to the partner tile on the next chip, and the words
received from that tile are written into an import bank.

The tile is one flat level on ASAP7. It is timed at the SS corner (0.63 V,
100 C) with a 680 ps clock (1.47 GHz), and hold is also checked at FF. It
holds about 80,000 cells, 38 SRAMs and the PHY. What is seen at the ports and
registers is specified in "Dawn-LEU tile: ports, registers, timing", which
this plan does not repeat. The limits are those of the specification in
``signoff/leu_tile.limits.toml``.

The SRAMs have typical-only Liberty views (218 ps clock to output, 50 ps
setup and hold). They are derated by 10% in timing, so 240 ps is used below.
Every figure that rests on these views is marked (est.) and stays an
estimate.

2 Units and size
================

2.1 Units
---------

Each unit is one module, joined by the top ``leu_tile``. SRAMs, clock gates
and synchronizers are reached only through the wrappers ``leu_sram_256x128``,
``leu_sram_256x64``, ``leu_regfile_128x64``, ``leu_clock_gate``, ``leu_sync``
and ``leu_reset_sync``. The units and their estimated cell counts at
``LANES`` = 16 are listed below.

=====================  ==================================================  ========
Unit                   Function                                            Cells
=====================  ==================================================  ========
``leu_crossbar``       Bank bus, relay registers, 128 slot multiplexers      58,000
``leu_lane`` (all 16)  Lane SRAMs, literal masking, AND-OR, result            4,000
``leu_net_memory``     Four local banks, import bank, write-back merge        5,000
``leu_sequencer``      Step counter, sequencer SRAM, run control              1,500
``leu_program_load``   Load stream decoder, SRAM write sequencing             2,000
``leu_link_adapter``   Transmit packing, receive capture, window check        1,000
``leu_register_port``  Host handshake and clock crossing                      1,500
``leu_trace``          Trace output registers                                   100
Total                                                                        73,100
=====================  ==================================================  ========

The unit estimates add up to 73,100 cells, which is 6,900 short of the tile
estimate of about 80,000. The measured counts are well below both. The first
synthesis gave 49,725 cells, and the frozen RTL synthesizes to 46,886
standard cells at ``LANES`` = 16 (crossbar 25,233, lanes 10,108, net memory
8,103, load 1,120, sequencer 796, the rest under 800 each), beside the 38
SRAMs and the PHY. The tile is therefore about 47,000 cells, not the 80,000
of the hand-off sheet's estimate. ``LANES`` stays at 16, the most that the
64-bit transmit word, the 16-bit trace and the 38 SRAMs allow, because fewer
lanes only move the count further from 80,000 (run record r01). Scan, the
clock trees and the repairs bring the routed tile to about 60,000 cells
without fill and taps.

2.2 Lane count
--------------

``LANES`` is the sizing parameter. A 64-bit transmit word carries the results
of four steps, so ``LANES`` is at most 64 / 4 = 16, and the accepted range is
10 to 16. ``LANES`` is set after the first synthesis to the value in that
range that brings the cell count nearest 80,000. It goes below 10 only if
synthesis gives more than about 110,000 cells, which is the most that
sign-off fits in one level on the build machine. The cell ceiling of 160,000
in the limits covers the spread of synthesis settings and is not a sizing
target.

The crossbar holds 8 slots a lane, so the crossbar and lanes scale with
``LANES`` (62,000 / 16 = 3,875 cells a lane) and the other units do not
(11,100 cells). The estimate is about 11,100 + 3,875 x ``LANES``, which is
73,100 at 16 and 49,850 at 10, so ``LANES`` stays at 16. The floorplan of
section 4 is derived again for any other value.

The word widths were checked against the SRAMs. The step word uses 5 x 7 +
4 x 7 + 1 = 64 bits of 64. The select word uses 8 x 9 + 8 + 2 + 6 + 1 = 89
bits of 128. The term word uses 8 x 16 = 128 bits of 128.

3 Step pipeline
===============

3.1 Edges
---------

Step ``s`` is counted from the edge ``I(s)`` at which the step counter takes
the value ``s``. The registers of one step are loaded at the edges below.

======  ===========  ========================================================
Edge    Stage        Action
======  ===========  ========================================================
I+0     issue        Step counter holds ``s`` and addresses the sequencer SRAM
I+1     sequence     Sequencer SRAM reads the step word
I+2     step         Step word registered, five bank read addresses driven
I+3     bank read    Five banks read 320 bits, select SRAMs read word ``s``
I+4     relay        Bank bits registered for each pair of lanes, selects
                     registered at each lane as one-hot bank and bit picks
I+5     operand      Slot multiplexers registered, term SRAMs read word ``s``
I+6     evaluate     Literal masking, ANDs and OR registered as the result,
                     destinations registered beside the banks
I+7     write reg    Lanes overruled by a higher lane on the same bit
                     dropped, results and one-hot destinations registered
                     beside the banks, trace register loaded
I+8     write        Results merged by bit into the local banks, transmit
                     register loaded for the last step of a word
======  ===========  ========================================================

3.2 Result loop
---------------

The results of step ``s`` are written at edge ``I(s) + 8``. Step ``s + d``
reads the banks at edge ``I(s) + d + 3``, and a read at the same edge as the
write returns the old word. The result is therefore seen when
``d + 3 > 8``, that is from step ``s + 6`` on. The architecture promises the
compiler visibility at ``s + 8``, where the read is at edge ``I(s) + 11`` and
the write could be as late as ``I(s) + 10``. The loop from bank read to write
uses 8 - 3 = 5 of those 10 - 3 = 7 cycles. The two cycles left are kept in
reserve for a second relay stage, if placement calls for one.

3.3 Link latency
----------------

A transmit word is loaded at edge ``I(last) + 8``, where ``last`` is its
highest step, and the partner's PHY samples it at ``I(last) + 9``. A received
word driven after edge ``X`` is captured at ``X + 1``, registered with its
import address at ``X + 2`` and written into the import bank at ``X + 3``.
This is 3 of the 4 cycles that the architecture allows, and the word is read
by bank reads from ``X + 4`` on.

The import bank holds two halves of 64 words. At most ``W`` = ceil(256 / 4) =
64 words arrive in one design cycle, so the receive index needs 6 bits and
the two halves fill the 128 words of the bank exactly.

3.4 Import window
-----------------

The first step that may read a word follows from the link limits of
"Dawn-LEU tile: ports, registers, timing", section 6.4 (link delay ``D`` of 1
to 8 cycles, start skew of at most 2 cycles). With ``Ip`` the partner's issue
edges, its word is sampled at ``Ip(last) + 9``, driven locally after
``X = Ip(last) + 9 + D`` and readable from edge ``X + 4 = Ip(last) + 13 + D``.
A local step ``t`` reads at edge ``I(t) + 3``, so it needs ``I(t) >= Ip(last) + 10 + D``. With ``D = 8``
and the partner 2 cycles late (``Ip = I + 2``) this gives
``I(t) >= I(last) + 20``. The first safe step is therefore ``last + 20`` in
the word's own design cycle and ``last + 20 - N`` in the next one. At
``N = 256`` the highest ``last`` is 255, so every word of the previous design
cycle can be read from step 19 on.

The window check uses the step counter ``t`` held in the cycle before the
write edge ``X + 3``, so ``X = I(t) - 2``. The write is late when it is made
at or after the read edge of the first safe step, that is when
``X + 3 >= I(last + 20) + 3``. This gives ``t - last >= 22``, or
``age - last >= 22`` once ``N`` is added to ``t`` for a word of the previous
design cycle. That is the rule of section 6.4 of the specification.

4 Floorplan
===========

4.1 Lane pods and outline
-------------------------

The outline is set by the lane pods and the band stack. A lane forms a pod of
its two ``fakeram_256x128`` SRAMs facing each other across a 12 um channel.
The left SRAM is mirrored (MY) so that both pin edges face the channel, and
the lane's evaluation logic is placed in the channel. A pod is
2 x 16.72 + 12 = 45.44 um wide. Pods stand back to back, so a band of eight
pods is 8 x 45.44 = 363.5 um wide. In the layout each pod takes 842 sites
(45.468 um), and the term SRAM stands 0.432 um left of its nominal place,
which leaves 0.452 um between back-to-back SRAMs for the router's spacing
rules and a channel of 11.576 um. The bands start on the 2.16 um grid of the
SRAMs' M4 pins. The standard tap insertion skips rows
under 14 um long beside a macro, which includes every channel row, so the
floorplan script places the channel taps itself.

The bands are stacked as listed below, from the top edge down. Their heights
add up to 10 + 84 + 50 + 84 + 65 = 293 um.

===============  ===========  ==========================================================
Band             Height (um)  Contents
===============  ===========  ==========================================================
Top strip        10           Load, sync and trace port registers under their pins
Upper lanes      84           Lanes 0 to 7, channels open downward onto the spine
Spine            about 50     Relay registers, select registers and slot multiplexers
                              at each channel mouth, load unit, control registers,
                              host side of the register port at the left end
Lower lanes      84           Lanes 8 to 15, channels open upward onto the spine
Link band        about 65     PHY at the bottom edge (about x = 36 to 126 um) with its
                              halo and its registers just above, import bank beside
                              it, sequencer SRAM, local banks and merge at the centre
===============  ===========  ==========================================================

The core is about 368 x 295 um, which leaves 2.24 um on each side of the
centred pod row and 2 um in height for the row and placement grids. Its
aspect ratio is 368 / 295 = 1.25. The outline is fixed at RTL freeze.

4.2 Macros
----------

All 38 SRAMs are ASAP7 platform macros. The macros and their areas are
listed below, with the SRAM sizes taken from their LEF views and the PHY's
from its hand-off figures.

========================  =====================  =====  ==============  ===========
Macro                     Use                    Count  Size (um)       Area (um2)
========================  =====================  =====  ==============  ===========
``fakeram_256x128``       Term and select SRAMs  32     16.72 x 84.0    44,943.36
``fakeram_256x64``        Sequencer              1      16.72 x 42.0       702.24
``fakeregfile_128x64``    Banks 0 to 4           5      8.36 x 33.6      1,404.48
``link_phy``              Link PHY               1      90.0 x 45.0      4,050.00
Total                                            39                     51,100.08
========================  =====================  =====  ==============  ===========

Macros use R0 and MY only and lie on the manufacturing grid. The floorplan
script finds them by master and instance name and derives every position
from the outline. The SRAMs obstruct M1 to M4, so M5 to M7 are free above
them.

The four local banks stand in two facing pairs with an 8 um channel each,
and the pairs stand back to back one site (0.064 um) apart. At 0.01 um the
router left spacing faults on M1 to M3 between the pairs, and a channel of
12 um left 479 faults at the bank pins and supply straps.

4.3 Utilization
---------------

Utilization is counted as sign-off counts it, as the area of cells, taps and
macros over the core area, on the synthesized netlist. The core is
368 x 295 = 108,560 um2. With 51,100 um2 of macros and about 9,000 um2 of
cells, utilization is 60,100 / 108,560 = 55.4%, against the 56% starting
target. Each 1,000 um2 of cells moves it by 0.9 points, and 56% is reached at
0.56 x 108,560 - 51,100 = 9,694 um2 of cells. The core is not shrunk to meet
56%, because the pods would no longer fit.

After the macros and about 2,000 um2 of PHY halo, (90 + 20) x (45 + 10) -
4,050, about 55,460 um2 of core is left for 9,000 um2 of cells. The average
placement density is therefore about 16%. This is intended, since the
crossbar is bound by wires rather than cells.

4.4 PHY and bank bus
--------------------

The PHY keeps a 10 um hard placement halo with no cells. Its LEF obstructs
M1 to M7 over the whole outline, so only M8 and M9 cross it. Its transmit
and receive registers are placed in the row just above the halo, 10 to 20 um
from its pins.

The PHY stands at the place nearest x = 36 um, on the site and M5 track
grids, whose middle lies on an M9 supply pair (section 9). That is
x = 36.288 um, so the PHY spans 36.288 to 126.288 um. The import bank stands
against its halo and faces bank 0 across 14.6 um. At x = 47.952 um, the
pair nearest 40 um, only 2.9 um were left there, and the grid fed those rows
with straps 0.1 um wide and 60 nm apart, which the deck rejects (M9.S.5).

The destination and write registers, the write-back merge and the load
unit's link band copy are held in a region over the link band during global
placement, from 15 um left of the banks to 15 um right of the sequencer SRAM.
Left free, the placer put the merge in the spine, and the 512 bank write
wires then climbed the two centre channels of the lower band beside the bank
bus, which raised the global-route overflow from 121 to 2,137 tracks. The
region is removed once the cells are spread, because legalization treats it
as a fence for every other cell and placed the banks' clock taps 30 um from
their pins.

The bank bus rises from the banks at the centre of the link band over the
two centre pods of the lower band (lanes 11 and 12) on M5 and M7, and is
registered in the spine. Those pods are 2 x 45.44 = 90.88 um wide, which
gives 90.88 / 0.048 = 1,893 M5 tracks and 90.88 / 0.064 = 1,420 M7 tracks.
With the 320 bits split evenly, the bus takes 8.5% of the M5 tracks and 11.3%
of the M7 tracks there. Lane results and their destinations come back down
to the write registers beside the banks.

4.5 Pins
--------

The ports are placed by interface on the edges below, spread along each edge
near their logic. Widths are those of "Dawn-LEU tile: ports, registers,
timing", section 2.

==========  =============================================================  =====
Edge        Ports                                                          Pins
==========  =============================================================  =====
Top         ``clk``, ``rst_n``, ``ld_*``, ``sync_start``, ``trace_*``       86
Left        ``hclk``, ``hrst_n``, ``reg_*``                                 73
Right       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``           36
Bottom      none (the PHY lies at this edge)                                 0
==========  =============================================================  =====

The top edge holds 1 + 1 + 66 + 1 + 17 = 86 pins on 368 um (4.3 um apart on
average), and the left edge 2 + 71 = 73 pins on 295 um (4.0 um apart).

5 Timing
========

5.1 Port budgets
----------------

Port budgets count from the mean clock arrival at the registers. The budgets
and the port conditions are listed below.

======================  ==========  =========  ========================================
Ports                   Clock       Max (ps)   Note
======================  ==========  =========  ========================================
``ld_*`` in and out     ``clk``     310        Minimum 0 ps
``sync_start``          ``clk``     340        Minimum 0 ps
``trace_*`` out         ``clk``     270        Minimum 0 ps
``reg_*`` in and out    ``hclk``    4,000      Minimum 0 ps
Driving cell and load   all                    ``BUFx2_ASAP7_75t_R``, 4 fF
======================  ==========  =========  ========================================

The PHY lies inside the tile, so its 440 ps budgets are arcs of its own
Liberty views and not port budgets.

Chip integration times the tile from its Liberty views at these minimum
delays, so the port paths take the same hold margin as every other path.
The hold repair of the tree and ECO stages keeps 10 ps at every endpoint,
the registers behind the input ports included. The ports count from the
mean register arrival, which the fast corner alone gives a few ps later
than a session with both corners loaded, so the repair sees the port paths
with less slack than sign-off does. On the layout of release 1.1 the inputs
keep 25.5 ps (``ld_``) and 19.7 ps (``reg_``) of hold at FF in the flat
timing of ``make model-check`` (views README, section 6.5).

5.2 PHY share
-------------

The PHY takes 440 ps of each period for its transmit setup and its receive
clock to output. That leaves 680 - 440 = 240 ps for the tile's flop, wire,
skew to the PHY clock pin and uncertainty. With the scan flop figures of
section 5.3, transmit uses 120 flop + 10 wire + 30 skew + 20 uncertainty =
180 ps of it and leaves 60 ps. Receive uses 10 wire + 30 skew + 40 setup +
20 uncertainty = 100 ps and leaves 140 ps.

The share must be met at both corners. At FF the flop and wire are faster, so
setup gains margin. Hold at FF depends on the PHY's minimum arcs in its
Liberty views and on the skew, which is why its registers sit just outside
the halo and its clock pin is balanced to them (section 6).

5.3 Budget table
----------------

The estimated SS paths of "Dawn-LEU tile architecture", section 8, were
recomputed and are listed below. The plan column uses the architecture's
figures (50 ps flop, 20 ps setup, 20 ps uncertainty). The scan column uses
the scan flop read from the kit's SS RVT library (``SDFHx1``, about 120 ps
clock to output at 20 ps clock slew and 5.8 fF, about 40 ps setup), the 10%
derate on the bank's 50 ps setup (55 ps), and the 100 ps SRAM clock lead
against a path that ends at an SRAM (section 6).

==================================  ==========================================  =====  =====  =====
Path                                Plan composition (ps)                       Plan   Scan   Slack
==================================  ==========================================  =====  =====  =====
Bank read to relay (est.)           240 SRAM, 100 wire, 20 setup, 20 unc.       380    400    280
Relay to operand                    50 flop, 200 mux, 40 wire, 20, 20           330    420    260
Select SRAM to select reg (est.)    240, 80 fan-out, 20, 20                     360    380    300
Term SRAM to lane result (est.)     240, 130 logic, 20, 20                      410    430    250
Lane result to write reg            50 flop, 120 wire, 20, 20                   210    300    380
Write reg to bank write (est.)      50, 120 merge, 50 bank setup, 20            240    415    265
PHY transmit                        50 flop, 10 wire, 30 skew, 20, 440 PHY      550    620     60
PHY receive                         440 PHY, 10 wire, 30 skew, 20, 20           520    540    140
Program load input                  310 outside, 40 buffer and wire, 20, 20     390    410    270
Trace output                        50 flop, 40 wire and buffer, 20, 270        380    450    230
==================================  ==========================================  =====  =====  =====

Every plan total matches the architecture's. The slack is 680 ps less the
scan column. No credit is taken for the SRAM clock lead on paths that start
at an SRAM.

PHY transmit is the tightest path. The 5% late derate adds 5% of the flop and
wire delay (6.5 ps), and 22 ps more if it also reaches the PHY's 440 ps arc,
which leaves about 31 ps. The first placement must confirm the table within
about 5% of the period (34 ps), so the transmit registers must sit beside
the PHY pins. At most 28% of cells may be SLVT.

6 Clocks
========

One tree from ``clk`` reaches the registers, the clock gates, the 43 clock
pins of the 38 SRAMs and the PHY clock pin. A second small tree from ``hclk`` reaches
the host side of the register port, its synchronizers and the host reset
synchronizer. ``clk`` and ``hclk`` are asynchronous. Paths between them pass
only through ``leu_sync`` and the captured request fields of the register
port, and are bounded by a maximum delay in the constraints with the hold
check removed on those paths only.

The SRAM clock pins are placed 50 to 100 ps ahead of the registers that feed
them. With a lead of at least 50 ps, the hold check at an SRAM input (50 ps
hold (est.) and 8 ps uncertainty) needs only 8 ps of flop and wire delay, so
no delay chains are needed. Paths into an SRAM lose the lead (up to 100 ps,
section 5.3), and paths out of an SRAM gain at least 50 ps. The lead shrinks
at FF, where the design review put the hold margin at SRAM inputs at 2 to
18 ps (est.). It is therefore measured at both corners after the first clock
tree, together with the count of hold buffers on SRAM inputs.

The PHY's arcs count from its clock pin and already include its 60 ps
internal insertion delay. Its clock pin is therefore balanced to the
transmit and receive registers, with no offset for the internal delay, and
the 30 ps skew of section 5.2 is the allowance between them. The pin hangs
through one BUFx12f tap on a net of the branch that clocks the transmit
registers, aimed at 15 ps ahead of the registers' mean. On another branch
of the tree the two clock paths part near the root, the 5% derates act on
about 100 ps of tree on each side, and the reconvergence credit returns only
about 13 ps at FF. The FF hold check at a transmit pin (20 ps, 8 ps
uncertainty) was then short by up to 3 ps without buffers, so hold repair
put buffers in front of all 65 transmit pins, which took 82 ps of the
transmit share at SS (record r10). On the registers' own branch the credit
covers most of the derates. Pins whose FF hold slack still falls under the
10 ps repair margin get one hold buffer instead of two, and transmit keeps
about 60 ps of its share at SS (record r13).

6.1 SRAM clock branch
---------------------

The 43 SRAM clock pins (32 lane SRAMs, the sequencer SRAM and the read and
write clocks of five banks) hang on a branch of their own. It is taken off
the net of the tree's root buffer, so that its insertion is set by its own
buffers and not by whichever register net lies near a pin. The branch
serves three bands of pins, each a row of clock pins at one height: the
upper lanes, the lower lanes and the link band. A band gets a tree laid
along the row just above its macros, and a chain of buffers from the root
buffer to the band's tree.

The target insertion of a band is the mean arrival of the registers that
feed its pins less the 75 ps lead. The register tree gives a mean insertion
of about 354 ps at SS on the estimated wires of the tree stage, so the
branch aims at about 280 ps.

The depth of the branch is set by the 25 fF clock pin of each SRAM. A BUFx4
leaf with three such pins gave a 275 ps slew in a first trial, so each leaf
drives one macro (BUFx6f for one pin, BUFx12f for the two clocks of a bank)
or the two facing macros of a lane pod, whose pins are 11.6 um apart
(BUFx12f). A lane band thus has eight leaves and the link band six. The
band's root (BUFx12f, sized later) drives up to four nodes (BUFx12f), and
each node two leaves, so that every pin of a band sits at the same depth of
three buffers below the chain. A node with one leaf still gets its buffer.
Each level costs 30 to 45 ps at SS, so a band's tree takes 110 to 130 ps.

The chain starts with a BUFx12f beside the root buffer, which keeps the root
net short, and its other stages share the path to the band's root at no
more than 160 um apart. The path follows a column between the lane pods,
which is free of macros from the top strip to the link band. A stage costs
20 ps at a short pitch and up to 50 ps at 150 um. The link band, 300 um
from the root, needs two stages, and the lower lanes two. The tree stage
then measures each band's mean lead and sets its stage count to the error
over the delay of one stage, in up to four passes, and gives the band's
root the size (BUFx4 to BUFx16f) that leaves the smallest error. The upper
lanes, 65 um from the root, end with five stages.

The lead has a window of 75 +- 25 ps at SS. The tree stage sets each band's
mean to within about 5 ps. The balanced trees spread the pins of a band by
up to 25 ps, so 12 ps either side of its mean, and the registers' mean per
pin varies by a few picoseconds within a band. The ECO stage on the routed
database moves a band whose mean routed lead is more than 10 ps off 75 ps
by whole chain stages at its root, or by the root's size when less than a
stage is missing, and then sizes the leaf of a pin that is more than 20 ps
off. The worst pin is then within 10 + 12 = 22 ps of 75 ps.

The branch's delays scale with the cells' from SS to FF. Register insertion
goes from 354 to 189 ps (a ratio of 0.53), so the 75 ps lead becomes about
40 ps at FF, and the pins lie between 30 and 50 ps. The hold check at an
SRAM input (50 ps (est.) and 8 ps uncertainty) then needs 28 ps of flop and
wire delay at worst, which the clock-to-output of a flop gives at FF.

6.2 Clock targets
-----------------

The project's clock check reads the routed layout with one corner loaded at
a time and judges the targets listed below. Insertion delay is reported at
both corners for chip integration, without a limit.

=====================================  =====================  ==========
Figure                                 Target                 Corner
=====================================  =====================  ==========
PHY clock pin against the mean of its  within 30 ps           SS and FF
transmit and receive registers
SRAM clock pin ahead of the mean of    50 to 100 ps           SS
the registers that feed it
Spread of register clock arrival,      at most 68 ps (10% of  SS
each clock                             the period)
=====================================  =====================  ==========

7 Resets
========

Each reset is sampled by ``leu_reset_sync``, so the logic behind it enters and
leaves reset at an edge of its own clock. The synchronizer has three stages.
The logic takes its reset from the third, and the registers that drive
``tx_*`` and ``trace_*`` take the second, which is the value the third takes
at the next edge, so that those outputs fall at the same edge as the rest of
the logic while coming straight from flops. The logic is reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. The port
handshakes (``ld_ready``, ``tx_valid``, ``trace_valid``, ``reg_ack``) and the
SRAM enables are gated by the synchronized reset. In ``scan_mode`` the
synchronizers are bypassed.

The minimum lengths are given below. The effect of each reset alone is given
in "Dawn-LEU tile: ports, registers, timing", section 11.

==========  ===================  ===========
Reset       Minimum length       Time
==========  ===================  ===========
``rst_n``   4 ``clk`` cycles     2.72 ns
``hrst_n``  4 ``hclk`` cycles    40 ns
==========  ===================  ===========

A reset of 4 cycles spans four edges of its clock. The first and the last of
them may each be lost to metastability in the synchronizer, so at least two
edges sample the reset, and the synchronized reset is low for at least two
cycles, two cycles later. One edge clears every control register and drops
the handshakes, and the second is margin. Both clocks must run during a
reset.

8 Modes and test
================

8.1 Modes
---------

The tile has two modes, listed below.

=========  ==========  ==========  ===========  =============
Mode       ``clk``     ``hclk``    ``scan_en``  ``scan_mode``
=========  ==========  ==========  ===========  =============
``func``   680 ps      10 ns       0            0
``shift``  10 ns       10 ns       1            1
=========  ==========  ==========  ===========  =============

8.2 Scan
--------

Every flip-flop except the first stage of each synchronizer (``stage1_q``)
is swapped for a scan flop after the floorplan. Chains are kept within one
clock domain, about 16 on ``clk`` and 1 on ``hclk``, and are stitched by
location after global placement. The 17 chains use ``scan_in[16:0]`` and
``scan_out[16:0]``, with chain 16 on ``hclk``, and the 16 chains on ``clk``
are balanced in length.

8.3 Clock gates
---------------

Every clock gate is an ICG reached through ``leu_clock_gate``, with
``scan_en`` as its test enable. Gates serve the relay, select, operand and
write registers of the step pipeline, the data assembly register of the load
unit, and the capture and read data registers of the register port. Each
gate's enable is the valid signal of the data it loads.

9 Power
=======

Rails on M1 and M2 follow the rows. Straps on M8 (horizontal) and M9
(vertical) cover the tile, and via stacks join them to the rails and to the
SRAMs' M4 supply pins. M9 crosses the PHY's M8 supply pins along its top
edge.

M9 straps are 1.6 um wide with 1 um between the two nets of a pair, and the
pairs repeat at a quarter of the pod pitch (11.367 um), one centred on each
lane channel. Each via stack has at most four cuts across the strap, which
keeps its M7 pads at 0.374 um, within the 640 nm maximum width of M7, and its
M5 pads off the forbidden even multiples of the M5 minimum width. Stacks of
14 cuts left 6,423 M7 width markers in the deck.

The drop analysis draws the PHY's whole 45 mA at the middle of each of its
M8 pins. With the PHY placed midway between two pairs, the current crossed
3.5 um of its own pin to the nearest strap and the pins dropped 28.7 mV. The
PHY is therefore placed with its middle on a pair (section 4.4), 0.215 um
from the pair's centre, so that each strap of that pair lies within 0.8 um
of the middle.

Static drop at SS must stay within 2% of 0.63 V, that is 12.6 mV, on each
rail (VDD and VSS). This is the tile's own share, counted from its top
supply layer. The macro currents used for the analysis are listed below.

========================  =====  ============  ===========  ==============
Macro                     Count  Current       Power each   Power total
========================  =====  ============  ===========  ==============
``fakeram_256x128``       32     2.5 mA        1.575 mW     50.400 mW
``fakeregfile_128x64``    5      2.0 mA        1.260 mW      6.300 mW
``fakeram_256x64``        1      1.5 mA        0.945 mW      0.945 mW
``link_phy``              1      45 mA         28.350 mW    28.350 mW
Total                     39     136.5 mA                   85.995 mW
========================  =====  ============  ===========  ==============

The PHY alone draws 45 mA (0.63 V x 45 mA = 28.35 mW) through its pins on one
edge, so the drop at its supply pins is reported separately. It is read from
the node voltages of sign-off's own drop analysis by ``tests/phy_drop.py``,
so that the hand-off carries one drop figure. The standard cells' power
comes from the activity of the workload run (section 11).

9.1 Link band memories
----------------------

Sign-off adds the macro powers above to each macro's Liberty power on the
workload. A register file bank then draws 9.33 mW, that is 14.8 mA, six times
the current of a lane SRAM, and the analysis injects it at the middle of
each of its 44 M4 supply pins of a net (0.337 mA a pin). The pins are 96 nm
M4 shapes across the macro. The kit's resistances used by sign-off are
0.487 ohm a square on M4, 0.463 on M5, 0.38 on M6 and 0.401 on M7 to M9,
and 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.

With only the stacks of the lane SRAMs, a pin reaches the one M9 strap of
its net over the bank through up to 3.49 um of its own M4 (17.7 ohm) and a
stack with a single V5 cut (20.4 ohm in all), because the kit's only
multi-cut M5 to M6 rule needs an M6 shape 0.288 um wide. That is 38.1 ohm,
or 12.8 mV at 0.337 mA, which is what sign-off read at bank 0 (record r08).

The link band memories therefore get a grid of their own. Pairs of M5
straps 0.408 um wide at a pitch of 2.816 um stand over the middle of each
macro, two pairs over a bank, so that each pin has an M5 strap of its net
within about 1 um of its middle, joined to it by a four-cut stack via. M6
straps 0.288 um wide at a pitch of 1.536 um a net join the M5 straps with
four V5 bars each, so that each carries the current of two pins (0.67 mA),
and end in a stack of one column of V6 bars at every M9 strap of their net
over the macro. The stack keeps its M7 pad 0.288 um wide, an odd multiple
of the M7 width, and its cuts 45 nm apart, as the deck requires. The drop
budget of a pin's path through the grid is given below, with all of the
pin's current on it.

===================================  ==========  ==========  ==========
Part of the path                     R (ohm)     I (mA)      Drop (mV)
===================================  ==========  ==========  ==========
M4 pin, middle to the M5 strap       5.2         0.34        1.8
V4 (4 cuts), M5 to the M6 strap      3.8         0.34        1.3
V5 (4 bars)                          3.0         0.67        2.0
M6 strap to the M9 strap (4 um)      5.3         0.67        3.5
V6 (4 bars), V7 (4), V8 (3)          6.2         0.67        4.2
Sum                                                          12.8
===================================  ==========  ==========  ==========

The sum is an upper bound. The direct stacks stay in parallel, and each
pin reaches two M5 straps of its net, so sign-off reads 5.26 mV (0.84%) at
bank 0 and at most 5.53 mV at the banks with this grid (record r11).

The grid joins its M6 straps only to M9 straps over the macro itself, and
the rows around a macro hold its halo to 1.08 um. Banks 1 and 2 stand back
to back and lack an M9 strap of one net each, so they keep the direct
stacks, and the grid generator adds an M9 strap over each of them for the
missing net. Bank 1 is the worst node on VSS, at 10.4 mV (1.65%). In
release 1.0 a sized clock tap beside it was worse, at 11.65 mV (1.85%), and
went with the taps (record r13). The PHY pins are the worst on VDD, at
10.8 mV (1.71%), because 7.8 mV of that falls
on the 0.77 um of the PHY's own M8 pin between its middle and the edge of
its VDD strap. The lane SRAMs keep the direct stacks too. They draw 9 mA
over 109 pins a net (0.083 mA a pin) and drop 3.41 mV, and M6 straps over
them would take the only horizontal signal layer over the pods. The rails
stay 0.29% (VDD) and 0.35% (VSS) under the 2% limit, which is the share
left to the level above (records r13 and r14).

10 Layers
=========

The layers are used as listed below. The specification allows signals on M1
to M7. M1 holds the cell pins and the rails, so signals are routed on M2 to
M7.

========  ===========  ================================================
Layer     Direction    Use
========  ===========  ================================================
M1        vertical     Cell pins, rails
M2        horizontal   Rails, signals
M3 to M7  alternating  Signals (M5 and M7 carry the bank bus)
M8        horizontal   Supply straps, PHY supply pins
M9        vertical     Supply straps
========  ===========  ================================================

Nothing but supply is placed on M8 and M9.

11 Verification
===============

The testbench ``tb/leu_tile_tb.sv`` is written from the specification by a
different author than the RTL, and compares traces and transmit words with a
Python reference model. The run that covers each design review finding is
named in "Dawn-LEU tile: design review".

The workload run prints ``FIGURE sop_per_cycle N``, the lane results produced
per cycle while running, which must be at least ``LANES`` (16).

The project's own checks beside sign-off are listed below. Each has been
seen to fail on the bad input named.

==============================  =============================================  ==========================
Check                           What it judges                                 Bad input
==============================  =============================================  ==========================
``tests/scan_shift.sh``         Every scan flop in one chain, each chain       ``tests/cases/scan_bad``
                                traced in its listed order, and a random
                                stream shifted through all 17 chains of the
                                routed netlist in shift mode
``tests/reset_x.sh``            No control output unknown after the power-up   ``tests/cases/reset_bad``
                                reset, in four states
``tests/check_clock.py``        The clock targets of section 6                 ``tests/cases/clock_bad``
``tests/phy_drop.py``           Drop at the PHY supply pins, read from the     ``tests/cases/phy_drop_bad``
                                node voltages of sign-off's drop analysis,
                                within 2%
``tests/check_keepout.py``      No cell in the PHY halo and no wire or via on  ``tests/cases/keepout_bad``
                                M1 to M7 over the PHY, on the routed DEF
``flow/phy_report.tcl``         Transmit and receive slack at the PHY pins at  an FF view with an 80 ps
                                SS and FF, and the use of the tile's share     transmit hold
``flow/model_check.tcl``        The tile's Liberty models against the flat     a model with one arc
                                netlist with SPEF on the port paths            removed
``tests/check_floorplan.py``    Outline, utilization, halo and keep-out, pin   ``tests/cases/floorplan_bad``,
                                sides, macro orientation, routing layers and   ``chain_bad``
                                chains
``tests/check_vt.py``           SLVT share at most 28%                         ``tests/cases/vt_bad``
``tests/check_route.py``        No unrouted net, and no router violation,      ``tests/cases/route_bad``
                                negative slack or electrical violation that
                                ``signoff/pending`` does not list
``tests/compare_lef.py``        A speed grade's LEF against release 1.1's:     ``tests/cases/lef_bad``
                                size, pins and pin shapes equal, obstruction
                                shapes counted by layer
==============================  =============================================  ==========================

The routed netlist is also proved equal to the RTL by the equivalence tool
(``make equivalence``, see ``tools/README.rst``), with ``scan_en`` and
``scan_mode`` held at 0. A copy with one inverter of lane 0's sum of
products made a buffer must be disproved with the point that differs
(``make equivalence-lane-bad``). The same change in the netlist of release
1.2's patched synthesis is disproved against the patched RTL in 103 s, with
the difference at ``trace_result[0]`` (``make eco-equivalence-lane-bad``,
record r18). A copy with one sequencer gate changed ends
without an answer and fails too (``make equivalence-bad``), which shows
that some faults are found only as a failed proof.

12 RTL freeze
=============

The RTL is frozen at commit ``87ce482``, the last change to ``rtl/``. The
runs since then changed only the floorplan, the grid, placement and the
stages after it, and none called for an RTL change. Line and branch coverage
of the testbench at freeze is 100% and 97.9% (sign-off run r05), against a
floor of 90%, and CI runs the coverage check from freeze on. The outline of
368.064 x 298.350 um is fixed with it. Any later RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in
``runs/``.

13 1600 MHz grade
=================

The 1600 MHz grade is the same tile with ``clk`` at 625 ps at SS. It has the
function of release 1.2 (register map version 2), and the outline, pins and
PHY place of release 1.1. Its targets are those of the specification in
``signoff/leu_tile_1600.limits.toml``. The layout is built anew from release
1.2's RTL (the frozen RTL with ``eco/stop_on_error.patch`` applied) with the
flow's scripts, the grade's constraints
(``constraints/leu_tile_1600.func.sdc`` and ``.shift.sdc``) and the grade's
settings file ``grade_1600/settings.tcl``, in ``build/grade_1600``. The
targets that change with the period are listed below.

=====================================  ==================  ==================
Target                                 680 ps              625 ps
=====================================  ==================  ==================
``clk`` period at SS                   680 ps              625 ps
Tile share of a PHY path               240 ps              185 ps
``ld_`` outside (45.6%)                310 ps              285 ps
``sync_start`` outside (50.0%)         340 ps              312.5 ps
``trace_`` outside (39.8%)             270 ps              249 ps
Register skew (10% of the period)      68 ps               62.5 ps
Crossings of the register port         680 ps max          625 ps max
``rst_n`` minimum (4 cycles)           2.72 ns             2.50 ns
Link delay ``D`` (at most 8 cycles)    5.44 ns             5.00 ns
Start skew of linked tiles (2 cycles)  1.36 ns             1.25 ns
PHY supply current                     45 mA               48.96 mA
Lane SRAM current                      2.5 mA              2.72 mA
=====================================  ==================  ==================

The 39.8% of 625 ps is 248.75 ps, and the constraint rounds it up to 249 ps.
The link limits of the specification (section 6.4) count cycles, so they
shrink in time with the period. A link whose delay was 8 cycles at 680 ps
(up to 5.44 ns) may take 9 cycles at 625 ps, and its words then arrive
after their first safe read and, while running with ``N >= 24``, set the
import window error. A chip that runs the grade must keep ``D`` within 5.0 ns
and the start skew within 1.25 ns, or schedule its programs for a longer
link, which the tile cannot change.
``hclk``, scan shift, the 4 ns register port, hold at FF with 8 ps
uncertainty, the 28% SLVT ceiling, the 2% drop and throughput are as for
release 1.1.

13.1 Starting point
-------------------

Release 1.2's routed database was timed with the grade's function
constraints and its own extracted parasitics (``make grade-start-timing``,
``flow/timing_report.tcl``, one corner a session). Setup at SS misses by
45.5 ps, with a total of -1,445.8 ps over 179 endpoints. Hold at FF holds at
every endpoint, the worst being +12.7 ps (a scan shift path in the net
memory). The failing endpoints fall into the classes listed below, each with
its worst path, the delay from the launching clock pin to the endpoint and
the threshold voltages of the cells on that path.

=================================  =====  =======  ======  ==============  ===============================================
Class                              Ends   Worst    Delay   RVT/LVT/SLVT    Worst path
=================================  =====  =======  ======  ==============  ===============================================
Error event of the sequencer       2      -45.5    599.2   1/5/12          ``steps_last[1]`` to ``error_q``
Sequencer counters and state       12     -35.1    576.0   8/0/0           ``valid_q[5]`` to ``stopped_n_q``
Main reset fan-out                 11     -24.1    575.1   7/1/2           ``stage3_q`` to ``receive_index[5]``
Crossbar slot multiplexers         52     -23.1    569.5   10/0/0          ``relay_q[237]`` to ``g_slot[12].operand_q``
Write-back into the banks (est.)   90     -15.9    465.6   4/2/1           ``high_q[86]`` to bank 3 ``wdata_in[41]``
Load inputs                        9      -5.8     587.1   4/1/0           ``ld_data[1]`` to ``load_error_q``
Operand to lane result             2      -3.5     550.2   7/2/0           ``g_slot[18].operand_q`` to ``result``
=================================  =====  =======  ======  ==============  ===============================================

One more endpoint misses by less than 0.1 ps and is not classed. The load
input's delay counts from the port, after its 285 ps outside share. The PHY paths hold: transmit uses 173.9 ps of its 185 ps share at SS
(+11.1 ps), receive uses 136.7 ps (+48.3 ps), and hold at FF is +18.8 ps
(transmit) and +48.3 ps (receive).

13.2 Where the 55 ps come from
------------------------------

Every class above was timed and repaired for 680 ps, so each stopped at the
first configuration that met that period. The grade synthesizes release
1.2's RTL for 625 ps and places, sizes and repairs it for 625 ps from the
floorplan on. The repair after routing keeps 10 ps of setup margin
(``eco_setup_margin``), so each class must gain its miss and 10 ps. At SS an
LVT cell is about 23% faster than its RVT twin and an SLVT cell about 37%
(AO22x1, AND4x1, OA332x1 and BUFx2 at the middle of their tables). The
classes take their time from the sources below.

* Error event (55.5 ps). The worst path is 18 cells, of which 12 are SLVT
  already, so even an all-SLVT path gains only about 52 ps. The ECO copied
  these cones from a synthesis at 680 ps into a placement whose other cells
  were locked. The grade synthesizes the sequencer whole for 625 ps, which
  can restructure the window check and the error event, and places it
  freely. The first layout (record r18) must show that this is enough,
  since no threshold change alone closes the class.
* Sequencer counters and state (45.1 ps). The worst path is eight RVT cells
  of 576 ps, and LVT alone on it gives about 130 ps.
* Main reset fan-out (34.1 ps). The synchronizer's third stage drives every
  control register of the main domain through a buffer tree built for
  680 ps. The tree is rebuilt for 625 ps, and its seven RVT cells in LVT
  give about 80 ps.
* Crossbar slot multiplexers (33.1 ps). The worst slot path is ten RVT cells,
  a scan flop, a buffer and eight levels of AND-OR of about 50 ps each. Two
  SLVT or three LVT levels on each of the 52 failing slots give 37 or 35 ps.
* Write-back into the banks (25.9 ps, est.). The bank's write clock leads the
  write registers by the SRAM clock lead (section 6.1), which these paths
  lose. The worst path ends in an AND5x1 that drives 10.9 fF to the macro
  pin at a 124 ps slew. Sizing that gate and lowering the threshold of its
  four RVT cells gives the time without a change to the lead.
* Load inputs (15.8 ps). The outside share fell by 25 ps, and the inside
  share by 30 ps to 340 ps. Four of the path's five cells are RVT, and LVT
  on them gives about 50 ps.
* Operand to lane result (13.5 ps). Seven of the path's nine cells are RVT,
  about 60 ps each, so two of them in LVT give about 28 ps.

About 800 endpoints lie within 30 ps of failing at 625 ps, with cones of a
few thousand cells. Lowering their threshold to LVT or SLVT adds about 10
points to the SLVT share.

13.3 PHY shares
---------------

The PHY's 440 ps leaves 185 ps of each period. The shares at SS of the start
point are listed below (``flow/phy_report.tcl`` with the grade's
constraints). Skew is the launching clock's arrival less the capturing
clock's, net of the reconvergence credit, so a positive figure is a cost.

====================  ================================================  ===========
Path                  Composition at SS (ps)                            Total (ps)
====================  ================================================  ===========
Transmit              138.7 flop, hold buffer and wire, 15.3 skew       173.9
                      (PHY pin ahead of the transmit register), 20
                      uncertainty
Receive               22.0 derate on the PHY's 440 ps arc, 46.1 wire,   136.7
                      15.0 skew (PHY pin after the receive register's
                      clock), 33.5 register setup, 20 uncertainty
====================  ================================================  ===========

The totals are the report's and differ from the sums by rounding. Transmit
keeps 11.1 ps and receive 48.3 ps, so transmit must not lose time in the
grade, and its registers stay just above the halo. The PHY clock pin stays
aimed 15 ps ahead of the transmit registers (section 6). That costs
transmit 15 ps at SS. The lead scales with the tree to about 8 ps at FF
(section 6.1), which transmit hold keeps. The start point's transmit hold at
FF is +18.8 ps, so a balanced pin would leave about 10.7 ps, at the hold
repair margin, and any later tree that moves the pin by a few ps would put a
hold buffer in front of each transmit pin, which costs more at SS than the
15 ps. The pin is judged by the transmit and receive slack at both corners
(``flow/phy_report.tcl``), and the 30 ps balance target of section 6.2
stays as a bound on the tree. Receive hold at FF is +48.3 ps.

13.4 Ports
----------

The inside share of each port is the period less its outside share: 340 ps
for ``ld_`` inputs and ``ld_ready`` (370 ps at 680 ps), 312.5 ps for
``sync_start`` (340 ps) and 376 ps for ``trace_`` (410 ps). The ``ld_``
inputs feed the header decoder and are the only port class that missed at
the start point. ``sync_start`` keeps 45.8 ps there and the trace outputs
more than 30 ps. ``reg_`` stays at 4 ns on ``hclk``.

13.5 Clocks
-----------

The clock structure of section 6 is kept. The SRAM clock lead stays at
75 ps with its window of 50 to 100 ps at SS. A bank read gains the lead and
a bank write loses it, so moving it trades one against the other. At the
start point the bank read paths keep 42.0 ps (est.) and the write paths
miss by 15.9 ps (est.). The write paths are mended in their logic
(section 13.2), and a lead under 50 ps would need hold buffers at the SRAM
inputs at FF, where the lead shrinks to about 40 ps (section 6.1). The
register skew target is 10% of the period, 62.5 ps, and release 1.1's tree
gave 32.0 ps. The clock check takes it as ``--skew-max 62.5``.

13.6 SLVT and sizing
--------------------

Release 1.1 used SLVT for 5.8% of its cells. The grade may use up to 28%,
about 17,000 of 60,000 placed cells. Synthesis maps with every threshold
available (tools/README.rst), and the repairs of the placement, tree and
ECO stages lower thresholds and raise sizes only on paths that miss. Since
synthesis alone could pass 28%, the share is read on the routed layout. The project's
check holds the routed layout to 28% (``tests/check_vt.py``).

13.7 Drop
---------

The macro currents of the specification scale with frequency by
680 / 625 = 1.088. They are listed below at 0.63 V.

=======================  ===========  ========  =========
Macro                    Power (mW)   Current   Count
=======================  ===========  ========  =========
``fakeram_256x128``      1.714        2.72 mA   32
``fakeregfile_128x64``   1.371        2.18 mA   5
``fakeram_256x64``       1.029        1.63 mA   1
``link_phy``             30.845       48.96 mA  1
=======================  ===========  ========  =========

The macros draw 148.5 mA in all, against 136.5 mA at 680 ps, and the
standard cells' switching power also grows with frequency. The grid is that
of release 1.1, whose worst drop was 10.8 mV (1.71%) on VDD at the PHY and
10.4 mV (1.65%) on VSS at bank 1. Scaled by 1.088 these become about
11.8 mV (1.86%) and 11.3 mV (1.80%) (est.), within the 12.6 mV of 2%. The
PHY supply pins take most of their drop from the PHY's own current, so they
scale the same way. The grid is not changed, and the margin of about 0.8 mV
is measured by sign-off.

13.8 Utilization
----------------

Synthesis of release 1.2's RTL for 625 ps gave 46,972 cells by its own
report (46,933 as sign-off counts them), 81 more than the same RTL
synthesized for 680 ps (46,891). The outline is release 1.1's (368.064 x
298.350 um), and the placed design fills 56% of the core as release 1.1's
does, because the macros are 51,100 um2 of the 59,982 um2 placed. The
floorplan counts 55.3% of the 106,951.6 um2 core on the synthesized
netlist, placement 56.1% and the final layout 56.6%, against 56.1% and
56.3% for release 1.1. The figures of the layouts are in records r18 and
r19.

13.9 Verification at 625 ps
---------------------------

The grade's testbench is release 1.2's with two patches, which make applies
to the grade's copy only (``make grade-source``). The first times every clk
edge from time 0, so the clock runs at exactly 625 ps, and derives every
host-side span of the cases from interface section 9.1 and the bench's own
steps around an access. The second adds the reset-edge timelines of review
E10 to ``+test=reset``. The cases are generated for 625 ps by ``make
grade-cases`` into ``tests/cases/grade_1600``.

A 10 ns hclk is exactly 16 clk periods at 625 ps and would keep one phase
against clk, so the bench runs hclk at 10.016 ns (``+hclk_ns``). Its edges
then walk 16 ps a cycle across clk, and the cases are generated for the
same hclk. The bench aborts at any pair of periods in which hclk is a whole
number of clk periods. ``make grade-bench-680`` runs the same bench at
680 ps on release 1.2's RTL, with cases generated for 680 ps. Record r21
gives the spans and the runs.
