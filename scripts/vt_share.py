#!/usr/bin/env python3
"""Share of SLVT among the standard cells of one level.

vt_share.py lane|top [DATABASE] [--limit PCT]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGNS = {"lane": "infl_lane", "top": "catalina_infl"}
COUNTED = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
LEFT_OUT = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap"}
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=DESIGNS)
    parser.add_argument("database", nargs="?")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share limit in percent")
    options = parser.parse_args()
    design = DESIGNS[options.level]
    options.database = options.database or f"build/flow/{options.level}/results/asap7/{design}/base/6_final.odb"
    return options


def relaunch():
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL vt: openroad is not on PATH")
        sys.exit(1)
    command = [openroad, "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command, env=os.environ | {"VT_SHARE_INSIDE": "1"}).returncode)


def main():
    options = arguments()
    if os.environ.get("VT_SHARE_INSIDE") != "1":
        relaunch()
    name = f"vt {options.level}"
    if not Path(options.database).is_file():
        print(f"FAIL {name}: database {options.database} does not exist")
        return 1

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, options.database)
    block = database.getChip().getBlock()
    if block.getName() != DESIGNS[options.level]:
        print(f"FAIL {name}: {options.database} holds {block.getName()}, not {DESIGNS[options.level]}")
        return 1

    # Count by Vt suffix
    counts = dict.fromkeys(FLAVORS.values(), 0)
    skipped = dict.fromkeys(LEFT_OUT.values(), 0)
    macros = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            macros += 1
        elif kind in LEFT_OUT:
            skipped[LEFT_OUT[kind]] += 1
        else:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
            if kind not in COUNTED or match is None:
                unknown.append(f"{inst.getName()} ({master.getName()}, {kind})")
                continue
            counts[FLAVORS[match[1]]] += 1

    total = sum(counts.values())
    print(f"{name}: {options.database}")
    print(f"{name}: {total} standard cells; left out {skipped['taps']} taps, "
          f"{skipped['fill and decap']} fill and decap cells and {macros} macros")
    for flavor, count in counts.items():
        print(f"{name}: {flavor} {count} cells, {100.0 * count / max(total, 1):.1f}%")

    failed = []
    if unknown:
        failed.append(f"{len(unknown)} instances of no known Vt or class, first {unknown[:3]}")
    if total == 0:
        failed.append("no standard cells counted")
    share = 100.0 * counts["SLVT"] / max(total, 1)
    if share > options.limit:
        failed.append(f"SLVT {share:.1f}% over the limit of {options.limit:.0f}%")
    for line in failed:
        print(f"FAIL {name}: {line}")
    print(f"{'FAIL' if failed else 'PASS'} {name}: SLVT {share:.1f}%, limit {options.limit:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
