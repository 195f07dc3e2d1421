"""Run scripts: lane and trigger streams, the bench's operations and their timing."""

import math
import random

import pda_model as pda

# clock phases of the bench, in ns
CORE_FIRST = 1.3
BUNCH_FIRST = 5.7
RING_FIRST = 11.9
CORE_PERIOD = 8.695
BUNCH_PERIOD = 25.0
RING_PERIOD = 100.0
RING_DRIVE = 30.0
RING_GAP = 16

# operation codes shared with the testbench
OP_END = 0
OP_WAIT_CYCLE = 1
OP_RING_WRITE = 2
OP_RING_READ = 3
OP_RST_N = 4
OP_WAIT_NS = 5
OP_WINDOW = 6
OP_WAIT_FRAME_START = 7
OP_RING_POLL = 8
OP_MEASURE = 9
OP_CHECK_STATUS = 10
OP_RING_CHAIN = 11
OP_CHIP_ID = 12
OP_LANE_PHASE = 13
OP_MARK = 14
OP_WAIT_FRAMES = 15
OP_TIMEOUT = 16
OP_STIM = 17
OP_PRELUDE = 18
OP_CHIP_INFO = 19
OP_CHECK_SUM = 20

OP_WORDS = 6

READ_MODEL = 0
READ_BENCH_CUT = 1
READ_IGNORE = 2
READ_SUM = 3

WINDOW_CORE_CUT = 1
WINDOW_LINK_RESET = 2

CMD_WRITE = 1
CMD_READ = 2


def bunch_edge(index):
    return BUNCH_FIRST + index * BUNCH_PERIOD


def ring_edge(index):
    return RING_FIRST + index * RING_PERIOD


def sample_time(cycle):
    """Time of the bunch edge that samples stimulus line cycle."""
    return bunch_edge(cycle + 1)


def cycle_at(time):
    """Last stimulus line sampled at or before time."""
    return int(math.floor((time - BUNCH_FIRST) / BUNCH_PERIOD)) - 1


def next_ring_edge(time):
    return int(math.floor((time - RING_FIRST) / RING_PERIOD)) + 1


def idle_nibble(cycle, phase):
    position = (cycle - phase) % 8
    return (pda.IDLE_WORD >> (28 - 4 * position)) & 0xF


class Lane:
    def __init__(self, index, phase):
        self.index = index
        self.phase = phase
        self.nibbles = {}
        self.data = set()
        self.free_slot = 0

    def slot_start(self, slot):
        return self.phase + 8 * slot

    def first_slot(self, cycle):
        return max(0, -(-(cycle - self.phase) // 8))

    def send(self, cycle, words, at_slot=None):
        """Puts words on the lane from the first free word slot at or after cycle."""
        slot = max(self.first_slot(cycle), self.free_slot) if at_slot is None else at_slot
        start = self.slot_start(slot)
        for offset, word in enumerate(words):
            base = start + 8 * offset
            for position in range(8):
                self.nibbles[base + position] = (word >> (28 - 4 * position)) & 0xF
                self.data.add(base + position)
        self.free_slot = slot + len(words)
        return start, start + 8 * len(words) - 1

    def force(self, cycle, nibble):
        self.nibbles[cycle] = nibble & 0xF

    def nibble(self, cycle):
        if cycle in self.nibbles:
            return self.nibbles[cycle]
        return idle_nibble(cycle, self.phase)


class Op:
    def __init__(self, code, *params):
        self.code = code
        self.params = list(params) + [0] * (5 - len(params))
        self.time = None  # start time in ns, None when it follows a reactive step
        self.fall = None  # ring_sel sampled low after an access
        self.window = None  # (earliest, latest) for accesses after a reactive step
        self.expect = None  # filled in by the model for counter reads
        self.name = ""


class Part:
    """Core clock period in ns, TIMEOUT reset value and metal revision of a release."""

    def __init__(self, core_period=CORE_PERIOD, timeout_reset=pda.TIMEOUT_RESET, metal_rev=0):
        self.core_period = core_period
        self.timeout_reset = timeout_reset
        self.metal_rev = metal_rev


class Run:
    def __init__(self, name, chip_id=5, phases=(0, 3, 6, 1), seed=1, part=None):
        part = part or Part()
        self.name = name
        self.chip_id = chip_id
        self.core_period = part.core_period
        self.timeout_reset = part.timeout_reset
        self.metal_rev = part.metal_rev
        self.random = random.Random(seed)
        self.lanes = [Lane(index, phases[index]) for index in range(4)]
        self.triggers = set()
        self.ops = []
        self.limits = []  # trigger cycle ranges decided by the interface's own figures
        self.tolerant = []  # trigger cycle ranges where timing decides the outcome
        self.notes = []
        self.length = 0
        self.measure = None
        self.frames = None

        # bench operation thread
        self.now = 0.0
        self.ring_free = 0
        self.uncertain = None  # (earliest, latest) slack after a reactive step
        self.op(OP_CHIP_ID, chip_id)
        for lane in self.lanes:
            self.op(OP_LANE_PHASE, lane.index, lane.phase)

    # stimulus

    def trigger(self, cycle):
        self.triggers.add(cycle)
        self.length = max(self.length, cycle + 1)
        return cycle

    def send(self, lane, cycle, words, at_slot=None):
        start, end = self.lanes[lane].send(cycle, words, at_slot)
        self.length = max(self.length, end + 1)
        return start, end

    def extend(self, cycle):
        self.length = max(self.length, cycle)

    def tolerate(self, first, last):
        self.tolerant.append((first, last))

    def limit(self, first, last):
        self.limits.append((first, last))

    # operations

    def op(self, code, *params):
        operation = Op(code, *params)
        operation.time = self.now
        operation.window = self.uncertain
        self.ops.append(operation)
        return operation

    def wait(self, cycle):
        if self.now < bunch_edge(cycle):
            self.now = bunch_edge(cycle)
            self.uncertain = None
        elif self.uncertain is not None:
            raise ValueError("%s: wait for cycle %d while a reactive step may still run" % (self.name, cycle))
        return self.op(OP_WAIT_CYCLE, cycle)

    def wait_ns(self, nanoseconds):
        operation = self.op(OP_WAIT_NS, int(round(nanoseconds)))
        self.now += int(round(nanoseconds))
        return operation

    def ring_access(self, code, *params, cycles=40):
        first = max(next_ring_edge(self.now) + 1, self.ring_free)
        operation = self.op(code, *params)
        operation.time = ring_edge(first) - RING_PERIOD + RING_DRIVE
        operation.fall = ring_edge(first + cycles)
        self.ring_free = first + cycles + RING_GAP
        self.now = ring_edge(first + cycles - 1) + RING_DRIVE
        return operation

    def ring_write(self, address, data):
        return self.ring_access(OP_RING_WRITE, address, data & 0xFFFFFFFF)

    def ring_read(self, address, expect=None, mask=0xFFFFFFFF, source=READ_MODEL):
        if expect is None:
            operation = self.ring_access(OP_RING_READ, address, mask, 0, 0, source)
        else:
            operation = self.ring_access(OP_RING_READ, address, mask, expect & mask, expect & mask, source)
            operation.expect = (expect & mask, expect & mask)
        operation.name = "read 0x%02x" % address
        return operation

    def check_sum(self, reads):
        """A no-operation access that returns the last read, then a check of the sum of reads, each
        made with source READ_SUM."""
        operation = self.ring_access(OP_CHECK_SUM)
        operation.reads = list(reads)
        operation.name = "sum of " + ", ".join(read.name for read in reads)
        return operation

    def ring_chain(self, first_command, first_data, second_command, second_data, expect=0):
        return self.ring_access(OP_RING_CHAIN, first_command, first_data, second_command, second_data, expect,
                                cycles=80)

    def ring_poll(self, address, mask, value, tries, interval_cycles):
        operation = self.op(OP_RING_POLL, address, mask, value, tries, interval_cycles)
        access = (40 + RING_GAP) * RING_PERIOD
        self.uncertain = (self.now + access, self.now + tries * (access + interval_cycles * BUNCH_PERIOD) + access)
        self.now = self.uncertain[1]
        self.ring_free = next_ring_edge(self.now) + 1
        return operation

    def rst_n(self, cycle, offset_ps, length_ps):
        """Pulls rst_n low offset_ps after bunch edge cycle for length_ps."""
        self.wait(cycle)
        operation = self.op(OP_RST_N, offset_ps, length_ps)
        operation.fall = self.now + offset_ps / 1000.0
        operation.rise = operation.fall + length_ps / 1000.0
        self.now = operation.rise
        self.ring_free = max(self.ring_free, next_ring_edge(self.now) + 2)
        return operation

    def prelude(self, nanoseconds):
        operation = self.op(OP_PRELUDE, nanoseconds)
        self.now = float(nanoseconds)
        return operation

    def window(self, flags):
        return self.op(OP_WINDOW, flags)

    def wait_frame_start(self, trigger_id, earliest, latest):
        operation = self.op(OP_WAIT_FRAME_START, trigger_id)
        self.uncertain = (earliest, latest)
        self.now = latest
        return operation

    def check_status(self, value):
        return self.op(OP_CHECK_STATUS, value)

    def chip_info(self):
        return self.op(OP_CHIP_INFO)

    def mark(self, code):
        return self.op(OP_MARK, code)

    def measure_window(self, first, last, kind=0):
        self.measure = (first, last)
        return self.op(OP_MEASURE, first, last, kind)

    def timeout(self, microseconds):
        return self.op(OP_TIMEOUT, int(microseconds))

    def end(self):
        return self.op(OP_END)

    # files

    def stimulus_lines(self):
        lines = []
        for cycle in range(self.length):
            value = 0
            for lane in self.lanes:
                value |= lane.nibble(cycle) << (4 * lane.index)
                if cycle in lane.data:
                    value |= 1 << (17 + lane.index)
            if cycle in self.triggers:
                value |= 1 << 16
            lines.append("%06x" % value)
        return lines

    def operation_words(self):
        words = [OP_STIM, self.length, 0, 0, 0, 0]
        words += [OP_TIMEOUT, int(self.now / 1000.0 * 1.3) + 200, 0, 0, 0, 0]
        for operation in self.ops:
            words.append(operation.code)
            words.extend(parameter & 0xFFFFFFFF for parameter in operation.params)
        words.extend([OP_END, 0, 0, 0, 0, 0])
        return words
