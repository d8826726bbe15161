#!/usr/bin/env python3
"""Setup and hold across the hierarchy in sta: the top's netlist with the lane's in each u_laneN, func mode.

flat_timing.py [--top-netlist FILE] [--top-spef FILE] [--lane-netlist FILE] [--lane-spef FILE] [--corners ...]
flat_timing.py --lane-alone    the same checks on the lane by itself, with the lane's func SDC

An empty --*-spef reads none, and the check then fails on the drivers without parasitics.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LANE = "build/flow/lane/results/asap7/infl_lane/base"
TOP = "build/flow/top/results/asap7/catalina_infl/base"

REPORT = """
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
source scripts/unannotated.tcl
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts "TIMING $side $worst [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
puts "TIMING done"
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", default=f"{TOP}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP}/6_final.spef")
    parser.add_argument("--lane-netlist", default=f"{LANE}/6_final.v")
    parser.add_argument("--lane-spef", default=f"{LANE}/6_final.spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "typical", "fast"])
    parser.add_argument("--lane-alone", action="store_true")
    return parser.parse_args()


def session(options, corner):
    """Tcl of one corner and the files it reads."""
    if options.lane_alone:
        inputs = [options.lane_netlist, options.lane_spef]
        load = f"read_verilog {{{options.lane_netlist}}}\nlink_design infl_lane\n"
        load += (f"read_spef {{{options.lane_spef}}}\n" if options.lane_spef else "") + "set sdc flow/lane/func.sdc"
    else:
        inputs = [options.top_netlist, options.top_spef, options.lane_netlist, options.lane_spef]
        load = (f"set top_netlist {{{options.top_netlist}}}\nset top_spef {{{options.top_spef}}}\n"
                f"set lane_netlist {{{options.lane_netlist}}}\nset lane_spef {{{options.lane_spef}}}\n"
                "source scripts/flat_design.tcl\nset sdc flow/top/func.sdc")
    return f"set corner {corner}\nsource scripts/corner_views.tcl\n{load}\n{REPORT}", [path for path in inputs if path]


def run(options, corner, folder, name):
    script, _ = session(options, corner)
    path = folder / f"{name.replace(' ', '_')}_{corner}.tcl"
    path.write_text(script)
    start = time.monotonic()
    result = subprocess.run(["sta", "-no_splash", "-exit", str(path)], capture_output=True, text=True, cwd=ROOT)
    path.with_suffix(".log").write_text(result.stdout + result.stderr)
    return result, time.monotonic() - start, path.with_suffix(".log")


def judge(name, corner, result, seconds, log):
    lines, failed, found = [], [], {}
    for line in result.stdout.splitlines():
        if line.startswith("TIMING ") and line != "TIMING done":
            match = re.fullmatch(r"TIMING (max|min) (\S+) (\S+)", line)
            try:
                found[match[1]] = (float(match[2]), float(match[3]))
            except (TypeError, ValueError):
                failed.append(f"unparsed line: {line}")
        elif match := re.match(r"UNANNOTATED (\d+)(.*)", line):
            if int(match[1]):
                failed.append(f"{match[1]} drivers of loaded nets without parasitics, first{match[2]}")
    if not any(line.startswith("UNANNOTATED ") for line in result.stdout.splitlines()):
        failed.append("no parasitic annotation report")
    if result.returncode != 0 or "TIMING done" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        failed.append(f"session failed (exit {result.returncode}): {' | '.join(tail)}")
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in found:
            failed.append(f"no {check} figures")
            continue
        worst, total = found[side]
        lines.append(f"{name} {corner}: {check} WNS {min(worst, 0.0):.1f} ps (worst slack {worst:.1f}), "
                     f"TNS {total:.1f} ps")
        if worst < 0:
            failed.append(f"{check} slack {worst:.1f} ps")
    lines.append(f"{name} {corner}: {seconds:.0f} s, report {log}")
    return lines, failed


def main():
    options = arguments()
    name = "timing lane alone" if options.lane_alone else "timing flat"
    _, inputs = session(options, options.corners[0])
    failed = [f"{path} does not exist" for path in inputs if not (ROOT / path).is_file()]
    if shutil.which("sta") is None:
        failed.append("sta is not on PATH")
    if failed:
        for line in failed:
            print(f"FAIL {name}: {line}")
        print(f"FAIL {name}")
        return 1

    folder = ROOT / "build/checks"
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{name}: " + ", ".join(inputs))
    # Run each corner in its own sta process, because derived latencies mix when several corners are loaded
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda corner: run(options, corner, folder, name), options.corners))
    for corner, (result, seconds, log) in zip(options.corners, results):
        lines, misses = judge(name, corner, result, seconds, log)
        for line in lines:
            print(line)
        failed += [f"{corner}: {miss}" for miss in misses]
    for line in failed:
        print(f"FAIL {name} {line}")
    print(f"{'FAIL' if failed else 'PASS'} {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
