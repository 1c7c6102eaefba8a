# ============================================================================
# leu_model.py : cycle model of leu_tile at its ports
# ============================================================================

# Bank words carry a mask of known bits beside their value. A word that was
# never written reads as unknown, and results that depend on it are left out
# of the comparison. Register traffic is applied at the edge that the caller
# gives, because its crossing latency is only bounded.

from collections import defaultdict

LANES = 16
VERSION = 1

STOPPED, ARMED, RUNNING, DRAINING = range(4)

CONTROL, STEPS, STATUS, POSITION, CYCLES, IDENT = range(6)

START, STOP, LINK_CLEAR = 1, 2, 4

TARGET_SEQUENCER, TARGET_TERM, TARGET_SELECT, TARGET_BANK = range(4)

MASK64 = (1 << 64) - 1

# Edges after issue
READ_EDGE = 3
TRACE_CYCLE = 7
WRITE_EDGE = 8

# A change of rst_n sampled at edge a reaches the port flops at edge a + 2
# and the rest of the main domain at edge a + 3.
RESET_PORTS = 2
RESET_STATE = 3
RESET_RELEASE = 4


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def step_word(reads, writes, trace=False):
    word = 0
    for bank, address in enumerate(reads):
        word |= (address & 0x7F) << (7 * bank)
    for bank, address in enumerate(writes):
        word |= (address & 0x7F) << (35 + 7 * bank)
    if trace:
        word |= 1 << 63
    return word


def select_word(selects, term_enables, bank=0, bit=0, write=False):
    word = 0
    for k, value in enumerate(selects):
        word |= (value & 0x1FF) << (9 * k)
    word |= (term_enables & 0xFF) << 72
    word |= (bank & 3) << 80
    word |= (bit & 63) << 82
    if write:
        word |= 1 << 88
    return word


def term_word(terms):
    """terms: list of up to 8 (enable mask, polarity mask) pairs."""
    word = 0
    for j, (enables, polarity) in enumerate(terms):
        word |= (enables & 0xFF) << (16 * j)
        word |= (polarity & 0xFF) << (16 * j + 8)
    return word


def header(target, unit, start, count):
    return (target & 0xF) | (unit & 0xF) << 8 | (start & 0xFF) << 16 | ((count - 1) & 0xFF) << 32


def packet(target, unit, start, words):
    """Beats of one load packet."""
    beats = [header(target, unit, start, len(words))]
    for word in words:
        if target in (TARGET_TERM, TARGET_SELECT):
            beats.append(word & MASK64)
            beats.append(word >> 64 & MASK64)
        else:
            beats.append(word & MASK64)
    return beats


def last_step(word_index, steps):
    return min(4 * word_index + 3, steps - 1)


def words_per_cycle(steps):
    return (steps + 3) // 4


# ----------------------------------------------------------------------------
# Lane evaluation in three values (None is unknown)
# ----------------------------------------------------------------------------

def evaluate_lane(term, select, operands):
    unknown = False
    for j in range(8):
        if not select >> (72 + j) & 1:
            continue
        value = 1
        term_unknown = False
        for i in range(8):
            if not term >> (16 * j + i) & 1:
                continue
            polarity = term >> (16 * j + 8 + i) & 1
            operand = operands[i]
            if operand is None:
                term_unknown = True
            elif operand ^ polarity == 0:
                value = 0
                break
        if value == 0:
            continue
        if term_unknown:
            unknown = True
        else:
            return 1
    return None if unknown else 0


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Expected outputs of one timeline
# ----------------------------------------------------------------------------

class Timeline:
    def __init__(self, length):
        self.length = length
        self.trace = {}
        self.transmit = {}
        self.ready = [None] * length
        self.register_values = {}
        self.import_reads = 0
        self.import_checked = 0
        self.window_errors = []
        self.load_edges = []


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class LeuTile:
    def __init__(self):
        self.sequencer = [None] * 256
        self.term = [[None] * 256 for _ in range(LANES)]
        self.select = [[None] * 256 for _ in range(LANES)]
        self.banks = [[(0, 0)] * 128 for _ in range(5)]
        self.reset_main()

    # -- resets and memories ---------------------------------------------

    def reset_main(self):
        self.state = STOPPED
        self.counter = 0
        self.steps_last = 255
        self.start_pending = False
        self.stop_pending = False
        self.sync_error = False
        self.window_error = False
        self.load_error = False
        self.cycle_count = 0
        self.cycles = 0
        self.receive_parity = 0
        self.receive_index = 0
        self.begin_edge = None
        self.stop_edge = None
        self.drain_end = None
        self.load_header = None
        self.load_remaining = 0
        self.load_half = None

    def forget_memories(self):
        self.sequencer = [None] * 256
        self.term = [[None] * 256 for _ in range(LANES)]
        self.select = [[None] * 256 for _ in range(LANES)]
        self.banks = [[(0, 0)] * 128 for _ in range(5)]

    @property
    def steps(self):
        return self.steps_last + 1

    @property
    def parity(self):
        return self.cycle_count & 1

    # -- program load ----------------------------------------------------

    def load_idle(self):
        return self.load_header is None

    def load_beat(self, beat):
        if self.state != STOPPED:
            raise ModelError("load beat while not stopped")
        if self.load_header is None:
            target = beat & 0xF
            unit = beat >> 8 & 0xF
            self.load_header = {
                "target": target,
                "unit": unit,
                "address": beat >> 16 & 0xFF,
                "discard": target > TARGET_BANK or (target == TARGET_BANK and unit > 3),
            }
            if self.load_header["discard"]:
                self.load_error = True
            self.load_remaining = (beat >> 32 & 0xFF) + 1
            self.load_half = None
            return
        packet_state = self.load_header
        target = packet_state["target"]
        unit = packet_state["unit"]
        address = packet_state["address"]
        if packet_state["discard"]:
            self._word_done()
        elif target == TARGET_SEQUENCER:
            self.sequencer[address] = beat
            self._word_done()
        elif target == TARGET_BANK:
            self.banks[unit][address & 0x7F] = (beat, MASK64)
            self._word_done()
        elif self.load_half is None:
            self.load_half = beat
        else:
            word = self.load_half | beat << 64
            self.load_half = None
            if unit < LANES:
                memory = self.term if target == TARGET_TERM else self.select
                memory[unit][address] = word
            self._word_done()

    def _word_done(self):
        packet_state = self.load_header
        depth = 128 if packet_state["target"] == TARGET_BANK else 256
        packet_state["address"] = (packet_state["address"] + 1) % depth
        self.load_remaining -= 1
        if self.load_remaining == 0:
            self.load_header = None
            if self.start_pending:
                self.start_pending = False
                self._arm()

    def _arm(self):
        self.state = ARMED
        self.cycles = 0

    # -- registers -------------------------------------------------------

    def write_register(self, address, value):
        if address == CONTROL:
            if value & START and self.state == STOPPED:
                if self.load_idle():
                    self._arm()
                else:
                    self.start_pending = True
            if value & STOP:
                if self.state == ARMED:
                    self.state = STOPPED
                elif self.state == RUNNING:
                    self.stop_pending = True
            if value & LINK_CLEAR and self.state == STOPPED:
                self.cycle_count = 0
                self.receive_parity = 0
                self.receive_index = 0
        elif address == STEPS:
            if self.state == STOPPED:
                self.steps_last = value & 0xFF
        elif address == STATUS:
            if value >> 8 & 1:
                self.sync_error = False
            if value >> 9 & 1:
                self.window_error = False
            if value >> 10 & 1:
                self.load_error = False

    def read_register(self, address):
        """Returns the value and the mask of bits that the model predicts."""
        if address == STEPS:
            return self.steps_last, 0xFFFFFFFF
        if address == STATUS:
            value = (self.state | self.start_pending << 2 | self.stop_pending << 3
                     | self.sync_error << 8 | self.window_error << 9 | self.load_error << 10)
            return value, 0xFFFFFFFF
        if address == POSITION:
            value = (self.counter | self.parity << 8 | self.receive_index << 16
                     | self.receive_parity << 24)
            return value, 0xFFFFFFFF
        if address == CYCLES:
            return self.cycles, 0xFFFFFFFF
        if address == IDENT:
            return LANES | VERSION << 8, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    # -- one step --------------------------------------------------------

    def _read_step(self, step, timeline):
        word = self.sequencer[step["step"]]
        if word is None:
            raise ModelError("step %d has no sequencer word" % step["step"])
        reads = []
        for bank in range(4):
            reads.append(self.banks[bank][word >> (7 * bank) & 0x7F])
        import_address = word >> 28 & 0x7F
        import_address ^= step["parity"] << 6
        reads.append(self.banks[4][import_address])

        results = []
        for lane in range(LANES):
            term = self.term[lane][step["step"]]
            select = self.select[lane][step["step"]]
            if term is None or select is None:
                raise ModelError("lane %d step %d not loaded" % (lane, step["step"]))
            operands = []
            for k in range(8):
                value = select >> (9 * k) & 0x1FF
                if value >= 320:
                    operands.append(0)
                    continue
                data, known = reads[value >> 6]
                bit = value & 63
                operands.append(data >> bit & 1 if known >> bit & 1 else None)
            results.append(evaluate_lane(term, select, operands))
            for k in range(8):
                value = select >> (9 * k) & 0x1FF
                if 256 <= value < 320 and _operand_used(term, select, k):
                    timeline.import_reads += 1
                    if operands[k] is not None:
                        timeline.import_checked += 1

        step["results"] = results
        step["word"] = word
        return results

    # -- timeline --------------------------------------------------------

    def run(self, length, syncs=(), receive=None, resets=None, writes=None, reads=None,
            loads=None, start_edge=None):
        """Advance the main clock over edges 0 to length-1.

        syncs: edges at which sync_start is sampled high.
        receive: {edge X: word}, the PHY drives the word after edge X.
        resets: {edge: cycles}, rst_n sampled low from that edge on.
        writes, reads: {edge: [(address, value)]} and {edge: [address]}.
        loads: [(first edge, beat)] offered on the load port in order.
        start_edge: edge at which a written start is taken.
        """
        syncs = set(syncs)
        receive = dict(receive or {})
        resets = dict(resets or {})
        writes = writes or {}
        reads = reads or {}
        loads = list(loads or [])
        timeline = Timeline(length)

        pending_reads = defaultdict(list)
        pending_writes = defaultdict(list)
        pending_imports = defaultdict(list)
        trace_out = {}
        transmit_out = {}
        transmit_word = [0, 0]

        reset_until = -1
        load_index = 0

        # ports held low from edge a + 2 up to the cycle before release acts
        ports_low = set()
        reset_at_state = {}
        for start, cycles in resets.items():
            ports_low.update(range(start + RESET_PORTS, start + cycles + RESET_PORTS))
            reset_at_state[start + RESET_STATE] = (start, cycles)
            for edge in receive:
                if start - 4 <= edge <= start + cycles + RESET_RELEASE:
                    raise ModelError("received word at %d too close to a reset" % edge)

        for edge in range(length):
            # Outputs from edge a + 2 on are dropped, and so are bank writes
            # from edge a + 3 on. Steps issued before the reset reached the
            # sequencer die in the pipeline.
            if edge in reset_at_state:
                start, cycles = reset_at_state[edge]
                for when in [w for w in trace_out if w >= start + RESET_PORTS]:
                    del trace_out[when]
                for when in [w for w in transmit_out if w >= start + RESET_PORTS]:
                    del transmit_out[when]
                for when in [w for w in pending_writes if w >= edge]:
                    del pending_writes[when]
                pending_reads.clear()
                if any(pending_imports.values()):
                    raise ModelError("import write pending at reset %d" % start)
                self.reset_main()
                reset_until = start + cycles + RESET_PORTS

            # bank reads
            for step in pending_reads.pop(edge, []):
                results = self._read_step(step, timeline)
                value = sum((r or 0) << lane for lane, r in enumerate(results))
                known = sum((r is not None) << lane for lane, r in enumerate(results))
                issue = step["issue"]
                if step["word"] >> 63 & 1:
                    trace_out[issue + TRACE_CYCLE] = (value, known)
                s = step["step"]
                if s % 4 == 0:
                    transmit_word = [0, MASK64]
                shift = 16 * (s % 4)
                transmit_word[0] |= value << shift
                transmit_word[1] &= ~((~known & 0xFFFF) << shift) & MASK64
                if s == last_step(s // 4, step["steps"]):
                    transmit_out[issue + WRITE_EDGE] = tuple(transmit_word)
                writes_by_bank = step["word"] >> 35
                for lane, result in enumerate(results):
                    select = self.select[lane][s]
                    if not select >> 88 & 1:
                        continue
                    bank = select >> 80 & 3
                    bit = select >> 82 & 63
                    address = writes_by_bank >> (7 * bank) & 0x7F
                    pending_writes[issue + WRITE_EDGE].append((bank, address, bit, result))

            # local bank writes, lane order so that the higher lane wins
            for bank, address, bit, result in pending_writes.pop(edge, []):
                data, known = self.banks[bank][address]
                data &= ~(1 << bit)
                known &= ~(1 << bit)
                if result is not None:
                    data |= result << bit
                    known |= 1 << bit
                self.banks[bank][address] = (data, known)

            # import writes, window check on the cycle before the write edge
            for word_parity, index, data in pending_imports.pop(edge, []):
                steps = self.steps
                if self.state == RUNNING and steps >= 24:
                    age = self.counter + (steps if word_parity != self.parity else 0)
                    if age - last_step(index, steps) >= 22:
                        self.window_error = True
                        timeline.window_errors.append(edge)
                self.banks[4][word_parity << 6 | index] = (data, MASK64)

            # sequencer
            sync = edge in syncs
            if self.begin_edge == edge:
                self.begin_edge = None
                self.state = RUNNING
                self.counter = 0
                self.receive_index = 0
                self._issue(edge, pending_reads)
            elif self.state == RUNNING:
                if self.stop_edge == edge:
                    self.stop_edge = None
                    self.state = DRAINING
                    self.drain_end = edge + 9
                    self.cycle_count += 1
                    self.cycles += 1
                else:
                    self.counter = (self.counter + 1) % self.steps
                    if self.counter == 0:
                        self.cycle_count += 1
                        self.cycles += 1
                    self._issue(edge, pending_reads)
            elif self.state == DRAINING and edge == self.drain_end:
                self.state = STOPPED
                self.drain_end = None

            if start_edge == edge:
                if self.state != STOPPED or not self.load_idle():
                    raise ModelError("start taken at %d while not idle" % edge)
                self._arm()

            if sync and edge > reset_until:
                if self.state == ARMED:
                    self.begin_edge = edge + 1
                elif self.state == RUNNING and self.stop_edge is None:
                    if self.counter == self.steps - 1:
                        if self.stop_pending:
                            self.stop_pending = False
                            self.stop_edge = edge + 1
                    else:
                        self.sync_error = True

            # receive capture one edge after the PHY drives the word
            if edge - 1 in receive and edge > reset_until:
                index = self.receive_index
                word_parity = self.receive_parity
                pending_imports[edge + 2].append((word_parity, index, receive[edge - 1]))
                index += 1
                if index >= words_per_cycle(self.steps):
                    index = 0
                    self.receive_parity ^= 1
                self.receive_index = index

            # register traffic
            for address, value in writes.get(edge, []):
                self.write_register(address, value)
            for address in reads.get(edge, []):
                timeline.register_values[(edge, address)] = self.read_register(address)

            # load port
            ready_before = edge > 0 and timeline.ready[edge - 1]
            if load_index < len(loads) and loads[load_index][0] <= edge and ready_before:
                if any(start < edge < start + RESET_STATE for start in resets):
                    raise ModelError("load beat at %d lost in a reset" % edge)
                self.load_beat(loads[load_index][1])
                timeline.load_edges.append(edge)
                load_index += 1

            ready = self.state == STOPPED and start_edge != edge + 1
            timeline.ready[edge] = 0 if edge in ports_low else int(ready)

        if load_index < len(loads):
            raise ModelError("load beats left at the end of the timeline")
        for when, value in trace_out.items():
            if when < length:
                timeline.trace[when] = value
        for when, value in transmit_out.items():
            if when < length:
                timeline.transmit[when] = value
        if any(pending_reads.values()) or any(pending_writes.values()) or any(pending_imports.values()):
            raise ModelError("pipeline busy at the end of the timeline")
        return timeline

    def _issue(self, edge, pending_reads):
        step = {
            "step": self.counter,
            "issue": edge,
            "parity": self.parity,
            "steps": self.steps,
        }
        pending_reads[edge + READ_EDGE].append(step)


def _operand_used(term, select, k):
    for j in range(8):
        if select >> (72 + j) & 1 and term >> (16 * j + k) & 1:
            return True
    return False
