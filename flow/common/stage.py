#!/usr/bin/env python3
"""Run flow stages of one level, each only when the content of its inputs has changed.

stage.py LEVEL STAGE [NAME=VALUE ...]

Every stage before STAGE is brought up to date first. A stage's key is a hash of its own input
files, the make settings given on the command line and the key of the stage before it, so a change
anywhere upstream reruns everything after it. File dates play no part.
"""

import fcntl
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLOW = Path("build/flow")
DESIGNS = {"lane": "infl_lane", "top": "catalina_infl"}
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after a design's config is read,
# so the list goes on make's command line.
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# Stage, the ORFS targets that run it, the result that it leaves and its own inputs
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb",
     ["flow/common/asap7.mk", "flow/common/sources.py", "flow/LEVEL/config.mk", "flow/LEVEL/*.sdc",
      "flow/LEVEL/black_box.tcl", "flow/LEVEL/flatten_netlist.tcl"]),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb",
     ["flow/sizes.json", "flow/common/outline.py", "flow/common/sizes.tcl", "flow/common/parasitics.tcl",
      "flow/common/scan_swap.tcl", "flow/common/tapcell.tcl", "flow/common/pins.tcl", "flow/LEVEL/pins.tcl", "flow/LEVEL/macros.tcl", "flow/LEVEL/pdn.tcl"]),
    ("place", ["do-place"], "3_place.odb", ["flow/common/scan_stitch.tcl", "flow/common/figures.tcl",
                                              "flow/LEVEL/strips.tcl", "flow/LEVEL/post_global_place.tcl"]),
    ("cts", ["do-cts"], "4_cts.odb", ["flow/common/pre_cts.tcl", "flow/LEVEL/pre_cts.tcl", "flow/common/post_cts.tcl",
                                        "flow/common/repair.tcl", "flow/LEVEL/clock_trunk.tcl",
                                        "flow/LEVEL/clock_balance.tcl", "flow/LEVEL/clock_leaves.tcl"]),
    ("grt", ["do-5_1_grt"], "5_1_grt.odb", ["flow/common/repair.tcl"]),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb", []),
    # ORFS's generic run target gives the ECO script the flow's whole environment.
    ("eco", ["RUN_SCRIPT=flow/common/eco.tcl", "RUN_LOG_NAME_STEM=5_4_eco", "run"], "5_4_eco.odb",
     ["flow/common/eco.tcl", "flow/common/eco_pass.tcl", "flow/common/eco_route.tcl", "flow/common/eco_extract.tcl", "flow/common/eco_figures.tcl",
      "flow/common/eco_measure.tcl", "flow/common/eco_trim.tcl", "flow/common/net_names.tcl",
      "flow/LEVEL/eco_clock.tcl", "flow/LEVEL/clock_leaves.tcl"]),
    ("finish", ["do-finish", "do-gds"], "6_final.gds", []),
    ("abstract", [], "infl_lane.lef", ["flow/common/write_views.tcl"]),
]


def work(level):
    return FLOW / level


def results(level):
    return work(level) / "results" / "asap7" / DESIGNS[level] / "base"


def inputs(level, patterns):
    files = []
    for pattern in patterns:
        files += sorted(Path(".").glob(pattern.replace("LEVEL", level)))
    return files


def rtl(level):
    listed = subprocess.run([sys.executable, "flow/common/sources.py", level], capture_output=True, text=True, check=True)
    return [Path(name) for name in listed.stdout.split()]


def key(level, stage, own, settings, previous):
    digest = hashlib.sha256()
    digest.update(f"{level} {stage} {previous}\n".encode())
    for setting in sorted(settings):
        digest.update(f"{setting}\n".encode())
    for path in own:
        digest.update(f"{path}\n".encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def make(level, targets, settings, threads):
    command = ["make", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG=flow/{level}/config.mk",
               f"WORK_HOME={work(level)}", f"NUM_CORES={threads}", f"DONT_USE_CELLS={DONT_USE}", *settings, *targets]
    print("+", " ".join(command), flush=True)
    # ORFS's targets given together must run in order, so a parallel make above us must not reach it.
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    subprocess.run(command, check=True, env=environment)


def lock(level):
    """Holds the level's lock until this process ends.

    Two stage targets of one level can start side by side under make -j (lane-finish and lane-abstract
    in own-checks): each would find the same stage out of date and run it into the same folders. In the
    make at 7df39d4 two lane ECOs ran at once so, and one of them failed. The second waits here and then
    finds the stage up to date."""
    work(level).mkdir(parents=True, exist_ok=True)
    handle = open(work(level) / "stage.lock", "w")
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print(f"{level}: waiting for another stage run of this level", flush=True)
        fcntl.flock(handle, fcntl.LOCK_EX)
    return handle


def run(level, goal, settings):
    threads = os.environ.get("NUM_CORES", "8")
    names = [stage[0] for stage in STAGES]
    if goal not in names:
        sys.exit(f"unknown stage {goal}; stages are {', '.join(names)}")
    held = lock(level)
    stamps = work(level) / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)

    # A stage that runs makes every later one run too, even with its key unchanged: the ECO overwrites
    # the route stage's 5_route.odb, which a rerun of route restores.
    previous = ""
    ran = False
    for name, targets, result, patterns in STAGES[:names.index(goal) + 1]:
        own = inputs(level, patterns)
        if name == "synth":
            own += rtl(level)
        if name == "floorplan" and level == "top":
            own += sorted(results("lane").glob("infl_lane*.l*"))
        # The top's GDS merges the lane's own, which can change while the lane's views stay the same
        if name == "finish" and level == "top":
            own.append(results("lane") / "6_final.gds")
        if name == "abstract":
            result = f"{DESIGNS[level]}.lef"
        stage_key = key(level, name, own, settings, previous)
        stamp = stamps / f"{name}.json"
        done = results(level) / result
        if not ran and stamp.exists() and json.loads(stamp.read_text())["key"] == stage_key and done.exists():
            print(f"{level} {name}: up to date", flush=True)
            previous = stage_key
            continue

        stamp.unlink(missing_ok=True)
        ran = True
        start = time.monotonic()
        if name == "abstract":
            views(level, threads)
        elif name == "synth":
            synthesize(level, settings, threads)
            make(level, targets[2:], settings, threads)
        else:
            make(level, targets, settings, threads)
        if name == "place":
            figures(level, "3_place.odb", settings)
            picture(level, "3_place.odb")
        seconds = round(time.monotonic() - start)
        stamp.write_text(json.dumps({"key": stage_key, "seconds": seconds}) + "\n")
        print(f"{level} {name}: done in {seconds} s", flush=True)
        previous = stage_key


def synthesize(level, settings, threads):
    """Synthesis to 1_2_yosys.v, flattened where the level keeps modules whole through synthesis."""
    make(level, ["do-yosys-canonicalize", "do-yosys"], settings, threads)
    script = Path(f"flow/{level}/flatten_netlist.tcl")
    if script.exists():
        netlist = results(level) / "1_2_yosys.v"
        environment = os.environ | {"FLATTEN_NETLIST": str(netlist), "FLATTEN_TOP": DESIGNS[level]}
        log = work(level) / "logs" / "flatten_netlist.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        print(f"+ yosys -c {script} >", log, flush=True)
        with open(log, "w") as output:
            subprocess.run(["yosys", "-c", str(script)], env=environment, stdout=output,
                           stderr=subprocess.STDOUT, check=True)
        print("".join(line for line in log.read_text().splitlines(keepends=True) if line.startswith("flatten_netlist:")),
              end="", flush=True)


def openroad(script, environment, threads, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", script]
    print("+", " ".join(command), ">", log, flush=True)
    with open(log, "w") as output:
        subprocess.run(command, env=os.environ | environment, stdout=output, stderr=subprocess.STDOUT, check=True)


def figures(level, database, settings):
    folder = results(level)
    lane = dict(setting.split("=", 1) for setting in settings).get("LANE", str(results("lane")))
    environment = {"FLOW_LEVEL": level, "FIGURES_DB": str(folder / database),
                   "FIGURES_OUT": str(folder / f"{Path(database).stem}.figures.json"),
                   "LANE_SLOW_LIB": f"{lane}/infl_lane_slow.lib"}
    openroad("flow/common/figures.tcl", environment, "4", work(level) / "logs" / f"{Path(database).stem}.figures.log")
    print(Path(environment["FIGURES_OUT"]).read_text(), flush=True)


def picture(level, database):
    folder = work(level) / "pictures"
    folder.mkdir(parents=True, exist_ok=True)
    stem = f"{level}_{Path(database).stem}"
    environment = {"PICTURE_DB": str(results(level) / database), "PICTURE_BOXES": str(folder / f"{stem}.boxes")}
    openroad("flow/common/boxes.tcl", environment, "1", work(level) / "logs" / f"{stem}.boxes.log")
    subprocess.run(["klayout", "-zz", "-r", "flow/common/picture.py", "-rd", f"boxes={folder / stem}.boxes",
                    "-rd", f"png={folder / stem}.png"], check=True)
    print(f"picture: {folder / stem}.png", flush=True)


def views(level, threads):
    # One session for each corner: with several loaded, write_timing_model gives every view the slow clock-to-output.
    folder = results(level)
    for corner in ("slow", "typical", "fast"):
        environment = {"FLOW_LEVEL": level, "VIEW_CORNER": corner, "VIEW_FOLDER": str(folder),
                       "VIEW_DESIGN": DESIGNS[level], "FLOW_SDC": f"flow/{level}/func.sdc"}
        openroad("flow/common/write_views.tcl", environment, threads,
                 work(level) / "logs" / f"views_{corner}.log")


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in DESIGNS:
        sys.exit(__doc__)
    run(sys.argv[1], sys.argv[2], sys.argv[3:])
