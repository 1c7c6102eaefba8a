.. ==========================================================================
.. README.rst : table of layout and synthesis runs
.. ==========================================================================

==================
Runs of the tile
==================

1 Table of runs
===============

Each run that decided something has a record in this folder. Setup figures
are at SS with 680 ps and 20 ps uncertainty, from the stage named, and at
625 ps for the 1600 MHz grade's rows from r18 on. Hold,
overflow and DRC are blank where the stage does not give them.

======  ==========  ===========  =========  ===========  =========  ========  =====  =========================================
Run     Commit      Stage        WNS (ps)   TNS (ns)     Hold (ps)  Overflow  DRC    Area
======  ==========  ===========  =========  ===========  =========  ========  =====  =========================================
r01     132fb7f     synthesis    +9 (est.)                                           49,725 cells
r02     b7851fd     placement    -215.8     -37.80                                   54.97% utilization
r03     9f2781b     placement    +36.3      0                                        56.00% utilization
r03     9f2781b     glob. route  -6.4       -0.007                  6,005            46,877 cells
r04     acff47c     glob. route                                     577              pre-tree, 2-site padding
r04     acff47c     clock tree   -0.7       -0.001       +9.2
r04     acff47c     routed       +12.6      0            +10.1                3      1,129,342 um wire
r05     87ce482     sign-off     +15.2      0            +3.1                        func SS setup, FF hold
r06e    0e3eb77     routed       +34.1      0            +11.9      115       0      PHY on an M9 pair
r06h    9363563     routed       +11.7      0            +13.3      385       0      region lifted
r07     ab13dc6     sign-off                                                  1      M9.S.5; stopped early
r06i    378de4b     routed       +15.1      0            +12.7      109       0      59,612 cells, 56%
r08     29fb4dd     sign-off     +17.5      0            +1.8                 0      ir: VSS 2.04% (2%)
r09     4fa9692     sign-off ir                                                          VSS 1.65%, VDD 1.71%
r09     338900f     routed       +5.8       0            +11.5                0      SRAM lead 60.4-87.7 ps
r09     a00d5e4     routed       +9.9       0            +12.5                0      one V6 column; 16 SRAM pins out
r09     92934af     routed       +10.7      0            +13.7                0      M5 0.408 um; 1 SRAM pin out
r10     92934af     PHY timing   +10.7                   +21.8                       tx at SS, hold at FF; keep-out clean
r11     92934af     sign-off     +11.1      0            +13.0                0      SIGNOFF PASS; clean checkout
r12     92934af     release      +11.1      0            +13.0                0      SIGNOFF PASS, --release
r13     f58ed4b     routed       +31.9      0            +12.7                0      SRAM branch; lead 62.0-84.1 ps
r13     f58ed4b     routed       +29.4      0            +12.2                0      density 0.65; lead 52.0-82.0 ps
r13     f58ed4b     sign-off ir                                                          VSS 1.65%, VDD 1.71%
r14     f4b4459     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS; clean checkout
r15     f4b4459     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r16     (trial)     ECO routed   -106.6     -0.107       +12.7                0      error event unregistered
r16     121d63a     sign-off                                                          ECO: frozen placement, 1 cell
r16     d492fea     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS, release 1.1 rebuilt
r16     d492fea     sign-off     +19.1      0            +12.5                0      ECO SIGNOFF PASS; 204 added, 45 removed
r17     d492fea     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r17     d492fea     release      +19.1      0            +12.5                0      ECO SIGNOFF PASS, --release
r18     4ea463f     start 625    -45.5      -1.446       +12.7                       release 1.2's database at 625 ps
r18     deee3a8     routed       +15.3      0            +11.0                0      grade layout 1; 158 pins moved
r18     (trial)     routed       +12.8      0            +10.5                0      pins copied; 2 slew misses
r18     6eefa11     routed       +12.8      0            +10.5      326       0      slew margin 25%; 20.9% SLVT
r18     6eefa11     sign-off                                                          trial; killed for memory
r19     7a3d765     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS, release 1.1 rebuilt
r19     7a3d765     sign-off     +11.9      0            +10.6                0      grade SIGNOFF OPEN; bench rows
r19     7a3d765     sign-off     +19.1      0            +12.5                0      ECO SIGNOFF PASS, rebuilt
r19     7a3d765     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r20     7a3d765     release      +11.9      0            +10.6                0      grade SIGNOFF FAIL, --release; bench rows
r20     7a3d765     release      +19.1      0            +12.5                0      ECO SIGNOFF PASS, --release
r21     c4dcb03     bench 625                                                            grade bench 12 of 12, faults 3 of 3
r22     60cb162     release      +31.9      0            +12.5                0      SIGNOFF PASS, --release
r22     60cb162     release      +11.9      0            +10.6                0      grade SIGNOFF PASS, --release
r23     60cb162     sign-off     +31.9      0            +12.5                0      SIGNOFF PASS, release 1.1 rebuilt
r23     60cb162     sign-off     +11.9      0            +10.6                0      grade SIGNOFF PASS; 301.2 mW at 625 ps
r23     60cb162     sign-off     +19.1      0            +12.5                0      ECO SIGNOFF PASS, rebuilt
r23     60cb162     release      +19.1      0            +12.5                0      ECO SIGNOFF PASS, --release
======  ==========  ===========  =========  ===========  =========  ========  =====  =========================================

From run r06 on, the overflow column gives the gcell edges whose usage passes
the capacity less the 25% reserve, after the tree. The router reported no edge
short of tracks in any of those runs. The DRC column gives the router's
violations after routing, and the deck's markers outside the stock classes
for a sign-off run.

2 Releases
==========

The releases of the tile are described below, newest first, with what each
changed and the items closed, left open and noticed at the time. The
current targets and status are in "Dawn-LEU logic evaluation tile"
(``README.rst``).

2.1 Release 1.4
---------------

Release 1.4 is commit ``60cb162``, and the 1600 MHz grade is signed off
with it. It runs the grade's bench on a corrected copy (record r21): the
clock at exactly the period given, the host-side spans of the cases derived
from interface section 9.1, hclk at 10.016 ns so that its edges walk across
the 625 ps clk, and the reset-edge runs of review E10. From a clean
checkout, ``make signoff`` gave ``SIGNOFF PASS`` for release 1.1, release
1.2 and the grade, with every own check passing (record r23), and the
release runs of the three configurations passed (records r22 and r23). The
databases of releases 1.1 and 1.2 are unchanged, and the grade's is that of
release 1.3.

2.2 Release 1.3
---------------

Release 1.3 is commit ``7a3d765``. It adds the 1600 MHz grade of the tile,
with ``clk`` at 625 ps at SS, the function of release 1.2 and the outline,
pins and PHY place of release 1.1, laid out anew from release 1.2's RTL
(``grade_1600/``, plan section 13). The grade is not signed off. From a
clean checkout of that commit, ``make signoff`` rebuilt release 1.1's and
release 1.2's databases with the md5 sums of records r14 and r16, built the
grade to GDS, and ran the sign-off command on all three configurations
(record r19). Release 1.1 gave ``SIGNOFF PASS`` again, and the grade gave
``SIGNOFF OPEN``. Every timing, layout, drop and equivalence check of the
grade passed, and its bench, gate-level, coverage and mutant checks are
open, because two runs of the testbench, which is locked as release 1.2 has
it, abort on their own stimulus checks at 625 ps. The grade's own checks
passed, and so did those of releases 1.1 and 1.2. Release 1.2 gave
``SIGNOFF PASS`` again.

In the same checkout, the release runs (``signoff run --release``) gave
``SIGNOFF PASS`` for release 1.1 with 30 checks and for release 1.2 with 31,
and ``SIGNOFF FAIL`` for the grade with 27 checks passed and exactly its
open bench, gate-level, coverage and mutant checks failed, since a release
run allows no open item (records r19 and r20). The commits after release
1.3 add documents, records and the picture of the grade's layout
(``doc/images/routed_grade_1600.png``, ``make grade-pictures-routed``).

Release 1.3 closed the following items:

- the 1600 MHz grade. Its plan was derived from release 1.2's database
  timed at 625 ps (plan section 13) and reviewed before sign-off
  (``doc/design_review.rst`` section 5). Its constraints, settings, make
  include and sign-off configuration are in place, and the frozen table of
  that configuration holds release 1.1's ports, pins, pin order and outline.
  Its layout met 625 ps without an RTL change (record r18). Its views are in
  ``views/grade_1600/``, with the LEF checked against release 1.1's, and
  every own check on its database passed, as did the drop with the scaled
  macro currents (record r19);
- the reset edges of ``rst_n`` (spec section 11), which a reading of the
  model had put in doubt. The RTL and the model agree, and the text now
  gives the edges by group (review E10);
- the equivalence bad case on the ECO's synthesized netlist, disproved in
  103 s (``make eco-equivalence-lane-bad``);
- the release runs of release 1.3 from the clean checkout of record r19,
  with ``SIGNOFF PASS`` for releases 1.1 and 1.2 (records r19 and r20).

The grade's bench, gate-level, coverage and mutant checks were left open at
625 ps. ``+test=order`` aborts because its case's acknowledge deadline
counts clk cycles set for 680 ps, and ``+test=error_stop`` aborts because
the testbench's clock, rounded to its 1 ps time precision, runs at 626 ps
while its access placement counts 625 ps, so it places an access one hclk
period late. Both are the testbench's own stimulus checks, and both runs
pass at 680 ps (``error_stop`` also at 620, 624, 626 and 630 ps). The
testbench and its cases are locked as release 1.2 has them, so the bench,
gate-level runs, coverage and mutants of the grade stay open, its release
run fails on exactly these checks, and the grade is not signed off (records
r18, section 4, and r20).

The following was noticed and left:

- no run of the locked testbench places a load beat, a register access or
  a received word at the reset edges of spec 11 (review E10);
- the grade's worst setup path at SS is a load input (+11.9 ps), and its
  transmit hold at FF is +10.5 ps, at the hold repair margin (record r19);
- the grade's drop is 1.86% on VDD at the PHY, 0.14% under the limit, as
  the plan estimated from the scaled currents (plan section 13.7);
- the testbench's clock at 625 ps runs at 626 ps, since its half period is
  rounded to 1 ps. Sign-off notes it in the power check and takes it as
  within 1%, and it is the cause of the ``error_stop`` abort (record r20).

After release 1.2, CI gained the grade's lock, design and bench checks and
the grade's flow through detailed routing and its repair, both run in the
background beside release 1.1's flow. On the landing of commit ``bcf264a``,
the first with those steps, CI passed in 31 minutes (1,854 s).

2.3 Release 1.2
---------------

Release 1.2 is commit ``d492fea``, and the ECO'd tile is signed off.
Release 1.2 is release 1.1 with one functional change made as an ECO on its
routed database. STEPS bit 8 stops the run on a sync or import window
error, and IDENT reads version 2 (``doc/interface.rst`` section 7.3). From a
clean checkout of that commit, ``make signoff`` rebuilt release 1.1's routed
database with the md5 sum of record r14, made the ECO on it, gave ``SIGNOFF
PASS`` for both configurations (``signoff/leu_tile.toml`` and
``signoff/leu_tile_eco1.toml``) in both modes at SS, TT and FF, and every
own check passed on both databases (record r16). The release runs of both
configurations (``signoff run --release``) gave ``SIGNOFF PASS``, with 30
and 31 checks passed, the lock and record checks included (record r17). The
commits after release 1.2 change documents and records only.

Release 1.2 closed the stop-on-error ECO. Its specification and ordering
rules (``doc/interface.rst`` sections 7.3, 9.2, 10 and 11) were reviewed
before the patch (``doc/design_review.rst`` section 4). The patch of the
RTL, model, cases and testbench is ``eco/stop_on_error.patch``, which
``make`` applies to a copy under ``build/eco/src``, with its new run
``+test=error_stop`` and a write-back sweep added to ``+test=loop``, and
mutants 30 of 30 and 20 of 20 on the patched RTL (in two draws). The ECO
stages in ``eco/`` copy the cones of the changed registers from the patched
synthesis, sweep dead gates, add and stitch two scan flops, place with
every start cell locked, route the changed nets only, and run repair, fill
and GDS. Its sign-off configuration holds the frozen table and bounds, its
views are in ``views/eco1/``, and every own check passed on its database
(record r16).

The following was noticed and left:

- release 1.2 keeps 19.1 ps of setup slack at SS, where release 1.1 kept
  31.9 ps. The worst path is the ECO's own, into the added ``error_q``,
  which sizing the new cells could not bring to the start's margin (record
  r16);
- the ECO copies the fan-in cones of the changed registers whole from the
  patched synthesis (195 cells), so the reset selection and the window
  check are duplicated rather than read from the start database, because
  the flat netlists do not keep the names of that logic;
- in the ECO's timing models ``ld_ready`` is up to 9.3 ps and ``reg_rdata``
  up to 11.4 ps slower at SS, because the nets that drive them were
  rerouted (``doc/integration.rst`` section 11).

CI (``make ci``) on the landing of release 1.2 (commit ``b684c84``) passed
in 35 minutes (2,093 s).

2.4 Release 1.1
---------------

Release 1.1 is commit ``f4b4459``, and the tile is signed off. From a clean
checkout of that commit, ``make signoff`` built the tile to GDS, the
sign-off command gave ``SIGNOFF PASS`` in both modes at SS, TT and FF, and
every own check that the target runs passed, the clock targets included
(record r14). The release run (``signoff run --release``) gave ``SIGNOFF
PASS`` with 30 checks passed, the lock and record checks included (record
r15). Its RTL and scripts are kept as they were, so ``make`` still builds
its database. One row stays in ``signoff/pending`` (``lec-lane-routed``).
The equivalence bad case on the routed netlist ends without a
counterexample, a weakness of that test's case and not a figure of the
design.

Each target of the specification is listed below with the figure of
release 1.1, the run that gave it and its commit. Figures that rest on the
typical-only SRAM views or on the PHY's own views are estimates (est.).

=================================  =====================  ==============================  =============
Target                             Limit                  Measured                        Run, commit
=================================  =====================  ==============================  =============
Main clock ``clk``, setup          680 ps, 20 ps unc.     +31.9 ps SS, +129.8 TT,         r14 f4b4459
                                                          +182.1 FF (func)
Hold, SS, TT and FF                0 ps, 8 ps unc.        +35.1 SS, +23.2 TT, +12.5 FF    r14 f4b4459
Hold at the input ports, FF        0 ps                   +19.7 ps (``reg_`` inputs,      r14 f4b4459
                                                          flat, ``make model-check``)
Host clock ``hclk``, scan shift    10 ns                  met in both modes               r14 f4b4459
PHY transmit share                 240 ps after 440 ps    173.9 ps used at SS (+66.1),    r14 f4b4459
                                                          hold +18.8 ps at FF (est.)
PHY receive share                  240 ps after 440 ps    136.9 ps used at SS (+103.1),   r14 f4b4459
                                                          hold +48.3 ps at FF (est.)
Port budgets ``ld_``, ``sync_``,   310, 340, 270 ps,      met (sign-off slack, sdc)       r14 f4b4459
``trace_``, ``reg_``               4 ns
Cells                              about 80,000 (160,000  46,886 synthesized, 58,579      r14 f4b4459
                                   ceiling)               placed without fill and taps
SLVT share                         at most 28%            5.8% routed                     r14 f4b4459
Utilization                        56% at start           55.26% synthesized, 56.3%       r14 f4b4459
                                                          placed
Outline                            about 1.25:1           368.064 x 298.350 um (1.23:1)   r14 f4b4459
Static IR drop per rail, SS        2% (12.6 mV)           1.71% VDD (PHY pins), 1.65%     r14 f4b4459
                                                          VSS (bank 1)
IR drop at the PHY supply pins     2% (12.6 mV)           1.71% VDD, 0.56% VSS            r14 f4b4459
Throughput                         at least 16 per cycle  16 sums of products per cycle   r14 f4b4459
Scan chains                        about 16 clk, 1 hclk   16 clk, 1 hclk, 7,970 flops,    r14 f4b4459
                                                          all shifted
Router DRC                         0                      0                               r14 f4b4459
DRC deck                           no class beyond a      none                            r14 f4b4459
                                   stock block's
LVS, equivalence, gate-level       pass                   pass                            r14 f4b4459
Slew, capacitance                  Liberty's limits       met                             r14 f4b4459
PHY keep-out (halo, M1 to M7)      no cells, no routing   met (own check on the routed    r14 f4b4459
                                                          DEF)
SRAM clock lead (plan)             50 to 100 ps at SS     62.0 to 84.1 ps at all 43       r14 f4b4459
                                                          pins (30.1 to 46.9 at FF)
Register clock skew (plan)         at most 68 ps at SS    32.0 ps                         r14 f4b4459
=================================  =====================  ==============================  =============

Record r14 is the run of ``make signoff`` from a clean checkout of the
release commit, which also made the PHY and clock reports.

At release 1.1 the following items were closed:

- the specification (``doc/interface.rst``), the plan (``doc/plan.rst``),
  the review table (``doc/design_review.rst``) and the integration notes
  (``doc/integration.rst``);
- the full RTL at 16 lanes, with all 38 SRAMs and the PHY, frozen at commit
  ``87ce482`` (plan section 12). Coverage is 100% of lines and 97.9% of
  branches, and CI runs the coverage check from freeze on;
- the reference model, the generated cases and the self-checking testbench,
  which runs in four states under the simulator named in ``tools/``, with
  mutants (30 of 30, 20 of 20) and gate-level runs;
- constraints for ``func`` and ``shift``;
- synthesis, floorplan, pins, power grid (with its own grid over the link
  band memories, plan section 9.1), taps, scan swap and stitching,
  placement, clock tree with the SRAM clock branch (plan section 6.1),
  routing, the ECO stage after routing (repair and the branch trimmed on
  extracted wires), fill and the GDS merge;
- the static drop on both rails, under 2% (records r13 and r14);
- the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  SDC), built by ``make views``. The Liberty files are made one corner a
  session, from an SDC without ``set_driving_cell``. The LEF and the
  Liberty files are committed in ``views/`` and held to the rebuilt ones by
  sign-off's ``rebuilt`` check, and the models are timed against the flat
  netlist by ``make model-check`` (``views/README.rst`` section 6.5);
- the PHY interface at SS and FF and its keep-out (records r13 and r14),
  with transmit within the plan's 180 ps of its share;
- the clock targets, with every SRAM clock pin 50 to 100 ps ahead of its
  registers on two layouts (record r13);
- the project's own checks (plan section 11): scan shift through all 17
  chains, four-state reset, floorplan and chains, SLVT share, the routed
  layout against the pending list, the drop at the PHY supply pins, the PHY
  keep-out and timing, the clock targets, and the equivalence of the routed
  netlist with the RTL, with a bad case that the check disproves.

The following was noticed and left:

- the PHY's VDD pins read 1.71%, because the PHY's middle lies 0.215 um off
  its M9 pair, and bank 1 reads 1.65% on VSS. The tile takes that share of
  each rail's 2%, and the level above keeps the rest
  (``doc/integration.rst`` section 3);
- on a second layout placed at a density of 0.65 (record r13) the lowest
  SRAM clock pin led by 52.0 ps, 2.0 ps inside the window, because the
  ECO stage cannot remove the last chain stage of a late band;
- the PHY clock tap lands 5 ps ahead of the transmit registers at SS, short
  of its 15 ps aim, so 52 of the 65 transmit pins keep one hold buffer.
  Transmit still keeps 66.1 ps of its share at SS (record r13);
- the link band grid joins its M6 straps only to M9 over a macro, so the
  back-to-back banks 1 and 2 keep the direct stacks (plan section 9.1).

2.5 Release 1.0
---------------

Release 1.0 is commit ``92934af`` (records r11 and r12). It was not signed
off, because one SRAM clock pin led its registers by only 37.0 ps.
