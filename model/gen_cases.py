#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench vectors for every run of the scan engine
# ============================================================================

import argparse
import os
import random as random_module
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_model as model
from scan_model import (BF16, DOUBLING, FP32, INT32, MAX, MIN, SEQUENTIAL, SUM,
                        Collective, Communicator, Engine, Frame)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID           = 0x000
CONTROL      = 0x004
IRQ_STATUS   = 0x008
IRQ_ENABLE   = 0x00C
ACTIVE_LO    = 0x010
ACTIVE_HI    = 0x014
EVENT        = 0x018
DROP_COUNT   = 0x01C
DROP_CAUSE   = 0x020
POISON_COUNT = 0x024
TIMESTAMP    = 0x028
TICK_DIVIDER = 0x02C
WAIT_STATUS  = 0x030
LATE_LIMIT   = 0x034
XBAR_MATRIX  = 0x038
CTX_DATA0    = 0x040
CTX_CMD      = 0x04C
CTX_READ0    = 0x060
MAP_INDEX    = 0x080
MAP_DATA_LO  = 0x084
MAP_DATA_HI  = 0x088
MAP_CMD      = 0x08C

# LANES (bits 3:0) is left out of the compare, and the bench checks it
ID_VALUE = 0x5C4E0100
ID_MASK  = 0xFFFFFFF0

# ----------------------------------------------------------------------------
# Script operations (bench sequencer)
# ----------------------------------------------------------------------------

OP_END            = 0x00
OP_WRITE          = 0x01
OP_READ           = 0x02
OP_WRITE_ERROR    = 0x03
OP_READ_ERROR     = 0x04
OP_WAIT           = 0x05
OP_RELEASE        = 0x06
OP_WAIT_IDLE      = 0x07
OP_WAIT_GROUP     = 0x08
OP_CORE_RESET     = 0x09
OP_FABRIC_RESET   = 0x0A
OP_BOTH_RESET     = 0x0B
OP_READY          = 0x0C
OP_WINDOW         = 0x0D
OP_READ_ANY       = 0x0E
OP_RESET_TRANSFER = 0x0F
OP_IRQ            = 0x10
OP_POLL           = 0x11
OP_GAPS           = 0x12
OP_MARK           = 0x13
OP_CUT_TRANSFER   = 0x14
OP_RESET_MIDFRAME = 0x15
OP_READ_RANGE     = 0x16
OP_FIGURES        = 0x17
OP_RETIRE         = 0x18
OP_READ_DELTA     = 0x19
OP_BUSY           = 0x1A
OP_BURST          = 0x1B
OP_EVENT_ALLOW    = 0x1C
OP_POLL_EVENT     = 0x1D
OP_UNSELECTED     = 0x20
OP_POLL_CHANGE    = 0x21
OP_READ_EITHER    = 0x22

# Reset flags
RESET_AHB_AFTER   = 1
RESET_FRAME_AFTER = 2
RESET_DRAIN_CHECK = 8
RESET_PATTERN     = 16

# Reset in a transfer: the reset starts before the address phase
TRANSFER_LEAD = 1 << 9

# Input frame flags
INPUT_TIMED      = 1
INPUT_DOUBLING   = 2
INPUT_SEQUENTIAL = 4
INPUT_HELD       = 8

# Expected frame flags
EXPECT_OPTIONAL = 1
EXPECT_INTERNAL = 2
EXPECT_TIMED    = 4

# Issued one empty slot behind the previous frame of its output
EXPECT_AFTER_DISCARD = 128

NONE = 0xFFFF

CORE_RESET_CYCLES = 8
FABRIC_RESET_CYCLES = 3

# ----------------------------------------------------------------------------
# Sizes the bench memories hold
# ----------------------------------------------------------------------------

SCRIPT_DEPTH = 8192
BEAT_DEPTH   = 32768
FRAME_DEPTH  = 8192
EVENT_LIST   = 512

# ----------------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------------


def node_header(node):
    """Destination header of a node: a recognizable 64-bit pattern."""
    return 0xD5E7_0000_0000_0000 | (node & 0xFFF) << 36 | (node * 0x9E37) & 0xFFFFFFF


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random_module.Random(seed)
        self.script = []
        self.inputs = {"rx": [], "host_in": []}
        self.expected = {"tx": [], "host_out": []}
        self.released = {"rx": 0, "host_in": 0}
        self.groups = 0
        self.engine = Engine()
        self.map_written = {}
        self.regions = []
        self.contexts = {}

    # Script
    def command(self, op, a=0, b=0, c=0, d=0):
        self.script.append((op, a & 0xFFFFFF, b & MASK, c & MASK, d & MASK))

    def write(self, address, data):
        self.command(OP_WRITE, 0, address, data)

    def read(self, address, expect, mask=0xFFFFFFFF):
        self.command(OP_READ, 0, address, expect & mask, mask)

    def read_range(self, address, low, high):
        self.command(OP_READ_RANGE, 0, address, low, high)

    def mark(self, label):
        self.command(OP_MARK, label)

    def wait(self, cycles):
        self.command(OP_WAIT, 0, cycles)

    def wait_idle(self, quiet=32):
        self.release()
        self.command(OP_WAIT_IDLE, 0, quiet)

    def release(self):
        for index, stream in enumerate(("rx", "host_in")):
            count = len(self.inputs[stream])
            if count != self.released[stream]:
                self.command(OP_RELEASE, index, count)
                self.released[stream] = count

    # Configuration
    def allocate(self, entries):
        base = 0
        while base + entries <= 1024:
            if all(base + entries <= start or base >= start + size
                   for start, size in self.regions):
                self.regions.append((base, entries))
                return base
            base += entries
        raise RuntimeError("partial-sum store full in run %s" % self.name)

    def free_regions(self):
        self.regions = []

    def configure(self, comm):
        comm.psum_base = self.allocate(comm.region_entries())
        words = comm.static_words()
        for offset, word in enumerate(words):
            self.write(CTX_DATA0 + 4 * offset, word)
        self.write(CTX_CMD, comm.index | 1 << 8)
        self.engine.write_context(comm)
        self.contexts[comm.index] = comm
        # Every partner this rank sends to needs its destination header
        for step in model.send_steps(comm, comm.rank):
            index = (comm.map_base + comm.rank + model.distance(comm, step)) & 0x1FF
            if index not in self.map_written:
                self.write_map(index, node_header(index))

    def map_nodes(self, comm, nodes):
        """Rank q of comm is node nodes[q]."""
        for rank, node in enumerate(nodes):
            index = (comm.map_base + rank) & 0x1FF
            value = node_header(node)
            if self.map_written.get(index) == value:
                continue
            self.write_map(index, value)

    def write_map(self, index, value):
        self.write(MAP_INDEX, index)
        self.write(MAP_DATA_LO, value & MASK)
        self.write(MAP_DATA_HI, value >> 32)
        self.write(MAP_CMD, 1)
        self.map_written[index] = value
        self.engine.rank_map[index] = value

    def set_active(self, indices, active=True):
        vector = sum(1 << i for i in range(64) if self.engine.active[i])
        for index in indices:
            if active:
                vector |= 1 << index
            else:
                vector &= ~(1 << index)
        for index in range(64):
            now = bool(vector >> index & 1)
            if now and not self.engine.active[index]:
                self.engine.activate(index)
            elif not now:
                self.engine.deactivate(index)
        self.write(ACTIVE_LO, vector & MASK)
        self.write(ACTIVE_HI, vector >> 32)

    def enable(self, on=True):
        self.write(CONTROL, 1 if on else 0)
        self.engine.enable = on

    # Frames
    def add_input(self, frame, gap=0, gaps=None, flags=0, gate_group=NONE,
                  gate_frame=NONE, gate_other=NONE, other_mode=0, delay=0):
        stream = frame.stream
        beats = []
        total = 1 + len(frame.payload)
        for beat in range(total):
            data = frame.header if beat == 0 else frame.payload[beat - 1]
            last = beat == frame.last_at
            user = 1 if last and frame.flag_last else 0
            beat_gap = gap if beat == 0 else (gaps[beat] if gaps else 0)
            beats.append((beat_gap, user, last, frame.keep[beat], words_value(data)))
        self.inputs[stream].append({
            "beats": beats, "flags": flags, "gate_group": gate_group,
            "gate_frame": gate_frame, "gate_other": gate_other, "other_mode": other_mode,
            "delay": delay, "frame": frame})
        return len(self.inputs[stream]) - 1

    def new_group(self):
        self.groups += 1
        return self.groups - 1

    def add_expected(self, frame, group, flags=0):
        stream = frame.stream
        beats = []
        count = 1 + len(frame.payload)
        for beat in range(count):
            last = beat == count - 1
            if beat == 0:
                data, user = frame.header, frame.user
            else:
                data, user = frame.payload[beat - 1], 0
            mark = 1 if last and frame.error_mark else 0
            beats.append((beat == 0, last, mark, user, words_value(data)))
        self.expected[stream].append({"beats": beats, "flags": flags, "group": group,
                                      "frame": frame})
        return len(self.expected[stream]) - 1

    def take(self, frame, gap=0, timed=True, group=None, optional=False, **gates):
        """Sends one input frame processed in order; expects what the model issues."""
        flags = INPUT_TIMED if timed else 0
        index = self.add_input(frame, gap=gap, flags=flags, **gates)
        cause, issued = self.engine.take(frame)
        if group is None:
            group = self.new_group()
        for output in issued:
            work = output.tags.get("work")
            expect_flags = 0
            if work not in ("combine", "host_store"):
                expect_flags |= EXPECT_INTERNAL
            elif timed:
                expect_flags |= EXPECT_TIMED
            if optional:
                expect_flags |= EXPECT_OPTIONAL
            self.add_expected(output, group, expect_flags)
        return cause, issued, index

    # Status checks against the model
    def check_drops(self):
        engine = self.engine
        self.read(DROP_COUNT, engine.drop_count)
        if engine.drop_cause:
            cause, index = engine.drop_cause
            self.read(DROP_CAUSE, 1 << 31 | cause << 24 | index << 16, 0x8F3F0000)
        else:
            self.read(DROP_CAUSE, 0)

    def check_event(self, any_order=False):
        """EVENT is polled, since the last frame of a collective can issue without outputs."""
        events = self.engine.events
        if not events:
            self.read(EVENT, 0, 1 << 31)
            return
        values = [(1 << 31 | (1 << 30 if error else 0) | index << 16 | sequence, 0xC03F00FF)
                  for index, sequence, error in events]
        listed = values if any_order else values[:-1]
        assert len(listed) <= EVENT_LIST, "too many events for one check in run %s" % self.name
        for value, mask in listed:
            self.command(OP_EVENT_ALLOW, 0, 0, value, mask)
        value, mask = values[-1]
        self.command(OP_POLL_EVENT, 1 if any_order else 0, EVENT, value, mask)
        self.engine.events = []

    # Files
    def write_files(self, directory):
        prefix = os.path.join(directory, self.name)
        header = "// Generated by model/gen_cases.py for run %s; do not edit\n" % self.name
        script = self.script + [(OP_END, 0, 0, 0, 0)]
        assert len(script) <= SCRIPT_DEPTH, "script too long"
        with open(prefix + "_script.hex", "w") as handle:
            handle.write(header)
            for op, a, b, c, d in script:
                handle.write("%02x%06x%08x%08x%08x\n" % (op, a, b, c, d))

        for stream, short in (("rx", "rx"), ("host_in", "host")):
            beats_file = []
            frames_file = []
            for frame in self.inputs[stream]:
                first = len(beats_file)
                for gap, user, last, keep, data in frame["beats"]:
                    beats_file.append("%04x%02x%02x%08x%064x" % (
                        0, min(gap, 255), user << 1 | int(last), keep, data))
                frames_file.append("%04x%02x%02x%04x%04x%04x%02x%02x%08x" % (
                    first, len(frame["beats"]), frame["flags"], frame["gate_group"],
                    frame["gate_frame"], frame["gate_other"], frame["other_mode"],
                    min(frame["delay"], 255), 0))
            assert len(beats_file) < BEAT_DEPTH and len(frames_file) < FRAME_DEPTH
            write_table(prefix + "_%s_beats.hex" % short, header, beats_file)
            write_table(prefix + "_%s_frames.hex" % short, header, frames_file)

        for stream, short in (("tx", "tx"), ("host_out", "hout")):
            beats_file = []
            frames_file = []
            for frame in self.expected[stream]:
                first = len(beats_file)
                for is_header, last, mark, user, data in frame["beats"]:
                    flags = int(is_header) | int(last) << 1 | mark << 2
                    beats_file.append("%06x%02x%016x%064x" % (0, flags, user, data))
                frames_file.append("%04x%02x%02x%04x%020x" % (
                    first, len(frame["beats"]), frame["flags"], frame["group"], 0))
            assert len(beats_file) < BEAT_DEPTH and len(frames_file) < FRAME_DEPTH
            write_table(prefix + "_%s_beats.hex" % short, header, beats_file)
            write_table(prefix + "_%s_frames.hex" % short, header, frames_file)

    def summary(self):
        return "%-12s script %5d  rx %4d  host_in %4d  tx %4d  host_out %4d  groups %4d" % (
            self.name, len(self.script), len(self.inputs["rx"]), len(self.inputs["host_in"]),
            len(self.expected["tx"]), len(self.expected["host_out"]), self.groups)


MASK = 0xFFFFFFFF


def words_value(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & MASK) << (32 * index)
    return value


def write_table(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header)
        for line in lines:
            handle.write(line + "\n")

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

OPERATIONS = [(dtype, op, exclusive) for dtype in (INT32, FP32, BF16)
              for op in (SUM, MIN, MAX) for exclusive in (0, 1)]

DEFAULT_NODES = 16


def start(run, irq_enable=0x7):
    """Programs the rank map for nodes 0..15 and enables the engine."""
    run.mark(0x100)
    for node in range(DEFAULT_NODES):
        run.write_map(node, node_header(node))
    run.write(IRQ_ENABLE, irq_enable)
    run.enable()


def collective(run, comm, sequence, style="mixed", random=None):
    contributions = model.make_contributions(random or run.random, comm, style)
    return Collective(comm, sequence, contributions, run.engine.rank_map)


def natural_order(item):
    return [*item.host_in, *sorted(item.rx, key=lambda frame: frame.tags["step"])]


def take_all(run, frames, timed=True, quiet=24):
    for frame in frames:
        cause, _, _ = run.take(frame, timed=timed)
        assert cause is None, "unexpected drop in %s: %s" % (run.name, frame)
        run.wait_idle(quiet)


def sweep(run, schedule, pairs, shuffled_share):
    """Every operation, inclusive and exclusive, at each (size, rank)."""
    label = 0x200
    for size, rank in pairs:
        pending = list(OPERATIONS)
        while pending:
            run.free_regions()
            batch = []
            used = 0
            for dtype, op, exclusive in list(pending):
                comm = Communicator(len(batch), size, rank, schedule, dtype, op, exclusive,
                                    segments_log2=run.random.choice((0, 0, 1)),
                                    beats_log2=run.random.choice((0, 1, 1, 2)))
                if used + comm.region_entries() > 1024:
                    continue
                used += comm.region_entries()
                batch.append(comm)
                pending.remove((dtype, op, exclusive))
            run.mark(label)
            label += 1
            for comm in batch:
                run.configure(comm)
            run.set_active([comm.index for comm in batch])
            for comm in batch:
                item = collective(run, comm, 0)
                frames = natural_order(item)
                timed = run.random.random() >= shuffled_share
                if not timed:
                    run.random.shuffle(frames)
                take_all(run, frames, timed)
            run.check_event()
            run.check_drops()
            run.set_active([comm.index for comm in batch], False)

# ----------------------------------------------------------------------------
# Run: operations
# ----------------------------------------------------------------------------

# Covers O1 (inclusive and host values per beat) and the latency limit


def run_operations(seed):
    run = Run("operations", seed)
    start(run)
    pairs = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2), (5, 0), (5, 2), (5, 4)]
    sweep(run, SEQUENTIAL, pairs, shuffled_share=0.0)

    # Operand pairs worked by hand in the model's self-test (underflow,
    # overflow, rounding ties, signed zeros, NaN), in both orders
    run.mark(0x2E0)
    comms = []
    for dtype in (FP32, BF16):
        for op in (SUM, MIN, MAX):
            pairs = [(a, b) for kind, operation, a, b, _ in model.KNOWN_VALUES
                     if kind == dtype and operation == op]
            pairs += [(b, a) for a, b in pairs]
            comm = Communicator(len(comms), 2, 1, SEQUENTIAL, dtype, op, 0, beats_log2=2)
            comm.pairs = pairs
            comms.append(comm)
    for batch in batches(run, comms):
        for comm in batch:
            words = [comm.pairs[i % len(comm.pairs)] for i in range(comm.beats * model.LANES)]
            contributions = [[[[words[beat * model.LANES + lane][rank]
                                for lane in range(model.LANES)]
                               for beat in range(comm.beats)] for rank in range(2)]]
            item = Collective(comm, 0, contributions, run.engine.rank_map)
            take_all(run, natural_order(item))
        run.check_event()
        run.check_drops()

    # Lone frames whose payload beats come with gaps. Every beat leaves in
    # the cycle that its own arrival and the slots ahead of it fix
    # (specification, 6.1), and the bench checks each beat to the cycle. A
    # first payload beat one cycle behind a network header, or two behind a
    # host header, is in PH in the cycle in which its header's entry is
    # written back, which must not hold it (6.4).
    run.mark(0x2E1)
    gap_patterns = [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (1, 2), (2, 3)]
    comms = []
    for beats_log2 in (0, 1, 2):
        for rank, dtype, op, exclusive in ((0, INT32, SUM, 0), (1, FP32, SUM, 1),
                                           (1, INT32, MAX, 0)):
            comms.append(Communicator(len(comms), 3, rank, SEQUENTIAL, dtype, op, exclusive,
                                      beats_log2=beats_log2))
    for batch in batches(run, comms):
        for comm in batch:
            for sequence, (first, rest) in enumerate(gap_patterns):
                item = collective(run, comm, sequence)
                gaps = [0, first] + [rest] * (comm.beats - 1)
                for frame in natural_order(item):
                    cause, _, _ = run.take(frame, timed=True, gaps=gaps)
                    assert cause is None, "unexpected drop in %s: %s" % (run.name, frame)
                    run.wait_idle(24)
        run.check_event()
        run.check_drops()

    run.read(IRQ_STATUS, 0x4, 0x7)

    # Lone 16-beat combines. Operand B is read in every issue cycle for 32
    # cycles, and each unit takes four write-backs meanwhile, which must
    # reach the macros without holding the issue for a cycle.
    run.mark(0x2E2)
    long_frames = random_module.Random(0x2E2)
    comms = [Communicator(0, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=4),
             Communicator(1, 3, 2, SEQUENTIAL, INT32, SUM, 1, beats_log2=4),
             Communicator(2, 2, 1, SEQUENTIAL, FP32, MAX, 0, beats_log2=4)]
    for batch in batches(run, comms):
        for comm in batch:
            contributions = model.make_contributions(long_frames, comm)
            item = Collective(comm, 0, contributions, run.engine.rank_map)
            take_all(run, natural_order(item))
        run.check_event()
        run.check_drops()

    # Float operands chosen bit by bit, each pair in every word of a beat
    # and in both orders
    run.mark(0x2E3)
    chosen = [
        # 1.0 less a value 22 exponents down whose sticky part is bit 21
        (FP32, SUM, 0x3F800000, 0xB4940000),
        # 1.0 less a value 25 exponents down with fraction bit 21 alone
        (FP32, SUM, 0x3F800000, 0xB3200000),
        # Rounding up carries through 16 ones into a clear bit 16
        (FP32, SUM, 0x3F80FFFF, 0x33C00000),
        # Magnitudes equal down to bit 16 and first apart in bits 15:12
        (FP32, SUM, 0x3F801000, 0xBF802000),
        (FP32, MIN, 0x3F801000, 0x3F802000),
        (FP32, MAX, 0x3F801000, 0x3F802000),
        # Low BF16 halves equal down to bit 4, apart in bit 3 and bits 2:0
        (BF16, MIN, 0x3F883F88, 0x3F873F87),
        (BF16, MAX, 0x3F883F88, 0x3F873F87),
    ]
    comms = []
    for dtype, op in ((FP32, SUM), (FP32, MIN), (FP32, MAX), (BF16, MIN), (BF16, MAX)):
        pairs = [(a, b) for kind, operation, a, b in chosen if (kind, operation) == (dtype, op)]
        pairs += [(b, a) for a, b in pairs]
        comm = Communicator(len(comms), 2, 1, SEQUENTIAL, dtype, op, 0, beats_log2=3)
        comm.pairs = pairs
        comms.append(comm)
    for batch in batches(run, comms):
        for comm in batch:
            contributions = [[[[comm.pairs[beat % len(comm.pairs)][rank]] * model.LANES
                               for beat in range(comm.beats)] for rank in range(2)]]
            item = Collective(comm, 0, contributions, run.engine.rank_map)
            take_all(run, natural_order(item))
        run.check_event()
        run.check_drops()

    # A lone host frame of another communicator shortly after a completion
    # that queues no work. Its start moves by one cycle each round across
    # the cycles after the completing frame, and its output keeps the lone
    # timing in every round.
    run.mark(0x2E4)
    random = random_module.Random(0x2E2)
    finishing = Communicator(0, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=2)
    storing = Communicator(1, 4, 1, DOUBLING, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [finishing, storing]):
        for sequence in range(18):
            first = collective(run, finishing, sequence, random=random)
            second = collective(run, storing, sequence, random=random)
            take_all(run, first.host_in + first.rx[:3], timed=False)
            last = run.take(first.rx[3], timed=False)[2]
            cause, _, _ = run.take(second.host_in[0], gate_other=last, other_mode=1,
                                   delay=3 + sequence)
            assert cause is None
            run.wait_idle()
            take_all(run, second.rx, timed=False)
        run.check_event(any_order=True)
        run.check_drops()

    # The same after a resend that ends its segment in the first of four
    # segments. The resend queues no work, so a lone network frame behind it
    # keeps its timing.
    run.mark(0x2E5)
    random = random_module.Random(0x2E3)
    resending = Communicator(2, 3, 0, DOUBLING, INT32, SUM, 0, beats_log2=0, segments_log2=2)
    combining = Communicator(3, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [resending, combining]):
        for sequence in range(18):
            first = collective(run, resending, sequence, random=random)
            second = collective(run, combining, sequence, random=random)
            take_all(run, second.host_in, timed=False)
            store = run.take(first.host_in[0], timed=False)[2]
            cause, _, _ = run.take(second.rx[0], gate_other=store, other_mode=1,
                                   delay=8 + sequence)
            assert cause is None
            run.wait_idle()
            take_all(run, first.host_in[1:], timed=False)
        run.check_event(any_order=True)
        run.check_drops()

    # A host frame that reaches the arbiter in the cycle after the work queue
    # empties. The completing store queues the service walk of the next
    # collective, whose second item does nothing. Two header-only frames,
    # released behind another host frame, are picked between the two items
    # and wait in PH and PC while the second one leaves the queue. The hold
    # flag, registered from that item and the two frame starts, is still high
    # at the next pick, so a host frame that arrives for it starts one cycle
    # late. Frames that arrive one and two cycles later keep the lone timing.
    run.mark(0x2EC)
    random = random_module.Random(0x2EC)
    walking = Communicator(0, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=1)
    waiting = Communicator(1, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    dropping = Communicator(2, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    arriving = Communicator(3, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    short = truncated(collective(run, dropping, 0, random=random).rx[0], 0)

    # Gate delays after the second header-only frame is taken
    held_delay = 6
    for batch in batches(run, [walking, waiting, dropping, arriving]):
        for number, delay in enumerate((held_delay, held_delay + 1, held_delay + 2)):
            current = collective(run, walking, 2 * number, random=random)
            following = collective(run, walking, 2 * number + 1, random=random)
            second = collective(run, waiting, number, random=random)
            third = collective(run, arriving, number, random=random)
            take_all(run, [current.host_in[0], following.host_in[0]], timed=False)
            run.take(current.host_in[1], timed=False)
            before = run.take(second.host_in[0], timed=False)[2]
            for _ in range(2):
                cause, _, last = run.take(short, timed=False, gate_other=before, other_mode=1)
                assert cause == model.DROP_MALFORMED
            held_input(run, third.host_in[0], delay == held_delay, gate_other=last,
                       other_mode=1, delay=delay)
            run.wait_idle()
            take_all(run, following.host_in[1:], timed=False)
        run.check_event(any_order=True)
        run.check_drops()

    # The section below draws from a generator of its own
    order_pairs(run)
    return run


def order_pairs(run):
    # Integer minimum of word pairs that are equal but for one bit, or for
    # two bits that order them opposite ways, so the carry of the signed
    # compare comes from every group of the adder tree in turn. Each pair
    # fills one beat, so every lane sees it at both lane counts, and in both
    # orders of its operands.
    run.mark(0x2ED)
    random = random_module.Random(0x2ED)
    pairs = []
    for high in range(32):
        pairs.append((1 << high, 0))
        for low in range(high):
            pairs.append((1 << high, 1 << low))
    beats = []
    for first_bit, second_bit in pairs:
        base = random.getrandbits(32) & ~(first_bit | second_bit) | second_bit
        for flipped in (False, True):
            words = [base, base ^ first_bit ^ second_bit]
            if flipped:
                words.reverse()
            beats.append(([words[0]] * 8, [words[1]] * 8))
    comm = Communicator(6, 2, 1, SEQUENTIAL, INT32, MIN, 0, beats_log2=4)
    for batch in batches(run, [comm]):
        for sequence, start in enumerate(range(0, len(beats), comm.beats)):
            chunk = beats[start:start + comm.beats]
            while len(chunk) < comm.beats:
                chunk.append(beats[len(chunk)])
            partner = [list(beat[0]) for beat in chunk]
            own = [list(beat[1]) for beat in chunk]
            item = Collective(comm, sequence & 0xFF, [[partner, own]], run.engine.rank_map)
            take_all(run, natural_order(item), timed=False)
        run.check_event()
        run.check_drops()


def held_input(run, frame, held, **gates):
    """A timed frame whose payload beat follows a cycle late, out of the
    latency figures; held marks the one that waits out the hold flag."""
    run.add_input(frame, gaps=[0, 1], flags=INPUT_TIMED | (INPUT_HELD if held else 0), **gates)
    cause, issued = run.engine.take(frame)
    assert cause is None
    group = run.new_group()
    for output in issued:
        run.add_expected(output, group, EXPECT_TIMED)

# ----------------------------------------------------------------------------
# Run: doubling
# ----------------------------------------------------------------------------

# Covers O1 in both doubling forms, final at the host store, resends and
# parking in random arrival orders


def run_doubling(seed):
    run = Run("doubling", seed)
    start(run)
    pairs = [(2, 0), (2, 1), (4, 0), (4, 1), (4, 3), (5, 0), (5, 1), (5, 2), (5, 4),
             (8, 0), (8, 1), (8, 3), (8, 5), (8, 7)]
    sweep(run, DOUBLING, pairs, shuffled_share=0.5)

    # Largest communicators: 9 steps of the W form, 10 of the shifted form,
    # 16-beat frames and 4 segments
    run.mark(0x2F0)
    large = [Communicator(0, 512, 511, DOUBLING, INT32, SUM, 1, beats_log2=2),
             Communicator(1, 512, 300, DOUBLING, FP32, SUM, 1, beats_log2=1),
             Communicator(2, 300, 257, DOUBLING, BF16, MAX, 0, beats_log2=0, segments_log2=1),
             Communicator(3, 64, 0, DOUBLING, FP32, MIN, 0, beats_log2=4),
             Communicator(4, 16, 9, SEQUENTIAL, INT32, MAX, 1, beats_log2=4, segments_log2=2)]
    for batch in batches(run, large):
        for comm in batch:
            frames = natural_order(collective(run, comm, 0))
            if comm.index % 2:
                run.random.shuffle(frames)
            take_all(run, frames, timed=False)
        run.check_drops()

    # Every park bit of every segment record. The network frames of each
    # segment come from the last step down, ahead of the host's
    # contribution, in both parities, so each of the 10 steps parks once.
    run.mark(0x2F1)
    deep = Communicator(5, 512, 511, DOUBLING, INT32, SUM, 1, beats_log2=0, segments_log2=2)
    for batch in batches(run, [deep]):
        for sequence in (0, 1):
            item = collective(run, deep, sequence)
            network = sorted(item.rx, key=lambda frame: -frame.tags["step"])
            take_all(run, network + item.host_in, timed=False)
        run.check_event()
    run.check_drops()

    # W-form sums that carry across rank bits 3 to 6. Rank 11 of 16 still
    # receives at step 3, rank 0 resends from map base 30 to indices 32 and
    # 34, and rank 33 of 100 sends to 35 at step 1. Rank 33 is final at
    # step 5 with no send at step 7, so its completion is decided with the
    # combine, and a host frame two collectives ahead that follows the
    # combine at once is the next collective's and is stored early.
    run.mark(0x2F2)
    random = random_module.Random(0x2F2)
    carries = [Communicator(6, 16, 11, DOUBLING, INT32, SUM, 0, beats_log2=0),
               Communicator(7, 5, 0, DOUBLING, FP32, MAX, 0, beats_log2=0, map_base=30),
               Communicator(8, 100, 33, DOUBLING, INT32, SUM, 0, beats_log2=0)]
    for batch in batches(run, carries):
        for comm in batch[:2]:
            take_all(run, natural_order(collective(run, comm, 0, random=random)), timed=False)
        comm = batch[2]
        frames = natural_order(collective(run, comm, 0, random=random))
        take_all(run, frames[:-1], timed=False)
        final = run.take(frames[-1], timed=False)[2]
        ahead = collective(run, comm, 2, random=random).host_in[0]
        cause, issued, _ = run.take(ahead, timed=False, gate_other=final, other_mode=1)
        assert cause is None and not issued
        run.wait_idle()
        run.check_event()
        run.check_drops()
    return run

# ----------------------------------------------------------------------------
# Frame variants
# ----------------------------------------------------------------------------


def copy_frame(frame):
    copy = Frame(frame.stream, frame.header, frame.payload, frame.user, frame.error_mark,
                 **frame.tags)
    copy.keep = list(frame.keep)
    copy.last_at = frame.last_at
    copy.flag_last = frame.flag_last
    return copy


def with_header(frame, word, value=None, set_bits=0, clear_bits=0):
    copy = copy_frame(frame)
    if value is not None:
        copy.header[word] = value
    copy.header[word] = (copy.header[word] | set_bits) & ~clear_bits & MASK
    return copy


def with_field(frame, word, shift, width, value):
    mask = ((1 << width) - 1) << shift
    return with_header(frame, word, (frame.header[word] & ~mask) | (value << shift) & mask)


def truncated(frame, beats):
    copy = copy_frame(frame)
    copy.payload = copy.payload[:beats]
    copy.keep = copy.keep[:beats + 1]
    copy.last_at = beats
    return copy


def over_long(frame, extra, random):
    copy = copy_frame(frame)
    for _ in range(extra):
        copy.payload.append([random.getrandbits(32) for _ in range(8)])
        copy.keep.append(0xFFFFFFFF)
    copy.last_at = len(copy.payload)
    return copy


def flagged(frame):
    copy = copy_frame(frame)
    copy.flag_last = True
    return copy


def partial_keep(frame, beat, keep=0x0000FFFF):
    copy = copy_frame(frame)
    copy.keep[beat] = keep
    return copy


def batches(run, comms):
    """Configures and activates as many communicators as the store holds at once."""
    pending = list(comms)
    while pending:
        run.free_regions()
        batch = []
        used = 0
        for comm in list(pending):
            if used + comm.region_entries() <= 1024 and len(batch) < 64:
                used += comm.region_entries()
                batch.append(comm)
                pending.remove(comm)
        for comm in batch:
            run.configure(comm)
        run.set_active([comm.index for comm in batch])
        yield batch
        run.set_active([comm.index for comm in batch], False)

# ----------------------------------------------------------------------------
# Run: hazards
# ----------------------------------------------------------------------------

# Covers O4 (floating-point waits at distances 2 to 5), O5 (three stored
# operands take two issues, write buffer) and L5 (back-to-back 1-beat frames
# of one communicator)


def run_hazards(seed):
    run = Run("hazards", seed)
    start(run)

    # Back-to-back steps on one accumulator: frame length and input gap set
    # the issue distance between dependent beats
    run.mark(0x300)
    kinds = [(INT32, SUM), (FP32, SUM), (BF16, SUM), (FP32, MAX), (INT32, MIN), (BF16, MIN)]
    shapes = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (2, 0)]
    comms = []
    for dtype, op in kinds:
        for beats_log2, gap in shapes:
            comm = Communicator(len(comms), 8, 7, DOUBLING, dtype, op, 0,
                                beats_log2=beats_log2)
            comm.gap = gap
            comms.append(comm)
    for batch in batches(run, comms):
        for comm in batch:
            item = collective(run, comm, 0)
            take_all(run, item.host_in)
            steps = sorted(item.rx, key=lambda frame: frame.tags["step"])
            for number, frame in enumerate(steps):
                run.take(frame, gap=comm.gap if number else 0, timed=False)
            run.wait_idle()
        run.check_drops()

    # Host store and combine back to back: own written, then read as B and X
    run.mark(0x301)
    comms = []
    for dtype, op, exclusive in [(INT32, SUM, 1), (INT32, SUM, 0), (FP32, SUM, 0),
                                 (BF16, MAX, 1), (FP32, MIN, 1)]:
        for beats_log2 in (1, 2):
            comms.append(Communicator(len(comms), 4, 2, SEQUENTIAL, dtype, op, exclusive,
                                      beats_log2=beats_log2))
    for batch in batches(run, comms):
        for comm in batch:
            item = collective(run, comm, 0)
            host = run.take(item.host_in[0], timed=False)[2]
            run.take(item.rx[0], timed=False, gate_other=host, other_mode=1, delay=1)
            run.wait_idle()

    # Replayed final step of an exclusive INT32 sum: two issues
    run.mark(0x302)
    cases = [(SEQUENTIAL, 3, 1, [0]), (DOUBLING, 4, 3, [1, "host", 0]),
             (DOUBLING, 4, 3, [1, 0, "host"]), (DOUBLING, 4, 3, [0, 1, "host"]),
             (DOUBLING, 8, 7, [2, 1, "host", 0]), (DOUBLING, 8, 5, [2, 1, "host", 0]),
             (DOUBLING, 5, 4, [2, 0, "host", 1])]
    comms = []
    for schedule, size, rank, order in cases:
        for beats_log2 in (0, 2):
            comm = Communicator(len(comms), size, rank, schedule, INT32, SUM, 1,
                                beats_log2=beats_log2, segments_log2=1)
            comm.order = order
            comms.append(comm)
    # Floating-point replay chains back to back
    for dtype in (FP32, BF16):
        for beats_log2 in (0, 1):
            comm = Communicator(len(comms), 8, 7, DOUBLING, dtype, SUM, 0,
                                beats_log2=beats_log2)
            comm.order = [2, 1, "host", 0]
            comms.append(comm)
    for batch in batches(run, comms):
        for comm in batch:
            item = collective(run, comm, 0)
            for segment in range(comm.segments):
                by_step = {frame.tags["step"]: frame for frame in item.rx
                           if frame.fields["segment"] == segment}
                order = comm.order if "host" in comm.order else comm.order + ["host"]
                for entry in order:
                    frame = item.host_in[segment] if entry == "host" else by_step[entry]
                    run.take(frame, timed=False)
                    run.wait_idle()
        run.check_drops()

    # A parked frame and the frame that makes its step current, back to
    # back, so the replay reads the park entry soon after its write
    run.mark(0x303)
    comms = []
    for dtype, op, exclusive in [(INT32, SUM, 0), (INT32, SUM, 1), (FP32, SUM, 0),
                                 (BF16, MAX, 0), (INT32, MIN, 1)]:
        for beats_log2 in (0, 1, 2):
            comms.append(Communicator(len(comms), 8, 7, DOUBLING, dtype, op, exclusive,
                                      beats_log2=beats_log2))
    for batch in batches(run, comms):
        for comm in batch:
            item = collective(run, comm, 0)
            steps = sorted(item.rx, key=lambda frame: frame.tags["step"])
            take_all(run, item.host_in, timed=False)
            for frame in [steps[1], steps[0]]:
                run.take(frame, timed=False)
            run.wait_idle()
            take_all(run, steps[2:], timed=False)
        run.check_drops()

    # Two sets of communicators share the array: one set's host frames and
    # the other set's network frames arrive together, then the roles swap.
    # Write-backs of two- and four-beat frames meet reads of other rows in
    # their unit, and ranks 0 and 1 read the same entries again for each
    # resend.
    run.mark(0x304)
    mixed = random_module.Random(0x304)
    shapes = [(DOUBLING, 16, 0), (DOUBLING, 16, 1), (DOUBLING, 8, 0), (DOUBLING, 8, 5),
              (DOUBLING, 32, 1), (DOUBLING, 16, 3), (SEQUENTIAL, 5, 2)]
    kinds = [(INT32, SUM), (INT32, SUM), (FP32, SUM), (BF16, MAX), (INT32, MIN)]
    comms = []
    for number in range(28):
        schedule, size, rank = shapes[number % len(shapes)]
        dtype, op = kinds[number % len(kinds)]
        comms.append(Communicator(number, size, rank, schedule, dtype, op, number % 3 != 2,
                                  beats_log2=mixed.choice((1, 2, 2)),
                                  segments_log2=mixed.choice((0, 1))))
    for batch in batches(run, comms):
        items = {}
        for comm in batch:
            contributions = model.make_contributions(mixed, comm)
            items[comm.index] = Collective(comm, 0, contributions, run.engine.rank_map)
        first = [comm for comm in batch if comm.index % 2 == 0]
        second = [comm for comm in batch if comm.index % 2 == 1]
        for hosts, networks in ((first, second), (second, first)):
            frames = [frame for comm in hosts for frame in items[comm.index].host_in]
            mixed.shuffle(frames)
            network = []
            for comm in networks:
                steps = list(items[comm.index].rx)
                mixed.shuffle(steps)
                network.append(steps)
            while any(network):
                choice = mixed.choice([steps for steps in network if steps])
                frames.append(choice.pop(0))
            for frame in frames:
                run.take(frame, timed=False)
            run.wait_idle()
        run.check_event(any_order=True)
        run.check_drops()

    # A resend queued by a host store waits while host_out is full, and its
    # communicator is stopped and activated again before it leaves. The
    # host store of the restarted collective, still waiting in PH, is
    # decided after the restart and queues the same resend. The waiting one
    # is discarded and takes an empty header slot, so the first resend on tx
    # leaves one slot after the restarted store's frame. Four rounds put the
    # discarded item in each queue entry.
    run.mark(0x30B)
    random = random_module.Random(0x30B)
    stopped = Communicator(0, 5, 0, DOUBLING, INT32, SUM, 0, beats_log2=0)
    fillers = [Communicator(1 + index, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
               for index in range(6)]
    for batch in batches(run, [stopped] + fillers):
        for _ in range(4):
            run.set_active([stopped.index], False)
            run.set_active([stopped.index], True)
            old = collective(run, stopped, 0, random=random)
            new = collective(run, stopped, 0, random=random)
            run.command(OP_READY, 1, 2)
            for comm in fillers:
                sequence = run.engine.states[comm.index].sequence
                run.take(collective(run, comm, sequence, random=random).host_in[0],
                         timed=False)

            # The model completes the old collective at once, and the engine
            # issues only the store's own outputs
            run.add_input(old.host_in[0])
            events = len(run.engine.events)
            cause, issued = run.engine.take(old.host_in[0])
            assert cause is None
            del run.engine.events[events:]
            group = run.new_group()
            for output in issued:
                if output.tags.get("work") == "host_store":
                    run.add_expected(output, group)
            run.add_input(new.host_in[0])
            run.release()
            run.wait(100)

            run.set_active([stopped.index], False)
            run.set_active([stopped.index], True)
            cause, issued = run.engine.take(new.host_in[0])
            assert cause is None
            group = run.new_group()
            resends = 0
            for output in issued:
                flags = 0
                if output.tags.get("work") != "host_store":
                    flags = EXPECT_INTERNAL | (EXPECT_AFTER_DISCARD if resends == 0 else 0)
                    resends += 1
                run.add_expected(output, group, flags)
            run.command(OP_READY, 1, 0)
            run.wait_idle()
        run.check_event(any_order=True)
        run.check_drops()

    # The section below draws from a generator of its own
    stale_starts(run)
    return run

# ----------------------------------------------------------------------------
# Run: ordering
# ----------------------------------------------------------------------------

# Covers L2 (next collective with a fast rank 0, sequence window) and the
# protocol cases: parking, replay, resend, duplicates and late frames


def expect_drop(run, frame, cause):
    run.drop_label = getattr(run, "drop_label", 0x5000) + 1
    run.mark(run.drop_label)
    got, issued, _ = run.take(frame, timed=False)
    assert got == cause and not issued, "model gave %s for %s" % (got, frame)
    run.wait_idle()
    run.check_drops()


def run_ordering(seed):
    run = Run("ordering", seed)
    start(run)

    # Early frames of later steps, before the host frame
    run.mark(0x400)
    comms = [Communicator(0, 8, 7, DOUBLING, FP32, SUM, 0, beats_log2=1),
             Communicator(1, 8, 6, DOUBLING, BF16, MAX, 1, beats_log2=1),
             Communicator(2, 5, 3, DOUBLING, INT32, SUM, 1, beats_log2=0, segments_log2=1),
             Communicator(3, 3, 2, SEQUENTIAL, FP32, MIN, 1, beats_log2=2)]
    for batch in batches(run, comms):
        for comm in batch:
            item = collective(run, comm, 0)
            frames = sorted(item.rx, key=lambda frame: -frame.tags["step"]) + item.host_in
            take_all(run, frames, timed=False)
        run.check_event()

    # Resends: rank 0 and rank 1 of a doubling communicator of 8
    run.mark(0x401)
    comms = [Communicator(0, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=1),
             Communicator(1, 8, 1, DOUBLING, FP32, SUM, 1, beats_log2=1),
             Communicator(2, 8, 1, DOUBLING, INT32, MAX, 0, beats_log2=2, segments_log2=2)]
    for batch in batches(run, comms):
        for comm in batch:
            take_all(run, natural_order(collective(run, comm, 0)))

    # Next collective: a fast rank 0 sends collective 1 before rank 1 has
    # finished collective 0, and the host frame of collective 1 comes early
    run.mark(0x402)
    comms = [Communicator(0, 3, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=1),
             Communicator(1, 3, 1, SEQUENTIAL, FP32, SUM, 1, beats_log2=2),
             Communicator(2, 4, 1, DOUBLING, BF16, SUM, 0, beats_log2=1),
             Communicator(3, 8, 3, DOUBLING, FP32, MAX, 1, beats_log2=0)]
    for batch in batches(run, comms):
        for comm in batch:
            first = collective(run, comm, 0)
            second = collective(run, comm, 1)
            third = collective(run, comm, 2)
            orders = [first.rx + second.rx + first.host_in + second.host_in,
                      first.host_in + second.host_in + second.rx + first.rx]
            take_all(run, orders[comm.index % 2], timed=False)
            # Collective 2 may start once collective 0 is complete
            take_all(run, third.host_in + third.rx, timed=False)
            run.check_event()

    # Duplicates, stale steps and sequence numbers out of the window
    run.mark(0x403)
    comm = Communicator(4, 8, 7, DOUBLING, INT32, SUM, 0, beats_log2=1, segments_log2=1)
    for batch in batches(run, [comm]):
        first = collective(run, comm, 0)

        def frame_of(item, segment, step):
            return [frame for frame in item.rx if frame.tags["step"] == step
                    and frame.fields["segment"] == segment][0]

        take_all(run, [first.host_in[0]], timed=False)
        expect_drop(run, first.host_in[0], model.DROP_STALE)
        take_all(run, [frame_of(first, 0, 0)], timed=False)
        expect_drop(run, frame_of(first, 0, 0), model.DROP_STALE)
        take_all(run, [frame_of(first, 0, 2)], timed=False)
        expect_drop(run, frame_of(first, 0, 2), model.DROP_STALE)
        take_all(run, [frame_of(first, 0, 1)], timed=False)
        # Segment 0 has its final value while segment 1 is still open
        expect_drop(run, frame_of(first, 0, 1), model.DROP_STALE)
        take_all(run, [first.host_in[1]] + [frame_of(first, 1, step) for step in range(3)],
                 timed=False)
        run.check_event()
        # Collective 0 is complete, so its frames are now outside the window
        expect_drop(run, frame_of(first, 1, 0), model.DROP_SEQUENCE)
        ahead = collective(run, comm, 3)
        expect_drop(run, ahead.rx[0], model.DROP_SEQUENCE)
        expect_drop(run, ahead.host_in[0], model.DROP_SEQUENCE)
        late = collective(run, comm, 255)
        expect_drop(run, late.rx[0], model.DROP_SEQUENCE)
        second = collective(run, comm, 1)
        take_all(run, second.host_in + second.rx, timed=False)
        run.check_event()
        run.read(IRQ_STATUS, 0x5, 0x7)
        run.write(IRQ_STATUS, 0x5)
        run.engine.irq_status = 0
        run.read(IRQ_STATUS, 0x0, 0x7)

    # Stopping a communicator forgets its parked frames and queued work
    run.mark(0x405)
    comm = Communicator(6, 8, 7, DOUBLING, FP32, MAX, 0, beats_log2=1)
    for batch in batches(run, [comm]):
        first = collective(run, comm, 0)
        later = [frame for frame in first.rx if frame.tags["step"] > 0]
        take_all(run, later, timed=False)
        run.set_active([comm.index], False)
        expect_drop(run, first.host_in[0], model.DROP_INACTIVE)
        run.set_active([comm.index])
        run.write(CTX_CMD, comm.index)
        run.read(CTX_READ0 + 12, 0)
        run.read(CTX_READ0 + 16, 0)
        take_all(run, natural_order(collective(run, comm, 0)), timed=False)
        run.check_event()

    # A second frame for a step of the next collective that is already parked
    run.mark(0x406)
    comm = Communicator(7, 8, 7, DOUBLING, INT32, MAX, 0, beats_log2=1)
    for batch in batches(run, [comm]):
        first = collective(run, comm, 0)
        second = collective(run, comm, 1)
        early = [frame for frame in second.rx if frame.tags["step"] == 1][0]
        take_all(run, first.host_in + [early], timed=False)
        expect_drop(run, early, model.DROP_STALE)
        take_all(run, first.rx, timed=False)
        take_all(run, second.host_in + [frame for frame in second.rx if frame is not early],
                 timed=False)
        run.check_event()
        run.check_drops()

    # Early host frames of the next collective for some segments only: the
    # service of the new collective passes over the segments without one
    run.mark(0x407)
    comm = Communicator(8, 4, 0, DOUBLING, FP32, SUM, 0, beats_log2=1, segments_log2=2)
    for batch in batches(run, [comm]):
        first = collective(run, comm, 0)
        second = collective(run, comm, 1)
        take_all(run, first.host_in[:3] + [second.host_in[1], second.host_in[3]]
                 + first.host_in[3:], timed=False)
        take_all(run, [second.host_in[0], second.host_in[2]], timed=False)
        run.check_event()
        run.check_drops()

    # Sequence numbers wrap at 256
    run.mark(0x404)
    comm = Communicator(5, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [comm]):
        frames = []
        for sequence in range(258):
            item = collective(run, comm, sequence & 0xFF, style="small")
            frames = item.host_in + item.rx
            for frame in frames:
                run.take(frame, timed=False)
            if sequence % 2:
                run.wait_idle(16)
        run.wait_idle()
        run.check_event()
        run.check_drops()

    # A frame parked at the bottom of the store waits while other
    # communicators replay chains of parked frames, whose write-backs meet
    # the reads of the next replay, and only then is it replayed.
    run.mark(0x408)
    parked = random_module.Random(0x408)
    comms = [Communicator(0, 8, 7, DOUBLING, INT32, SUM, 0, beats_log2=0)]
    for dtype, op, exclusive in [(INT32, SUM, 0), (INT32, SUM, 1), (FP32, SUM, 0),
                                 (BF16, MAX, 0), (INT32, MIN, 1)]:
        comms.append(Communicator(len(comms), 8, 7, DOUBLING, dtype, op, exclusive,
                                  beats_log2=2))
    for batch in batches(run, comms):
        items = {}
        for comm in batch:
            contributions = model.make_contributions(parked, comm)
            items[comm.index] = Collective(comm, 0, contributions, run.engine.rank_map)
        by_step = {index: sorted(item.rx, key=lambda frame: frame.tags["step"])
                   for index, item in items.items()}
        take_all(run, items[0].host_in, timed=False)
        take_all(run, [by_step[0][1]], timed=False)
        for comm in batch[1:]:
            steps = by_step[comm.index]
            take_all(run, [steps[2], steps[1]] + items[comm.index].host_in + [steps[0]],
                     timed=False)
        take_all(run, [by_step[0][0]] + by_step[0][2:], timed=False)
        run.check_event()
        run.check_drops()

    # The sections below draw from generators of their own
    segment_waits(run)
    segment_order(run)
    restart_order(run)
    restart_reads(run)
    return run

# ----------------------------------------------------------------------------
# Run: errors
# ----------------------------------------------------------------------------

# Covers L1 (truncated, over-long and flagged frames poison the collective)
# and every header check of the drop table


def malformed_variants(frame, random):
    """Each way a header can break a check before the context is read."""
    network = frame.stream == "rx"
    variants = [
        with_field(frame, 0, 0, 4, 0),
        with_field(frame, 0, 0, 4, 2 if network else 1),
        with_field(frame, 0, 0, 4, 3),
        with_field(frame, 0, 0, 4, 15),
        with_header(frame, 0, set_bits=1 << 31),
        with_header(frame, 1, set_bits=1 << 12),
        with_header(frame, 1, set_bits=1 << 13),
        with_header(frame, 1, set_bits=1 << 31),
        with_header(frame, 2, set_bits=1 << 9),
        with_header(frame, 2, set_bits=1 << 31),
        with_header(frame, 3, set_bits=1),
        with_header(frame, 7, set_bits=1 << 31),
        with_field(frame, 1, 7, 2, 3),
        with_field(frame, 1, 9, 2, 3),
        with_field(frame, 1, 2, 5, 0),
        with_field(frame, 1, 2, 5, 17),
        with_field(frame, 1, 2, 5, 31),
        truncated(frame, 0),
        partial_keep(frame, 0, 0x7FFFFFFF),
        partial_keep(frame, 0, 0xFFFFFFFE),
    ]
    if not network:
        variants.append(with_field(frame, 0, 27, 4, 1))
        variants.append(with_field(frame, 2, 0, 9, 1))
    return variants


def run_errors(seed):
    run = Run("errors", seed)
    start(run)
    random = run.random

    comm = Communicator(0, 8, 3, DOUBLING, FP32, SUM, 0, beats_log2=2, segments_log2=1)
    other = Communicator(1, 4, 2, SEQUENTIAL, INT32, MAX, 1, beats_log2=1)
    for batch in batches(run, [comm, other]):
        item = collective(run, comm, 0)
        host = item.host_in[0]
        network = [frame for frame in item.rx if frame.fields["segment"] == 0]

        # Malformed headers on both input streams
        run.mark(0x500)
        for frame in (network[0], host):
            for variant in malformed_variants(frame, random):
                expect_drop(run, variant, model.DROP_MALFORMED)

        # Fields that disagree with the context
        run.mark(0x501)
        for frame in (network[0], host):
            expect_drop(run, with_field(frame, 1, 2, 5, 8), model.DROP_MISMATCH)
            expect_drop(run, with_field(frame, 1, 2, 5, 2), model.DROP_MISMATCH)
            expect_drop(run, with_field(frame, 1, 7, 2, INT32), model.DROP_MISMATCH)
            expect_drop(run, with_field(frame, 1, 7, 2, BF16), model.DROP_MISMATCH)
            expect_drop(run, with_field(frame, 1, 9, 2, MAX), model.DROP_MISMATCH)
            expect_drop(run, with_header(frame, 1, set_bits=1 << 11), model.DROP_MISMATCH)
            expect_drop(run, with_field(frame, 1, 0, 2, 2), model.DROP_SEGMENT)
            expect_drop(run, with_field(frame, 1, 0, 2, 3), model.DROP_SEGMENT)
        expect_drop(run, with_field(network[0], 2, 0, 9, 4), model.DROP_MISMATCH)
        expect_drop(run, with_field(network[0], 2, 0, 9, 0), model.DROP_MISMATCH)
        # Rank 3 of 8 receives at steps 0 and 1 only
        expect_drop(run, with_field(network[0], 0, 27, 4, 2), model.DROP_MISMATCH)
        expect_drop(run, with_field(network[0], 0, 27, 4, 15), model.DROP_MISMATCH)
        expect_drop(run, with_field(network[0], 0, 18, 9, 8), model.DROP_RANK)
        expect_drop(run, with_field(network[0], 0, 18, 9, 511), model.DROP_RANK)
        # The source rank of a host frame is not checked
        take_all(run, [with_field(host, 0, 18, 9, 77)], timed=False)

        # Inactive communicator, sequence outside the window, engine disabled
        run.mark(0x502)
        expect_drop(run, with_field(network[0], 0, 4, 6, 9), model.DROP_INACTIVE)
        expect_drop(run, with_field(host, 0, 4, 6, 63), model.DROP_INACTIVE)
        expect_drop(run, with_field(network[0], 0, 10, 8, 2), model.DROP_SEQUENCE)
        expect_drop(run, with_field(host, 0, 10, 8, 200), model.DROP_SEQUENCE)
        run.enable(False)
        expect_drop(run, network[1], model.DROP_DISABLED)
        expect_drop(run, item.host_in[1], model.DROP_DISABLED)
        run.enable(True)
        run.read(POISON_COUNT, 0)
        run.read(IRQ_STATUS, 0x1, 0x7)
        run.command(OP_IRQ, 0, 1)
        run.write(IRQ_ENABLE, 0x6)
        run.command(OP_IRQ, 0, 0)
        run.write(IRQ_STATUS, 0x1)
        run.engine.irq_status = 0
        run.read(IRQ_STATUS, 0x0, 0x7)

        # The collective still completes after all those drops
        take_all(run, network + [item.host_in[1]]
                 + [frame for frame in item.rx if frame.fields["segment"] == 1], timed=False)
        run.check_event()
        run.check_drops()
    run.write(IRQ_ENABLE, 0x7)

    # Malformed headers that wait in PC while the resends of another
    # communicator expand: the format check made in PH must hold there
    run.mark(0x503)
    sender = Communicator(2, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=4)
    target = Communicator(3, 8, 3, DOUBLING, FP32, MAX, 0, beats_log2=1)
    for batch in batches(run, [sender, target]):
        item = collective(run, target, 0)
        network = [frame for frame in item.rx if frame.tags["step"] == 0][0]
        variants = malformed_variants(network, random) \
            + malformed_variants(item.host_in[0], random)
        for variant in variants:
            sequence = run.engine.states[sender.index].sequence
            store = collective(run, sender, sequence).host_in[0]
            index = run.take(store, timed=False)[2]
            gates = {} if variant.stream == "host_in" else \
                {"gate_other": index, "other_mode": 1, "delay": 2}
            cause, issued, _ = run.take(variant, timed=False, **gates)
            assert cause == model.DROP_MALFORMED and not issued
            run.wait_idle()
        run.check_drops()
        run.check_event()

    # Poison in mid-collective: each bad ending, on network and host frames
    run.mark(0x510)
    cases = []
    for beats_log2 in (2, 3):
        length = 1 << beats_log2
        cases += [
            ("truncated", 1, beats_log2), ("truncated", length - 1, beats_log2),
            ("over_long", 1, beats_log2), ("over_long", 3, beats_log2),
            ("flagged", 0, beats_log2), ("keep", 2, beats_log2), ("keep", length, beats_log2),
        ]
    poisoned = 0
    for index, (kind, amount, beats_log2) in enumerate(cases):
        target = "host" if index % 4 == 3 else "network"
        rank = 0 if target == "host" else 3
        comm = Communicator(index % 8, 8, rank, DOUBLING,
                            (INT32, FP32, BF16)[index % 3], (SUM, MIN, MAX)[index % 3],
                            index % 2, beats_log2=beats_log2)
        for batch in batches(run, [comm]):
            item = collective(run, comm, 0)
            if target == "host":
                frame = item.host_in[0]
            else:
                take_all(run, item.host_in, timed=False)
                frame = [frame for frame in item.rx if frame.tags["step"] == 0][0]
            if kind == "truncated":
                bad = truncated(frame, amount)
            elif kind == "over_long":
                bad = over_long(frame, amount, random)
            elif kind == "flagged":
                bad = flagged(frame)
            else:
                bad = partial_keep(frame, amount)
            run.take(bad, timed=False)
            run.wait_idle()
            poisoned += 1
            run.check_event()
            run.read(POISON_COUNT, poisoned)
            run.read(IRQ_STATUS, 0x2, 0x2)
            run.command(OP_IRQ, 0, 1)
            run.write(IRQ_STATUS, 0x7)
            run.engine.irq_status = 0
            run.command(OP_IRQ, 0, 0)
            run.read(ACTIVE_LO, 0, 1 << comm.index)
            # The communicator is stopped, so later frames are dropped
            rest = [frame for frame in item.rx if frame.tags["step"] == 1]
            if rest:
                expect_drop(run, rest[0], model.DROP_INACTIVE)

    # A parked frame poisons its collective too
    run.mark(0x511)
    comm = Communicator(9, 4, 3, DOUBLING, FP32, MAX, 0, beats_log2=1)
    for batch in batches(run, [comm]):
        item = collective(run, comm, 0)
        later = [frame for frame in item.rx if frame.tags["step"] == 1][0]
        run.take(flagged(later), timed=False)
        run.wait_idle()
        poisoned += 1
        run.check_event()
        run.read(POISON_COUNT, poisoned)

        # Activation restarts it at sequence 0 with clean state
        run.set_active([comm.index])
        take_all(run, natural_order(collective(run, comm, 0)), timed=True)
        run.check_event()
    run.check_drops()

    # One byte lane missing from a header, for every lane on both inputs
    run.mark(0x512)
    comm = Communicator(10, 8, 3, DOUBLING, INT32, SUM, 0, beats_log2=1)
    for batch in batches(run, [comm]):
        item = collective(run, comm, 0)
        network = [frame for frame in item.rx if frame.tags["step"] == 0][0]
        for lane in range(32):
            for frame in (network, item.host_in[0]):
                expect_drop(run, partial_keep(frame, 0, MASK & ~(1 << lane)), model.DROP_MALFORMED)

    # One byte lane missing from the first payload beat of a frame whose
    # header is sound poisons the collective
    run.mark(0x513)
    for number, lane in enumerate((0, 13, 31)):
        comm = Communicator(11 + number, 8, 3, DOUBLING, INT32, SUM, 0, beats_log2=2)
        for batch in batches(run, [comm]):
            item = collective(run, comm, 0)
            take_all(run, item.host_in, timed=False)
            frame = [frame for frame in item.rx if frame.tags["step"] == 0][0]
            run.take(partial_keep(frame, 1, MASK & ~(1 << lane)), timed=False)
            run.wait_idle()
            poisoned += 1
            run.check_event()
            run.read(POISON_COUNT, poisoned)
            run.write(IRQ_STATUS, 0x7)
            run.engine.irq_status = 0
            run.read(ACTIVE_LO, 0, 1 << comm.index)
    run.check_drops()

    # DROP_CAUSE is polled while drops of two causes on two communicators
    # alternate. Each frame starts after a gap that moves by one cycle each
    # round, so the reads fall in every cycle around the drop, and each read
    # must give the old cause or the whole new one.
    run.mark(0x514)
    live = Communicator(20, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    stopped = Communicator(21, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [live]):
        late = with_field(collective(run, live, 0).rx[0], 0, 10, 8, 100)
        idle = collective(run, stopped, 0).rx[0]
        previous = None
        for number in range(92):
            frame, cause, index = (late, model.DROP_SEQUENCE, live.index) if number % 2 else \
                (idle, model.DROP_INACTIVE, stopped.index)
            got, issued, _ = run.take(frame, gap=8 + number % 23, timed=False)
            assert got == cause and not issued
            run.release()
            value = 1 << 31 | cause << 24 | index << 16
            if previous is None:
                run.command(OP_POLL, 0, DROP_CAUSE, value, 0x8F3F0000)
            else:
                run.command(OP_POLL_CHANGE, DROP_CAUSE, previous, value, 0x8F3F0000)
            previous = value
            run.wait_idle()
    run.check_drops()

    # Every reserved header bit alone, on frames that are sound otherwise
    run.mark(0x515)
    comm = Communicator(22, 8, 3, DOUBLING, INT32, SUM, 0, beats_log2=0)
    reserved = [(0, 31)] + [(1, bit) for bit in range(12, 32)] \
        + [(2, bit) for bit in range(9, 32)] \
        + [(word, bit) for word in range(3, 8) for bit in range(32)]
    for batch in batches(run, [comm]):
        item = collective(run, comm, 0)
        network = [frame for frame in item.rx if frame.tags["step"] == 0][0]
        for word, bit in reserved:
            for frame in (network, item.host_in[0]):
                got, issued, _ = run.take(with_header(frame, word, set_bits=1 << bit),
                                          timed=False, group=0)
                assert got == model.DROP_MALFORMED and not issued
        run.wait_idle()
        run.check_drops()

    # DROP_COUNT carries into bit 13. Header-only frames are the shortest
    # drops, and both inputs share them, since one input's frame table
    # cannot hold 8,192.
    run.mark(0x516)
    comm = Communicator(23, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    item = collective(run, comm, 0)
    short = [truncated(item.rx[0], 0), truncated(item.host_in[0], 0)]
    for number in range(0x2008 - run.engine.drop_count):
        got, issued, _ = run.take(short[number % 2], timed=False, group=0)
        assert got == model.DROP_MALFORMED and not issued
    run.wait_idle()
    run.check_drops()
    return run

# ----------------------------------------------------------------------------
# Run: backpressure
# ----------------------------------------------------------------------------

# Covers O3 (output frames never interleave, headers hold credits), the second
# review's case 2 (a network frame in each beat of a host frame) and L5
# (context and rank-map writes during traffic on the same communicator)


def run_backpressure(seed):
    run = Run("backpressure", seed)
    start(run)
    run.command(OP_READY, 0, 1, 50)
    run.command(OP_READY, 1, 1, 50)
    run.command(OP_GAPS, 0, 20)

    # Back-to-back 1-beat and 4-beat frames with resends, outputs toggling
    run.mark(0x600)
    comms = []
    for index in range(8):
        comms.append(Communicator(index, 8, (0, 1, 3, 2)[index % 4], DOUBLING,
                                  (INT32, FP32, BF16)[index % 3], (SUM, MIN, MAX)[index % 3],
                                  index % 2, beats_log2=(0, 2)[index % 2]))
    for batch in batches(run, comms):
        items = [collective(run, comm, 0) for comm in batch]
        for item in items:
            for frame in natural_order(item):
                run.take(frame, timed=False)
        run.wait_idle()

        # Same static words and map entries rewritten while frames flow
        items = [collective(run, comm, 1) for comm in batch]
        for number, item in enumerate(items):
            for frame in natural_order(item):
                run.take(frame, timed=False)
        run.release()
        for comm in batch[:4]:
            run.configure_again(comm)
            run.write_map(comm.map_base + 1, run.engine.rank_map[comm.map_base + 1])
        run.wait_idle()
        run.check_event(any_order=True)
        run.check_drops()

    # A network frame starts in each beat of a host frame of another
    # communicator; both send on tx
    run.mark(0x601)
    host_comm = Communicator(0, 4, 0, DOUBLING, INT32, SUM, 0, beats_log2=3)
    net_comm = Communicator(1, 4, 3, DOUBLING, FP32, SUM, 0, beats_log2=2)
    relay = Communicator(2, 8, 2, SEQUENTIAL, BF16, SUM, 0, beats_log2=2)
    for batch in batches(run, [host_comm, net_comm, relay]):
        for offset in range(10):
            first = collective(run, host_comm, offset)
            second = collective(run, net_comm, offset)
            third = collective(run, relay, offset)
            take_all(run, second.host_in + third.host_in, timed=False)
            host = run.take(first.host_in[0], timed=False)[2]
            step0 = [frame for frame in second.rx if frame.tags["step"] == 0][0]
            run.take(step0, timed=False, gate_other=host, other_mode=1, delay=offset)
            run.take(third.rx[0], timed=False, gate_other=host, other_mode=1,
                     delay=offset + 1)
            run.wait_idle()
            rest = [frame for frame in second.rx if frame.tags["step"] != 0]
            take_all(run, rest, timed=False)
        run.check_drops()
    run.command(OP_READY, 0, 0)
    run.command(OP_READY, 1, 0)
    run.command(OP_GAPS, 0, 0)

    # A long stall of host_out, far beyond what the output FIFOs can hold.
    # Issue waits for host_out credits, and every frame comes out whole
    # after the stall.
    run.mark(0x602)
    comms = [Communicator(0, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=4),
             Communicator(1, 3, 1, SEQUENTIAL, FP32, SUM, 1, beats_log2=3),
             Communicator(2, 4, 3, DOUBLING, BF16, MAX, 0, beats_log2=2, segments_log2=1)]
    for batch in batches(run, comms):
        run.command(OP_READY, 1, 2)
        for number in range(2):
            for comm in batch:
                for frame in natural_order(collective(run, comm, number)):
                    run.take(frame, timed=False)
        run.release()
        run.wait(800)
        run.command(OP_READY, 1, 0)
        run.wait_idle()
        run.check_event(any_order=True)
        run.check_drops()

    # Output FIFOs filled to their last entry
    run.mark(0x603)
    run.random = random_module.Random(0x6030 + seed)
    stores = [Communicator(index, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=1)
              for index in range(5)]
    senders = [Communicator(5 + index, 4, 1, DOUBLING, INT32, SUM, 0, beats_log2=0)
               for index in range(7)]
    relays = [Communicator(12 + index, 3, 1, SEQUENTIAL, INT32, SUM, 1, beats_log2=0)
              for index in range(10)]
    chain = [Communicator(22 + index, 4, 1, DOUBLING, INT32, SUM, 0, beats_log2=0)
             for index in range(8)]
    for batch in batches(run, stores + senders + relays + chain):
        # tx held low while step 0 frames arrive back to back on rx, each
        # sending a 1-beat frame, so issue stops with the FIFO exactly full
        items = [collective(run, comm, 0) for comm in chain]
        for item in items:
            take_all(run, item.host_in, timed=False)
        run.command(OP_READY, 0, 2)
        for item in items:
            run.take([frame for frame in item.rx if frame.tags["step"] == 0][0], timed=False)
        run.release()
        run.wait(300)
        run.command(OP_READY, 0, 0)
        run.wait_idle()
        for item in items:
            take_all(run, [frame for frame in item.rx if frame.tags["step"] != 0], timed=False)
        full_output(run, 1, stores[:4], senders[0])
        full_output(run, 0, senders[1:], stores[4])
        run.check_event(any_order=True)

        # Eight beats wait in a FIFO while the crosspoints to its output are
        # opened, so dropped beats return credits with the FIFO nearly full.
        # The output is let go at a delay swept over that window, tx for a
        # single cycle that pops one entry and host_out for good. Each round
        # ends with the FIFO filled to its last entry again.
        for stream, matrix, delays in ((0, 0x2, range(20, 36)), (1, 0x1, range(20, 32))):
            for delay in delays:
                run.command(OP_READY, stream, 2)
                for comm in relays[:5]:
                    sequence = run.engine.states[comm.index].sequence
                    for frame in natural_order(collective(run, comm, sequence)):
                        run.take(frame, timed=False)
                run.release()
                run.wait(120)
                run.write(XBAR_MATRIX, matrix)
                run.engine.crossbar = matrix
                for comm in relays[5:]:
                    sequence = run.engine.states[comm.index].sequence
                    for frame in natural_order(collective(run, comm, sequence)):
                        run.take(frame, timed=False)
                run.release()
                run.command(OP_READY, stream, 0, 0, delay)
                if stream == 0:
                    run.command(OP_READY, stream, 2, 0, delay + 1)
                    run.wait(delay + 200)
                    run.command(OP_READY, stream, 0)
                run.wait_idle()
                run.write(XBAR_MATRIX, 3)
                run.engine.crossbar = 3
                if stream:
                    full_output(run, 1, stores[:4], senders[0])
                else:
                    full_output(run, 0, senders[1:], stores[4])
            run.check_event(any_order=True)
        run.check_drops()
    return run


def full_output(run, stream, fillers, other):
    """One output held low takes 12 beats, two in its output stage and ten in
    its FIFO, and a frame issued behind them for the other output still leaves."""
    run.command(OP_READY, stream, 2)
    items = [collective(run, comm, run.engine.states[comm.index].sequence) for comm in fillers]
    for item in items:
        frames = item.host_in if stream == 0 else natural_order(item)
        for frame in frames:
            run.take(frame, timed=False)
    run.release()
    run.wait(200)
    item = collective(run, other, run.engine.states[other.index].sequence)
    group = run.new_group()
    if stream == 0:
        run.take(item.host_in[0], timed=False)
        run.take(item.rx[0], timed=False, group=group)
    else:
        run.take(item.host_in[0], timed=False, group=group)
    run.release()
    run.command(OP_WAIT_GROUP, 0, group)
    run.command(OP_READY, stream, 0)
    run.wait_idle()
    if stream == 0:
        rest = [frame for filler in items for frame in filler.rx]
    else:
        rest = item.rx
    take_all(run, sorted(rest, key=lambda frame: frame.tags["step"]), timed=False)


def configure_again(self, comm):
    for offset, word in enumerate(comm.static_words()):
        self.write(CTX_DATA0 + 4 * offset, word)
    self.write(CTX_CMD, comm.index | 1 << 8)


Run.configure_again = configure_again

# ----------------------------------------------------------------------------
# Run: registers
# ----------------------------------------------------------------------------

# Covers the second review's case 1 (map_base per communicator) and case 4
# (WAIT_STATUS readable, the next oldest taking over)

RESET_VALUES = [
    (ID, ID_VALUE), (CONTROL, 0), (IRQ_STATUS, 0), (IRQ_ENABLE, 0), (ACTIVE_LO, 0),
    (ACTIVE_HI, 0), (EVENT, 0), (DROP_COUNT, 0), (DROP_CAUSE, 0), (POISON_COUNT, 0),
    (TICK_DIVIDER, 0), (WAIT_STATUS, 0), (LATE_LIMIT, 0), (XBAR_MATRIX, 3),
    (CTX_DATA0, 0), (CTX_DATA0 + 4, 0), (CTX_DATA0 + 8, 0), (CTX_CMD, 0),
] + [(CTX_READ0 + 4 * word, 0) for word in range(8)] + [
    (MAP_INDEX, 0), (MAP_DATA_LO, 0), (MAP_DATA_HI, 0), (MAP_CMD, 0)]

# (offset, bits that hold a written value)
WRITABLE = [(CONTROL, 0x1), (IRQ_ENABLE, 0x7), (TICK_DIVIDER, 0xFFFF), (XBAR_MATRIX, 0xF),
            (CTX_DATA0, MASK), (CTX_DATA0 + 4, MASK), (CTX_DATA0 + 8, MASK),
            (MAP_INDEX, 0x1FF), (MAP_DATA_LO, MASK), (MAP_DATA_HI, MASK)]

READ_ONLY = [ID, EVENT, DROP_COUNT, DROP_CAUSE, POISON_COUNT, WAIT_STATUS, LATE_LIMIT] \
    + [CTX_READ0 + 4 * word for word in range(8)]

UNMAPPED = [0x03C, 0x050, 0x054, 0x058, 0x05C, 0x090, 0x094, 0x100, 0x7FFC, 0xFFFC]


def register_mask(address):
    return ID_MASK if address == ID else MASK


def reset_values(run):
    for address, value in RESET_VALUES:
        run.read(address, value, register_mask(address))
    run.read_range(TIMESTAMP, 1, 100000)


def run_registers(seed):
    run = Run("registers", seed)
    random = run.random

    # Reset values, access types and errors
    run.mark(0x700)
    reset_values(run)
    for address, bits in WRITABLE:
        for pattern in (MASK, 0xA5A5A5A5, 0x5A5A5A5A, 0):
            run.write(address, pattern)
            run.read(address, pattern & bits)
    run.write(XBAR_MATRIX, 3)
    for address in READ_ONLY:
        run.write(address, MASK)
    for address, value in RESET_VALUES:
        if address in READ_ONLY:
            run.read(address, value, register_mask(address))
    run.write(CTX_CMD, 63)
    run.read(CTX_CMD, 0)
    run.write(MAP_CMD, 0)
    run.read(MAP_CMD, 0)
    for address in UNMAPPED:
        run.command(OP_READ_ERROR, 2, address)
        run.command(OP_WRITE_ERROR, 2, address, MASK)
    for address, size in [(ID, 0), (ID, 1), (CONTROL, 0), (TICK_DIVIDER, 1), (ID + 2, 2),
                          (CONTROL + 1, 2), (CONTROL, 3)]:
        run.command(OP_READ_ERROR, size, address)
        run.command(OP_WRITE_ERROR, size, address, 1)
    run.read(CONTROL, 0)
    run.read(TICK_DIVIDER, 0)

    # IDLE and BUSY cycles with the slave selected, bursts taken as singles
    run.command(OP_BUSY, 0, 6)
    for burst in (1, 3, 7):
        run.command(OP_BURST, 0, burst)
        run.write(TICK_DIVIDER, 0x55 + burst)
        run.read(TICK_DIVIDER, 0x55 + burst)
    run.command(OP_BURST, 0, 0)
    run.write(TICK_DIVIDER, 0)

    # Timestamp and tick divider
    run.mark(0x701)
    run.read_range(TIMESTAMP, 1, 1000000)
    # Two reads a fixed number of core cycles apart, the bus latency aside
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 1000, 1000 | 1100 << 16)
    run.write(TICK_DIVIDER, 9)
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 2000, 200 | 210 << 16)
    run.write(TICK_DIVIDER, 0xFFFF)
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 3000, 0 | 1 << 16)
    run.write(TICK_DIVIDER, 0)
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 500, 500 | 600 << 16)

    # Rank map and context read back
    run.mark(0x702)
    entries = random.sample(range(512), 24) + [0, 255, 256, 511]
    for index in entries:
        run.write_map(index, random.getrandbits(64))
    for index in entries:
        run.write(MAP_INDEX, index)
        run.write(MAP_CMD, 0)
        value = run.engine.rank_map[index]
        run.read(MAP_DATA_LO, value & MASK)
        run.read(MAP_DATA_HI, value >> 32)
    for node in range(DEFAULT_NODES):
        run.write_map(node, node_header(node))

    comms = [Communicator(index, random.randrange(2, 512), 0, random.getrandbits(1),
                          random.randrange(3), random.randrange(3), random.getrandbits(1),
                          segments_log2=random.randrange(3), beats_log2=random.randrange(5),
                          map_base=random.randrange(512))
             for index in (0, 1, 31, 32, 62, 63)]
    for comm in comms:
        comm.rank = random.randrange(comm.size)
        comm.psum_base = random.randrange(1024) & ~(comm.region_entries() - 1) & 0x3FF
        for offset, word in enumerate(comm.static_words()):
            run.write(CTX_DATA0 + 4 * offset, word)
        run.write(CTX_CMD, comm.index | 1 << 8)
    for comm in comms:
        run.write(CTX_CMD, comm.index)
        for offset, word in enumerate(comm.static_words()):
            run.read(CTX_READ0 + 4 * offset, word)

    # Active vector halves
    run.write(ACTIVE_LO, 0x80000001)
    run.write(ACTIVE_HI, 0xC0000001)
    run.read(ACTIVE_LO, 0x80000001)
    run.read(ACTIVE_HI, 0xC0000001)
    for comm in comms:
        if comm.index == 1:
            continue
        run.write(CTX_CMD, comm.index)
        run.read(CTX_READ0 + 12, 0)
        run.read(CTX_READ0 + 16, 0)
        run.read(CTX_READ0 + 28, 0)
    run.write(ACTIVE_LO, 0)
    run.write(ACTIVE_HI, 0)
    run.read(ACTIVE_LO, 0)
    run.read(ACTIVE_HI, 0)

    # Two communicators whose equal ranks are different nodes
    run.mark(0x703)
    start(run)
    wide = Communicator(0, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=1, map_base=0)
    narrow = Communicator(1, 4, 0, DOUBLING, INT32, SUM, 0, beats_log2=1, map_base=100)
    shifted = Communicator(2, 4, 1, DOUBLING, FP32, MAX, 1, beats_log2=1, map_base=509)
    for batch in batches(run, [wide, narrow, shifted]):
        run.map_nodes(narrow, [4, 5, 6, 7])
        run.map_nodes(shifted, [9, 10, 11, 12])
        for comm in batch:
            take_all(run, natural_order(collective(run, comm, 0)))
        # Sequence and state of the dynamic part after completion
        for comm in batch:
            run.write(CTX_CMD, comm.index)
            run.read(CTX_READ0 + 12, 1, 0xFFFF01FF)
            run.read(CTX_READ0 + 16, 0)

    # Crossbar connection matrix
    run.mark(0x704)
    relay = Communicator(3, 3, 1, SEQUENTIAL, INT32, SUM, 1, beats_log2=1)
    for batch in batches(run, [relay]):
        for matrix in (0xC, 0x3, 0x0, 0x5, 0xA, 0xF):
            run.write(XBAR_MATRIX, matrix)
            run.engine.crossbar = matrix
            run.read(XBAR_MATRIX, matrix)
            sequence = run.engine.states[relay.index].sequence
            take_all(run, natural_order(collective(run, relay, sequence)))
        run.write(XBAR_MATRIX, 3)
        run.engine.crossbar = 3

        # A frame waits in the tx FIFO while the crosspoints to tx are
        # opened, and tx beats of later frames are lost as it drains
        for delay in range(8, 56, 6):
            run.command(OP_READY, 0, 2)
            sequence = run.engine.states[relay.index].sequence
            for frame in natural_order(collective(run, relay, sequence)):
                run.take(frame, timed=False)
            run.release()
            run.wait(100)
            run.write(XBAR_MATRIX, 0x2)
            run.engine.crossbar = 0x2
            for number in (1, 2):
                for frame in natural_order(collective(run, relay, (sequence + number) & 0xFF)):
                    run.take(frame, timed=False)
            run.release()
            run.command(OP_READY, 0, 0, 0, delay)
            run.wait_idle()
            run.write(XBAR_MATRIX, 3)
            run.engine.crossbar = 3
        run.check_event()

    # Waiting communicators: the oldest is shown, the next takes over
    run.mark(0x705)
    first = Communicator(4, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    second = Communicator(5, 2, 1, SEQUENTIAL, FP32, SUM, 0, beats_log2=0)
    third = Communicator(6, 2, 1, SEQUENTIAL, FP32, SUM, 0, beats_log2=0)
    run.write(TICK_DIVIDER, 15)
    for batch in batches(run, [first, second, third]):
        run.read(WAIT_STATUS, 0, 1 << 31)
        items = [collective(run, comm, 0) for comm in batch]
        take_all(run, items[0].host_in, timed=False)
        run.wait(1600)
        take_all(run, items[1].host_in, timed=False)
        run.wait(800)
        run.read_range(WAIT_STATUS, 1 << 31 | 4 << 16 | 100, 1 << 31 | 4 << 16 | 255)
        take_all(run, items[0].rx, timed=False)
        run.read_range(WAIT_STATUS, 1 << 31 | 5 << 16 | 50, 1 << 31 | 5 << 16 | 99)
        take_all(run, items[2].host_in, timed=False)
        run.read_range(WAIT_STATUS, 1 << 31 | 5 << 16 | 50, 1 << 31 | 5 << 16 | 99)
        take_all(run, items[1].rx, timed=False)
        run.read_range(WAIT_STATUS, 1 << 31 | 6 << 16, 1 << 31 | 6 << 16 | 30)
        take_all(run, items[2].rx, timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
    run.write(TICK_DIVIDER, 0)

    # Every communicator number waits once, the low half as the oldest and
    # the high half as the runner-up. The runner-up restarts its age just
    # before the oldest completes, and the read that follows must show the
    # restarted age.
    run.mark(0x706)
    run.write(TICK_DIVIDER, 3)
    for low in range(32):
        oldest = Communicator(low, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
        runner = Communicator(low + 32, 4, 3, DOUBLING, INT32, SUM, 0, beats_log2=0)
        shown_oldest = 1 << 31 | oldest.index << 16
        shown_runner = 1 << 31 | runner.index << 16
        for batch in batches(run, [oldest, runner]):
            first = collective(run, oldest, 0)
            second = collective(run, runner, 0)
            steps = sorted(second.rx, key=lambda frame: frame.tags["step"])
            take_all(run, first.host_in, timed=False)
            run.wait(300)
            take_all(run, second.host_in, timed=False)
            run.wait(300)
            run.read_range(WAIT_STATUS, shown_oldest | 150, shown_oldest | 254)
            run.take(steps[0], timed=False)
            group = run.new_group()
            run.take(first.rx[0], timed=False, group=group)
            run.release()
            run.command(OP_WAIT_GROUP, 0, group)
            run.read_range(WAIT_STATUS, shown_runner, shown_runner | 15)
            run.wait_idle()
            run.read(WAIT_STATUS, shown_runner, 0x803F0000)
            take_all(run, steps[1:], timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()
    run.write(TICK_DIVIDER, 0)

    # The oldest restarts behind an older runner-up and so becomes the
    # runner-up. Thirty younger communicators start in the tick period of
    # that restart, so they tie with it on age and lose on number, and none
    # of them may be shown when the old runner-up completes. The largest
    # divider holds ticks off, and a zero divider gives a burst of them. The
    # wait before the restart moves it to another scan position each round.
    run.mark(0x707)
    oldest = Communicator(0, 4, 3, DOUBLING, INT32, SUM, 0, beats_log2=0)
    runner = Communicator(32, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    younger = [Communicator(index, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
               for index in range(1, 31)]
    shown_oldest = 1 << 31 | oldest.index << 16
    run.write(TICK_DIVIDER, 0xFFFF)
    for batch in batches(run, [oldest, runner] + younger):
        for round_number in range(10):
            first = collective(run, oldest, round_number)
            second = collective(run, runner, round_number)
            others = [collective(run, comm, round_number) for comm in younger]
            steps = sorted(first.rx, key=lambda frame: frame.tags["step"])
            take_all(run, first.host_in + second.host_in, timed=False)
            run.write(TICK_DIVIDER, 0)
            run.write(TICK_DIVIDER, 0xFFFF)
            for item in others:
                run.take(item.host_in[0], timed=False)
            run.wait_idle()
            run.read(WAIT_STATUS, shown_oldest, 0x803F0000)
            run.wait(7 * round_number)
            run.take(steps[0], timed=False)
            run.take(second.rx[0], timed=False)
            run.release()
            # Communicator 0 or 32, never one of 1 to 30
            for _ in range(4):
                run.read(WAIT_STATUS, 1 << 31, 0x801F0000)
            run.wait_idle()
            run.read(WAIT_STATUS, shown_oldest, 0x803F00FF)
            take_all(run, steps[1:], timed=False)
            for item in others:
                run.take(item.rx[0], timed=False)
            run.wait_idle()
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.check_event()
    run.write(TICK_DIVIDER, 0)

    # A runner-up that is stopped leaves the pair at its next visit, so it
    # is not shown when the oldest completes. The read follows the oldest's
    # output within one scan, and the rounds move the scan position.
    run.mark(0x708)
    run.write(TICK_DIVIDER, 3)
    for number in range(8):
        oldest = Communicator(8 + number, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
        runner = Communicator(40 + number, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
        for batch in batches(run, [oldest, runner]):
            first = collective(run, oldest, 0)
            second = collective(run, runner, 0)
            take_all(run, first.host_in, timed=False)
            run.wait(200)
            take_all(run, second.host_in, timed=False)
            run.wait(200 + 9 * number)
            run.read(WAIT_STATUS, 1 << 31 | oldest.index << 16, 0x803F0000)
            run.set_active([runner.index], False)
            run.wait(150)
            group = run.new_group()
            run.take(first.rx[0], timed=False, group=group)
            run.release()
            run.command(OP_WAIT_GROUP, 0, group)
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.wait_idle()
            run.check_event()
    run.write(TICK_DIVIDER, 0)

    # A network frame that parks ahead of the host's contribution starts the
    # wait, and the combine that completes the collective ends it
    run.mark(0x709)
    run.write(TICK_DIVIDER, 3)
    for number in range(4):
        comm = Communicator(20 + number, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
        for batch in batches(run, [comm]):
            item = collective(run, comm, 0)
            run.read(WAIT_STATUS, 0, 1 << 31)
            take_all(run, item.rx, timed=False)
            run.wait(120 + 5 * number)
            run.read_range(WAIT_STATUS, 1 << 31 | comm.index << 16 | 1,
                           1 << 31 | comm.index << 16 | 255)
            take_all(run, item.host_in, timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.check_event()
    run.write(TICK_DIVIDER, 0)

    # A rank-map write leaves the staging registers as written, while the
    # macro returns the entry's old value. Entries 44 and 300 share a row of
    # the two macros, and a write to one must not reach the other.
    run.mark(0x70A)
    for first, second in ((300, 44), (44, 300)):
        kept = random.getrandbits(64)
        run.write_map(first, kept)
        for _ in range(2):
            value = random.getrandbits(64)
            run.write_map(second, value)
            run.read(MAP_DATA_LO, value & MASK)
            run.read(MAP_DATA_HI, value >> 32)
        run.write(MAP_INDEX, first)
        run.write(MAP_CMD, 0)
        run.read(MAP_DATA_LO, kept & MASK)
        run.read(MAP_DATA_HI, kept >> 32)
    for index in (44, 300):
        run.write_map(index, node_header(index))

    # Dividers with the high count bits in use, over several tick periods
    run.mark(0x70B)
    run.write(TICK_DIVIDER, 2999)
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 30000, 9 | 11 << 16)
    run.write(TICK_DIVIDER, 1499)
    run.command(OP_READ_DELTA, 0, TIMESTAMP, 15000, 9 | 11 << 16)
    run.write(TICK_DIVIDER, 0)

    # Transfers for another slave on the bus change nothing
    run.mark(0x70C)
    run.write(TICK_DIVIDER, 0x1234)
    run.write(MAP_INDEX, 5)
    run.command(OP_UNSELECTED, 1, TICK_DIVIDER, 0x4321)
    run.command(OP_UNSELECTED, 1, MAP_INDEX, 0x0AA)
    run.command(OP_UNSELECTED, 0, CTX_CMD)
    run.command(OP_UNSELECTED, 1, MAP_CMD, 1)
    run.read(TICK_DIVIDER, 0x1234)
    run.read(MAP_INDEX, 5)
    run.write(TICK_DIVIDER, 0)

    # A write to EVENT is ignored, and only a read takes the event
    run.mark(0x70D)
    comm = Communicator(30, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [comm]):
        take_all(run, natural_order(collective(run, comm, 0)), timed=False)
        run.write(EVENT, MASK)
        run.check_event()

    # EVENT is polled while each collective completes. Each frame starts
    # after a gap that moves by one cycle each round, so the reads fall in
    # every cycle around the event, and each read must give either no event
    # or the whole new one.
    run.mark(0x70E)
    comm = Communicator(35, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [comm]):
        for sequence in range(92):
            for frame in natural_order(collective(run, comm, sequence)):
                run.take(frame, gap=8 + sequence % 23, timed=False)
            run.release()
            run.check_event()
            run.wait_idle()
    run.check_drops()

    # Reads of MAP_INDEX leave it as written, and the rank-map read that
    # follows uses it
    run.mark(0x70F)
    run.write(MAP_INDEX, 300)
    run.read(MAP_INDEX, 300)
    run.read(MAP_INDEX, 300)
    run.write(MAP_CMD, 0)
    run.read(MAP_DATA_LO, node_header(300) & MASK)
    run.read(MAP_DATA_HI, node_header(300) >> 32)

    # Rank-map reads of the high macro next to the map reads of output
    # headers. Rank 0 sends to entries 257, 258 and 260 while software reads
    # entry 300. The host frame starts one cycle later in each round, so the
    # command passes every header of the round, and both the destination
    # headers and MAP_DATA must hold their own entry.
    run.mark(0x710)
    high = random_module.Random(0x710)
    comm = Communicator(36, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=0, map_base=256)
    watched = high.getrandbits(64)
    run.write_map(300, watched)
    for batch in batches(run, [comm]):
        run.write(MAP_INDEX, 300)
        for sequence in range(48):
            contributions = model.make_contributions(high, comm)
            item = Collective(comm, sequence, contributions, run.engine.rank_map)
            run.take(item.host_in[0], gap=sequence, timed=False)
            run.release()
            run.write(MAP_CMD, 0)
            run.read(MAP_DATA_LO, watched & MASK)
            run.read(MAP_DATA_HI, watched >> 32)
            run.wait_idle()
        run.check_event(any_order=True)
    run.check_drops()

    # The sections below draw their contributions from a generator of their
    # own, so the vectors of the sections above stay as they were.
    run.random = random_module.Random(seed + 0x70F)
    wait_ages(run)

    # Context reads while headers of another communicator stream past. The
    # frames are dropped as inactive, and every read must return the entry
    # that its command named.
    run.mark(0x715)
    random = random_module.Random(0x70F)
    run.free_regions()
    target = Communicator(44, 37, 21, DOUBLING, FP32, MIN, 1, segments_log2=1, beats_log2=3,
                          map_base=200)
    passing = Communicator(45, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for comm in (target, passing):
        run.configure(comm)
    frame = collective(run, passing, 0, random=random).rx[0]
    for _ in range(480):
        cause, _, _ = run.take(copy_frame(frame), timed=False)
        assert cause == model.DROP_INACTIVE
    run.release()
    for _ in range(16):
        run.write(CTX_CMD, target.index)
        for offset, word in enumerate(target.static_words()):
            run.read(CTX_READ0 + 4 * offset, word)
    run.wait_idle()
    run.check_drops()

    # A frame of the next collective parked in the other parity, in the last
    # of four segments, keeps the communicator waiting when the current
    # collective completes, from either parity, until the next one completes
    # too.
    run.mark(0x716)
    random = random_module.Random(0x710)
    comm = Communicator(46, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=2)
    for batch in batches(run, [comm]):
        for sequence in (0, 3):
            if sequence == 3:
                take_all(run, natural_order(collective(run, comm, 2, random=random)),
                         timed=False)
            current = collective(run, comm, sequence, random=random)
            following = collective(run, comm, sequence + 1, random=random)
            parked = following.rx[3:]
            take_all(run, current.host_in + parked + current.rx, timed=False)
            run.read(WAIT_STATUS, 1 << 31 | comm.index << 16, 0x803F0000)
            take_all(run, following.host_in + following.rx[:3], timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.check_event()

    # A payload beat that reads as a parking header of another active
    # communicator stays in PC after its frame. Only a decided header may
    # start a wait, so no communicator waits once the collective completes.
    run.mark(0x717)
    random = random_module.Random(0x711)
    comm = Communicator(47, 4, 3, DOUBLING, INT32, SUM, 0, beats_log2=0)
    idle = Communicator(48, 2, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [comm, idle]):
        contributions = model.make_contributions(random, comm)
        contributions[0][2][0][:3] = model.network_header(comm, 0, 1, 1, 0, comm.rank)[:3]
        contributions[0][2][0][0] = contributions[0][2][0][0] & ~(0x3F << 4) | idle.index << 4
        item = Collective(comm, 0, contributions, run.engine.rank_map)
        frames = natural_order(item)
        take_all(run, frames[:2], timed=False)
        run.wait(100)
        take_all(run, frames[2:], timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()

    # Host stores of communicators in both halves of the active vector wait
    # behind a stalled transmit port, so a header stands in PC. The port is
    # released a cycle later in each round while both halves are written
    # again with their own values, which moves the release across the two
    # writes. A rewrite changes no activity, so every active store goes out
    # and the inactive communicators' frames are dropped. The eighth frame,
    # which stands in PC, is in turn active in the low half, active in the
    # high half, and inactive in each half.
    run.mark(0x718)
    random = random_module.Random(0x712)
    active = [Communicator(index, 4, 1, DOUBLING, INT32, SUM, 0, beats_log2=0)
              for index in (3, 40, 4, 41, 5, 42, 43, 6)]
    inactive = [Communicator(index, 4, 1, DOUBLING, INT32, SUM, 0, beats_log2=0)
                for index in (44, 7)]
    sequences = {comm.index: 0 for comm in active + inactive}
    for batch in batches(run, active + inactive):
        run.set_active([comm.index for comm in inactive], False)
        orders = [active[:6] + [active[6], active[7]], active[:6] + [active[7], active[6]],
                  active[:7] + [inactive[0]], active[:6] + [active[7], inactive[1]]]
        for order in orders:
            for delay in list(range(1, 10)) + list(range(19, 30)):
                items = []
                for comm in order:
                    items.append(collective(run, comm, sequences[comm.index], random=random))
                    if comm in active:
                        sequences[comm.index] += 1
                run.command(OP_READY, 0, 2, 0)
                for item in items:
                    run.take(item.host_in[0], timed=False)
                run.release()
                run.wait(80)
                run.command(OP_READY, 0, 0, 0, delay)
                run.set_active([comm.index for comm in active])
                run.wait_idle()
                take_all(run, [item.rx[0] for item in items if item.comm in active], timed=False)
            run.check_event(any_order=True)
        run.check_drops()

    # The section below keeps a generator of its own as well
    scan_visit(run)

    # So does the section below
    context_words(run)
    return run


def context_words(run):
    # Every bit of an entry's static part reads back as it was written, on
    # entries of communicators that are not active
    run.mark(0x71E)
    random = random_module.Random(0x71E)
    patterns = [[MASK] * 3, [0xA5A5A5A5] * 3, [0x5A5A5A5A] * 3,
                [random.getrandbits(32) for _ in range(3)]]
    for index, words in zip((60, 61, 62, 63), patterns):
        for offset, word in enumerate(words):
            run.write(CTX_DATA0 + 4 * offset, word)
        run.write(CTX_CMD, index | 1 << 8)
        run.write(CTX_CMD, index)
        for offset, word in enumerate(words):
            run.read(CTX_READ0 + 4 * offset, word)


def wait_ages(run):
    # Every communicator waits with no tick after its start, so all ages are
    # 0 and the lowest number of the batch is shown. A stamp taken wrongly
    # would give its communicator a nonzero age and show it instead.
    run.mark(0x711)
    quiet = [Communicator(index, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
             for index in range(64)]
    for batch in batches(run, quiet):
        run.write(TICK_DIVIDER, 0)
        run.write(TICK_DIVIDER, 0xFFFF)
        items = [collective(run, comm, 0) for comm in batch]
        for item in items:
            take_all(run, item.host_in, timed=False)
        run.wait(200)
        run.read(WAIT_STATUS, 1 << 31 | batch[0].index << 16, 0x803F00FF)
        for item in items:
            take_all(run, item.rx, timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()

    # The age holds at 255 long after the 9-bit stamp has wrapped
    late = Communicator(30, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    for batch in batches(run, [late]):
        run.write(TICK_DIVIDER, 0)
        item = collective(run, late, 0)
        take_all(run, item.host_in, timed=False)
        run.wait(650)
        run.read(WAIT_STATUS, 1 << 31 | late.index << 16 | 255, 0x803F00FF)
        take_all(run, item.rx, timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()

    # A network frame that parks while its communicator already waits
    # neither ends the wait nor restarts the age
    run.mark(0x712)
    parked = Communicator(14, 4, 3, DOUBLING, INT32, SUM, 0, beats_log2=0)
    run.write(TICK_DIVIDER, 3)
    for batch in batches(run, [parked]):
        item = collective(run, parked, 0)
        steps = sorted(item.rx, key=lambda frame: frame.tags["step"])
        take_all(run, item.host_in, timed=False)
        run.wait(400)
        take_all(run, steps[1:], timed=False)
        run.wait(100)
        run.read_range(WAIT_STATUS, 1 << 31 | parked.index << 16 | 120,
                       1 << 31 | parked.index << 16 | 200)
        take_all(run, steps[:1], timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()

    # A saturated runner-up is shown when the oldest completes, ahead of a
    # younger waiter that the scan visits just after it. The poll reads the
    # oldest until the runner-up replaces it, and any other value fails. With
    # a tick every third cycle, most visits fall in a cycle without a tick,
    # and the rounds move the completion against the scan.
    run.mark(0x713)
    oldest = Communicator(8, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    runner = Communicator(9, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    younger = Communicator(10, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    run.write(TICK_DIVIDER, 2)
    for batch in batches(run, [oldest, runner, younger]):
        for round_number in range(6):
            items = [collective(run, comm, round_number) for comm in batch]
            take_all(run, items[0].host_in + items[1].host_in, timed=False)
            run.wait(300 + 23 * round_number)
            take_all(run, items[2].host_in, timed=False)
            run.wait(600)
            run.read(WAIT_STATUS, 1 << 31 | oldest.index << 16 | 255, 0x803F00FF)
            run.take(items[0].rx[0], timed=False)
            run.release()
            run.command(OP_POLL_CHANGE, WAIT_STATUS, 1 << 31 | oldest.index << 16,
                        1 << 31 | runner.index << 16, 0x803F0000)
            run.read(WAIT_STATUS, 1 << 31 | runner.index << 16 | 255, 0x803F00FF)
            run.wait_idle()
            take_all(run, items[1].rx + items[2].rx, timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.check_event()

    # The oldest stays shown while the runner-up, one tick younger, passes
    # ages 60 to 210. Reads are packed around ages 64, 128 and 192, where the
    # stamp difference borrows across bits 6 and 7, and the rounds start the
    # runner-up at different stamps.
    run.mark(0x714)
    oldest = Communicator(48, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    runner = Communicator(49, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    period = 32
    read_cycles = 22
    run.write(TICK_DIVIDER, period - 1)
    for batch in batches(run, [oldest, runner]):
        for round_number in range(3):
            items = [collective(run, comm, round_number) for comm in batch]
            take_all(run, items[0].host_in, timed=False)
            run.wait(2 * period)
            take_all(run, items[1].host_in, timed=False)
            age = 1
            for low, high in ((60, 82), (124, 146), (188, 210)):
                run.wait((low - age) * period)
                for _ in range((high - low) * period // read_cycles):
                    run.read(WAIT_STATUS, 1 << 31 | oldest.index << 16, 0x803F0000)
                age = high
            take_all(run, items[0].rx, timed=False)
            run.read(WAIT_STATUS, 1 << 31 | runner.index << 16, 0x803F0000)
            take_all(run, items[1].rx, timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
            run.check_event()
    run.write(TICK_DIVIDER, 0)

    # Segment 0 stalls after its host store while segment 1 of the same
    # communicator combines a step every 192 cycles and then is done. Each
    # read comes 60 cycles after a combine and must show segment 0's age,
    # which a restart at the other segment's combines would cut to a few
    # ticks.
    run.mark(0x719)
    random = random_module.Random(0x719)
    period = 16
    stalled = Communicator(50, 8, 7, DOUBLING, INT32, SUM, 0, segments_log2=1, beats_log2=0)
    run.write(TICK_DIVIDER, period - 1)
    for batch in batches(run, [stalled]):
        item = collective(run, stalled, 0, random=random)
        grid_wait(run, 1)
        for frame in item.host_in:
            run.take(frame, timed=False)
        run.release()
        for number, frame in enumerate(segment_frames(item, 1)):
            grid_wait(run, 3 if number == 0 else 2)
            run.take(frame, timed=False)
            run.release()
            run.wait(60)
            read_start = 192 * (number + 1) + 60
            low, high = tick_age_range((0, 16), (read_start, read_start + 64), period)
            run.read_range(WAIT_STATUS, 1 << 31 | stalled.index << 16 | low,
                           1 << 31 | stalled.index << 16 | high)
        run.wait_idle()
        take_all(run, segment_frames(item, 0), timed=False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()
    run.write(TICK_DIVIDER, 0)


def segment_frames(item, segment):
    return sorted((frame for frame in item.rx if frame.fields["segment"] == segment),
                  key=lambda frame: frame.tags["step"])


def grid_wait(run, laps):
    """Waits for scan position 0 the given number of times, 64 cycles apart."""
    for _ in range(laps):
        run.command(OP_WAIT, 1, 0, 0, 0)


def tick_age_range(start, read, period):
    """Ages that a read can show, from the cycle windows of the start and the read.

    The low end takes one tick off, since the age read through the bus can
    be one tick behind.
    """
    (start_low, start_high), (read_low, read_high) = start, read
    low = max(0, (read_low - start_high) // period - 1)
    high = -(-(read_high - start_low) // period)
    return low, high

# Scan positions between a host frame's release and its touch of the wait
# tracker, and from a visit's read to the kept pair
TOUCH_SCAN_OFFSET = 6
PAIR_SCAN_OFFSET = 3


def scan_visit(run):
    # A waiter that ties with the oldest on age and has the lower number
    # replaces it at its first visit after its start. Both start with ticks
    # held off, so they keep equal ages, and ticks run in every cycle from
    # before the visit, so the visit compares equal ages in a tick cycle. The
    # rounds give it different ages and count parities. The bench releases
    # the start at a fixed scan position, so the edge of that visit follows
    # from the scan order, and starts the read so that it shows WAIT_STATUS
    # as it stands right after that edge. Every second round reads it one
    # edge earlier, where the oldest must still be shown.
    run.mark(0x71D)
    random = random_module.Random(0x71D)
    oldest = Communicator(40, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    visited = Communicator(20, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0)
    margin = 40
    for batch in batches(run, [oldest, visited]):
        for round_number in range(32):
            early = round_number & 1
            run.write(TICK_DIVIDER, 0)
            run.write(TICK_DIVIDER, 0xFFFF)
            first = collective(run, oldest, round_number, random=random)
            item = collective(run, visited, round_number, random=random)
            take_all(run, first.host_in, timed=False)
            run.take(item.host_in[0], timed=False)
            position = (visited.index - margin - TOUCH_SCAN_OFFSET) % 64
            run.command(OP_WAIT, 1, 0, position,
                        margin + TOUCH_SCAN_OFFSET + PAIR_SCAN_OFFSET - early)
            run.release()
            run.wait(round_number % 5)
            run.write(TICK_DIVIDER, 0)
            run.command(OP_READ, 1 | early << 1 | oldest.index << 8, WAIT_STATUS,
                        1 << 31 | visited.index << 16, 0x803F0000)
            run.wait_idle()
            run.read(WAIT_STATUS, 1 << 31 | visited.index << 16, 0x803F0000)
            take_all(run, item.rx + first.rx, timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event()
    run.write(TICK_DIVIDER, 0)


def hold_ticks(run):
    """Ticks stop, after one at once, until the divider is written again."""
    run.write(TICK_DIVIDER, 0)
    run.write(TICK_DIVIDER, 0xFFFF)


def run_ticks(run, cycles):
    """A tick in every cycle for about the given number of cycles."""
    run.write(TICK_DIVIDER, 0)
    run.wait(cycles)
    run.write(TICK_DIVIDER, 0xFFFF)


def set_one(run, index, active):
    """Starts or stops one communicator with a write of its half of the active vector."""
    if active:
        run.engine.activate(index)
    else:
        run.engine.deactivate(index)
    vector = sum(1 << i for i in range(64) if run.engine.active[i])
    if index < 32:
        run.write(ACTIVE_LO, vector & MASK)
    else:
        run.write(ACTIVE_HI, vector >> 32)


# Ticks of the first wave before the second starts, and of the second wave
# before and after the third. The first wave passes 512 ticks by about 90,
# so every communicator is visited after its 9-bit stamp difference has
# wrapped, and the second wave stays below 255.
FIRST_WAVE_TICKS  = 360
SECOND_WAVE_TICKS = 100
THIRD_WAVE_TICKS  = 100

# Cycles for the scan to find a new waiter or the next runner-up, above
# the 67 that the interface allows. Between two stops the read and the next
# write add at least 30 cycles to the wait after the first.
RUNNER_CYCLES = 70
STOP_CYCLES   = 40


def segment_waits(run):
    # Every segment of every communicator waits alone in its communicator in
    # a first or second wave of four communicators, each wave with one tick
    # count. The first wave must show age 0 after its start and 255 after
    # more than 512 ticks. The second wave starts
    # 360 ticks later on the same segment numbers and must not move the first
    # wave's ages. In a third wave, 100 ticks after the second, each first-wave
    # communicator starts a second segment, on the numbers of the second wave,
    # which must keep their ages of 200 ticks. Ticks are held while the waves
    # start and while the communicators are stopped one at a time, so
    # WAIT_STATUS must give the first wave at 255 and then the second, each
    # in communicator order. Before the rounds of a batch all its segments
    # wait past 255 and stop, so every saturation flag is set when its
    # segment starts again.
    run.mark(0x409)
    random = random_module.Random(0x409)
    comms = [Communicator(index, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=2)
             for index in range(64)]
    for batch in batches(run, comms):
        indices = [comm.index for comm in batch]
        hold_ticks(run)
        for comm in batch:
            for frame in collective(run, comm, 0, random=random).host_in:
                run.take(frame, timed=False)
        run.wait_idle()
        run_ticks(run, 600)
        run.read(WAIT_STATUS, 1 << 31 | batch[0].index << 16 | 255, 0x803F00FF)
        run.set_active(indices, False)
        run.read(WAIT_STATUS, 0, 1 << 31)
        lower, upper = batch[:len(batch) // 2], batch[len(batch) // 2:]
        for upper_first in (True, False):
            for shift in range(4):
                first, second = (upper, lower) if upper_first else (lower, upper)
                hold_ticks(run)
                run.set_active(indices)
                items = {comm.index: collective(run, comm, 0, random=random) for comm in batch}

                # First wave
                for comm in first:
                    run.take(items[comm.index].host_in[(comm.index + shift) % 4], timed=False)
                run.wait_idle(8)
                run.wait(RUNNER_CYCLES)
                run.read(WAIT_STATUS, 1 << 31 | first[0].index << 16, 0x803F00FF)

                # Second wave
                run_ticks(run, FIRST_WAVE_TICKS)
                for comm in second:
                    run.take(items[comm.index].host_in[(comm.index + shift) % 4], timed=False)
                run.wait_idle(8)
                run.wait(RUNNER_CYCLES)
                run.read(WAIT_STATUS, 1 << 31 | first[0].index << 16 | 255, 0x803F00FF)

                # Third wave
                run_ticks(run, SECOND_WAVE_TICKS)
                for comm in first:
                    run.take(items[comm.index].host_in[(comm.index + shift + 2) % 4],
                             timed=False)
                run.wait_idle(8)
                run_ticks(run, THIRD_WAVE_TICKS)

                # Stops in the order shown
                for comm in first + second:
                    base = 1 << 31 | comm.index << 16
                    if comm in first:
                        run.read(WAIT_STATUS, base | 255, 0x803F00FF)
                    else:
                        run.read_range(WAIT_STATUS, base | SECOND_WAVE_TICKS + THIRD_WAVE_TICKS,
                                       base | 254)
                    set_one(run, comm.index, False)
                    run.wait(STOP_CYCLES)
                run.read(WAIT_STATUS, 0, 1 << 31)
    run.write(TICK_DIVIDER, 0)


def segment_order(run):
    # For each ordered pair of segments of one communicator, the first waits
    # 100 ticks before the second starts, with ticks held from then on.
    # WAIT_STATUS must give the first segment's age, not 0.
    run.mark(0x40A)
    random = random_module.Random(0x40A)
    comm = Communicator(22, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=2)
    for batch in batches(run, [comm]):
        for older in range(4):
            for younger in range(4):
                if older == younger:
                    continue
                hold_ticks(run)
                run.set_active([comm.index])
                item = collective(run, comm, 0, random=random)
                take_all(run, [item.host_in[older]], timed=False)
                run_ticks(run, 100)
                take_all(run, [item.host_in[younger]], timed=False)
                run.wait(150)
                base = 1 << 31 | comm.index << 16
                run.read_range(WAIT_STATUS, base | 100, base | 254)
                run.set_active([comm.index], False)
                run.read(WAIT_STATUS, 0, 1 << 31)
    run.write(TICK_DIVIDER, 0)


def restart_order(run):
    # The oldest waiter restarts with a combine while ticks are held, so the
    # runner-up, 50 ticks old, must be shown from then on. The rounds swap
    # which of the two communicators has the lower number.
    run.mark(0x40B)
    random = random_module.Random(0x40B)
    pair = [Communicator(index, 8, 7, DOUBLING, INT32, SUM, 0, beats_log2=0)
            for index in (52, 53)]
    for batch in batches(run, pair):
        for round_number in range(4):
            oldest, runner = batch if round_number % 2 == 0 else batch[::-1]
            items = [collective(run, comm, round_number, random=random)
                     for comm in (oldest, runner)]
            steps = [segment_frames(item, 0) for item in items]
            hold_ticks(run)
            take_all(run, items[0].host_in, timed=False)
            run_ticks(run, 100)
            take_all(run, items[1].host_in, timed=False)
            run_ticks(run, 50)
            run.read_range(WAIT_STATUS, 1 << 31 | oldest.index << 16 | 140,
                           1 << 31 | oldest.index << 16 | 254)
            take_all(run, steps[0][:1], timed=False)
            run.wait(150)
            run.read_range(WAIT_STATUS, 1 << 31 | runner.index << 16 | 50,
                           1 << 31 | runner.index << 16 | 139)
            take_all(run, steps[0][1:] + steps[1], timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event(any_order=True)
    run.write(TICK_DIVIDER, 0)


def restart_reads(run):
    # The runner-up restarts with a combine while ticks are held, and
    # WAIT_STATUS is read three times from 0 to 5 cycles after the frame's
    # release, so the reads pass every cycle around the restart. The older
    # waiter, which has the higher number, must stay shown. The bus is left
    # idle for 30 to 33 cycles before the release, so the first read is not
    # held up by the one before it and starts at each phase of the fabric
    # clock.
    run.mark(0x40C)
    random = random_module.Random(0x40C)
    low, high = [Communicator(index, 8, 7, DOUBLING, INT32, SUM, 0, beats_log2=0)
                 for index in (54, 55)]
    sequence = 0
    for batch in batches(run, [low, high]):
        for lead, delay in [(lead, delay) for lead in range(4) for delay in range(6)]:
            items = [collective(run, comm, sequence, random=random) for comm in (low, high)]
            steps = [segment_frames(item, 0) for item in items]
            sequence += 1
            hold_ticks(run)
            take_all(run, items[1].host_in, timed=False)
            run_ticks(run, 100)
            take_all(run, items[0].host_in, timed=False)
            run_ticks(run, 50)
            run.wait(RUNNER_CYCLES)
            run.read(WAIT_STATUS, 1 << 31 | high.index << 16, 0x803F0000)
            run.wait(30 + lead)
            run.take(steps[0][0], timed=False)
            run.release()
            run.wait(delay)
            for _ in range(3):
                run.read(WAIT_STATUS, 1 << 31 | high.index << 16, 0x803F0000)
            run.wait_idle()
            take_all(run, steps[0][1:] + steps[1], timed=False)
            run.read(WAIT_STATUS, 0, 1 << 31)
        run.check_event(any_order=True)
    run.write(TICK_DIVIDER, 0)


# Scan positions from a host frame's release to the cycle in which the
# tracker takes its change
CHANGE_SCAN_OFFSET = TOUCH_SCAN_OFFSET + 1


def stale_starts(run):
    # A segment whose saturation flag is set from an earlier wait starts
    # again in the cycle in which the scan reads its communicator, so the
    # visit that follows holds a sample from before the start. The start
    # must clear the flag, so the communicator's four new waits, all started
    # with ticks held, show age 0. The cycle follows from the scan order and
    # the touch offset, as in registers section 71D.
    run.mark(0x30C)
    random = random_module.Random(0x30C)
    comms = [Communicator(index, 2, 1, SEQUENTIAL, INT32, SUM, 0, beats_log2=0, segments_log2=2)
             for index in range(64)]
    for batch in batches(run, comms):
        indices = [comm.index for comm in batch]
        hold_ticks(run)
        for comm in batch:
            for frame in collective(run, comm, 0, random=random).host_in:
                run.take(frame, timed=False)
        run.wait_idle()
        run_ticks(run, 600)
        run.read(WAIT_STATUS, 1 << 31 | batch[0].index << 16 | 255, 0x803F00FF)
        run.set_active(indices, False)
        for comm in batch:
            set_one(run, comm.index, True)
            item = collective(run, comm, 0, random=random)
            for frame in item.host_in:
                position = (comm.index - CHANGE_SCAN_OFFSET) % 64
                run.command(OP_WAIT, 1, 0, position, 0)
                run.take(frame, timed=False)
                run.release()
            run.wait_idle()
            run.wait(RUNNER_CYCLES)
            run.read(WAIT_STATUS, 1 << 31 | comm.index << 16, 0x803F00FF)
            set_one(run, comm.index, False)
    run.write(TICK_DIVIDER, 0)

# ----------------------------------------------------------------------------
# Run: resets
# ----------------------------------------------------------------------------

# Covers L3 (core reset aborts every collective, nothing stale after it), L4
# (AHB answers during and after each reset) and the second review's cases 3
# (first access after a fabric reset), 5 (fabric reset during a pending
# context access) and 6 (core reset in mid-frame on an output)

TRANSFER_OFFSETS = 14
DRAIN_DELAYS = (1, 2, 3, 4, 5, 6, 7, 8, 0)
DRAIN_FILL = 200
PATTERN_RESET_CYCLES = 16
PATTERN_PATH_CYCLES = 11
PATTERN_ROUNDS = 8


def traffic(run, comms, sequence=None, optional=False, style="mixed"):
    """Frames of one collective per communicator; outputs optional when cut."""
    group = run.new_group()
    for comm in comms:
        current = run.engine.states[comm.index].sequence if sequence is None else sequence
        item = collective(run, comm, current, style)
        for frame in natural_order(item):
            if optional:
                run.add_input(frame)
            else:
                run.take(frame, timed=False, group=group)
        if optional:
            for frame in item.expected():
                run.add_expected(frame, group, EXPECT_OPTIONAL)
    return group


def after_core_reset(run, comm_index):
    """A frame held at the first cycle after the reset is dropped as disabled."""
    run.engine.core_reset()
    item = collective(run, run.contexts[comm_index], 0)
    frame = item.rx[0] if item.rx else item.host_in[0]
    cause, _, index = run.take(frame, timed=False)
    assert cause == model.DROP_DISABLED
    return frame.stream, index


def recover(run, comms):
    run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
    run.wait_idle()
    run.check_drops()
    run.read(IRQ_STATUS, run.engine.irq_status)
    for address, value in RESET_VALUES:
        if address not in (DROP_COUNT, DROP_CAUSE, IRQ_STATUS):
            run.read(address, value, register_mask(address))
    start(run)
    run.free_regions()
    for comm in comms:
        run.configure(comm)
    run.set_active([comm.index for comm in comms])


def retire(run):
    """Expected frames still open when the core reset hits are lost with it."""
    run.command(OP_RETIRE, 0, len(run.expected["tx"]), len(run.expected["host_out"]))


def reset_with_frame(run, op, comms, lengths, flags):
    stream, index = after_core_reset(run, comms[0].index)
    run.command(op, flags | (1 if stream == "host_in" else 0) << 8, *lengths)
    run.released[stream] = index + 1
    retire(run)


def run_resets(seed):
    run = Run("resets", seed)
    random = run.random
    comms = [Communicator(0, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=3, segments_log2=2),
             Communicator(1, 4, 2, SEQUENTIAL, FP32, SUM, 1, beats_log2=2),
             Communicator(2, 8, 3, DOUBLING, BF16, MAX, 1, beats_log2=1),
             Communicator(3, 5, 1, DOUBLING, FP32, MIN, 0, beats_log2=2)]
    for comm in comms:
        run.contexts[comm.index] = comm
    start(run)
    recover_comms = comms

    # Core reset alone in mid-traffic, from a random point
    run.mark(0x800)
    run.free_regions()
    for comm in comms:
        run.configure(comm)
    run.set_active([comm.index for comm in comms])
    traffic(run, comms, 0, optional=True)
    run.release()
    run.wait(random.randrange(20, 120))
    reset_with_frame(run, OP_CORE_RESET, comms, (CORE_RESET_CYCLES, random.randrange(1000)),
                     RESET_AHB_AFTER | RESET_FRAME_AFTER)
    recover(run, recover_comms)
    traffic(run, comms, 0)
    run.wait_idle()
    run.check_event(any_order=True)

    # Fabric reset alone in mid-traffic: the core goes on untouched
    run.mark(0x801)
    traffic(run, comms, 1)
    run.release()
    run.wait(random.randrange(20, 60))
    item = collective(run, comms[2], 2)
    run.take(item.host_in[0], timed=False)
    run.command(OP_FABRIC_RESET, RESET_AHB_AFTER | RESET_FRAME_AFTER | 1 << 8,
                FABRIC_RESET_CYCLES, ID, ID_VALUE)
    run.released["host_in"] = len(run.inputs["host_in"])
    take_all(run, item.rx, timed=False)
    run.wait_idle()
    run.check_drops()
    for comm in comms:
        if comm.index != 2:
            take_all(run, natural_order(collective(run, comm, 2)), timed=False)
    run.check_event(any_order=True)

    # Both resets together at their minimum lengths
    run.mark(0x802)
    traffic(run, comms, 3, optional=True)
    run.release()
    run.wait(random.randrange(20, 80))
    reset_with_frame(run, OP_BOTH_RESET, comms, (CORE_RESET_CYCLES, FABRIC_RESET_CYCLES),
                     RESET_AHB_AFTER | RESET_FRAME_AFTER)
    recover(run, recover_comms)

    # A reset in each cycle of an AHB transfer crossing
    run.mark(0x803)
    for kind in (2, 1, 3):
        for offset in range(TRANSFER_OFFSETS):
            run.command(OP_RESET_TRANSFER, kind, ID, offset, ID_VALUE)
            run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
            run.read(TICK_DIVIDER, 0)
        if kind != 2:
            run.engine.core_reset()
    # A core reset that the fabric side sees while it captures a transfer
    for offset in range(TRANSFER_OFFSETS // 2):
        run.command(OP_RESET_TRANSFER, 1 | TRANSFER_LEAD, ID, offset, ID_VALUE)
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.read(TICK_DIVIDER, 0)
    run.engine.core_reset()
    run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
    run.write(TICK_DIVIDER, 0x1234)
    for offset in range(TRANSFER_OFFSETS):
        run.command(OP_RESET_TRANSFER, 2 | 1 << 8, TICK_DIVIDER, offset, 0x1234)
        run.read(TICK_DIVIDER, 0x1234)
    run.write(TICK_DIVIDER, 0)
    recover(run, recover_comms)

    # AHB transfers while the core domain is held in reset
    run.mark(0x804)
    run.command(OP_CORE_RESET, 4, 60, random.randrange(1000))
    run.wait(20)
    run.command(OP_READ_ERROR, 2, ID)
    run.command(OP_WRITE_ERROR, 2, CONTROL, 1)
    run.command(OP_READ_ERROR, 2, CTX_READ0)
    run.command(OP_WAIT_IDLE, 0, 60)
    run.engine.core_reset()
    recover(run, recover_comms)

    # Fabric reset while a context access waits behind a stalled pipeline
    run.mark(0x805)
    waiting = [Communicator(5, 6, 2, SEQUENTIAL, INT32, MIN, 0, beats_log2=1, map_base=3),
               Communicator(9, 7, 4, DOUBLING, BF16, SUM, 1, beats_log2=2, map_base=21)]
    for comm in waiting:
        run.configure(comm)
    for first, second in ((5, 9), (9, 5)):
        run.command(OP_READY, 0, 2)
        traffic(run, comms[:1])
        run.release()
        run.wait(300)
        run.command(OP_CUT_TRANSFER, 1, CTX_CMD, first, 8)
        run.command(OP_READY, 0, 0, 0, 500)
        run.write(CTX_CMD, second)
        for offset, word in enumerate(run.contexts[second].static_words()):
            run.read(CTX_READ0 + 4 * offset, word)
        run.wait_idle()
    run.command(OP_READY, 0, 2)
    traffic(run, comms[:1])
    run.release()
    run.wait(300)
    run.command(OP_CUT_TRANSFER, 1, MAP_CMD, 0, 8)
    run.command(OP_READY, 0, 0, 0, 500)
    run.write(MAP_INDEX, 7)
    run.write(MAP_CMD, 0)
    run.read(MAP_DATA_LO, run.engine.rank_map[7] & MASK)
    run.read(MAP_DATA_HI, run.engine.rank_map[7] >> 32)
    run.wait_idle()
    run.check_event(any_order=True)

    # Core reset in mid-frame on tx, then on host_out
    for stream in (0, 1):
        run.mark(0x806 + stream)
        run.command(OP_READY, stream, 1, 30)
        traffic(run, comms, optional=True)
        run.release()
        stream_name, index = after_core_reset(run, comms[0].index)
        run.command(OP_RESET_MIDFRAME, stream | RESET_FRAME_AFTER << 4
                    | (1 if stream_name == "host_in" else 0) << 8, CORE_RESET_CYCLES,
                    random.randrange(1000))
        run.released[stream_name] = index + 1
        retire(run)
        run.command(OP_READY, stream, 0)
        recover(run, recover_comms)
        traffic(run, comms, 0)
        run.wait_idle()
        run.check_event(any_order=True)

    # Core reset while tx drains a full FIFO. tx is held until the stage and
    # the FIFO are full, then released for a few cycles before the reset, so
    # the FIFO head at the first reset edge steps through the entries. Every
    # round but the first starts from empty pointers, and the last round
    # reaches the entry that the first one does.
    run.mark(0x808)
    run.random = random_module.Random(0x8080 + seed)
    drain = Communicator(12, 8, 0, DOUBLING, INT32, SUM, 0, beats_log2=3, segments_log2=2)
    for delay in DRAIN_DELAYS:
        run.free_regions()
        run.configure(drain)
        run.set_active([drain.index])
        run.command(OP_READY, 0, 2)
        traffic(run, [drain], 0, optional=True)
        run.release()
        run.wait(DRAIN_FILL)
        run.command(OP_READY, 0, 0)
        run.wait(delay)
        run.command(OP_CORE_RESET, RESET_DRAIN_CHECK, CORE_RESET_CYCLES,
                    run.random.randrange(100, 900))
        run.engine.core_reset()
        retire(run)
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.wait_idle()
        run.check_drops()
        run.enable()

    # Long core resets with new receive data in every cycle
    run.mark(0x809)
    for phase in (150, 500, 850):
        run.command(OP_CORE_RESET, RESET_PATTERN, PATTERN_RESET_CYCLES, phase)
        run.engine.core_reset()
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.check_drops()
        run.enable()

    # The same at the shortest length that the check allows, with a host
    # frame under way. The stages then hold the beat that PH took at the
    # second reset edge.
    run.random = random_module.Random(0x8090 + seed)
    store = Communicator(14, 4, 0, SEQUENTIAL, INT32, SUM, 0, beats_log2=3)
    for delay in range(PATTERN_ROUNDS):
        run.free_regions()
        run.configure(store)
        run.set_active([store.index])
        traffic(run, [store], 0, optional=True)
        run.release()
        run.wait(delay)
        run.command(OP_CORE_RESET, RESET_PATTERN, PATTERN_PATH_CYCLES, run.random.randrange(100, 900))
        run.engine.core_reset()
        retire(run)
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.wait_idle()
        run.check_drops()
        run.enable()

    # Core reset with irq high, at nine alignments of the two clocks
    run.mark(0x80A)
    alignment = random_module.Random(0x80A)
    run.enable(False)
    for delay in range(9):
        run.write(IRQ_ENABLE, 1)
        item = collective(run, comms[0], 0, random=alignment)
        frame = item.rx[0] if item.rx else item.host_in[0]
        cause, _, _ = run.take(frame, timed=False)
        assert cause == model.DROP_DISABLED
        run.wait_idle()
        run.command(OP_IRQ, 0, 1)
        run.wait(delay)
        run.command(OP_CORE_RESET, 0, CORE_RESET_CYCLES, alignment.randrange(1000))
        run.engine.core_reset()
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.read(IRQ_STATUS, 0)
    run.command(OP_IRQ, 0, 0)
    recover(run, recover_comms)

    # Core reset in each cycle of a rank-map write. A write answered ERROR may
    # or may not have been performed, so its entry must then read all old or
    # all new, and one answered OKAY must read new. The testbench takes the
    # response, and holds a write still waiting at the reset to ERROR.
    run.mark(0x80B)
    for offset in range(TRANSFER_OFFSETS):
        index = 0x180 + offset
        old = node_header(index)
        new = old ^ 0x0000_0FFF_FFFF_F000
        run.write_map(index, old)
        run.write(MAP_DATA_LO, new & MASK)
        run.write(MAP_DATA_HI, new >> 32)
        run.command(OP_RESET_TRANSFER, 1 | 1 << 8, MAP_CMD, offset, 1)
        run.engine.core_reset()
        del run.map_written[index]
        run.command(OP_POLL, 0, ID, ID_VALUE, ID_MASK)
        run.write(MAP_INDEX, index)
        run.write(MAP_CMD, 0)
        run.command(OP_READ_EITHER, 0, MAP_DATA_LO, old & MASK, new & MASK)
        run.command(OP_READ_EITHER, 1, MAP_DATA_HI, old >> 32, new >> 32)
    run.command(OP_CORE_RESET, 0, CORE_RESET_CYCLES, 500)
    run.engine.core_reset()
    recover(run, recover_comms)
    return run

# ----------------------------------------------------------------------------
# Run: workload
# ----------------------------------------------------------------------------

# Covers O2 (every kind of beat counts toward the array rate, each schedule's
# network rate) and gives the switching activity for power. Frames are held
# back until the outputs show that the engine is ready for them, so no frame
# is parked and the only internal frames are resends, which the outputs show.

PHASE_SEQUENTIAL = 0
PHASE_DOUBLING = 1
PHASE_MIXED = 2


def workload_sets():
    S, D = SEQUENTIAL, DOUBLING
    sequential = [(4, 3, S, INT32, SUM, 0, 3, 1), (6, 2, S, FP32, SUM, 1, 3, 0),
                  (3, 1, S, BF16, MAX, 0, 2, 1), (8, 5, S, INT32, MIN, 1, 3, 0),
                  (5, 4, S, FP32, MAX, 0, 3, 1), (16, 9, S, BF16, SUM, 0, 2, 0)]
    doubling = [(8, 3, D, INT32, SUM, 0, 3, 1), (8, 3, D, FP32, SUM, 1, 3, 0),
                (5, 1, D, BF16, SUM, 0, 2, 1), (5, 2, D, INT32, MAX, 1, 3, 0),
                (8, 0, D, FP32, MIN, 0, 3, 0), (16, 5, D, INT32, SUM, 1, 3, 0)]
    mixed = [sequential[1], sequential[3], sequential[5], sequential[2],
             doubling[1], doubling[3], doubling[5], doubling[2]]
    return [sequential, doubling, mixed]


def workload_phase(run, phase, shapes, rounds):
    comms = []
    for index, (size, rank, schedule, dtype, op, exclusive, beats_log2, segments_log2) \
            in enumerate(shapes):
        comms.append(Communicator(8 * phase + index, size, rank, schedule, dtype, op,
                                  exclusive, beats_log2=beats_log2,
                                  segments_log2=segments_log2))
    run.free_regions()
    for comm in comms:
        run.configure(comm)
    run.set_active([comm.index for comm in comms])

    groups = {}
    host_index = {}
    network = []
    frames_total = 0
    for number in range(rounds):
        for comm in comms:
            item = collective(run, comm, number & 0xFF)
            group = run.new_group()
            groups[(comm.index, number)] = group
            previous = groups.get((comm.index, number - 1), NONE)
            tx_index = {}
            for frame in item.tx:
                flags = EXPECT_INTERNAL if frame.tags.get("resend") else 0
                fields = frame.fields
                tx_index[(fields["segment"], fields["step"])] = run.add_expected(
                    frame, group, flags)
            for frame in item.host_out:
                run.add_expected(frame, group)
            for frame in item.host_in:
                segment = frame.fields["segment"]
                host_index[(comm.index, number, segment)] = run.add_input(
                    frame, gate_group=previous, flags=0)
                frames_total += 1
            for frame in item.rx:
                fields = frame.fields
                network.append((number, fields["step"], comm, fields["segment"], frame,
                                previous, tx_index))
    for number, step, comm, segment, frame, previous, tx_index in sorted(
            network, key=lambda entry: entry[:2]):
        flags = INPUT_DOUBLING if comm.schedule == DOUBLING else INPUT_SEQUENTIAL
        if comm.schedule == SEQUENTIAL:
            run.add_input(frame, flags=flags, gate_group=previous,
                          gate_other=host_index[(comm.index, number, segment)],
                          other_mode=0, delay=2)
        else:
            run.add_input(frame, flags=flags, gate_group=previous,
                          gate_frame=tx_index[(segment, step)])
        frames_total += 1

    run.command(OP_WINDOW, phase, frames_total // 8, frames_total * 7 // 8)
    run.release()
    for (index, number), group in groups.items():
        if number == rounds - 1:
            run.command(OP_WAIT_GROUP, 0, group)
    run.wait_idle()
    run.set_active([comm.index for comm in comms], False)


def run_workload(seed):
    run = Run("workload", seed)
    start(run)
    for phase, shapes in enumerate(workload_sets()):
        run.mark(0x900 + phase)
        workload_phase(run, phase, shapes, (14, 12, 14)[phase])
    run.command(OP_FIGURES)
    run.check_drops()
    return run

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

RUNS = {
    "workload": run_workload,
    "operations": run_operations,
    "doubling": run_doubling,
    "hazards": run_hazards,
    "ordering": run_ordering,
    "errors": run_errors,
    "backpressure": run_backpressure,
    "resets": run_resets,
    "registers": run_registers,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        run = RUNS[name](arguments.seed)
        run.write_files(arguments.out)
        print(run.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
