#!/usr/bin/env python3
"""Core root gate and output select gate of the gravina_pda RTL in the idle run's measurement window."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SIMULATION_SECONDS = 1800
BENCH_TOP = "gravina_pda_tb"
HARNESS_TOP = "root_gate_window"
BUNCH_PERIOD_NS = 25.0

# The select gate closes three bunch cycles after a frame's last symbol and
# opens one cycle before a frame's first, so a window without frames or resets
# may hold those four cycles at its ends.
SELECT_OPEN_LIMIT = 4


class CheckError(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise CheckError(f"no {what}: {path}")
    return Path(path).resolve()


def rtl_files(design, root, build, patch):
    files = [need(root / name, "RTL source") for name in design["files"]]
    if patch is None:
        return files

    # a patched copy of the RTL in the build area
    copy = build / "rtl_patched"
    shutil.rmtree(copy, ignore_errors=True)
    for name in design["files"]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(root / name, copy / name)
    command = ["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [copy / name for name in design["files"]]


def source_files(args, design, root, build):
    files = [need(Path(args.sram_models) / f"{macro}.v", "memory model") for macro in design.get("macros", [])]
    behavioral = sorted(Path(args.sram_models).glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v"))
    if not behavioral:
        raise CheckError(f"no behavioral memory core in {args.sram_models}")
    files += [path.resolve() for path in behavioral]
    files.append(need(args.cell_models, "cell models"))
    files.append(need(Path(args.harness) / "sg13g2_slgcp_1.v", "clock gate model"))
    files += rtl_files(design, root, build, args.patch)
    files += [need(root / name, "testbench source") for name in design["bench"]["files"]]
    files.append(need(Path(args.harness) / f"{HARNESS_TOP}.sv", "harness"))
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


# the testbench reads its case files from the repository's root
def simulate(args, root, file_list, plusargs, log):
    command = os.environ.get("SIM_COMMAND")
    if not command:
        raise CheckError("SIM_COMMAND is not set")
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOPS=f"{BENCH_TOP} {HARNESS_TOP}",
                       SIM_PLUSARGS=" ".join([f"+test={args.case}", f"+period_ns={args.period_ns}"] + plusargs))
    with open(log, "w") as output:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, cwd=root, timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran longer than {SIMULATION_SECONDS} s, see {log}")
    text = log.read_text()
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, re.M)
    if not verdict:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"the testbench gave no verdict (status {status}), see {log}\n{tail}")
    if verdict[-1] != "PASS" or status != 0:
        raise CheckError(f"the {args.run} run ended with BENCH {verdict[-1]} and status {status}, see {log}")
    return text


def window(text, log):
    figures = dict(re.findall(r"^FIGURE (window_from_ns|window_to_ns) (\d+)$", text, re.M))
    if len(figures) != 2:
        raise CheckError(f"the testbench printed no measurement window, see {log}")
    return int(figures["window_from_ns"]), int(figures["window_to_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--harness", default="scripts/harness")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--run", default="idle")
    parser.add_argument("--period-ns", type=float, help="core clock period; default: the design description's first clock")
    args = parser.parse_args()

    design_path = Path(args.design).resolve()
    design = json.loads(design_path.read_text())
    args.period_ns = args.period_ns or design["clocks"][0]["period_ns"]
    args.case = case_name(design, args.run, CheckError)
    root = design_path.parent
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in source_files(args, design, root, build)))
    if args.patch:
        print(f"root gate check: RTL patched with {args.patch}")

    # a first run finds the window, a second one counts the edges in it
    log = build / f"{args.run}.log"
    first, last = window(simulate(args, root, file_list, [], log), log)
    print(f"root gate check: {args.run} run, measurement window {first} to {last} ns")

    log = build / f"{args.run}.count.log"
    text = simulate(args, root, file_list, [f"+root_gate_from_ns={first}", f"+root_gate_to_ns={last}"], log)
    if window(text, log) != (first, last):
        raise CheckError(f"the counting run's window differs from {first} to {last} ns, see {log}")
    marks = dict(re.findall(r"^ROOT GATE (from|to)_ns (\d+)$", text, re.M))
    if (int(marks.get("from", -1)), int(marks.get("to", -1))) != (first, last):
        raise CheckError(f"the harness did not count from {first} to {last} ns, see {log}")
    counts = re.findall(r"^ROOT GATE core_clk (\d+) core_gclk (\d+)$", text, re.M)
    select_counts = re.findall(r"^ROOT GATE bunch_clk (\d+) select_clk (\d+)$", text, re.M)
    if not counts or not select_counts:
        raise CheckError(f"the harness printed no edge counts, see {log}")
    core, opened = map(int, counts[-1])
    bunch, selected = map(int, select_counts[-1])

    # a window without its clock cycles means that the harness missed the clock
    expected = (last - first) / args.period_ns
    if abs(core - expected) > 2:
        raise CheckError(f"{core} core_clk edges in the window, {expected:.0f} expected")
    expected = (last - first) / BUNCH_PERIOD_NS
    if abs(bunch - expected) > 2:
        raise CheckError(f"{bunch} bunch_clk edges in the window, {expected:.0f} expected")

    failed = False
    share = 100.0 * opened / core
    print(f"root gate check: core_gclk rises in {opened} of {core} core_clk cycles ({share:.1f}%)")
    if opened:
        print(f"FAIL root gate check: the root gate is open in {opened} of {core} core cycles "
              f"of the {args.run} window, and must stay closed")
        failed = True
    else:
        print(f"PASS root gate check: the root gate is closed in all {core} core cycles of the {args.run} window")

    share = 100.0 * selected / bunch
    print(f"root gate check: select_clk rises in {selected} of {bunch} bunch_clk cycles ({share:.1f}%)")
    if selected > SELECT_OPEN_LIMIT:
        print(f"FAIL root gate check: the select gate is open in {selected} of {bunch} bunch cycles "
              f"of the {args.run} window, at most {SELECT_OPEN_LIMIT} allowed")
        failed = True
    else:
        print(f"PASS root gate check: the select gate is open in {selected} of {bunch} bunch cycles "
              f"of the {args.run} window, at most {SELECT_OPEN_LIMIT} allowed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL root gate check: {error}")
        sys.exit(1)
