#!/usr/bin/env python3
"""Cross-checks of the reference model against zlib and the case files."""

import argparse
import filecmp
import os
import subprocess
import sys
import tempfile
import time

from deflate import OK, STATUS_NAMES, tokens_to_bytes
from inflate import decode_stream
from tables import decode_stream_tables
import casefile
import lane_model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
GENERATOR = os.path.join(ROOT, "tests", "cases", "generate.py")


class Checks:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
            print("FAIL " + message)


def check_up_to_date(checks, directory, scratch):
    fresh = os.path.join(scratch, "cases")
    os.makedirs(fresh)
    run = subprocess.run([sys.executable, GENERATOR, "--out", fresh],
                         capture_output=True, text=True)
    checks.expect(run.returncode == 0, "generator failed: " + run.stderr.strip()[-300:])
    if run.returncode:
        return

    def generated(folder):
        return sorted(name for name in os.listdir(folder)
                      if name.endswith(".hex") or name == "manifest.txt")

    expected, present = generated(fresh), generated(directory)
    for name in sorted(set(expected) - set(present)):
        checks.expect(False, "%s is missing from %s" % (name, directory))
    for name in sorted(set(present) - set(expected)):
        checks.expect(False, "%s is not written by the generator" % name)
    for name in sorted(set(expected) & set(present)):
        same = filecmp.cmp(os.path.join(fresh, name), os.path.join(directory, name),
                           shallow=False)
        checks.expect(same, "%s differs from the generator's output" % name)


def check_case(checks, directory, name):
    data, fmt, tokens, info = casefile.read_case(directory, name)
    decoded, status, blocks = decode_stream(data, fmt)
    checks.expect(decoded == tokens, "%s: decoder tokens differ from the file" % name)
    checks.expect(status == info[3], "%s: status %s, file says %s" % (
        name, STATUS_NAMES.get(status), STATUS_NAMES.get(info[3])))
    recomputed = casefile.case_info(data, fmt, decoded, status, blocks)
    checks.expect(recomputed == info, "%s: info differs from the decode" % name)

    table_tokens, table_status = decode_stream_tables(data, fmt)
    checks.expect(table_tokens == decoded and table_status == status,
                  "%s: table-driven decode differs from the plain decoder" % name)

    if status == OK:
        try:
            reference = casefile.zlib_inflate(data, fmt)
        except Exception as error:
            reference = None
            checks.expect(False, "%s: zlib rejects a valid stream (%s)" % (name, error))
        if reference is not None:
            checks.expect(tokens_to_bytes(decoded) == reference,
                          "%s: tokens do not rebuild zlib's output" % name)


def check_lane_model(checks, directory, names):
    for name in names:
        count = 0
        try:
            for block, reader, expected in lane_model.measured_blocks(directory, name):
                count += 1
                lane_model.simulate_block(block, reader, expected, "c")
        except (AssertionError, OSError, ValueError) as error:
            checks.expect(False, "%s: lane model: %s" % (name, error))
            continue
        checks.expect(count > 0, "%s: no measured block for the lane model" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "model"))
    args = parser.parse_args()
    started = time.time()
    checks = Checks()

    names = casefile.case_names(args.cases) if os.path.isdir(args.cases) else []
    checks.expect(bool(names), "no case files in %s" % args.cases)

    os.makedirs(args.scratch, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.scratch) as scratch:
        check_up_to_date(checks, args.cases, scratch)
    for name in names:
        try:
            check_case(checks, args.cases, name)
        except Exception as error:
            checks.expect(False, "%s: %s" % (name, error))
    model_names = [name for _, group in lane_model.CLASSES for name in group]
    check_lane_model(checks, args.cases, model_names)

    print("%d cases, %d checks passed, %d failed, %.1f s" % (
        len(names), checks.passed, len(checks.failures), time.time() - started))
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
