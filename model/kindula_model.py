# ==============================================================================
# kindula_model.py : bit-exact reference model of Kindula-DDC
# ==============================================================================

import itertools
import math
from collections import deque

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

TAPS        = 8
LINE_BEATS  = 512
LINE_PIXELS = 1024
LINE_MOD    = 512
FIFO_DEPTH  = 16
BIAS_MIN    = -2048
BIAS_MAX    = 2047
COUNT_MAX   = 2047

CORE_NS     = 0.88888
RING_NS     = 10.0
TRANSFER_NS = 60.0

# Timing allowances in core cycles. The model places events to the core cycle
# where the specification fixes them and uses these windows where it does not.
TAKE_MIN      = 2
NEAR_MARGIN   = 150
TIME_TOLERANCE = 1e-6
APPLY_SPREAD  = 8
FLAG_SPREAD   = 8
BLINE_SPREAD  = 40
RESET_RECORDS = 700
TRANSFER_SURE = 7
RING_PHASES   = (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 0.999)

# Start-up of the bench. Cycle 0 ends at least START_CYCLES core periods
# after power-up. A late ring clock (S) first rises within one ring period
# after its S nanoseconds, and its reset pin is sampled low at ring edges 0
# to RING_START_EDGES, so the ring's logic is reset to the edge after.
START_CYCLES     = 24
RING_START_EDGES = 8
RING_READY_EDGES = 12

FLAG_NAMES = ("fifo_overflow", "line_dropped", "header_mismatch", "framing")
DEFAULT_SETTINGS = (0, 0, 3, 0)


def set_core_period(core_ns):
    """Core clock period in ns, and the allowances that follow from it."""
    global CORE_NS, RING_CYCLE, TAKE_MAX, SNAPSHOT_AGE, SNAPSHOT_NEW
    CORE_NS = core_ns
    RING_CYCLE = RING_NS / CORE_NS
    TAKE_MAX = math.ceil(TRANSFER_NS / CORE_NS)
    SNAPSHOT_AGE = math.ceil(12 * RING_CYCLE) + 20
    SNAPSHOT_NEW = 10 * RING_CYCLE


set_core_period(CORE_NS)


class Unspecified(Exception):
    """A situation that the interface specification leaves open."""


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def kernel_taps(kernel_set, taps=TAPS):
    return [signed(kernel_set >> (8 * j), 8) for j in range(taps)]


def edge_model(rendered, kernel_set, taps=TAPS):
    h = kernel_taps(kernel_set, taps)
    modeled = []
    for i in range(len(rendered)):
        total = 0
        for j in range(taps):
            if i - j >= 0:
                total += h[j] * rendered[i - j]
        modeled.append(min(max((total + 32) >> 6, 0), 255))
    return modeled


def sat12(value):
    return min(max(value, BIAS_MIN), BIAS_MAX)


def clamp_shift(k):
    return min(max(k, 3), 10)


def loop_step(b, c0, c1, m0, m1, k):
    return sat12(b + ((16 * (c0 + c1 - m0 - m1)) >> k) - (b >> (k - 1)))


def residual(c, m, b_line):
    return 16 * c - 16 * m - b_line


def line_runs(captured, modeled, b_line, threshold):
    runs = []
    start = None
    peak = 0
    for i in range(len(captured)):
        e = abs(residual(captured[i], modeled[i], b_line))
        if e > 16 * threshold:
            if start is None:
                start = i
                peak = 0
            peak = max(peak, e)
        elif start is not None:
            runs.append((start, i - start, peak))
            start = None
    if start is not None:
        runs.append((start, len(captured) - start, peak))
    return runs


def after(a, b):
    return 1 <= (a - b) % LINE_MOD <= 255


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

def defect_record(beam, line, start, length, peak):
    return ((beam & 1) << 62) | ((line & 0x1FF) << 53) | ((start & 0x3FF) << 43) \
        | ((length & 0x7FF) << 32) | ((peak & 0x1FFF) << 19)


def overflow_record(beam, first_line, last_line, count):
    return (1 << 63) | ((beam & 1) << 62) | ((last_line & 0x1FF) << 53) \
        | ((count & 0x7FF) << 32) | ((first_line & 0x1FF) << 10)


# ------------------------------------------------------------------------------
# Ring frames
# ------------------------------------------------------------------------------

FRAME_BITS = 128
FRAME_ALL  = (1 << FRAME_BITS) - 1
BEAM_BASE  = (0, 26)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def put(low, width, value):
    return (value & ((1 << width) - 1)) << low


def settings_bits(beam, enable, threshold, shift, initial_bias):
    base = BEAM_BASE[beam]
    return put(base + 1, 1, enable) | put(base + 2, 8, threshold) \
        | put(base + 10, 4, shift) | put(base + 14, 12, initial_bias)


def status_bits(flags, b_lines, counts):
    value = 0
    for beam in (0, 1):
        for i, name in enumerate(FLAG_NAMES):
            value |= put(53 + 4 * beam + i, 1, flags[beam].get(name, 0))
    value |= put(61, 12, b_lines[0]) | put(73, 12, b_lines[1])
    value |= put(85, 11, counts[0]) | put(96, 11, counts[1])
    return value


def update_frame(beam0=None, beam1=None, kernel=None, clear=None, extra=0):
    value = extra
    for beam, settings in ((0, beam0), (1, beam1)):
        if settings is not None:
            value |= put(BEAM_BASE[beam], 1, 1) | settings_bits(beam, *settings)
    if kernel is not None:
        value |= put(52, 1, 1) | put(53, 7, kernel[0]) | put(60, 64, kernel[1])
    if clear is not None:
        value |= put(124, 1, 1) | (clear & put(53, 71, FRAME_ALL))
    return value


# Capture frame field map: name -> (low bit, width)
CAPTURE_FIELDS = {}
for _beam in (0, 1):
    _base = BEAM_BASE[_beam]
    CAPTURE_FIELDS[(_beam, "en")]  = (_base + 1, 1)
    CAPTURE_FIELDS[(_beam, "thr")] = (_base + 2, 8)
    CAPTURE_FIELDS[(_beam, "k")]   = (_base + 10, 4)
    CAPTURE_FIELDS[(_beam, "ib")]  = (_base + 14, 12)
    for _i, _name in enumerate(FLAG_NAMES):
        CAPTURE_FIELDS[(_beam, _name)] = (53 + 4 * _beam + _i, 1)
    CAPTURE_FIELDS[(_beam, "bline")] = (61 + 12 * _beam, 12)
    CAPTURE_FIELDS[(_beam, "drop")]  = (85 + 11 * _beam, 11)


def frame_effect(value, known):
    """Decode an update frame into the settings, kernel write and clear it carries."""
    def need(low, width):
        mask = put(low, width, FRAME_ALL)
        if known & mask != mask:
            raise Unspecified("update frame bits %d..%d are not known" % (low, low + width - 1))
        return field(value, low, width)

    beams = []
    for beam in (0, 1):
        base = BEAM_BASE[beam]
        if need(base, 1):
            beams.append((need(base + 1, 1), need(base + 2, 8), need(base + 10, 4),
                          signed(need(base + 14, 12), 12)))
        else:
            beams.append(None)
    kernel = None
    clear = None
    if need(52, 1):
        kernel = (need(53, 7), need(60, 64))
    elif need(124, 1):
        status = need(53, 71) << 53
        flags = tuple(tuple(field(status, 53 + 4 * beam + i, 1) for i in range(len(FLAG_NAMES)))
                      for beam in (0, 1))
        clear = (flags, (field(status, 85, 11), field(status, 96, 11)))
    return (beams[0], beams[1], kernel, clear)


# ------------------------------------------------------------------------------
# Beats
# ------------------------------------------------------------------------------

class Beat:
    __slots__ = ("user", "last", "data")

    def __init__(self, user, last, data):
        self.user = user
        self.last = last
        self.data = data

    @property
    def line(self):
        return self.data & 0x1FF

    @property
    def kernel(self):
        return (self.data >> 9) & 0x7F


def header_data(line, kernel=0):
    return ((kernel & 0x7F) << 9) | (line & 0x1FF)


def pixel_data(p0, p1):
    return (p0 & 0xFF) | ((p1 & 0xFF) << 8)


# ------------------------------------------------------------------------------
# Aligner
# ------------------------------------------------------------------------------

class Line:
    """One line started by a header pair (rule 3)."""

    def __init__(self, beam, number, kernel, start):
        self.beam = beam
        self.number = number
        self.kernel = kernel
        self.start = start
        self.end = None
        self.status = "open"
        self.captured = []
        self.rendered = []


def simulate_aligner(beam, captured, rendered, resets, cycles):
    """Cycle model of one aligner (interface specification, sections 2 and 8.1).

    captured: dict cycle -> Beat. rendered: list of (cycle, Beat) in queue order.
    resets: list of (E, F). Returns lines, flag events and rendered transfer log.
    """
    reset_edges = set()
    ready_low = set()
    for e, f in resets:
        reset_edges.update(range(e + 2, f + 2))
        ready_low.update(range(e + 3, f + 3))

    fifo = deque()
    pin = None
    head = None
    skid = None
    ready_reg = True
    seek = True
    line = None
    index = 0
    noted = None
    queue_pos = 0
    offer_from = rendered[0][0] if rendered else 0

    lines = []
    flags = []
    transfers = []

    for t in range(cycles):
        # handshake
        ready = ready_reg and t not in ready_low
        offer = None
        if queue_pos < len(rendered) and max(rendered[queue_pos][0], offer_from) <= t:
            offer = rendered[queue_pos][1]
        transfer = offer is not None and ready

        # aligner decision
        c_head = fifo[0] if fifo else None
        r_head = head
        write = pin is not None
        full = len(fifo) == FIFO_DEPTH
        pop_c = False
        pop_r = False
        lost = False
        if t not in reset_edges:
            if seek:
                c_hdr = c_head is not None and c_head.user
                r_hdr = r_head is not None and r_head.user
                if c_head is not None and not c_hdr:
                    pop_c = True
                if r_head is not None and not r_hdr:
                    pop_r = True
                if c_hdr and r_hdr:
                    c = c_head.line
                    r = r_head.line
                    if c == r:
                        pop_c = True
                        pop_r = True
                        line = Line(beam, c, r_head.kernel, t)
                        lines.append(line)
                        index = 0
                        seek = False
                        noted = None
                    elif after(c, r):
                        pop_r = True
                        flags.append((t, "header_mismatch"))
                    else:
                        # c before r, lines 256 apart included
                        pop_c = True
                        flags.append((t, "header_mismatch"))
                        flags.append((t, "line_dropped"))
                        noted = c
                elif r_hdr:
                    if noted is not None and not after(r_head.line, noted):
                        pop_r = True
                if c_hdr and not pop_c and full and write:
                    pop_c = True
                    flags.append((t, "line_dropped"))
                    noted = c_head.line
                if full and write and not pop_c:
                    raise Unspecified("beam %d cycle %d: FIFO full in SEEK with no pop" % (beam, t))
            else:
                expect_last = 1 if index == LINE_BEATS - 1 else 0
                framing = False
                for h in (c_head, r_head):
                    if h is not None and (h.user or h.last != expect_last):
                        framing = True
                if not framing and c_head is not None and r_head is not None:
                    pop_c = True
                    pop_r = True
                    line.captured.append(c_head.data)
                    line.rendered.append(r_head.data)
                    index += 1
                    if index == LINE_BEATS:
                        line.end = t
                        line.status = "done"
                        line = None
                        seek = True
                overflow = full and write and not pop_c
                if framing or overflow:
                    if framing:
                        flags.append((t, "framing"))
                    if overflow:
                        flags.append((t, "fifo_overflow"))
                        lost = True
                    line.end = t
                    line.status = "aborted"
                    noted = line.number
                    line = None
                    seek = True
                    pop_c = False
                    pop_r = False

        # clock edge
        if transfer:
            queue_pos += 1
            offer_from = t + 1
            transfers.append((t, offer))
        if t in reset_edges:
            if line is not None:
                line.end = t
                line.status = "reset"
                line = None
            fifo.clear()
            pin = None
            head = None
            skid = None
            ready_reg = True
            seek = True
            noted = None
            continue
        if pop_c:
            fifo.popleft()
        if write and not lost:
            fifo.append(pin)
        pin = captured.get(t)
        if pop_r:
            head = None
        if head is None and skid is not None:
            head = skid
            skid = None
        if transfer:
            if head is None:
                head = offer
            else:
                skid = offer
        ready_reg = skid is None

    return lines, flags, transfers


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

class Command:
    """One stimulus command. frame may be a function of the earlier Q results."""

    def __init__(self, cycle, op, *args, frame=None):
        self.cycle = cycle
        self.op = op
        self.args = args
        self.frame = frame
        self.expect = None
        self.other = None
        self.probe = None

    def text(self):
        a = self.args
        if self.op in ("C", "R"):
            return "%d %s %x %x %x %04x" % (self.cycle, self.op, a[0], a[1], a[2], a[3])
        if self.op == "W":
            return "%d W %032x" % (self.cycle, self.resolved)
        if self.op == "Q":
            text = "%d Q %032x %032x" % (self.cycle, self.expect[0], self.expect[1])
            return text if self.other is None else text + " %032x" % self.other
        if self.op == "E":
            text = "%d E %032x %032x %032x" % (self.cycle, self.resolved, self.expect[0], self.expect[1])
            return text if self.other is None else text + " %032x" % self.other
        if self.op == "V":
            return "%d V %032x %032x %d %d" % (self.cycle, self.expect[0], self.expect[1],
                                               self.probe[0], self.probe[1])
        if self.op == "G":
            return "%d G %d" % (self.cycle, a[0])
        if self.op == "J":
            return "%d J %d %x %d %d %d" % (self.cycle, a[0], a[1], a[2], a[3], a[4])
        if self.op == "X":
            return "%d X %s %d" % (self.cycle, a[0], a[1])
        if self.op == "I":
            return "%d I %x %d" % (self.cycle, a[0], a[1])
        if self.op == "P":
            return "%d P %x %x %x %x" % (self.cycle, a[0], a[1], a[2], a[3])
        if self.op == "END":
            return "%d END" % self.cycle
        return "%d %s %s" % (self.cycle, self.op, " ".join(str(x) for x in a))


def parse_stimulus(text):
    commands = []
    for raw in text.splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        cycle = int(words[0])
        op = words[1]
        rest = words[2:]
        if op in ("C", "R", "P"):
            cmd = Command(cycle, op, *[int(w, 16) for w in rest])
        elif op == "W":
            cmd = Command(cycle, op, frame=int(rest[0], 16))
        elif op == "Q":
            cmd = Command(cycle, op)
            cmd.expect = (int(rest[0], 16), int(rest[1], 16))
            if len(rest) > 2:
                cmd.other = int(rest[2], 16)
        elif op == "E":
            cmd = Command(cycle, op, frame=int(rest[0], 16))
            cmd.expect = (int(rest[1], 16), int(rest[2], 16))
            if len(rest) > 3:
                cmd.other = int(rest[3], 16)
        elif op == "V":
            cmd = Command(cycle, op)
            cmd.expect = (int(rest[0], 16), int(rest[1], 16))
            cmd.probe = (int(rest[2]), int(rest[3]))
        elif op == "G":
            cmd = Command(cycle, op, int(rest[0]))
        elif op == "J":
            cmd = Command(cycle, op, int(rest[0]), int(rest[1], 16), int(rest[2]), int(rest[3]),
                          int(rest[4]))
        elif op == "X":
            cmd = Command(cycle, op, rest[0], int(rest[1]))
        elif op == "I":
            cmd = Command(cycle, op, int(rest[0], 16), int(rest[1]))
        elif op in ("T", "M"):
            cmd = Command(cycle, op, int(rest[0], 16))
        elif op == "S":
            cmd = Command(cycle, op, int(rest[0]))
        else:
            cmd = Command(cycle, op, *rest)
        commands.append(cmd)
    return commands


# ------------------------------------------------------------------------------
# Register ring schedule
# ------------------------------------------------------------------------------

def ring_edge_after(cycle, phase):
    return math.floor(cycle / RING_CYCLE - phase) + 1


def ring_time(edge, phase):
    return (edge + phase) * RING_CYCLE


def late_ring_edge(late_ns, edge):
    """Latest core time of ring edge edge (0 is the first) of a ring clock late_ns late."""
    return (late_ns + RING_NS * (edge + 1)) / CORE_NS - START_CYCLES


def late_ring_bounds(late_ns):
    """Latest core times by which a late ring takes commands and has sent its first snapshot.

    The start-up reset ends at edge F+1 of the ring clock, the edge after
    the last one that samples the reset pin low, and the first snapshot
    follows within 10 ring cycles (interface specification, section 5.3).
    """
    ready = late_ring_edge(late_ns, RING_READY_EDGES)
    snapshot = late_ring_edge(late_ns, RING_START_EDGES + 2) + SNAPSHOT_NEW
    return ready, snapshot


def ring_schedule(ring_ops, ring_resets, phase):
    """Ring edges of every ring op and the frames that its update steps load."""
    steps = {}
    spans = {}
    end = -10 ** 9
    for op_id, cmd in ring_ops:
        start = max(ring_edge_after(cmd.cycle, phase), end + 1)
        if cmd.op == "W":
            for i in range(FRAME_BITS):
                steps[start + i] = (0, 1, 0, (cmd.resolved >> i) & 1, op_id)
            steps[start + FRAME_BITS] = (0, 0, 1, 0, op_id)
            end = start + FRAME_BITS
        elif cmd.op in ("Q", "V"):
            steps[start] = (1, 0, 0, 0, op_id)
            for i in range(1, FRAME_BITS + 1):
                steps[start + i] = (0, 1, 0, 0, op_id)
            end = start + FRAME_BITS
        elif cmd.op == "E":
            steps[start] = (1, 0, 0, 0, op_id)
            for i in range(1, FRAME_BITS + 1):
                steps[start + i] = (0, 1, 0, (cmd.resolved >> (i - 1)) & 1, op_id)
            steps[start + FRAME_BITS] = (0, 1, 1, (cmd.resolved >> (FRAME_BITS - 1)) & 1, op_id)
            end = start + FRAME_BITS
        else:
            steps[start] = tuple(cmd.args) + (op_id,)
            end = start
        spans[op_id] = (start, end)

    resets = []
    ignored = set()
    for cycle, length in ring_resets:
        e = ring_edge_after(cycle, phase)
        resets.append((e, e + length))
        ignored.update(range(e + 2, e + length + 2))

    captures = {}
    updates = []
    if not steps:
        return spans, captures, updates, resets
    reg = 0
    known = FRAME_ALL
    capture_known = put(0, 1, 1) | put(26, 1, 1) | put(52, 1, 1) | put(124, 4, FRAME_ALL)
    first = min(list(steps) + [e for e, _ in resets])
    last = max(list(steps) + [f + 2 for _, f in resets])
    for j in range(first, last + 1):
        if j in ignored:
            reg = 0
            known = FRAME_ALL
            continue
        if j not in steps:
            continue
        capture, shift, update, si, op_id = steps[j]
        if capture:
            reg = 0
            known = capture_known
            captures[op_id] = j
        elif shift:
            reg = (reg >> 1) | (si << 127)
            known = (known >> 1) | (1 << 127)
        if update:
            updates.append((op_id, j, reg, known))

    for op_id, (start, end) in spans.items():
        if op_id in captures and any(start <= j <= end for j in ignored):
            captures[op_id] = None
    return spans, captures, updates, resets


# ------------------------------------------------------------------------------
# Case evaluation
# ------------------------------------------------------------------------------

class Transfer:
    def __init__(self, op_id, low, high, effect, outcome):
        self.op_id = op_id
        self.low = low
        self.high = high
        self.effect = effect
        self.outcome = outcome
        self.options = None


def history_value(history, low, high):
    value = history[0][2]
    for lo, hi, v in history[1:]:
        if hi < low:
            value = v
        elif lo <= high:
            return None
    return value


class World:
    """Settings, kernel table, bias and status along one choice of the open timings."""

    def __init__(self):
        self.table = [None] * 128
        self.beams = [self.beam_defaults() for _ in (0, 1)]
        self.history = {}
        for beam in (0, 1):
            for name, value in self.field_defaults().items():
                self.history[(beam, name)] = [(-10 ** 9, -10 ** 9, value)]
        self.records = {}
        self.last_ready_high = -10 ** 9
        self.counts_unknown = False

    @staticmethod
    def beam_defaults():
        return {"applied": DEFAULT_SETTINGS, "pending": None, "bias": 0, "prev_en": None,
                "flags": {name: 0 for name in FLAG_NAMES}, "bline": 0, "drop": 0}

    @staticmethod
    def field_defaults():
        values = {"en": 0, "thr": 0, "k": 3, "ib": 0, "bline": 0, "drop": 0}
        values.update({name: 0 for name in FLAG_NAMES})
        return values

    def note(self, beam, name, low, high, value):
        history = self.history[(beam, name)]
        if history[-1][2] != value:
            history.append((low, high, value))

    def core_reset(self, e, f):
        for beam in (0, 1):
            self.beams[beam] = self.beam_defaults()
            for name, value in self.field_defaults().items():
                self.note(beam, name, e, f + 3, value)

    def transfer(self, effect, low, high, ready_at):
        beam0, beam1, kernel, clear = effect
        for beam, settings in ((0, beam0), (1, beam1)):
            if settings is not None:
                self.beams[beam]["pending"] = settings
        if kernel is not None:
            self.table[kernel[0]] = kernel[1]
        elif clear is not None:
            flags, counts = clear
            for beam in (0, 1):
                state = self.beams[beam]
                for i, name in enumerate(FLAG_NAMES):
                    if flags[beam][i]:
                        state["flags"][name] = 0
                        self.note(beam, name, low, high, 0)
                if state["drop"] is None:
                    if counts[beam] == COUNT_MAX and low > ready_at:
                        state["drop"] = 0
                else:
                    state["drop"] = max(0, state["drop"] - counts[beam])
                self.note(beam, "drop", low, high, state["drop"])

    def flag(self, beam, name, t):
        self.beams[beam]["flags"][name] = 1
        self.note(beam, name, t, t + FLAG_SPREAD, 1)

    def drops(self, beam, count, low, high):
        state = self.beams[beam]
        if state["drop"] is not None:
            state["drop"] = min(COUNT_MAX, state["drop"] + count)
        self.note(beam, "drop", low, high, state["drop"])

    def counts_lost(self, t):
        for beam in (0, 1):
            self.beams[beam]["drop"] = None
            self.note(beam, "drop", t, t, None)

    def line(self, line):
        state = self.beams[line.beam]
        if state["pending"] is not None:
            state["applied"] = state["pending"]
            state["pending"] = None
        en, thr, k, ib = state["applied"]
        t = line.start
        self.note(line.beam, "en", t, t + APPLY_SPREAD, en)
        self.note(line.beam, "thr", t, t + APPLY_SPREAD, thr)
        self.note(line.beam, "k", t, t + APPLY_SPREAD, clamp_shift(k))
        self.note(line.beam, "ib", t, t + APPLY_SPREAD, ib)
        previous = state["prev_en"] if state["prev_en"] is not None else 0
        load = en == 1 and previous == 0

        if line.status == "aborted":
            if en != previous:
                raise Unspecified("beam %d line %d: aborted line changes the enable"
                                  % (line.beam, line.number))
            return
        if line.status != "done":
            return

        kernel_set = self.table[line.kernel]
        captured = []
        rendered = []
        for cd, rd in zip(line.captured, line.rendered):
            captured += [cd & 0xFF, cd >> 8]
            rendered += [rd & 0xFF, rd >> 8]
        b = ib if load else state["bias"]
        modeled = None
        if kernel_set is not None:
            modeled = edge_model(rendered, kernel_set)
        elif not any(rendered):
            # black rendered line, modeled as 0 by any kernel set
            modeled = [0] * LINE_PIXELS
        if modeled is None or b is None:
            b = None
        else:
            shift = clamp_shift(k)
            for i in range(0, LINE_PIXELS, 2):
                b = loop_step(b, captured[i], captured[i + 1], modeled[i], modeled[i + 1], shift)
        state["bias"] = b
        state["prev_en"] = en
        state["bline"] = b
        self.note(line.beam, "bline", line.end, line.end + BLINE_SPREAD, b)
        if en:
            if b is None:
                self.records[id(line)] = "unknown"
            else:
                self.records[id(line)] = [defect_record(line.beam, line.number, s, n, p)
                                          for s, n, p in line_runs(captured, modeled, b, thr)]
        else:
            self.records[id(line)] = []


class Result:
    pass


def line_text(line):
    return "beam %d line %d (%s, cycles %d to %s)" % (line.beam, line.number, line.status,
                                                     line.start, line.end)


def evaluate(commands, lossy=None, pick=None, drops=()):
    """Expected records, Q frames and checks for one run.

    pick, where given, chooses the timing outcomes of each transfer, so that
    a run with many open transfers is followed along a few chosen worlds.
    drops lists (low, high, beam, count) additions to the dropped-run counts.
    """
    commands = sorted(commands, key=lambda c: c.cycle)
    end_cycle = max(c.cycle for c in commands)
    mode = 0
    late_ns = None
    captured = ({}, {})
    rendered = ([], [])
    core_resets = [(-10, 0)]
    ring_resets = []
    ring_ops = []
    manual_ignore = set()
    ready_events = []
    for i, cmd in enumerate(commands):
        if cmd.op == "C":
            captured[cmd.args[0]][cmd.cycle] = Beat(cmd.args[1], cmd.args[2], cmd.args[3])
        elif cmd.op == "R":
            rendered[cmd.args[0]].append((cmd.cycle, Beat(cmd.args[1], cmd.args[2], cmd.args[3])))
        elif cmd.op == "X":
            which, length = cmd.args
            if which in ("core", "both"):
                core_resets.append((cmd.cycle, cmd.cycle + length))
            if which in ("ring", "both"):
                ring_resets.append((cmd.cycle, length))
        elif cmd.op in ("W", "Q", "P", "E", "V"):
            ring_ops.append((i, cmd))
        elif cmd.op == "I":
            manual_ignore.add((cmd.args[0], cmd.args[1]))
        elif cmd.op == "M":
            mode = cmd.args[0]
        elif cmd.op == "T":
            ready_events.append((cmd.cycle, cmd.args[0]))
        elif cmd.op == "S":
            late_ns = cmd.args[0]
    if lossy is None:
        lossy = mode == 1

    # late ring clock: ring commands only once the ring surely takes them
    startup = None
    if late_ns is not None:
        ready, startup = late_ring_bounds(late_ns)
        for cmd in commands:
            waits = cmd.op in ("W", "Q", "P", "E", "V") or (cmd.op == "X" and cmd.args[0] != "core")
            if waits and cmd.cycle < ready:
                raise Unspecified("cycle %d: ring command before the late ring is ready at %.1f"
                                  % (cmd.cycle, ready))

    # aligners
    horizon = end_cycle + 3000
    lines = []
    flags = []
    figure = []
    for beam in (0, 1):
        beam_lines, beam_flags, transfers = simulate_aligner(
            beam, captured[beam], rendered[beam], core_resets, horizon)
        lines += beam_lines
        flags += [(t, beam, name) for t, name in beam_flags]
        if len(transfers) != len(rendered[beam]):
            raise Unspecified("beam %d: %d rendered beats never transferred"
                              % (beam, len(rendered[beam]) - len(transfers)))
        figure.append(transfers)
    lines.sort(key=lambda l: (l.start, l.beam))

    q_ops = [op_id for op_id, cmd in ring_ops if cmd.op in ("Q", "E", "V")]
    q_results = {op_id: (0, 0) for op_id in q_ops}
    op_of = {id(cmd): op_id for op_id, cmd in ring_ops}
    for _ in range(8):
        def lookup(q_cmd):
            return q_results[op_of[id(q_cmd)]]
        for op_id, cmd in ring_ops:
            if cmd.op in ("W", "E"):
                cmd.resolved = cmd.frame(lookup) if callable(cmd.frame) else cmd.frame
        result = evaluate_ring(commands, lines, flags, core_resets, ring_resets, ring_ops,
                               ready_events, lossy, pick, drops, startup)
        if result.q_results == q_results:
            break
        q_results = result.q_results
    else:
        raise Unspecified("ring frames do not settle")

    # expected records
    result.lines = lines
    result.flags = flags
    result.mode = mode
    result.ignore = set(manual_ignore)
    for e, f in core_resets[1:]:
        for line in lines:
            if line.status == "done" and e - RESET_RECORDS <= line.end <= e + 2:
                result.ignore.add((line.beam, line.number))
    for line in lines:
        if line.status != "done":
            continue
        options = [w.records.get(id(line)) for w in result.worlds]
        if any(o == "unknown" for o in options) or any(o != options[0] for o in options):
            result.ignore.add((line.beam, line.number))
    result.expect = ([], [])
    numbers = {}
    for line in lines:
        if line.status != "done":
            continue
        key = (line.beam, line.number)
        numbers[key] = numbers.get(key, 0) + 1
        if key in result.ignore:
            continue
        result.expect[line.beam].extend(result.worlds[0].records[id(line)])
    for key, count in numbers.items():
        if count > 1 and key in result.ignore:
            raise Unspecified("beam %d line %d is ignored but appears %d times" % (key + (count,)))
    if not lossy and mode != 2:
        check_record_rate(lines, result)
    for op_id, cmd in ring_ops:
        if cmd.op in ("Q", "E", "V"):
            cmd.expect = result.q_results[op_id]
    result.ring_ops = ring_ops
    result.figure = figure
    return result


def evaluate_ring(commands, lines, flags, core_resets, ring_resets, ring_ops, ready_events, lossy,
                  pick=None, drops=(), startup=None):
    by_id = dict(ring_ops)

    # ring edges at every phase
    updates = {}
    captures = {}
    ring_reset_edges = {}
    span_end = 0
    for phase in RING_PHASES:
        spans, caps, upds, resets = ring_schedule(ring_ops, ring_resets, phase)
        ring_reset_edges[phase] = resets
        for op_id, (start, end) in spans.items():
            span_end = max(span_end, ring_time(end, phase))
        for op_id in [o for o, c in ring_ops if c.op in ("Q", "E", "V")]:
            edge = caps.get(op_id)
            entry = captures.setdefault(op_id, [])
            entry.append(None if edge is None else ring_time(edge, phase))
        seen = set()
        previous_fall = None
        for op_id, edge, reg, known in upds:
            fall = ring_time(edge + 0.5, phase)
            if previous_fall is not None and fall - previous_fall < 20 * RING_CYCLE:
                raise Unspecified("update at op %d while a transfer may be open" % op_id)
            previous_fall = fall
            maybe = any(e + 2 <= edge + TRANSFER_SURE and e + 2 > edge for e, f in resets)
            effect = frame_effect(reg, known)
            entry = updates.setdefault(op_id, [])
            entry.append((fall, effect, "maybe" if maybe else "take"))
            seen.add(op_id)
        for op_id in list(updates):
            if op_id not in seen:
                updates[op_id].append((None, None, "none"))

    transfers = []
    for op_id, entries in sorted(updates.items()):
        effects = {e for _, e, o in entries if o != "none"}
        if len(effects) != 1:
            raise Unspecified("ring op %d: update frame depends on the ring phase" % op_id)
        effect = effects.pop()
        outcomes = {o for _, _, o in entries}
        outcome = "take" if outcomes == {"take"} else "maybe"
        falls = [f for f, _, o in entries if f is not None]
        transfers.append(Transfer(op_id, min(falls) + TAKE_MIN, max(falls) + TAKE_MAX,
                                  effect, outcome))

    # open timings
    ready_at = -10 ** 9
    for t, v in ready_events:
        if v == 1:
            ready_at = max(ready_at, t + 2000)
    for tr in transfers:
        beam0, beam1, kernel, clear = tr.effect
        critical = set()
        for line in lines:
            if (line.beam == 0 and beam0 is not None) or (line.beam == 1 and beam1 is not None):
                critical.add(line.start)
            if kernel is not None and line.kernel == kernel[0]:
                critical.add(line.start)
        if clear is not None:
            for t, beam, name in flags:
                if clear[0][beam][FLAG_NAMES.index(name)]:
                    critical.add(t)
        low = tr.low - NEAR_MARGIN
        high = tr.high + NEAR_MARGIN
        points = sorted(t for t in critical if low <= t <= high)
        bounds = [low] + points + [high]
        times = []
        for a, b in zip(bounds, bounds[1:]):
            if b - a >= 1:
                times.append((a + b) / 2)
        if not times:
            times = [(low + high) / 2]
        options = [("take", t) for t in times]

        for e, f in core_resets[1:]:
            if tr.high < e or tr.low > f + 5:
                continue
            lost_kernel = kernel is not None and tr.low < e + 2
            if tr.high <= f + 1:
                options = [("discard", lost_kernel)]
            else:
                options = [("discard", lost_kernel)] + [o for o in options if o[1] > f + 1]
        if tr.outcome == "maybe":
            options = [("discard", kernel is not None)] + options
        tr.options = options if pick is None else pick(tr, options)
        tr.near = points

    choices = [tr.options for tr in transfers]
    count = 1
    for c in choices:
        count *= len(c)
    if count > 256:
        raise Unspecified("%d timing worlds" % count)

    # worlds
    worlds = []
    for combo in itertools.product(*choices):
        world = World()
        events = []
        for line in lines:
            events.append((line.start, 1, "line", line))
        for t, beam, name in flags:
            events.append((t, 3, "flag", (beam, name)))
        for e, f in core_resets[1:]:
            events.append((e + 2, 0, "reset", (e, f)))
        for tr, option in zip(transfers, combo):
            if option[0] == "take":
                events.append((option[1], 2, "transfer", tr))
            elif option[1]:
                events.append((tr.low, 2, "kernel_lost", tr.effect[2][0]))
        for low, high, beam, count in drops:
            events.append((low, 3, "drop", (beam, count, high)))
        if lossy:
            for t, v in ready_events:
                if v == 0:
                    events.append((t, 4, "ready_low", None))
        events.sort(key=lambda e: (e[0], e[1]))
        for t, _, kind, item in events:
            if kind == "line":
                world.line(item)
            elif kind == "flag":
                world.flag(item[0], item[1], t)
            elif kind == "reset":
                world.core_reset(*item)
            elif kind == "transfer":
                world.transfer(item.effect, item.low, item.high, ready_at)
            elif kind == "kernel_lost":
                world.table[item] = None
            elif kind == "ready_low":
                world.counts_lost(t)
            elif kind == "drop":
                world.drops(item[0], item[1], t, item[2])
        worlds.append(world)

    # capture frames
    q_results = {}
    bound_exact = {}
    stale_differs = {}
    for op_id, times in captures.items():
        if any(t is None for t in times):
            q_results[op_id] = (0, 0)
            continue

        # undefined before the first snapshot of a late ring
        if startup is not None and min(times) <= startup + TIME_TOLERANCE:
            q_results[op_id] = (0, 0)
            continue
        windows = [snapshot_window(c, core_resets[1:], ring_reset_edges[phase], phase)
                   for phase, c in zip(RING_PHASES, times)]
        low = min(w[0] for w in windows)
        high = max(times) + 2
        value = 0
        mask = FRAME_ALL
        for key, (bit, width) in CAPTURE_FIELDS.items():
            values = {history_value(w.history[key], low, high) for w in worlds}
            v = values.pop() if len(values) == 1 else None
            if v is None:
                mask &= ~put(bit, width, FRAME_ALL)
            else:
                value |= put(bit, width, v)
        q_results[op_id] = (value, mask)
        bound_exact[op_id] = [w[1] for w in windows]

        # fields in which every copy from before the reset differs
        stale = [w[2] for w in windows]
        if any(s is None for s in stale):
            stale_differs[op_id] = []
            continue
        stale_low = min(s[0] for s in stale)
        stale_high = max(s[1] for s in stale)
        differs = []
        for key, (bit, width) in CAPTURE_FIELDS.items():
            if not mask >> bit & 1:
                continue
            values = {history_value(w.history[key], stale_low, stale_high) for w in worlds}
            if len(values) == 1 and None not in values \
                    and put(0, width, values.pop()) != field(value, bit, width):
                differs.append(key)
        stale_differs[op_id] = differs

    result = Result()
    result.transfers = transfers
    result.worlds = worlds
    result.q_results = q_results
    result.captures = captures
    result.bound_exact = bound_exact
    result.stale_differs = stale_differs
    result.ring_end = span_end
    return result


def snapshot_window(capture, core_resets, ring_resets, phase):
    """Earliest core time whose values a capture can return, for one ring phase.

    A reset ends at edge F+1 of its own clock. Until 10 ring cycles after
    every reset in progress has ended, a capture can still return the copy
    from before the reset. A capture at a later ring edge returns a snapshot
    taken after the reset: defaults after a core reset (no port event moves
    a status field before edge F+4), and values at most 12 ring cycles old
    after a ring reset. Also returned are whether the capture is the first
    ring edge after that bound, and the span of a copy from before the reset.
    """
    resets = []
    for e, f in core_resets:
        resets.append((e, f + 1, f + 4, e - 1))
    for e, f in ring_resets:
        end = ring_time(f + 1, phase)
        resets.append((ring_time(e, phase), end, None, ring_time(e + 1, phase)))
    started = [r for r in resets if r[0] <= capture]
    open_resets = [r for r in started if capture <= r[1] + SNAPSHOT_NEW + TIME_TOLERANCE]
    if open_resets:
        return min(capture, min(r[0] for r in open_resets)) - SNAPSHOT_AGE, False, None
    low = capture - SNAPSHOT_AGE
    for start, end, floor, _ in started:
        if floor is None:
            floor = min(end, capture - 12 * RING_CYCLE)
        low = max(low, floor)
    if not started:
        return low, False, None
    bound = max(r[1] for r in started) + SNAPSHOT_NEW
    exact = capture - RING_CYCLE - TIME_TOLERANCE <= bound
    group = [r for r in started if r[1] + SNAPSHOT_NEW > capture - 20 * RING_CYCLE]
    if not group:
        return low, exact, None
    stale = (min(r[0] for r in group) - SNAPSHOT_AGE, min(r[3] for r in group))
    return low, exact, stale


def check_record_rate(lines, result):
    """Exact runs only: no record FIFO may fill at half a record per cycle."""
    for beam in (0, 1):
        arrivals = []
        for line in lines:
            if line.beam != beam or line.status != "done":
                continue
            if (beam, line.number) in result.ignore:
                continue
            for record in result.worlds[0].records.get(id(line), []):
                start = field(record, 43, 10)
                length = field(record, 32, 11)
                arrivals.append(line.end + 10 + (start + length) / 2)
        arrivals.sort()
        level = 0.0
        last = None
        for t in arrivals:
            if last is not None:
                level = max(0.0, level - (t - last) * 0.5)
            level += 1
            last = t
            if level > 6:
                raise Unspecified("beam %d: record FIFO may fill near cycle %d" % (beam, t))


# ------------------------------------------------------------------------------
# Record merge
# ------------------------------------------------------------------------------

RECORD_FIFO  = 8
STAGE_DEPTH  = 2
LATENCY_LOW  = 1
LATENCY_HIGH = 24


def merge_stream(lines, records, ignore, ready_events, end, latency):
    """Cycle model of the packer FIFOs, overflow registers and merge (section 4.2).

    A run whose last column is x enters its FIFO latency[beam] + x // 2 cycles
    after its line's last pair, and the line's count 512 cycles after that
    pair. Returns the records in leaving order with the cycle each leaves,
    and the dropped runs as (cycle, beam, line).
    """
    arrivals = {}
    for line in lines:
        if line.status != "done" or not isinstance(records.get(id(line)), list):
            continue
        base = line.end + latency[line.beam]
        for record in records[id(line)]:
            last_column = field(record, 43, 10) + field(record, 32, 11) - 1
            arrivals.setdefault(base + last_column // 2, []).append(("run", line, record))
        arrivals.setdefault(base + LINE_BEATS, []).append(("count", line, None))
    ready = 1
    changes = dict(ready_events)
    fifos = (deque(), deque())
    overflow = [None, None]
    dropped = {}
    stage = deque()
    turn = 0
    stream = []
    drops = []
    for t in range(min(arrivals, default=0), end):
        ready = changes.get(t, ready)
        popped = [False, False]

        # output stage and merge, both seeing the state before this edge
        leaving = stage[0] if stage and ready else None
        if len(stage) < STAGE_DEPTH:
            if overflow[0] is not None:
                stage.append(overflow_record(0, *overflow[0]))
                overflow[0] = None
            elif overflow[1] is not None:
                stage.append(overflow_record(1, *overflow[1]))
                overflow[1] = None
            elif fifos[0] or fifos[1]:
                beam = turn if (fifos[0] and fifos[1]) else (0 if fifos[0] else 1)
                stage.append(fifos[beam].popleft())
                popped[beam] = True
                turn = 1 - beam
        if leaving is not None:
            stream.append((t, stage.popleft()))

        # runs and counts of this cycle
        for kind, line, record in arrivals.get(t, []):
            beam = line.beam
            if kind == "run":
                if len(fifos[beam]) + popped[beam] >= RECORD_FIFO:
                    if popped[beam]:
                        raise Unspecified("beam %d cycle %d: run meets a full FIFO that is popped" % (beam, t))
                    dropped[id(line)] = dropped.get(id(line), 0) + 1
                    drops.append((t, beam, line.number))
                else:
                    fifos[beam].append(record)
            elif dropped.get(id(line), 0):
                count = dropped[id(line)]
                if overflow[beam] is None:
                    overflow[beam] = (line.number, line.number, count)
                else:
                    first, _, total = overflow[beam]
                    overflow[beam] = (first, line.number, min(COUNT_MAX, total + count))
    return stream, drops
