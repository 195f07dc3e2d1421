"""Chip-level model: lanes, triggers, the aligner's rules, frames and counters over time.

Internal latencies are not given by the Interface document, so every one of them is
drawn from a range. A run is simulated with many draws; an outcome that differs
between draws depends on timing that the pins do not fix.
"""

import heapq
import itertools
import random

import pda_model as pda
import stimulus as st

NONE, RECEIVING, COMPLETE, GAVE_UP, CLOSED = range(5)


class Timing:
    def __init__(self, mode, seed=0):
        self.mode = mode
        self.random = random.Random(seed)

    def pick(self, low, nominal, high):
        if self.mode == "nominal":
            return nominal
        if self.mode == "min":
            return low
        if self.mode == "max":
            return high
        return self.random.uniform(low, high)

    def choose(self, options):
        if self.mode in ("nominal", "min"):
            return options[0]
        if self.mode == "max":
            return options[-1]
        return self.random.choice(options)


# latency ranges in ns (low, nominal, high)
TRIGGER_TO_ALIGNER = (40.0, 150.0, 400.0)
WORD_TO_DECODER = (40.0, 150.0, 600.0)
END_TO_COMPLETE = (0.0, 40.0, 200.0)
SHADOW_UPDATE = (0.0, 300.0, st.RING_GAP * st.RING_PERIOD + 200.0)
SOFT_RESET_RING_CYCLES = 20
# first bunch edge after rst_n rises that accepts lane words and triggers; the
# eighth bunch cycle is the seventh edge if the cycle in which rst_n rises counts
RST_N_ACCEPT_EDGES = (7, 8)
BUNCH_ID_ZERO_EDGE = 3  # nominal edge of bunch ID 0, after the reset synchronizer
LINK_CUT = (2 * st.BUNCH_PERIOD, 2 * st.BUNCH_PERIOD, 3 * st.BUNCH_PERIOD)
LINK_START = (2 * st.BUNCH_PERIOD, 4 * st.BUNCH_PERIOD, 10 * st.BUNCH_PERIOD)


class Trigger:
    def __init__(self, cycle, trigger_id, bunch_id, mask):
        self.cycle = cycle
        self.id = trigger_id
        self.bunch_id = bunch_id
        self.mask = mask
        self.slot = False
        self.arrival = None
        self.lanes = {}
        self.stored = {}
        self.ready_at = None
        self.left = False
        self.deadline_version = 0


class Decoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "idle"
        self.trigger = None
        self.header = None
        self.threshold = 0
        self.data = []
        self.remaining = 0


class Model:
    def __init__(self, run, timing, options):
        self.run = run
        self.timing = timing
        self.options = options
        self.core = run.core_period
        self.reset_values = pda.register_reset(run.timeout_reset)
        self.sequence = itertools.count()
        self.events = []
        self.counters = {name: 0 for name in pda.COUNTERS}
        self.pending_flags = []  # (time, flag)
        self.outcomes = {}  # trigger cycle -> outcome
        self.reads = {}
        self.statuses = {}
        self.problems = []

    # timeline of the operations

    def build_timeline(self):
        run = self.run
        timing = self.timing
        self.resets_n = []
        self.writes = []
        self.captures = []
        self.checks = []
        shift = 0.0
        for operation in run.ops:
            if operation.window is not None:
                shift = timing.pick(operation.window[0] - operation.window[1], 0.0, 0.0)
            else:
                shift = 0.0
            if operation.code == st.OP_RST_N:
                self.resets_n.append((operation.fall, operation.rise))
            elif operation.code in (st.OP_RING_WRITE, st.OP_RING_CHAIN):
                if operation.code == st.OP_RING_WRITE:
                    address, data = operation.params[0], operation.params[1]
                else:
                    command = operation.params[2]
                    if command >> 6 != st.CMD_WRITE:
                        continue
                    address, data = command & 0x3F, operation.params[3]
                fall = operation.fall + shift
                self.writes.append((fall, address, data, timing.pick(*SHADOW_UPDATE), timing.pick(*SHADOW_UPDATE)))
            elif operation.code == st.OP_RING_READ:
                fall = operation.fall + shift
                capture = fall + timing.pick(0.0, 200.0, st.RING_GAP * st.RING_PERIOD)
                self.captures.append((capture, operation))
            elif operation.code == st.OP_CHECK_STATUS:
                self.checks.append((operation.time + shift, operation))

        # register values and their effect in each domain
        self.register = dict(self.reset_values)
        self.core_changes = []  # (time, address, value)
        self.bunch_changes = []
        registers = dict(self.reset_values)
        for fall, address, data, core_delay, bunch_delay in self.writes:
            if address not in pda.REGISTER_WRITE_MASK and address != pda.REG_COUNTER_CLEAR:
                continue
            if any(low < fall < high for low, high in self.resets_n):
                continue
            if address == pda.REG_COUNTER_CLEAR:
                self.core_changes.append((fall + core_delay, address, data & 0xFFFF))
                continue
            value = data & pda.REGISTER_WRITE_MASK[address]
            registers[address] = value
            self.core_changes.append((fall + core_delay, address, value))
            self.bunch_changes.append((fall + bunch_delay, address, value))

        # soft reset intervals
        self.core_resets = []
        self.bunch_resets = []
        # rst_n clears CONTROL, so it ends a soft reset that no write has cleared
        for bit, intervals, period in ((8, self.core_resets, self.core), (9, self.bunch_resets, st.BUNCH_PERIOD)):
            start = None
            for fall, address, data, core_delay, bunch_delay in self.writes:
                if address != pda.REG_CONTROL:
                    continue
                cleared = [low for low, high in self.resets_n if start is not None and start < low <= fall]
                if cleared:
                    intervals.append((start, min(cleared)))
                    start = None
                if (data >> bit) & 1 and start is None:
                    start = fall + min(core_delay, bunch_delay)
                elif not (data >> bit) & 1 and start is not None:
                    end = fall + SOFT_RESET_RING_CYCLES * st.RING_PERIOD + self.timing.pick(2, 2, 3) * period
                    intervals.append((start, end))
                    start = None
            if start is not None:
                cleared = [low for low, high in self.resets_n if start < low]
                intervals.append((start, min(cleared) if cleared else float("inf")))
        self.soft_core_resets = list(self.core_resets)
        self.soft_bunch_resets = list(self.bunch_resets)
        for fall, rise in self.resets_n:
            self.core_resets.append((fall, rise + 3 * self.core))
            self.bunch_resets.append((fall, st.bunch_edge(self.bunch_release(rise)) - 1.0))

    def rst_n_core_release(self, time):
        rises = [rise + 3 * self.core for fall, rise in self.resets_n if fall <= time]
        return max(rises) if rises else 0.0

    def in_intervals(self, intervals, time):
        return any(low <= time < high for low, high in intervals)

    def bunch_release(self, rise):
        edge = int((rise - st.BUNCH_FIRST) // st.BUNCH_PERIOD) + 1
        return edge + self.options.get("accept_edge", 8) - 1

    def value_at(self, changes, address, time):
        value = self.reset_values.get(address, 0)
        falls = [fall for fall, rise in self.resets_n if fall <= time]
        last_reset = max(falls) if falls else None
        for change_time, change_address, change_value in changes:
            if change_address != address or change_time > time:
                continue
            if last_reset is not None and change_time < last_reset:
                continue
            value = change_value
        return value

    # events

    def push(self, time, kind, *data):
        heapq.heappush(self.events, (time, next(self.sequence), kind, data))

    def count(self, name, time, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def flag(self, time, flag):
        self.pending_flags.append((time, flag))

    # bunch domain

    def run_bunch(self):
        run = self.run
        timing = self.timing
        rst_releases = [(fall, rise, self.bunch_release(rise)) for fall, rise in self.resets_n]
        end = max(run.length, st.cycle_at(max(operation.time for operation in run.ops))) + 8 * 64
        lanes = []
        for lane in run.lanes:
            lanes.append({"locked": False, "history": 0, "run": 0, "last": None, "boundary": 0,
                          "remaining": 0, "in_fragment": False})
        next_id = 0
        last_arrival = 0.0
        bunch_zero = None
        lock_words = self.options.get("lock_words", 4)
        first_fall = min([fall for fall, rise in self.resets_n] or [0.0])
        for cycle in range(end):
            time = st.sample_time(cycle)
            edge = cycle + 1
            if time < first_fall:
                continue
            in_rst_n = False
            starting = False
            for fall, rise, release in rst_releases:
                if fall <= time < rise:
                    in_rst_n = True
                elif rise <= time and edge < release:
                    starting = True
                if fall <= time:
                    bunch_zero = self.bunch_release(rise) - self.options.get("accept_edge", 8) + BUNCH_ID_ZERO_EDGE
            bunch_reset = in_rst_n or starting or self.in_intervals(self.bunch_resets, time)
            core_reset = in_rst_n or self.in_intervals(self.core_resets, time)
            if in_rst_n:
                next_id = 0
            enable = self.value_at(self.bunch_changes, pda.REG_CONTROL, time) & 0xF

            # lanes
            for lane in run.lanes:
                state = lanes[lane.index]
                nibble = lane.nibble(cycle)
                if bunch_reset or not (enable >> lane.index) & 1:
                    if state["in_fragment"] and not bunch_reset:
                        arrival = max(time + timing.pick(*WORD_TO_DECODER), state.get("arrival", 0.0) + 1.0)
                        state["arrival"] = arrival
                        self.push(arrival, "abort", lane.index)
                    state.update(locked=False, run=0, last=None, in_fragment=False, history=0)
                    continue
                state["history"] = ((state["history"] << 4) | nibble) & 0xFFFFFFFF
                if not state["locked"]:
                    if state["history"] == pda.IDLE_WORD:
                        if state["last"] == cycle - 8 and state["boundary"] == cycle % 8:
                            state["run"] += 1
                        else:
                            state["run"] = 1
                        state["last"] = cycle
                        state["boundary"] = cycle % 8
                        if state["run"] >= lock_words:
                            state["locked"] = True
                    continue
                if cycle % 8 != state["boundary"]:
                    continue
                word = state["history"]
                if core_reset:
                    # the lane FIFO's write side is held, the word is lost
                    if state["in_fragment"]:
                        state["remaining"] -= 1
                        if state["remaining"] <= 0:
                            state["in_fragment"] = False
                    elif pda.is_header(word):
                        _, _, count = pda.header_fields(word)
                        state["in_fragment"] = count > 0
                        state["remaining"] = count
                    continue
                # the lane FIFO keeps the word order
                arrival = max(time + timing.pick(*WORD_TO_DECODER), state.get("arrival", 0.0) + 1.0)
                state["arrival"] = arrival
                latency = arrival - time
                if state["in_fragment"]:
                    state["remaining"] -= 1
                    self.push(time + latency, "data", lane.index, word, state["remaining"] == 0, time)
                    if state["remaining"] == 0:
                        state["in_fragment"] = False
                elif word == pda.IDLE_WORD:
                    pass
                elif pda.is_header(word):
                    _, _, count = pda.header_fields(word)
                    self.push(time + latency, "header", lane.index, word, time)
                    if count:
                        state["in_fragment"] = True
                        state["remaining"] = count
                else:
                    self.push(time, "lane_error", lane.index)
                    state.update(locked=False, run=0, last=None)

            # trigger
            if cycle in run.triggers:
                if in_rst_n:
                    self.outcomes[cycle] = ("none",)
                    continue
                trigger = Trigger(cycle, next_id & 0xFF, (edge - bunch_zero) % 4096, enable)
                next_id += 1
                self.ids_taken.append((time, trigger.id))
                if bunch_reset or core_reset:
                    # counted once the core domain has left rst_n
                    self.push(max(time, self.rst_n_core_release(time)), "trigger_lost", trigger)
                    continue
                # the trigger FIFO keeps the order
                arrival = max(time + timing.pick(*TRIGGER_TO_ALIGNER), last_arrival + self.core)
                last_arrival = arrival
                lost = [low for low, high in self.core_resets + self.bunch_resets if time < low <= arrival]
                if lost:
                    self.push(min(lost), "trigger_lost", trigger)
                else:
                    self.push(arrival, "arrive", trigger)
        self.end_time = st.sample_time(end) + 200000.0

    # core domain

    def run_core(self):
        self.queue = []  # order queue, oldest first
        self.slots_free = pda.SLOTS
        self.decoders = [Decoder() for _ in range(4)]
        self.streaming = None
        self.wake = None
        self.merger_free = 0.0
        self.drain_done = 0.0
        self.buffer = []  # frames in the buffer or on the link: dicts
        self.link_end = 0.0
        self.core_enable = 0xF
        self.threshold = 0
        self.timeout = self.run.timeout_reset
        self.status_mask = 0x3FFF

        for time, address, value in self.core_changes:
            self.push(time, "config", address, value)
        for low, high in self.soft_core_resets:
            self.push(low, "core_reset", high)
            self.push(high, "core_release")
        for low, high in self.soft_bunch_resets:
            self.push(low, "bunch_reset", high)
        for fall, rise in self.resets_n:
            self.push(fall, "rst_n")
        for capture, operation in self.captures:
            self.push(capture, "capture", operation)
        for time, operation in self.checks:
            self.push(time, "check", operation)

        while self.events:
            time, _, kind, data = heapq.heappop(self.events)
            if time > self.end_time:
                break
            getattr(self, "on_" + kind)(time, *data)
            self.try_stream(time)

    def core_in_reset(self, time):
        return self.in_intervals(self.core_resets, time)

    def timed_out(self, trigger, time):
        limit = trigger.arrival + 8 * self.timeout * self.core + trigger.timeout_jitter
        return time >= limit

    def schedule_deadline(self, trigger, time):
        trigger.deadline_version += 1
        limit = trigger.arrival + 8 * self.timeout * self.core + trigger.timeout_jitter
        self.push(max(limit, time), "deadline", trigger, trigger.deadline_version)

    def on_deadline(self, time, trigger, version):
        pass

    def on_trigger_lost(self, time, trigger):
        self.outcomes[trigger.cycle] = ("lost",)
        self.count("TRIGGER_LOST", time)
        self.flag(time, pda.FLAG_TRIGGER_LOST)

    def on_arrive(self, time, trigger):
        if self.core_in_reset(time):
            self.on_trigger_lost(time, trigger)
            return
        if len(self.queue) >= pda.ORDER_QUEUE or any(queued.id == trigger.id for queued in self.queue):
            self.on_trigger_lost(time, trigger)
            return
        trigger.arrival = time
        trigger.timeout_jitter = self.timing.pick(-8 * self.core, 0.0, 8 * self.core)
        self.count("TRIGGERS", time)
        if self.slots_free > 0:
            self.slots_free -= 1
            trigger.slot = True
        else:
            self.count("NO_SLOT", time)
        for lane in range(4):
            if (trigger.mask >> lane) & 1:
                trigger.lanes[lane] = NONE if (self.core_enable >> lane) & 1 else GAVE_UP
        self.queue.append(trigger)
        self.outcomes[trigger.cycle] = ("pending",)
        self.schedule_deadline(trigger, time)

    def outstanding(self, trigger_id):
        for trigger in self.queue:
            if trigger.id == trigger_id and not trigger.left:
                return trigger
        return None

    def next_id(self, time):
        taken = [trigger_id for moment, trigger_id in self.ids_taken if moment <= time]
        falls = [fall for fall, rise in self.resets_n if fall <= time]
        if not taken or (falls and max(falls) > max(m for m, _ in self.ids_taken if m <= time)):
            return 0
        return (taken[-1] + 1) & 0xFF

    def crossed_reset(self, sampled, time):
        """A word in a lane FIFO when a reset of either domain cleared it."""
        return any(sampled < low <= time for low, high in self.core_resets + self.bunch_resets)

    def on_header(self, time, lane, word, sampled):
        if self.crossed_reset(sampled, time):
            return
        decoder = self.decoders[lane]
        decoder.reset()
        if self.core_in_reset(time):
            return
        if not (self.core_enable >> lane) & 1:
            self.count("ABORTED", time)
            self.flag(time, pda.FLAG_ABORTED)
            return
        trigger_id, _, count = pda.header_fields(word)
        decoder.remaining = count
        decoder.header = word
        decoder.threshold = self.threshold
        trigger = self.outstanding(trigger_id)
        if trigger is not None:
            if not trigger.slot:
                self.count("UNSLOTTED", time)
                decoder.state = "dropping"
            elif self.timed_out(trigger, time):
                self.count("LATE", time)
                self.flag(time, pda.FLAG_LATE)
                decoder.state = "dropping"
            elif trigger.lanes.get(lane) != NONE:
                self.count("MISMATCHED", time)
                self.flag(time, pda.FLAG_MISMATCHED)
                decoder.state = "dropping"
            else:
                trigger.lanes[lane] = RECEIVING
                decoder.state = "accepting"
                decoder.trigger = trigger
        else:
            distance = (self.next_id(time) - trigger_id) % 256
            if 1 <= distance <= 128:
                self.count("LATE", time)
                self.flag(time, pda.FLAG_LATE)
            else:
                self.count("MISMATCHED", time)
                self.flag(time, pda.FLAG_MISMATCHED)
            decoder.state = "dropping"
        if count == 0:
            self.end_fragment(time, lane)

    def on_data(self, time, lane, word, last, sampled):
        decoder = self.decoders[lane]
        if decoder.state == "idle" or self.core_in_reset(time) or self.crossed_reset(sampled, time):
            return
        decoder.data.append(word)
        if last:
            self.end_fragment(time, lane)

    def end_fragment(self, time, lane):
        decoder = self.decoders[lane]
        if decoder.state == "accepting":
            trigger = decoder.trigger
            stored = pda.store_fragment(decoder.header, decoder.data, decoder.threshold)
            self.push(time + self.timing.pick(*END_TO_COMPLETE), "complete", lane, trigger, stored)
        decoder.reset()

    def on_complete(self, time, lane, trigger, stored):
        if trigger.lanes.get(lane) != RECEIVING or trigger.left:
            return
        trigger.lanes[lane] = COMPLETE
        trigger.stored[lane] = stored
        if stored.truncated:
            self.count("TRUNCATED", time)

    def abort_lane(self, time, lane):
        decoder = self.decoders[lane]
        if decoder.state == "accepting":
            self.count("ABORTED", time)
            self.flag(time, pda.FLAG_ABORTED)
            decoder.trigger.lanes[lane] = GAVE_UP
        decoder.reset()

    def on_abort(self, time, lane):
        if self.core_in_reset(time):
            return
        self.abort_lane(time, lane)

    def on_lane_error(self, time, lane):
        self.count("LANE_ERRORS%d" % lane, time)

    def on_config(self, time, address, value):
        if address == pda.REG_CONTROL:
            disabled = self.core_enable & ~value & 0xF
            self.core_enable = value & 0xF
            for lane in range(4):
                if (disabled >> lane) & 1:
                    self.abort_lane(time, lane)
                    for trigger in self.queue:
                        if trigger.left:
                            continue
                        state = trigger.lanes.get(lane)
                        if state in (NONE, RECEIVING):
                            trigger.lanes[lane] = GAVE_UP
        elif address == pda.REG_TOT_THRESHOLD:
            self.threshold = value
        elif address == pda.REG_TIMEOUT:
            self.timeout = value
            for trigger in self.queue:
                self.schedule_deadline(trigger, time)
        elif address == pda.REG_STATUS_MASK:
            self.status_mask = value
        elif address == pda.REG_COUNTER_CLEAR:
            for index, name in enumerate(pda.COUNTERS):
                if (value >> index) & 1:
                    self.counters[name] = 0

    def drop_core_state(self, time, cut_kind):
        for trigger in self.queue:
            if self.outcomes.get(trigger.cycle, ("pending",))[0] == "pending":
                self.outcomes[trigger.cycle] = ("lost",)
        self.queue = []
        self.slots_free = pda.SLOTS
        for decoder in self.decoders:
            decoder.reset()
        self.pending_flags = []
        self.streaming = None
        self.merger_free = time
        self.drain_done = time
        self.reset_buffer(time, cut_kind)

    def reset_buffer(self, time, cut_kind):
        if cut_kind == "cut":
            time += self.timing.pick(*LINK_CUT)
        for entry in self.buffer:
            outcome = self.outcomes[entry["cycle"]]
            if entry["link_end"] <= time:
                continue
            if entry["link_start"] <= time:
                self.outcomes[entry["cycle"]] = ("frame", outcome[1], cut_kind)
                if cut_kind == "cut":
                    self.count("OUT_ABORTED", time)
            else:
                self.outcomes[entry["cycle"]] = ("frame", outcome[1], "lost")
        self.buffer = [entry for entry in self.buffer if entry["link_end"] <= time]
        self.link_end = time

    def on_core_reset(self, time, end):
        self.drop_core_state(time, "cut")

    def on_core_release(self, time):
        self.core_enable = self.value_at(self.core_changes, pda.REG_CONTROL, time) & 0xF

    def on_bunch_reset(self, time, end):
        for lane in range(4):
            if not self.core_in_reset(time):
                self.abort_lane(time, lane)
        self.reset_buffer(time, "broken")

    def on_rst_n(self, time):
        self.drop_core_state(time, "broken")
        for name in self.counters:
            self.counters[name] = 0
        self.core_enable = 0xF
        self.threshold = 0
        self.timeout = self.run.timeout_reset
        self.status_mask = 0x3FFF

    def on_capture(self, time, operation):
        address = operation.params[0]
        if 0x10 <= address <= 0x1F:
            self.reads[id(operation)] = self.counters[pda.COUNTERS[address - 0x10]]

    def on_check(self, time, operation):
        status = 0
        for index in range(14):
            if (self.status_mask >> index) & 1 and self.counters[pda.COUNTERS[index + 2]]:
                status = 1
        self.statuses[id(operation)] = status

    # streaming and frames

    def ready(self, trigger, time):
        if not trigger.slot:
            return True
        if self.timed_out(trigger, time):
            return True
        return all(state in (COMPLETE, GAVE_UP) for state in trigger.lanes.values())

    def try_stream(self, time):
        if self.streaming is not None or not self.queue or self.core_in_reset(time):
            return
        trigger = self.queue[0]
        if trigger.left or not self.ready(trigger, time) or time < self.merger_free:
            if not trigger.left and time < self.merger_free and self.wake != self.merger_free:
                self.wake = self.merger_free
                self.push(self.merger_free, "deadline", trigger, -1)
            return
        timing = self.timing
        flags = 0
        regions = {}
        if not trigger.slot:
            flags |= pda.FLAG_NO_SLOT
            for lane in trigger.lanes:
                flags |= pda.flag_missing(lane)
                self.count("MISSING", time)
        else:
            for lane, state in sorted(trigger.lanes.items()):
                if state == COMPLETE:
                    stored = trigger.stored[lane]
                    if stored.truncated:
                        flags |= pda.flag_truncated(lane)
                    for address, hitmap in stored.regions:
                        key = (lane << 6) | address
                        regions[key] = regions.get(key, 0) | hitmap
                else:
                    flags |= pda.flag_missing(lane)
                    self.count("MISSING", time)
                    if state == RECEIVING:
                        self.count("LATE", time)
                        self.flag(time, pda.FLAG_LATE)
                        trigger.lanes[lane] = CLOSED
                        decoder = self.decoders[lane]
                        if decoder.trigger is trigger:
                            decoder.state = "dropping"
                            decoder.trigger = None
        maps = sum(len(stored.regions) for lane, stored in trigger.stored.items() if trigger.lanes[lane] == COMPLETE)
        stream = timing.pick(2 * maps + 2, 2 * maps + 6, 3 * maps + 30) * self.core
        formed = max(time + stream, self.drain_done + timing.pick(1, 2, 10) * self.core)
        trigger.snap = timing.pick(time, time, formed)
        trigger.leave = timing.pick(time, time, formed)
        trigger.free = timing.pick(time, formed, formed + 5 * self.core)
        if any(state == CLOSED for state in trigger.lanes.values()):
            # the slot waits until the closed lanes have stopped writing
            trigger.free = max(trigger.free, time + timing.pick(2, 4, 20) * self.core)
        trigger.flags = flags
        trigger.regions = regions
        self.streaming = trigger
        self.push(trigger.leave, "leave", trigger)
        self.push(trigger.snap, "snap", trigger)
        self.push(trigger.free, "free", trigger)
        self.push(formed, "formed", trigger)

    def on_leave(self, time, trigger):
        trigger.left = True

    def on_snap(self, time, trigger):
        if self.streaming is not trigger:
            return
        kept = []
        for moment, flag in self.pending_flags:
            if moment <= time:
                trigger.flags |= flag
            else:
                kept.append((moment, flag))
        self.pending_flags = kept

    def on_free(self, time, trigger):
        if trigger.slot and trigger in self.queue:
            self.slots_free += 1
            trigger.slot_freed = True

    def on_formed(self, time, trigger):
        if self.streaming is not trigger:
            return
        self.streaming = None
        if trigger.slot and not getattr(trigger, "slot_freed", False):
            self.slots_free += 1
        self.queue.remove(trigger)
        frame = pda.build_frame(self.run.chip_id, trigger.id, trigger.bunch_id, trigger.flags, trigger.regions)
        self.count("FRAMES", time)
        if frame.truncated:
            self.count("FRAME_TRUNCATED", time)
        self.merger_free = time + self.timing.pick(1, 2, 5) * self.core
        words = len(frame.words)
        encode = self.timing.pick(words + 2, words + 8, 2 * words + frame.region_count + 40) * self.core
        start = max(time, self.drain_done)
        for low, high in self.bunch_resets:
            if low <= start < high:
                start = high
        # the frame buffer holds 512 words and publishes complete frames
        while True:
            held = sum(len(entry["words"]) for entry in self.buffer if entry["link_end"] > start)
            if held + words <= 512:
                break
            start = min(entry["link_end"] for entry in self.buffer if entry["link_end"] > start)
        done = start + encode
        self.drain_done = done
        link_start = max(done + self.timing.pick(*LINK_START), self.link_end)
        link_end = link_start + pda.symbol_count(words) * st.BUNCH_PERIOD
        self.link_end = link_end
        self.buffer.append({"cycle": trigger.cycle, "words": frame.words, "link_start": link_start,
                            "link_end": link_end})
        self.buffer = [entry for entry in self.buffer if entry["link_end"] > time - 1e6]
        delivery = "ok"
        if any(start < low <= done for low, high in self.bunch_resets):
            delivery = "lost"
        self.outcomes[trigger.cycle] = ("frame", frame.words, delivery)
        trigger.formed_at = time
        trigger.link_start = link_start
        self.formed_times.append((trigger.cycle, time, link_start))

    def simulate(self):
        self.ids_taken = []
        self.formed_times = []
        self.build_timeline()
        self.run_bunch()
        self.run_core()
        for cycle, outcome in self.outcomes.items():
            if outcome[0] == "pending":
                self.outcomes[cycle] = ("missing",)
        return self


# the readings of the Interface document that the draws alternate
OPTION_SETS = [
    {},
    {"lock_words": 5},
    {"accept_edge": 7},
    {"lock_words": 5, "accept_edge": 7},
]


SHORTEST = 2  # draws with the shortest latencies, first in the list


def draws(count):
    yield Timing("min"), {}
    yield Timing("min"), {"lock_words": 5, "accept_edge": 7}
    yield Timing("nominal"), {"accept_edge": 7}
    yield Timing("max"), {"lock_words": 5}
    for index in range(count):
        yield Timing("random", 1000 + index), dict(OPTION_SETS[index % len(OPTION_SETS)])


class Entry:
    def __init__(self, cycle, words):
        self.cycle = cycle
        self.words = words
        self.optional = False
        self.body_any = False
        self.cut_allowed = False
        self.figure = False
        self.must = words[1] & 0x3FFF
        self.dont_care = 0
        self.deadline = 0


def in_ranges(ranges, cycle):
    return any(first <= cycle <= last for first, last in ranges)


def expectations(run, count=12):
    """Simulates run with many draws and returns the expected frames and read ranges."""
    results = [Model(run, timing, options).simulate() for timing, options in draws(count)]
    problems = []
    entries = []
    cycles = sorted(set().union(*[set(result.outcomes) for result in results]))
    for cycle in cycles:
        outcomes = [result.outcomes.get(cycle, ("none",)) for result in results]
        if in_ranges(run.limits, cycle):
            # the Interface document's own latency budget: the shortest internal latencies
            outcomes = outcomes[:SHORTEST]
        tolerant = in_ranges(run.tolerant, cycle)
        delivered = [outcome for outcome in outcomes if outcome[0] == "frame" and outcome[2] in ("ok", "cut")]
        if not delivered:
            continue
        first = delivered[0][1]
        entry = Entry(cycle, first)
        entry.optional = len(delivered) != len(outcomes)
        entry.cut_allowed = any(outcome[2] == "cut" for outcome in delivered)
        reasons = []
        if entry.optional:
            reasons.append("frame not always delivered")
        if entry.cut_allowed:
            reasons.append("frame may be cut")
        for outcome in delivered[1:]:
            words = outcome[1]
            difference = (words[1] ^ first[1]) & 0x3FFF
            entry.dont_care |= difference
            entry.must &= words[1] & 0x3FFF
            if words[0] != first[0]:
                reasons.append("word 0 differs")
                entry.body_any = True
            if words[2:-1] != first[2:-1] or (words[1] ^ first[1]) >> 14:
                entry.body_any = True
        if entry.body_any:
            reasons.append("regions differ")
        if entry.dont_care:
            reasons.append("flags 0x%04x differ" % entry.dont_care)
        if reasons and not tolerant:
            problems.append("trigger at cycle %d (id %d): %s" % (cycle, (first[0] >> 12) & 0xFF, ", ".join(reasons)))
        entries.append(entry)

    # The link sends frames in trigger order, so a reset that cuts an earlier frame
    # in some draws and a later one in others can cut any optional frame between them.
    for first, last in run.tolerant:
        cut = [index for index, entry in enumerate(entries) if first <= entry.cycle <= last and entry.cut_allowed]
        if cut:
            for entry in entries[cut[0]:cut[-1]]:
                entry.cut_allowed = entry.cut_allowed or entry.optional

    reads = {}
    for operation in run.ops:
        if operation.code != st.OP_RING_READ or operation.expect is not None:
            continue
        values = [result.reads.get(id(operation)) for result in results]
        if getattr(operation, "nominal", False):
            values = values[:SHORTEST]
        values = [value for value in values if value is not None]
        if not values:
            continue
        reads[id(operation)] = (min(values), max(values))
        operation.params[1] = 0xFFFF
        operation.params[2] = min(values)
        operation.params[3] = max(values)
        if min(values) != max(values):
            run.notes.append("%s at %.0f ns reads %d to %d" % (operation.name, operation.fall, min(values), max(values)))
    for operation in run.ops:
        if operation.code != st.OP_CHECK_SUM:
            continue
        sums = set()
        for result in results:
            values = [result.reads.get(id(read)) for read in operation.reads]
            if None in values:
                problems.append("%s at %.0f ns: a read has no value" % (operation.name, operation.fall))
                break
            sums.add(sum(values))
        if sums:
            operation.params[0] = min(sums)
            operation.params[1] = max(sums)
    for operation in run.ops:
        if operation.code != st.OP_CHECK_STATUS:
            continue
        values = {result.statuses.get(id(operation)) for result in results}
        if len(values) != 1:
            problems.append("status at %.0f ns depends on timing" % operation.time)
        else:
            operation.params[0] = values.pop()
    if run.measure is not None:
        for entry in entries:
            entry.figure = run.measure[0] <= entry.cycle < run.measure[1]
    for cycle, latest in getattr(run, "deadlines", {}).items():
        for entry in entries:
            if entry.cycle == cycle:
                entry.deadline = latest
    run.frames = entries
    run.results = results
    return entries, problems


def entry_words(entries, run):
    falls = sorted(st.cycle_at(operation.fall) for operation in run.ops if operation.code == st.OP_RST_N)
    words = []
    for entry in entries:
        while falls and falls[0] < entry.cycle:
            words.extend([(0xA5 << 24) | (1 << 20), 0, 0])
            falls.pop(0)
        control = (0xA5 << 24) | len(entry.words)
        control |= entry.optional << 16 | entry.body_any << 17 | entry.figure << 18 | entry.cut_allowed << 19
        words.append(control)
        words.append((entry.must & ~entry.dont_care & 0x3FFF) << 16 | entry.dont_care)
        words.append(entry.deadline)
        words.extend(entry.words)
    for _ in falls:
        words.extend([(0xA5 << 24) | (1 << 20), 0, 0])
    words.extend([(0xA5 << 24) | (1 << 21), 0, 0])
    return words
