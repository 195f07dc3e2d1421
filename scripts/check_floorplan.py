#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and
scan targets of the specification (Floorplan, Test and Pads sections).

    scripts/check_floorplan.py DEF [--routed DEF] [--config flow/config.mk] [--spec doc/specification.rst]
                               [--lef FILE ...] [--no-scan]
    scripts/check_floorplan.py --print-lefs

Each rule prints PASS or FAIL; the exit status is 1 if any rule fails or an
input is missing or unreadable. --no-scan leaves the chains out, before they
are stitched, and says so. The signal wiring rule reads the routed DEF where
--routed gives one, and the placed DEF otherwise. --print-lefs gives the
kit's LEFs that are read when no --lef is given."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import KEEPOUT_UM, ORIENTS, Def, Lef, ParseError, keepout_box, overlap, unescape, utilization  # noqa: E402

UTILIZATION_RANGE = (0.50, 0.56)
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
CHAINS = {"core_clk": 9, "bunch_clk": 2, "ring_clk": 1}
CLOCK_PADS = {"u_pad_core_clk": "core_clk", "u_pad_bunch_clk": "bunch_clk", "u_pad_ring_clk": "ring_clk"}
PAD_PIN = "pad"

# orientation of each memory in the plan: R0 is N and MX is FS in DEF
MACROS = {
    **{f"u_queue{lane}_bank{bank}": "N" for lane in range(4) for bank in range(2)},
    "u_merge_bank0": "FS",
    "u_merge_bank1": "N",
    "u_out_buffer": "N",
}
ROTATED = {"E", "W", "FE", "FW"}
MEMORIES = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SYNC_FIRST_STAGE = re.compile(r"(?:^|[./])meta(\[\d+\])?(?:\$\w*|_reg\w*)?$")


def second_stage(first, other):
    """Whether other is a later stage of the same synchronizer bit as the first stage."""
    match = SYNC_FIRST_STAGE.search(first)
    prefix, index = first[:match.start() + 1 if first[match.start()] in "./" else match.start()], match.group(1) or ""
    rest = other[len(prefix):] if other.startswith(prefix) else ""
    return bool(re.fullmatch(rf"(?!meta)\w+{re.escape(index)}(?:\$\w*|_reg\w*)?", rest))


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def default_lefs():
    """The flow platform's technology, cell, pad and bond pad LEFs and the memories' LEFs of the kit."""
    platform, kit = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not platform or not kit:
        raise ParseError("FLOW_HOME or PDK_ROOT is not set, so the kit's LEFs can't be found (or give --lef)")
    lef = Path(platform) / "platforms" / "ihp-sg13g2" / "lef"
    files = [lef / f"{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]
    files += [Path(kit) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / f"{name}.lef" for name in MEMORIES]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ParseError(f"missing LEF {', '.join(missing)}")
    return [str(path) for path in files]


def make_variables(config, names):
    """Values of make variables as the flow's config.mk sets them."""
    if not Path(config).is_file():
        raise ParseError(f"{config}: no such file")
    goal = "print-floorplan-settings"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as helper:
        helper.write(f"{goal}:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names))
    try:
        run = subprocess.run(["make", "-s", "--no-print-directory", "-f", config, "-f", helper.name, goal],
                             capture_output=True, text=True)
    finally:
        os.unlink(helper.name)
    if run.returncode:
        raise ParseError(f"{config}: make cannot read it: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("=")
        if name not in names:
            raise ParseError(f"{config}: unexpected output from make: {line}")
        values[name] = value.strip()
    return values


def pad_order(spec):
    """{edge: [pad names]} from the pad order table of the specification."""
    try:
        lines = Path(spec).read_text().splitlines()
    except OSError as error:
        raise ParseError(f"{spec}: cannot read ({error.strerror})")
    try:
        start = next(number for number, line in enumerate(lines) if line.startswith(".. list-table:: Pad order"))
    except StopIteration:
        raise ParseError(f"{spec}: no 'Pad order' table")
    order, edge = {}, None
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        row = re.match(r"\s+\* - (West|East|South|North) \((\d+)\)$", line)
        cell = re.match(r"\s+- (.+)$", line)
        if row:
            edge, count = row.group(1), int(row.group(2))
            order[edge] = (count, [])
        elif cell and edge and not order[edge][1]:
            for item in cell.group(1).split(","):
                item = item.strip()
                span = re.fullmatch(r"(\w*?)(\d+) to (\d+)", item)
                if span:
                    order[edge][1].extend(f"{span.group(1)}{index}" for index in range(int(span.group(2)), int(span.group(3)) + 1))
                elif re.fullmatch(r"\w+", item):
                    order[edge][1].append(item)
                else:
                    raise ParseError(f"{spec}: unparsed pad '{item}' on the {edge} edge")
        elif line.strip() and not line.strip().startswith((":header-rows:", "* - Edge", "- Pads")):
            raise ParseError(f"{spec}: unparsed line in the pad order table: {line.strip()}")
    if set(order) != {"West", "East", "South", "North"}:
        raise ParseError(f"{spec}: the pad order table lacks an edge")
    for edge, (count, names) in order.items():
        if count != len(names):
            raise ParseError(f"{spec}: the {edge} edge lists {len(names)} pads but states {count}")
    return {edge: [f"u_pad_{name}" for name in names] for edge, (count, names) in order.items()}


def check_core(report, design, config_values):
    """The core: CORE_AREA where the flow's settings give it, else the rows' extent."""
    rows = design.core()
    row = min(r[3] - r[1] for r in design.rows)
    if config_values.get("CORE_AREA"):
        try:
            core = tuple(float(value) for value in config_values["CORE_AREA"].split())
        except ValueError:
            core = ()
        if len(core) != 4:
            raise ParseError(f"CORE_AREA is not four numbers: {config_values['CORE_AREA']}")
        matches = all(abs(one - other) <= row for one, other in zip(rows, core))
        report.rule("core area", matches, f"rows from ({rows[0]:.2f}, {rows[1]:.2f}) to ({rows[2]:.2f}, {rows[3]:.2f}) um, "
                    f"CORE_AREA {config_values['CORE_AREA']}" + ("" if matches else "; the layout is not of these settings, so the rows are taken"))
        if matches:
            tolerance, source = 0.01, "CORE_AREA"
        else:
            core, tolerance, source = rows, row, "the rows, to within one row"
    else:
        core, tolerance, source = rows, row, "the rows, to within one row"
    width, height = core[2] - core[0], core[3] - core[1]
    report.rule("square core", abs(width - height) <= tolerance, f"{width:.2f} x {height:.2f} um from {source}")
    return core


def check_utilization(report, design, core):
    figure, cells, macros, _ = utilization(design, core)
    low, high = UTILIZATION_RANGE
    report.rule("utilization", low <= figure <= high,
                f"{100 * figure:.3f}% (standard cells {cells / 1e6:.4f} mm2, macros {macros / 1e6:.4f} mm2, "
                f"core less the keep-out {((core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_UM ** 2) / 1e6:.4f} mm2), "
                f"target 53% at freeze, {100 * low:.0f} to {100 * high:.0f}% at placement")


def check_keepout(report, design, box):
    # the core's corner is known to within a row: CORE_AREA and the rows' extent differ by less
    row = min(r[3] - r[1] for r in design.rows)
    box = (box[0] + row, box[1] + row, box[2] - row, box[3] - row)
    where = f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um, within a row of its edges"
    inside = sorted(name for name, component in design.components.items()
                    if component["status"] != "UNPLACED" and overlap(design.outline(name), box) > 0)
    report.rule("keep-out cells", not inside, f"{len(inside)} placed cells in the keep-out ({where})"
                + (f": {', '.join(inside[:5])}" if inside else ""))
    shapes = [(layer, owner) for layer, shape, owner in design.watched_shapes if layer in KEEPOUT_LAYERS]
    owners = sorted({f"{owner} on {layer}" for layer, owner in shapes})
    report.rule("keep-out shapes", not shapes, f"{len(shapes)} wires, vias or fill on Metal1 to Metal5 in the keep-out"
                + (f": {', '.join(owners[:5])}" if owners else ""))
    gaps = []
    for layer in SIGNAL_LAYERS:
        covered = covered_area([b for kind, l, soft, b in design.blockages if kind == "LAYER" and l == layer and not soft], box)
        if covered < (box[2] - box[0]) * (box[3] - box[1]) - 0.01:
            gaps.append(f"{layer} {covered:.0f} of {(box[2] - box[0]) * (box[3] - box[1]):.0f} um2")
    report.rule("keep-out blockages", not gaps, f"routing blockages cover the keep-out ({where}) on Metal1 to Metal5"
                if not gaps else f"routing blockages leave gaps: {', '.join(gaps)}")


def covered_area(boxes, box):
    """Area of box covered by the union of boxes."""
    clipped = [(max(b[0], box[0]), max(b[1], box[1]), min(b[2], box[2]), min(b[3], box[3])) for b in boxes]
    clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in clipped} | {b[2] for b in clipped})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        length, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += (right - left) * length
    return area


def check_pads(report, design, order):
    die = design.die
    found = {}
    for name in design.components:
        if name.startswith("u_pad_"):
            if design.components[name]["status"] == "UNPLACED":
                found[name] = None
                continue
            x0, y0, x1, y1 = design.outline(name)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            distances = {"West": cx - die[0], "East": die[2] - cx, "South": cy - die[1], "North": die[3] - cy}
            found[name] = (min(distances, key=distances.get), cx, cy)
    expected = {name for names in order.values() for name in names}
    missing = sorted(expected - found.keys())
    extra = sorted(found.keys() - expected)
    unplaced = sorted(name for name, where in found.items() if where is None)
    report.rule("pads present", not missing and not extra and not unplaced,
                f"{len(found)} pads, {len(expected)} in the specification"
                + (f"; missing {', '.join(missing[:6])}" if missing else "")
                + (f"; not in the specification {', '.join(extra[:6])}" if extra else "")
                + (f"; unplaced {', '.join(unplaced[:6])}" if unplaced else ""))
    for edge, names in order.items():
        placed = [(where[1] if edge in ("South", "North") else where[2], name)
                  for name, where in found.items() if where and where[0] == edge]
        actual = [name for _, name in sorted(placed)]
        if actual == names:
            detail = f"{len(actual)} pads in the specification's order"
        else:
            at = next((index for index, (one, other) in enumerate(zip(actual, names)) if one != other), min(len(actual), len(names)))
            here = actual[at][6:] if at < len(actual) else "nothing"
            wanted = names[at][6:] if at < len(names) else "nothing"
            detail = f"{len(actual)} pads; pad {at + 1} from the {'west' if edge in ('South', 'North') else 'south'} is {here}, the specification has {wanted}"
        report.rule(f"pads {edge.lower()}", actual == names, detail)


def check_macros(report, design, core):
    blocks = {name: component for name, component in design.components.items()
              if design.lef.masters[component["master"]]["class"].startswith("BLOCK")}
    named = {}
    for name in blocks:
        for plan in MACROS:
            if re.search(rf"(?:^|[./]){plan}[./]u_sram$", name):
                named[plan] = name
    missing = sorted(set(MACROS) - named.keys())
    extra = sorted(set(blocks) - set(named.values()))
    report.rule("macros present", not missing and not extra, f"{len(named)} of {len(MACROS)} memories"
                + (f"; missing {', '.join(missing)}" if missing else "") + (f"; unplanned {', '.join(extra)}" if extra else ""))
    for plan, name in sorted(named.items()):
        component = blocks[name]
        wanted = MACROS[plan]
        if component["status"] == "UNPLACED":
            report.rule(f"macro {plan}", False, "not placed")
            continue
        x0, y0, x1, y1 = design.outline(name)
        inside = x0 >= core[0] - 0.001 and y0 >= core[1] - 0.001 and x1 <= core[2] + 0.001 and y1 <= core[3] + 0.001
        orient = component["orient"]
        passed = orient == wanted and inside
        detail = f"{orient} at ({x0:.2f}, {y0:.2f})"
        if orient in ROTATED:
            detail += ", rotated by 90 degrees"
        elif orient != wanted:
            detail += f", the plan has {wanted}"
        if not inside:
            detail += ", outside the core"
        report.rule(f"macro {plan}", passed, detail)


def check_layers(report, config_values):
    low, high = config_values.get("MIN_ROUTING_LAYER", ""), config_values.get("MAX_ROUTING_LAYER", "")
    passed = high == "Metal5" and low in SIGNAL_LAYERS
    report.rule("routing layers", passed, f"MIN_ROUTING_LAYER = {low or '(unset)'}, MAX_ROUTING_LAYER = {high or '(unset)'}; "
                "signals route on Metal1 to Metal5")


class Wiring:
    """Every wire and via of the signal and clock nets of a DEF, read a line at a
    time, so that a routed DEF of over 100 MB stays out of memory. The nets
    between a pad cell's pad pin and its bond pad are left out by name."""

    SECTIONS = {"COMPONENTS", "VIAS", "NETS", "SPECIALNETS"}
    NET_OPTIONS = {"SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK",
                   "FREQUENCY", "VOLTAGE", "FIXEDBUMP", "STYLE"}

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.order = {layer: index for index, layer in enumerate(lef.layers)}
        self.top = self.order["Metal5"]
        self.pad_masters = {name for name, master in lef.masters.items()
                            if master["class"].startswith("PAD") and PAD_PIN in master["pins"]}
        self.bond_masters = {name for name, master in lef.masters.items() if master["class"] == "COVER"}
        self.pads, self.bonds = set(), set()
        self.vias = {}
        self.nets = self.wires = self.via_count = 0
        self.left_out = []
        self.above = []
        self.read()

    def error(self, number, message):
        raise ParseError(f"{self.path}:{number}: {message}")

    def read(self):
        try:
            source = open(self.path, errors="replace")
        except OSError as error:
            raise ParseError(f"{self.path}: cannot read ({error.strerror})")
        section, words, start, ended = None, [], None, False
        with source:
            for number, line in enumerate(source, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if section is None:
                    if tokens[0] in self.SECTIONS:
                        section = tokens[0]
                    elif tokens[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue
                if tokens[0] == "END" and not words:
                    if tokens[1:] != [section]:
                        self.error(number, f"unparsed end of {section}: '{line.strip()}'")
                    section = None
                    continue
                if section == "COMPONENTS":
                    if tokens[0] == "-" and len(tokens) > 2:
                        if tokens[2] in self.pad_masters:
                            self.pads.add(unescape(tokens[1]))
                        elif tokens[2] in self.bond_masters:
                            self.bonds.add(unescape(tokens[1]))
                    continue
                for token in tokens:
                    if not words:
                        start = number
                    if token == ";":
                        self.statement(section, words, start)
                        words = []
                    else:
                        words.append(token)
        if section or words:
            self.error(start or 0, f"{section or 'a statement'} has no end")
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN")

    def statement(self, section, words, number):
        if words[0] != "-" or len(words) < 2:
            self.error(number, f"unparsed statement in {section}: '{' '.join(words[:4])}'")
        if section == "VIAS":
            self.read_via(words, number)
        else:
            self.read_net(words, number, special=section == "SPECIALNETS")

    def read_via(self, words, number):
        layers = set()
        for at, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[at + 1:at + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[at + 1])
        unknown = sorted(layer for layer in layers if layer not in self.order)
        if not layers or unknown:
            self.error(number, f"unparsed via {words[1]}: layers {', '.join(unknown) or 'not given'}")
        self.vias[words[1]] = layers

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return set(self.lef.vias[name])
        return None

    def read_net(self, words, number, special):
        name, at, count = unescape(words[1]), 2, len(words)
        connections = []
        while at < count and words[at] == "(":
            try:
                close = words.index(")", at)
            except ValueError:
                self.error(number, f"unclosed connection in net {name}")
            connections.append((unescape(words[at + 1]), words[at + 2] if close > at + 2 else ""))
            at = close + 1
        use, wiring = "SIGNAL", [0, 0, []]
        while at < count:
            if words[at] != "+" or at + 1 >= count:
                self.error(number, f"unparsed word '{words[at]}' in net {name}")
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or special and key == "SHIELD":
                at = self.read_wiring(words, at + 2 + (key == "SHIELD"), number, special, name, wiring)
            elif key == "USE":
                use, at = words[at + 2], at + 3
            elif key in self.NET_OPTIONS:
                at += 3
            elif key == "PROPERTY":
                at += 2
                while at < count and words[at] != "+":
                    at += 1
            elif special and key in ("RECT", "POLYGON", "VIA"):
                at = self.read_shape(words, at + 1, number, name, wiring)
            else:
                self.error(number, f"unparsed option '+ {key}' in net {name}")
        if use in ("POWER", "GROUND"):
            return
        wires, vias, above = wiring
        if any(component in self.pads and pin == PAD_PIN for component, pin in connections) and all(
                component == "PIN" or component in self.bonds or component in self.pads and pin == PAD_PIN
                for component, pin in connections):
            self.left_out.append((name, wires, vias))
            return
        self.nets += 1
        self.wires += wires
        self.via_count += vias
        self.above += above

    def check_layer(self, layer, number, name, wiring, what):
        if layer not in self.order:
            self.error(number, f"net {name} has a {what} on {layer}, which no LEF gives")
        if self.order[layer] > self.top:
            wiring[2].append((name, layer, what, number))

    def read_wiring(self, words, at, number, special, name, wiring):
        """Wiring after ROUTED, FIXED or COVER; returns the index of the next option or the end."""
        count, layer, points = len(words), None, 0
        while at < count:
            word = words[at]
            if word == "+":
                if special and at + 1 < count and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                    continue
                return at
            if word == "NEW" or layer is None:
                at += word == "NEW"
                if at >= count:
                    break
                layer, points = words[at], 0
                if layer not in self.order:
                    self.error(number, f"unparsed wiring in net {name}: '{layer}' where a layer belongs")
                at += 1
                if special:
                    if at >= count or not words[at].isdigit():
                        self.error(number, f"special wiring on {layer} without a width in net {name}")
                    at += 1
                continue
            if word == "(":
                close = at + 3 if at + 3 < count and words[at + 3] == ")" else at + 4
                if close >= count or words[close] != ")":
                    self.error(number, f"unparsed point in net {name}: '{' '.join(words[at:at + 5])}'")
                points += 1
                if points > 1:
                    wiring[0] += 1
                    self.check_layer(layer, number, name, wiring, "wire")
                at = close + 1
            elif word == "RECT":
                if at + 6 > count or words[at + 1] != "(" or words[at + 6] != ")":
                    self.error(number, f"unparsed patch in net {name}: '{' '.join(words[at:at + 7])}'")
                wiring[0] += 1
                self.check_layer(layer, number, name, wiring, "wire")
                at += 7
            elif word == "VIRTUAL":
                if at + 4 >= count or words[at + 1] != "(" or words[at + 4] != ")":
                    self.error(number, f"unparsed virtual point in net {name}")
                points = 1
                at += 5
            elif word in ("TAPER",):
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "DO" and special:
                at += 7
            elif word in ORIENTS:
                at += 1
            else:
                layers = self.via_layers(word)
                if layers is None:
                    self.error(number, f"unparsed wiring in net {name}: '{word}' is no via of a LEF or of the VIAS section")
                wiring[1] += 1
                self.check_via(word, layers, number, name, wiring)
                # a path that goes on after a via does so on the via's other metal
                metals = [via_layer for via_layer in layers if self.lef.layer_type.get(via_layer) == "ROUTING"]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                points = 1
                at += 1
        return at

    def check_via(self, via, layers, number, name, wiring):
        if not layers or any(via_layer not in self.order for via_layer in layers):
            self.error(number, f"via {via} of net {name} has layers that no LEF gives: {', '.join(sorted(layers))}")
        highest = max(layers, key=lambda via_layer: self.order[via_layer])
        if self.order[highest] > self.top:
            wiring[2].append((name, highest, f"via {via}", number))

    def read_shape(self, words, at, number, name, wiring):
        """A special net's RECT, POLYGON or VIA shape; returns the index of the next option or the end."""
        kind = words[at - 1]
        end = at + 1
        while end < len(words) and words[end] != "+":
            end += 1
        if kind == "VIA":
            layers = self.via_layers(words[at])
            if layers is None:
                self.error(number, f"unparsed via shape in net {name}: '{words[at]}'")
            wiring[1] += 1
            self.check_via(words[at], layers, number, name, wiring)
        else:
            wiring[0] += 1
            self.check_layer(words[at], number, name, wiring, "shape")
        return end


def check_wiring(report, path, lef, kind):
    try:
        wiring = Wiring(path, lef)
    except ParseError as error:
        report.rule("signal wiring", False, f"the {kind} DEF's wiring cannot be read: {error}")
        return
    detail = (f"{wiring.nets} signal and clock nets, {wiring.wires} wires and {wiring.via_count} vias of the {kind} DEF "
              f"{path}; left out: {len(wiring.left_out)} pad-to-bond-pad nets "
              f"({sum(wires for _, wires, _ in wiring.left_out)} wires, {sum(vias for _, _, vias in wiring.left_out)} vias)")
    if not wiring.above:
        report.rule("signal wiring", True, f"{detail}; none above Metal5")
        return
    nets = sorted({name for name, _, _, _ in wiring.above})
    shown = ", ".join(f"{name} ({what} on {layer}, net from line {number})" for name, layer, what, number in wiring.above[:4])
    report.rule("signal wiring", False, f"{detail}; above Metal5: {len(wiring.above)} wires or vias in "
                f"{len(nets)} nets, {shown}")


def chain_clock(index):
    """The clock of chain index, in the order that the constraints time the scan outputs."""
    return "core_clk" if index < 9 else "bunch_clk" if index < 11 else "ring_clk"


def check_scan(report, design):
    lef, components = design.lef, design.components
    net_of, pins_of = {}, {}
    for net, data in design.nets.items():
        pins_of[net] = data["connections"]
        for connection in data["connections"]:
            net_of[connection] = net

    def direction(component, pin):
        if component == "PIN":
            return "PIN"
        return lef.masters[components[component]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def signal_pins(component, way):
        master = lef.masters[components[component]["master"]]
        return [pin for pin, data in master["pins"].items() if data["direction"] == way and data["use"] not in ("POWER", "GROUND")]

    def is_scan_flop(component):
        pins = lef.masters[components[component]["master"]]["pins"]
        return "SCD" in pins and "SCE" in pins

    def passes_through(component):
        inputs, outputs = signal_pins(component, "INPUT"), signal_pins(component, "OUTPUT")
        return len(inputs) == 1 and len(outputs) == 1 and components[component]["master"] in lef.masters

    def next_flops(net, seen):
        found = set()
        for component, pin in pins_of.get(net, []):
            if component == "PIN" or direction(component, pin) != "INPUT" or (component, pin) in seen:
                continue
            seen.add((component, pin))
            if is_scan_flop(component) and pin == "SCD":
                found.add(component)
            elif passes_through(component) and not is_scan_flop(component):
                output = net_of.get((component, signal_pins(component, "OUTPUT")[0]))
                if output:
                    found |= next_flops(output, seen)
        return found

    def reaches(net, target, depth, seen):
        if depth == 0 or net in seen:
            return False
        seen.add(net)
        for component, pin in pins_of.get(net, []):
            if (component, pin) == target:
                return True
            if component != "PIN" and direction(component, pin) == "INPUT" and not is_scan_flop(component):
                for output in signal_pins(component, "OUTPUT"):
                    if net_of.get((component, output)) and reaches(net_of[(component, output)], target, depth - 1, seen):
                        return True
        return False

    clock_memo = {}

    def clock_of(net, depth=0):
        if net in clock_memo:
            return clock_memo[net]
        domain = None
        drivers = [(c, p) for c, p in pins_of.get(net, []) if c != "PIN" and direction(c, p) == "OUTPUT"]
        if depth < 64 and len(drivers) == 1:
            component, pin = drivers[0]
            pins = lef.masters[components[component]["master"]]["pins"]
            if component in CLOCK_PADS:
                domain = CLOCK_PADS[component]
            elif "GCLK" in pins and "CLK" in pins:
                domain = clock_of(net_of.get((component, "CLK")), depth + 1)
            elif passes_through(component) and not is_scan_flop(component) and "D" not in pins:
                domain = clock_of(net_of.get((component, signal_pins(component, "INPUT")[0])), depth + 1)
        clock_memo[net] = domain
        return domain

    scan_flops = [name for name in components if is_scan_flop(name)]
    chains, problems = [], []
    for lane in range(3):
        for bit in range(4):
            index = 4 * lane + bit
            start = net_of.get((f"u_pad_lane{lane}_data{bit}", "p2c"))
            chain, net, seen = [], start, set()
            while net:
                following = next_flops(net, seen)
                if len(following) > 1:
                    problems.append(f"chain {index} forks into {len(following)} scan inputs after {chain[-1] if chain else 'its pad'}")
                    break
                if not following:
                    break
                flop = following.pop()
                if flop in chain:
                    problems.append(f"chain {index} loops at {flop}")
                    break
                chain.append(flop)
                outputs = [net_of.get((flop, pin)) for pin in signal_pins(flop, "OUTPUT")]
                net = next((output for output in outputs if output and next_flops(output, set())), None)
            chains.append((index, chain))

    stitched = sum(1 for _, chain in chains if chain)
    report.rule("scan chains", stitched == 12 and not problems,
                f"{stitched} of 12 chains from lane0_data to lane2_data, {sum(len(c) for _, c in chains)} of {len(scan_flops)} scan registers"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))
    if not stitched:
        return

    counts = {clock: 0 for clock in CHAINS}
    mixed, misplaced, ends, syncs = [], [], [], []
    for index, chain in chains:
        if not chain:
            continue
        domains = {clock_of(net_of.get((flop, "CLK"))) for flop in chain}
        if len(domains) != 1 or None in domains:
            mixed.append(f"chain {index} ({', '.join(sorted(str(d) for d in domains))})")
        else:
            domain = domains.pop()
            counts[domain] += 1
            if domain != chain_clock(index):
                misplaced.append(f"chain {index} on {domain}")
        last = chain[-1]
        out = next((net_of.get((last, pin)) for pin in signal_pins(last, "OUTPUT") if net_of.get((last, pin))), None)
        if not out or not reaches(out, (f"u_pad_out_data{index}", "c2p"), 6, set()):
            ends.append(f"chain {index} does not reach out_data[{index}]")
        for position, flop in enumerate(chain):
            if SYNC_FIRST_STAGE.search(flop):
                if position == len(chain) - 1:
                    syncs.append(f"chain {index} ends on {flop}")
                elif not second_stage(flop, chain[position + 1]):
                    syncs.append(f"{flop} feeds the scan input of {chain[position + 1]}")
    report.rule("chain domains", not mixed and not misplaced and counts == CHAINS,
                ", ".join(f"{counts[clock]} on {clock} (plan {wanted})" for clock, wanted in CHAINS.items())
                + (f"; mixed or unknown clocks in {', '.join(mixed)}" if mixed else "")
                + (f"; the constraints time chains 0 to 8 on core_clk, 9 and 10 on bunch_clk and 11 on ring_clk, "
                   f"but find {', '.join(misplaced)}" if misplaced else ""))
    report.rule("chain outputs", not ends, "every chain ends on its out_data pad" if not ends else "; ".join(ends[:4]))
    report.rule("chain synchronizers", not syncs, "no chain ends on or passes from a synchronizer's first stage"
                if not syncs else "; ".join(syncs[:4]))


def main(argv):
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed design")
    if argv == ["--print-lefs"]:
        try:
            print(" ".join(default_lefs()))
        except ParseError as error:
            print(f"FAIL input: {error}", file=sys.stderr)
            return 1
        return 0
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lef", action="append", help="LEF files in place of the kit's")
    parser.add_argument("--no-scan", action="store_true", help="leave the scan chains out")
    parser.add_argument("--routed", metavar="DEF", help="routed DEF whose wiring the signal wiring rule reads")
    options = parser.parse_args(argv)

    report = Report()
    try:
        lef = Lef(options.lef or default_lefs())
        order = pad_order(options.spec)
        config_values = make_variables(options.config, ["CORE_AREA", "DIE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
        design = Def(options.def_file, lef, watch="keep-out", keep_nets=not options.no_scan)
    except ParseError as error:
        print(f"FAIL input: {error}")
        return 1

    core = check_core(report, design, config_values)
    check_utilization(report, design, core)
    check_keepout(report, design, keepout_box(core))
    check_pads(report, design, order)
    check_macros(report, design, core)
    check_layers(report, config_values)
    if options.routed:
        check_wiring(report, options.routed, lef, "routed")
    else:
        check_wiring(report, options.def_file, lef, "placed")
    if options.no_scan:
        print("NOTE scan chains: not checked (--no-scan)")
    else:
        check_scan(report, design)
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan: {report.failed} rules failed, {options.def_file}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
