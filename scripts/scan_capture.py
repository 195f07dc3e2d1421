#!/usr/bin/env python3
"""Scan capture of the output select gate's enable on a gravina_pda netlist."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import CHAINS, CheckError, Tracer, chain_cycles, read_liberty, read_netlist, read_report, \
    sram_models, variables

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
        bunch_clk = 1'b1;
        #(FALL - RISE);
        bunch_clk = 1'b0;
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


def simulate(args, files, steps, force):
    build = Path(args.build).resolve()
    memory = build / "steps.mem"
    memory.write_text("".join(f"{int(capture)}{''.join(str(bit) for bit in reversed(bits))}\n"
                              for capture, bits in steps))
    harness = build / f"{HARNESS_TOP}.sv"
    harness.write_text(HARNESS.format(steps=len(steps), memory=memory, force=force))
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
    parser.add_argument("--force-enable", type=int, choices=(0, 1),
                        help="hold the enable net at this level in the harness, a stuck-at fault")
    args = parser.parse_args()

    print(f"scan capture: netlist {args.netlist}")
    design = json.loads(Path(args.design).read_text())
    cells = read_liberty(args.liberty)
    resets = reset_values(args.liberty)
    netlist = read_netlist(args.netlist, design["top"])
    tracer = Tracer(netlist, cells)
    instances = {instance.name: instance for instance in netlist.instances}
    registers = {register_name(instance): instance for instance in netlist.instances
                 if instance.cell in cells and cells[instance.cell].sequential}

    observed = registers.get(OBSERVED)
    if observed is None:
        raise CheckError(f"no register {OBSERVED} in {args.netlist}")
    gates = [instance for instance in netlist.instances if instance.name.startswith(SELECT_GATE)
             and instance.cell in cells and cells[instance.cell].gate_output]
    if len(gates) != 1:
        raise CheckError(f"{len(gates)} clock gates under {SELECT_GATE} in {args.netlist}, one expected")
    gate = gates[0]
    enable = tracer.pin_net(gate, GATE_PIN)
    if enable is None:
        raise CheckError(f"{gate.name} has no net on {GATE_PIN}")

    # the enable's cone must read exactly the registers of its terms
    sources, inputs = fan_in(tracer, enable)
    wanted = {name for names in ENABLE_REGISTERS.values() for name in names}
    found = {register_name(instances[name]) for name in sources}
    print(f"scan capture: enable net {enable} on {GATE_PIN} of {gate.name} ({gate.cell}), "
          f"computed from {len(sources)} registers")
    if inputs:
        raise CheckError(f"the enable is computed from the inputs {', '.join(sorted(inputs))}")
    if found != wanted:
        extra = ", ".join(sorted(found - wanted)) or "none"
        missing = ", ".join(sorted(wanted - found)) or "none"
        raise CheckError(f"the enable's registers differ from its definition: extra {extra}, missing {missing}")

    # chains
    reported = read_report(args.report)
    if not reported:
        raise CheckError(f"no chain lengths in {args.report}")
    traces = {}
    for number in range(CHAINS):
        trace, reason = tracer.trace(number)
        if trace is None:
            raise CheckError(f"chain {number}: out_data[{number}] {reason}")
        if reported.get(number) != len(trace["flops"]):
            raise CheckError(f"chain {number}: has {len(trace['flops'])} flip-flops, "
                             f"the scan report gives {reported.get(number)}")
        traces[number] = trace
    cycles = max(chain_cycles(trace["flops"]) for trace in traces.values())
    chains = [Chain(number, trace, output_inversions(tracer, number, trace["flops"]), cycles)
              for number, trace in traces.items()]
    place = {name: (chain, index) for chain in chains for index, name in enumerate(chain.names)}

    def locate(instance):
        if instance.name not in place:
            raise CheckError(f"{instance.name} is on no scan chain")
        chain, index = place[instance.name]
        return chain, index, stored_inverted(instance, resets, tracer)

    observed_chain, observed_index, observed_inverted = locate(observed)
    shown = observed_chain.shown_at.get(observed_index)
    if shown is None:
        raise CheckError(f"{observed.name} never reaches out_data[{observed_chain.number}]")
    print(f"scan capture: {observed.name} is flip-flop {observed_index + 1} of {len(observed_chain.names)} "
          f"on chain {observed_chain.number}, shown on out_data[{observed_chain.number}] after {shown} shift cycles")
    terms = {term: [locate(registers[name]) for name in names] for term, names in ENABLE_REGISTERS.items()}

    # each state's load and capture, then a last unload
    steps = []
    loaded = []
    for number, (state, levels) in enumerate(STATES):
        generator = random.Random(args.seed * 1000 + number)
        wanted_bits = {chain.number: [generator.randint(0, 1) for _ in chain.names] for chain in chains}
        for term, places in terms.items():
            for bit, (chain, index, inverted) in enumerate(places):
                wanted_bits[chain.number][index] = (levels[term] >> bit & 1) ^ inverted
        inputs_by_chain = {}
        stored = {}
        for chain in chains:
            inputs_by_chain[chain.number], stored[chain.number] = chain.load(wanted_bits[chain.number], cycles)
        values = {term: sum((stored[chain.number][index] ^ inverted) << bit
                            for bit, (chain, index, inverted) in enumerate(places))
                  for term, places in terms.items()}
        if values != levels:
            raise CheckError(f"state {state}: the chains cannot hold {levels}, they load {values}")
        loaded.append((state, values, stored))
        for cycle in range(cycles):
            steps.append((False, [inputs_by_chain[chain][cycle] for chain in range(CHAINS)]))
        steps.append((True, [0] * CHAINS))
    steps += [(False, [0] * CHAINS)] * cycles
    captures = [step for step, (capture, _) in enumerate(steps) if capture]

    force = ""
    if args.force_enable is not None:
        force = f"\n  initial force dut.{hierarchical(enable, netlist)} = 1'b{args.force_enable};\n"
        print(f"scan capture: enable net {enable} forced to {args.force_enable} in the harness")

    design_files = sram_models(design, args.sram_models)
    files = design_files + [args.cell_models, Path(args.harness) / "sg13g2_slgcp_1.v", args.netlist]
    Path(args.build).mkdir(parents=True, exist_ok=True)
    rows = simulate(args, files, steps, force)
    print(f"scan capture: {len(steps)} cycles simulated, {len(STATES)} loads of {cycles} cycles, "
          f"each followed by one capture on bunch_clk")

    failures = 0
    for (state, values, stored), capture in zip(loaded, captures):
        unload = [rows[step] for step in range(capture + 1, capture + 1 + cycles)]

        # chains on the held clocks must come back as loaded
        held = 0
        changed = []
        for chain in chains:
            if "bunch_clk" in chain.clocks:
                continue
            for index, cycle in chain.shown_at.items():
                held += 1
                level = unload[cycle][chain.number]
                if level != str(stored[chain.number][index] ^ chain.to_output[index]):
                    changed.append(f"{chain.names[index]} {level}")
        print(f"scan capture: state {state}: {held - len(changed)} of {held} flip-flops on the held clocks "
              f"unloaded as loaded")
        for entry in changed[:5]:
            print(f"scan capture: state {state}: {entry} on a held clock, not as loaded")

        expected = select_enable(values)
        level = unload[shown][observed_chain.number]
        if level in "01":
            level = str(int(level) ^ observed_chain.to_output[observed_index] ^ observed_inverted)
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


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan capture: {error}")
        sys.exit(1)
