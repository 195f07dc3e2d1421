#!/usr/bin/env python3
"""Pad list of a routed gravina_pda layout, held to the pinout of the specification."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, default_lefs, pad_order  # noqa: E402
from utilization import Def, ParseError, Lef, unescape  # noqa: E402

EDGES = ["West", "East", "South", "North"]
SUPPLY_KINDS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
PLACE_TOLERANCE = 0.002

# pinout groups of the specification's pad order
SOUTH_SIGNALS = {"core_clk", "bunch_clk", "ring_clk", "rst_n", "trigger"}
NORTH_SIGNALS = {"ring_in", "ring_sel", "ring_out", "scan_en", "test_mode", "chip_id0", "chip_id1", "chip_id2", "status"}
LANE = re.compile(r"lane[0-3]_data[0-3]")
OUTPUT_BUS = [f"out_data{bit}" for bit in range(6)] + ["out_clk"] + [f"out_data{bit}" for bit in range(6, 12)]


class PadDef(Def):
    """The floorplan checks' DEF reader, keeping signal nets and what each special net joins."""

    def __init__(self, path, lef):
        self.special_connections = {}
        super().__init__(path, lef, keep_nets=True)

    def read_special_net(self, words, number):
        name, at, joined = unescape(words[1]), 2, []
        while at < len(words) and words[at] == "(":
            try:
                close = words.index(")", at)
            except ValueError:
                self.error(number, f"unclosed connection in special net {name}")
            if close - at < 3:
                self.error(number, f"unreadable connection in special net {name}")
            joined.append((unescape(words[at + 1]), unescape(words[at + 2])))
            at = close + 1
        self.special_connections[name] = joined
        super().read_special_net(words, number)


def pad_cells(spec):
    """{pad kind: cell} from the cell table of the specification's Pads section. A kind is
    'input', a port name or a supply kind (vdd, vss, iovdd, iovss)."""
    try:
        lines = Path(spec).read_text().splitlines()
    except OSError as error:
        raise ParseError(f"{spec}: cannot read ({error.strerror})")
    try:
        start = next(number for number, line in enumerate(lines) if line == "Pads" and lines[number + 1].startswith("----"))
        table = next(number for number in range(start, len(lines)) if lines[number].startswith(".. list-table::"))
    except StopIteration:
        raise ParseError(f"{spec}: no cell table in the Pads section")
    rows, row = [], None
    for line in lines[table + 1:]:
        if line and not line.startswith(" "):
            break
        first = re.match(r"\s+\* - (.+)$", line)
        other = re.match(r"\s+- (.+)$", line)
        if first:
            row = [first.group(1).strip()]
            rows.append(row)
        elif other and row:
            row.append(other.group(1).strip())
        elif line.strip() and not line.strip().startswith(":header-rows:"):
            raise ParseError(f"{spec}: unparsed line in the pad cell table: {line.strip()}")
    if not rows or rows[0] != ["Pads", "Cell"]:
        raise ParseError(f"{spec}: the pad cell table has no 'Pads, Cell' header")

    cells = {}
    for row in rows[1:]:
        if len(row) != 2:
            raise ParseError(f"{spec}: pad cell row without two cells: {row}")
        kinds, masters = row[0], [name.strip() for name in row[1].split(",")]
        if kinds == "inputs" and len(masters) == 1:
            cells["input"] = masters[0]
        elif kinds == "core supply" and len(masters) == 2:
            cells["vdd"], cells["vss"] = masters
        elif kinds == "I/O supply" and len(masters) == 2:
            cells["iovdd"], cells["iovss"] = masters
        elif re.fullmatch(r"``\w+(\[\d+:\d+\])?``(, ``\w+(\[\d+:\d+\])?``)*", kinds) and len(masters) == 1:
            for port in re.findall(r"``(\w+)", kinds):
                cells[port] = masters[0]
        else:
            raise ParseError(f"{spec}: unparsed pad cell row '{kinds}'")
    if not {"input", "vdd", "vss", "iovdd", "iovss"} <= cells.keys():
        raise ParseError(f"{spec}: the pad cell table lacks inputs or a supply")
    return cells


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def collect(report, design):
    """One record per pad cell of the layout, with its bond pad, signal and supply."""
    lef = design.lef
    pad_instances = {name: component for name, component in design.components.items()
                 if lef.masters[component["master"]]["class"].startswith("PAD")
                 and lef.masters[component["master"]]["class"] != "PAD SPACER"}
    spacers = [component["master"] for component in design.components.values()
               if lef.masters[component["master"]]["class"] == "PAD SPACER"]
    stray = sorted(name for name in pad_instances if not name.startswith("u_pad_"))
    report.rule("pad names", not stray, f"{len(pad_instances)} pad cells"
                + (f"; not named u_pad_: {', '.join(stray[:6])}" if stray else ", every one named u_pad_"))

    # a pad's net may sit in NETS or in SPECIALNETS, as the router left it
    joined_by = {net: body["connections"] for net, body in design.nets.items()}
    joined_by.update(design.special_connections)
    signal_of = {}
    for net, joined in joined_by.items():
        ports = [pin for component, pin in joined if component == "PIN"]
        for component, pin in joined:
            if component in pad_instances and pin == "pad":
                signal_of[component] = (net, ports)
    supply_of, rail_of_pin = {}, {}
    for net, joined in design.special_connections.items():
        for component, pin in joined:
            if component == "*":
                rail_of_pin[pin] = net
            elif component.startswith("IO_BOND_"):
                supply_of[component] = net

    pads, faults = [], []
    die = design.die
    for name, component in pad_instances.items():
        if component["status"] == "UNPLACED":
            faults.append(f"{name} unplaced")
            continue
        cx, cy = center(design.outline(name))
        distances = {"West": cx - die[0], "East": die[2] - cx, "South": cy - die[1], "North": die[3] - cy}
        edge = min(distances, key=distances.get)
        kind = lef.masters[component["master"]]["class"].split()[-1]
        bond = f"IO_BOND_{name}"
        if bond not in design.components or design.components[bond]["status"] == "UNPLACED":
            faults.append(f"{name} has no placed bond pad")
            continue
        bx, by = center(design.outline(bond))
        pad = {"name": name, "edge": edge, "along": cy if edge in ("West", "East") else cx, "x": bx, "y": by,
               "cell": component["master"], "class": kind}
        if kind == "POWER":
            supply = name[len("u_pad_"):].split("_")[0]
            net = supply_of.get(bond)
            if supply not in SUPPLY_KINDS:
                faults.append(f"{name} is a supply cell without a supply name")
                continue
            if net != SUPPLY_KINDS[supply]:
                faults.append(f"bond pad of {name} is on {net or 'no supply net'}, not {SUPPLY_KINDS[supply]}")
                continue
            rails = {pin for pin, rail in rail_of_pin.items() if rail == net}
            pad.update(kind=supply, signal=net, direction="power" if supply in ("vdd", "iovdd") else "ground",
                       supply="core" if rails & {"vdd", "vss"} else "I/O" if rails & {"iovdd", "iovss"} else "")
            if not pad["supply"]:
                faults.append(f"{net} of {name} feeds no pad ring rail")
                continue
        else:
            net, ports = signal_of.get(name, (None, []))
            if len(ports) != 1:
                faults.append(f"{name} reaches {len(ports)} ports through its pad pin")
                continue
            port = ports[0]
            if name != "u_pad_" + re.sub(r"\[(\d+)\]$", r"\1", port):
                faults.append(f"{name} carries {port}")
                continue
            pin = design.pins.get(port, {})
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin.get("direction"))
            if direction is None or direction != {"INPUT": "in", "OUTPUT": "out"}.get(kind):
                faults.append(f"{port} is {pin.get('direction')} on a PAD {kind} cell")
                continue
            placed = pin.get("placed")
            if not placed or abs(placed[0] - bx) > PLACE_TOLERANCE or abs(placed[1] - by) > PLACE_TOLERANCE:
                faults.append(f"port {port} at {placed} is not on the bond pad centre ({bx:.3f}, {by:.3f})")
                continue
            if bond not in [component for component, _ in joined_by[net]]:
                faults.append(f"bond pad {bond} is not on {net}")
                continue
            rails = [rail_of_pin.get(pin) for pin in ("iovdd", "iovss")]
            if None in rails:
                faults.append(f"{name} has no I/O supply on its iovdd and iovss pins")
                continue
            pad.update(kind=port.split("[")[0], signal=port, direction=direction, supply=", ".join(rails))
        pads.append(pad)
    report.rule("bond pads and nets", not faults, f"{len(pads)} pads with their bond pad, signal and supply"
                + (f"; {'; '.join(faults[:6])}" if faults else ""))

    for edge in EDGES:
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
        for index, pad in enumerate(on_edge, 1):
            pad["order"] = index
    corners = sum(1 for master in spacers if "Corner" in master)
    return pads, corners, len(spacers) - corners


def check_order(report, pads, order):
    found = {pad["name"] for pad in pads}
    expected = {name for names in order.values() for name in names}
    missing, extra = sorted(expected - found), sorted(found - expected)
    report.rule("pads present", not missing and not extra, f"{len(found)} pads, {len(expected)} in the specification"
                + (f"; missing {', '.join(missing[:6])}" if missing else "")
                + (f"; not in the specification {', '.join(extra[:6])}" if extra else ""))
    for edge in EDGES:
        actual = [pad["name"] for pad in sorted(pads, key=lambda pad: pad.get("order", 0)) if pad["edge"] == edge]
        names = order[edge]
        if actual == names:
            detail = f"{len(actual)} pads in the specification's order"
        else:
            at = next((index for index, (one, other) in enumerate(zip(actual, names)) if one != other), min(len(actual), len(names)))
            here = actual[at][6:] if at < len(actual) else "nothing"
            wanted = names[at][6:] if at < len(names) else "nothing"
            start = "west" if edge in ("South", "North") else "south"
            detail = f"{len(actual)} pads; pad {at + 1} from the {start} is {here}, the specification has {wanted}"
        report.rule(f"order {edge}", actual == names, detail)


def check_groups(report, pads):
    by_edge = {edge: [pad["name"][6:] for pad in sorted(pads, key=lambda pad: pad.get("order", 0)) if pad["edge"] == edge]
               for edge in EDGES}
    edge_of = {name: edge for edge, names in by_edge.items() for name in names}
    signals = [pad["name"][6:] for pad in pads if pad["class"] != "POWER"]

    lanes = sorted(name for name in signals if LANE.fullmatch(name))
    astray = [name for name in lanes if edge_of[name] != "West"]
    report.rule("lanes", len(lanes) == 16 and not astray, f"{len(lanes)} lane pads"
                + (f", off the west edge: {', '.join(astray)}" if astray else ", all on the west edge"))

    east = by_edge["East"]
    start = east.index(OUTPUT_BUS[0]) if OUTPUT_BUS[0] in east else -1
    block = east[start:start + len(OUTPUT_BUS)] if start >= 0 else []
    report.rule("output bus", block == OUTPUT_BUS,
                "out_data0 to 5, out_clk, out_data6 to 11 contiguous on the east edge" if block == OUTPUT_BUS
                else f"the east edge holds {', '.join(block) or 'no out_data0'} where the bus should be")

    for edge, group in (("South", SOUTH_SIGNALS), ("North", NORTH_SIGNALS)):
        astray = sorted(name for name in group if edge_of.get(name) != edge)
        foreign = sorted(name for name in signals if edge_of[name] == edge and name not in group)
        report.rule(f"signals {edge}", not astray and not foreign, f"{len(group)} pads of the group"
                    + (f"; elsewhere: {', '.join(astray)}" if astray else "")
                    + (f"; not of the group: {', '.join(foreign)}" if foreign else ""))

    unpaired = [edge for edge, names in by_edge.items()
                if not any(name.startswith("vdd_") for name in names) or not any(name.startswith("vss_") for name in names)]
    report.rule("core supply", not unpaired, "a VDD and a VSS pad on every edge" if not unpaired
                else f"no VDD and VSS pair on {', '.join(unpaired)}")


def check_cells(report, pads, cells):
    wrong = []
    for pad in pads:
        wanted = cells.get(pad["kind"]) or (cells["input"] if pad["direction"] == "in" else None)
        if pad["cell"] != wanted:
            wrong.append(f"{pad['name']} is {pad['cell']}, not {wanted}")
    report.rule("cells", not wrong, f"{len(pads)} pads in the specification's cells" if not wrong else "; ".join(wrong[:6]))


def write_list(path, pads, corners, fillers, design, bond_size, run):
    die = design.die
    counts = {kind: sum(1 for pad in pads if pad["kind"] == kind) for kind in SUPPLY_KINDS}
    signal_count = len(pads) - sum(counts.values())
    width, depth = design.lef.masters[pads[0]["cell"]]["size"]
    ordered = sorted(pads, key=lambda pad: (EDGES.index(pad["edge"]), pad["order"]))
    lines = [
        f".. generated by scripts/pad_list.py from the routed layout of run {run}; edit the script, not this file",
        "",
        "Pad list",
        "========",
        "",
        f"The die of gravina-pda is {die[2] - die[0]:,.2f} um square and carries {len(pads)} pads: {signal_count} signal pads, "
        f"{counts['vdd']} core VDD, {counts['vss']} core VSS, {counts['iovdd']} IOVDD and {counts['iovss']} IOVSS. "
        f"Each pad cell is {width:g} um wide and {depth:g} um deep, with a bond pad of {bond_size[0]:g} x {bond_size[1]:g} um "
        f"outside it. The ring also holds {corners} corner cells and {fillers} filler cell{'s' if fillers != 1 else ''}, "
        "which are not pads.",
        "",
        "Positions are the centres of the bond pads in um from the die's south-west corner. The order counts along each "
        "edge, west and east from south to north, south and north from west to east. A signal pad's supply is the I/O "
        "supply of its driver or receiver, and a supply pad's is the rail that it feeds.",
        "",
        f"The table is generated by scripts/pad_list.py (``make pad-list``) from the routed layout of run {run}, and the "
        "script fails unless the layout matches the pad order and cells of the Specification (Pads).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 22 8 6 10 10 22 16 8 12",
        "",
    ]
    header = ["Pad", "Edge", "Order", "x (um)", "y (um)", "Cell", "Signal", "Direction", "Supply"]
    rows = [header] + [[f"``{pad['name']}``", pad["edge"], str(pad["order"]), f"{pad['x']:.2f}", f"{pad['y']:.2f}",
                        pad["cell"], f"``{pad['signal']}``", pad["direction"], pad["supply"]] for pad in ordered]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(description="pad list of a routed layout, checked against the specification")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    parser.add_argument("--run", default="", help="name of the layout run, for the generated list")
    parser.add_argument("--output", help="reStructuredText pad list to write when every rule passes")
    options = parser.parse_args(argv)

    report = Report()
    try:
        if options.output and not options.run:
            raise ParseError("no run named (--run), so the list cannot say whose layout it shows")
        lef = Lef(options.lef or default_lefs())
        order = pad_order(options.spec)
        cells = pad_cells(options.spec)
        design = PadDef(options.def_file, lef)
        bond_size = lef.masters["bondpad_70x70"]["size"] if "bondpad_70x70" in lef.masters else None
        if bond_size is None:
            raise ParseError("no LEF gives the bond pad bondpad_70x70")
    except ParseError as error:
        print(f"FAIL input: {error}")
        return 1

    pads, corners, fillers = collect(report, design)
    check_order(report, pads, order)
    check_groups(report, pads)
    check_cells(report, pads, cells)
    if report.failed or not pads:
        print(f"FAIL pad list: {report.failed} rules failed, {options.def_file}")
        return 1
    if options.output:
        write_list(options.output, pads, corners, fillers, design, bond_size, options.run)
        print(f"PASS pad list: {len(pads)} pads of run {options.run} written to {options.output}")
    else:
        print(f"PASS pad list: {len(pads)} pads, {options.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
