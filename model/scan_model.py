#!/usr/bin/env python3
# ============================================================================
# scan_model.py
# Frame-level reference model of the scan engine
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

LANES = 8
MASK32 = 0xFFFFFFFF

KIND_NETWORK = 1
KIND_HOST_INPUT = 2
KIND_HOST_RESULT = 3

INT32 = 0
FP32 = 1
BF16 = 2

SUM = 0
MIN = 1
MAX = 2

SEQUENTIAL = 0
DOUBLING = 1

DROP_MALFORMED = 1
DROP_INACTIVE = 2
DROP_SEQUENCE = 3
DROP_STALE = 4
DROP_MISMATCH = 5
DROP_RANK = 6
DROP_SEGMENT = 7
DROP_DISABLED = 8

DTYPE_NAMES = {INT32: "int32", FP32: "fp32", BF16: "bf16"}
OP_NAMES = {SUM: "sum", MIN: "min", MAX: "max"}

# ----------------------------------------------------------------------------
# Floating-point formats
# ----------------------------------------------------------------------------


class FloatFormat:
    def __init__(self, width, exponent_bits, name):
        self.width = width
        self.exponent_bits = exponent_bits
        self.fraction_bits = width - 1 - exponent_bits
        self.precision = self.fraction_bits + 1
        self.exponent_max = (1 << exponent_bits) - 1
        self.sign_bit = 1 << (width - 1)
        self.fraction_mask = (1 << self.fraction_bits) - 1
        self.quiet_nan = (self.exponent_max << self.fraction_bits) | (1 << (self.fraction_bits - 1))
        self.infinity = self.exponent_max << self.fraction_bits
        self.name = name

    def fields(self, bits):
        sign = (bits >> (self.width - 1)) & 1
        exponent = (bits >> self.fraction_bits) & self.exponent_max
        fraction = bits & self.fraction_mask
        return sign, exponent, fraction

    def is_nan(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_max and fraction != 0

    def is_infinity(self, bits):
        _, exponent, fraction = self.fields(bits)
        return exponent == self.exponent_max and fraction == 0

    # Exponent field zero (zero or subnormal) reads as zero of its sign
    def flush(self, bits):
        sign, exponent, _ = self.fields(bits)
        if exponent == 0:
            return sign << (self.width - 1)
        return bits

    def pack(self, sign, exponent, fraction):
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | fraction

    # Value as (sign, significand, biased exponent); zero has significand 0
    def unpack(self, bits):
        sign, exponent, fraction = self.fields(bits)
        if exponent == 0:
            return sign, 0, 0
        return sign, (1 << self.fraction_bits) | fraction, exponent

    def add(self, a, b):
        a = self.flush(a)
        b = self.flush(b)
        if self.is_nan(a) or self.is_nan(b):
            return self.quiet_nan

        a_sign = a >> (self.width - 1)
        b_sign = b >> (self.width - 1)
        if self.is_infinity(a) and self.is_infinity(b):
            if a_sign != b_sign:
                return self.quiet_nan
            return a
        if self.is_infinity(a):
            return a
        if self.is_infinity(b):
            return b

        a_sign, a_significand, a_exponent = self.unpack(a)
        b_sign, b_significand, b_exponent = self.unpack(b)
        if a_significand == 0 and b_significand == 0:
            return self.pack(a_sign & b_sign, 0, 0)
        if a_significand == 0:
            return b
        if b_significand == 0:
            return a

        # Exact sum in units of the smaller operand's exponent
        base = min(a_exponent, b_exponent)
        a_value = a_significand << (a_exponent - base)
        b_value = b_significand << (b_exponent - base)
        total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
        if total == 0:
            return 0
        sign = 1 if total < 0 else 0
        magnitude = -total if sign else total

        # Round to nearest, ties to even, at the format's precision
        shift = magnitude.bit_length() - self.precision
        if shift > 0:
            kept = magnitude >> shift
            remainder = magnitude - (kept << shift)
            half = 1 << (shift - 1)
            if remainder > half or (remainder == half and (kept & 1)):
                kept += 1
            if kept >> self.precision:
                kept >>= 1
                shift += 1
        else:
            kept = magnitude << -shift
        exponent = base + shift

        if exponent > self.exponent_max - 1:
            return self.pack(sign, self.exponent_max, 0)
        if exponent < 1:
            return self.pack(sign, 0, 0)
        return self.pack(sign, exponent, kept & self.fraction_mask)

    # Order key of a flushed, non-NaN value, with -0 below +0
    def order_key(self, bits):
        sign, exponent, fraction = self.fields(bits)
        magnitude = (exponent << self.fraction_bits) | fraction
        if sign:
            return -magnitude - 1
        return magnitude

    def minimum(self, a, b):
        a = self.flush(a)
        b = self.flush(b)
        if self.is_nan(a) or self.is_nan(b):
            return self.quiet_nan
        return a if self.order_key(a) <= self.order_key(b) else b

    def maximum(self, a, b):
        a = self.flush(a)
        b = self.flush(b)
        if self.is_nan(a) or self.is_nan(b):
            return self.quiet_nan
        return a if self.order_key(a) >= self.order_key(b) else b


SINGLE = FloatFormat(32, 8, "fp32")
BRAIN = FloatFormat(16, 8, "bf16")

# ----------------------------------------------------------------------------
# Word operations
# ----------------------------------------------------------------------------


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def float_operation(form, op, a, b):
    if op == SUM:
        return form.add(a, b)
    if op == MIN:
        return form.minimum(a, b)
    return form.maximum(a, b)


def combine_word(dtype, op, a, b):
    a &= MASK32
    b &= MASK32
    if dtype == INT32:
        if op == SUM:
            return (a + b) & MASK32
        if op == MIN:
            return a if signed32(a) <= signed32(b) else b
        return a if signed32(a) >= signed32(b) else b
    if dtype == FP32:
        return float_operation(SINGLE, op, a, b)
    low = float_operation(BRAIN, op, a & 0xFFFF, b & 0xFFFF)
    high = float_operation(BRAIN, op, a >> 16, b >> 16)
    return (high << 16) | low


def subtract_word(c, x):
    return (c - x) & MASK32


def combine_beat(dtype, op, a, b):
    return [combine_word(dtype, op, a[i], b[i]) for i in range(len(a))]


def combine_vector(dtype, op, a, b):
    return [combine_beat(dtype, op, a[i], b[i]) for i in range(len(a))]


def subtract_vector(c, x):
    return [[subtract_word(c[i][j], x[i][j]) for j in range(len(c[i]))] for i in range(len(c))]


def zero_vector(beats):
    return [[0] * LANES for _ in range(beats)]

# ----------------------------------------------------------------------------
# Communicator configuration
# ----------------------------------------------------------------------------


class Communicator:
    def __init__(self, index, size, rank, schedule, dtype, op, exclusive,
                 segments_log2=0, beats_log2=2, psum_base=0, slots_log2=None,
                 map_base=0):
        self.index = index
        self.size = size
        self.rank = rank
        self.schedule = schedule
        self.dtype = dtype
        self.op = op
        self.exclusive = exclusive
        self.segments_log2 = segments_log2
        self.beats_log2 = beats_log2
        self.map_base = map_base
        self.psum_base = psum_base
        if slots_log2 is None:
            slots_log2 = minimum_slots_log2(self)
        self.slots_log2 = slots_log2

    @property
    def segments(self):
        return 1 << self.segments_log2

    @property
    def beats(self):
        return 1 << self.beats_log2

    # Shifted recursive doubling serves exclusive scans without an inverse
    @property
    def shifted(self):
        return (self.schedule == DOUBLING and self.exclusive
                and not (self.dtype == INT32 and self.op == SUM))

    def region_entries(self):
        beat_bits = max(2, self.beats_log2)
        groups = 1 << (self.slots_log2 - 2)
        return 2 * self.segments * groups * (1 << beat_bits) * 4

    def static_words(self):
        word0 = (self.size & 0x3FF) \
            | (self.rank & 0x1FF) << 10 \
            | (self.schedule & 1) << 19 \
            | (self.dtype & 3) << 20 \
            | (self.op & 3) << 22 \
            | (self.exclusive & 1) << 24 \
            | (self.segments_log2 & 3) << 25 \
            | (self.beats_log2 & 7) << 27
        word1 = (self.psum_base & 0x3FF) \
            | (self.slots_log2 & 7) << 10 \
            | (self.map_base & 0x1FF) << 13
        return [word0, word1, 0]

    def describe(self):
        schedule = "sequential" if self.schedule == SEQUENTIAL else \
            ("doubling-shifted" if self.shifted else "doubling")
        return "comm %d P=%d r=%d %s %s %s %s seg=%d len=%d" % (
            self.index, self.size, self.rank, schedule, DTYPE_NAMES[self.dtype],
            OP_NAMES[self.op], "exclusive" if self.exclusive else "inclusive",
            self.segments, self.beats)


# ----------------------------------------------------------------------------
# Schedules
# ----------------------------------------------------------------------------


def ceil_log2(value):
    return (value - 1).bit_length() if value > 1 else 0


def step_count(comm):
    size = comm.size
    if size <= 1:
        return 0
    if comm.schedule == SEQUENTIAL:
        return 1
    if comm.shifted:
        return 1 + ceil_log2(size - 1)
    return ceil_log2(size)


def distance(comm, step):
    if comm.schedule == SEQUENTIAL:
        return 1
    if comm.shifted:
        return 1 if step == 0 else 1 << (step - 1)
    return 1 << step


def receives(comm, rank, step):
    if step >= step_count(comm):
        return False
    if comm.schedule == SEQUENTIAL:
        return rank >= 1
    if comm.shifted and step >= 1:
        return rank - distance(comm, step) >= 1
    return rank >= distance(comm, step)


def sends(comm, rank, step):
    if step >= step_count(comm):
        return False
    if comm.schedule == SEQUENTIAL:
        return rank + 1 < comm.size
    if comm.shifted and step >= 1:
        return rank >= 1 and rank + distance(comm, step) < comm.size
    return rank + distance(comm, step) < comm.size


def receive_steps(comm, rank):
    return [k for k in range(step_count(comm)) if receives(comm, rank, k)]


def send_steps(comm, rank):
    return [k for k in range(step_count(comm)) if sends(comm, rank, k)]


def park_steps(comm):
    return max(1, step_count(comm))


def minimum_slots_log2(comm):
    groups = ((park_steps(comm) - 1) >> 1) + 1
    slots_log2 = 2
    while (1 << (slots_log2 - 2)) < groups:
        slots_log2 += 1
    return slots_log2


# ----------------------------------------------------------------------------
# Whole-communicator values
# ----------------------------------------------------------------------------


class Plan:
    """Every rank's sends and host result for one segment of one collective."""

    def __init__(self, comm, contributions):
        self.comm = comm
        self.sent = {}
        self.host = {}
        size = comm.size
        dtype = comm.dtype
        op = comm.op
        steps = step_count(comm)
        beats = len(contributions[0])

        def combine(a, b):
            return combine_vector(dtype, op, a, b)

        if comm.schedule == SEQUENTIAL:
            prefix = []
            for q in range(size):
                x = contributions[q]
                if q == 0:
                    value = x
                    held = zero_vector(beats)
                else:
                    held = prefix[q - 1]
                    value = combine(held, x)
                prefix.append(value)
                if sends(comm, q, 0):
                    self.sent[(q, 0)] = value
                self.host[q] = self.host_value(q, value, x, held)
            return

        if comm.shifted:
            running = {}
            for q in range(size):
                x = contributions[q]
                value = contributions[q - 1] if q >= 1 else None
                running[(q, 1)] = value
                if sends(comm, q, 0):
                    self.sent[(q, 0)] = x
                for k in range(1, steps):
                    if sends(comm, q, k):
                        self.sent[(q, k)] = value
                    if receives(comm, q, k):
                        value = combine(running[(q - distance(comm, k), k)], value)
                    running[(q, k + 1)] = value
                self.host[q] = zero_vector(beats) if q == 0 else value
            return

        running = {}
        for q in range(size):
            x = contributions[q]
            value = x
            for k in range(steps):
                running[(q, k)] = value
                if sends(comm, q, k):
                    self.sent[(q, k)] = value
                if receives(comm, q, k):
                    value = combine(running[(q - distance(comm, k), k)], value)
            self.host[q] = self.host_value(q, value, x, None)

    def host_value(self, rank, inclusive, own, held):
        comm = self.comm
        beats = len(own)
        if not comm.exclusive:
            return inclusive
        if rank == 0:
            return zero_vector(beats)
        if comm.dtype == INT32 and comm.op == SUM:
            return subtract_vector(inclusive, own)
        return held


def reference_scan(comm, contributions):
    """Left-to-right scan, for cases where the grouping of combines cannot matter."""
    result = []
    running = None
    for q in range(comm.size):
        x = contributions[q]
        before = running
        running = x if running is None else combine_vector(comm.dtype, comm.op, running, x)
        if comm.exclusive:
            result.append(zero_vector(len(x)) if before is None else before)
        else:
            result.append(running)
    return result


# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------


def header_words(kind, comm, sequence, source, step, segment, length, dtype, op,
                 exclusive, error=0, destination=0):
    word0 = (kind & 0xF) | (comm & 0x3F) << 4 | (sequence & 0xFF) << 10 \
        | (source & 0x1FF) << 18 | (step & 0xF) << 27
    word1 = (segment & 3) | (length & 0x1F) << 2 | (dtype & 3) << 7 | (op & 3) << 9 \
        | (exclusive & 1) << 11 | (error & 1) << 12
    word2 = destination & 0x1FF
    return [word0, word1, word2, 0, 0, 0, 0, 0]


def parse_header(words):
    word0, word1, word2 = words[0], words[1], words[2]
    return {
        "kind": word0 & 0xF,
        "comm": (word0 >> 4) & 0x3F,
        "sequence": (word0 >> 10) & 0xFF,
        "source": (word0 >> 18) & 0x1FF,
        "step": (word0 >> 27) & 0xF,
        "reserved0": word0 >> 31,
        "segment": word1 & 3,
        "length": (word1 >> 2) & 0x1F,
        "dtype": (word1 >> 7) & 3,
        "op": (word1 >> 9) & 3,
        "exclusive": (word1 >> 11) & 1,
        "error": (word1 >> 12) & 1,
        "reserved1": word1 >> 13,
        "destination": word2 & 0x1FF,
        "reserved2": (word2 >> 9) | any(words[3:]),
    }


def network_header(comm, sequence, source, step, segment, destination, error=0):
    return header_words(KIND_NETWORK, comm.index, sequence, source, step, segment,
                        comm.beats, comm.dtype, comm.op, comm.exclusive, error,
                        destination)


def host_input_header(comm, sequence, segment):
    return header_words(KIND_HOST_INPUT, comm.index, sequence, comm.rank, 0, segment,
                        comm.beats, comm.dtype, comm.op, comm.exclusive)


# Host results carry step 0 and destination 0
def host_result_header(comm, sequence, segment, error=0):
    return header_words(KIND_HOST_RESULT, comm.index, sequence, comm.rank, 0, segment,
                        comm.beats, comm.dtype, comm.op, comm.exclusive, error)

# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------


class Frame:
    def __init__(self, stream, header, payload, user=0, error_mark=False, **tags):
        self.stream = stream
        self.header = list(header)
        self.payload = [list(beat) for beat in payload]
        self.user = user
        self.error_mark = error_mark
        self.tags = dict(tags)
        self.keep = [0xFFFFFFFF] * (1 + len(self.payload))
        self.last_at = len(self.payload)
        self.flag_last = False

    @property
    def fields(self):
        return parse_header(self.header)

    def key(self):
        fields = self.fields
        return (self.stream, fields["kind"], fields["comm"], fields["sequence"],
                fields["source"], fields["step"], fields["segment"],
                fields["destination"])

    def __repr__(self):
        f = self.fields
        return "%s kind=%d comm=%d seq=%d src=%d step=%d seg=%d dst=%d beats=%d%s" % (
            self.stream, f["kind"], f["comm"], f["sequence"], f["source"], f["step"],
            f["segment"], f["destination"], len(self.payload),
            " error" if self.error_mark else "")


def truncated_output(frame, beats, mark):
    out = Frame(frame.stream, frame.header, frame.payload[:beats], frame.user,
                mark or frame.error_mark, **frame.tags)
    return out


# ----------------------------------------------------------------------------
# Engine of one rank
# ----------------------------------------------------------------------------


class SegmentRecord:
    def __init__(self):
        self.own = False
        self.step = 0
        self.parks = {}
        self.sending = False
        self.done = False
        self.own_value = None
        self.accumulator = None


class CommunicatorState:
    def __init__(self, comm):
        self.comm = comm
        self.sequence = 0
        self.error = False
        self.records = [[SegmentRecord() for _ in range(comm.segments)] for _ in range(2)]


class Engine:
    """The engine under test, frame by frame, in the order the array takes them."""

    def __init__(self):
        self.enable = False
        self.active = [False] * 64
        self.contexts = {}
        self.states = {}
        self.rank_map = [0] * 512
        self.drop_count = 0
        self.drop_cause = None
        self.poison_count = 0
        self.events = []
        self.irq_status = 0
        self.outputs = []
        self.work = []
        self.crossbar = 3

    # Configuration
    def write_context(self, comm):
        self.contexts[comm.index] = comm

    def activate(self, index):
        if not self.active[index]:
            self.states[index] = CommunicatorState(self.contexts[index])
        self.active[index] = True

    def deactivate(self, index):
        self.active[index] = False

    def core_reset(self):
        self.enable = False
        self.active = [False] * 64
        self.states = {}
        self.drop_count = 0
        self.drop_cause = None
        self.poison_count = 0
        self.events = []
        self.irq_status = 0

    # Status
    def drop(self, cause, index):
        self.drop_count = min(self.drop_count + 1, MASK32)
        self.drop_cause = (cause, index)
        self.irq_status |= 1
        return cause

    def finish(self, state, error):
        self.events.append((state.comm.index, state.sequence, error))
        self.irq_status |= 2 if error else 4

    # Outputs of one issue
    def emit(self, comm, state, segment, send_step, value, host_value, work):
        sequence = state.sequence
        issued = []
        to_tx, to_host = self.crossbar_select(value, host_value)
        if send_step is not None and to_tx is not None:
            destination = comm.rank + distance(comm, send_step)
            header = network_header(comm, sequence, comm.rank, send_step, segment,
                                    destination)
            user = self.rank_map[(comm.map_base + destination) & 0x1FF]
            issued.append(Frame("tx", header, to_tx, user, work=work))
        if host_value is not None and to_host is not None:
            header = host_result_header(comm, sequence, segment)
            issued.append(Frame("host_out", header, to_host, 0, work=work))
        self.work.append((work, comm.index, sequence, segment, len(issued)))
        return issued

    # Crossbar crosspoints: direct wins over mirror, none sends nothing
    def crossbar_select(self, inclusive, host):
        matrix = self.crossbar
        to_tx = inclusive if matrix & 1 else (host if matrix & 8 else None)
        to_host = host if matrix & 2 else (inclusive if matrix & 4 else None)
        if matrix & 9 == 8 and host is None:
            raise ValueError("mirror crosspoint on an issue without a host value")
        return to_tx, to_host

    def final_host_value(self, comm, record, inclusive, held):
        if not comm.exclusive:
            return inclusive
        if comm.rank == 0:
            return zero_vector(comm.beats)
        if comm.dtype == INT32 and comm.op == SUM:
            return subtract_vector(inclusive, record.own_value)
        if comm.schedule == SEQUENTIAL:
            return held
        return inclusive

    def resends(self, comm, state, segment, first_step, value):
        issued = []
        for step in range(first_step, step_count(comm)):
            if sends(comm, comm.rank, step):
                issued += self.emit(comm, state, segment, step, value, None, "resend")
        return issued

    def host_store_outputs(self, comm, state, segment, record, work):
        rank = comm.rank
        send_step = 0 if sends(comm, rank, 0) else None
        if comm.schedule == SEQUENTIAL and rank > 0:
            send_step = None
        if rank == 0:
            host = zero_vector(comm.beats) if comm.exclusive else record.own_value
            issued = self.emit(comm, state, segment, send_step, record.own_value, host, work)
            record.accumulator = record.own_value
            if comm.schedule == DOUBLING and not comm.shifted:
                issued += self.resends(comm, state, segment, 1, record.own_value)
            record.sending = False
            record.done = True
            return issued
        if send_step is None:
            self.work.append((work, comm.index, state.sequence, segment, 0))
            return []
        return self.emit(comm, state, segment, send_step, record.own_value, None, work)

    def combine_step(self, comm, state, segment, record, step, received, work):
        dtype, op = comm.dtype, comm.op
        if comm.schedule == SEQUENTIAL:
            value = combine_vector(dtype, op, received, record.own_value)
        elif comm.shifted and step == 0:
            value = received
        elif comm.shifted or step > 0:
            value = combine_vector(dtype, op, received, record.accumulator)
        else:
            value = combine_vector(dtype, op, received, record.own_value)
        record.accumulator = value

        rank = comm.rank
        if comm.schedule == SEQUENTIAL:
            send_step = 0 if sends(comm, rank, 0) else None
            final = True
        else:
            send_step = step + 1 if sends(comm, rank, step + 1) else None
            final = not receives(comm, rank, step + 1)

        if not final:
            record.step = step + 1
            return self.emit(comm, state, segment, send_step, value, None, work)

        host = self.final_host_value(comm, record, value, received)
        issued = self.emit(comm, state, segment, send_step, value, host, work)
        if comm.schedule == DOUBLING:
            issued += self.resends(comm, state, segment, step + 2, value)
        record.sending = False
        record.done = True
        return issued

    def service(self, comm, state, segment):
        issued = []
        record = state.records[state.sequence & 1][segment]
        while record.own and not record.done and record.step in record.parks:
            step = record.step
            received = record.parks.pop(step)
            final = comm.schedule == SEQUENTIAL or not receives(comm, comm.rank, step + 1)
            split = final and comm.exclusive and comm.dtype == INT32 and comm.op == SUM
            if split:
                self.work.append(("replay", comm.index, state.sequence, segment, 0))
            issued += self.combine_step(comm, state, segment, record, step, received,
                                        "resend_final" if split else "replay")
        return issued

    def complete(self, comm, state):
        parity = state.sequence & 1
        if not all(record.done for record in state.records[parity]):
            return []
        self.finish(state, False)
        state.records[parity] = [SegmentRecord() for _ in range(comm.segments)]
        state.sequence = (state.sequence + 1) & 0xFF
        issued = []
        current = state.records[state.sequence & 1]
        for segment, record in enumerate(current):
            if record.own:
                issued += self.host_store_outputs(comm, state, segment, record,
                                                  "host_replay")
            issued += self.service(comm, state, segment)
        return issued + self.complete(comm, state)

    # Header checks, in the order of the drop table
    def check_header(self, frame, kind):
        fields = frame.fields
        index = fields["comm"]
        if not self.enable:
            return self.drop(DROP_DISABLED, index), None
        zero_fields = fields["reserved0"] or fields["reserved1"] or fields["reserved2"] \
            or fields["error"]
        if kind == KIND_HOST_INPUT:
            zero_fields = zero_fields or fields["step"] or fields["destination"]
        if fields["kind"] != kind or zero_fields or fields["dtype"] == 3 \
                or fields["op"] == 3 or not 1 <= fields["length"] <= 16 \
                or frame.last_at == 0 or frame.keep[0] != 0xFFFFFFFF:
            return self.drop(DROP_MALFORMED, index), None
        if not self.active[index]:
            return self.drop(DROP_INACTIVE, index), None
        comm = self.contexts[index]
        if fields["dtype"] != comm.dtype or fields["op"] != comm.op \
                or fields["exclusive"] != comm.exclusive \
                or fields["length"] != comm.beats:
            return self.drop(DROP_MISMATCH, index), None
        if kind == KIND_NETWORK:
            if fields["destination"] != comm.rank \
                    or not receives(comm, comm.rank, fields["step"]):
                return self.drop(DROP_MISMATCH, index), None
            if fields["source"] >= comm.size:
                return self.drop(DROP_RANK, index), None
        if fields["segment"] >= comm.segments:
            return self.drop(DROP_SEGMENT, index), None
        return None, comm

    def frame_end(self, frame, comm):
        """Payload beats up to the poisoning beat, and whether there is one."""
        length = comm.beats
        for beat in range(1, length + 1):
            last = frame.last_at == beat
            if frame.keep[beat] != 0xFFFFFFFF:
                return beat, True
            if last:
                return beat, beat < length or frame.flag_last
        return length, True

    def poison(self, comm, state, sequence, issued, taken):
        self.poison_count = min(self.poison_count + 1, MASK32)
        marked = [truncated_output(frame, taken, True) for frame in issued
                  if frame.tags.get("work") in ("combine", "host_store")]
        self.active[comm.index] = False
        state.error = True
        self.events.append((comm.index, sequence, True))
        self.irq_status |= 2
        return marked

    def take(self, frame):
        """Processes one input frame and all internal work that follows it."""
        self.work = []
        if frame.stream == "rx":
            cause, issued = self.take_network(frame)
        else:
            cause, issued = self.take_host(frame)
        self.outputs += issued
        return cause, issued

    def take_network(self, frame):
        cause, comm = self.check_header(frame, KIND_NETWORK)
        if cause:
            return cause, []
        fields = frame.fields
        state = self.states[comm.index]
        sequence = fields["sequence"]
        step = fields["step"]
        segment = fields["segment"]
        taken, bad = self.frame_end(frame, comm)

        if sequence == (state.sequence + 1) & 0xFF:
            record = state.records[sequence & 1][segment]
            if step in record.parks:
                return self.drop(DROP_STALE, comm.index), []
            record.parks[step] = frame.payload[:comm.beats]
            self.work.append(("park", comm.index, sequence, segment, 0))
            if bad:
                return None, self.poison(comm, state, sequence, [], taken)
            return None, []
        if sequence != state.sequence:
            return self.drop(DROP_SEQUENCE, comm.index), []

        record = state.records[sequence & 1][segment]
        if record.done or step < record.step or step in record.parks:
            return self.drop(DROP_STALE, comm.index), []
        if step != record.step or not record.own:
            record.parks[step] = frame.payload[:comm.beats]
            self.work.append(("park", comm.index, sequence, segment, 0))
            if bad:
                return None, self.poison(comm, state, sequence, [], taken)
            return None, []

        issued = self.combine_step(comm, state, segment, record, step,
                                   frame.payload[:comm.beats], "combine")
        if bad:
            return None, self.poison(comm, state, sequence, issued, taken)
        issued += self.service(comm, state, segment)
        return None, issued + self.complete(comm, state)

    def take_host(self, frame):
        cause, comm = self.check_header(frame, KIND_HOST_INPUT)
        if cause:
            return cause, []
        fields = frame.fields
        state = self.states[comm.index]
        sequence = fields["sequence"]
        segment = fields["segment"]
        taken, bad = self.frame_end(frame, comm)

        if sequence == (state.sequence + 1) & 0xFF:
            record = state.records[sequence & 1][segment]
            if record.own:
                return self.drop(DROP_STALE, comm.index), []
            record.own = True
            record.own_value = frame.payload[:comm.beats]
            self.work.append(("host_store", comm.index, sequence, segment, 0))
            if bad:
                return None, self.poison(comm, state, sequence, [], taken)
            return None, []
        if sequence != state.sequence:
            return self.drop(DROP_SEQUENCE, comm.index), []

        record = state.records[sequence & 1][segment]
        if record.own:
            return self.drop(DROP_STALE, comm.index), []
        record.own = True
        record.own_value = frame.payload[:comm.beats]
        issued = self.host_store_outputs(comm, state, segment, record, "host_store")
        if bad:
            return None, self.poison(comm, state, sequence, issued, taken)
        issued += self.service(comm, state, segment)
        return None, issued + self.complete(comm, state)

# ----------------------------------------------------------------------------
# Collectives seen from the rank under test
# ----------------------------------------------------------------------------


class Collective:
    """Frames of one collective around the rank under test."""

    def __init__(self, comm, sequence, contributions, rank_map):
        self.comm = comm
        self.sequence = sequence
        self.contributions = contributions
        self.rx = []
        self.host_in = []
        self.tx = []
        self.host_out = []
        rank = comm.rank
        for segment in range(comm.segments):
            plan = Plan(comm, contributions[segment])
            for (source, step), value in sorted(plan.sent.items(), key=lambda item: item[0][1]):
                destination = source + distance(comm, step)
                if destination == rank:
                    header = network_header(comm, sequence, source, step, segment, rank)
                    self.rx.append(Frame("rx", header, value, step=step))
                elif source == rank:
                    header = network_header(comm, sequence, rank, step, segment,
                                            destination)
                    user = rank_map[(comm.map_base + destination) & 0x1FF]
                    self.tx.append(Frame("tx", header, value, user, step=step,
                                         resend=self.is_resend(step)))
            own = contributions[segment][rank]
            self.host_in.append(Frame("host_in", host_input_header(comm, sequence, segment),
                                      own))
            header = host_result_header(comm, sequence, segment)
            self.host_out.append(Frame("host_out", header, plan.host[rank]))

    def is_resend(self, step):
        comm = self.comm
        if comm.schedule == SEQUENTIAL or step == 0:
            return False
        received = receive_steps(comm, comm.rank)
        last = received[-1] if received else -1
        return step > last + 1

    def expected(self):
        return self.tx + self.host_out


def random_vector(random, dtype, beats, style="mixed"):
    return [[random_word(random, dtype, style) for _ in range(LANES)] for _ in range(beats)]


def random_word(random, dtype, style):
    if dtype == INT32:
        if style == "small":
            return random.randrange(-1000, 1000) & MASK32
        choice = random.random()
        if choice < 0.1:
            return random.choice([0, 1, MASK32, 0x7FFFFFFF, 0x80000000])
        return random.getrandbits(32)
    if dtype == FP32:
        return random_float(random, SINGLE, style)
    return random_float(random, BRAIN, style) | random_float(random, BRAIN, style) << 16


def random_float(random, form, style):
    fraction_bits = form.fraction_bits
    if style == "small":
        exponent = random.randrange(form.exponent_max // 2 - 4, form.exponent_max // 2 + 4)
        return form.pack(random.getrandbits(1), exponent, random.getrandbits(fraction_bits))
    choice = random.random()
    sign = random.getrandbits(1)
    if choice < 0.03:
        return form.pack(sign, 0, random.getrandbits(fraction_bits))
    if choice < 0.05:
        return form.pack(sign, 0, 0)
    if choice < 0.06:
        return form.pack(sign, form.exponent_max, 0)
    if choice < 0.07:
        return form.pack(sign, form.exponent_max, random.randrange(1, 1 << fraction_bits))
    if choice < 0.12:
        exponent = random.choice([1, 2, form.exponent_max - 2, form.exponent_max - 1])
        return form.pack(sign, exponent, random.getrandbits(fraction_bits))
    center = form.exponent_max // 2
    exponent = random.randrange(center - 12, center + 12)
    return form.pack(sign, exponent, random.getrandbits(fraction_bits))


def make_contributions(random, comm, style="mixed"):
    return [[random_vector(random, comm.dtype, comm.beats, style) for _ in range(comm.size)]
            for _ in range(comm.segments)]

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# (dtype, op, a, b, expected), worked by hand from the format rules
KNOWN_VALUES = [
    # INT32 wraps, signed min and max
    (INT32, SUM, 0x7FFFFFFF, 0x00000001, 0x80000000),
    (INT32, SUM, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFE),
    (INT32, MIN, 0xFFFFFFFF, 0x00000001, 0xFFFFFFFF),
    (INT32, MAX, 0xFFFFFFFF, 0x00000001, 0x00000001),
    (INT32, MIN, 0x80000000, 0x7FFFFFFF, 0x80000000),
    # FP32 sums
    (FP32, SUM, 0x3F800000, 0x3F800000, 0x40000000),
    (FP32, SUM, 0x3F800000, 0x40000000, 0x40400000),
    (FP32, SUM, 0x3F800000, 0xBF800000, 0x00000000),
    (FP32, SUM, 0x3FC00000, 0xBF800000, 0x3F000000),
    # 1 + 2^-24 is a tie and stays at the even 1.0
    (FP32, SUM, 0x3F800000, 0x33800000, 0x3F800000),
    # (1 + 2^-23) + 2^-24 is a tie and goes up to the even neighbour
    (FP32, SUM, 0x3F800001, 0x33800000, 0x3F800002),
    # 1 + 1.5 * 2^-24 is above the tie
    (FP32, SUM, 0x3F800000, 0x33C00000, 0x3F800001),
    # Largest finite doubled overflows to infinity
    (FP32, SUM, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (FP32, SUM, 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    # Largest finite plus half an ulp rounds up to infinity
    (FP32, SUM, 0x7F7FFFFF, 0x73000000, 0x7F800000),
    # Subnormal inputs are zero of their sign
    (FP32, SUM, 0x00000001, 0x00000000, 0x00000000),
    (FP32, SUM, 0x80000001, 0x80000000, 0x80000000),
    (FP32, SUM, 0x007FFFFF, 0x3F800000, 0x3F800000),
    # Smallest normal minus its successor is a tiny nonzero: signed zero
    (FP32, SUM, 0x00800000, 0x80800001, 0x80000000),
    (FP32, SUM, 0x00800001, 0x80800000, 0x00000000),
    # Signed zeros
    (FP32, SUM, 0x80000000, 0x80000000, 0x80000000),
    (FP32, SUM, 0x80000000, 0x00000000, 0x00000000),
    (FP32, SUM, 0x40000000, 0xC0000000, 0x00000000),
    # Infinities and NaN
    (FP32, SUM, 0x7F800000, 0xFF800000, 0x7FC00000),
    (FP32, SUM, 0x7F800000, 0x3F800000, 0x7F800000),
    (FP32, SUM, 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (FP32, SUM, 0x7F800001, 0x3F800000, 0x7FC00000),
    (FP32, SUM, 0xFFFFFFFF, 0x7F800000, 0x7FC00000),
    # Far apart operands: 2^30 + 1 keeps only 2^30
    (FP32, SUM, 0x4E800000, 0x3F800000, 0x4E800000),
    # Cancellation: 1.0000001 - 1.0 = 2^-23
    (FP32, SUM, 0x3F800001, 0xBF800000, 0x34000000),
    # FP32 min and max
    (FP32, MIN, 0x80000000, 0x00000000, 0x80000000),
    (FP32, MAX, 0x80000000, 0x00000000, 0x00000000),
    (FP32, MIN, 0x00000001, 0x80000000, 0x80000000),
    (FP32, MAX, 0x80000001, 0x00000000, 0x00000000),
    (FP32, MAX, 0x00000001, 0x80000000, 0x00000000),
    (FP32, MIN, 0xBF800000, 0x3F800000, 0xBF800000),
    (FP32, MIN, 0xC0000000, 0xBF800000, 0xC0000000),
    (FP32, MAX, 0xC0000000, 0xBF800000, 0xBF800000),
    (FP32, MIN, 0xFF800000, 0xFF7FFFFF, 0xFF800000),
    (FP32, MAX, 0x7F800000, 0x7F7FFFFF, 0x7F800000),
    (FP32, MIN, 0x7FC00001, 0x3F800000, 0x7FC00000),
    (FP32, MAX, 0x3F800000, 0xFF800001, 0x7FC00000),
    # BF16 pairs, low and high halves on their own
    (BF16, SUM, 0x3F803F80, 0x3F804000, 0x40004040),
    # 1 + 2^-8 is a tie in BF16 and stays at 1.0; 1 + 3 * 2^-9 rounds up
    (BF16, SUM, 0x3F803F80, 0x3BC03B80, 0x3F813F80),
    (BF16, SUM, 0x7F7F0001, 0x7F7F8000, 0x7F800000),
    (BF16, SUM, 0x7F80FF80, 0x3F807F80, 0x7F807FC0),
    (BF16, SUM, 0x00808000, 0x80818000, 0x80008000),
    (BF16, MIN, 0x80000001, 0x00008001, 0x80008000),
    (BF16, MAX, 0x80000001, 0x00008001, 0x00000000),
    (BF16, MIN, 0x7FC1BF80, 0x3F803F80, 0x7FC0BF80),
    (BF16, MAX, 0xC000BF80, 0xBF80C000, 0xBF80BF80),
]


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, wanted):
        self.checks += 1
        if got != wanted:
            self.failures += 1
            print("FAIL %s: got %s, expected %s" % (name, got, wanted))

    def known_values(self):
        for dtype, op, a, b, wanted in KNOWN_VALUES:
            name = "%s %s %08x %08x" % (DTYPE_NAMES[dtype], OP_NAMES[op], a, b)
            self.expect(name, "%08x" % combine_word(dtype, op, a, b), "%08x" % wanted)
            self.expect(name + " swapped", "%08x" % combine_word(dtype, op, b, a),
                        "%08x" % wanted)
        self.expect("int32 exclusive subtract", subtract_word(0x00000005, 0x00000007),
                    0xFFFFFFFE)

    # Against a direct left-to-right scan where the grouping cannot matter
    def schedules(self, random):
        cases = 0
        for schedule in (SEQUENTIAL, DOUBLING):
            for size in (1, 2, 3, 4, 5, 7, 8, 9, 16):
                for dtype in (INT32, FP32, BF16):
                    for op in (SUM, MIN, MAX):
                        for exclusive in (0, 1):
                            comm = Communicator(0, size, 0, schedule, dtype, op, exclusive,
                                                beats_log2=1)
                            style = "mixed" if op != SUM or dtype == INT32 else "exact"
                            contributions = [exact_vector(random, dtype, 2) if style == "exact"
                                             else random_vector(random, dtype, 2)
                                             for _ in range(size)]
                            plan = Plan(comm, contributions)
                            reference = reference_scan(comm, contributions)
                            for rank in range(size):
                                self.expect("%s rank %d" % (comm.describe(), rank),
                                            plan.host[rank], reference[rank])
                            cases += 1
        return cases

    # The engine, fed frames in any order its rules accept, agrees with the plan
    def engine_orders(self, random):
        runs = 0
        for trial in range(300):
            schedule = random.choice((SEQUENTIAL, DOUBLING))
            size = random.choice((1, 2, 3, 4, 5, 6, 8, 9, 12))
            rank = random.randrange(size)
            comm = Communicator(random.randrange(64), size, rank, schedule,
                                random.choice((INT32, FP32, BF16)),
                                random.choice((SUM, MIN, MAX)), random.getrandbits(1),
                                segments_log2=random.randrange(3),
                                beats_log2=random.randrange(3),
                                map_base=random.randrange(512))
            rank_map = [random.getrandbits(64) for _ in range(512)]
            engine = Engine()
            engine.rank_map = rank_map
            engine.enable = True
            engine.write_context(comm)
            engine.activate(comm.index)
            expected = []
            frames = []
            for sequence in range(3):
                collective = Collective(comm, sequence, make_contributions(random, comm),
                                        rank_map)
                expected += collective.expected()
                frames.append(collective.rx + collective.host_in)
            # Collective n + 2 waits until collective n is complete
            order = []
            pending = [list(group) for group in frames]
            for group in pending:
                random.shuffle(group)
            order = pending[0] + pending[1]
            mixed = order[:]
            random.shuffle(mixed)
            for frame in mixed:
                cause, _ = engine.take(frame)
                self.expect("%s %s accepted" % (comm.describe(), frame), cause, None)
            for frame in pending[2]:
                cause, _ = engine.take(frame)
                self.expect("%s %s accepted" % (comm.describe(), frame), cause, None)
            self.expect("%s output count" % comm.describe(), len(engine.outputs),
                        len(expected))
            remaining = {}
            for frame in expected:
                remaining.setdefault(frame.key(), []).append(frame)
            for frame in engine.outputs:
                matches = remaining.get(frame.key())
                if not matches:
                    self.expect("%s unexpected %s" % (comm.describe(), frame), True, False)
                    continue
                wanted = matches.pop(0)
                self.expect("%s %s payload" % (comm.describe(), frame), frame.payload,
                            wanted.payload)
                self.expect("%s %s user" % (comm.describe(), frame), frame.user, wanted.user)
                self.expect("%s %s header" % (comm.describe(), frame), frame.header,
                            wanted.header)
            self.expect("%s completions" % comm.describe(), len(engine.events), 3)
            runs += 1
        return runs

    def run(self):
        import random as random_module
        random = random_module.Random(1)
        self.known_values()
        cases = self.schedules(random)
        runs = self.engine_orders(random)
        print("self-test: %d known values, %d schedule cases, %d engine orders, %d checks"
              % (len(KNOWN_VALUES), cases, runs, self.checks))
        if self.failures:
            print("SELF-TEST FAIL (%d)" % self.failures)
            return 1
        print("SELF-TEST PASS")
        return 0


def exact_vector(random, dtype, beats):
    """Small integers, so that floating-point sums are exact in any grouping."""
    def value(form):
        magnitude = random.randrange(0, 16)
        if magnitude == 0:
            return form.pack(random.getrandbits(1), 0, 0)
        exponent = magnitude.bit_length() - 1
        fraction = (magnitude - (1 << exponent)) << (form.fraction_bits - exponent)
        return form.pack(random.getrandbits(1), exponent + (form.exponent_max >> 1),
                         fraction)

    def word():
        if dtype == FP32:
            return value(SINGLE)
        return value(BRAIN) | value(BRAIN) << 16

    return [[word() for _ in range(LANES)] for _ in range(beats)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Scan engine reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check number formats, schedules and frame order rules")
    arguments = parser.parse_args()
    if arguments.self_test:
        return SelfTest().run()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
