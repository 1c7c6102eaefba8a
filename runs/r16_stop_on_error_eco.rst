.. ==========================================================================
.. r16_stop_on_error_eco.rst : stop-on-error ECO on release 1.1
.. ==========================================================================

==========================================================
Run r16: stop-on-error ECO on the database of release 1.1
==========================================================

1 Cause and patch
=================

Chip integration asked for one functional change to the signed-off tile of
release 1.1: STEPS bit 8 stops the run on a sync or import window error, and
IDENT reads version 2 ("Dawn-LEU tile: ports, registers, timing", section
7.3). The frozen RTL and scripts stay as they are, so that ``make`` still
rebuilds release 1.1's routed database, and the change is made as an ECO on
that database.

``eco/stop_on_error.patch`` changes one RTL file (``rtl/leu_sequencer.v``,
36 lines), the reference model, the case generator, the testbench and the
bench list, and adds one case (``+test=error_stop``). ``make eco-source``
applies it to a copy under ``build/eco/src``. The RTL change adds two flops
(``stop_on_error_q`` and ``error_q``) and changes the next state of 14
registers: ``stop_pending``, ``state[1:0]``, ``stopped_n_q``,
``step_count[7:0]`` and ``main_rdata_q[9:8]`` of the register port
(``eco/registers.txt``). The patched RTL is synthesized by the same script
(46,852 cells, against 46,886 for release 1.1, since synthesis optimizes the
whole netlist again).

2 ECO stages
============

The stages of ``eco/`` run on release 1.1's final database, each writing a
database of its own under ``build/eco/pnr``. Their figures on the layout of
this run are listed below.

===========  ==================================================  ==============================
Stage        Action                                              Figures
===========  ==================================================  ==============================
cones        ``eco/cones.py`` takes the D cones of the listed     195 cells, 204 nets, 59 leaves
             registers from the patched netlist down to
             registers, macros and ports
netlist      Cones copied into the database, the listed           45 dead gates removed,
             registers rewired, dead gates swept, the two         6 leaf buffers
             flops added as scan flops on their neighbours'
             clock leaves and chains
place        New cells at the mean of their pins, legalized       203 cells, largest step 6.5 um
             with every other cell locked; fill taken out
route        Nets that join a new cell or lost a load rerouted,   319 nets, 107 old wires taken
             every other wire kept                                out, 0 router violations
repair       Repair on extracted wires with start cells and       1 buffer, 1 start cell put
             nets kept, start cells put back in place, routing    back; setup -58.9 ps before,
             of the repaired nets, fill, GDS                      +9.5 ps after (flow)
===========  ==================================================  ==============================

The bounds of the ECO's sign-off configuration were computed by
``eco/cones.py`` from the patch before the run (``build/eco/pnr/cones.txt``):
at most 276 cells added (cones, added flops, one buffer a leaf and 20 for the
repair), 134 removed (the start netlist's cones of the changed registers),
none moved or resized, and 473 nets rerouted (the nets of both cones, their
leaves and buffers, the added flops' clock, enable and chain nets and the
repair's, and a tenth more for neighbours that the router moves).

3 Trials
========

Four layouts of the ECO were made before this run, each from the same
start database.

==========================================  ====================  ==========================
Trial                                       Setup at SS (flow)    Result
==========================================  ====================  ==========================
Error event straight into stop pending      -106.6 ps             The window check's path
                                                                  (9.9 ps slack in release
                                                                  1.1) gains a gate; the
                                                                  event is now registered
                                                                  (review E9)
Registered event, cones on start nets       +12.5 ps              Sign-off: ``port_buffers``
                                                                  failed at ``rst_n``,
                                                                  ``ld_ready`` model +33.5 ps
A buffer on every leaf                      -83.8 ps              The new paths gain a
                                                                  buffer and a detour
A buffer only on leaves that reach an       +13.9 ps              Frozen placement failed:
output port, beside the driver                                    the repair moved one start
                                                                  gate by one site
The same, with start cells put back after   +9.5 ps               This run
the repair
==========================================  ====================  ==========================

The second trial went through sign-off without the function checks in 84
minutes and failed only ``electrical`` (``port_buffers: 1 ports meet logic
with no buffer or pad between: rst_n``). Its copied reset selection read the
``rst_n`` port directly, and the nets of ``stopped_n_q``, ``write_q`` and the
load idle flag, which drive ``ld_ready`` and ``reg_rdata``, carried the new
loads, so the SS model's ``ld_ready`` clock to output grew by 33.5 ps and
the ``rst_n`` setup by 54.7 ps. Port inputs now reach the cones through the
port's own buffer, and start nets that reach an output port get a buffer of
their own beside their driver.

The fourth layout went through a first ``make signoff`` from a clean
checkout of commit ``121d63a``, which was stopped once the ECO's sign-off
run had failed ``frozen`` (``fail placement: 1 changes: u_sequencer._0794_
(was 49.518 167.4 R0, is 49.572 167.4 R0)``). The repair had shifted that
gate by one site to make room for a new cell that it sized up. The repair
stage now puts every start cell back and lets the placement move the new
cell (commit ``c613ecb``).

4 Sign-off
==========

Commit ``d492fea`` was cloned beside the lock folder into an empty folder
with an empty ``build/``, and ``make signoff`` was run once. It rebuilt
release 1.1's database (its routed DEF again has the md5 sum
``1cd45e6391d6ef1e88f358e6cb15f900`` of record r14), made the ECO on it and
both sets of views, and ran the sign-off command on both configurations side
by side, each with ``--record``, and then the own checks of each database.
The two sign-off runs ended with the lines below::

    SIGNOFF PASS leu_tile: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
    SIGNOFF PASS leu_tile_eco1: 30 passed; not applicable: antenna, levels,
    faults, record

The frozen check of the ECO printed the lines below, and its goals passed
with 204 cells added (bound 276), 45 removed (134), none moved or resized
(0) and 374 nets rerouted (473)::

    PASS  frozen       7 of 7 items passed, 1129 s
            note: placement: frozen.except allows 45 changes
            note: clock_tree: frozen.except allows 2 changes

The worst slack of each corner of both databases is listed below (ps),
release 1.1 first.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup 1.1     Setup 1.2     Hold 1.1      Hold 1.2
=======  ======  ============  ============  ============  ============
func     SS      +31.9         +19.1         +35.1         +35.1
func     TT      +129.8        +129.1        +23.2         +23.2
func     FF      +182.1        +181.3        +12.5         +12.5
shift    SS      +149.6        +133.1        +35.1         +35.1
shift    TT      +317.3        +308.9        +23.2         +23.2
shift    FF      +413.5        +405.6        +12.5         +12.5
=======  ======  ============  ============  ============  ============

The worst setup path of the ECO at SS runs from ``steps_last[1]`` to the
added ``error_q`` (the sync check of spec 7.3), and the ``ld_ready`` output
keeps 79.8 ps at SS. The drop lines are those of release 1.1::

    drop/VDD pass 1.7113 % (at most 2), 10.8 mV at u_phy (81.288, 46.16)
    drop/VSS pass 1.6513 % (at most 2), 10.4 mV at u_net_memory.u_bank1.u_macro (179.788, 18.72)

The other main figures of the two runs are listed below.

==========================  ============  ============
Figure                      Release 1.1   Release 1.2
==========================  ============  ============
Synthesized cells           46,886        46,852
Placed cells (no fill)      58,579        58,738
Registers                   7,974         7,976
Signal wire (um)            974,859       976,956
Power on the workload (mW)  275.66        275.68
Register clock skew (ps)    30.4          30.4
==========================  ============  ============

5 Own checks
============

Every own check of ``make signoff`` passed on both databases, and the target
ended without error after 103.6 minutes. The results are listed below.

=================================  ===========================  ===========================
Check                              Release 1.1                  Release 1.2 (ECO)
=================================  ===========================  ===========================
Floorplan and chains               pass, 0 misses (placed DEF)  pass, 0 misses (final DEF)
SLVT share                         3,378 of 58,579 (5.8%)       3,436 of 58,738 (5.8%)
Routed layout against pending      pass                         pass
Drop at the PHY supply pins        10.78 mV VDD, 3.54 mV VSS    10.78 mV VDD, 3.54 mV VSS
PHY keep-out                       pass                         pass
PHY transmit, SS and FF hold       +66.1 ps, +18.8 ps           +66.1 ps, +18.8 ps
PHY receive, SS and FF hold        +103.1 ps, +48.3 ps          +103.3 ps, +48.3 ps
Four-state reset                   pass (RTL)                   pass (patched RTL)
Scan shift                         17 chains, 7,970 flops       17 chains, 7,972 flops
Equivalence with the RTL           pass, 5,547 points, 24 s     pass (patched RTL), 29 s
Clocks: SRAM lead min at SS, FF    62.0 ps, 30.1 ps             62.2 ps, 30.2 ps
Clocks: register skew at SS        32.0 ps                      32.0 ps
=================================  ===========================  ===========================

6 Not checked
=============

The release runs of both configurations are in record r17. CI was not run
on this commit before it landed. The ECO's equivalence check of the own
scripts was not given a bad case of its own, beyond the bad cases of release
1.1 that ``make ci`` runs. The testbench's new runs were written from the
specification and checked against the model and against a copy of the cases
made with one rule changed (six mismatches), not against a second RTL.
