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
