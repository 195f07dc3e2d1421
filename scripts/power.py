#!/usr/bin/env python3
"""Power of the layout's netlist at the slow corner, from the activity of testbench runs."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

STAGES = [
    ("1_synth", None),
    ("2_floorplan", None),
    ("3_place", "placement"),
    ("4_cts", "placement"),
    ("5_1_grt", "global_routing"),
    ("5_route", "extraction"),
    ("6_final", "spef"),
]

RUNS = ["workload", "idle", "partial", "bist"]

SCOPE = "gravina_pda_tb/dut"
BENCH_TOP = "gravina_pda_tb"
SIMULATION_SECONDS = 1800
LAYOUT_SECONDS = 1800

BIST_CONTROL = 0x05
BIST_STATUS = 0x06
BIST_DONE = 0x1
BIST_REFUSED = 0x4

IDLE_TARGET = 0.15
PARTIAL_TARGET = 0.40


class PowerError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise PowerError(f"no {what}: {path}")
    return Path(path)


# layout database

# the latest stage whose database is newer than those of every earlier stage;
# an older database of a later stage is left from a previous run, and a
# synthesis or floorplan newer than every placement is a run in progress
def latest_stage(results):
    chosen = None
    newest = 0.0
    for stage, parasitics in STAGES:
        database = Path(results) / f"{stage}.odb"
        if not database.is_file():
            continue
        stamp = database.stat().st_mtime
        if stamp >= newest:
            chosen = (stage, parasitics, database)
            newest = stamp
    if chosen is None or chosen[1] is None:
        raise PowerError(f"no placed database in {results} newer than its synthesis and floorplan")
    return chosen


def routed_spef(pattern, database):
    files = [Path(name) for name in sorted(glob.glob(pattern)) if "slow" in Path(name).name]
    files = [spef for spef in files if spef.stat().st_mtime >= database.stat().st_mtime]
    return max(files, key=lambda spef: spef.stat().st_mtime) if files else None


def run_layout(script, environment, log):
    command = os.environ.get("LAYOUT_COMMAND")
    if not command:
        raise PowerError("LAYOUT_COMMAND is not set")
    with open(log, "w") as output:
        try:
            status = subprocess.run(["bash", "-c", f"{command} {Path(script).resolve()}"], stdout=output,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, **environment),
                                    timeout=LAYOUT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"the layout script ran longer than {LAYOUT_SECONDS} s, see {log}")
    if status != 0:
        tail = "\n".join(Path(log).read_text().splitlines()[-15:])
        raise PowerError(f"the layout script ended with status {status}, see {log}\n{tail}")


# simulation

def source_files(args, design, netlist):
    files = []
    for macro in design.get("macros", []):
        files.append(need(Path(args.sram_models) / f"{macro}.v", "memory model"))
    behavioral = sorted(Path(args.sram_models).glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v"))
    if not behavioral:
        raise PowerError(f"no behavioral memory core in {args.sram_models}")
    files += behavioral
    files.append(need(args.cell_models, "cell models"))
    files.append(need(Path(args.harness) / "sg13g2_slgcp_1.v", "clock gate model"))
    files.append(netlist)
    files += [need(name, "testbench source") for name in design["bench"]["files"]]
    files += [need(Path(args.harness) / f"{top}.sv", "harness") for top in ("power_ring", "power_window")]
    return files


# A speed grade or metal revision names its own cases (idle_135 or idle_rev1 for idle).
def case_name(design, run, error):
    names = [arg.split()[0].split("=", 1)[1] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")]
    if run in names:
        return run
    graded = [name for name in names if re.fullmatch(re.escape(run) + r"_[0-9a-z]+", name)]
    if len(graded) != 1:
        raise error(f"the design description has no bench run for {run}")
    return graded[0]


def simulate(args, file_list, run, plusargs, log):
    command = os.environ.get("SIM_COMMAND")
    if not command:
        raise PowerError("SIM_COMMAND is not set")
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOPS=f"{BENCH_TOP} power_ring power_window",
                       SIM_PLUSARGS=" ".join([f"+test={args.cases[run]}", f"+period_ns={args.period_ns}"] + plusargs))
    started = time.time()
    with open(log, "w") as output:
        try:
            subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT, env=environment,
                           timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{run}: the simulation ran longer than {SIMULATION_SECONDS} s, see {log}")
    text = Path(log).read_text()
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdict:
        tail = "\n".join(text.splitlines()[-15:])
        raise PowerError(f"{run}: the testbench gave no verdict, see {log}\n{tail}")
    return text, verdict[-1], time.time() - started


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


# a self-test window runs from the write that starts a test to the read that
# first shows it done; stopped and refused tests are passed over
def bist_window(text, verdict, run):
    events = []
    for kind, stamp, address, value in re.findall(r"^POWER ring_(read|write)_ns (\d+) (0x\w+) (0x\w+)$",
                                                  text, re.M):
        events.append((kind, int(stamp), int(address, 16), int(value, 16)))
    start = None
    control = 0
    for kind, stamp, address, value in events:
        if kind == "write" and address == BIST_CONTROL:
            if value & 1 and not control & 1:
                start = stamp
            elif not value & 1:
                start = None
            control = value
        elif kind == "read" and address == BIST_STATUS and start is not None and value & BIST_DONE:
            if not value & BIST_REFUSED:
                return start, stamp
            start = None
    raise PowerError(f"{run}: no self-test ran from its start to done in the ring accesses (BENCH {verdict})")


def measurement_window(text, verdict, run):
    if run == "bist":
        return bist_window(text, verdict, run)
    values = figures(text)
    if "window_from_ns" not in values or "window_to_ns" not in values:
        raise PowerError(f"{run}: the run ended before its measurement window closed (BENCH {verdict})")
    return values["window_from_ns"], values["window_to_ns"]


# the dump ends in the unknown values that stopping it writes, which are cut
# off; the scope names of the flat netlist's instances hold the hierarchy
# divider, which the reader takes as escaped only with a backslash before it
def prepare_dump(raw, vcd, window):
    with open(raw, "rb") as source:
        size = source.seek(0, os.SEEK_END)
        end = -1
        position = size
        overlap = b""
        while position > 0 and end < 0:
            start = max(0, position - (8 << 20))
            source.seek(start)
            block = source.read(position - start) + overlap
            found = block.rfind(b"$dumpoff")
            if found >= 0:
                end = start + found
            overlap = block[:16]
            position = start
        if end < 0:
            raise PowerError(f"{raw}: the dump was not stopped at the end of the window")
        source.seek(0)
        first = last = None
        with open(vcd, "wb") as target:
            for line in source:
                if line.startswith(b"$scope ") and b"/" in line:
                    line = line.replace(b"\\/", b"/").replace(b"/", b"\\/")
                target.write(line)
                if line.startswith(b"$enddefinitions"):
                    break
            else:
                raise PowerError(f"{raw}: the dump has no header")
            for line in source:
                target.write(line)
                if line.startswith(b"#"):
                    first = int(line[1:])
                    break
            remaining = end - source.tell()
            while remaining > 0:
                block = source.read(min(remaining, 16 << 20))
                if not block:
                    break
                target.write(block)
                remaining -= len(block)
            source.seek(max(0, end - 4096))
            for line in source.read(end - source.tell()).splitlines():
                if line.startswith(b"#"):
                    last = int(line[1:])
    Path(raw).unlink()
    if first is None or last is None or abs(first / 1000 - window[0]) > 1 or abs(last / 1000 - window[1]) > 1:
        raise PowerError(f"{vcd}: the dump covers {first} to {last} ps, the window is {window} ns")


# memory access energy

# the analysis weighs a clock pin's energy with the probability of its
# condition, taken from the enables' duty as if they were independent of the
# clock; an access enables the memory in exactly the cycles in which its gated
# clock runs, so the energy is counted at each clock edge of the dump instead
def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise PowerError("unbalanced Liberty group")


def clock_energies(liberty_files, cells):
    energies = {}
    for path in liberty_files:
        text = Path(path).read_text()
        cell_match = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell_match or cell_match.group(1) not in cells:
            continue
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(m?)V\"", text)
        if not capacitance or not voltage or capacitance.group(2).lower() not in ("ff", "pf"):
            raise PowerError(f"{path}: no energy unit")
        joules = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()] \
            * (float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)) ** 2
        pins = {}
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text):
            pin = block(text, pin_match.start())
            if not re.search(r"\bclock\s*:\s*\"?true\"?", pin):
                continue
            groups = []
            for power_match in re.finditer(r"\binternal_power\s*\(\s*\)", pin):
                group = block(pin, power_match.start())
                when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group)
                edges = []
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r"\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE]+)\"?\s*\)",
                                      group)
                    if re.search(r"\b" + edge + r"\b", group) and not table:
                        raise PowerError(f"{path}: {pin_match.group(1)} has a {edge} table that is not a scalar")
                    edges.append(float(table.group(1)) * joules if table else 0.0)
                condition = when.group(1) if when else "1"
                expression = re.sub(r"(\w+)", lambda name: name.group(1) if name.group(1) == "1" else
                                    f"value.get('{name.group(1)}', 0)", condition)
                expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
                groups.append((condition, compile(expression.strip(), path, "eval"), edges[0], edges[1]))
            pins[pin_match.group(1)] = groups
        energies[cell_match.group(1)] = pins
    missing = set(cells) - set(energies)
    if missing:
        raise PowerError(f"no Liberty for {' '.join(sorted(missing))}")
    return energies


def macro_instances(netlist, cells):
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+\\?(\S+)\s*\(", re.M)
    return {name: cell for cell, name in pattern.findall(Path(netlist).read_text())}


def access_power(vcd, instances, energies):
    watched = {}
    pins = {}
    path = []
    with open(vcd, "rb") as dump:
        for line in dump:
            fields = line.split()
            if fields[:1] == [b"$scope"]:
                path.append(fields[2].decode().replace("\\/", "/"))
            elif fields[:1] == [b"$upscope"]:
                path.pop()
            elif fields[:1] == [b"$var"] and len(path) == 3 and path[2] in instances:
                if fields[2] == b"1":
                    pins.setdefault(path[2], {})[fields[4].decode()] = fields[3]
            elif fields[:1] == [b"$enddefinitions"]:
                break
        missing = set(instances) - set(pins)
        if missing:
            raise PowerError(f"{vcd}: no memory {' '.join(sorted(missing))} in the dump")
        for instance, names in pins.items():
            for pin in energies[instances[instance]]:
                if pin not in names:
                    raise PowerError(f"{vcd}: no clock {pin} of {instance} in the dump")
                watched.setdefault(names[pin], []).append((instance, pin))

        value = {instance: {} for instance in pins}
        readers = {}
        for instance, names in pins.items():
            for name, code in names.items():
                readers.setdefault(code, []).append((instance, name))
        energy = {instance: 0.0 for instance in pins}
        state = {}
        pending = []
        first = last = None
        for line in dump:
            head = line[:1]
            if head == b"#":
                # edges count with the values that the pins held before them
                for code, level in pending:
                    if code in watched and state.get(code, level) != level:
                        for instance, pin in watched[code]:
                            for _, condition, rise, fall in energies[instances[instance]][pin]:
                                if eval(condition, {}, {"value": value[instance]}):
                                    energy[instance] += rise if level == 1 else fall if level == 0 else 0.0
                for code, level in pending:
                    state[code] = level
                    for instance, name in readers[code]:
                        value[instance][name] = 1 if level == 1 else 0
                pending = []
                last = int(line[1:])
                first = last if first is None else first
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = line[1:].strip()
                if code in readers:
                    level = 1 if head == b"1" else 0 if head == b"0" else None
                    pending.append((code, level))
    if first is None or last <= first:
        raise PowerError(f"{vcd}: no time in the dump")
    return {instance: joules / ((last - first) * 1e-12) for instance, joules in energy.items()}


# power

def read_power(path):
    result = {"groups": {}, "annotation": {}, "memories": {}, "units": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "group":
            result["groups"][fields[1]] = dict(zip(("internal", "switching", "leakage", "total"),
                                                   map(float, fields[2:6])))
        elif fields[0] == "annotation":
            result["annotation"][fields[1]] = int(fields[2])
        elif fields[0] == "unit":
            result["units"][fields[1]] = float(fields[2]) * 1e3
        elif fields[0] == "memory":
            result["memories"][fields[1]] = fields[2] == "enabled"
    return result


def summary(result, access):
    groups = result["groups"]
    cells = sum(groups[name]["total"] for name in ("sequential", "combinational", "clock")) * 1e3
    macros = groups["macro"]["total"] * 1e3 + sum(access.values()) * 1e3
    units = dict(result["units"])
    for instance, power in access.items():
        unit = instance.split("/")[1] if instance.startswith("u_core/") else "unnamed"
        units[unit] = units.get(unit, 0.0) + power * 1e3
    return {
        "cells_mw": cells,
        "macros_mw": macros,
        "macro_access_mw": sum(access.values()) * 1e3,
        "pads_mw": groups["pad"]["total"] * 1e3,
        "total_mw": groups["total"]["total"] * 1e3 + sum(access.values()) * 1e3,
        "core_mw": cells + macros,
        "memories_enabled": sum(result["memories"].values()),
        "units_mw": units,
    }


def report(stage, database, parasitics, source, results, runs):
    lines = []
    lines.append(f"netlist {stage} ({database}), parasitics {parasitics}{f' ({source})' if source else ''}")
    lines.append("")
    lines.append(f"{'run':10} {'window ns':>17} {'bench':>6} {'cells mW':>9} {'macros mW':>10} {'pads mW':>9} "
                 f"{'total mW':>9} {'core mW':>9} {'memories':>9}")
    for run in runs:
        figure = results[run]
        lines.append(f"{run:10} {figure['window_ns'][0]:>8}-{figure['window_ns'][1]:<8} "
                     f"{'PASS' if figure['bench'] == 'PASS' else 'FAIL':>6} "
                     f"{figure['cells_mw']:9.3f} {figure['macros_mw']:10.3f} {figure['pads_mw']:9.3f} "
                     f"{figure['total_mw']:9.3f} {figure['core_mw']:9.3f} {figure['memories_enabled']:>9}")

    # units, with the four lanes and the eight queue banks each summed
    units = {}
    for run in runs:
        for unit, power in results[run]["units_mw"].items():
            unit = re.sub(r"^g_lane\[\d+\]\.(\w+)$", r"\1 x4", unit)
            unit = re.sub(r"^u_queue\d_bank\d$", "u_queue_bank x8", unit)
            units.setdefault(unit, {}).setdefault(run, 0.0)
            units[unit][run] += power
    lines.append("")
    lines.append(f"{'unit, mW':24}" + "".join(f"{run:>10}" for run in runs))
    for unit in sorted(units, key=lambda name: -units[name].get(runs[0], 0.0)):
        lines.append(f"{unit:24}" + "".join(f"{units[unit].get(run, 0.0):10.3f}" for run in runs))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--results", required=True, help="results folder of the layout flow")
    parser.add_argument("--database", help="a layout database instead of the latest stage")
    parser.add_argument("--spef", default="build/signoff/*/parasitics/slow_*.spef", help="routed parasitics at the slow corner, a pattern")
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="wire resistance and capacitance per layer")
    parser.add_argument("--sdc", help="constraints, by default those that the layout flow wrote with the database")
    parser.add_argument("--physical-cells", default="")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--harness", default="scripts/harness")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--period-ns", help="core clock period; default: the design description's first clock")
    parser.add_argument("--scope", default=SCOPE, help="instance of the design in the dump")
    parser.add_argument("--bist-slices", type=int, default=5, help="equal parts of the self-test, each measured")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads(need(args.design, "design file").read_text())
    args.period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    args.cases = {run: case_name(design, run, PowerError) for run in args.runs if run in RUNS}
    power_tcl = need(Path(__file__).with_suffix(".tcl"), "power script")
    for name in args.liberty + [args.rc]:
        need(name, "input")
    for run in args.runs:
        if run not in RUNS:
            raise PowerError(f"unknown run {run}")

    # layout snapshot and its netlist
    if args.database:
        stage = Path(args.database).stem
        parasitics = dict(STAGES).get(stage) or "placement"
        database = need(args.database, "layout database")
    else:
        stage, parasitics, database = latest_stage(args.results)
    spef = None
    if parasitics == "spef":
        spef = routed_spef(args.spef, database)
        if spef is None:
            parasitics = "extraction"
    if parasitics == "extraction":
        need(args.rcx_rules, "extraction rules")
    sdc = need(args.sdc or database.with_suffix(".sdc"), "constraints of the layout")
    snapshot = build / stage
    snapshot.mkdir(exist_ok=True)
    shutil.copyfile(database, snapshot / "layout.odb")
    shutil.copyfile(sdc, snapshot / "layout.sdc")
    netlist = snapshot / "netlist.v"
    print(f"power: {stage} ({database}), parasitics {parasitics}{f' from {spef}' if spef else ''}")
    run_layout(power_tcl, {"POWER_DB": str(snapshot / "layout.odb"), "POWER_NETLIST": str(netlist),
                           "POWER_PHYSICAL_CELLS": args.physical_cells}, snapshot / "netlist.log")
    need(netlist, "netlist written from the layout")

    macros = design.get("macros", [])
    energies = clock_energies(args.liberty, macros)
    instances = macro_instances(netlist, macros)
    if not instances:
        raise PowerError(f"no memory of {' '.join(macros)} in {netlist}")

    file_list = snapshot / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in source_files(args, design, netlist)))

    environment = {"POWER_DB": str(snapshot / "layout.odb"),
                   "POWER_LIBERTY": " ".join(str(Path(name).resolve()) for name in args.liberty),
                   "POWER_RC": str(Path(args.rc).resolve()), "POWER_SDC": str(snapshot / "layout.sdc"),
                   "POWER_PARASITICS": parasitics, "POWER_SPEF": str(spef or snapshot / "extracted.spef"),
                   "POWER_RCX_RULES": str(Path(args.rcx_rules).resolve()), "POWER_SCOPE": args.scope,
                   "POWER_MACROS": " ".join(macros),
                   "POWER_MACRO_CLOCKS": " ".join(sorted({pin for pins in energies.values() for pin in pins}))}
    results = {}
    for run in args.runs:
        # a first run finds the window, and one more for each dump
        text, verdict, seconds = simulate(args, file_list, run, [], snapshot / f"{run}.log")
        window = measurement_window(text, verdict, run)
        print(f"power: {run}: bench {verdict}, window {window[0]} to {window[1]} ns, simulated in {seconds:.0f} s")
        dumps = [(run, window)]
        if run == "bist" and args.bist_slices > 1:
            step = (window[1] - window[0]) // args.bist_slices
            dumps += [(f"bist_{index + 1}", (window[0] + index * step, window[0] + (index + 1) * step))
                      for index in range(args.bist_slices)]

        for name, dump_window in dumps:
            vcd = snapshot / f"{name}.vcd"
            raw = snapshot / f"{name}.raw.vcd"
            plusargs = [f"+power_vcd={raw}", f"+power_from_ns={dump_window[0]}", f"+power_to_ns={dump_window[1]}"]
            dumped, dumped_verdict, seconds = simulate(args, file_list, run, plusargs, snapshot / f"{name}.dump.log")
            if measurement_window(dumped, dumped_verdict, run) != window:
                raise PowerError(f"{name}: the dumping run's window differs from {window}")
            marks = dict(re.findall(r"^POWER dump_(from|to)_ns (\d+)$", dumped, re.M))
            dumped_window = (int(marks.get("from", -1)), int(marks.get("to", -1)))
            if dumped_window != dump_window:
                raise PowerError(f"{name}: the dump covers {dumped_window} ns, not {dump_window} ns")
            need(raw, "dump")
            prepare_dump(raw, vcd, dump_window)

            result_file = snapshot / f"{name}.power"
            result_file.unlink(missing_ok=True)
            run_layout(power_tcl, dict(environment, POWER_VCD=str(vcd), POWER_RESULT=str(result_file)),
                       snapshot / f"{name}.power.log")
            result = read_power(need(result_file, "power result"))
            if len(result["memories"]) != len(instances):
                raise PowerError(f"{name}: {len(result['memories'])} memories analysed, the netlist has "
                                 f"{len(instances)}")
            figure = summary(result, access_power(vcd, instances, energies))
            figure.update(window_ns=list(dump_window), bench=verdict, dump_bench=dumped_verdict,
                          annotation=result["annotation"])
            results[name] = figure
            print(f"power: {name}: dumped in {seconds:.0f} s, core {figure['core_mw']:.3f} mW")

            # the extraction is done once and read back for the other dumps
            if environment["POWER_PARASITICS"] == "extraction":
                environment["POWER_PARASITICS"] = "spef"

    lines = report(stage, database, parasitics, spef, results, list(results))
    verdict = 0
    targets = []
    if "workload" in results:
        full = results["workload"]
        lines.append("")
        if "idle" in results:
            ratio = results["idle"]["cells_mw"] / full["cells_mw"]
            met = ratio <= IDLE_TARGET and results["idle"]["memories_enabled"] == 0
            detail = (f"idle cells / full load cells: {100 * ratio:.1f}% (at most {100 * IDLE_TARGET:.0f}%), "
                      f"{results['idle']['memories_enabled']} memories enabled")
            lines.append(f"{detail}: {'met' if met else 'MISSED'}")
            targets.append(("power_idle", met, f"{detail}, {results['idle']['cells_mw']:.3f} over "
                                               f"{full['cells_mw']:.3f} mW"))
            verdict |= not met
        if "partial" in results:
            ratio = results["partial"]["core_mw"] / full["core_mw"]
            met = ratio <= PARTIAL_TARGET
            detail = f"partial core / full load core: {100 * ratio:.1f}% (at most {100 * PARTIAL_TARGET:.0f}%)"
            lines.append(f"{detail}: {'met' if met else 'MISSED'}")
            targets.append(("power_partial", met, f"{detail}, {results['partial']['core_mw']:.3f} over "
                                                  f"{full['core_mw']:.3f} mW"))
            verdict |= not met
        if "bist" in results:
            slices = [name for name in results if name.startswith("bist_")]
            heaviest = max(slices, key=lambda name: results[name]["core_mw"]) if slices else "bist"
            heavier = "bist" if max(results["bist"]["core_mw"], results[heaviest]["core_mw"]) > full["core_mw"] \
                else "workload"
            lines.append(f"core power: self-test {results['bist']['core_mw']:.3f} mW, its heaviest slice "
                         f"{heaviest} {results[heaviest]['core_mw']:.3f} mW, full load {full['core_mw']:.3f} mW; "
                         f"heavier: {heavier}")
    lines.append(f"parasitics: {'extracted' if parasitics in ('spef', 'extraction') else 'an estimate'} "
                 f"({parasitics})")
    (build / "power.rpt").write_text("\n".join(lines) + "\n")
    (build / "power.json").write_text(json.dumps(
        {"stage": stage, "database": str(database), "parasitics": parasitics, "spef": str(spef) if spef else None,
         "runs": results}, indent=2) + "\n")
    print("\n".join(lines))
    # each ratio under its own key, as the sign-off verdict and signoff/pending name it
    for key, met, detail in targets:
        print(f"{'PASS' if met else 'FAIL'} {key}: {detail}")
    print(f"{'FAIL' if verdict else 'PASS'} power targets")
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PowerError as error:
        print(f"FAIL power: {error}")
        sys.exit(1)
