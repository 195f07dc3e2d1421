#!/usr/bin/env python3
"""Writes small gravina_pda netlists with twelve short scan chains for the scan shift check."""

import sys
from pathlib import Path

INPUTS = ["core_clk", "bunch_clk", "ring_clk", "rst_n", "trigger", "ring_in", "ring_sel", "test_mode", "scan_en"]
BUSES = {"lane0_data": 4, "lane1_data": 4, "lane2_data": 4, "lane3_data": 4, "chip_id": 3}


def chain_clock(chain):
    return "core_clk" if chain < 9 else "bunch_clk" if chain < 11 else "ring_clk"


def length(chain):
    return 3 + chain % 3


def netlist(variant):
    lines = []
    ports = INPUTS + list(BUSES) + ["out_data", "out_clk", "ring_out", "status"]
    lines.append(f"module gravina_pda ({', '.join(ports)});")
    for name in INPUTS:
        lines.append(f"  input {name};")
    for name, width in BUSES.items():
        lines.append(f"  input [{width - 1}:0] {name};")
    lines.append("  output [11:0] out_data;")
    lines += ["  output out_clk;", "  output ring_out;", "  output status;", ""]

    # pads
    for name in INPUTS:
        lines.append(f"  sg13g2_IOPadIn u_pad_{name} (.pad({name}), .p2c(pad_{name}));")
    for name, width in BUSES.items():
        for bit in range(width):
            lines.append(f"  sg13g2_IOPadIn u_pad_{name}{bit} (.pad({name}[{bit}]), .p2c(pad_{name}{bit}));")
    for chain in range(12):
        lines.append(f"  sg13g2_IOPadOut30mA u_pad_out_data{chain} (.pad(out_data[{chain}]), .c2p(scan_out{chain}));")
    lines.append("  sg13g2_IOPadOut30mA u_pad_out_clk (.pad(out_clk), .c2p(tie_low));")
    lines.append("  sg13g2_IOPadOut4mA u_pad_ring_out (.pad(ring_out), .c2p(tie_low));")
    lines.append("  sg13g2_IOPadOut4mA u_pad_status (.pad(status), .c2p(tie_low));")
    lines.append("  sg13g2_tielo u_tie_low (.L_LO(tie_low));")
    lines.append("")

    # faults of the bad netlist: chain 2 ends unstitched, chain 5 has a
    # flip-flop with its scan enable tied low and chain 7 a clock gate without
    # scan enable; chain 3 has an inverted output, chain 9 starts with
    # falling-edge flip-flops and chain 10 ends with one, which costs a cycle
    for chain in range(12):
        gate_test = "tie_low" if variant == "bad" and chain == 7 else "pad_scan_en"
        lines.append(f"  sg13g2_slgcp_1 u_gate{chain} (.CLK(pad_{chain_clock(chain)}), .GATE(tie_low), "
                     f".SCE({gate_test}), .GCLK(gclk{chain}));")
        lines.append(f"  sg13g2_inv_1 u_clock_inv{chain} (.A(gclk{chain}), .Y(gclk{chain}_n));")
        previous = f"pad_lane{chain // 4}_data{chain % 4}"
        count = length(chain)
        for index in range(count):
            name = f"u_chain{chain}_{index}"
            clock = f"gclk{chain}"
            if (chain == 9 and index < 2) or (chain == 10 and index == count - 1):
                clock = f"gclk{chain}_n"
            if variant == "noscan":
                lines.append(f"  sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({previous}), .RESET_B(pad_rst_n), "
                             f".Q(q{chain}_{index}));")
                previous = f"q{chain}_{index}"
                continue
            enable = "tie_low" if variant == "bad" and chain == 5 and index == 1 else "pad_scan_en"
            if chain == 3 and index == 1:
                lines.append(f"  sg13g2_sdfrbp_1 {name} (.CLK({clock}), .D(tie_low), .RESET_B(pad_rst_n), "
                             f".SCD({previous}), .SCE({enable}), .Q(), .Q_N(q{chain}_{index}));")
            else:
                lines.append(f"  sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D(tie_low), .RESET_B(pad_rst_n), "
                             f".SCD({previous}), .SCE({enable}), .Q(q{chain}_{index}));")
            previous = f"q{chain}_{index}"
            if index == 0:
                lines.append(f"  sg13g2_dlygate4sd3_1 u_hold{chain} (.A({previous}), .X(hold{chain}));")
                previous = f"hold{chain}"
        scan_in = "tie_low" if variant == "noscan" or (variant == "bad" and chain == 2) else previous
        lines.append(f"  sg13g2_mux2_1 u_test_mux{chain} (.A0(tie_low), .A1({scan_in}), .S(pad_test_mode), "
                     f".X(scan_out{chain}));")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# the bad report gives chain 0 one flip-flop too many
def report(variant):
    lines = ["chain  clock      edge   length  input                  output                 last"]
    for chain in range(12):
        count = length(chain) + (1 if variant == "bad" and chain == 0 else 0)
        edge = "both" if chain in (9, 10) else "rise"
        lines.append(f"{chain:<6d} {chain_clock(chain):<10} {edge:<5} {count:7d}  "
                     f"u_pad_lane{chain // 4}_data{chain % 4:<8} u_test_mux{chain:<12} u_chain{chain}_{count - 1}")
    return "\n".join(lines) + "\n"


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for variant in ("good", "bad", "noscan"):
        (folder / f"scan_{variant}.v").write_text(netlist(variant))
        (folder / f"scan_{variant}.rpt").write_text(report(variant))


if __name__ == "__main__":
    main()
