#!/usr/bin/env python3
"""Registers that a synthesis of the changed RTL adds to the frozen netlist.

Writes, as Tcl for the layout's change script, each new register's cell and,
for each of its pins, the net's name and the cells of the frozen netlist that
share that net in the new netlist. Fails on a removed register, and on a new register
whose input net holds no cell that both netlists name alike, since its fan-in
would then have to be copied gate by gate, or whose output drives any cell.
"""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ("Q", "Q_N")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells as {name: (master, {pin: net})} and nets as {net: [(cell, pin)]}."""
    text = Path(path).read_text()
    cells = {}
    nets = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = plain(net)
            if not net:
                continue
            pins[pin] = net
            nets.setdefault(net, []).append((plain(name), pin))
        cells[plain(name)] = (master, pins)
    if not cells:
        sys.exit(f"FAIL eco patch: no cells read from {path}")
    return cells, nets


def stable(name):
    """Synthesis numbers its own gates and nets; registers and kept cells keep the RTL's names."""
    return not name.startswith("_")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen layout")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="masters of registers (patterns)")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    register_masters = [re.compile(p.replace("*", ".*") + "$") for p in args.registers]

    def is_register(master):
        return any(p.match(master) for p in register_masters)

    frozen_cells, _ = read_netlist(args.frozen)
    changed_cells, changed_nets = read_netlist(args.changed)

    frozen_registers = {n for n, (m, _) in frozen_cells.items() if is_register(m)}
    changed_registers = {n for n, (m, _) in changed_cells.items() if is_register(m)}
    removed = sorted(frozen_registers - changed_registers)
    added = sorted(changed_registers - frozen_registers)
    print(f"registers: {len(frozen_registers)} frozen, {len(changed_registers)} changed, "
          f"{len(added)} added, {len(removed)} removed")
    failures = [f"removed register {name}" for name in removed]

    lines = []
    for name in added:
        master, pins = changed_cells[name]
        entries = []
        for pin, net in sorted(pins.items()):
            peers = [(cell, peer_pin) for cell, peer_pin in changed_nets.get(net, [])
                     if cell != name and stable(cell) and cell in frozen_cells
                     and frozen_cells[cell][1].get(peer_pin) is not None]
            if pin in OUTPUTS:
                loads = [cell for cell, _ in changed_nets.get(net, []) if cell != name]
                if loads:
                    failures.append(f"{name}/{pin}: drives {len(loads)} cells, and the change connects a new "
                                    "register's output to its scan chain only")
            elif not peers:
                failures.append(f"{name}/{pin}: net {net} reaches no cell of the frozen netlist")
            print(f"  {name} ({master}) {pin}: {len(peers)} cells of the frozen netlist on its net"
                  + (f", e.g. {peers[0][0]}/{peers[0][1]}" if peers else ""))
            entries.append(tcl_word(pin) + " " + tcl_word(net) + " {" + " ".join(
                "{" + tcl_word(cell) + " " + peer_pin + "}" for cell, peer_pin in peers) + "}")
        lines.append("  {" + tcl_word(name) + " " + master + " {\n    " + "\n    ".join(entries) + "\n  }}")

    if not added:
        failures.append("the changed netlist adds no register")
    for failure in failures:
        print(f"FAIL eco patch: {failure}")
    if failures:
        sys.exit(1)

    Path(args.tcl).write_text("# written by flow/eco_patch.py\nset eco_registers {\n" + "\n".join(lines) + "\n}\n")
    print(f"PASS eco patch: {len(added)} registers to add")


if __name__ == "__main__":
    main()
