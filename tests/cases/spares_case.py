#!/usr/bin/env python3
"""Copies a DEF with one change in its spare cells, for the tests of
scripts/check_spares.py. The first spare of the given kind is taken, or the
instance named:

    tests/cases/spares_case.py removed GOOD BAD [--config grade135/config.mk] [--cell nand2]
    tests/cases/spares_case.py open GOOD BAD [--cell nand2] [--pin A] [--taken LIST]
    tests/cases/spares_case.py take GOOD BAD --instance NAME --move PIN NET ... --list LIST [--lef FILE ...]

removed drops the spare from the components and its pins from the nets; open
takes one input pin off its net (with --taken, the first input that the list
gives); take moves pins of a spare onto functional nets, as a metal-only change
does, and writes their list of taken pins. A spare output that is moved onto a
net replaces the net's driver, which is left open."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import default_lefs  # noqa: E402
from check_spares import settings, taken_pins  # noqa: E402
from utilization import Lef, ParseError, unescape  # noqa: E402

CONNECTION = re.compile(r" \( (\S+) (\S+) \)")


def connection(instance, pin):
    """A net's connection to the pin (a pattern), DEF escapes optional."""
    name = "".join(re.escape(char) if char.isalnum() or char == "_" else r"\\?" + re.escape(char) for char in instance)
    return re.compile(rf" \( {name} {pin} \)")


class Move:
    """Pins of one spare moved onto functional nets, line by line through the
    nets of a DEF. A net joined by a moved output loses its driver."""

    def __init__(self, target, moves, lef):
        self.target = target
        self.moves = moves
        self.lef = lef
        self.masters = {}
        self.patterns = [connection(target, re.escape(pin)) for pin in moves]
        self.driven = None
        self.net = None
        self.wiring = True
        self.joined = set()
        self.loads = {}

    def direction(self, instance, pin):
        master = self.masters.get(instance)
        if master not in self.lef.masters:
            return None
        return (self.lef.masters[master]["pins"].get(pin) or {}).get("direction")

    def outputs(self):
        return [pin for pin in self.moves if self.direction(self.target, pin) == "OUTPUT"]

    def line(self, line):
        if self.driven is None:
            self.driven = {self.moves[pin] for pin in self.outputs()}
        if self.target in line:
            for pattern in self.patterns:
                line = pattern.sub("", line)

        words = line.split()
        if words and words[0] == "-":
            self.net, self.wiring = unescape(words[1]), False
            joined = [pin for pin, net in self.moves.items() if net == self.net]
            if joined:
                at = line.index(words[1]) + len(words[1])
                line = line[:at] + "".join(f" ( {self.target} {pin} )" for pin in joined) + line[at:]
                self.joined.update(joined)
        if self.wiring or self.net not in self.driven:
            return line

        # connections come before a net's first option
        end = line.find(" + ")
        self.wiring = end >= 0 or line.rstrip().endswith(";")
        for match in list(CONNECTION.finditer(line, 0, end if end >= 0 else len(line))):
            instance, pin = unescape(match.group(1)), match.group(2)
            if instance == self.target:
                continue
            if self.direction(instance, pin) == "OUTPUT":
                line = line.replace(match.group(0), "", 1)
            else:
                self.loads.setdefault(self.net, []).append((instance, pin))
        return line

    def listing(self):
        outputs = self.outputs()
        lines = ["# stand-in for a metal-only change, made by tests/cases/spares_case.py"]
        for pin, net in self.moves.items():
            loads = self.loads.get(net, []) if pin in outputs else []
            lines.append(" ".join([self.target, pin, net] + [word for load in loads for word in load]))
        return "\n".join(lines) + "\n"


def main(argv):
    parser = argparse.ArgumentParser(description="a DEF with one change in its spare cells")
    parser.add_argument("mode", choices=["removed", "open", "take"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--config", default="grade135/config.mk")
    parser.add_argument("--cell", default="nand2")
    parser.add_argument("--instance")
    parser.add_argument("--pin", default="A")
    parser.add_argument("--taken", metavar="LIST")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("PIN", "NET"))
    parser.add_argument("--list", metavar="LIST")
    parser.add_argument("--lef", action="append")
    options = parser.parse_args(argv)
    if options.mode == "take" and not (options.instance and options.move and options.list):
        print("FAIL input: take needs --instance, --move and --list")
        return 1

    target, pin, move = options.instance, options.pin, None
    try:
        prefix = settings(options.config, ["SPARE_PREFIX"])["SPARE_PREFIX"][0]
        if options.taken:
            inputs = [key for key, (_, loads) in taken_pins(options.taken).items() if loads is None]
            if not inputs:
                raise ParseError(f"{options.taken}: no taken input")
            target, pin = inputs[0]
        if options.mode == "take":
            move = Move(target, {name: unescape(net) for name, net in options.move}, Lef(options.lef or default_lefs()))
    except ParseError as error:
        print(f"FAIL input: {error}")
        return 1

    component = re.compile(rf"^\s*- ({re.escape(prefix)}_r\d+_c\d+[a-z]?_{re.escape(options.cell)}) \S+ .*;\s*$")
    section, changed, taken_off, word = None, 0, None, None
    try:
        with open(options.good) as source, open(options.bad, "w") as copy:
            for line in source:
                head = line.split(maxsplit=1)[0] if line.strip() else ""
                if head in ("COMPONENTS", "NETS"):
                    section = head
                    if head == "COMPONENTS" and options.mode == "removed":
                        line = re.sub(r"\d+", lambda match: str(int(match.group()) - 1), line, count=1)
                    if head == "NETS" and target and not move:
                        taken_off = connection(target, r"\S+" if options.mode == "removed" else re.escape(pin))
                        word = max(re.findall(r"\w+", target), key=len)
                elif head == "END":
                    section = None
                elif section == "COMPONENTS" and move:
                    words = line.split()
                    move.masters[unescape(words[1])] = words[2]
                elif section == "COMPONENTS" and (target is None or options.mode == "removed" and not changed):
                    match = component.match(line) if target is None else re.match(r"\s*- (\S+) ", line)
                    if match and (target is None or unescape(match.group(1)) == target):
                        target = unescape(match.group(1))
                        if options.mode == "removed":
                            changed += 1
                            continue
                elif section == "NETS" and move:
                    line = move.line(line)
                elif section == "NETS" and taken_off and word in line:
                    line, count = taken_off.subn("", line)
                    changed += count
                copy.write(line)
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1

    if move:
        missing = [name for name in move.moves if name not in move.joined]
        if target not in move.masters or missing:
            Path(options.bad).unlink(missing_ok=True)
            print(f"FAIL input: no instance {target}, or no net {', '.join(move.moves[name] for name in missing)}, "
                  f"in {options.good}")
            return 1
        Path(options.list).write_text(move.listing())
        print(f"{options.bad}: {target} {', '.join(f'{name} on {net}' for name, net in move.moves.items())}; "
              f"list {options.list}")
        return 0
    if target is None or changed == 0:
        Path(options.bad).unlink(missing_ok=True)
        print(f"FAIL input: no spare {options.cell} with {'a connection' if target else 'a placement'} in {options.good}")
        return 1
    if options.mode == "removed":
        print(f"{options.bad}: {target} removed, with {changed - 1} pins of its nets")
    else:
        print(f"{options.bad}: {target} {pin} taken off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
