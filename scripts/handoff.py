#!/usr/bin/env python3
"""Hand-off folder of both levels, from the final databases and sign-off outputs of the last run.

handoff.py views [--out FOLDER]
    before sign-off: check the routed top's GDS against the lane's and copy it with its netlist
handoff.py folder [--out FOLDER] [--lane-signoff FOLDER] [--top-signoff FOLDER]
    after sign-off: the whole folder with its manifest

Neither the flow nor sign-off runs again. The folder is staged beside its place and replaces the old one
only once every input has been found and checked. Each corner's SPEF comes from an extraction of the
final database in an OpenROAD process of its own.
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DESIGNS = {"lane": "infl_lane", "top": "catalina_infl"}
RESULTS = {level: Path("build/flow") / level / "results/asap7" / design / "base" for level, design in DESIGNS.items()}
CORNERS = ("slow", "typical", "fast")
RAILS = ("VDD", "VSS")
MODES = ("func", "shift")
SESSION_SECONDS = 3600
STAGES = {"lane": ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "finish", "abstract"],
          "top": ["synth", "floorplan", "place", "cts", "grt", "route", "eco", "finish"]}

# The merge appends the lane's copies of the standard cells to the kit's, so those cells carry every shape
# twice. The lane is compared with duplicates ignored.
GDS_CHECK = """
import klayout.db as db

def subtree(path, name):
    source = db.Layout()
    source.read(path)
    copy = db.Layout()
    copy.dbu = source.dbu
    if source.cell(name) is None:
        return source, None
    copy.create_cell(name).copy_tree(source.cell(name))
    for index in list(copy.layer_indexes()):
        if all(cell.shapes(index).is_empty() for cell in copy.each_cell()):
            copy.delete_layer(index)
    return source, copy

top, _ = subtree(top_gds, top_name)
_, lane_alone = subtree(lane_gds, lane_name)
_, lane_merged = subtree(top_gds, lane_name)
print("GDS top_cells " + " ".join(cell.name for cell in top.top_cells()))
placed = 0
if top.cell(top_name) is not None:
    placed = sum(1 for inst in top.cell(top_name).each_inst() if inst.cell.name == lane_name)
print(f"GDS placements {placed}")
print("GDS empty " + " ".join(sorted(cell.name for cell in top.each_cell() if cell.is_empty())))
same = False
if lane_alone is not None and lane_merged is not None:
    flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.IgnoreDuplicates | db.LayoutDiff.Silent
    same = db.LayoutDiff().compare(lane_alone, lane_merged, flags)
print(f"GDS same {same}")
"""


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["views", "folder"])
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--lane-signoff", default="build/signoff/infl_lane")
    parser.add_argument("--top-signoff", default="build/signoff/catalina_infl")
    return parser.parse_args()


def require(needs):
    """Every (path, make target) that is missing, all in one failure."""
    missing = [f"missing {path} ({f'made by make {target}' if target else 'a file of the repository'})"
               for path, target in needs if not Path(path).is_file()]
    if missing:
        raise Failure("\n".join(missing))


def stamp_time(seconds):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(seconds))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def snapshot(paths):
    return {str(path): (Path(path).stat().st_mtime_ns, Path(path).stat().st_size) for path in paths}


def copy(source, destination):
    """Copy through a temporary name, hashing what is written."""
    destination.parent.mkdir(parents=True, exist_ok=True)
    partial = destination.with_name(destination.name + ".partial")
    hasher = hashlib.sha256()
    with open(source, "rb") as reader, open(partial, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            hasher.update(block)
            writer.write(block)
    partial.rename(destination)
    return hasher.hexdigest()


def git_state():
    def git(*command):
        result = subprocess.run(["git", *command], capture_output=True, text=True, cwd=ROOT)
        if result.returncode != 0:
            raise Failure(f"git {' '.join(command)} failed: {result.stderr.strip()}")
        return result.stdout
    commit = git("rev-parse", "HEAD").strip()
    modified = [line[3:].split(" -> ")[-1] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    return commit, modified


def stage_run(level, stage):
    path = Path("build/flow") / level / "stamps" / f"{stage}.json"
    entry = json.loads(path.read_text())
    return {"level": level, "stage": stage, "key": entry["key"], "seconds": entry["seconds"],
            "time": stamp_time(path.stat().st_mtime),
            "label": f"{level} {stage} {entry['key'][:12]} {stamp_time(path.stat().st_mtime)}"}


def signoff_run(folder, design):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{path}: unreadable report ({error})")
    for field in ("name", "verdict", "checks", "inputs", "not_run"):
        if field not in report:
            raise Failure(f"{path}: no {field} in the report")
    if report["name"] != design:
        raise Failure(f"{path}: a sign-off of {report['name']}, not of {design}")
    return {"folder": str(folder), "report": report, "time": stamp_time(path.stat().st_mtime),
            "label": f"sign-off {folder} {report['verdict']} {stamp_time(path.stat().st_mtime)}"}


def check_inputs(run, hashes, carried):
    """Sign-off must have read the current databases and constraints. Other sources of the checkout that
    have changed since are returned, for the manifest."""
    stale, moved = [], []
    for name, expected in sorted(run["report"]["inputs"].items()):
        path = Path(name)
        if path.is_file() and name not in hashes:
            hashes[name] = digest(path)
        if not path.is_file() or hashes[name] != expected:
            state = f"{name} has changed" if path.is_file() else f"{name} is gone"
            (stale if name.startswith("build/") or name in carried else moved).append(state)
    if stale:
        raise Failure(f"the sign-off in {run['folder']} read other inputs than the current ones, so make signoff must "
                      f"run again: " + "; ".join(stale))
    return moved


def check_ran(run, check):
    report = run["report"]
    if check in report["not_run"] or check not in report["checks"]:
        raise Failure(f"{run['folder']}: the {check} check did not run (make signoff)")
    status = report["checks"][check].get("status")
    if status == "error":
        texts = "; ".join(item.get("text", "") for item in report["checks"][check].get("items", []))
        raise Failure(f"{run['folder']}: the {check} check stopped with an error ({texts}), so its outputs are not "
                      f"those of this run")


def check_gds(top_gds, lane_gds, netlist):
    if shutil.which("klayout") is None:
        raise Failure("klayout is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(GDS_CHECK)
    try:
        command = ["klayout", "-zz", "-rd", f"top_gds={top_gds}", "-rd", f"lane_gds={lane_gds}",
                   "-rd", f"top_name={DESIGNS['top']}", "-rd", f"lane_name={DESIGNS['lane']}", "-r", script.name]
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"the GDS check of {top_gds} timed out")
    finally:
        os.unlink(script.name)
    found = dict(line[4:].partition(" ")[::2] for line in result.stdout.splitlines() if line.startswith("GDS "))
    if result.returncode != 0 or set(found) != {"top_cells", "placements", "empty", "same"}:
        raise Failure(f"the GDS check of {top_gds} failed:\n{result.stdout}{result.stderr}")

    instances = len(re.findall(rf"^\s*{DESIGNS['lane']}\s+\S+\s*\(", Path(netlist).read_text(), re.M))
    empty = found["empty"].split()
    problems = []
    if found["top_cells"] != DESIGNS["top"]:
        problems.append(f"its top cells are '{found['top_cells']}'")
    if int(found["placements"]) != instances or instances == 0:
        problems.append(f"it places {found['placements']} lanes where the netlist has {instances}")
    if found["same"] != "True":
        problems.append(f"its {DESIGNS['lane']} differs from {lane_gds}, so make top-finish must merge the lane again")
    if any(not name.startswith("fakeram") for name in empty):
        problems.append(f"cells without layout other than the SRAMs: {' '.join(empty)}")
    if problems:
        raise Failure(f"{top_gds}: " + "; ".join(problems))
    return {"lanes": instances, "srams": [name for name in empty]}


def rules_file():
    """The extraction rules that the platform's configuration names, and how many models they hold."""
    platform = FLOW_HOME / "platforms/asap7"
    config = platform / "config.mk"
    if not config.is_file():
        raise Failure(f"missing {config} (the installed OpenROAD-flow-scripts platform)")
    match = re.search(r"^export\s+RCX_RULES\s*\??=\s*(\S+)", config.read_text(), re.M)
    if match is None:
        raise Failure(f"{config} names no RCX_RULES")
    rules = Path(match[1].replace("$(PLATFORM_DIR)", str(platform)))
    if not rules.is_file():
        raise Failure(f"missing {rules}, the extraction rules that {config} names")
    models = len(re.findall(r"^DensityModel\s+\d+", rules.read_text(), re.M))
    if models != 1:
        raise Failure(f"{rules} holds {models} models; each corner needs its own model index before hand-off")
    return rules


def extract(design, database, corner, rules, spef, log):
    """Extract one corner per OpenROAD process, because a process with several corners loaded can mix
    their results."""
    environment = os.environ | {"HANDOFF_DATABASE": str(database), "HANDOFF_CORNER": corner,
                                "HANDOFF_RULES": str(rules), "HANDOFF_SPEF": str(spef)}
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(ROOT / "scripts/handoff_extract.tcl")]
    print(f"+ {' '.join(command)} > {log}", flush=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    spef.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"extraction of {design} at {corner} timed out after {SESSION_SECONDS} s")
    text = log.read_text()
    if result.returncode != 0 or "[ERROR" in text or not spef.is_file() or spef.stat().st_size == 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise Failure(f"extraction of {design} at {corner} failed (exit {result.returncode}), its log ends:\n{tail}")
    nets = re.search(r"RCX-0443\] (\d+) nets finished", text)
    return int(nets[1]) if nets else 0


def spef_body(path):
    """Hash of a SPEF without its *DATE line."""
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                hasher.update(line)
    return hasher.hexdigest()


def views(options):
    top, lane = RESULTS["top"], RESULTS["lane"]
    require([(top / "6_final.gds", "top-finish"), (top / "6_final.v", "top-finish"),
             (lane / "6_final.gds", "lane-finish")])
    found = check_gds(top / "6_final.gds", lane / "6_final.gds", top / "6_final.v")
    print(f"handoff views: {top / '6_final.gds'} holds {found['lanes']} lanes identical to {lane / '6_final.gds'}; "
          f"{', '.join(found['srams'])} have no layout in the kit", flush=True)

    # The folder restarts with the checked layout, so that no manifest outlives the databases it lists
    out = Path(options.out)
    shutil.rmtree(out, ignore_errors=True)
    for source, name in ((top / "6_final.gds", "catalina_infl.gds"), (top / "6_final.v", "catalina_infl.v")):
        target = out / DESIGNS["top"] / "layout" / name
        copy(source, target)
        print(f"handoff views: {target}")
    print("handoff views: make handoff completes the folder after make signoff")
    return 0


def folder(options):
    top, lane = RESULTS["top"], RESULTS["lane"]
    signoff = {"lane": Path(options.lane_signoff), "top": Path(options.top_signoff)}
    targets = {"lane": "signoff-lane", "top": "signoff-top"}

    # Inputs
    needs = [(top / name, "top-finish") for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef")]
    needs += [(lane / name, "lane-finish") for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef")]
    needs += [(lane / f"{DESIGNS['lane']}.lef", "lane-abstract")]
    needs += [(lane / f"{DESIGNS['lane']}_{corner}.lib", "lane-abstract") for corner in CORNERS]
    needs += [(Path("build/flow/lane/logs") / f"views_{corner}.log", "lane-abstract") for corner in CORNERS]
    needs += [(Path("build/flow/top/stamps/finish.json"), "top-finish"),
              (Path("build/flow/lane/stamps/finish.json"), "lane-finish"),
              (Path("build/flow/lane/stamps/abstract.json"), "lane-abstract")]
    for level in DESIGNS:
        needs += [(Path(f"flow/{level}/{mode}.sdc"), None) for mode in MODES]
        needs += [(signoff[level] / "report.json", targets[level]),
                  (signoff[level] / "activity/activity.tcl", targets[level])]
        needs += [(signoff[level] / "ir" / f"{rail}.voltage.csv", targets[level]) for rail in RAILS]
        needs += [(Path("build/ir_maps") / f"ir_{level}_{rail}.png", "ir-maps") for rail in RAILS]
    needs += [(Path("build/power/workload.saif"), "bench-activity"), (Path("build/power/workload.log"), "bench-activity")]
    require(needs)
    sources = [path for path, _ in needs]
    before = snapshot(sources)
    for tool in ("openroad", "klayout", "git"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not on PATH")

    # Runs
    commit, modified = git_state()
    runs = {"lane": {stage: stage_run("lane", stage) for stage in ("finish", "abstract")},
            "top": {"finish": stage_run("top", "finish")}}
    signoff_runs = {level: signoff_run(signoff[level], DESIGNS[level]) for level in DESIGNS}
    hashes = {}
    carried = {f"flow/{level}/{mode}.sdc" for level in DESIGNS for mode in MODES}
    moved = {}
    for level in DESIGNS:
        moved[level] = check_inputs(signoff_runs[level], hashes, carried)
        for check in ("power", "ir"):
            check_ran(signoff_runs[level], check)

    # Workload trace
    # The SAIF counts every net low before the trace starts, so it is of use only with its log's start time.
    workload_log = Path("build/power/workload.log").read_text()
    window = re.search(r"^ACTIVITY from ([\d.]+)", workload_log, re.M)
    if "BENCH PASS" not in workload_log or window is None:
        raise Failure("build/power/workload.log shows no passing traced run (make bench-activity)")

    # IR maps
    # The drawing is deterministic, so the maps are drawn again aside and must come out the same.
    with tempfile.TemporaryDirectory() as aside:
        command = [sys.executable, "scripts/ir_maps.py", *(f"{level}={signoff[level]}" for level in DESIGNS), "--png", aside]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise Failure("scripts/ir_maps.py timed out")
        if result.returncode != 0:
            raise Failure(f"scripts/ir_maps.py failed on the sign-off's voltage files:\n{result.stdout}{result.stderr}")
        for level in DESIGNS:
            for rail in RAILS:
                picture = Path("build/ir_maps") / f"ir_{level}_{rail}.png"
                if digest(picture) != digest(Path(aside) / picture.name):
                    raise Failure(f"{picture} is not the map of {signoff[level] / 'ir' / f'{rail}.voltage.csv'} "
                                  f"(make ir-maps, or scripts/ir_maps.py on that sign-off folder)")

    for corner in CORNERS:
        library = lane / f"{DESIGNS['lane']}_{corner}.lib"
        if not re.search(rf"^\s*library\s*\(\s*\"?{DESIGNS['lane']}_{corner}\"?\s*\)", library.read_text(), re.M):
            raise Failure(f"{library} is no {corner} view of {DESIGNS['lane']} (make lane-abstract)")

    layout = check_gds(top / "6_final.gds", lane / "6_final.gds", top / "6_final.v")
    print(f"handoff: {top / '6_final.gds'} holds {layout['lanes']} lanes identical to {lane / '6_final.gds'}", flush=True)
    rules = rules_file()

    # Staging
    out = Path(options.out)
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    top_name, lane_name = DESIGNS["top"], DESIGNS["lane"]
    top_finish, lane_finish, lane_abstract = runs["top"]["finish"], runs["lane"]["finish"], runs["lane"]["abstract"]
    rows = []
    notes = []
    for level, stages in STAGES.items():
        absent = [stage for stage in stages if not (Path("build/flow") / level / "stamps" / f"{stage}.json").is_file()]
        if absent:
            notes.append(f"The {level}'s flow is running again or stopped: no stamp for {', '.join(absent)}. The "
                         f"files of this level are those of its last finished run, the one that sign-off read.")

    for level, changes in moved.items():
        if changes:
            notes.append(f"Since the sign-off in {signoff_runs[level]['folder']} read them, sources of the checkout have "
                         f"moved on ({'; '.join(changes)}). The hand-off holds what that sign-off judged.")

    def add(source, name, level, run, purpose, repository=False, shown=None):
        target = staging / name
        sha = copy(source, target) if Path(source) != target else digest(target)
        if hashes.get(str(source), sha) != sha:
            raise Failure(f"{source} changed while it was copied")
        if repository:
            origin = commit[:12] + (" (file modified)" if str(source) in modified else "")
        else:
            origin = commit[:12] + (" (tree modified)" if modified else "")
        rows.append({"file": name, "bytes": target.stat().st_size, "sha256": sha, "level": level,
                     "source": shown or str(source), "run": run, "commit": origin, "purpose": purpose})

    try:
        # Routed top
        add(top / "6_final.gds", f"{top_name}/layout/{top_name}.gds", "top", top_finish["label"],
            f"routed top with the {layout['lanes']} lanes' layouts merged in; {', '.join(layout['srams'])} stay "
            f"empty cells, because the kit has no layout for them")
        add(top / "6_final.v", f"{top_name}/layout/{top_name}.v", "top", top_finish["label"],
            "routed top netlist, lanes and SRAMs as instances of their macros")

        # Lane abstract
        add(lane / f"{lane_name}.lef", f"{lane_name}/abstract/{lane_name}.lef", "lane", lane_abstract["label"],
            "lane abstract for placement and routing of the top")
        for corner, name in zip(CORNERS, ("SS", "TT", "FF")):
            add(lane / f"{lane_name}_{corner}.lib", f"{lane_name}/abstract/{lane_name}_{corner}.lib", "lane",
                lane_abstract["label"], f"lane timing model at {name}, written in a session of its own from the "
                f"function mode SDC read without input drivers")
        add(lane / "6_final.v", f"{lane_name}/netlist/{lane_name}.v", "lane", lane_finish["label"],
            "routed lane netlist, which the lane SPEF annotates (flat timing across the levels)")

        # Parasitics
        for level, design in (("lane", lane_name), ("top", top_name)):
            bodies = set()
            for corner in CORNERS:
                name = f"{design}/parasitics/{design}_{corner}.spef"
                log = f"logs/extract_{design}_{corner}.log"
                nets = extract(design, RESULTS[level] / "6_final.odb", corner, rules, staging / name, staging / log)
                when = stamp_time(time.time())
                database = RESULTS[level] / "6_final.odb"
                add(staging / name, name, level, f"{runs[level]['finish']['label']}, extracted {when}",
                    f"parasitics of the routed {level} at the {corner} corner, {nets} nets", shown=str(database))
                add(staging / log, log, level, f"{runs[level]['finish']['label']}, extracted {when}",
                    f"log of the {corner} extraction", shown="scripts/handoff_extract.tcl")
                bodies.add(spef_body(staging / name))
            if len(bodies) == 1:
                notes.append(f"The slow, typical and fast SPEF files of {design} are identical apart from their "
                             f"*DATE line. The kit has one set of extraction rules ({rules.name}, a single model), so "
                             f"every corner is extracted with the same model, and the corners differ only in the cell "
                             f"views that a timing tool reads beside the SPEF.")
            else:
                notes.append(f"The SPEF files of {design} differ between corners although every corner read the "
                             f"single model of {rules.name}; see logs/extract_{design}_*.log.")
            same = "matches" if spef_body(RESULTS[level] / "6_final.spef") in bodies else "does not match"
            notes.append(f"The {design} extraction {same} the flow's 6_final.spef apart from the *DATE line.")

        # Constraints
        sourced = {}
        for level, design in (("lane", lane_name), ("top", top_name)):
            for mode in MODES:
                source = Path(f"flow/{level}/{mode}.sdc")
                add(source, f"{design}/constraints/{mode}.sdc", level, "repository",
                    f"{level} constraints, {'function' if mode == 'func' else 'scan shift'} mode", repository=True)
                for line in source.read_text().splitlines():
                    match = re.match(r"\s*source\s+(\S+)", line)
                    if match:
                        sourced.setdefault(match[1], []).append(f"{design}/constraints/{mode}.sdc")
        for script, readers in sourced.items():
            notes.append(f"{', '.join(readers)} source {script}, which the hand-off does not hold. A reader needs "
                         f"that file or a definition of its own for the procedures that it gives.")

        # Activity
        for level, design in (("lane", lane_name), ("top", top_name)):
            add(signoff[level] / "activity/activity.tcl", f"{design}/activity/virus_activity.tcl", level,
                signoff_runs[level]["label"], "virus activity of every port and pin as sign-off's power analysis "
                "reads it; it fills ::so::activity, so the namespace ::so must exist before it is sourced")
        bench = f"bench-activity {stamp_time(Path('build/power/workload.saif').stat().st_mtime)}"
        add(Path("build/power/workload.saif"), f"{top_name}/activity/workload.saif", "top", bench,
            "sustained workload activity of the RTL bench, whole design under power_trace/bench/dut with the lanes "
            "as u_lane0 to u_lane3")
        add(Path("build/power/workload.log"), f"{top_name}/activity/workload.log", "top", bench,
            f"workload bench log; the trace starts at {window[1]} ns (ACTIVITY from), and the SAIF counts every net "
            f"low before then")

        # IR drop
        for level, design in (("lane", lane_name), ("top", top_name)):
            run = signoff_runs[level]
            for rail in RAILS:
                add(signoff[level] / "ir" / f"{rail}.voltage.csv", f"{design}/ir/{rail}.voltage.csv", level,
                    run["label"], f"node voltages of {rail} from sign-off's static IR check")
                picture = Path("build/ir_maps") / f"ir_{level}_{rail}.png"
                add(picture, f"{design}/ir/{rail}.png", level, run["label"],
                    f"map of the static {rail} drop, drawn by scripts/ir_maps.py from the voltage file beside it")
            for item in run["report"]["checks"]["ir"].get("items", []):
                notes.append(f"IR of {design} in {run['folder']}: {item.get('name')} {item.get('status')}, "
                             f"{item.get('text')}")

        notes.append(f"In {top_name}.gds the standard cells that the lane's GDS carries too hold every shape twice, "
                     f"because the merge appends the lane's copies. The lane compares identical to its own GDS with "
                     f"duplicates ignored.")
        write_manifest(staging, rows, signoff_runs, notes, commit, modified)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise

    # Swap, unless the flow or sign-off wrote an input meanwhile
    changed = [path for path, state in snapshot(sources).items() if state != before[path]]
    if changed:
        shutil.rmtree(staging, ignore_errors=True)
        raise Failure(f"changed during the hand-off: {', '.join(changed)}; make handoff must run again once the "
                      f"flow and sign-off have finished")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"handoff: {len(rows)} files in {out}, listed in {out / 'MANIFEST.tsv'} and {out / 'MANIFEST.txt'}")
    return 0


def write_manifest(staging, rows, signoff_runs, notes, commit, modified):
    columns = ["file", "bytes", "sha256", "level", "source", "run", "commit", "purpose"]
    with open(staging / "MANIFEST.tsv", "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]).replace("\t", " ") for column in columns) + "\n")

    lines = [f"Hand-off of {DESIGNS['top']} with its lane {DESIGNS['lane']}, written {stamp_time(time.time())}", ""]
    state = f"modified ({', '.join(modified)})" if modified else "clean"
    lines += [f"Checkout: commit {commit}, tracked files {state}.",
              "The flow's stamps and sign-off's reports don't record a commit, so every file carries the checkout's "
              "commit at hand-off time.", "", "Runs"]
    for level in DESIGNS:
        for stage in sorted(Path(f"build/flow/{level}/stamps").glob("*.json"), key=lambda path: path.stat().st_mtime):
            entry = stage_run(level, stage.stem)
            lines.append(f"  {level:4} {stage.stem:9} key {entry['key']}  {entry['time']}  {entry['seconds']} s")
    for level, run in signoff_runs.items():
        report = run["report"]
        left = f"{len(report['not_run'])} checks not run ({', '.join(report['not_run'])})" if report["not_run"] \
            else "every check run"
        lines.append(f"  {level:4} sign-off  {run['folder']}: {report['name']}, verdict {report['verdict']}, "
                     f"{run['time']}, {left}")
    lines += ["", "Notes"] + [f"  - {note}" for note in notes]
    lines += ["", "Files"]
    width = max(len(row["file"]) for row in rows)
    for row in rows:
        lines.append(f"  {row['file']:{width}}  {row['bytes']:>11,}  {row['sha256'][:16]}  {row['purpose']}")
    lines.append("")
    (staging / "MANIFEST.txt").write_text("\n".join(lines))


def main():
    options = arguments()
    os.chdir(ROOT)
    try:
        return views(options) if options.step == "views" else folder(options)
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"FAIL handoff: {line}")
        return 1
    except OSError as error:
        print(f"FAIL handoff: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
