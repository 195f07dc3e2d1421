#!/usr/bin/env python3
"""Writes small DEFs of the chip's floorplan for the floorplan check's own tests.

    tests/cases/floorplan_cases.py good|bad OUTPUT

good follows the plan; bad breaks one rule of each kind. floorplan_bad.def in
this folder was written by this script ('bad')."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import default_lefs, pad_order  # noqa: E402
from utilization import Lef  # noqa: E402

DBU = 1000
DIE = 2410.0
CORE = (330.0, 330.0, 2080.0, 2080.0)
ROW = 3.78
SITE = 0.48
SPEC = Path(__file__).resolve().parents[2] / "doc" / "specification.rst"


def dbu(value):
    return int(round(value * DBU))


class Writer:
    def __init__(self, lef):
        self.lef = lef
        self.components = []
        self.nets = {}
        self.cursor = [CORE[0], CORE[1]]
        self.blocked = [(CORE[2] - 250.0, CORE[3] - 250.0, CORE[2], CORE[3])]

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
        width, height = self.lef.masters[master]["size"]
        if self.lef.masters[master]["class"] == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.blocked.append((x, y, x + width, y + height))

    def cell(self, name, master):
        """Places a standard cell in the next free site of the rows, clear of the macros and keep-out."""
        width = self.lef.masters[master]["size"][0]
        while True:
            x, y = self.cursor
            if y + ROW > CORE[3]:
                raise RuntimeError("the rows are full")
            if x + width > CORE[2]:
                self.cursor = [CORE[0], y + ROW]
                continue
            box = (x, y, x + width, y + ROW)
            clash = next((b for b in self.blocked if box[0] < b[2] and box[2] > b[0] and box[1] < b[3] and box[3] > b[1]), None)
            if clash:
                self.cursor[0] = max(x + SITE, clash[2])
                self.cursor[0] = CORE[0] + SITE * -(-(self.cursor[0] - CORE[0]) // SITE)
                continue
            self.cursor[0] = x + width
            break
        self.place(name, master, x, y, "N" if round((y - CORE[1]) / ROW) % 2 == 0 else "FS")

    def connect(self, net, component, pin):
        self.nets.setdefault(net, []).append(f"( {component} {pin} )")

    def text(self, blockages, routes, specials):
        rows = []
        count = int((CORE[2] - CORE[0]) / SITE)
        for index in range(int((CORE[3] - CORE[1]) / ROW)):
            rows.append(f"ROW ROW_{index} CoreSite {dbu(CORE[0])} {dbu(CORE[1] + index * ROW)} {'N' if index % 2 == 0 else 'FS'} "
                        f"DO {count} BY 1 STEP {dbu(SITE)} 0 ;")
        nets = []
        for net, pins in self.nets.items():
            route = routes.get(net, "")
            nets.append(f"- {net} {' '.join(pins)} + USE SIGNAL{route} ;")
        lines = ["# written by tests/cases/floorplan_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 "DESIGN gravina_pda ;", f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE)} {dbu(DIE)} ) ;"]
        lines += rows
        lines += [f"COMPONENTS {len(self.components)} ;"] + self.components + ["END COMPONENTS"]
        lines += [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]
        lines += [f"SPECIALNETS {len(specials)} ;"] + specials + ["END SPECIALNETS"]
        lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


PAD_MASTERS = [("out_data", "sg13g2_IOPadOut30mA"), ("out_clk", "sg13g2_IOPadOut30mA"), ("ring_out", "sg13g2_IOPadOut16mA"),
               ("status", "sg13g2_IOPadOut16mA"), ("iovdd", "sg13g2_IOPadIOVdd"), ("iovss", "sg13g2_IOPadIOVss"),
               ("vdd", "sg13g2_IOPadVdd"), ("vss", "sg13g2_IOPadVss")]


def pad_master(name):
    for prefix, master in PAD_MASTERS:
        if name[6:].startswith(prefix):
            return master
    return "sg13g2_IOPadIn"


def write(kind, output):
    lef = Lef(default_lefs())
    writer = Writer(lef)
    bad = kind == "bad"

    # pads
    order = pad_order(SPEC)
    if bad:
        east = order["East"]
        east[3], east[4] = east[4], east[3]
    for edge, names in order.items():
        pitch = (DIE - 2 * 250.0) / len(names)
        for index, name in enumerate(names):
            along = 250.0 + pitch * index
            if edge == "South":
                writer.place(name, pad_master(name), along, 0.0, "N", "FIXED")
            elif edge == "North":
                writer.place(name, pad_master(name), along, DIE - 180.0, "S", "FIXED")
            elif edge == "West":
                writer.place(name, pad_master(name), 0.0, along, "E", "FIXED")
            else:
                writer.place(name, pad_master(name), DIE - 180.0, along, "W", "FIXED")

    # memories at the plan's places
    x0, y0 = CORE[0], CORE[1]
    for lane in range(4):
        for bank in range(2):
            orient = "W" if bad and (lane, bank) == (2, 1) else "N"
            writer.place(f"u_core.u_queue{lane}_bank{bank}.u_sram", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                         x0 + 420.0 * bank, y0 + 210.0 + 385.0 * lane, orient, "FIXED")
    writer.place("u_core.u_merge_bank0.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", x0 + 960.0, y0 + 20.0, "N" if bad else "FS", "FIXED")
    writer.place("u_core.u_merge_bank1.u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", x0 + 960.0, y0 + 330.0, "N", "FIXED")
    writer.place("u_core.u_out_buffer.u_sram", "RM_IHPSG13_2P_512x32_c2_bm_bist", x0 + 1050.0, y0 + 810.0, "N", "FIXED")

    # clock roots: core through a buffer, bunch through a clock gate, ring direct
    writer.cell("u_core.clkbuf_core", "sg13g2_buf_8")
    writer.connect("core_clk_pad", "u_pad_core_clk", "p2c")
    writer.connect("core_clk_pad", "u_core.clkbuf_core", "A")
    writer.connect("core_clk_leaf", "u_core.clkbuf_core", "X")
    writer.cell("u_core.u_bunch_gate.u_icg", "sg13g2_slgcp_1")
    writer.connect("bunch_clk_pad", "u_pad_bunch_clk", "p2c")
    writer.connect("bunch_clk_pad", "u_core.u_bunch_gate.u_icg", "CLK")
    writer.connect("bunch_clk_leaf", "u_core.u_bunch_gate.u_icg", "GCLK")
    clock_nets = {"core": "core_clk_leaf", "bunch": "bunch_clk_leaf", "ring": "ring_clk_pad"}
    writer.connect("ring_clk_pad", "u_pad_ring_clk", "p2c")

    # twelve chains of three registers: 0 to 8 core, 9 and 10 bunch, 11 ring
    for chain in range(12):
        lane, bit = divmod(chain, 4)
        domain = "core" if chain < 9 else "bunch" if chain < 11 else "ring"
        names = [f"u_core.u_{domain}_unit{chain}.data_q[{position}]$_DFF_PP0_" for position in range(3)]
        if chain == 3:
            names[1:] = ["u_core.u_unit3_sync.meta$_DFF_PP0_", "u_core.u_unit3_sync.q$_DFF_PP0_"]
        if bad and chain == 5:
            names[2] = "u_core.u_unit5_sync.meta[0]$_DFF_PP0_"
        net = f"lane{lane}_data{bit}_pad"
        writer.connect(net, f"u_pad_lane{lane}_data{bit}", "p2c")
        for position, name in enumerate(names):
            writer.cell(name.replace("[", "\\[").replace("]", "\\]"), "sg13g2_sdfrbpq_1")
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            writer.connect(net, escaped, "SCD")
            clock = clock_nets["bunch" if bad and chain == 7 and position == 1 else domain]
            writer.connect(clock, escaped, "CLK")
            net = f"chain{chain}_q{position}"
            writer.connect(net, escaped, "Q")
        writer.cell(f"u_core.u_out_link.u_ddr_{chain}.u_test_mux", "sg13g2_mux2_1")
        writer.connect(net, f"u_core.u_out_link.u_ddr_{chain}.u_test_mux", "A1")
        writer.connect(f"out_data{chain}_core", f"u_core.u_out_link.u_ddr_{chain}.u_test_mux", "X")
        writer.connect(f"out_data{chain}_core", f"u_pad_out_data{chain}", "c2p")

    # logic to the planned size
    filler_area = 0.615e6 if not bad else 0.02e6
    master = "sg13g2_sdfbbp_1"
    width, height = lef.masters[master]["size"]
    for index in range(int(filler_area / (width * height))):
        writer.cell(f"u_core.u_logic.cell_{index}", master)
    if bad:
        writer.place("u_core.u_stray", "sg13g2_buf_8", CORE[2] - 100.0, CORE[3] - 100.0 - ROW)

    # keep-out: routing blockages on Metal1 to Metal5, a placement blockage
    keepout = (CORE[2] - 250.0, CORE[3] - 250.0, CORE[2], CORE[3])
    box = f"RECT ( {dbu(keepout[0])} {dbu(keepout[1])} ) ( {dbu(keepout[2])} {dbu(keepout[3])} )"
    half = f"RECT ( {dbu(keepout[0])} {dbu(keepout[1])} ) ( {dbu(keepout[2])} {dbu((keepout[1] + keepout[3]) / 2)} )"
    blockages = [f"- LAYER Metal{layer} {half if bad and layer == 4 else box} ;" for layer in range(1, 6)]
    blockages.append(f"- PLACEMENT {box} ;")

    # wiring: one clock net on Metal2 and Metal3, a TopMetal1 stripe over the keep-out
    x, y = dbu(CORE[0] + 905.0), dbu(CORE[1] + 20.0)
    routes = {"core_clk_leaf": f"\n  + ROUTED Metal2 ( {x} {y} ) ( {x} {y + 50000} ) Via2_XX\n    NEW Metal3 ( {x} {y + 50000} ) ( {x + 40000} * )"}
    if bad:
        inside = (dbu(keepout[0] + 20.0), dbu(keepout[1] + 30.0))
        routes["chain0_q0"] = f"\n  + ROUTED Metal3 ( {inside[0]} {inside[1]} ) ( {inside[0] + 30000} * )"
        routes["chain1_q0"] = f"\n  + ROUTED TopMetal1 ( {x} {y} ) ( {x} {y + 80000} )"
    stripe = dbu(keepout[0] + 100.0)
    specials = [f"- VDD ( * VDD ) + USE POWER\n  + ROUTED TopMetal1 1640 + SHAPE STRIPE ( {stripe} {dbu(CORE[1])} ) ( {stripe} {dbu(CORE[3])} )"
                f"\n    NEW Metal1 480 + SHAPE FOLLOWPIN ( {dbu(CORE[0])} {dbu(CORE[1])} ) ( {dbu(CORE[0] + 1400.0)} * ) ;"]
    Path(output).write_text(writer.text(blockages, routes, specials))


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("good", "bad"):
        print("usage: floorplan_cases.py good|bad OUTPUT", file=sys.stderr)
        sys.exit(2)
    write(sys.argv[1], sys.argv[2])
