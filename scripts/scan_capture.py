#!/usr/bin/env python3
"""Scan capture of the output select gate's enable or of CHIP_INFO into the ring chain on a gravina_pda netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import CHAINS, CheckError, Tracer, chain_cycles, evaluate, read_liberty, read_netlist, \
    read_report, sram_models, variables

OBSERVED = "u_core/u_out_link/select_enable_observed"
SELECT_GATE = "u_core/u_out_link/u_select_gate/"
GATE_PIN = "GATE"
HARNESS_TOP = "scan_capture_tb"
SIMULATION_SECONDS = 1800
CONE_LIMIT = 10000

# registers of the enable's terms, least significant bit first, with
# link_flush from the output buffer's reset synchronizer
ENABLE_REGISTERS = {
    "sending": ["u_core/u_out_link/sending"],
    "select_idle": [f"u_core/u_out_link/select_idle[{bit}]" for bit in range(2)],
    "pending_valid": ["u_core/u_out_link/pending_valid"],
    "link_flush": ["u_core/u_out_buffer_ctrl/u_flush_sync/q"],
    "flush_pending": ["u_core/u_out_link/flush_pending"],
    "queue_count": [f"u_core/u_out_link/queue_count[{bit}]" for bit in range(4)],
}

# the two states differ in queue_count alone, the last term of frame_begin
STATES = (
    ("open", {"sending": 0, "select_idle": 2, "pending_valid": 1, "link_flush": 0, "flush_pending": 0,
              "queue_count": 3}),
    ("closed", {"sending": 0, "select_idle": 2, "pending_valid": 1, "link_flush": 0, "flush_pending": 0,
                "queue_count": 2}),
)


def select_enable(terms):
    frame_begin = (not terms["sending"] and terms["pending_valid"] and not terms["link_flush"]
                   and not terms["flush_pending"] and terms["queue_count"] >= 3)
    return int(bool(frame_begin or terms["sending"] or terms["select_idle"] != 2))


# ring chain

RING = "u_core/u_ring_ctrl/"
SHIFT_GATE = f"{RING}u_shift_gate/"
SHIFT_BITS = 32
CHIP_INFO = 0

# With ring_sel low the shift gate opens on capture alone, and the shift
# register then loads read_value of read_address.
RING_REGISTERS = {
    "capture": [f"{RING}capture"],
    "read_address": [f"{RING}read_address[{bit}]" for bit in range(6)],
}
RING_LEVELS = {"capture": 1, "read_address": CHIP_INFO}
CAPTURE_INPUTS = {"scan_en": 0, "test_mode": 1, "rst_n": 1, "ring_sel": 0}


def chip_info_bits(metal_rev):
    return {
        24: (1, "VERSION[0]"),
        23: (metal_rev >> 2 & 1, "METAL_REV[2]"),
        22: (metal_rev >> 1 & 1, "METAL_REV[1]"),
        21: (metal_rev & 1, "METAL_REV[0]"),
    }


# register polarity

RESET_ATTRIBUTE = re.compile(r"^\s*(clear|preset)\s*:")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)")
ASYNC_RESET = re.compile(r"\$_DFFE?_[PN][PN]([01])")


def reset_values(paths):
    resets = {}
    for path in paths:
        cell = None
        with open(path) as library:
            for line in library:
                group = CELL_GROUP.match(line)
                if group:
                    cell = group.group(1)
                    continue
                attribute = RESET_ATTRIBUTE.match(line)
                if attribute and cell:
                    resets.setdefault(cell, set()).add(0 if attribute.group(1) == "clear" else 1)
    return resets


def register_name(instance):
    return instance.name.split("$")[0]


# registers that reset to 1 are built from scan cells that only clear, so
# they store the complement of their value
def stored_inverted(instance, resets, tracer):
    match = ASYNC_RESET.search(instance.name)
    inverted = False
    if match:
        value = int(match.group(1))
        kinds = resets.get(instance.cell, set())
        if value not in kinds and 1 - value in kinds:
            inverted = True
        elif value not in kinds:
            raise CheckError(f"{instance.name} resets to {value}, and {instance.cell} has no asynchronous reset")
    if inverted and tracer.pin_net(instance, "Q") == register_name(instance):
        raise CheckError(f"{instance.name} drives its own name from Q, but its cell resets to the other value")
    return inverted


# chains

# inversion from each flip-flop's stored bit to out_data, from the scan input on
def output_inversions(tracer, chain, flops):
    net = f"out_data[{chain}]"
    inverted = False
    found = []
    while len(found) < len(flops):
        if net in tracer.netlist.aliases:
            net = tracer.netlist.aliases[net]
            continue
        instance, pin = tracer.drivers[net]
        cell = tracer.cells[instance.cell]
        if pin in cell.scan_outputs and cell.scan_in:
            inverted ^= cell.scan_outputs[pin]
            found.append((instance.name, inverted))
            net = tracer.pin_net(instance, cell.scan_in)
            continue
        step = tracer.through(instance, pin)
        if step is None:
            raise CheckError(f"chain {chain}: no single path through {instance.name}")
        inverted ^= step[1]
        net = tracer.pin_net(instance, step[0])
    found.reverse()
    if [name for name, _ in found] != [name for name, _ in flops]:
        raise CheckError(f"chain {chain}: the second trace differs from the first")
    return [inversion for _, inversion in found]


# rising edges first, as in the harness, so a falling-edge flip-flop right
# after a rising one takes the same token in the same cycle
def shift(edges, state, tokens):
    shown = []
    for token in tokens:
        shown.append(state[-1])
        for edge in ("rise", "fall"):
            previous = [token] + state[:-1]
            state = [previous[k] if edges[k] == edge else state[k] for k in range(len(state))]
    return state, shown


class Chain:
    def __init__(self, number, trace, inversions, cycles):
        self.number = number
        self.names = [name for name, _ in trace["flops"]]
        self.clocks = [clock for _, (clock, _) in trace["flops"]]
        edges = [edge for _, (_, edge) in trace["flops"]]
        self.to_output = inversions
        self.from_input = [int(trace["inverted"]) ^ inversion for inversion in inversions]
        self.holds, _ = shift(edges, [None] * len(edges), range(cycles))
        _, shown = shift(edges, list(range(len(edges))), [None] * cycles)
        self.shown_at = {}
        for cycle, index in enumerate(shown):
            if index is not None:
                self.shown_at.setdefault(index, cycle)

    # input bits of the load cycles for the wanted stored bits, and what they
    # really store, since flip-flops that take the same token hold equal bits
    def load(self, wanted, cycles):
        bits = [0] * cycles
        set_by = {}
        for index, token in enumerate(self.holds):
            if token is None:
                raise CheckError(f"chain {self.number}: {self.names[index]} is not reached in {cycles} cycles")
            if token not in set_by:
                set_by[token] = index
                bits[token] = wanted[index] ^ self.from_input[index]
        stored = [bits[token] ^ self.from_input[index] for index, token in enumerate(self.holds)]
        return bits, stored


# the registers and primary inputs that a net is computed from
def fan_in(tracer, net):
    registers = set()
    inputs = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            raise CheckError("the enable's cone reaches an unconnected pin")
        if net in seen or net.startswith("'"):
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            raise CheckError(f"the enable's cone has more than {CONE_LIMIT} nets")
        if net in tracer.netlist.aliases:
            pending.append(tracer.netlist.aliases[net])
        elif net in tracer.netlist.inputs:
            inputs.add(net)
        elif net not in tracer.drivers:
            raise CheckError(f"the enable's cone reaches {net}, which no library cell drives")
        else:
            instance, pin = tracer.drivers[net]
            cell = tracer.cells[instance.cell]
            if cell.sequential:
                registers.add(instance.name)
            elif pin in cell.functions:
                pending.extend(tracer.pin_net(instance, name) for name in variables(cell.functions[pin]))
            else:
                raise CheckError(f"the enable's cone reaches {instance.name} ({instance.cell}) without a function")
    return registers, inputs


# level of a net in a capture cycle from the harness's inputs and the stored
# bits of some registers, None where unknown
def capture_level(tracer, net, stored, memo, depth=0):
    if net in memo:
        return memo[net]
    if depth > CONE_LIMIT:
        raise CheckError(f"{net} is more than {CONE_LIMIT} gates from a register or an input")
    level = None
    if net is None:
        pass
    elif net.startswith("'"):
        level = int(net[1]) if net[1] in "01" else None
    elif net in tracer.netlist.aliases:
        level = capture_level(tracer, tracer.netlist.aliases[net], stored, memo, depth + 1)
    elif net in tracer.netlist.inputs:
        level = CAPTURE_INPUTS.get(net)
    elif net in tracer.drivers:
        instance, pin = tracer.drivers[net]
        cell = tracer.cells[instance.cell]
        function = cell.functions.get(pin)
        if function is None:
            pass
        elif cell.sequential:
            bit = stored.get(instance.name)
            if bit is not None:
                level = evaluate(function, {"IQ": bit, "IQN": 1 - bit})
        else:
            level = evaluate(function, {name: capture_level(tracer, tracer.pin_net(instance, name), stored, memo,
                                                            depth + 1)
                                        for name in variables(function)})
    memo[net] = level
    return level


def level_text(level):
    return "x" if level is None else str(level)


# simulation

def hierarchical(name, netlist):
    base = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)(\[\d+\])?", name)
    if base and (base.group(2) is None or base.group(1) in netlist.widths):
        return name
    return f"\\{name} "


HARNESS = """\
// written by scan_capture.py
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam realtime PERIOD = 50.0;
  localparam realtime STROBE = 10.0;
  localparam realtime RISE = 15.0;
  localparam realtime FALL = 40.0;
  localparam int STEPS = {steps};

  logic core_clk = 1'b0;
  logic bunch_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] out_data;
  logic out_clk;
  logic ring_out;
  logic status;
  logic [12:0] steps [STEPS];

  gravina_pda dut (
    .core_clk(core_clk),
    .bunch_clk(bunch_clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .lane0_data(scan_in[3:0]),
    .lane1_data(scan_in[7:4]),
    .lane2_data(scan_in[11:8]),
    .lane3_data(4'h0),
    .trigger(1'b0),
    .out_data(out_data),
    .out_clk(out_clk),
    .ring_in(1'b0),
    .ring_sel(1'b0),
    .ring_out(ring_out),
    .status(status),
    .chip_id(3'b000),
    .test_mode(1'b1),
    .scan_en(scan_en)
  );
{force}
  initial begin
    $readmemb("{memory}", steps);
    for (int step = 0; step < STEPS; step++) begin
      if (steps[step][12] === 1'b1) begin
        scan_en = 1'b0;
        #(RISE);
        {clock} = 1'b1;
        #(FALL - RISE);
        {clock} = 1'b0;
        #(PERIOD - FALL);
        scan_en = 1'b1;
        $display("capture: %0d capture", step);
      end else if (steps[step][12] === 1'b0) begin
        scan_in = steps[step][11:0];
        #(STROBE);
        $display("capture: %0d %b", step, out_data);
        #(RISE - STROBE);
        {{core_clk, bunch_clk, ring_clk}} = 3'b111;
        #(FALL - RISE);
        {{core_clk, bunch_clk, ring_clk}} = 3'b000;
        #(PERIOD - FALL);
      end else begin
        $display("capture: step %0d unreadable", step);
        $finish;
      end
    end
    $display("capture: done %0d", STEPS);
    $finish;
  end

endmodule
"""


def simulate(args, files, steps, force, clock):
    build = Path(args.build).resolve()
    memory = build / "steps.mem"
    memory.write_text("".join(f"{int(capture)}{''.join(str(bit) for bit in reversed(bits))}\n"
                              for capture, bits in steps))
    harness = build / f"{HARNESS_TOP}.sv"
    harness.write_text(HARNESS.format(steps=len(steps), memory=memory, force=force, clock=clock))
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(f).resolve()}\n" for f in files + [harness]))
    command = os.environ.get("SIM_COMMAND")
    if not command:
        raise CheckError("SIM_COMMAND is not set")
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOP=HARNESS_TOP, SIM_SEED=str(args.seed),
                       SIM_PLUSARGS="")
    log = build / "capture.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, cwd=build, timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran longer than {SIMULATION_SECONDS} s, see {log}")
    rows = {}
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "capture:" and fields[1].isdigit():
            rows[int(fields[1])] = fields[2][::-1]
        elif fields[:2] == ["capture:", "done"]:
            done = True
    if status != 0 or not done or len(rows) != len(steps):
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"the simulation ended with status {status} after {len(rows)} of {len(steps)} steps, "
                         f"see {log}\n{tail}")
    return rows


class Design:
    def __init__(self, args):
        self.args = args
        self.description = json.loads(Path(args.design).read_text())
        self.cells = read_liberty(args.liberty)
        self.resets = reset_values(args.liberty)
        self.netlist = read_netlist(args.netlist, self.description["top"])
        self.tracer = Tracer(self.netlist, self.cells)
        self.instances = {instance.name: instance for instance in self.netlist.instances}
        self.registers = {register_name(instance): instance for instance in self.netlist.instances
                          if instance.cell in self.cells and self.cells[instance.cell].sequential}
        self.place = None

    def register(self, name):
        instance = self.registers.get(name)
        if instance is None:
            raise CheckError(f"no register {name} in {self.args.netlist}")
        return instance

    def clock_gate(self, prefix):
        gates = [instance for instance in self.netlist.instances if instance.name.startswith(prefix)
                 and instance.cell in self.cells and self.cells[instance.cell].gate_output]
        if len(gates) != 1:
            raise CheckError(f"{len(gates)} clock gates under {prefix} in {self.args.netlist}, one expected")
        gate = gates[0]
        enable = self.tracer.pin_net(gate, GATE_PIN)
        if enable is None:
            raise CheckError(f"{gate.name} has no net on {GATE_PIN}")
        return gate, enable

    def trace_chains(self):
        reported = read_report(self.args.report)
        if not reported:
            raise CheckError(f"no chain lengths in {self.args.report}")
        traces = {}
        for number in range(CHAINS):
            trace, reason = self.tracer.trace(number)
            if trace is None:
                raise CheckError(f"chain {number}: out_data[{number}] {reason}")
            if reported.get(number) != len(trace["flops"]):
                raise CheckError(f"chain {number}: has {len(trace['flops'])} flip-flops, "
                                 f"the scan report gives {reported.get(number)}")
            traces[number] = trace
        self.cycles = max(chain_cycles(trace["flops"]) for trace in traces.values())
        self.chains = [Chain(number, trace, output_inversions(self.tracer, number, trace["flops"]), self.cycles)
                       for number, trace in traces.items()]
        self.place = {name: (chain, index) for chain in self.chains for index, name in enumerate(chain.names)}

    def locate(self, instance):
        if instance.name not in self.place:
            raise CheckError(f"{instance.name} is on no scan chain")
        chain, index = self.place[instance.name]
        return chain, index, stored_inverted(instance, self.resets, self.tracer)

    def shown(self, instance):
        chain, index, inverted = self.locate(instance)
        cycle = chain.shown_at.get(index)
        if cycle is None:
            raise CheckError(f"{instance.name} never reaches out_data[{chain.number}]")
        return chain, index, inverted, cycle

    # chain inputs of one load with the given stored bits, the others random
    def load(self, bits, seed):
        generator = random.Random(seed)
        wanted = {chain.number: [generator.randint(0, 1) for _ in chain.names] for chain in self.chains}
        for (chain, index), bit in bits.items():
            wanted[chain.number][index] = bit
        inputs = {}
        stored = {}
        for chain in self.chains:
            inputs[chain.number], stored[chain.number] = chain.load(wanted[chain.number], self.cycles)
        steps = [(False, [inputs[chain][cycle] for chain in range(CHAINS)]) for cycle in range(self.cycles)]
        return steps + [(True, [0] * CHAINS)], stored

    def run(self, steps, force, clock):
        files = sram_models(self.description, self.args.sram_models)
        files += [self.args.cell_models, Path(self.args.harness) / "sg13g2_slgcp_1.v", self.args.netlist]
        Path(self.args.build).mkdir(parents=True, exist_ok=True)
        return simulate(self.args, files, steps, force, clock)

    # flip-flops on the other clocks must come back as loaded
    def held(self, label, clock, unload, stored):
        count = 0
        changed = []
        for chain in self.chains:
            if clock in chain.clocks:
                continue
            for index, cycle in chain.shown_at.items():
                count += 1
                level = unload[cycle][chain.number]
                if level != str(stored[chain.number][index] ^ chain.to_output[index]):
                    changed.append(f"{chain.names[index]} {level}")
        print(f"scan capture: {label}: {count - len(changed)} of {count} flip-flops on the held clocks "
              f"unloaded as loaded")
        for entry in changed[:5]:
            print(f"scan capture: {label}: {entry} on a held clock, not as loaded")
        return changed


def read_level(level, chain, index, inverted):
    if level in "01":
        return str(int(level) ^ chain.to_output[index] ^ inverted)
    return level


def check_select(design):
    args = design.args
    tracer = design.tracer
    observed = design.register(OBSERVED)
    gate, enable = design.clock_gate(SELECT_GATE)

    # the enable's cone must read exactly the registers of its terms
    sources, inputs = fan_in(tracer, enable)
    wanted = {name for names in ENABLE_REGISTERS.values() for name in names}
    found = {register_name(design.instances[name]) for name in sources}
    print(f"scan capture: enable net {enable} on {GATE_PIN} of {gate.name} ({gate.cell}), "
          f"computed from {len(sources)} registers")
    if inputs:
        raise CheckError(f"the enable is computed from the inputs {', '.join(sorted(inputs))}")
    if found != wanted:
        extra = ", ".join(sorted(found - wanted)) or "none"
        missing = ", ".join(sorted(wanted - found)) or "none"
        raise CheckError(f"the enable's registers differ from its definition: extra {extra}, missing {missing}")

    design.trace_chains()
    cycles = design.cycles
    observed_chain, observed_index, observed_inverted, shown = design.shown(observed)
    print(f"scan capture: {observed.name} is flip-flop {observed_index + 1} of {len(observed_chain.names)} "
          f"on chain {observed_chain.number}, shown on out_data[{observed_chain.number}] after {shown} shift cycles")
    terms = {term: [design.locate(design.registers[name]) for name in names]
             for term, names in ENABLE_REGISTERS.items()}

    # each state's load and capture, then a last unload
    steps = []
    loaded = []
    for number, (state, levels) in enumerate(STATES):
        bits = {(chain, index): (levels[term] >> bit & 1) ^ inverted
                for term, places in terms.items() for bit, (chain, index, inverted) in enumerate(places)}
        load_steps, stored = design.load(bits, args.seed * 1000 + number)
        values = {term: sum((stored[chain.number][index] ^ inverted) << bit
                            for bit, (chain, index, inverted) in enumerate(places))
                  for term, places in terms.items()}
        if values != levels:
            raise CheckError(f"state {state}: the chains cannot hold {levels}, they load {values}")
        loaded.append((state, values, stored))
        steps += load_steps
    steps += [(False, [0] * CHAINS)] * cycles
    captures = [step for step, (capture, _) in enumerate(steps) if capture]

    force = ""
    if args.force_enable is not None:
        force = f"\n  initial force dut.{hierarchical(enable, design.netlist)} = 1'b{args.force_enable};\n"
        print(f"scan capture: enable net {enable} forced to {args.force_enable} in the harness")

    rows = design.run(steps, force, "bunch_clk")
    print(f"scan capture: {len(steps)} cycles simulated, {len(STATES)} loads of {cycles} cycles, "
          f"each followed by one capture on bunch_clk")

    failures = 0
    for (state, values, stored), capture in zip(loaded, captures):
        unload = [rows[step] for step in range(capture + 1, capture + 1 + cycles)]
        changed = design.held(f"state {state}", "bunch_clk", unload, stored)
        expected = select_enable(values)
        level = read_level(unload[shown][observed_chain.number], observed_chain, observed_index, observed_inverted)
        given = ", ".join(f"{term} {value}" for term, value in values.items())
        problems = []
        if level not in "01":
            problems.append(f"{OBSERVED} is unknown ({level}), expected {expected}")
        elif int(level) != expected:
            problems.append(f"{OBSERVED} {level}, expected {expected}")
        if changed:
            problems.append(f"{len(changed)} flip-flops on the held clocks changed in capture")
        if problems:
            failures += 1
            print(f"FAIL state {state}: {'. '.join(problems)} (loaded {given})")
        else:
            print(f"PASS state {state}: {OBSERVED} {level}, expected {expected} (loaded {given})")

    if failures:
        print(f"FAIL scan capture: {failures} of {len(STATES)} states")
        return 1
    print(f"PASS scan capture: {OBSERVED} took the enable in {len(STATES)} states")
    return 0


def check_ring(design):
    args = design.args
    tracer = design.tracer
    expected = chip_info_bits(args.metal_rev)
    print(f"scan capture: ring chain, METAL_REV {args.metal_rev} expected in CHIP_INFO[23:21]")
    shift = [design.register(f"{RING}shift[{bit}]") for bit in range(SHIFT_BITS)]
    terms = {term: [design.register(name) for name in names] for term, names in RING_REGISTERS.items()}
    gate, enable = design.clock_gate(SHIFT_GATE)

    # the shift gate must open on the capture register alone
    levels = {}
    for capture in (1, 0):
        stored = {instance.name: ((dict(RING_LEVELS, capture=capture)[term] >> bit & 1)
                                  ^ stored_inverted(instance, design.resets, tracer))
                  for term, instances in terms.items() for bit, instance in enumerate(instances)}
        levels[capture] = capture_level(tracer, enable, stored, {})
    inputs = ", ".join(f"{name} {level}" for name, level in CAPTURE_INPUTS.items())
    print(f"scan capture: enable net {enable} on {GATE_PIN} of {gate.name} ({gate.cell}) is "
          f"{level_text(levels[1])} with capture 1 and {level_text(levels[0])} with capture 0 "
          f"(read_address {CHIP_INFO}, {inputs})")
    if levels != {1: 1, 0: 0}:
        raise CheckError(f"the shift gate's enable does not follow capture: {level_text(levels[1])} with capture 1, "
                         f"{level_text(levels[0])} with capture 0")

    # capture and read_address as planned, the checked bits of shift the
    # complement of their expected values, so that each must change
    design.trace_chains()
    cycles = design.cycles
    places = {term: [design.locate(instance) for instance in instances] for term, instances in terms.items()}
    bits = {(chain, index): (RING_LEVELS[term] >> bit & 1) ^ inverted
            for term, found in places.items() for bit, (chain, index, inverted) in enumerate(found)}
    shown = [design.shown(instance) for instance in shift]
    for bit, (value, _) in expected.items():
        chain, index, inverted, _ = shown[bit]
        bits[(chain, index)] = (1 - value) ^ inverted
    steps, stored = design.load(bits, args.seed * 1000 + len(STATES))
    values = {term: sum((stored[chain.number][index] ^ inverted) << bit for bit, (chain, index, inverted)
                        in enumerate(found)) for term, found in places.items()}
    if values != RING_LEVELS:
        raise CheckError(f"the chains cannot hold {RING_LEVELS}, they load {values}")
    checked = sorted(expected, reverse=True)
    loaded = "".join(str(stored[shown[bit][0].number][shown[bit][1]] ^ shown[bit][2]) for bit in checked)
    wanted = "".join(str(expected[bit][0]) for bit in checked)
    complement = "".join(str(1 - int(value)) for value in wanted)
    if loaded != complement:
        raise CheckError(f"the chains cannot load shift[24:21] with {complement}, they load {loaded}")
    chain = shown[checked[0]][0]
    print(f"scan capture: shift[{SHIFT_BITS - 1}:0] on chain {chain.number}, shift[24:21] loaded {loaded}, "
          f"capture 1, read_address {CHIP_INFO} (CHIP_INFO)")
    if args.unknown_address:
        for chain, index, _ in places["read_address"]:
            steps[chain.holds[index]][1][chain.number] = "x"
        print("scan capture: read_address loaded unknown")
    capture = len(steps) - 1
    steps += [(False, [0] * CHAINS)] * cycles

    force = ""
    if args.force_enable is not None:
        force = f"\n  initial force dut.{hierarchical(enable, design.netlist)} = 1'b{args.force_enable};\n"
        print(f"scan capture: enable net {enable} forced to {args.force_enable} in the harness")

    rows = design.run(steps, force, "ring_clk")
    print(f"scan capture: {len(steps)} cycles simulated, one load of {cycles} cycles followed by one capture "
          f"on ring_clk")

    unload = [rows[step] for step in range(capture + 1, capture + 1 + cycles)]
    changed = design.held("ring", "ring_clk", unload, stored)
    read = [read_level(unload[cycle][chain.number], chain, index, inverted)
            for chain, index, inverted, cycle in shown]
    text = "".join(reversed(read))
    if all(level in "01" for level in text):
        text = f"0x{int(text, 2):08x}"
    print(f"scan capture: shift[{SHIFT_BITS - 1}:0] captured {text}")

    failures = 0
    for bit in checked:
        value, field = expected[bit]
        level = read[bit]
        name = f"{RING}shift[{bit}]"
        if level not in "01":
            failures += 1
            print(f"FAIL bit {bit}: {name} is unknown ({level}), expected {value} ({field})")
        elif int(level) != value:
            failures += 1
            print(f"FAIL bit {bit}: {name} {level}, expected {value} ({field})")
        else:
            print(f"PASS bit {bit}: {name} {level}, expected {value} ({field})")
    if changed:
        print(f"FAIL ring: {len(changed)} flip-flops on the held clocks changed in capture")

    captured = "".join(read[bit] for bit in checked)
    if failures or changed:
        print(f"FAIL scan capture: ring chain, {failures} of {len(checked)} CHIP_INFO bits wrong for METAL_REV "
              f"{args.metal_rev} (read {captured}, expected {wanted})"
              + (f", {len(changed)} held flip-flops changed" if changed else ""))
        return 1
    print(f"PASS scan capture: the ring chain took CHIP_INFO[24:21] {captured}, METAL_REV {args.metal_rev}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--harness", default="scripts/harness")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--report", required=True, help="scan chain report of the layout flow")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=("select", "ring"), default="select",
                        help="the select gate's enable, or CHIP_INFO into the ring shift register")
    parser.add_argument("--metal-rev", type=int, choices=range(8), help="METAL_REV expected in CHIP_INFO[23:21]")
    parser.add_argument("--force-enable", type=int, choices=(0, 1),
                        help="hold the enable net at this level in the harness, a stuck-at fault")
    parser.add_argument("--unknown-address", action="store_true",
                        help="load read_address of the ring controller with x in the ring case")
    args = parser.parse_args()
    if args.case == "ring" and args.metal_rev is None:
        parser.error("the ring case needs --metal-rev")

    print(f"scan capture: netlist {args.netlist}")
    design = Design(args)
    return check_ring(design) if args.case == "ring" else check_select(design)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan capture: {error}")
        sys.exit(1)
