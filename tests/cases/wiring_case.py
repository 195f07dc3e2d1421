#!/usr/bin/env python3
"""Copies a routed DEF with the first wire of its NETS section moved to
TopMetal1, for the signal wiring rule of the floorplan check.

    tests/cases/wiring_case.py ROUTED_DEF OUTPUT"""

import re
import sys

WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(Metal[1-5])( \( \S+ \S+ \) \( \S+ \S+ \)\s*)$")


def main(source, output):
    section, moved = None, None
    with open(source) as routed, open(output, "w") as copy:
        for number, line in enumerate(routed, 1):
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section and not moved:
                match = WIRE.match(line)
                if match:
                    line = f"{match.group(1)}TopMetal1{match.group(3)}"
                    moved = (number, match.group(2))
            copy.write(line)
    if not moved:
        print(f"{source}: no wire in its NETS section", file=sys.stderr)
        return 1
    print(f"{output}: the wire on line {moved[0]} moved from {moved[1]} to TopMetal1")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: wiring_case.py ROUTED_DEF OUTPUT", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
