#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed DEF to the rules that a
metal-only change needs: whole groups, placed, inputs tied, outputs open, off
the scan chains and the clock tree, and near every standard cell. Pins that a
metal-only change has taken are held to their own nets instead.

    scripts/check_spares.py DEF --taken LIST [--config grade135/config.mk] [--lef FILE ...]
                            [--doc doc/spare_cells.rst --run NAME]

The groups are found by the prefix and cell list of the flow's settings
(SPARE_PREFIX, SPARE_CELLS, SPARE_TIE_FANOUT), with their tie cells. The list
of taken pins gives one pin a line (instance, pin, net, and for an output its
loads as instance and pin pairs); it holds only comments for a layout without
a change. The nearest free spare of each kind to the ring controller's shift
registers is reported for the next change. Each rule prints PASS or FAIL; the
exit status is 1 if any rule fails or an input is missing or unreadable.
--doc writes the table of groups and cells, only when every rule passes."""

import argparse
import hashlib
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, default_lefs  # noqa: E402
from utilization import SPACER_CLASSES, Def, Lef, ParseError, keepout_box, overlap, unescape  # noqa: E402

DISTANCE_LIMIT_UM = 150.0
GROUP_SPAN_UM = 50.0
RING_REGISTERS = "u_core/u_ring_ctrl/shift[*]"


def settings(config, names):
    """Plain values of make variables in a flow configuration, continuation lines joined."""
    try:
        text = Path(config).read_text()
    except OSError as error:
        raise ParseError(f"{config}: cannot read ({error.strerror})")
    values = {}
    for line in re.sub(r"\\\n", " ", text).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?]?=)\s*(.*)$", line)
        if not match or match.group(1) not in names:
            continue
        name, operator, value = match.groups()
        if "$" in value:
            raise ParseError(f"{config}: {name} refers to other variables, which this check does not expand")
        if operator != "?=" or name not in values:
            values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise ParseError(f"{config}: no {', '.join(missing)}")
    return values


def cell_kinds(words):
    if len(words) % 2:
        raise ParseError("SPARE_CELLS is not a list of kind and master pairs")
    kinds = dict(zip(words[0::2], words[1::2]))
    if len(kinds) != len(words) // 2 or any(re.fullmatch(r"tielo\d+|tiehi", kind) for kind in kinds):
        raise ParseError("SPARE_CELLS names a kind twice, or names a tie kind")
    return kinds


def taken_pins(path):
    """Taken spare pins as {(instance, pin): (net, loads)}, loads a set of
    (instance, pin) or None for an input. DEF escapes in names are optional."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ParseError(f"{path}: cannot read ({error.strerror})")
    taken = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = [unescape(word) for word in line.split("#", 1)[0].split()]
        if not words:
            continue
        if len(words) < 3 or len(words) % 2 == 0:
            raise ParseError(f"{path}:{number}: not instance, pin, net and load pairs")
        key = (words[0], words[1])
        if key in taken:
            raise ParseError(f"{path}:{number}: {words[0]} {words[1]} listed twice")
        loads = set(zip(words[3::2], words[4::2])) if len(words) > 3 else None
        if loads is not None and len(loads) != (len(words) - 3) // 2:
            raise ParseError(f"{path}:{number}: a load listed twice")
        taken[key] = (words[2], loads)
    return taken


class Spares:
    """The spare groups of a design and the nets around them. A group holds a
    tie-low cell for each fanout's worth of its inputs, and one tie-high cell."""

    def __init__(self, design, prefix, kinds, fanout, taken):
        self.design = design
        self.fanout = fanout
        self.taken = taken
        self.taken_cells = {instance for instance, _ in taken}
        inputs = sum(len([pin for pin, data in design.lef.masters[master]["pins"].items()
                          if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")])
                     for master in kinds.values())
        self.ties = [f"tielo{tie}" for tie in range(-(-inputs // fanout))] + ["tiehi"]
        self.kinds = list(kinds) + self.ties
        self.masters = kinds
        pattern = re.compile(rf"^{re.escape(prefix)}_(r\d+_c\d+[a-z]?)_(\w+)$")
        self.groups, self.strays = {}, []
        for name in design.components:
            match = pattern.match(name)
            if match and match.group(2) in self.kinds:
                self.groups.setdefault(f"{prefix}_{match.group(1)}", {})[match.group(2)] = name
            elif name.startswith(f"{prefix}_"):
                self.strays.append(name)
        self.spares = {name for members in self.groups.values() for name in members.values()}
        self.pins_of, self.net_of = {}, {}
        for net, data in design.nets.items():
            self.pins_of[net] = data["connections"]
            for connection in data["connections"]:
                self.net_of[connection] = net

    def master(self, component):
        return self.design.lef.masters[self.design.components[component]["master"]]

    def pins(self, component, direction):
        return sorted(pin for pin, data in self.master(component)["pins"].items()
                      if data["direction"] == direction and data["use"] not in ("POWER", "GROUND"))

    def is_tie(self, component):
        return component != "PIN" and not self.pins(component, "INPUT") and len(self.pins(component, "OUTPUT")) == 1

    def is_scan_flop(self, component):
        pins = self.master(component)["pins"]
        return "SCD" in pins and "SCE" in pins

    def drivers(self, net):
        return [(component, pin) for component, pin in self.pins_of.get(net, [])
                if component != "PIN" and pin in self.pins(component, "OUTPUT")]

    def sources(self, net):
        """Cell outputs and chip inputs on a net."""
        ports = [("PIN", pin) for component, pin in self.pins_of.get(net, [])
                 if component == "PIN" and (self.design.pins.get(pin) or {}).get("direction") == "INPUT"]
        return self.drivers(net) + ports

    def logic(self):
        """Every spare but the tie cells, by group."""
        for group, members in sorted(self.groups.items()):
            for kind, name in members.items():
                if kind not in self.ties:
                    yield group, kind, name


def faults_of(faults):
    return f"{len(faults)} fault{'s' if len(faults) > 1 else ''}: {'; '.join(faults[:6])}"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def untaken(spares):
    return " not taken" if spares.taken else ""


def check_taken(report, spares, source):
    if not spares.taken:
        report.rule("taken pins", True, f"none listed in {source}")
        return
    faults, logic = [], {name for _, _, name in spares.logic()}
    for (name, pin), (net, loads) in sorted(spares.taken.items()):
        if name not in logic:
            faults.append(f"{name} is no spare logic cell")
            continue
        inputs, outputs = spares.pins(name, "INPUT"), spares.pins(name, "OUTPUT")
        if pin not in inputs + outputs:
            faults.append(f"{name} has no signal pin {pin}")
            continue
        if pin in inputs and loads is not None:
            faults.append(f"{name} {pin} is an input, listed with loads")
            continue
        if pin in outputs and not loads:
            faults.append(f"{name} {pin} is an output, listed without loads")
            continue
        if net not in spares.pins_of:
            faults.append(f"{name} {pin} listed on {net}, which the layout lacks")
            continue
        actual = spares.net_of.get((name, pin))
        if actual is None:
            faults.append(f"{name} {pin} open, listed on {net}")
            continue
        if actual != net:
            faults.append(f"{name} {pin} on {actual}, listed on {net}")
            continue
        if pin in inputs:
            sources = spares.sources(net)
            if not sources:
                faults.append(f"{name} {pin} on {net}, driven by nothing")
            elif any(component in spares.spares and spares.is_tie(component) for component, _ in sources):
                faults.append(f"{name} {pin} on {net}, a spare tie net")
            continue
        actual_loads = {connection for connection in spares.pins_of[net] if connection != (name, pin)}
        extra = sorted(actual_loads - loads)
        absent = sorted(loads - actual_loads)
        if extra:
            faults.append(f"{name} {pin} also drives {', '.join(' '.join(load) for load in extra[:3])}")
        if absent:
            faults.append(f"{name} {pin} does not drive {', '.join(' '.join(load) for load in absent[:3])}")
    inputs = sum(1 for _, (_, loads) in spares.taken.items() if loads is None)
    summary = (f"{count(len(spares.taken), 'pin')} of {count(len(spares.taken_cells), 'spare')} in {source} "
               f"({count(inputs, 'input')}, {count(len(spares.taken) - inputs, 'output')}), ")
    report.rule("taken pins", not faults, summary + (faults_of(faults) if faults else
                "each on its listed net, the inputs driven and the outputs driving exactly their listed loads"))


def check_groups(report, spares):
    if not spares.groups:
        report.rule("spare groups", False, "no group found")
        return
    broken = []
    for group, members in sorted(spares.groups.items()):
        missing = [kind for kind in spares.kinds if kind not in members]
        if missing:
            broken.append(f"{group} lacks {', '.join(missing)}")
        for kind, name in members.items():
            actual = spares.design.components[name]["master"]
            if kind in spares.ties:
                if not spares.is_tie(name):
                    broken.append(f"{name} is {actual}, no tie cell")
            elif actual != spares.masters[kind]:
                broken.append(f"{name} is {actual}, not {spares.masters[kind]}")
    broken += [f"{name} is of no group" for name in sorted(spares.strays)]
    whole = sum(1 for members in spares.groups.values() if all(kind in members for kind in spares.kinds))
    report.rule("spare groups", not broken, f"{whole} of {len(spares.groups)} groups whole, each of "
                f"{len(spares.kinds)} cells ({', '.join(spares.kinds)})" + (f"; {'; '.join(broken[:6])}" if broken else ""))


def check_placed(report, spares, core):
    design = spares.design
    keepout = keepout_box(core)
    macros = [design.outline(name) for name, component in design.components.items()
              if design.lef.masters[component["master"]]["class"].startswith("BLOCK") and component["status"] != "UNPLACED"]
    faults, widest = [], (0.0, "")
    for group, members in sorted(spares.groups.items()):
        boxes = []
        for name in members.values():
            if design.components[name]["status"] == "UNPLACED":
                faults.append(f"{name} not placed")
                continue
            box = design.outline(name)
            boxes.append(box)
            if min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) < -0.001:
                faults.append(f"{name} outside the core")
            if overlap(box, keepout) > 0:
                faults.append(f"{name} in the keep-out")
            if any(overlap(box, macro) > 0 for macro in macros):
                faults.append(f"{name} on a macro")
        if boxes:
            width = max(b[2] for b in boxes) - min(b[0] for b in boxes)
            height = max(b[3] for b in boxes) - min(b[1] for b in boxes)
            if max(width, height) > widest[0]:
                widest = (max(width, height), group)
            if max(width, height) > GROUP_SPAN_UM:
                faults.append(f"{group} spreads over {width:.1f} x {height:.1f} um")
    if faults:
        report.rule("placed", False, f"{len(spares.spares)} spares, {faults_of(faults)}")
    else:
        report.rule("placed", True, f"{len(spares.spares)} spares placed in the core, clear of the keep-out and the "
                    f"macros, each group within {GROUP_SPAN_UM:.0f} um (largest {widest[0]:.1f} um, {widest[1]})")


def check_inputs(report, spares):
    count, faults, loads = 0, [], {}
    for group, kind, name in spares.logic():
        own = {spares.groups[group].get(tie) for tie in spares.ties}
        for pin in spares.pins(name, "INPUT"):
            if (name, pin) in spares.taken:
                continue
            count += 1
            net = spares.net_of.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} open")
                continue
            drivers = spares.drivers(net)
            if len(drivers) != 1 or not spares.is_tie(drivers[0][0]):
                faults.append(f"{name} {pin} on {net}, driven by {', '.join(d[0] for d in drivers) or 'nothing'}")
            elif drivers[0][0] not in own:
                faults.append(f"{name} {pin} tied by {drivers[0][0]} of another group")
            else:
                loads[drivers[0][0]] = loads.get(drivers[0][0], 0) + 1
    faults += [f"{tie} drives {number} inputs" for tie, number in sorted(loads.items()) if number > spares.fanout]
    report.rule("tied inputs", not faults, f"{count} inputs{untaken(spares)}, " + (faults_of(faults) if faults else
                f"each on a net driven by its group's tie cell, at most {spares.fanout} on a tie cell"))


def check_outputs(report, spares):
    count, faults = 0, []
    for group, members in sorted(spares.groups.items()):
        for kind, name in members.items():
            for pin in spares.pins(name, "OUTPUT"):
                net = spares.net_of.get((name, pin))
                loads = [(c, p) for c, p in spares.pins_of.get(net, []) if (c, p) != (name, pin)]
                if kind in spares.ties:
                    strangers = [c for c, _ in loads if c not in members.values()]
                    if strangers:
                        faults.append(f"{name} {pin} also drives {', '.join(sorted(set(strangers))[:3])}")
                    continue
                if (name, pin) in spares.taken:
                    continue
                count += 1
                if loads:
                    faults.append(f"{name} {pin} drives {net} ({len(loads)} loads)")
    report.rule("open outputs", not faults, f"{count} outputs{untaken(spares)}, " + (faults_of(faults) if faults else
                "all open, and the tie cells drive their own group alone"))


def check_scan(report, spares):
    flops, faults = 0, []
    for group, kind, name in spares.logic():
        if not spares.is_scan_flop(name):
            continue
        flops += 1
        for pin in ("SCD", "SCE"):
            if (name, pin) in spares.taken:
                continue
            drivers = spares.drivers(spares.net_of.get((name, pin)))
            if not drivers or not spares.is_tie(drivers[0][0]):
                faults.append(f"{name} {pin} from {', '.join(d[0] for d in drivers) or 'nothing'}")
        for pin in spares.pins(name, "OUTPUT"):
            net = spares.net_of.get((name, pin))
            chained = [c for c, p in spares.pins_of.get(net, []) if c != "PIN" and c != name and p == "SCD"]
            if chained:
                faults.append(f"{name} {pin} feeds the scan input of {chained[0]}")
    if not flops:
        faults.append("no spare scan flip-flop")
    report.rule("scan chains", not faults, f"{flops} spare scan flip-flops, "
                + (faults_of(faults) if faults else "none on a chain"))


def check_clocks(report, spares):
    flops, faults = 0, []
    for group, kind, name in spares.logic():
        if "CLK" not in spares.master(name)["pins"]:
            continue
        if (name, "CLK") in spares.taken:
            continue
        flops += 1
        net = spares.net_of.get((name, "CLK"))
        drivers = spares.drivers(net)
        if not drivers or not spares.is_tie(drivers[0][0]):
            faults.append(f"{name} CLK on {net}, driven by {', '.join(d[0] for d in drivers) or 'nothing'}")
    report.rule("clock pins", not faults, f"{flops} spare clock pins, "
                + (faults_of(faults) if faults else "all held by tie cells, so none is a sink of a clock tree"))


def check_distance(report, spares):
    design = spares.design
    groups = []
    for group, members in sorted(spares.groups.items()):
        boxes = [design.outline(name) for name in members.values() if design.components[name]["status"] != "UNPLACED"]
        if boxes:
            groups.append((group, min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes)))
    if not groups:
        report.rule("distance", False, "no placed group")
        return
    worst, cells = (-1.0, "", "", 0.0, 0.0), 0
    for name, component in design.components.items():
        kind = design.lef.masters[component["master"]]["class"]
        if name in spares.spares or component["status"] == "UNPLACED" or not kind.startswith("CORE") \
                or kind in SPACER_CLASSES:
            continue
        cells += 1
        x0, y0, x1, y1 = design.outline(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest, where = math.inf, ""
        for group, left, bottom, right, top in groups:
            dx = max(left - x, 0.0, x - right)
            dy = max(bottom - y, 0.0, y - top)
            distance = dx * dx + dy * dy
            if distance < nearest:
                nearest, where = distance, group
        if nearest > worst[0] ** 2:
            worst = (math.sqrt(nearest), name, where, x, y)
    if not cells:
        report.rule("distance", False, "no placed standard cell")
        return
    passed = worst[0] <= DISTANCE_LIMIT_UM
    report.rule("distance", passed, f"{cells} standard cells, the farthest {worst[0]:.1f} um from a group's outline "
                f"({worst[1]} at ({worst[3]:.1f}, {worst[4]:.1f}), nearest {worst[2]}); limit {DISTANCE_LIMIT_UM:.0f} um")


def check_nearest(report, spares, pattern):
    """The nearest free spare of each kind to the centre of the registers whose
    names begin with the pattern (synthesis appends its own suffix), measured
    along x plus y between centres, as routes run."""
    design = spares.design
    match = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
    registers = [name for name, component in design.components.items()
                 if match.match(name) and component["status"] != "UNPLACED"
                 and "CLK" in design.lef.masters[component["master"]]["pins"]]
    if not registers:
        report.rule("nearest spares", False, f"no placed register {pattern}")
        return
    centres = [centre(design.outline(name)) for name in registers]
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)

    shared = {}
    for kind, master in spares.masters.items():
        shared.setdefault(master, []).append(kind)
    label = {kind: re.sub(r"\d+$", "", kind) if len(shared[master]) > 1 else kind
             for master, kinds in shared.items() for kind in kinds}
    nearest = {}
    for group, kind, name in spares.logic():
        if name in spares.taken_cells:
            continue
        cell_x, cell_y = centre(design.outline(name))
        distance = abs(cell_x - x) + abs(cell_y - y)
        best = nearest.get(label[kind])
        if best is None or (distance, name) < best[:2]:
            nearest[label[kind]] = (distance, name, cell_x, cell_y)
    kinds = list(dict.fromkeys(label[kind] for kind in spares.masters))
    missing = [kind for kind in kinds if kind not in nearest]
    report.rule("nearest spares", not missing, f"to the mean centre ({x:.1f}, {y:.1f}) of the {len(registers)} "
                f"registers {pattern}, along x plus y" + (f"; no free {', '.join(missing)}" if missing else ""))
    for kind in kinds:
        if kind in nearest:
            distance, name, cell_x, cell_y = nearest[kind]
            print(f"  {kind:<6} {name:<24} at ({cell_x:.1f}, {cell_y:.1f}), {distance:.1f} um")


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def write_doc(path, spares, def_file, run, taken_file):
    design = spares.design
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()[:12]
    source = os.path.relpath(def_file) if not os.path.relpath(def_file).startswith("..") else def_file
    groups = sorted(spares.groups.items(), key=lambda item: group_order(item[0]))
    taken = f" with the taken pins of {taken_file}" if spares.taken else ""
    except_taken = ", apart from the taken pins at the end" if spares.taken else ""
    lines = [f".. generated by scripts/check_spares.py --doc {path} --run {run} from {source}{taken} "
             f"(sha256 {digest}); do not edit", "",
             "Spare cells", "===========", "",
             f"The layout of run {run} holds {len(groups)} groups of spare cells for metal-only changes "
             "(Engineering changes, section Metal-only changes). Every group holds the cells below. The inputs "
             f"are tied to the group's tie-low cells and the outputs are open{except_taken}. "
             "Places are in microns.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Cell", "     - Master"]
    for kind in spares.kinds:
        master = spares.masters.get(kind) or design.components[groups[0][1][kind]]["master"]
        lines += [f"   * - ``{kind}``", f"     - ``{master}``"]

    rule = f"{'=' * 22} {'=' * 9} {'=' * 9} {'=' * 9} {'=' * 9}"
    lines += ["", "Groups", "------", "", "The outline of each group is the box around its cells.", "",
              rule, f"{'Group':<22} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}", rule]
    for group, members in groups:
        boxes = [design.outline(name) for name in members.values()]
        lines.append(f"{group:<22} {min(b[0] for b in boxes):>9.2f} {min(b[1] for b in boxes):>9.2f} "
                     f"{max(b[2] for b in boxes):>9.2f} {max(b[3] for b in boxes):>9.2f}")
    lines.append(rule)

    rule = f"{'=' * 28} {'=' * 16} {'=' * 9} {'=' * 9} {'=' * 11}"
    lines += ["", "Cells", "-----", "", "A cell's place is the lower-left corner of its outline.", "",
              rule, f"{'Cell':<28} {'Master':<16} {'x':>9} {'y':>9} Orientation", rule]
    for group, members in groups:
        for kind in spares.kinds:
            component = design.components[members[kind]]
            lines.append(f"{members[kind]:<28} {component['master']:<16} {component['x']:>9.2f} {component['y']:>9.2f} "
                         f"{component['orient']}")
    lines.append(rule)

    if spares.taken:
        lines += ["", "Taken pins", "----------", "",
                  f"The metal-only change takes {count(len(spares.taken), 'pin')} of "
                  f"{count(len(spares.taken_cells), 'spare')}. "
                  "An output drives exactly the loads given.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Cell", "     - Pin", "     - Net", "     - Loads"]
        for (name, pin), (net, loads) in sorted(spares.taken.items()):
            driven = ", ".join(f"``{load} {load_pin}``" for load, load_pin in sorted(loads or ()))
            lines += [f"   * - ``{name}``", f"     - ``{pin}``", f"     - ``{net}``", f"     - {driven}".rstrip()]
    Path(path).write_text("\n".join(lines) + "\n")


def group_order(name):
    line, column, letter = re.search(r"_r(\d+)_c(\d+)([a-z]?)$", name).groups()
    return int(line), int(column), letter


def main(argv):
    parser = argparse.ArgumentParser(description="spare cells of a placed or routed design")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--taken", required=True, metavar="LIST", help="the configuration's taken spare pins")
    parser.add_argument("--near", default=RING_REGISTERS, metavar="PATTERN",
                        help=f"registers whose centre the nearest free spares are measured from ({RING_REGISTERS})")
    parser.add_argument("--config", default="grade135/config.mk")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    parser.add_argument("--doc", help="reStructuredText table of the groups to write")
    parser.add_argument("--run", help="name of the run that made the DEF, for the table's first line")
    options = parser.parse_args(argv)
    if options.doc and not options.run:
        print("FAIL input: --doc needs --run")
        return 1

    report = Report()
    try:
        values = settings(options.config, ["SPARE_PREFIX", "SPARE_CELLS", "SPARE_TIE_FANOUT"])
        kinds = cell_kinds(values["SPARE_CELLS"])
        fanout = int(values["SPARE_TIE_FANOUT"][0]) if values["SPARE_TIE_FANOUT"][0].isdigit() else 0
        if fanout < 1:
            raise ParseError(f"{options.config}: SPARE_TIE_FANOUT is no whole number above 0")
        taken = taken_pins(options.taken)
        lef = Lef(options.lef or default_lefs())
        missing = sorted({master for master in kinds.values() if master not in lef.masters})
        if missing:
            raise ParseError(f"SPARE_CELLS names {', '.join(missing)}, which no LEF gives")
        design = Def(options.def_file, lef, keep_nets=True)
        core = design.core()
    except ParseError as error:
        print(f"FAIL input: {error}")
        return 1

    spares = Spares(design, values["SPARE_PREFIX"][0], kinds, fanout, taken)
    check_taken(report, spares, options.taken)
    check_groups(report, spares)
    check_placed(report, spares, core)
    check_inputs(report, spares)
    check_outputs(report, spares)
    check_scan(report, spares)
    check_clocks(report, spares)
    check_distance(report, spares)
    check_nearest(report, spares, options.near)
    print(f"{'FAIL' if report.failed else 'PASS'} spares: {report.failed} rules failed, {len(spares.groups)} groups, "
          f"{options.def_file}")
    if options.doc:
        if report.failed:
            print(f"NOTE {options.doc}: not written, since a rule failed")
        else:
            write_doc(options.doc, spares, options.def_file, options.run, options.taken)
            print(f"NOTE {options.doc}: written")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
