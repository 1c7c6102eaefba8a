.. ==========================================================================
.. r18_grade_1600_layout.rst : layouts of the 1600 MHz grade
.. ==========================================================================

===================================================
Run r18: layouts of the 1600 MHz grade
===================================================

1 Starting point
================

Release 1.2's routed database was timed with the grade's constraints and
its own SPEF (``flow/timing_report.tcl`` of commit ``4ea463f``, now ``make
grade-start-timing``). Setup at SS
missed by 45.5 ps over 179 endpoints (-1,445.8 ps in all), and hold at FF
held everywhere (+12.7 ps). The classes of the failing paths and the budget
of each are in plan section 13. The worst lines of the report were::

    1  -45.5  -45.5  u_sequencer.steps_last[*]/QN -> u_sequencer.error_q/D
    8  -26.7 -142.2  u_sequencer.step_count[*]/QN -> u_sequencer.step_count[*]/D
    6  -24.1 -132.2  u_main_reset_sync.stage#_q/QN -> u_link_adapter.receive_index[*]/D
   26  -23.1 -187.1  u_crossbar.g_pair[*].relay_q[*]/QN -> u_crossbar.g_pair[*].g_slot[*].operand_q/D

The PHY's transmit path used 173.9 ps of its 185 ps share at SS (+11.1 ps)
and receive 136.7 ps (+48.3 ps).

2 Layouts
=========

Three layouts were made, each from synthesis to the final database in
about five minutes on 8 threads. Each changed one thing, for the cause
given in the table below. The figures are the flow's own (extracted
parasitics of the ECO stage, setup at SS and hold at FF).

==============================  ========  ======  ==========  ==========================
Layout                          Setup     Hold    Router DRC  Result
==============================  ========  ======  ==========  ==========================
1: release 1.2's RTL            +15.3 ps  +11.0   0           Timing met; 158 pins not
synthesized for 625 ps, every                                 where release 1.1 has them
setting as release 1.1                                        (sign-off ``frozen``)
2: signal pins copied from      +12.8 ps  +10.5   0           Two slew misses of 340 ps
release 1.1's LEF                                             (limit 320 ps) on a net
                                                              that the repair added
3: the repair after routing     +12.8 ps  +10.5   0           All own checks pass; the
keeps 25% of the slew limit                                   release layout (DEF md5
in hand                                                       ``4d8f37f8...``)
==============================  ========  ======  ==========  ==========================

The first layout met 625 ps with no setting changed. Synthesis for 625 ps
gave 46,972 cells (81 more than for 680 ps), and the repairs of placement,
the tree and the ECO stage lowered the threshold of the paths that missed.
The first layout's setup at the ECO stage rose from +0.8 ps after routing
to +15.3 ps. Its sign-off run failed ``frozen`` on the pins::

    fail pins: 158 changes: hclk (was M4 0.0 183.072 0.084 183.096,
    is M4 0.0 159.36 0.084 159.384), ...

The pin script places each group of pins within its span by the netlist's
connections, so a new netlist gives new places. The grade's settings now
name release 1.1's LEF, and the floorplan copies each signal pin's layer
and rectangle from it (``flow/pins.tcl``). Release 1.1's database is built
by the other branch of the script, and its routed DEF kept its md5 sum.

The second layout left two slew violations after the repair::

    _5155_/B                              320.0  340.1  -20.1 (VIOLATED)
    load_slew23787/A                      320.0  340.0  -20.0 (VIOLATED)

Both are loads of one net that the repair itself added, a BUFx2 that drives
160 um of wire (34.4 fF) across the spine. The repair prices its new nets on
global route wires, and this one came out of detailed routing 18% slower
than that estimate allowed. The grade's repair keeps 25% of the slew limit
in hand instead of 10%, and the third layout has no violation.

3 Figures of the third layout
=============================

The own checks of the third layout gave the figures below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Setup at SS, hold at FF (flow)     +12.8 ps, +10.5 ps, no slew or capacitance
                                   violation, 0 router violations
SLVT share                         12,667 of 60,741 cells (20.9%), LVT 8,065,
                                   RVT 40,009
PHY transmit at SS                 164.9 ps of 185 ps used (+20.1 ps), hold
                                   +10.5 ps at FF
PHY receive at SS                  135.3 ps used (+49.7 ps), hold +44.7 ps at
                                   FF
Clock targets                      register skew 25.8 ps at SS (62.5 ps
                                   allowed), SRAM lead 59.2 to 88.0 ps at SS
                                   (32.7 to 50.9 ps at FF), PHY pin 4.8 ps
                                   ahead of its registers
Floorplan and chains               pass, 17 chains of 7,972 flops
PHY keep-out                       pass
Scan shift                         pass, 17 chains
Equivalence with the patched RTL   pass, 5,547 points, 13 s
LEF against release 1.1's          same size, 197 pins and pin shapes
Models against the flat netlist    every port group positive at SS and FF
                                   (``doc/integration.rst`` section 12.2)
=================================  ==========================================

Against the start point, the grade's worst setup paths of each class are
listed below (ps, SS). The delay counts from the launching clock pin, and
the thresholds are those of the cells on the path.

===============================  ============================  ============================
Class                            Release 1.2 at 625 ps         Grade, first layout
===============================  ============================  ============================
Error event (``error_q``)        -45.5, 599.2, 1/5/12          +15.4, 549.2, 1/9/8
Sequencer state                  -35.1, 576.0, 8/0/0           +79.8, 478.0, 2/3/7
(``stopped_n_q``)
Reset fan-out                    -24.1, 575.1, 7/1/2           +112.1, 452.0, 3/5/1
(``receive_index[5]``)
Crossbar slot                    -23.1, 569.5, 10/0/0          +40.1, 516.7, 4/4/3
(``g_slot[12].operand_q``)
Write-back (bank 3 ``wdata``,    -15.9, 465.6, 4/2/1           +57.5, 391.4, 1/1/4
est.)
Load input (``load_error_q``)    -5.8, 587.1, 4/1/0            +29.8, 556.9, 4/0/2
===============================  ============================  ============================

Each entry gives the slack, the delay and the count of RVT, LVT and SLVT
cells on that endpoint's worst path. The error event's worst path now
starts at ``rx_addr_q2`` and is 50 ps shorter, with the same depth and more
LVT, so resynthesis and free placement gave that class its time without
any exception. No RTL change was needed and synthesis retimed no register.

4 Sign-off trials
=================

The first layout went through a sign-off run of its own and was stopped
once ``frozen`` had failed. Its bench, gate-level, coverage and mutant
checks failed on two runs of the locked testbench at 625 ps, which now
stand in ``signoff/pending``:

- ``test=order`` aborts with ``write at timeline cycle 75 acknowledged at
  254, after 241``. The case's deadline counts clk cycles set for 680 ps,
  while the write crosses on the 10 ns hclk. The run passes at 680 ps and
  fails at 650, 640, 630, 625, 620 and 600 ps.
- ``test=error_stop`` aborts with ``access for timeline edge 100 made at
  116``, so the testbench's access placement lands one hclk period late.
  This record first put that down to the host clock keeping one phase
  against clk at 625 ps. Record r20 found the cause in the testbench's
  rounding of its clock to 626 ps (section 3 there). The run passes at
  620, 630 and 680 ps.

Neither failure compares the design with the model: both are the
testbench's own checks of its stimulus. A change to the testbench or its
cases is outside this release, since both are locked for it.

A second trial ran on the third layout. It passed ``frozen``, ``lvs``,
``electrical``, ``parasitics``, ``slack`` and ``corners`` (both modes at SS,
TT and FF), with the bench, gate-level, coverage and mutant checks open on
the rows above, and was then killed by the kernel for memory while the
``make signoff`` of record r19 ran its first two sign-off runs beside it.
Its drop, DRC and power checks did not run, and the whole check set of the
grade is that of record r19.
