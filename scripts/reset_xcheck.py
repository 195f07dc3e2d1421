#!/usr/bin/env python3
"""Four-state reset check of the gravina_pda RTL."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

SIMULATION_SECONDS = 1800
HARNESS_TOP = "reset_xcheck_tb"


class CheckError(Exception):
    pass


def sram_models(design, sram_dir):
    files = []
    for macro in design.get("macros", []):
        model = Path(sram_dir) / f"{macro}.v"
        if not model.exists():
            raise CheckError(f"no model {model}")
        files.append(model)
    files.extend(sorted(Path(sram_dir).glob("RM_IHPSG13_*_core_behavioral_bm_bist*.v")))
    return files


def rtl_files(design, root, build, patch):
    files = [root / name for name in design["files"]]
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


def run_seed(command, file_list, build, seed, check_ns):
    environment = dict(os.environ, SIM_FILES=str(file_list), SIM_TOP=HARNESS_TOP, SIM_SEED=str(seed),
                       SIM_PLUSARGS=f"+check_ns={check_ns}")
    log = build / f"seed_{seed}.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["bash", "-c", command], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, cwd=build, timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran longer than {SIMULATION_SECONDS} s, see {log}")
    lines = [line[len("xcheck: "):] for line in log.read_text().splitlines() if line.startswith("xcheck: ")]
    verdict = lines[-1] if lines and lines[-1].split()[0] in ("PASS", "FAIL") else None
    return status, lines, verdict, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--harness", default="scripts/harness")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--check-ns", type=int, default=10000)
    args = parser.parse_args()

    command = os.environ.get("SIM_COMMAND")
    if not command:
        raise CheckError("SIM_COMMAND is not set")
    design_path = Path(args.design).resolve()
    design = json.loads(design_path.read_text())
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    files = sram_models(design, args.sram_models)
    files += [Path(args.cell_models), Path(args.harness) / "sg13g2_slgcp_1.v"]
    files += rtl_files(design, design_path.parent, build, args.patch)
    files.append(Path(args.harness) / f"{HARNESS_TOP}.sv")
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    if args.patch:
        print(f"reset check: RTL patched with {args.patch}")

    failed = []
    for seed in args.seeds:
        status, lines, verdict, log = run_seed(command, file_list, build, seed, args.check_ns)
        for line in lines[:-1] if verdict else lines:
            print(f"seed {seed}: {line}")
        if verdict is None:
            tail = "\n".join(log.read_text().splitlines()[-20:])
            print(f"seed {seed}: FAIL the simulation ended with status {status} and no verdict, see {log}\n{tail}")
            failed.append(seed)
        elif status != 0:
            print(f"seed {seed}: FAIL the simulation ended with status {status} after '{verdict}', see {log}")
            failed.append(seed)
        else:
            print(f"seed {seed}: {verdict}")
            if verdict.startswith("FAIL"):
                failed.append(seed)

    if failed:
        print(f"FAIL reset check: {len(failed)} of {len(args.seeds)} seeds failed ({' '.join(map(str, failed))})")
        return 1
    print(f"PASS reset check: out_clk, out_data, ring_out and status known and out_data idle, "
          f"late in reset and for {args.check_ns} ns after it, with {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL reset check: {error}")
        sys.exit(1)
