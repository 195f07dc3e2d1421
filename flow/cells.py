#!/usr/bin/env python3
"""Count the cells of a flat gravina_pda netlist by unit and kind.

Registers and kept cells carry their unit in the instance name. Gates with
made-up names are counted with the unit of the first named cell that their
output reaches, or failing that, the first named cell that drives them.
"""

import argparse
import re
from collections import Counter, defaultdict, deque

KINDS = ("logic", "buffers", "flip-flops", "clock gates", "macros", "pads", "physical")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"area": 0.0, "outputs": set()})
                continue
            if cell is None:
                continue
            match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
            if match and not cells[cell]["area"]:
                cells[cell]["area"] = float(match.group(1))
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and pin and match.group(1) == "output":
                cells[cell]["outputs"].add(pin)
    return cells


def read_netlist(path):
    instances = []
    text = open(path).read()
    body = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in body.finditer(text):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((master, name, connections))
    return instances


def kind_of(master, cells):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if master.startswith("sg13g2_IOPad") or master.startswith("bondpad") or master.startswith("sg13g2_Corner") \
            or master.startswith("sg13g2_Filler"):
        return "pads"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "physical"
    if re.match(r"sg13g2_(s?lgcp)", master):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "flip-flops"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffers"
    return "logic"


def unit_of(name, depth, top):
    parts = name.split("/")
    if top:
        if parts[0] != top:
            return "top"
        parts = parts[1:]
    if len(parts) < 2:
        return "core"
    return "/".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1, help="levels below u_core that make a unit")
    parser.add_argument("--top-instance", default="u_core", help="instance that holds the units, empty for none")
    parser.add_argument("--scan-twins", action="store_true", help="also estimate the count after scan")
    parser.add_argument("--summary", action="store_true", help="one line of totals only")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    instances = read_netlist(args.netlist)

    drivers = {}
    readers = defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        outputs = cells.get(master, {}).get("outputs", set())
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                drivers[net] = index
            else:
                readers[net].append(index)

    named = {}
    for index, (master, name, pins) in enumerate(instances):
        if "/" in name:
            named[index] = unit_of(name, args.depth, args.top_instance)

    def reach(start, forward):
        seen = {start}
        queue = deque([start])
        while queue:
            index = queue.popleft()
            if index in named and index != start:
                return named[index]
            master, name, pins = instances[index]
            outputs = cells.get(master, {}).get("outputs", set())
            for pin, net in pins.items():
                if forward and pin in outputs:
                    nexts = readers.get(net, [])
                elif not forward and pin not in outputs and net in drivers:
                    nexts = [drivers[net]]
                else:
                    continue
                for other in nexts:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
        return None

    counts = defaultdict(Counter)
    areas = defaultdict(float)
    for index, (master, name, pins) in enumerate(instances):
        unit = named.get(index) or reach(index, True) or reach(index, False) or "top"
        kind = kind_of(master, cells)
        counts[unit][kind] += 1
        if kind not in ("macros", "pads"):
            areas[unit] += cells.get(master, {}).get("area", 0.0)

    columns = ("logic", "buffers", "flip-flops", "clock gates", "macros")
    header = ["Unit", "Logic", "Buffers", "Flip-flops", "Clock gates", "Macros", "Cells", "Area (um2)"]
    rows = []
    total = Counter()
    total_area = 0.0
    for unit in sorted(counts):
        if unit == "top" and not any(counts[unit][kind] for kind in columns):
            continue
        cells_count = sum(counts[unit][kind] for kind in ("logic", "buffers", "flip-flops", "clock gates"))
        rows.append([unit] + [str(counts[unit][kind]) for kind in columns] + [str(cells_count), f"{areas[unit]:.0f}"])
        total.update(counts[unit])
        total_area += areas[unit]
    cells_total = sum(total[kind] for kind in ("logic", "buffers", "flip-flops", "clock gates"))
    rows.append(["total"] + [str(total[kind]) for kind in columns] + [str(cells_total), f"{total_area:.0f}"])

    if args.summary:
        print(f"{cells_total} cells, {total['buffers']} of them buffers and inverters, {total['flip-flops']} flip-flops, "
              f"{cells_total - total['buffers']} without buffers, {total_area:.0f} um2")
        return

    print(".. list-table:: Cells by unit (" + args.netlist.split("/")[-1] + ")")
    print("   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + row[0])
        for value in row[1:]:
            print("     - " + value)
    print()
    print(f"standard cells {cells_total}, of them buffers and inverters {total['buffers']}, "
          f"flip-flops {total['flip-flops']}; area {total_area:.0f} um2")
    if args.scan_twins:
        print(f"after scan, the same count with each flip-flop a scan twin, plus a scan enable tree of "
              f"about {total['flip-flops'] // 8 + total['flip-flops'] // 64} buffers: "
              f"{cells_total + total['flip-flops'] // 8 + total['flip-flops'] // 64}")


if __name__ == "__main__":
    main()
