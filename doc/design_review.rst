.. ==========================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ==========================================================================

==============================
Dawn-LEU tile: design review
==============================

1 Review
========

The plan was reviewed by readers who had no part in it. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show with a failing case. The plan was then fixed. Later work that
changes the architecture is reviewed in the same way.

Sections cited as plan and spec are those of "Dawn-LEU tile: implementation
plan" and "Dawn-LEU tile: ports, registers, timing". A test is a run
(``+test=NAME``) of the testbench ``tb/leu_tile_tb.sv``, and a run record is
kept under ``runs/``.

The readers recomputed the following and found them consistent: the word
widths, the pipeline edges, the crossbar numbering, the receive latency (3 of
4 cycles), the macro area (51,100 um2), the SRAM pin sides and orientations,
and the timing table, whose worst path (PHY transmit) still closes with a
scan flop at SS.

2 Findings
==========

The findings of the review are listed below with their fixes.

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Fix, or reason for none                         Covered by
====  ==============================================  ======  ==============================================  ============================
R1    The receive pointer advanced on every word and  High    Import address {parity, index}. The index       ``+test=import``
      wrapped at 128. At N = 200 each design cycle            wraps after ceil(N/4) words and toggles the
      began at word 50k mod 128, at N = 12 a fixed            parity, and the import read address has its
      import address read a word of the wrong design          top bit XORed with the design-cycle parity
      cycle, and a reset of one tile shifted every            (spec 6.2, 6.3).
      later word.
R2    The rule "nearest 80,000 cells" could give 18   High    ``LANES`` is 10 to 16, below 10 only above      Run record r01,
      or 20 lanes, which need 72 or 80 bits for four          about 110,000 cells. The throughput check is    ``+test=random``,
      steps in a 64-bit transmit word. The                    at least ``LANES`` a cycle (plan 2.2, 11).      ``+test=workload``
      throughput check, fixed at 16, failed every
      count below 16.
R3    Eight pods with 13 to 14 um channels were       High    Channel fixed at 12 um with taps placed by      Run records r02 and r03,
      371.5 to 379.5 um wide, more than the 366 um            script. The outline is derived from the pods    ``tests/check_floorplan.py``
      core that 56% at 1.25:1 gave, and the band              and bands (about 368 x 295 um) and utilization
      stack took its whole height.                            is reported against 56% (plan 4).
R4    The sequencer SRAM and five banks at the spine  High    Memories and merge moved to the centre of the   Run records r02, r03, r06
      centre (at least 58.5 um wide) covered the              link band, the PHY to about x = 40 to 130 um,   (density, bank read and
      channel mouths of lanes 3, 4, 11 and 12. The            and a write register stage added (write at      write-back slack),
      rows left there needed about 96% density,               edge 8, seen from step s+6) (plan 3, 4).        ``+test=loop``
      where the bank bus starts and every write-back
      arrives.
R5    ``ld_ready`` was low only while running. A      High    ``ld_ready`` is high only while stopped and     ``+test=order``
      start taken during a packet left load open              out of reset. A start waits until the load
      while armed, so beats after ``sync_start``              unit is between packets with no write pending
      wrote an SRAM that the run reads, and in                (spec 5.1, 7.2).
      draining a beat met the last write-back on a
      bank write port.
R6    ``rst_n`` reached synchronously reset logic     High    Both resets pass through ``leu_reset_sync``,    ``+test=reset``,
      without a synchronizer. At the first edge some          the handshakes and SRAM enables are gated by    ``+test=crossing``,
      flops took reset and others did not, a beat             the synchronized reset, and the minimum length  four-state reset simulation
      was accepted while the load unit reset,                 is 4 cycles (plan 7, spec 11).
      ``tx_valid`` stayed high and a bank write
      landed with cleared data.
R7    The cell ceiling of 160,000 admits a            Med.    None to the limit, which covers the spread of   Run record r01
      120,000-cell netlist, which the build machine           synthesis settings. The sizing rule lowers
      cannot sign off in one level (about 110,000             ``LANES`` above about 110,000 cells (plan
      cells).                                                 2.2).
R8    The SRAM clock lead of 50 to 100 ps shrinks at  Low     None to the design. The lead, the hold slack    Run records r04, r06,
      FF, which leaves 2 to 18 ps of hold margin at           at SRAM inputs and the hold buffers there are
      SRAM inputs (est.). This is marginal but does           measured at SS and FF after the first clock     ``make clocks``
      not fail.                                               tree (plan 6).
====  ==============================================  ======  ==============================================  ============================

The write-back merge of R4 was found in the spine after the first routing,
because the placer pulled it towards the lanes. A placement region now holds
it beside the banks (record r06).

The measurements for R8 on the layout of release 1.1 (record r13, section
2) are listed below. Every SRAM clock pin leads its registers by 50 to
100 ps at SS, and hold at the SRAM inputs is met at both corners.

====================================  =============  =============
Figure                                SS             FF
====================================  =============  =============
SRAM clock lead, min / mean / max     62.0 / 71.9    30.1 / 38.5
(ps)                                  / 84.1         / 46.9
Worst hold slack at SRAM inputs (ps)  84.3           26.7
Hold buffers on SRAM inputs           23 of 1,679    23 of 1,679
====================================  =============  =============

The final run that covers each row is listed below. Record r14 is the
whole sign-off run of release 1.1 from a clean checkout (``make signoff``),
whose bench check runs every test named above, and record r13 holds the
clock measurements of the same layout.

======  ======================================================================
Row     Final run
======  ======================================================================
R1      Record r14, bench check (``+test=import``)
R2      Record r01 (``LANES``), record r14 (bench and the workload figure)
R3      Record r14 (placement, goals) and ``tests/check_floorplan.py`` in it
R4      Record r14 (slack of the bank read and write-back paths), bench check
        (``+test=loop``)
R5      Record r14, bench check (``+test=order``)
R6      Record r14, bench check (``+test=reset``, ``+test=crossing``) and the
        four-state reset run of ``make signoff``
R7      Record r14 (size)
R8      Record r13 (``make clocks``), record r14 (``make clocks``
        in ``make signoff``)
C1-C6   Record r14, bench check (the tests named in section 3)
======  ======================================================================

3 Further cases
===============

Six further cases were found by reading the plan against its link and
register rules. The specification now settles each as listed below.

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Specification now                               Covered by
====  ==============================================  ======  ==============================================  ============================
C1    Early steps read imported words that had not    High    Link delay 1 to 8 cycles, start skew at most 2  ``+test=window``,
      arrived, because the link delay and the start           cycles, first safe step last + 20 - N, and a    ``+test=import``
      skew were unbounded.                                    late write sets the sticky import window error
                                                              bit (spec 6.4).
C2    Linked tiles stopped in different design        High    A stop is held pending until a ``sync_start``   ``+test=stop``
      cycles, because each took the stop at its own           aligned to a design-cycle boundary (spec 7.2).
      boundary.
C3    A restart after an odd number of design cycles  High    The design-cycle and receive parities are kept  ``+test=window``
      read the wrong import half, because arming              across stop and start, and are cleared only by
      cleared the parities.                                   ``rst_n`` or the link clear command (spec 6.2,
                                                              6.3).
C4    Late words from a stopping partner offset the   High    The index is cleared by the ``sync_start``      ``+test=window``
      receive index for the whole next run, because           that begins the run, and linked tiles are both
      the index was cleared at arming.                        stopped before either is armed (spec 6.2,
                                                              7.2).
C5    A host reset during a register write could      High    The fields are captured in ``hclk`` registers   ``+test=crossing``
      write mixed address and data, because the main          without reset at the request and held until
      side sampled the request fields straight from           the main domain is done (spec 9.1, 11).
      the ports.
C6    A main reset alone could make an already        High    The main acknowledge is kept through a main     ``+test=crossing``
      acknowledged start a second time.                       reset while the request is still high, so an
                                                              access is never made twice, and the host side
                                                              drops its internal request on the acknowledge
                                                              (spec 11).
====  ==============================================  ======  ==============================================  ============================

4 Stop on error (release 1.2)
=============================

The change of release 1.2 (STEPS bit 8, spec 7.3) was reviewed before its
patch was written, by a reader who got only the specification and the change
as asked. The reader worked the cases below through the text edge by edge,
and the specification was then fixed. The reader also found consistent: a
sync that is not aligned followed by an aligned sync one edge later, window
errors at both edges of an aligned sync, an error while armed (which cannot
occur), a host stop and an error at one edge, a start or STEPS write at the
edge of an error, a clear at the edge of an error, ``N`` = 1, ``N`` < 24 and
``N`` = 256, a new start with the sticky bits still set, the state and
CYCLES read back after an error stop, link clear, and IDENT (0x0210).
``+test=error_stop`` is the run of the patched testbench that was added for
this change (eco/stop_on_error.patch).

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Specification now                               Covered by
====  ==============================================  ======  ==============================================  ============================
E1    A late word stops tile A at its next aligned    High    The error stop is local. The host stops the     ``+test=error_stop``
      sync, while partner B, which sees no error,             partner on stop pending or an error bit, and    (window error as the
      keeps running. The text claimed that linked             clears both links before the next start, as     cause, then link clear and
      tiles still stop at the same boundary.                  after a reset of one tile (spec 7.3).           restart)
E2    A sync at the edge at which the state becomes   High    A sync sampled at ``E`` is judged by the state  ``+test=error_stop`` (sync
      draining could count as a sync error while              held between ``E`` and ``E + 1``, and syncs     held high through the
      running and leave a stop pending into the next          may be high at any edges (spec 2, 7.2, 10).     stop, sync at the edge
      run. A sync one edge after the sync that                                                                after the start)
      begins a run was undefined.
E3    A STEPS write at the edge that takes a pending  Med.    An access is made at one ``clk`` edge ``T``. A  ``+test=error_stop``
      start, and a host stop at the edge at which             STEPS write and a start are judged by the       (accesses placed at ``A - 1``,
      the state becomes draining, had no outcome.             state before ``T``, a stop by the state after   ``A`` and ``A + 1``)
                                                              it, and a stop at the draining edge is ignored
                                                              (spec 9.2).
E4    With a sequencer that syncs only to stop, or a  Med.    Stated: the error stop waits for an aligned     ``+test=error_stop`` (stop
      STEPS value unlike its count, an error stop is          sync and may never be taken, and only           never taken, ended by
      never taken.                                            ``rst_n`` then ends the run (spec 7.3).         ``rst_n``)
E5    STEPS read-back while not stopped was           Med.    STEPS reads return the value in use in every    ``+test=error_stop`` (STEPS
      undefined, since bit 8 was said to be read and          state (spec 7.3).                               read in each state)
      written only while stopped.
E6    An access made in the main domain just before   Med.    It is acknowledged and not repeated, and its    ``+test=reset``,
      ``rst_n`` takes effect, and an access during            effect on a register that the reset clears is   ``+test=crossing``,
      both resets, had no outcome.                            lost. With both resets an access is made at     ``+test=error_stop`` (both
                                                              most once (spec 11).                            resets)
E7    The ordering table had no reset rows for a      Low     Rows for ``rst_n`` and ``hrst_n`` alone with    ``+test=error_stop`` (each
      pending error stop.                                     the bit set (spec 10).                          reset with an access in
                                                                                                              the first cycle after it)
E8    Bits 10:9 of STEPS had no read value, so a      Low     Unlisted bits of a listed register read 0 and   ``+test=error_stop`` (0x7FF
      write of 0x7FF had no expected read.                    ignore writes (spec 9.2).                       reads 0x1FF)
E9    In the first layout of the patch the window     High    The error event is registered before it makes   Record r16 (ECO timing),
      check's path into the stop pending register             a stop pending, as a stop command is. It is     ``+test=error_stop``
      missed setup by 106.6 ps at SS, because it              pending from the edge of its error bit, and
      ends late in the cycle (start: 9.9 ps slack).           stop pending reads 1 one edge later (spec
                                                              7.3).
====  ==============================================  ======  ==============================================  ============================

E9 was found by the ECO's routed timing after the review, and not by the
reader. It moved the read-back of stop pending by one edge and left every
other outcome as reviewed.

A later reading of the reference model found that it resets the sequencer
state one edge after the ports (``RESET_STATE = 3`` against
``RESET_PORTS = 2``), where the specification said that ``rst_n`` takes
effect at edge ``a + 2`` for everything. The case below was simulated on the
patched RTL and run through the model. Both give the same result at every
port and register, so the model and the RTL are right, and the text was
fixed.

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Specification now                               Covered by
====  ==============================================  ======  ==============================================  ============================
E10   A 32-step program writes bank 0 word 40 in      Low     The edges are given by group: ports after       ``+test=reset`` and
      every step, with ``rst_n`` sampled low at               ``a + 2`` and ``b + 2``, control registers at   ``+test=error_stop`` hold
      edges 20 to 23. Step 11's write-back at                 ``a + 3`` and from ``b + 3``, the last SRAM     the write-back and the
      ``a + 2`` lands, so the next run traces                 write and access at ``a + 2``, a load beat at   state edges. No run places
      0x1FFF in RTL and model, where the old text             ``a + 1`` or ``a + 2`` dropped, and received    a load beat, an access or a
      gave 0x0FFF. A load beat at ``a + 1`` is taken          words taken from ``b + 3`` (spec 11).           received word at those
      and lost, a STEPS write at ``a + 2`` is                                                                 edges in releases 1.2 and
      acknowledged and lost, and a word captured at                                                           1.3. The grade's
      ``b + 2`` is dropped.                                                                                   ``+test=reset`` does from
                                                                                                              release 1.4 (section 6).
====  ==============================================  ======  ==============================================  ============================

5 1600 MHz grade (release 1.3)
==============================

The grade's plan (plan section 13) was reviewed before the grade was signed
off, by a reader who got only the specification, the plan and the grade's
locked targets. The reader recomputed the budgets and worked the cases
below, and the plan was then fixed. The reader also found consistent: the
185 ps PHY share and the 22 ps derate on its arc, the inside shares of the
ports (340, 312.5 and 376 ps), the 62.5 ps skew target, the 625 ps bounds of
the register port's crossings, the scaled currents (148.5 mA in all) and the
drop estimate, the SRAM write window (475 ps) and input hold at FF, the
crossbar and sequencer state budgets, the SLVT headroom, the cell counts and
the die area. The locked figures 39.8% (270 of 680 ps is 39.71%) and
1.029 mW (0.945 x 1.088 = 1.028) are rounded the harder way by 0.6 ps and
0.001 mW, and stand.

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Plan now                                        Covered by
====  ==============================================  ======  ==============================================  ============================
G1    Four classes were given only their miss,        Med.    Each class is given its miss and 10 ps, the     Record r18 (slack by class
      though the repair keeps 10 ps of margin: the            operand class two LVT cells (about 28 ps),      on the first layout)
      error event 46 of 55.5 ps, the reset fan-out            and the endpoint under 0.1 ps is named as
      24 of 34.1, the write-back 16 of 25.9 and the           unclassed (plan 13.1, 13.2).
      load inputs 6 of 15.8. The operand class had
      no source, and the classes held 178 of 179
      endpoints.
G2    The error event's worst path has 12 SLVT cells  Med.    Stated that no threshold change alone closes    Record r18: ``error_q`` at
      of 18, so an all-SLVT path gains about 52 ps            the class and that the time must come from      +15.4 ps, its worst path
      of the 55.5 needed. The reader proposed a               resynthesis of the sequencer at 625 ps and      549.2 ps, 50 ps shorter
      two-cycle path from STEPS.                              free placement, which the first layout must     than at the start, with no
                                                              show (plan 13.2). No multicycle path is set.    exception
G3    The PHY pin's 15 ps lead at SS is about 8 ps    Med.    Corrected (plan 13.3). The lead is kept,        ``flow/phy_report.tcl`` in
      at FF, not 15. With a balanced pin transmit             because transmit hold at FF would sit at the    ``make grade-own-checks``,
      gains 15 ps at SS and keeps 10.7 ps of hold,            10 ps repair margin, and the pin is judged by   record r18
      at the repair margin, so a tree a few ps                transmit and receive slack at both corners.
      later adds a hold buffer on every transmit
      pin.
G4    The link limits count cycles. A link of         Med.    Plan 13 gives the limits at 625 ps (``D``       Integration notes section
      5.44 ns, legal at 680 ps, is 9 cycles at                within 5.0 ns, start skew within 1.25 ns),      12 (a chip requirement, not
      625 ps. With the partner 2 cycles late, the             and the integration notes make them a           testable in the tile)
      word for step ``last + 20`` is written after            requirement on the chip.
      its read and, for ``N`` >= 24, the import
      window error is set, which stops a run with
      stop on error set.
G5    The receive share charged the PHY pin's skew    Low     The skew is defined as a cost, launch less      ``flow/phy_report.tcl``
      as if the pin led its receive registers, and            capture, and the receive figure is the pin
      the rows did not add to their totals.                   after the receive register's clock. The totals
                                                              are the report's (plan 13.3).
G6    "Raising the threshold" was written for LVT     Low     Written as lowering the threshold (plan 13.2,   None needed
      and SLVT, whose threshold is lower.                     13.6).
G7    60,200 um2 over 108,560 um2 is 55.5%, not 56%,  Low     Utilization given on the core of                ``tests/check_floorplan.py``
      and the period figures of sections 2 to 11              106,951.6 um2 (plan 13.8), and ``rst_n``,       in ``make grade-own-checks``
      (``rst_n`` 2.72 ns, 68 ps skew, the 240 ps              the skew, the PHY share and the link limits
      PHY share) were not restated for 625 ps.                at 625 ps in the table of plan 13.
====  ==============================================  ======  ==============================================  ============================

The reader also noted what the documents cannot show: the synchronizers'
resolution time at 625 ps (no time constant is given for the kit's flops),
whether the PHY is rated for 625 ps, and whether synthesis with every
threshold stays under 28% SLVT before the routed check.


6 Testbench correction of the 1600 MHz grade (release 1.4)
==========================================================

The grade runs its bench on a copy with two further patches
(``grade_1600/bench_period.patch`` and ``grade_1600/reset_edges.patch``).
The first corrects the bench's clock and derives every host-side span of
the cases from interface section 9.1. The second adds the runs that E10
found missing. A reader who got the specification, release 1.2's bench and
cases, and the first patch looked for a check that the patch weakens, with
runs of its own on variants of the RTL. Its two findings are below with
their fixes. A second reader checked the fixes and the second patch and
found B3 and B4, neither weaker than release 1.2's bench at 680 ps, which
were then fixed as well.

====  ==============================================  ======  ==============================================  ============================
ID    Failing case                                    Sev.    Fix                                             Covered by
====  ==============================================  ======  ==============================================  ============================
B1    At exactly 625 ps a 10 ns hclk is 16 clk        High    The bench's hclk comes from ``+hclk_ns``, and   Fault ``access_phase``
      periods, so every hclk edge falls 560 ps after          the grade gives 10.016 ns (16 ps of walk a      fails ``+test=reset``; the
      a clk edge. The check that the access delay is          cycle, within sign-off's 1% of 10 ns). The      variant passed every run
      equal over 24 accesses can no longer fail: a            generator takes the same value for its spans.   without the fix
      design that takes the request at every other            The bench aborts when hclk is a whole number
      clk edge passed all 12 runs (it fails at 626            of clk periods within 2 ps.
      and 680 ps).
B2    The write deadline was the cycle of the         Med.    The bench judges the deadline at the cycle in   A variant with a third
      latest acknowledge, but the bench compared it           which ``reg_ack`` is seen                       acknowledge flop (8 hclk
      after the handshake's last 4 hclk cycles, so a          (``host_ack_cycle``).                           cycles) passes ``stop``,
      design acknowledging in 5 hclk cycles aborted.                                                          ``order``, ``crossing`` and
      This rejected designs that meet section 9.1.                                                            ``error_stop``; fault
                                                                                                              ``ack_late.patch`` (9
                                                                                                              cycles) fails
B3    The deadline of a write that is acknowledged    Low     The generator refuses a write whose deadline    The generator's error on
      after its timeline has ended cannot fail,               is at or past the timeline's last cycle, and    the old ``reset`` timeline
      because the bench's timeline cycle stops at             the timeline of the STEPS write at ``a + 2``    (``write at 49 acknowledged
      the last one. One record had this: the STEPS            runs to its deadline and 2 cycles more.         by cycle 176, after the
      write placed at ``a + 2`` in ``reset.hex``                                                              timeline of 89 cycles``)
      (deadline 176, timeline of 89 cycles).
B4    Nothing checked that the cases were generated   Low     Every case file begins with a record of the     The ``reset`` run with
      for the hclk that the bench runs. With the              clk and hclk periods it was made for, in ps,    ``+hclk_ns=10.1``, and the
      10.016 ns cases and ``+hclk_ns=10.1`` the               and the bench aborts when its own periods       cases for 680 ps run at
      ``reset`` run passed. Cases made for a longer           differ.                                         625 ps, both abort
      hclk than the bench runs would loosen every
      span.
====  ==============================================  ======  ==============================================  ============================

The reader found sound: the clock change (edges at 680 ps unchanged, 16 clk
edges in every hclk cycle at 625 ps), the committed cases (regenerated bit
for bit), that no timeline is shorter and no trace, transmit, receive, load,
sync or read event or read mask is lost, that every write now has a deadline
no later than the locked one, and that every one of 125 host operations of
the cases at 625 ps lands in the span that the generator gives it (the
nearest 70 edges inside). The reader did not run the gate-level runs or
periods other than 0.625, 0.626 and 0.68 ns.

B2's fix moves the effective bound of the deadline check to section 9.1's
own: an acknowledge 9 hclk cycles after the fork (one cycle to the falling
edge that raises ``reg_req`` and 8 to ``reg_ack``). Release 1.2's deadline of
166 clk cycles, counted after the handshake's end, had held the acknowledge
to about 7.3 hclk cycles after the fork at 680 ps, which is tighter than
the specification. The bench's own check of at most 8 hclk cycles from
``reg_req`` to ``reg_ack``, which is unchanged, binds every access.

The second reader found sound: the hclk guard (it aborts at 10 ns and at
10.001 ns against 625 ps, and with no ``+hclk_ns``), that every write has a
deadline judged where the bench sees ``reg_ack``, the model's rules of
section 11 for the new timelines, and that a design that wrote a dropped
beat, took the ``b + 2`` word or kept the STEPS write would change a
transmitted word or a register read. It ran only ``+test=reset`` and did
not check the placement of an access on a design whose access edge
depends on the phase of hclk (fault ``access_phase`` fails the measurement
of the access edge there), or received words near edge ``a``, which no
record places.

