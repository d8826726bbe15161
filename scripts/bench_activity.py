#!/usr/bin/env python3
"""Switching activity of the RTL in the virus and workload runs, as SAIF for power_ratio.py.

bench_activity.py [--out FOLDER] [--tests virus workload]
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODELS = ["rtl/models/fakeram_256x64.v", "rtl/models/fakeram7_256x32.v", "rtl/models/fakeram_256x128.v"]

# The bench is instantiated under a wrapper that starts the trace at the first token beat, so that both runs are
# averaged over their decoding and not over the table loads before it. The kit's clock gate model is built on a
# primitive with timing checks that Verilator cannot use, so the wrapper brings a plain one.
WRAPPER = """`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_gate;
  always_latch
    if (!CLK)
      open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module power_trace;
  catalina_infl_tb bench ();
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    wait (bench.token_valid != 0);
    $display("ACTIVITY from %0.1f", $realtime);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end
  final $display("ACTIVITY to %0.1f", $realtime);
endmodule
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--tests", nargs="+", default=["virus", "workload"])
    return parser.parse_args()


def build(out):
    design = json.loads((ROOT / "designs/catalina_infl.json").read_text())
    sources = [ROOT / name for name in design["files"] + MODELS + design["bench"]["files"]]
    wrapper = out / "power_trace.sv"
    wrapper.write_text(WRAPPER)
    binary = out / "obj/Vpower_trace"
    # With tracing on, Verilator 5.046 stops with an internal error in V3Localize on the bench's clock generator
    # unless its gate optimization is off.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-fno-gate", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "power_trace", "-Mdir", str(out / "obj"),
               *map(str, sources), str(wrapper)]
    # The build is reused only when the sources' content, the wrapper and the command are unchanged: a key of
    # their hashes, written after a build that succeeded. File dates decide nothing.
    digest = hashlib.sha256()
    digest.update(subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.encode())
    digest.update("\0".join(command).encode())
    for path in sources + [wrapper]:
        digest.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    key = out / "obj/build.key"
    if binary.exists() and key.exists() and key.read_text() == digest.hexdigest():
        return binary
    key.unlink(missing_ok=True)
    log = out / "build.log"
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        return None
    key.write_text(digest.hexdigest())
    return binary


def run(binary, out, test):
    saif = out / f"{test}.saif"
    saif.unlink(missing_ok=True)
    log = out / f"{test}.log"
    command = [str(binary), f"+test={test}", f"+saif={saif}", f"+cases={ROOT / 'tests/cases'}"]
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    window = [float(value) for value in re.findall(r"^ACTIVITY (?:from|to) ([\d.]+)", text, re.M)]
    passed = result.returncode == 0 and "BENCH PASS" in text and len(window) == 2
    if not passed or not saif.exists() or saif.stat().st_size == 0:
        return f"FAIL activity {test}: no passing run with a trace, see {log}", False
    return f"activity {test}: {window[1] - window[0]:.1f} ns traced from {window[0]:.1f} ns, {saif}", True


def main():
    options = arguments()
    if shutil.which("verilator") is None:
        print("FAIL activity: verilator is not on PATH")
        return 1
    out = (ROOT / options.out).resolve() if not os.path.isabs(options.out) else Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = build(out)
    if binary is None:
        print(f"FAIL activity: the Verilator build failed, see {out / 'build.log'}")
        print("FAIL activity")
        return 1
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda test: run(binary, out, test), options.tests))
    for line, _ in results:
        print(line)
    passed = all(ok for _, ok in results)
    print("PASS activity" if passed else "FAIL activity")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
