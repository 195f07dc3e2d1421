#!/usr/bin/env python3
"""Utilization of a placed design: standard-cell and macro area over the core
area less the monitor keep-out, from a DEF and the LEFs of its cells.

    scripts/utilization.py DEF LEF [LEF ...]

The core is the bounding box of the DEF's rows. The DEF and LEF readers here
are shared with check_floorplan.py, and fail on any statement they do not
understand."""

import re
import sys
from pathlib import Path

KEEPOUT_UM = 250.0
SPACER_CLASSES = {"CORE SPACER", "CORE DECAP", "PAD SPACER"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#[^\n]*|\n|;|[^\s;]+')


class ParseError(Exception):
    pass


def tokens_of(path):
    """(line number, token) of a LEF or DEF file, comments left out."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise ParseError(f"{path}: cannot read ({error.strerror})")
    number = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "\n":
            number += 1
        elif token.startswith("#"):
            continue
        else:
            yield number, token
            number += token.count("\n")


HEADERS = {"LAYER", "MACRO", "VIA", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE",
           "VIARULE", "ARRAY", "PIN", "PORT", "OBS", "BEGINEXT"}


def lines_of(path):
    """(line number, [tokens]) for each line that holds tokens."""
    current, words = None, []
    for number, token in tokens_of(path):
        if number != current and words:
            yield current, words
            words = []
        current = number
        words.append(token)
    if words:
        yield current, words


def statements(path):
    """Statements as (line number, [tokens]): each is ended by ';', or is an END
    line or a block header (LEF's LAYER, MACRO, PIN and the like) alone on its line."""
    words, start = [], None
    for number, line in lines_of(path):
        if not words:
            line[0] = line[0].upper()
        if not words and (line[0] == "END" or line[0] in HEADERS and ";" not in line):
            yield number, line
            continue
        for token in line:
            if not words:
                start = number
            if token == ";":
                yield start, words
                words = []
            else:
                words.append(token)
    if words:
        raise ParseError(f"{path}:{start}: statement without ';' at the end of the file")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Lef:
    """Layers, vias and cell masters of a set of LEF files."""

    def __init__(self, paths):
        self.layers = []
        self.layer_type = {}
        self.layer_width = {}
        self.vias = {}
        self.masters = {}
        self.sites = {}
        self.dbu = None
        for path in paths:
            self.read(path)

    def read(self, path):
        blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS",
                  "PROPERTYDEFINITIONS", "SPACING", "ARRAY"}
        plain = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                 "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK",
                 "PROPERTY"}
        stream = statements(path)
        for number, words in stream:
            head = words[0]
            if head == "END" and words[1:] == ["LIBRARY"]:
                return
            if head == "BEGINEXT":
                for number, words in stream:
                    if words[0] == "ENDEXT" or words == ["END", "EXT"]:
                        break
                continue
            if head in plain:
                continue
            if head not in blocks:
                raise ParseError(f"{path}:{number}: unparsed LEF statement '{' '.join(words[:4])}'")
            name = words[1] if len(words) > 1 else head
            body = []
            for inner_number, inner in stream:
                if inner[0] == "END" and inner[1:] == [name]:
                    break
                body.append((inner_number, inner))
            else:
                raise ParseError(f"{path}:{number}: {head} {name} has no END")
            if head == "LAYER":
                self.read_layer(name, body)
            elif head == "VIA":
                self.vias[name] = via_layers(body, path)
            elif head == "MACRO":
                self.read_macro(path, name, body)
            elif head == "SITE":
                for _, inner in body:
                    if inner[0] == "SIZE" and len(inner) >= 4:
                        self.sites[name] = (float(inner[1]), float(inner[3]))
            elif head == "UNITS":
                for _, inner in body:
                    if inner[0] == "DATABASE" and len(inner) >= 3:
                        self.dbu = int(float(inner[2]))
        return

    def read_layer(self, name, body):
        if name not in self.layer_type:
            self.layers.append(name)
        for _, words in body:
            if words[0] == "TYPE" and len(words) > 1:
                self.layer_type[name] = words[1]
            elif words[0] == "WIDTH" and len(words) > 1 and name not in self.layer_width:
                self.layer_width[name] = float(words[1])

    def read_macro(self, path, name, body):
        master = {"class": "", "size": None, "pins": {}}
        pin, in_port = None, False
        for number, words in body:
            head = words[0]
            if head == "END":
                if in_port and words[1:] == []:
                    in_port = False
                elif pin and words[1:] == [pin]:
                    pin = None
                elif words[1:] in (["PORT"], ["OBS"], []):
                    in_port = False
                continue
            if head == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif head in ("PORT", "OBS"):
                in_port = True
                if len(words) > 1:
                    in_port = False
            elif pin and head == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and head == "USE":
                master["pins"][pin]["use"] = words[1]
            elif not pin and head == "CLASS":
                master["class"] = " ".join(words[1:])
            elif not pin and head == "SIZE":
                try:
                    master["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: MACRO {name} has an unreadable SIZE")
        if master["size"] is None:
            raise ParseError(f"{path}: MACRO {name} has no SIZE")
        self.masters[name] = master

    def routing_layers(self):
        return [name for name in self.layers if self.layer_type.get(name) == "ROUTING"]


def via_layers(body, where):
    """{layer: [(x1, y1, x2, y2) in microns]} of a via definition given by rectangles or a via rule."""
    shapes, layer, rule = {}, None, {}
    for number, words in body:
        head = words[0]
        if head == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif head in ("RECT", "POLYGON") and layer:
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(?:[eE]-?\d+)?", word)]
            xs, ys = values[0::2], values[1::2]
            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        elif head in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            rule[head] = words[1:]
    if rule:
        shapes = rule_shapes(rule, 1.0)
    return shapes


def rule_shapes(rule, scale):
    """Per-layer extent of a via made by a via rule's parameters."""
    bottom, cut, top = rule["LAYERS"][:3]
    cut_x, cut_y = (float(value) / scale for value in rule["CUTSIZE"][:2])
    space_x, space_y = (float(value) / scale for value in rule.get("CUTSPACING", ["0", "0"])[:2])
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    enclosure = [float(value) / scale for value in rule.get("ENCLOSURE", ["0", "0", "0", "0"])[:4]]
    origin = [float(value) / scale for value in rule.get("ORIGIN", ["0", "0"])[:2]]
    offset = [float(value) / scale for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    box = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
    return {
        cut: [box],
        bottom: [(box[0] - enclosure[0] + offset[0], box[1] - enclosure[1] + offset[1],
                  box[2] + enclosure[0] + offset[0], box[3] + enclosure[1] + offset[1])],
        top: [(box[0] - enclosure[2] + offset[2], box[1] - enclosure[3] + offset[3],
               box[2] + enclosure[2] + offset[2], box[3] + enclosure[3] + offset[3])],
    }


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Def:
    """The parts of a DEF that the floorplan checks read. Wiring is only kept
    where it overlaps the box given as watch (in microns), or the keep-out
    corner of the rows read before the wiring if watch is "keep-out"."""

    SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES",
               "SLOTS", "TECHNOLOGY", "PINPROPERTIES", "EXTENSION", "GCELLGRID_SECTION"}
    PLAIN = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID",
             "TRACKS", "COMPONENTMASKSHIFT", "PROPERTY", "NAMESCASESENSITIVE"}

    def __init__(self, path, lef, watch=None, keep_nets=False):
        self.path = path
        self.lef = lef
        self.watch = watch
        self.keep_nets = keep_nets
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.nets = {}
        self.watched_shapes = []
        self.read()

    def error(self, number, message):
        raise ParseError(f"{self.path}:{number}: {message}")

    def read(self):
        stream = statements(self.path)
        ended = False
        for number, words in stream:
            head = words[0]
            if head == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if head in self.PLAIN:
                continue
            if head == "UNITS":
                self.dbu = float(words[3])
            elif head == "DIEAREA":
                points = self.points(words[1:], number)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                self.read_row(words, number)
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "NETS", "SPECIALNETS", "FILLS"):
                self.read_section(head, stream, number)
            elif head in self.SKIPPED or head in ("REGIONS", "GROUPS"):
                for inner_number, inner in stream:
                    if inner == ["END", head]:
                        break
            else:
                self.error(number, f"unparsed DEF statement '{' '.join(words[:4])}'")
        if not ended:
            raise ParseError(f"{self.path}: no END DESIGN")
        if self.dbu is None or self.die is None:
            raise ParseError(f"{self.path}: no UNITS or DIEAREA")

    def um(self, value):
        return float(value) / self.dbu

    def points(self, words, number):
        """Points of '( x y ) ( x y ) ...' in microns."""
        values = [word for word in words if word not in ("(", ")")]
        try:
            numbers = [self.um(value) for value in values]
        except ValueError:
            self.error(number, f"unreadable coordinates '{' '.join(words)}'")
        return list(zip(numbers[0::2], numbers[1::2]))

    def read_row(self, words, number):
        # ROW name site x y orient [DO n BY m [STEP dx dy]]
        try:
            site, x, y = words[2], self.um(words[3]), self.um(words[4])
            count_x = count_y = 1
            step_x = step_y = 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = self.um(words[at + 1]), self.um(words[at + 2])
        except (IndexError, ValueError):
            self.error(number, "unreadable ROW")
        width, height = self.lef_site(site)
        self.rows.append((x, y, x + max(step_x * (count_x - 1), 0) + width, y + max(step_y * (count_y - 1), 0) + height))

    def lef_site(self, site):
        if site not in self.lef.sites:
            raise ParseError(f"{self.path}: site {site} of a ROW is in no LEF")
        return self.lef.sites[site]

    def read_section(self, section, stream, number):
        if self.watch == "keep-out" and section in ("NETS", "SPECIALNETS", "FILLS"):
            self.watch = keepout_box(self.core())
        reader = {"COMPONENTS": self.read_component, "PINS": self.read_pin, "BLOCKAGES": self.read_blockage,
                  "VIAS": self.read_via, "NETS": self.read_net, "SPECIALNETS": self.read_special_net,
                  "FILLS": self.read_fill}[section]
        for inner_number, words in stream:
            if words == ["END", section]:
                return
            if words[0] != "-":
                self.error(inner_number, f"unparsed statement in {section}: '{' '.join(words[:4])}'")
            reader(words, inner_number)
        self.error(number, f"{section} has no END")

    def read_component(self, words, number):
        name, master = unescape(words[1]), words[2]
        if master not in self.lef.masters:
            self.error(number, f"component {name} has master {master}, which no LEF gives")
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
        at = 3
        while at < len(words):
            if words[at] != "+":
                self.error(number, f"unparsed component option '{words[at]}'")
            key = words[at + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTS:
                    self.error(number, f"unreadable placement of {name}")
                component.update(status=key, x=self.um(words[at + 3]), y=self.um(words[at + 4]), orient=words[at + 6])
                at += 7
            elif key == "UNPLACED":
                at += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                at += 3
            elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
            else:
                self.error(number, f"unparsed component option '+ {key}'")
        self.components[name] = component

    def read_pin(self, words, number):
        name = unescape(words[1])
        pin = {"net": None, "direction": None, "layers": [], "placed": None}
        at = 2
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "NET":
                pin["net"] = unescape(words[at + 2])
            elif key == "DIRECTION":
                pin["direction"] = words[at + 2]
            elif key == "LAYER":
                pin["layers"].append(words[at + 2])
            elif key in ("PLACED", "FIXED", "COVER"):
                pin["placed"] = (self.um(words[at + 3]), self.um(words[at + 4]))
            at += 2
        self.pins[name] = pin

    def read_blockage(self, words, number):
        kind, layer, at = words[1], None, 2
        if kind == "LAYER":
            layer, at = words[2], 3
        elif kind != "PLACEMENT":
            self.error(number, f"unparsed blockage '{' '.join(words[:3])}'")
        soft = False
        while at < len(words):
            word = words[at]
            if word == "+":
                key = words[at + 1]
                if key in ("SOFT", "PARTIAL"):
                    soft = True
                at += 2 if key in ("SOFT", "PUSHDOWN", "EXCEPTPGNET", "SLOTS", "FILLS") else 3
            elif word == "RECT":
                points = self.points(words[at + 1:at + 9], number)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.blockages.append((kind, layer, soft, (min(xs), min(ys), max(xs), max(ys))))
                at += 9
            elif word == "POLYGON":
                end = at + 1
                while end < len(words) and words[end] in ("(", ")") or (end < len(words) and re.fullmatch(r"-?\d+", words[end])):
                    end += 1
                points = self.points(words[at + 1:end], number)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.blockages.append((kind, layer, soft, (min(xs), min(ys), max(xs), max(ys))))
                at = end
            else:
                self.error(number, f"unparsed blockage word '{word}'")

    def read_via(self, words, number):
        name, shapes, rule, at = words[1], {}, {}, 2
        while at < len(words):
            if words[at] != "+":
                self.error(number, f"unparsed via word '{words[at]}'")
            key = words[at + 1]
            end = at + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[at + 2:end]
            if key == "RECT":
                layer = values[0]
                box = self.points(values[1:], number)
                shapes.setdefault(layer, []).append((box[0][0], box[0][1], box[1][0], box[1][1]))
            elif key == "POLYGON":
                layer = values[0]
                box = self.points(values[1:], number)
                xs, ys = [p[0] for p in box], [p[1] for p in box]
                shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
            else:
                rule[key] = values
            at = end
        if rule:
            shapes = rule_shapes(rule, self.dbu)
        self.vias[name] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        return None

    def read_net(self, words, number):
        name = unescape(words[1])
        connections, at = [], 2
        while at < len(words) and words[at] == "(":
            try:
                close = words.index(")", at)
            except ValueError:
                self.error(number, f"unclosed connection in net {name}")
            inner = words[at + 1:close]
            if len(inner) < 2:
                self.error(number, f"unreadable connection in net {name}")
            connections.append((unescape(inner[0]), unescape(inner[1])))
            at = close + 1
        use = "SIGNAL"
        while at < len(words):
            if words[at] != "+":
                self.error(number, f"unparsed word '{words[at]}' in net {name}")
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = self.read_wiring(words, at + 2, number, special=False, net=name)
                continue
            if key == "USE":
                use = words[at + 2]
            at += 2
            while at < len(words) and words[at] != "+":
                at += 1
        if self.keep_nets:
            self.nets[name] = {"connections": connections, "use": use}

    def read_special_net(self, words, number):
        name, at = unescape(words[1]), 2
        while at < len(words) and words[at] == "(":
            at = words.index(")", at) + 1
        while at < len(words):
            if words[at] != "+":
                self.error(number, f"unparsed word '{words[at]}' in special net {name}")
            key = words[at + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at = self.read_wiring(words, at + 2 + (key == "SHIELD"), number, special=True, net=name)
                continue
            if key in ("RECT", "POLYGON"):
                layer = words[at + 2]
                end = at + 3
                while end < len(words) and words[end] != "+" and words[end] != "NEW":
                    end += 1
                points = self.points(words[at + 3:end], number)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                self.watch_shape(layer, (min(xs), min(ys), max(xs), max(ys)), name)
                at = end
                continue
            at += 2
            while at < len(words) and words[at] != "+":
                at += 1

    def read_fill(self, words, number):
        kind, at = words[1], 2
        layer = words[2] if kind == "LAYER" else None
        while at < len(words):
            if words[at] in ("RECT", "POLYGON"):
                end = at + 1
                while end < len(words) and words[end] not in ("RECT", "POLYGON", "+"):
                    end += 1
                points = self.points(words[at + 1:end], number)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
                if layer:
                    self.watch_shape(layer, box, "fill")
                at = end
            else:
                at += 1

    def read_wiring(self, words, at, number, special, net):
        """Wiring after ROUTED; returns the index of the next '+' option or the end."""
        layer, width, last, count = None, 0.0, None, len(words)
        expect_layer = True
        while at < count:
            word = words[at]
            if word == "+":
                if special and at + 1 < count and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                    continue
                return at
            if word == "NEW":
                expect_layer, last = True, None
                at += 1
                continue
            if expect_layer:
                layer = word
                at += 1
                width = self.lef.layer_width.get(layer, 0.0)
                if special and at < count and re.fullmatch(r"\d+", words[at]):
                    width = self.um(words[at])
                    at += 1
                expect_layer = False
                continue
            if word in ("TAPER", "VIRTUAL"):
                at += 1 if word == "TAPER" else 0
                if word == "VIRTUAL":
                    close = words.index(")", at)
                    at = close + 1
                    last = None
                continue
            if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                at += 2
                continue
            if word == "(":
                close = words.index(")", at)
                inner = words[at + 1:close]
                x = last[0] if inner[0] == "*" and last else self.um(inner[0])
                y = last[1] if inner[1] == "*" and last else self.um(inner[1])
                extension = self.um(inner[2]) if len(inner) > 2 and inner[2] != "*" else (width / 2 if not special else 0.0)
                if last is not None and (x, y) != last:
                    half = width / 2
                    box = (min(x, last[0]) - half - (extension if y == last[1] else 0),
                           min(y, last[1]) - half - (extension if x == last[0] else 0),
                           max(x, last[0]) + half + (extension if y == last[1] else 0),
                           max(y, last[1]) + half + (extension if x == last[0] else 0))
                    self.watch_shape(layer, box, net)
                last = (x, y)
                at = close + 1
                continue
            if word == "RECT":
                close = words.index(")", at + 1)
                inner = words[at + 2:close]
                if last is None:
                    self.error(number, f"RECT without a point in net {net}")
                dx1, dy1, dx2, dy2 = (self.um(value) for value in inner[:4])
                self.watch_shape(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), net)
                at = close + 1
                continue
            if word == "DO":
                at += 7
                continue
            if word in ORIENTS:
                at += 1
                continue
            shapes = self.via_shapes(word)
            if shapes is None:
                self.error(number, f"net {net} uses via or word '{word}', which no LEF or VIAS section gives")
            if last is None:
                self.error(number, f"via {word} without a point in net {net}")
            for via_layer, boxes in shapes.items():
                for box in boxes:
                    self.watch_shape(via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), net)
            at += 1
        return at

    def watch_shape(self, layer, box, owner):
        if self.watch and overlap(box, self.watch) > 0:
            self.watched_shapes.append((layer, box, owner))

    def core(self):
        if not self.rows:
            raise ParseError(f"{self.path}: no ROW, so the core area is unknown")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))

    def outline(self, name):
        """Placed box of a component in microns."""
        component = self.components[name]
        width, height = self.lef.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    """Area shared by two boxes."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def keepout_box(core):
    return (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])


def areas(design):
    """Placed standard-cell and macro area in square microns, fill and pads aside."""
    cells = macros = 0.0
    for name, component in design.components.items():
        if component["status"] == "UNPLACED":
            continue
        master = design.lef.masters[component["master"]]
        width, height = master["size"]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind.startswith("CORE") and kind not in SPACER_CLASSES:
            cells += width * height
    return cells, macros


def utilization(design, core=None):
    core = core or design.core()
    cells, macros = areas(design)
    free = (core[2] - core[0]) * (core[3] - core[1]) - KEEPOUT_UM * KEEPOUT_UM
    return (cells + macros) / free, cells, macros, core


def main(arguments):
    if len(arguments) < 2:
        print("usage: utilization.py DEF LEF [LEF ...]", file=sys.stderr)
        return 2
    try:
        lef = Lef(arguments[1:])
        design = Def(arguments[0], lef)
        figure, cells, macros, core = utilization(design)
    except ParseError as error:
        print(f"FAIL utilization: {error}")
        return 1
    print(f"utilization {100 * figure:.2f}%: standard cells {cells / 1e6:.4f} mm2, macros {macros / 1e6:.4f} mm2, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um less the {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
