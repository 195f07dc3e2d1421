#!/usr/bin/env python3
"""Trigger latency at 1 MHz and full load: runs the latency cases in the bench
binary and judges the first one named, reporting the others beside it.

    scripts/trigger_latency.py --bench BINARY --period NS --logs FOLDER TEST [TEST ...]

A case holds when the run ends with BENCH PASS, NO_SLOT and MISSING read 0
and every trigger gave a frame without flags. A run that does not end, gives
no result or whose reads cannot be found fails."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases")
CHIP_INFO = 0x00
NO_SLOT = 0x12
MISSING = 0x13
LATE = 0x14
LANES = 4

NAME = re.compile(r"latency_(\d+)us")
READ = re.compile(r"^register 0x([0-9a-f]{2}) read 0x(\S+)$", re.M)
FRAME = re.compile(r"^frame of trigger \d+ from cycle \d+: \d+ words, flags 0x([0-9a-f]{4})(, cut)?\s*$", re.M)
RESULT = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)
ASSERTION = re.compile(r"Assertion failed in gravina_pda_tb\.dut|\[ProcAssertFail\]")


class Case:
    def __init__(self, test):
        self.test = test
        match = NAME.search(test)
        self.latency = int(match.group(1)) if match else None
        self.problem = None
        self.triggers = None
        self.slots = None
        self.no_slot = None
        self.missing = None
        self.late = None
        self.frames = 0
        self.complete = 0
        self.passed = False

    @property
    def holds(self):
        return (self.problem is None and self.passed and self.no_slot == 0 and self.missing == 0
                and self.complete == self.triggers)

    def figure(self):
        if self.problem is not None:
            return self.problem
        return "NO_SLOT %d of %d triggers, MISSING %d of %d lane fragments, LATE %d, %d of %d frames without flags, bench %s" % (
            self.no_slot, self.triggers, self.missing, LANES * self.triggers, self.late, self.complete, self.frames,
            "PASS" if self.passed else "FAIL")


def trigger_count(path):
    count = 0
    for line in path.read_text().splitlines():
        if line and not line.startswith("//") and int(line, 16) >> 16 & 1:
            count += 1
    return count


def reads_of(log, address, name):
    values = [value for found, value in READ.findall(log) if int(found, 16) == address]
    if len(values) != 1:
        raise ValueError("%s read %d times" % (name, len(values)))
    try:
        return int(values[0], 16)
    except ValueError:
        raise ValueError("%s reads 0x%s" % (name, values[0]))


def run_case(case, bench, period, logs, seconds):
    files = [CASES / (case.test + suffix) for suffix in (".stim.hex", ".ops.hex", ".frames.hex")]
    missing_files = [path.name for path in files if not path.is_file() or path.stat().st_size == 0]
    if case.latency is None:
        case.problem = "no latency in the case name %s" % case.test
        return
    if missing_files:
        case.problem = "no case files %s" % ", ".join(missing_files)
        return
    case.triggers = trigger_count(files[0])

    log_path = logs / (case.test + ".log")
    command = [str(bench), "+test=" + case.test, "+period_ns=%s" % period, "+verbose"]
    try:
        with open(log_path, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        case.problem = "the run did not end within %d s, log in %s" % (seconds, log_path)
        return
    except OSError as error:
        case.problem = "cannot run %s (%s)" % (bench, error.strerror)
        return
    log = log_path.read_text(errors="replace")

    if "core_clk %.3f ns" % float(period) not in log:
        case.problem = "the run did not start at %s ns, log in %s" % (period, log_path)
        return
    results = RESULT.findall(log)
    if not results or "watchdog" in results[-1][1]:
        case.problem = "no result, exit status %d, log in %s" % (status, log_path)
        return
    try:
        case.slots = reads_of(log, CHIP_INFO, "CHIP_INFO") >> 16 & 0x1F
        case.no_slot = reads_of(log, NO_SLOT, "NO_SLOT") & 0xFFFF
        case.missing = reads_of(log, MISSING, "MISSING") & 0xFFFF
        case.late = reads_of(log, LATE, "LATE") & 0xFFFF
    except ValueError as error:
        case.problem = "%s, log in %s" % (error, log_path)
        return
    for flags, cut in FRAME.findall(log):
        case.frames += 1
        if int(flags, 16) == 0 and not cut:
            case.complete += 1
    case.passed = results[-1][0] == "PASS" and status == 0 and not ASSERTION.search(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench binary")
    parser.add_argument("--period", required=True, help="core clock period in ns")
    parser.add_argument("--logs", required=True, help="folder of the run logs")
    parser.add_argument("--seconds", type=int, default=600, help="wall-clock limit of one run")
    parser.add_argument("tests", nargs="+", help="latency cases, the one to judge first")
    arguments = parser.parse_args()
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    cases = [Case(test) for test in arguments.tests]
    for case in cases:
        run_case(case, arguments.bench, arguments.period, logs, arguments.seconds)

    judged = cases[0]
    slots = "%d slots" % judged.slots if judged.slots is not None else "its slots"
    line = "%s trigger latency: %s us of front-end latency at 1 MHz and full load with %s: %s" % (
        "PASS" if judged.holds else "FAIL", judged.latency, slots, judged.figure())
    if not judged.holds:
        line += " (the requirement: NO_SLOT 0, MISSING 0, every frame complete)"
    for case in cases[1:]:
        line += "; %s us: %s" % (case.latency, case.figure())
    holding = [case.latency for case in cases if case.holds]
    line += "; largest that holds: %s" % ("%d us" % max(holding) if holding else "none")
    print(line)
    return 0 if judged.holds else 1


if __name__ == "__main__":
    sys.exit(main())
