#!/usr/bin/env python3
"""Print the RTL files that synthesis reads for one level (lane or top)."""

import json
import sys
from pathlib import Path

TOPS = {"lane": "infl_lane", "top": "catalina_infl"}


def sources(level):
    design = Path("designs") / f"{TOPS[level]}.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        files = sorted(str(path) for path in Path("rtl/common").glob("*.sv"))
        files += sorted(str(path) for path in Path(f"rtl/{level}").glob("*.sv"))
        if level == "top":
            files += sorted(str(path) for path in Path("rtl/lane").glob("*.sv"))

    # Macro models are for simulation. The top reads the lane's RTL too, but synthesis keeps the lane a black box.
    files = [name for name in files if not name.startswith("rtl/models/")]

    # Packages first, because slang wants them before their users.
    return sorted(files, key=lambda name: not name.endswith("_pkg.sv"))


if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in TOPS:
        sys.exit("usage: sources.py lane|top")
    print(" ".join(sources(sys.argv[1])))
