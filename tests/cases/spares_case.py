#!/usr/bin/env python3
"""Copies a DEF with one fault in its spare cells, for the test of
scripts/check_spares.py. The first spare of the given kind is taken:

    tests/cases/spares_case.py removed GOOD BAD [--config grade135/config.mk] [--cell nand2]
    tests/cases/spares_case.py open GOOD BAD [--config grade135/config.mk] [--cell nand2] [--pin A]

removed drops the spare from the components and its pins from the nets; open
takes one input pin off its tie net."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_spares import settings  # noqa: E402
from utilization import ParseError  # noqa: E402


def main(argv):
    parser = argparse.ArgumentParser(description="a DEF with one fault in its spare cells")
    parser.add_argument("mode", choices=["removed", "open"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--config", default="grade135/config.mk")
    parser.add_argument("--cell", default="nand2")
    parser.add_argument("--pin", default="A")
    options = parser.parse_args(argv)
    try:
        prefix = settings(options.config, ["SPARE_PREFIX"])["SPARE_PREFIX"][0]
    except ParseError as error:
        print(f"FAIL input: {error}")
        return 1

    component = re.compile(rf"^\s*- ({re.escape(prefix)}_r\d+_c\d+[a-z]?_{re.escape(options.cell)}) \S+ .*;\s*$")
    target, section, changed = None, None, 0
    try:
        with open(options.good) as source, open(options.bad, "w") as copy:
            for line in source:
                head = line.split(maxsplit=1)[0] if line.strip() else ""
                if head in ("COMPONENTS", "NETS"):
                    section = head
                    if head == "COMPONENTS" and options.mode == "removed":
                        line = re.sub(r"\d+", lambda match: str(int(match.group()) - 1), line, count=1)
                elif head == "END":
                    section = None
                elif section == "COMPONENTS" and target is None:
                    match = component.match(line)
                    if match:
                        target = match.group(1)
                        if options.mode == "removed":
                            changed += 1
                            continue
                elif section == "NETS" and target and f"( {target} " in line:
                    pins = r"\S+" if options.mode == "removed" else re.escape(options.pin)
                    line, count = re.subn(rf" \( {re.escape(target)} {pins} \)", "", line)
                    changed += count
                copy.write(line)
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1
    if target is None or changed == 0:
        Path(options.bad).unlink(missing_ok=True)
        print(f"FAIL input: no spare {options.cell} with {'a connection' if target else 'a placement'} in {options.good}")
        return 1
    if options.mode == "removed":
        print(f"{options.bad}: {target} removed, with {changed - 1} pins of its nets")
    else:
        print(f"{options.bad}: {target} {options.pin} taken off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
