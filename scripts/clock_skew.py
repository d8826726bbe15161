#!/usr/bin/env python3
"""Spread of the core clock's arrival at the registers, in the lane or flat across both levels.

clock_skew.py lane [DATABASE] [--spef FILE]
clock_skew.py flat [--top-netlist FILE] [--top-spef FILE] [--lane-netlist FILE] [--lane-spef FILE]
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
LIMITS_PS = {"lane": 80.0, "flat": 100.0}
CORNERS = ["slow", "fast"]

# Late arrival of the rising edge at every register clock pin, with the SDC's derates, one line each
MEASURE = """
source scripts/unannotated.tcl
puts "SKEW falling [llength [all_registers -fall_clock core_clk -clock_pins]]"
# all_registers also returns fakeram_256x128's clock pins, so SRAMs are skipped here and counted below (lane only)
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  puts "ARRIVAL flop [get_full_name $pin] [get_property $pin arrival_max_rise]"
}
# In openroad, -filter "ref_name =~ fakeram*" left out the fakeram7 masters, so every cell's master is compared
if {$with_srams} {
  foreach cell [get_cells -hierarchical *] {
    if {![string match fakeram* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        puts "ARRIVAL sram [get_full_name $pin] [get_property $pin arrival_max_rise]"
      }
    }
  }
}
puts "SKEW done"
"""


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=LIMITS_PS)
    parser.add_argument("database", nargs="?", default=f"{LANE}/6_final.odb")
    parser.add_argument("--spef", help="lane parasitics (default: the database's .spef beside it, if routed)")
    parser.add_argument("--top-netlist", default=f"{TOP}/6_final.v")
    parser.add_argument("--top-spef", default=f"{TOP}/6_final.spef")
    parser.add_argument("--lane-netlist", default=f"{LANE}/6_final.v")
    parser.add_argument("--lane-spef", default=f"{LANE}/6_final.spef")
    options = parser.parse_args()
    if options.level == "lane" and options.spef is None:
        beside = Path(options.database).with_suffix(".spef")
        options.spef = str(beside) if Path(options.database).name.startswith(("5_", "6_")) else None
    return options


def session(options, corner):
    """Tcl for one corner, the tool that runs it and the inputs that must exist."""
    if options.level == "lane":
        inputs = [options.database] + ([options.spef] if options.spef else [])
        if options.spef:
            parasitics = f"read_spef {{{options.spef}}}"
        else:
            # Before routing, wires are estimated from placement with the flow's own layer values
            parasitics = ("set ::env(PLATFORM_DIR) [file normalize $libraries/../..]\n"
                          "source flow/common/parasitics.tcl\nestimate_parasitics -placement")
        load = f"read_db {{{options.database}}}\n{parasitics}"
        sdc, tool, with_srams = "flow/lane/func.sdc", "openroad", 1
    else:
        inputs = [options.top_netlist, options.top_spef, options.lane_netlist, options.lane_spef]
        load = (f"set top_netlist {{{options.top_netlist}}}\nset top_spef {{{options.top_spef}}}\n"
                f"set lane_netlist {{{options.lane_netlist}}}\nset lane_spef {{{options.lane_spef}}}\n"
                "source scripts/flat_design.tcl")
        sdc, tool, with_srams = "flow/top/func.sdc", "sta", 0
    script = (f"set corner {corner}\nsource scripts/corner_views.tcl\n{load}\n"
              "set ::clock_tree_built 1\nset ::env(SIGNOFF_MODE) func\n"
              f"read_sdc {sdc}\nset_propagated_clock [all_clocks]\nset with_srams {with_srams}\n{MEASURE}")
    return tool, script, [path for path in inputs if path]


def measure(options, corner, folder):
    tool, script, _ = session(options, corner)
    path = folder / f"skew_{options.level}_{corner}.tcl"
    path.write_text(script)
    result = subprocess.run([tool, "-no_splash", "-exit", str(path)], capture_output=True, text=True, cwd=ROOT)
    (folder / f"skew_{options.level}_{corner}.log").write_text(result.stdout + result.stderr)
    return result


def judge(options, corner, result):
    """Figure lines and misses of one corner."""
    name = f"skew {options.level} {corner}"
    lines, failed, arrivals = [], [], []
    done = False
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            fields = line.split()
            try:
                arrivals.append((float(fields[3]), fields[1], fields[2]))
            except (IndexError, ValueError):
                failed.append(f"unparsed arrival: {line.strip()[:120]}")
        elif match := re.match(r"SKEW falling (\d+)$", line):
            if int(match[1]):
                failed.append(f"{match[1]} registers on the falling edge, which this check doesn't cover")
        elif match := re.match(r"UNANNOTATED (\d+)(.*)", line):
            if int(match[1]) and (options.level == "flat" or options.spef):
                failed.append(f"{match[1]} drivers of loaded nets without parasitics, first{match[2]}")
        elif line == "SKEW done":
            done = True
    if result.returncode != 0 or not done:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        failed.append(f"session failed (exit {result.returncode}): {' | '.join(tail)}")
    if not arrivals:
        failed.append("no register clock pins found")
        return lines, failed
    arrivals.sort()
    skew = arrivals[-1][0] - arrivals[0][0]
    srams = sum(1 for _, kind, _ in arrivals if kind == "sram")
    lines.append(f"{name}: {len(arrivals)} clock pins ({srams} SRAM), arrivals {arrivals[0][0]:.1f} to "
                 f"{arrivals[-1][0]:.1f} ps, skew {skew:.1f} ps, limit {LIMITS_PS[options.level]:.0f} ps")
    lines.append(f"{name}: earliest {arrivals[0][2]}, latest {arrivals[-1][2]}")
    flops = [time for time, kind, _ in arrivals if kind == "flop"]
    if srams and flops:
        lines.append(f"{name}: flip-flops alone {min(flops):.1f} to {max(flops):.1f} ps, "
                     f"{max(flops) - min(flops):.1f} ps")
    if options.level == "flat":
        for level in ["top"] + [f"u_lane{index}" for index in range(4)]:
            own = [time for time, _, pin in arrivals
                   if (pin.split("/")[0] if re.match(r"u_lane\d/", pin) else "top") == level]
            if not own:
                failed.append(f"no core clock flip-flops in {level}")
                continue
            lines.append(f"{name}: {level} {len(own)} flip-flops, {min(own):.1f} to {max(own):.1f} ps")
    if skew > LIMITS_PS[options.level]:
        failed.append(f"skew {skew:.1f} ps over {LIMITS_PS[options.level]:.0f} ps")
    return lines, failed


def main():
    options = arguments()
    failed = []
    tool, _, inputs = session(options, CORNERS[0])
    if shutil.which(tool) is None:
        failed.append(f"{tool} is not on PATH")
    failed += [f"{path} does not exist" for path in inputs if not (ROOT / path).is_file()]
    if failed:
        for line in failed:
            print(f"FAIL skew {options.level}: {line}")
        print(f"FAIL skew {options.level}")
        return 1

    folder = ROOT / "build/checks"
    folder.mkdir(parents=True, exist_ok=True)
    print(f"skew {options.level}: " + ", ".join(inputs) + ("" if options.level == "flat" or options.spef
                                                          else " with wires estimated from placement"))
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: measure(options, corner, folder), CORNERS)))
    for corner in CORNERS:
        lines, misses = judge(options, corner, results[corner])
        for line in lines:
            print(line)
        failed += [f"{corner}: {miss}" for miss in misses]
    for line in failed:
        print(f"FAIL skew {options.level} {line}")
    print(f"{'FAIL' if failed else 'PASS'} skew {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
