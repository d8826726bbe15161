#!/usr/bin/env python3
"""Standard-cell power of the virus against the workload, from the RTL bench's activity on the netlist.

power_ratio.py [--top-netlist FILE] [--top-spef FILE] [--lane-netlist FILE] [--lane-spef FILE]
power_ratio.py --lane-alone    the four lanes only, each with its own copy's activity, summed

The activity is that of bench_activity.py (build/power/TEST.saif and TEST.log). An empty --*-spef reads none.
"""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LANE = "build/flow/lane/results/asap7/infl_lane/base"
TOP = "build/flow/top/results/asap7/catalina_infl/base"
SCOPE = ["power_trace", "bench", "dut"]
TESTS = ["virus", "workload"]
LEAST_RATIO = 1.25
LEAST_MAPPED = 0.95
# A netlist without a clock tree drives every register from one net, and its clock slew of several ns inflates the
# registers' internal power in both runs alike. Such a netlist is not judged.
TREE_SLEW_PS = 300.0
NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")

# Register outputs take their RTL bit's activity by name (instance name less Yosys's cell suffix, QN inverted),
# clock gates' GCLK and SRAM outputs take their own pins', and inputs their ports'. The rest is propagated.
ANNOTATE = r"""
proc annotate {pin key invert kind} {
  upvar #0 activity activity counts counts misses misses
  dict incr counts $kind,all
  if {![dict exists $activity $key]} {
    dict lappend misses $kind $key
    return
  }
  lassign [dict get $activity $key] density duty
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity [expr {$kind eq "ports" ? "-input_ports" : "-pins"}] $pin -density $density -duty $duty
  dict incr counts $kind,mapped
}

proc annotate_all {} {
  global counts misses prefix
  set counts [dict create]
  set misses [dict create]
  foreach cell [all_registers -cells] {
    set base [get_full_name $cell]
    regsub {\$_[A-Z0-9_]+_$} $base {} base
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set port [get_property $pin lib_pin_name]
      if {$port ni {Q QN}} continue
      annotate $pin $prefix[string map {/ .} $base] [expr {$port eq "QN"}] registers
    }
  }
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set kind gates
    } elseif {[string match fakeram* $master]} {
      set kind macros
    } else {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      annotate $pin $prefix[string map {/ .} [get_full_name $pin]] 0 $kind
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk fabric_clk}} continue
    annotate $port $prefix[get_full_name $port] 0 ports
  }
  foreach kind {registers gates macros ports} {
    set all [expr {[dict exists $counts $kind,all] ? [dict get $counts $kind,all] : 0}]
    set mapped [expr {[dict exists $counts $kind,mapped] ? [dict get $counts $kind,mapped] : 0}]
    set first [expr {[dict exists $misses $kind] ? [lrange [dict get $misses $kind] 0 2] : {}}]
    puts "MAPPED $kind $mapped $all $first"
  }
}

proc clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  puts "CLOCKSLEW $worst"
}

proc report_groups {label} {
  set groups {}
  sta::redirect_string_begin
  report_power -digits 6
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      lappend groups $group $total
    }
  }
  puts "POWER $label $groups"
}
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", default=f"{TOP}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP}/6_final.spef")
    parser.add_argument("--lane-netlist", default=f"{LANE}/6_final.v")
    parser.add_argument("--lane-spef", default=f"{LANE}/6_final.spef")
    parser.add_argument("--activity", default="build/power", help="folder of TEST.saif and TEST.log")
    parser.add_argument("--lane-alone", action="store_true")
    return parser.parse_args()


def window_start(log):
    """Time in ps at which the bench wrapper started the trace."""
    match = re.search(r"^ACTIVITY from ([\d.]+)", log.read_text(), re.M)
    if match is None:
        raise ValueError(f"{log} does not say when the trace started")
    return float(match[1]) * 1000.0


def read_saif(path, start_ps):
    """{name below the bench's dut, levels joined by dots: (transitions per ps, duty)} over the traced window.

    Verilator counts the time before $dumpvars as low, so that time comes off the duration and T0."""
    values, stack, depth, duration, unit = {}, [], 0, None, None
    for number, line in enumerate(path.open(), 1):
        text = line.strip()
        if text.startswith("(DURATION "):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(TIMESCALE "):
            match = re.fullmatch(r"\(TIMESCALE (\d+)\s*(fs|ps|ns)\)", text)
            if match is None:
                raise ValueError(f"{path}:{number}: unparsed timescale {text}")
            unit = int(match[1]) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match[2]]
        elif text.startswith("(INSTANCE "):
            stack.append((text.split()[1], depth))
        elif " (T0 " in text:
            match = NET.fullmatch(text)
            if match is None:
                raise ValueError(f"{path}:{number}: unparsed net {text[:100]}")
            names = [name for name, _ in stack]
            if names[:len(SCOPE)] == SCOPE:
                if not duration or not unit or duration * unit <= start_ps:
                    raise ValueError(f"{path}: no traced window (duration {duration}, start {start_ps} ps)")
                window = duration * unit - start_ps
                key = ".".join(names[len(SCOPE):] + [match[1].replace("\\", "")])
                values[key] = (int(match[4]) / window, min(1.0, int(match[3]) * unit / window))
        depth += text.count("(") - text.count(")")
        while stack and depth <= stack[-1][1]:
            stack.pop()
    if not values:
        raise ValueError(f"{path}: nothing under {'/'.join(SCOPE)}")
    return values


def write_activity(values, path):
    with path.open("w") as stream:
        stream.write("set activity [dict create \\\n")
        for key, (density, duty) in values.items():
            stream.write(f"  {{{key}}} {{{density:.6g} {duty:.6g}}} \\\n")
        stream.write("]\n")


def session(options, test, folder):
    """Tcl of one test's sta run and the files that it reads."""
    if options.lane_alone:
        inputs = [options.lane_netlist] + [spef for spef in (options.lane_spef,) if spef]
        load = f"read_verilog {{{options.lane_netlist}}}\nlink_design infl_lane\n"
        load += f"read_spef {{{options.lane_spef}}}\n" if options.lane_spef else ""
        sdc, copies = "flow/lane/func.sdc", [f"u_lane{index}." for index in range(4)]
    else:
        inputs = [options.top_netlist, options.lane_netlist]
        inputs += [spef for spef in (options.top_spef, options.lane_spef) if spef]
        load = (f"set top_netlist {{{options.top_netlist}}}\nset top_spef {{{options.top_spef}}}\n"
                f"set lane_netlist {{{options.lane_netlist}}}\nset lane_spef {{{options.lane_spef}}}\n"
                "source scripts/flat_design.tcl\n")
        sdc, copies = "flow/top/func.sdc", [""]
    rounds = "".join(f"set prefix {{{prefix}}}\nannotate_all\nreport_groups {{{prefix or 'flat'}}}\n"
                     for prefix in copies)
    script = (f"set corner typical\nsource scripts/corner_views.tcl\n{load}"
              "set ::clock_tree_built 1\nset ::env(SIGNOFF_MODE) func\n"
              f"read_sdc {sdc}\nset_propagated_clock [all_clocks]\n"
              f"source {{{folder / (test + '.activity.tcl')}}}\n{ANNOTATE}\nclock_slew\n{rounds}puts \"POWER done\"\n")
    return script, inputs


def run(options, test, folder):
    activity = ROOT / options.activity
    values = read_saif(activity / f"{test}.saif", window_start(activity / f"{test}.log"))
    write_activity(values, folder / f"{test}.activity.tcl")
    script, _ = session(options, test, folder)
    path = folder / f"power_{test}.tcl"
    path.write_text(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(path)], capture_output=True, text=True, cwd=ROOT)
    path.with_suffix(".log").write_text(result.stdout + result.stderr)
    return result


def judge(test, result):
    """Standard-cell power in W summed over the rounds, with the lines and misses of one test."""
    lines, failed, mapping, total, rounds = [], [], [], 0.0, 0
    for line in result.stdout.splitlines():
        if line.startswith("MAPPED "):
            fields = line.split(maxsplit=4)
            try:
                kind, mapped, count = fields[1], int(fields[2]), int(fields[3])
            except (IndexError, ValueError):
                failed.append(f"unparsed line: {line}")
                continue
            mapping.append(f"{kind} {mapped}/{count}")
            # Registers and ports may miss a few bits that synthesis recoded, but gates and SRAM outputs may not
            if count and mapped / count < (LEAST_MAPPED if kind in ("registers", "ports") else 1.0):
                failed.append(f"{kind}: only {mapped} of {count} annotated, first missing {fields[4]}")
            if kind == "registers" and count == 0:
                failed.append("no registers in the netlist")
        elif line.startswith("CLOCKSLEW "):
            try:
                slew = float(line.split()[1])
            except (IndexError, ValueError):
                failed.append(f"unparsed line: {line}")
                continue
            lines.append(f"power {test}: register clock pins see at most {slew:.1f} ps of slew")
            if slew > TREE_SLEW_PS:
                failed.append(f"clock slew up to {slew:.0f} ps: the netlist has no clock tree, so its power "
                              "is not judged")
        elif line.startswith("POWER ") and line != "POWER done":
            match = re.fullmatch(r"POWER (\S+) (.*)", line)
            groups = dict(zip(match[2].split()[0::2], match[2].split()[1::2])) if match else {}
            try:
                cells = sum(float(groups[name]) for name in ("Sequential", "Combinational", "Clock"))
                macro = float(groups["Macro"])
            except (KeyError, ValueError):
                failed.append(f"unparsed line: {line}")
                continue
            rounds += 1
            total += cells
            label = match[1].rstrip(".")
            lines.append(f"power {test} {label}: annotated from the RTL {', '.join(mapping)}")
            lines.append(f"power {test} {label}: standard cells {cells * 1e3:.3f} mW, "
                         f"macros {macro * 1e3:.3f} mW left out")
            mapping = []
    if result.returncode != 0 or "POWER done" not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        failed.append(f"session failed (exit {result.returncode}): {' | '.join(tail)}")
    if rounds == 0:
        failed.append("no power report")
    if not any(line.startswith("CLOCKSLEW ") for line in result.stdout.splitlines()):
        failed.append("no clock slew figure")
    return total, lines, failed


def main():
    options = arguments()
    name = "power ratio lane alone" if options.lane_alone else "power ratio flat"
    activity = ROOT / options.activity
    _, inputs = session(options, TESTS[0], activity)
    inputs += [str(activity / f"{test}.{kind}") for test in TESTS for kind in ("saif", "log")]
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
    print(f"{name}: " + ", ".join(inputs) + ", typical corner, func SDC")
    powers = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {test: pool.submit(run, options, test, folder) for test in TESTS}
    for test in TESTS:
        try:
            power, lines, misses = judge(test, futures[test].result())
        except (OSError, ValueError) as error:
            power, lines, misses = 0.0, [], [str(error)]
        powers[test] = power
        for line in lines:
            print(line)
        failed += [f"{test}: {miss}" for miss in misses]
    ratio = powers["virus"] / powers["workload"] if powers["workload"] > 0 else 0.0
    print(f"{name}: virus {powers['virus'] * 1e3:.3f} mW, workload {powers['workload'] * 1e3:.3f} mW, "
          f"ratio {ratio:.3f}, at least {LEAST_RATIO:.2f}")
    if ratio < LEAST_RATIO:
        failed.append(f"ratio {ratio:.3f} under {LEAST_RATIO:.2f}")
    for line in failed:
        print(f"FAIL {name} {line}")
    print(f"{'FAIL' if failed else 'PASS'} {name}: ratio {ratio:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
