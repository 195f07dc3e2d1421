#!/usr/bin/env python3
"""Scan shift simulation of a gravina_pda netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SHIFT_LEVELS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}
CLOCK_PORTS = ("core_clk", "bunch_clk", "ring_clk")
CHAINS = 12
PATTERN_BITS = 64
TRACE_STEPS = 100000
EVALUATION_DEPTH = 40
SIMULATION_SECONDS = 1800
HARNESS_TOP = "scan_shift_tb"


class CheckError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced Liberty function: {text}")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CheckError(f"unreadable Liberty function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def expression():
        node = product()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"unreadable Liberty function: {text}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


# three-valued evaluation, None standing for an unknown level
def evaluate(tree, levels):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return levels.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], levels)
        return None if value is None else 1 - value
    left = evaluate(tree[1], levels)
    right = evaluate(tree[2], levels)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock = None
        self.scan_in = None
        self.scan_outputs = {}
        self.gate_clock = None
        self.gate_output = None


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open(path) as library:
            for line in library:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                    elif kind in ("ff", "latch", "statetable") and cell and "test_cell" not in [k for k, _ in stack]:
                        cell.sequential = True
                    line = line[group.end():]
                attribute = ATTRIBUTE.match(line)
                if attribute and cell and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kinds = [k for k, _ in stack]
                    scope, scope_name = stack[-1]
                    in_test = "test_cell" in kinds
                    if scope == "pin" and not in_test:
                        if key == "direction":
                            cell.directions[scope_name] = value
                        elif key == "function":
                            cell.functions[scope_name] = parse_function(value)
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.gate_clock = scope_name
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = scope_name
                    elif scope == "pin" and in_test and key == "signal_type":
                        if value == "test_scan_in":
                            cell.scan_in = scope_name
                        elif value == "test_scan_out":
                            cell.scan_outputs[scope_name] = False
                        elif value == "test_scan_out_inverted":
                            cell.scan_outputs[scope_name] = True
                    elif scope == "ff" and not in_test and key == "clocked_on":
                        cell.clock = parse_function(value)
                depth = line.count("{") - line.count("}")
                for _ in range(depth):
                    stack.append(("group", ""))
                while depth < 0 and stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    depth += 1
    return cells


# netlist

NETLIST_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, top):
        self.top = top
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = []
        self.aliases = {}


def constant_bits(text):
    size, _, digits = text.partition("'")
    base = digits[0].lower() if digits and digits[0] not in "sS" else digits[1].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def read_netlist(path, top):
    text = COMMENTS.sub(" ", Path(path).read_text())
    tokens = []
    for escaped, name, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))

    netlist = Netlist(top)
    position = 0
    found = False

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise CheckError(f"{path}: '{value}' expected near token {position}, found '{tokens[position][1]}'")
        position += 1

    def range_width():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        msb = int(tokens[position + 1][1])
        lsb = int(tokens[position + 3][1])
        position += 5
        return msb, lsb

    def bits_of(name, index_range=None):
        if index_range is not None:
            msb, lsb = index_range
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        return bits_of(name, width)

    def declare(keyword, net, width):
        if width is not None:
            netlist.widths[net] = width
        if keyword == "input":
            netlist.inputs.update(bits_of(net))
        elif keyword in ("output", "inout"):
            netlist.outputs.update(bits_of(net))

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "num":
            position += 1
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if kind != "id":
            raise CheckError(f"{path}: unreadable connection '{value}'")
        position += 1
        if tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                position += 5
                return bits_of(value, (first, last))
            position += 3
            return [f"{value}[{first}]"]
        return bits_of(value)

    while position < len(tokens):
        if tokens[position][1] != "module":
            position += 1
            continue
        name = tokens[position + 1][1]
        position += 2
        if name != top:
            while tokens[position][1] != "endmodule":
                position += 1
            continue
        found = True
        direction = None
        width = None
        while tokens[position][1] != ";":
            kind, value = tokens[position]
            position += 1
            if value in ("input", "output", "inout"):
                direction = value
                while tokens[position][1] in ("wire", "reg", "logic", "signed"):
                    position += 1
                width = range_width()
            elif kind == "id" and direction:
                declare(direction, value, width)
        position += 1
        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                while tokens[position][1] in ("wire", "reg", "logic", "signed"):
                    position += 1
                width = range_width()
                while True:
                    declare(keyword, tokens[position][1], width)
                    position += 1
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(reversed(left), reversed(right)):
                    netlist.aliases[target] = source
            else:
                cell = keyword
                position += 1
                if tokens[position][1] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position][1] == "(":
                            depth += 1
                        elif tokens[position][1] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                instance = Instance(tokens[position][1], cell)
                position += 1
                expect("(")
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    if tokens[position][1] != ".":
                        raise CheckError(f"{path}: {instance.name} is not connected by pin names")
                    pin = tokens[position + 1][1]
                    position += 2
                    expect("(")
                    instance.pins[pin] = expression() if tokens[position][1] != ")" else []
                    expect(")")
                position += 1
                expect(";")
                netlist.instances.append(instance)
        break
    if not found:
        raise CheckError(f"{path}: no module {top}")
    return netlist


# chain tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.levels = {}
        self.clocks = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) == "output" and len(bits) == 1:
                    self.drivers[bits[0]] = (instance, pin)

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def level(self, net, depth=0):
        if net is None:
            return None
        if net in self.levels:
            return self.levels[net]
        result = None
        if net.startswith("'"):
            result = int(net[1]) if net[1] in "01" else None
        elif net in self.netlist.inputs:
            result = SHIFT_LEVELS.get(net)
        elif net in self.netlist.aliases:
            result = self.level(self.netlist.aliases[net], depth + 1)
        elif net in self.drivers and depth < EVALUATION_DEPTH:
            instance, pin = self.drivers[net]
            cell = self.cells[instance.cell]
            function = cell.functions.get(pin)
            if function is not None and not cell.sequential:
                inputs = {name: self.level(self.pin_net(instance, name), depth + 1) for name in variables(function)}
                result = evaluate(function, inputs)
        if depth == 0 or result is not None:
            self.levels[net] = result
        return result

    # the one input that the output follows in shift, and whether it inverts
    def through(self, instance, pin):
        cell = self.cells[instance.cell]
        function = cell.functions.get(pin)
        if function is None:
            return None
        inputs = {name: self.level(self.pin_net(instance, name)) for name in variables(function)}
        found = []
        for name, value in inputs.items():
            if value is not None:
                continue
            low = evaluate(function, {**inputs, name: 0})
            high = evaluate(function, {**inputs, name: 1})
            if (low, high) in ((0, 1), (1, 0)):
                found.append((name, low == 1))
        return found[0] if len(found) == 1 else None

    # the cell that sets a constant level, through inputs whose change would flip it
    def origin(self, instance, pin):
        for _ in range(EVALUATION_DEPTH):
            cell = self.cells[instance.cell]
            function = cell.functions.get(pin)
            if function is None or cell.sequential:
                return instance
            inputs = {name: self.level(self.pin_net(instance, name)) for name in variables(function)}
            output = evaluate(function, inputs)
            source = None
            for name, value in sorted(inputs.items()):
                if value is not None and evaluate(function, {**inputs, name: 1 - value}) == 1 - output:
                    source = self.pin_net(instance, name)
                    break
            if source is None or source not in self.drivers:
                return instance
            instance, pin = self.drivers[source]
        return instance

    # clock port and inversion of a clock net, through buffers, inverters and clock gates
    def clock_of(self, net):
        path = []
        inverted = False
        result = None
        for _ in range(EVALUATION_DEPTH):
            if net in self.clocks:
                port, upstream = self.clocks[net]
                result = None if port is None else (port, upstream ^ inverted)
                break
            path.append((net, inverted))
            if net in CLOCK_PORTS:
                result = (net, inverted)
                break
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                break
            instance, pin = self.drivers[net]
            cell = self.cells[instance.cell]
            if cell.gate_output == pin and cell.gate_clock:
                net = self.pin_net(instance, cell.gate_clock)
                continue
            if cell.sequential:
                break
            step = self.through(instance, pin)
            if step is None:
                break
            net = self.pin_net(instance, step[0])
            inverted ^= step[1]
        for visited, inversion in path:
            self.clocks[visited] = (None, False) if result is None else (result[0], result[1] ^ inversion)
        return result

    def edge_of(self, instance):
        cell = self.cells[instance.cell]
        names = variables(cell.clock) if cell.clock else set()
        if len(names) != 1:
            return None
        pin = names.pop()
        falling = evaluate(cell.clock, {pin: 0}) == 1
        clock = self.clock_of(self.pin_net(instance, pin))
        if clock is None:
            return None
        return clock[0], "fall" if clock[1] ^ falling else "rise"

    # flip-flops of a chain from its input to its output, or the reason it breaks
    def trace(self, chain):
        source = f"lane{chain // 4}_data[{chain % 4}]"
        net = f"out_data[{chain}]"
        flops = []
        inverted = False
        seen = set()
        for _ in range(TRACE_STEPS):
            if net is None:
                return None, "ends on an unconnected pin"
            if net == source:
                flops.reverse()
                return {"flops": flops, "inverted": inverted}, None
            if net.startswith("'"):
                return None, f"is tied to {net[1]}"
            if net in self.netlist.inputs:
                return None, f"reaches the input {net}, not {source}"
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                return None, f"reaches {net}, which no library cell drives"
            instance, pin = self.drivers[net]
            if instance.name in seen:
                return None, f"loops at {instance.name}"
            seen.add(instance.name)
            cell = self.cells[instance.cell]
            where = f"{instance.name} ({instance.cell})"
            if pin in cell.scan_outputs and cell.scan_in:
                edge = self.edge_of(instance)
                if edge is None:
                    return None, f"reaches {where}, whose clock comes from no clock pin"
                flops.append((instance.name, edge))
                inverted ^= cell.scan_outputs[pin]
                net = self.pin_net(instance, cell.scan_in)
                continue
            if cell.sequential:
                return None, f"reaches {where}, which has no scan input"
            level = self.level(net)
            if level is not None:
                origin = self.origin(instance, pin)
                return None, f"is held at {level} in shift by {origin.name} ({origin.cell})"
            step = self.through(instance, pin)
            if step is None:
                return None, f"has no single path through {where}"
            net = self.pin_net(instance, step[0])
            inverted ^= step[1]
        return None, "is longer than the trace limit"


# a falling-edge flip-flop right after a rising-edge one takes the same bit in
# the same cycle, so the chain shifts in one cycle fewer than its flip-flops
def chain_cycles(flops):
    cycles = len(flops)
    for (_, (_, first)), (_, (_, second)) in zip(flops, flops[1:]):
        if first == "rise" and second == "fall":
            cycles -= 1
    return cycles


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 4 and fields[0].isdigit() and fields[3].isdigit():
                lengths[int(fields[0])] = int(fields[3])
    return lengths


# simulation

def sram_models(design, sram_dir):
    files = []
    for macro in design.get("macros", []):
        model = Path(sram_dir) / f"{macro}.v"
        if not model.exists():
            raise CheckError(f"no model {model}")
        files.append(model)
    files.extend(sorted(Path(sram_dir).glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v")))
    return files


def simulate(args, files, cycles, seed):
    build = Path(args.build).resolve()
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    command = os.environ.get("SIM_COMMAND")
    if not command:
        raise CheckError("SIM_COMMAND is not set")
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOP=HARNESS_TOP, SIM_SEED=str(seed),
                       SIM_PLUSARGS=f"+cycles={cycles}")
    log = build / "shift.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, cwd=build, timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran longer than {SIMULATION_SECONDS} s, see {log}")
    rows = []
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "shift:" and fields[1].isdigit():
            rows.append((fields[2][::-1], fields[3][::-1]))
        elif fields[:2] == ["shift:", "done"]:
            done = True
    if status != 0 or not done or len(rows) != cycles:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"the simulation ended with status {status} after {len(rows)} of {cycles} cycles, "
                         f"see {log}\n{tail}")
    return rows


# delay in cycles after which the output repeats the input to the end of the
# run, the traced length tried first
def shown_after(rows, chain, inverted, length):
    inputs = "".join(row[0][chain] for row in rows)
    outputs = "".join(row[1][chain] for row in rows)
    if inverted:
        inputs = inputs.translate(str.maketrans("01", "10"))
    for delay in [length] + list(range(1, len(rows) - PATTERN_BITS + 2)):
        if len(rows) - delay + 1 < PATTERN_BITS:
            continue
        if outputs[delay - 1:] == inputs[:len(rows) - delay + 1]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--harness", default="scripts/harness")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--report", help="scan chain report of the layout flow, compared with the trace")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"scan shift: netlist {args.netlist}")
    design = json.loads(Path(args.design).read_text())
    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, design["top"])
    tracer = Tracer(netlist, cells)

    scan_flops = [i for i in netlist.instances if i.cell in cells and cells[i.cell].scan_in]
    plain_flops = [i for i in netlist.instances
                   if i.cell in cells and cells[i.cell].sequential and not cells[i.cell].scan_in
                   and not cells[i.cell].gate_output]
    print(f"scan shift: {len(scan_flops)} scan flip-flops, {len(plain_flops)} flip-flops and latches without scan")

    traced = {}
    failures = []
    for chain in range(CHAINS):
        result, reason = tracer.trace(chain)
        if result is None:
            failures.append(f"FAIL chain {chain}: out_data[{chain}] {reason}")
        elif not result["flops"]:
            failures.append(f"FAIL chain {chain}: out_data[{chain}] follows lane{chain // 4}_data[{chain % 4}] "
                            f"with no flip-flop between")
        else:
            traced[chain] = result
    on_chains = sum(len(result["flops"]) for result in traced.values())
    print(f"scan shift: {len(traced)} chains traced, {on_chains} flip-flops on them, "
          f"{len(scan_flops) - on_chains} scan flip-flops off them")

    if not traced:
        for failure in failures:
            print(failure)
        print(f"FAIL scan shift: no scan chain in {args.netlist}")
        return 1

    reported = read_report(args.report) if args.report and Path(args.report).exists() else {}
    if args.report:
        print(f"scan shift: chain lengths compared with {args.report}" if reported
              else f"scan shift: no chain lengths in {args.report}")

    longest = max(chain_cycles(result["flops"]) for result in traced.values())
    cycles = longest + PATTERN_BITS
    files = sram_models(design, args.sram_models)
    files += [args.cell_models, Path(args.harness) / "sg13g2_slgcp_1.v", args.netlist,
              Path(args.harness) / f"{HARNESS_TOP}.sv"]
    Path(args.build).mkdir(parents=True, exist_ok=True)
    rows = simulate(args, files, cycles, args.seed)
    print(f"scan shift: {cycles} shift cycles simulated from an unknown state")

    print(f"{'chain':<6} {'clock':<10} {'edges':<6} {'output':<9} {'flops':>6} {'cycles':>7} {'unknown':>8} "
          f"{'seen':>6}  result")
    for chain in range(CHAINS):
        if chain not in traced:
            print(f"{chain:<6} {'':<10} {'':<6} {'':<9} {'':>6} {'':>7} {'':>8} {'':>6}  FAIL")
            continue
        flops = traced[chain]["flops"]
        clocks = sorted({clock for _, (clock, _) in flops})
        edges = sorted({edge for _, (_, edge) in flops})
        length = chain_cycles(flops)
        seen = shown_after(rows, chain, traced[chain]["inverted"], length)
        problems = []
        if len(clocks) > 1:
            problems.append(f"mixes the clocks {', '.join(clocks)}")
        if chain in reported and reported[chain] != len(flops):
            problems.append(f"has {len(flops)} flip-flops, the scan report gives {reported[chain]}")
        if seen is None:
            problems.append(f"does not show the pattern after {length} cycles, nor after any other delay")
        elif seen != length:
            problems.append(f"shows the pattern after {seen} cycles instead of {length}")
        edge_text = "both" if len(edges) > 1 else edges[0]
        polarity = "inverted" if traced[chain]["inverted"] else "true"
        outputs = "".join(row[1][chain] for row in rows)
        unknown = len(outputs) - len(outputs.lstrip("xz"))
        print(f"{chain:<6} {'+'.join(clocks):<10} {edge_text:<6} {polarity:<9} {len(flops):>6} {length:>7} "
              f"{unknown:>8} {seen if seen is not None else '-':>6}  {'FAIL' if problems else 'PASS'}")
        for problem in problems:
            failures.append(f"FAIL chain {chain}: {problem}")

    for failure in failures:
        print(failure)
    if failures:
        print(f"FAIL scan shift: {len(failures)} faults on {CHAINS} chains")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {on_chains} flip-flops, each shows the pattern after its length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
