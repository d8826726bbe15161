#!/usr/bin/env python3
"""Fabric reset of an arriving stream in Icarus Verilog, with the cut reaching infl_stream's registers one core edge apart."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/cut_tb.sv"
SOURCES = ["common/infl_pkg.sv", "common/infl_sync.sv", "common/infl_reset_sync.sv", "top/infl_reset_control.sv",
           "top/infl_stream.sv"]

# Every line the bench may print
PATTERNS = {
    "closed": r"CLOSED (\w+) open=(\S+) write=(\S+) retire=(\S+) stored=(\S+)",
    "cut": r"CUT write=(\S+) retire=(\S+) open=(\S+) arriving=(\S)",
    "split": r"SPLIT change=([\d.]+) edge=([\d.]+) cut=(\S) arriving_next=(\S) push_end=(\S) held=(\S)",
    "taken": r"TAKEN (\d+) of (\d+)",
    "model": r"MODEL skew=(\d+) changes=(\d+)",
    "unknown": r"UNKNOWN edges=(\d+)",
    "pass": r"PASS",
    "fail": r"FAIL (.+)",
    "fatal": r"FATAL: \S+: stream cut check failed",
    "time": r"\s+Time: \d+\s+Scope: \S+",
}
PHASES = {"short": "after the one-word streams", "long": "after the long stream", "cut": "after the cut",
          "next": "after the next stream"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="the rtl folder to simulate (default the repository's)")
    parser.add_argument("--out", default="build/cut_sim")
    parser.add_argument("--no-skew", action="store_true", help="leave the skew model off (the zero-delay outcome)")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for the compile and for the run")
    return parser.parse_args()


class Failure(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def simulate(rtl, out, options):
    """Compile and run the bench. Returns (lines, failure or None)."""
    sources = [rtl / name for name in SOURCES]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        raise Failure(f"no such file: {missing[0]}")

    out.mkdir(parents=True, exist_ok=True)
    image = out / "cut_tb.vvp"
    status, output = run(["iverilog", "-g2012", "-o", str(image), "-s", "cut_tb", *map(str, sources), str(BENCH)],
                         out / "compile.log", options.timeout)
    if status != 0:
        raise Failure(f"iverilog exited {status}, see {out / 'compile.log'}")

    # Icarus widens the sensitivity of some always_comb blocks and says so, which changes no result.
    notes = [line for line in output.splitlines() if line.strip()]
    others = [line for line in notes if "constant selects in always_* processes" not in line]
    if others:
        raise Failure(f"{len(others)} compiler messages, first: {others[0]}")

    plusargs = ["+skew=0"] if options.no_skew else []
    status, output = run(["vvp", "-n", str(image), *plusargs], out / "run.log", options.timeout)
    return judge(output, status)


def judge(output, status):
    found, ordered = {}, []
    for line in output.splitlines():
        kind = next((kind for kind, pattern in PATTERNS.items() if re.fullmatch(pattern, line)), None)
        if kind is None:
            raise Failure(f"unexpected line from the bench: {line!r}")
        match = re.fullmatch(PATTERNS[kind], line)
        found.setdefault(kind, []).append(match)
        ordered.append((kind, match))

    verdicts = ("pass" in found) + ("fail" in found)
    if verdicts != 1 or not all(kind in found for kind in ("cut", "taken", "model", "unknown")):
        raise Failure(f"the bench's report is incomplete (vvp exited {status})")
    if ("pass" in found) != (status == 0):
        raise Failure(f"the bench's verdict does not match its exit status {status}")

    skew, changes = int(found["model"][0][1]), int(found["model"][0][2])
    splits = len(found.get("split", []))
    if splits != (changes if skew else 0):
        raise Failure(f"the skew model split {splits} edges for {changes} changes of fabric_cut")
    if not skew:
        lines = [f"skew model off (--no-skew), {changes} change(s) of fabric_cut between core edges seen"]
    elif changes == 0:
        lines = ["skew model idle: fabric_cut never changed between core edges"]
    else:
        lines = [f"skew model: {changes} change(s) of fabric_cut between core edges"]

    for kind, match in ordered:
        if kind == "split":
            lines.append(f"split at the core edge of {match[2]} ns after the change at {match[1]} ns: "
                         f"arriving_next {match[4]}, push_end held at {match[6]} where the new value gives {match[5]}")
        elif kind == "cut":
            lines.append(f"before the cut: write_pointer {match[1]}, retire_pointer {match[2]}, "
                         f"open_count {match[3]}, arriving {match[4]}")
        elif kind == "closed":
            lines.append(f"{PHASES.get(match[1], match[1])}: open_count {match[2]}, write_pointer {match[3]}, "
                         f"retire_pointer {match[4]}, stored_words {match[5]}")
        elif kind == "taken":
            lines.append(f"next stream after the cut: {match[1]} of {match[2]} words taken")
        elif kind == "unknown":
            lines.append(f"unknown control state at {match[1]} core edges")
    return lines, found["fail"][0][1] if "fail" in found else None


def main():
    options = arguments()
    started = time.time()
    out = (ROOT / options.out).resolve()
    rtl = (ROOT / options.rtl).resolve()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not on PATH")
            return 1

    print(f"rtl: {rtl}")
    try:
        lines, failure = simulate(rtl, out, options)
    except Failure as error:
        lines, failure = [], str(error)
    for line in lines:
        print(line)
    print(f"run time {time.time() - started:.1f} s")
    print(f"FAIL: {failure}" if failure else "PASS")
    return 1 if failure else 0


if __name__ == "__main__":
    sys.exit(main())
