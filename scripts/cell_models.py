"""Verilog models of the ASAP7 standard cells for gate-level simulation, written from the kit's Liberty files."""

import os
import re
import shutil
import subprocess
from pathlib import Path

GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


class ModelError(Exception):
    pass


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no TT Liberty file for {group} {threshold} in {folder}")
            files.append(found[0])
    return files


def clock_gate_names(files):
    names = []
    for path in files:
        if "_SEQ_" in path.name:
            names += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", path.read_text())
    if not names:
        raise ModelError("no ICG cells in the SEQ Liberty files")
    return sorted(set(names))


# The Liberty views give the clock gates as a state table, which read_liberty cannot turn into a model.
# The latch is open while CLK is low and takes ENA or SE, and GCLK is CLK while the latch holds a one.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def write(folder):
    """Cell and clock gate models under folder, rebuilt when a Liberty file is newer. Returns their paths."""
    if shutil.which("yosys") is None:
        raise ModelError("yosys is not on PATH")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = liberty_files()
    cells = folder / "asap7_cells.v"
    gates = folder / "asap7_clock_gates.v"
    newest = max(path.stat().st_mtime for path in files)

    if not cells.exists() or cells.stat().st_mtime < newest:
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
        script += f" write_verilog -noattr {cells}.part"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise ModelError(f"yosys read_liberty failed: {(result.stdout + result.stderr).strip()[-400:]}")
        os.replace(f"{cells}.part", cells)

    if not gates.exists() or gates.stat().st_mtime < newest:
        gates.write_text("".join(CLOCK_GATE.format(name=name) for name in clock_gate_names(files)))

    return [cells, gates]


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    return names
