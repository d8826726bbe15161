#!/usr/bin/env python3
"""Four-state power-up reset simulation of catalina_infl in Icarus Verilog, on the RTL and on the top's netlist."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/reset_tb.sv"
NETLIST = "build/flow/top/results/asap7/catalina_infl/base/1_2_yosys.v"
READY_EDGES = 16
CONTROL = ["fetch_ready"] + [f"tok{lane}_{field}" for lane in range(4) for field in ("valid", "count")]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=NETLIST, help=f"the top's synthesized netlist (default {NETLIST})")
    parser.add_argument("--rtl-only", action="store_true", help="run the RTL alone and say so in the verdict")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the repository file RTL (for a deliberately broken run)")
    parser.add_argument("--core-hold", type=int, default=16, help="core cycles that both resets are held")
    parser.add_argument("--fabric-hold", type=int, default=8, help="fabric cycles that both resets are held")
    parser.add_argument("--out", default="build/reset_sim")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each compile and each run")
    return parser.parse_args()


def design_files(name, replacements):
    files = [ROOT / path for path in json.loads((ROOT / f"designs/{name}.json").read_text())["files"]]
    return [replacements.get(path.resolve(), path) for path in files]


class Failure(Exception):
    pass


def run(command, log, timeout):
    """Run a tool into a log. A time-out, a crash or a nonzero exit fails the check."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-5:]
        raise Failure(f"{Path(command[0]).name} exited {result.returncode}: " + " | ".join(tail))
    return result.stdout + result.stderr


def simulate(label, sources, folder, options):
    """Compile and run the bench over sources. Returns (lines, failures)."""
    folder.mkdir(parents=True, exist_ok=True)
    image = folder / "reset_tb.vvp"
    compile_log = run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_tb", *map(str, sources), str(BENCH)],
                      folder / "compile.log", options.timeout)

    # Icarus widens the sensitivity of some always_comb blocks and says so, which changes no result.
    notes = [line for line in compile_log.splitlines() if line.strip()]
    widened = [line for line in notes if "constant selects in always_* processes" in line]
    others = [line for line in notes if line not in widened]
    if others:
        raise Failure(f"{len(others)} compiler messages, first: {others[0]}")

    plusargs = [f"+core_hold={options.core_hold}", f"+fabric_hold={options.fabric_hold}"]
    output = run(["vvp", "-n", str(image), *plusargs], folder / "run.log", options.timeout)
    return judge(label, output, len(widened))


def judge(label, output, widened):
    lines, failures = [], []
    found = {match[1]: match for match in re.finditer(
        r"^OUTPUT (\S+) unknown=(\d+) first=(-?\d+) known_from=(-?\d+)$", output, re.MULTILINE)}
    held = re.search(r"^RESET held for (\d+) core and (\d+) fabric edges, ([\d.]+) ns$", output, re.MULTILINE)
    fabric = re.search(r"^FABRIC fetch_ready unknown=(\d+) first=(\d+)$", output, re.MULTILINE)
    data = re.search(r"^DATA unknown=(\d+)$", output, re.MULTILINE)
    ready = re.search(r"^READY after_release=(-?\d+)$", output, re.MULTILINE)
    checked = re.search(r"^CHECKED core_edges=(\d+) from=(\d+) fabric_from=(\d+)$", output, re.MULTILINE)
    missing = [name for name in CONTROL if name not in found]
    if missing or not (held and fabric and data and ready and checked):
        raise Failure(f"the bench's report is incomplete (missing {missing or 'summary lines'})")

    first, last = int(checked[2]), int(checked[1])
    lines.append(f"{label}: both resets held {held[3]} ns over {held[1]} core and {held[2]} fabric edges, "
                 f"outputs checked at core edges {first} to {last} and fetch_ready also at fabric edges "
                 f"from {checked[3]}")
    if widened:
        lines.append(f"{label}: Icarus noted {widened} constant selects in always_* blocks, which only widen "
                     f"their sensitivity")
    for name in CONTROL:
        match = found[name]
        if int(match[2]):
            failures.append(name)
            lines.append(f"{label}: {name:12s} FAIL unknown at {match[2]} core edges, first at edge {match[3]}")
        else:
            lines.append(f"{label}: {name:12s} ok, known at every core edge from edge {match[4]}")
    if int(fabric[1]):
        failures.append("fetch_ready at fabric edges")
        lines.append(f"{label}: fetch_ready  FAIL unknown at {fabric[1]} fabric edges, "
                     f"first at fabric edge {fabric[2]}")
    lines.append(f"{label}: tokN_data    unknown in {data[1]} lane-cycles (reported, not judged)")
    rise = int(ready[1])
    if 0 < rise <= READY_EDGES:
        lines.append(f"{label}: fetch_ready ok, high at core edge {rise} after the release (at most {READY_EDGES})")
    else:
        failures.append("fetch_ready rise")
        lines.append(f"{label}: fetch_ready FAIL " + (f"high only at core edge {rise} after the release" if rise > 0
                     else "never high after the release") + f" (at most {READY_EDGES})")
    return lines, failures


def main():
    options = arguments()
    started = time.time()
    out = (ROOT / options.out).resolve()
    if out.is_relative_to((ROOT / "build/flow").resolve()):
        print("FAIL: the output folder must not be inside the flow's results")
        return 1

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} is not on PATH")
            return 1

    replacements = {}
    for item in options.replace:
        original, _, copy = item.partition("=")
        original, copy = (ROOT / original).resolve(), (ROOT / copy).resolve()
        if not original.exists() or not copy.exists():
            print(f"FAIL: --replace {item}: no such file")
            return 1
        replacements[original] = copy
        print(f"note: {copy} stands in for {original.relative_to(ROOT)}")

    try:
        cells, clock_gates = cell_models.write(out / "models")
    except cell_models.ModelError as error:
        print(f"FAIL: cell models: {error}")
        return 1
    sram_models = sorted((ROOT / "rtl/models").glob("*.v"))

    results = []

    # RTL
    try:
        sources = [clock_gates, *sram_models, *design_files("catalina_infl", replacements)]
        results.append(simulate("rtl", sources, out / "rtl", options))
    except Failure as error:
        results.append(([f"rtl: FAIL {error}"], ["rtl run"]))

    # Netlist of the top with the lane's RTL
    netlist = ROOT / options.netlist
    if options.rtl_only:
        results.append((["netlist: not run (--rtl-only)"], []))
    elif not netlist.exists():
        results.append(([f"netlist: FAIL {options.netlist} does not exist"], ["netlist missing"]))
    else:
        try:
            lane = design_files("infl_lane", replacements)
            sources = [cells, clock_gates, *sram_models, *lane, netlist]
            lines, failures = simulate("netlist", sources, out / "netlist", options)
            lines.insert(0, f"netlist: {options.netlist} with the lane's RTL in u_lane0 to u_lane3")
            results.append((lines, failures))
        except Failure as error:
            results.append(([f"netlist: FAIL {error}"], ["netlist run"]))

    failed = []
    for lines, failures in results:
        for line in lines:
            print(line)
        failed += failures
    print(f"run time {time.time() - started:.0f} s")
    verdict = "FAIL" if failed else "PASS"
    scope = " (RTL only, the netlist was not simulated)" if options.rtl_only and not failed else ""
    print(f"{verdict}{scope}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
