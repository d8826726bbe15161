#!/usr/bin/env python3
"""Utilization and outline shape of the lane against flow/sizes.json.

lane_outline.py [DATABASE] [--sizes FILE]
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

COUNTED = {"CORE", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", default="build/flow/lane/results/asap7/infl_lane/base/6_final.odb")
    parser.add_argument("--sizes", default="flow/sizes.json")
    return parser.parse_args()


def relaunch():
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL outline: openroad is not on PATH")
        sys.exit(1)
    command = [openroad, "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command, env=os.environ | {"LANE_OUTLINE_INSIDE": "1"}).returncode)


def main():
    options = arguments()
    if os.environ.get("LANE_OUTLINE_INSIDE") != "1":
        relaunch()
    name = "outline lane"
    for path in (options.database, options.sizes):
        if not Path(path).is_file():
            print(f"FAIL {name}: {path} does not exist")
            return 1
    try:
        plan = json.loads(Path(options.sizes).read_text())["lane"]
        keys = ["utilization_pct", "utilization_tolerance_pct", "placed_growth_pct", "aspect", "aspect_tolerance"]
        target, tolerance, growth, aspect, aspect_tolerance = (float(plan[key]) for key in keys)
    except (KeyError, ValueError, TypeError) as error:
        print(f"FAIL {name}: {options.sizes} has no usable lane plan ({error!r})")
        return 1

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    if block.getName() != "infl_lane":
        print(f"FAIL {name}: {options.database} holds {block.getName()}, not infl_lane")
        return 1
    scale = float(block.getDbUnitsPerMicron())

    # Areas, with taps and tie cells counted and fill and decap left out
    cells = macros = 0.0
    spacers = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale ** 2
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_SPACER":
            spacers += 1
        elif master.getType() in COUNTED:
            cells += area
        else:
            unknown.append(f"{inst.getName()} ({master.getName()}, {master.getType()})")
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = die.dx() / scale, die.dy() / scale
    core_area = core.dx() * core.dy() / scale ** 2
    used = 100.0 * (cells + macros) / core_area if core_area > 0 else 0.0

    # A lane before routing is held to the routed target less the growth that the tree, hold repair and routing add
    placed = not any(net.getWire() is not None for net in block.getNets())
    if placed:
        target -= growth
    print(f"{name}: {options.database}")
    print(f"{name}: standard cells {cells:.1f} um2 (taps and tie cells in, {spacers} fill and decap cells out), "
          f"macros {macros:.1f} um2, core {core_area:.1f} um2")
    print(f"{name}: utilization {used:.1f}%, target {target:.1f} +- {tolerance:.1f}%"
          + (f" (routed target less {growth:.1f}, since nothing is routed yet)" if placed else ""))
    print(f"{name}: die {width:.3f} x {height:.3f} um, width/height {width / height:.3f}, "
          f"target {aspect:.2f} +- {aspect_tolerance:.2f}")

    failed = []
    if unknown:
        failed.append(f"{len(unknown)} instances of an unknown class, first {unknown[:3]}")
    if cells == 0 or core_area == 0:
        failed.append("no standard cells or no core area")
    if abs(used - target) > tolerance:
        failed.append(f"utilization {used:.1f}% is outside {target:.1f} +- {tolerance:.1f}%")
    if abs(width / height - aspect) > aspect_tolerance:
        failed.append(f"width/height {width / height:.3f} is outside {aspect:.2f} +- {aspect_tolerance:.2f}")
    for line in failed:
        print(f"FAIL {name}: {line}")
    print(f"{'FAIL' if failed else 'PASS'} {name}: utilization {used:.1f}%, width/height {width / height:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
