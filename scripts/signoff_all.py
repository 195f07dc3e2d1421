#!/usr/bin/env python3
"""Whole sign-off of the chip: the build, the sign-off command and every
project check, each run to its end, and one verdict over all of them.

    scripts/signoff_all.py [--clean BUILD] [--build "TARGETS"] [--signoff "COMMAND"]
                           --pending signoff/pending --config NAME --logs FOLDER KEY=TARGET|KEY,KEY=TARGET ...

A target with one key passes or fails by its exit status. A target with
several keys must print a 'PASS KEY: ...' or 'FAIL KEY: ...' line for each.
The verdict fails on any failure that signoff/pending does not list under
NAME.KEY, where NAME is the sign-off configuration's name; rows of other
configurations are not read. The sign-off command's own rows carry colons, and its
verdict (SIGNOFF OPEN when every failure is pending) stands for them."""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

RESULT = re.compile(r"^(PASS|FAIL) (\w+): (.*)$")
SIGNOFF_VERDICT = re.compile(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*")
KEY = re.compile(r"^\w+$")


class VerdictError(Exception):
    pass


def read_pending(path, config):
    """{key: reason} of the project's own rows for one configuration, and the
    number of rows of other configurations."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise VerdictError(f"{path}: cannot read ({error.strerror})")
    rows = {}
    others = 0
    for number, line in enumerate(lines, 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        name, _, key = words[0].partition(".")
        if len(words) < 2 or not KEY.match(name) or not KEY.match(key):
            raise VerdictError(f"{path}:{number}: a row needs a configuration, a key and a reason "
                               f"(NAME.KEY REASON): '{line.strip()}'")
        if name == config:
            rows[key] = words[1].strip()
        else:
            others += 1
    return rows, others


def parse_items(items):
    """[(keys, target)] from KEY=TARGET and KEY,KEY=TARGET."""
    parsed = []
    for item in items:
        keys, _, target = item.partition("=")
        keys = keys.split(",")
        if not target or not all(KEY.match(key) for key in keys):
            raise VerdictError(f"unreadable check '{item}': KEY=TARGET or KEY,KEY=TARGET")
        parsed.append((keys, target))
    return parsed


# Only the folder's contents go, so that a build folder that is a link to a
# cache stays a link.
def empty(folder):
    root = Path(folder).resolve()
    repository = Path(__file__).resolve().parents[1]
    if root == Path(root.anchor) or root == Path.home() or repository.is_relative_to(root):
        raise VerdictError(f"refusing to empty {folder} ({root})")
    if not root.is_dir():
        return
    for child in root.iterdir():
        if child.is_dir() and not child.is_symlink():
            shutil.rmtree(child)
        else:
            child.unlink()
    print(f"signoff_all: emptied {folder}")


def run(name, command, log):
    print(f"signoff_all: {name}: {command} (log {log})", flush=True)
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL).returncode
    lines = Path(log).read_text(errors="replace").splitlines()
    print(f"signoff_all: {name}: exit status {status} after {time.time() - started:.0f} s", flush=True)
    return status, lines


def last_result(lines):
    for line in reversed(lines):
        if line.startswith(("PASS", "FAIL")):
            return line
    return next((line for line in reversed(lines) if line.strip()), "no output")


def judge_signoff(status, lines):
    found = [match.group(0) for line in lines[-20:] for match in [SIGNOFF_VERDICT.search(line)] if match]
    verdict = found[-1] if found else ""
    if status == 0 and verdict.startswith("SIGNOFF PASS"):
        return "pass", verdict
    if status == 0 and verdict.startswith("SIGNOFF OPEN"):
        return "open", verdict
    return "fail", f"exit status {status}, {verdict or 'no SIGNOFF verdict in its last lines'}"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--config", required=True, help="the sign-off configuration's name, whose rows are read")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--clean", metavar="BUILD", help="empty the build folder first")
    parser.add_argument("--build", metavar="TARGETS", help="make targets of the layout and its views")
    parser.add_argument("--signoff", metavar="COMMAND", help="the sign-off command line")
    parser.add_argument("checks", nargs="*", metavar="KEY=TARGET")
    options = parser.parse_args(argv)

    try:
        pending, others = read_pending(options.pending, options.config)
        items = parse_items(options.checks)
        if options.clean:
            empty(options.clean)
    except VerdictError as error:
        print(f"VERDICT FAIL: {error}")
        return 1
    logs = Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # key: (state, detail), state pass, fail or open
    results = {}
    stopped = None
    if options.build:
        status, lines = run("build", f"{options.make} {options.build}", logs / "build.log")
        results["build"] = ("pass", "") if status == 0 else ("fail", f"exit status {status}, {last_result(lines)}")
        if status:
            stopped = "not run, the build failed"

    if options.signoff:
        if stopped:
            results["signoff"] = ("fail", stopped)
        else:
            status, lines = run("signoff", options.signoff, logs / "signoff.log")
            results["signoff"] = judge_signoff(status, lines)

    for keys, target in items:
        if stopped:
            for key in keys:
                results[key] = ("fail", stopped)
            continue
        status, lines = run(",".join(keys), f"{options.make} {shlex.quote(target)}", logs / f"{'+'.join(keys)}.log")
        if len(keys) == 1:
            results[keys[0]] = ("pass", "") if status == 0 else ("fail", f"exit status {status}, {last_result(lines)}")
            continue
        found = {}
        for line in lines:
            match = RESULT.match(line)
            if match and match.group(2) in keys:
                found[match.group(2)] = (match.group(1), match.group(3))
        for key in keys:
            if key not in found:
                results[key] = ("fail", f"no result for {key} from make {target} (exit status {status}, "
                                        f"{last_result(lines)})")
            elif found[key][0] == "FAIL":
                results[key] = ("fail", found[key][1])
            elif status and all(found.get(other, ("FAIL",))[0] == "PASS" for other in keys):
                results[key] = ("fail", f"make {target} ended with exit status {status} although every result passed")
            else:
                results[key] = ("pass", found[key][1])

    # verdict, a line a key
    print("")
    unpended, held = [], []
    for key, (state, detail) in results.items():
        if key == "signoff" and state == "open":
            print(f"FAIL {key} (pending: its own rows in {options.pending}; {detail})")
            held.append(key)
        elif state == "pass" and key in pending:
            print(f"FAIL {key}: passes, but {options.pending} still lists it; remove the row")
            unpended.append(key)
        elif state == "pass":
            print(f"PASS {key}")
        elif key in pending:
            print(f"FAIL {key} (pending: {pending[key]})")
            held.append(key)
        else:
            print(f"FAIL {key}: {detail}")
            unpended.append(key)
    for key in pending:
        if key not in results:
            print(f"NOTE {key}: {options.pending} lists it, but no step of this run has the key")
    if others:
        print(f"NOTE {others} rows of {options.pending} belong to other configurations and are not read")

    scope = "build, sign-off command and project checks" if options.build and options.signoff else \
        ", ".join(part for part, given in (("build", options.build), ("sign-off command", options.signoff),
                                           ("project checks", items)) if given) + " alone"
    if unpended:
        print(f"VERDICT FAIL: {len(unpended)} of {len(results)} results fail and are not pending "
              f"({', '.join(unpended)}); {scope}")
        return 1
    if held:
        print(f"VERDICT OPEN: every failure is pending ({', '.join(held)}), {len(results) - len(held)} of "
              f"{len(results)} results pass; {scope}")
        return 0
    print(f"VERDICT PASS: all {len(results)} results pass; {scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
