#!/usr/bin/env python3
"""Writes a pad ring DEF in the specification's pad order for the pad list's own test.

    tests/cases/pad_list_cases.py good|swapped OUTPUT

swapped exchanges out_clk and out_data6 on the east edge."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_floorplan import pad_order  # noqa: E402
from pad_list import pad_cells  # noqa: E402

DBU = 1000
DIE = 2860.0
BOND = 70.0
DEPTH = 180.0
WIDTH = 80.0
SPEC = ROOT / "doc" / "specification.rst"
OUTPUTS = {"out_data", "out_clk", "ring_out", "status"}
SUPPLIES = {"vdd": ("VDD", "POWER"), "vss": ("VSS", "GROUND"), "iovdd": ("IOVDD", "POWER"), "iovss": ("IOVSS", "GROUND")}


def dbu(value):
    return int(round(value * DBU))


def port_of(name):
    base = name.rstrip("0123456789")
    if base.endswith("_data") or base == "chip_id":
        return f"{base}[{name[len(base):]}]"
    return name


def write(kind, output):
    order = pad_order(SPEC)
    cells = pad_cells(SPEC)
    if kind == "swapped":
        east = order["East"]
        first, second = east.index("u_pad_out_clk"), east.index("u_pad_out_data6")
        east[first], east[second] = east[second], east[first]

    components, pins, special, nets = [], [], {net: [] for net, _ in SUPPLIES.values()}, []
    inner = BOND + BOND
    for edge, names in order.items():
        pitch = (DIE - 2 * (inner + DEPTH)) / len(names)
        for index, name in enumerate(names):
            along = inner + DEPTH + pitch * index
            if edge == "West":
                cell, bond, orient = (inner, along), (BOND, along + 5.0), "FW"
            elif edge == "East":
                cell, bond, orient = (DIE - inner - DEPTH, along), (DIE - inner, along + 5.0), "W"
            elif edge == "South":
                cell, bond, orient = (along, inner), (along + 5.0, BOND), "N"
            else:
                cell, bond, orient = (along, DIE - inner - DEPTH), (along + 5.0, DIE - inner), "FS"
            short = name[len("u_pad_"):]
            supply = short.split("_")[0]
            if supply in SUPPLIES:
                master = cells[supply]
                special[SUPPLIES[supply][0]].append(f"( IO_BOND_{name} pad )")
            else:
                port = port_of(short)
                master = cells.get(port.split("[")[0]) or cells["input"]
                direction = "OUTPUT" if port.split("[")[0] in OUTPUTS else "INPUT"
                centre = (bond[0] + BOND / 2, bond[1] + BOND / 2)
                pins.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL + PORT "
                            f"+ LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( {dbu(centre[0])} {dbu(centre[1])} ) N ;")
                nets.append(f"- {port} ( PIN {port} ) ( {name} pad ) ( IO_BOND_{name} pad ) + USE SIGNAL ;")
            components.append(f"- {name} {master} + FIXED ( {dbu(cell[0])} {dbu(cell[1])} ) {orient} ;")
            components.append(f"- IO_BOND_{name} bondpad_70x70 + FIXED ( {dbu(bond[0])} {dbu(bond[1])} ) {orient} ;")

    # corners and a filler, which are no pads
    for label, x, y, orient in (("SOUTH_WEST", inner, inner, "N"), ("SOUTH_EAST", DIE - inner - DEPTH, inner, "FN"),
                                ("NORTH_WEST", inner, DIE - inner - DEPTH, "FS"),
                                ("NORTH_EAST", DIE - inner - DEPTH, DIE - inner - DEPTH, "S")):
        components.append(f"- IO_CORNER_{label}_INST sg13g2_Corner + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    components.append(f"- IO_FILL_IO_SOUTH_0_0 sg13g2_Filler10000 + FIXED ( {dbu(inner + DEPTH)} {dbu(inner)} ) N ;")

    specials = []
    for pin, (net, use) in SUPPLIES.items():
        specials.append(f"- {net} ( * {pin} ) {' '.join(special[net])} + USE {use} ;")

    lines = ["# written by tests/cases/pad_list_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN gravina_pda ;", f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE)} {dbu(DIE)} ) ;"]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"SPECIALNETS {len(specials)} ;"] + specials + ["END SPECIALNETS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    Path(output).write_text("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("good", "swapped"):
        sys.exit("usage: tests/cases/pad_list_cases.py good|swapped OUTPUT")
    write(sys.argv[1], sys.argv[2])
