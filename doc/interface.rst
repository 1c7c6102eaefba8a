.. ==========================================================================
.. interface.rst : ports, registers and transfers of leu_tile
.. ==========================================================================

=========================================
Dawn-LEU tile: ports, registers, timing
=========================================

1 Overview
==========

The tile ``leu_tile`` evaluates one share of a compiled user netlist. Each
cycle it issues one step of a stored program, reads five 64-bit words of net
values, routes any of the 320 bits read to 128 operand slots, evaluates one
sum of products in each of ``LANES`` lanes (16), and writes the results back
into the net memory by bit. Results of every four steps leave through the link
PHY, and words received from the partner tile on the next chip are written
into an import bank.

All behaviour below is at the tile's ports and at the pins of the PHY macro
``u_phy``, which the testbench drives as the partner tile. Cycle numbers refer
to rising edges of ``clk`` unless ``hclk`` is named.

2 Ports
=======

The ports are listed by interface in the following table. ``LANES`` is 16.

=================  =====  ======  ======  ===========================================
Port               Dir    Width   Clock   Function
=================  =====  ======  ======  ===========================================
``clk``            in     1               Main clock, 680 ps
``rst_n``          in     1       async   Main reset, active low
``hclk``           in     1               Host clock, 10 ns, asynchronous to ``clk``
``hrst_n``         in     1       async   Host reset, active low
``ld_valid``       in     1       clk     Program load beat valid
``ld_data``        in     64      clk     Program load beat
``ld_ready``       out    1       clk     Program load beat accepted when high
``sync_start``     in     1       clk     Chip step sync, high at any edges
``trace_valid``    out    1       clk     Trace word valid
``trace_result``   out    LANES   clk     Lane results of one traced step
``reg_req``        in     1       hclk    Register request (four-phase)
``reg_write``      in     1       hclk    1 for a write, 0 for a read
``reg_addr``       in     4       hclk    Register word address
``reg_wdata``      in     32      hclk    Write data
``reg_ack``        out    1       hclk    Register acknowledge
``reg_rdata``      out    32      hclk    Read data, valid while ``reg_ack`` is high
``scan_en``        in     1               Scan shift enable, 0 in function
``scan_mode``      in     1               Scan mode, 0 in function
``scan_in``        in     17              Scan chain inputs, chain 16 on ``hclk``
``scan_out``       out    17              Scan chain outputs
=================  =====  ======  ======  ===========================================

The PHY macro ``link_phy`` (instance ``u_phy``) has the pins below. Its
timing arcs count from its ``clk`` pin, which the tile drives from ``clk``.

================  =====  ======  =============================================
Pin               Dir    Width   Function
================  =====  ======  =============================================
``clk``           in     1       PHY clock, 60 ps internal insertion delay
``tx_valid``      in     1       Transmit word valid
``tx_data``       in     64      Transmit word
``rx_valid``      out    1       Received word valid
``rx_data``       out    64      Received word
``VDD``, ``VSS``  inout          Supply on M8 along the top edge
================  =====  ======  =============================================

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0 and ``scan_in`` is
ignored. In ``scan_mode`` the reset synchronizers are bypassed, so ``rst_n``
and ``hrst_n`` act directly.

3 Data formats
==============

3.1 Net numbering
-----------------

Local net ``n`` (0 to 32767) is bit ``n mod 64`` of word ``(n / 64) mod 128``
of bank ``n / 8192``, for banks 0 to 3. Bank 4 is the import bank of 128
words. An operand select ``v`` names bit ``v mod 64`` of the word read from
bank ``v / 64`` in the same step. A select from 320 to 511 reads 0.

3.2 Step word
-------------

Each sequencer SRAM word holds one step, laid out as below.

=========  ======================================================
Bits       Field
=========  ======================================================
6:0        Read address of bank 0
13:7       Read address of bank 1
20:14      Read address of bank 2
27:21      Read address of bank 3
34:28      Read address of import bank 4 (see section 6.3)
41:35      Write address of bank 0
48:42      Write address of bank 1
55:49      Write address of bank 2
62:56      Write address of bank 3
63         Trace flag
=========  ======================================================

3.3 Lane select word
--------------------

Each lane has a 256 x 128 select SRAM, one word a step, laid out as below.
Bits 127 to 89 are ignored.

=========  ======================================================
Bits       Field
=========  ======================================================
9k+8:9k    Operand select ``k``, for ``k`` = 0 to 7 (bits 71:0)
79:72      Term enables, bit ``72+j`` for term ``j``
81:80      Destination bank (0 to 3)
87:82      Destination bit (0 to 63)
88         Write enable
=========  ======================================================

3.4 Lane term word
------------------

Each lane has a 256 x 128 term SRAM, one word a step. Term ``j`` (0 to 7)
uses bits ``16j+15:16j``. Bit ``16j+i`` enables literal ``i`` of term ``j``,
and bit ``16j+8+i`` is its polarity (1 takes the complement of operand
``i``).

The lane result of a step is computed as follows::

    literal(j, i) = not enable(j, i) or (operand(i) xor polarity(j, i))
    term(j)       = term_enable(j) and AND over i of literal(j, i)
    result        = OR over j of term(j)

A lane with no enabled term gives 0. An enabled term with no enabled literal
gives 1.

3.5 Write-back
--------------

A lane whose select word has the write enable set writes its result into bit
``destination bit`` of the word at the step's write address of bank
``destination bank``. Other bits of that word are kept. When two lanes name
the same bank bit in one step, the higher-numbered lane is written. The import
bank is never written by a lane.

4 Step pipeline and result visibility
=====================================

Step ``s`` of a design cycle is *issued* at the edge ``I(s)`` at which the
step counter takes the value ``s``. Its events follow at fixed edges.

=============  ============================================================
Edge           Event
=============  ============================================================
I(s)           Step counter holds ``s``
I(s) + 3       Five banks read at the step's read addresses
I(s) + 7       Trace register loaded (``trace_valid`` high in the next cycle)
I(s) + 8       Results written into the local banks
=============  ============================================================

A bank read at the same edge as a write to the same word returns the old
word. A result written by step ``s`` is therefore read by steps ``s+6``
onward in the same run, and by steps ``s+5`` and earlier it is not. The
compiler may rely on visibility at ``s+8`` and later. Results of steps that
cross a design-cycle boundary follow the same rule, since design cycles run
back to back.

While running, ``I(s+1) = I(s) + 1`` and step ``N-1`` is followed by step 0
of the next design cycle with no gap.

5 Program load
==============

5.1 Transfers
-------------

A beat is transferred at a rising edge of ``clk`` at which ``ld_valid`` and
``ld_ready`` are both high. ``ld_data`` and ``ld_valid`` must be stable while
``ld_valid`` waits for ``ld_ready``. ``ld_ready`` is high only while the
sequencer is stopped and the main domain is out of reset, and is low in the
cycle in which a start is taken (section 7.2). The load unit never holds
``ld_ready`` low while stopped for any other reason.

5.2 Packets
-----------

A packet is a header beat followed by its data beats, with no gap required.

=========  ======================================================
Header     Field
=========  ======================================================
3:0        Target: 0 sequencer, 1 term SRAM, 2 select SRAM,
           3 local bank, 4 to 15 reserved
11:8       Lane (targets 1 and 2) or bank 0 to 3 (target 3)
23:16      Start word address
39:32      Word count minus one (1 to 256 words)
other      Ignored
=========  ======================================================

The words of a packet are written at consecutive addresses from the start
address, wrapping at the memory's depth (256 for SRAMs, 128 for banks, whose
address uses bits 22:16). A sequencer or bank word takes one beat. A lane SRAM
word takes two beats, low half (bits 63:0) first. A bank word is written
whole, with every bit enabled.

A reserved target, or a bank number above 3, accepts and discards the packet's
data beats (one beat a word) and sets the sticky load error bit at the edge
after its header. Words are written in beat order, and all writes of a packet
are made within 3 cycles of its last beat.

6 Link
======

6.1 Transmit
------------

The results of steps ``4m`` to ``4m+3`` of a design cycle form transmit word
``m``, with step ``4m+k`` in bits ``16k+15:16k`` (lane ``l`` in bit
``16k+l``). A design cycle of ``N`` steps sends ``W = ceil(N/4)`` words. When
``N`` is not a multiple of 4 the last word holds fewer steps and its unused
bits are 0.

Word ``m`` is driven on ``tx_data`` with ``tx_valid`` high for exactly one
cycle, the cycle after edge ``I(last) + 8``, where ``last`` is the highest
step of the word. ``tx_valid`` is low in every other cycle, and ``tx_data``
is 0 whenever ``tx_valid`` is low.

6.2 Receive
-----------

A word is received in each cycle in which the PHY drives ``rx_valid`` high
after an edge ``X``. It is written into the import bank at edge ``X + 3`` and
is read by bank reads at edge ``X + 4`` onward, which is within the 4 cycles
that the architecture fixes. A bank read at edge ``X + 3`` of the same word
returns the old word.

The write address is ``{parity, index}``. The 6-bit receive index counts the
words received, and after ``W`` words it returns to 0 and the receive parity
toggles. An index at or past ``W``, as after STEPS is made smaller, counts on
to 63 and returns to 0 without toggling the parity. The index is cleared when
``sync_start`` begins a run (section 7.2), so each run's words start at index
0. The receive parity is kept across stop and start, and is cleared only by
``rst_n`` and by the link clear command. A word driven after edge ``X`` is
counted at edge ``X + 2``, so an index clear at ``X + 2`` or later comes after
it.

Words are received in every state except reset. Words that arrive while the
main domain is in reset are dropped.

6.3 Import reads and the design-cycle parity
--------------------------------------------

Design cycles are counted from ``rst_n`` or the link clear command, across
stops and starts, and the design-cycle parity ``p`` is that count mod 2. A
design cycle is counted, in CYCLES and in the parity, at the edge after its
step ``N-1`` is issued. A run begins with the design cycle that follows the
last one completed. A step reads import word ``{a6 xor p, a5..a0}``, where
``a`` is its bank 4 read address and ``p`` the parity of its own design cycle.
With ``a6 = 1`` a program reads the half that holds the previous design
cycle's words, and with ``a6 = 0`` the half that is being filled with the
current design cycle's words.

6.4 Link timing limits
----------------------

The partner tile runs the same step count ``N``. The link delay ``D``, from
the edge at which the partner's PHY samples a word to the edge after which the
local PHY drives it, lies from 1 to 8 cycles. The start skew between the two
tiles' step 0 is at most 2 cycles either way. From these limits, a word ``m``
whose highest step is ``last`` is safe to read from step
``last + 20 - N`` of the next design cycle (from ``last + 20`` within its own
design cycle). For ``N = 256`` every word of the previous design cycle may be
read from step 19 on.

While running with ``N >= 24``, the tile checks each received word for a
write after its first safe read, and sets the sticky import window error bit
by the rule below. The tile computes the word's age from the step counter
``t`` held in the cycle before the write edge, adding ``N`` when the word's
parity differs from ``p``. The error is set when ``age - last >= 22``. A word
is judged by its parity, so one that arrives about two design cycles late is
taken for a word of the current design cycle and is not caught. No check is
made while stopped, armed or draining, or when ``N < 24``, where a word can
arrive a whole design cycle late and its parity no longer tells its age.

7 Sequencer
===========

7.1 States
----------

The sequencer has the states below, read in the status register.

======  ==========  ========================================================
Code    State       Meaning
======  ==========  ========================================================
0       stopped     No steps issued, program load allowed
1       armed       Waiting for ``sync_start`` to begin at step 0
2       running     One step issued every cycle
3       draining    No steps issued, pipeline and transmit still busy
======  ==========  ========================================================

7.2 Start, sync and stop
------------------------

A start command is taken while stopped, once the load unit is between packets
with no write pending. Until then it is held pending, and the start pending
bit reads 1. A pending start is taken 3 edges after the last beat of a packet
(1 edge after a discarded packet) unless a header is accepted in between, so
packets sent with no gap hold it off. The state reads armed from the edge at
which the start is taken, unless a stop made at the edge before returns the
sequencer to stopped at that edge (section 9.2). ``ld_ready`` is low in the
cycle before the edge at which the start is taken. A start in any other state
is ignored.

``sync_start`` is sampled at every edge, and may be high at any number of
edges in a row. A sync sampled at edge ``E`` is judged by the state held
between ``E`` and ``E + 1``. When that state is armed, step 0 is issued at
edge ``E + 1``, the state becomes running and the receive index is cleared,
unless a stop made at ``E`` returns the sequencer to stopped at ``E + 1``
(section 9.2). A sync while stopped or draining is ignored.

While running, a sync sampled at edge ``E`` is aligned when step ``N-1`` is
issued at edge ``E``, that is when it marks the boundary between two design
cycles. A sync that is not aligned sets the sticky sync error bit and
changes nothing else. The chip sequencer may pulse ``sync_start`` at every
boundary or only when it means the tiles to stop.

A stop command while armed returns the sequencer to stopped at the next edge
(section 9.2). A stop command while running is held pending (stop pending
reads 1) and is taken at the next aligned sync. Step 0 of a new design cycle
is then not issued, the state becomes draining at edge ``E + 1``, and stopped
at edge ``E + 10``, after the last bank write and the last transmit word.
Tiles that hold a stop request therefore stop at the same boundary. A stop
while draining, or while stopped with no pending start taken at the next edge,
is ignored. While no aligned sync arrives, a pending stop waits.

The link clear command, taken only while stopped, clears the design-cycle
parity, the receive parity and the receive index. Linked tiles must both be
stopped before either is armed, and after a reset of one tile alone the host
stops both and clears both links before the next start.

7.3 Stop on error
-----------------

STEPS bit 8 is the stop-on-error bit (release 1.2). While it is 1, each
error event while running also makes a stop pending, and that stop is taken
exactly as a pending stop command is (section 7.2): at the next aligned sync,
so that the tile stops on a design-cycle boundary. The error events are the
ones that set the sync error bit (a sync that is not aligned) and the import
window error bit (section 6.4). An event counts whether or not its bit
already reads 1. The error bits themselves are set and cleared as before, and
clearing them does not withdraw the stop.

Edges are counted as in section 7.2. An error event at edge ``A`` is the edge
at which it sets its bit. For a sync sampled at edge ``E`` that is not
aligned, ``A = E + 1``, and for a received word written at edge ``X + 3``
(section 6.2), ``A = X + 3``. The stop is pending from edge ``A``, as a stop
command made at ``A`` would be (section 9.2). An aligned sync sampled at ``A``
or later takes it. Unless one sampled at ``A`` has taken it, the stop pending
bit is set at edge ``A + 1``, one edge after the error bit, so a read made at
``A + 1`` can show the error bit alone. An aligned sync sampled at edge ``E``
therefore takes every stop that is pending before edge ``E + 1`` and none that
becomes pending at ``E + 1``.

Bit 8 is written only while stopped, like bits 7:0, so a run keeps the value
that it started with. STEPS reads return the value in use in every state.
Release 1.1 reads 0 in bit 8 and ignores it on write.

The error stop is local to the tile. An error seen by one tile is not an
error at its partner, which keeps running and no longer receives words. The
host must therefore stop the partner when it sees stop pending or an error
bit, and then, as after a reset of one tile alone, clear both links before the
next start. A stop caused by an error waits for an aligned sync like any
other stop. With a chip sequencer that syncs only to stop, or with a STEPS
value that differs from the sequencer's step count, it may never be taken,
and only ``rst_n`` then ends the run.

The cases in which an error event meets another request are listed in
section 10.

8 Trace
=======

Each step whose trace flag is set drives its lane results on
``trace_result`` (lane ``l`` on bit ``l``) with ``trace_valid`` high for one
cycle, the cycle after edge ``I(s) + 7``. ``trace_result`` is 0 while
``trace_valid`` is low.

9 Register port
===============

9.1 Handshake
-------------

The host uses a four-phase handshake on ``hclk``. It raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` valid, and holds them until
``reg_ack`` rises. The tile captures the request fields in ``hclk`` registers
at the first edge at which it samples ``reg_req`` high while idle, and the
main domain uses only those copies. The tile raises ``reg_ack`` once the
access has been made in the main domain. For a read, ``reg_rdata`` holds the
register value while ``reg_ack`` is high. It is 0 for a write and while
``reg_ack`` is low. The host then
lowers ``reg_req``. ``reg_ack`` is still high at the first ``hclk`` edge that
samples ``reg_req`` low, and falls at the next edge. A new request is sampled only after
``reg_ack`` has been low for one ``hclk`` cycle. An access takes at most 8
``hclk`` cycles from ``reg_req`` to ``reg_ack`` while both clocks run at
speed.

9.2 Registers
-------------

The registers are listed below. Unlisted addresses, and unlisted bits of
listed registers, read 0 and ignore writes. Write data bits 31 to 11 are
reserved and ignored by every register.

=======  ==========  ======  =====================================================
Addr     Name        Access  Fields
=======  ==========  ======  =====================================================
0        CONTROL     W       bit 0 start, bit 1 stop, bit 2 link clear;
                             reads 0
1        STEPS       RW      bits 7:0 last step ``N-1``, reset value 255;
                             bit 8 stop on error, reset value 0 (section
                             7.3); a write while not stopped is ignored
2        STATUS      R/W1C   bits 1:0 state, bit 2 start pending, bit 3 stop
                             pending, bit 8 sync error, bit 9 import window
                             error, bit 10 load error; writing 1 to bits 10:8
                             clears them
3        POSITION    R       bits 7:0 step counter, which holds the last step
                             issued while not running (0 after ``rst_n``);
                             bit 8 design-cycle parity, bits 21:16 receive
                             index, bit 24 receive parity
4        CYCLES      R       design cycles completed since the last start was
                             taken
5        IDENT       R       bits 7:0 ``LANES``, bits 15:8 version 2
                             (version 1 in release 1.1)
=======  ==========  ======  =====================================================

The command bits of CONTROL act in the order start, stop, link clear when
written together. An access is made in the main domain at one ``clk`` edge
``T``. A read made at ``T`` returns the values held before ``T``. A start
made at ``T`` is taken at ``T + 1`` at the earliest. A stop or link clear made
at ``T`` acts at ``T + 1``. A STEPS write and a start command are judged by
the state held before ``T``, so a STEPS write at the edge that takes a
pending start is applied to that run. A stop command is judged by the state
held after ``T``. While armed, or when a pending start is taken at ``T + 1``,
the stop returns the sequencer to stopped at ``T + 1``, and a sync sampled at
``T`` issues no step. While running the stop is pending from ``T``, so an
aligned sync sampled at ``T`` or later takes it, and the stop pending bit is
set at ``T + 1``. A stop made at the edge at which the state becomes draining
is ignored. The link clear acts if the sequencer is stopped both before and
after ``T + 1``, or is returned to stopped at ``T + 1`` by a stop. Host
accesses and load or run traffic never meet on a resource, since register
writes change only the sequencer's own registers.

10 Ordering rules
=================

Where requests meet on one address or resource the outcome is as follows.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
Two lanes name one bank bit             The higher-numbered lane is written
Bank read and write of one word,        The read returns the old word
same edge
Receive write and step read of one      The read returns the old word
import word, same edge
Load beat against a run                 Cannot occur: ``ld_ready`` is low
                                        unless stopped
Start written during a packet           Held pending until the load unit is
                                        idle (section 7.2)
Stop followed at once by a load         Load waits for stopped, after the
                                        last write-back
Sync in each state                      Section 7.2
Select value 320 to 511                 Operand reads 0
Two command bits in one write           Start, then stop, then link clear
Error event with stop on error at       A stop pending before edge ``E + 1``
edge ``E + 1`` of an aligned sync       is taken and the state is draining;
sampled at ``E``                        otherwise the error's stop is pending
                                        from ``E + 1`` and taken at the next
                                        aligned sync
Error event at the sampling edge        The stop is pending from ``E`` and
``E`` of an aligned sync                taken at ``E + 1``
Error event while a stop is pending     No further effect, one stop is taken
Error event and host stop at one edge   One stop, pending and taken as
                                        either would be alone
Error event and host start or STEPS     The start and the write are ignored,
write at one edge                       as the state is running; the error's
                                        stop is pending
Error event at the edge at which the    The state is draining and stop
state becomes draining                  pending reads 0; the error bit is set
Error bit cleared at the edge of an     The bit reads 1 (setting wins, as in
error event                             release 1.1); a stop made pending
                                        earlier stays pending
Error events while stopped, armed or    Cannot occur: both checks run only
draining                                while running
Sync at the edge at which the state     Ignored, as the state after it is
becomes draining                        draining; stop pending reads 0
Sync at edge ``E + 1`` after the sync   Not aligned for ``N > 1``: the sync
at ``E`` that begins a run              error bit is set at ``E + 2``
``rst_n`` with stop on error set and    STEPS reads 255 (bit 8 is 0), stop
an error stop pending                   pending and the error bits read 0,
                                        the state reads stopped
``hrst_n`` alone with stop on error     STEPS, the error bits and a pending
set                                     stop are kept; the stop is taken at
                                        the next aligned sync
======================================  =======================================

11 Resets
=========

Each reset is sampled by its own synchronizer, so the logic behind it enters
and leaves reset at an edge of its clock. Control registers are reset, and
SRAM contents are kept. The port handshakes act one edge ahead of the control
registers, so that no port accepts a transfer while the logic behind it is
in reset. For ``rst_n`` first sampled low at edge ``a`` of ``clk`` and first
sampled high again at edge ``b``, the edges are listed below. ``hrst_n`` acts
the same way on ``hclk``, with ``reg_ack`` as its port and the host side's
registers as its control registers.

===========================================  ===========================  ===========================================
Event                                        Assertion                    Release
===========================================  ===========================  ===========================================
``ld_ready``, ``trace_valid``, ``tx_valid``  low after edge ``a + 2``     ``ld_ready`` high after edge ``b + 2``
Control registers                            reset at edge ``a + 3``      act from edge ``b + 3``
Last SRAM write (write-back, load, receive)  at edge ``a + 2``
Register access in the main domain           last made at edge ``a + 2``  next made at edge ``b + 3`` at the earliest
``sync_start`` and received words                                         taken from edge ``b + 3``
===========================================  ===========================  ===========================================

A load beat accepted at edge ``a + 1`` or ``a + 2`` is dropped, as the load
unit is reset before it writes the beat. A packet in progress is abandoned,
so the first beat after the reset is a header, and a lane word whose second
beat is dropped is not written. A step whose write-back falls at
edge ``a + 2`` is written, and later ones are not. A received word captured
before edge ``b + 3`` is dropped. A register access made at edge ``a + 2`` is
acknowledged, and its effect on a register that the reset clears is lost.

==========  ================  ======================================================
Reset       Minimum length    Effect of this reset alone
==========  ================  ======================================================
``rst_n``   4 ``clk`` cycles  Sequencer stopped, pending commands, pipeline, trace,
                              transmit and receive cleared; STEPS to 255 with stop
                              on error 0; parities, index and sticky bits cleared;
                              received words dropped.
                              An access made in the main domain before the reset
                              takes effect is acknowledged and not repeated, and
                              its effect on a register that the reset clears is
                              lost. One that waits is made after the reset ends.
``hrst_n``  4 ``hclk``        Host side cleared and ``reg_ack`` low. An access in
            cycles            progress is made in full in the main domain or not at
                              all, and is not acknowledged. The main domain's
                              registers, STEPS with its stop-on-error bit
                              included, are kept.
==========  ================  ======================================================

Both clocks must run during a reset. Outside a reset, ``hclk`` may stop while
no access is in progress, and ``clk`` while the sequencer is stopped. A
waiting access is made once ``clk`` runs. Either reset may be applied alone or
with the other, at any time, and transfers may begin in the first cycle after
it ends. With both resets the effects of both apply. An access in progress
is then made at most once and is not acknowledged, and a host that keeps
``reg_req`` high through both makes a new access once they end.

At power-up both resets are asserted, and ``rst_n`` must stay asserted until
``hrst_n`` has been asserted for at least 5 ``hclk`` cycles. The main domain
can't tell a request left in the host side's registers at power-up from one
that has waited through a main reset, so the host side must be cleared first.
A host that keeps ``reg_req`` high through ``hrst_n`` makes a new access once
the reset ends.
