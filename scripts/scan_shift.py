#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed level in a four-state gate-level simulation.

scan_shift.py lane|top [DATABASE] [--lane-db FILE] [--netlist FILE] [--out DIR]
"""

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"lane": "infl_lane", "top": "catalina_infl"}
CHAINS = {"lane": 4, "top": 20}
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
SHIFT_PERIOD_NS = 10
MARGIN = 256


def database_folder(level):
    return ROOT / f"build/flow/{level}/results/asap7/{DESIGNS[level]}/base"


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# Inside openroad

def is_buffer(master):
    return master.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def follow(net, parity):
    """Chain elements reached from a net through buffers and inverters: scan inputs, block pins and output ports."""
    found, seen, todo = [], set(), [(net, parity)]
    while todo:
        current, parity = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), parity))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.isBlock():
                if pin.startswith("scan_in["):
                    found.append(("block", iterm, parity))
            elif pin == "SI":
                found.append(("flop", iterm, parity))
            elif is_buffer(master.getName()) or is_inverter(master.getName()):
                flip = 1 if is_inverter(master.getName()) else 0
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        todo.append((other.getNet(), parity ^ flip))
    return found


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(master) or is_inverter(master):
            net = next(other for other in inst.getITerms() if other.isInputSignal()).getNet()
        else:
            return ""
    return ""


def trace(block, number):
    """One chain from scan_in[number] to its end. Every QN output and every inverter on the way counts as an
    inversion, and a lane on the way is noted so that its own chain can be added."""
    chain = {"flops": 0, "inversions": 0, "blocks": [], "clocks": [], "end": None, "problem": None,
             "first": None, "last": None, "synchronizers": []}
    port = block.findBTerm(f"scan_in[{number}]")
    if port is None or port.getNet() is None:
        chain["problem"] = "no scan_in port or no net on it"
        return chain
    net, visited, clocks = port.getNet(), set(), set()
    for _ in range(1000000):
        found = follow(net, 0)
        if not found:
            chain["problem"] = f"stops after {chain['flops']} flops, nothing follows {chain['last'] or 'the port'}"
            break
        if len(found) > 1:
            names = [item[1] if isinstance(item[1], str) else item[1].getInst().getName() for item in found]
            chain["problem"] = f"branches after {chain['flops']} flops into {len(found)}: {names[:4]}"
            break
        kind, item, flips = found[0]
        chain["inversions"] += flips
        if kind == "port":
            chain["end"] = item
            break
        inst = item.getInst()
        if inst.getName() in visited:
            chain["problem"] = f"loops back to {inst.getName()}"
            break
        visited.add(inst.getName())
        if kind == "block":
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", item.getMTerm().getName())[1])
            chain["blocks"].append([inst.getName(), inst.getMaster().getName(), index])
            out = inst.findITerm(f"scan_out[{index}]")
            net = out.getNet() if out is not None else None
            continue
        chain["flops"] += 1
        if ".stage1" in inst.getName():
            chain["synchronizers"].append(inst.getName())
        chain["first"] = chain["first"] or inst.getName()
        chain["last"] = inst.getName()
        clocks.add(clock_root(inst.findITerm("CLK")))
        output = inst.findITerm("QN") or inst.findITerm("Q")
        if output.getMTerm().getName() == "QN":
            chain["inversions"] += 1
        net = output.getNet()
    chain["clocks"] = sorted(clocks)
    return chain


def inside(database, folder):
    from openroad import Design, Tech

    # The technology must outlive the design, so it is held by name.
    technology = Tech()
    design = Design(technology)
    design.readDb(database)
    block = design.getBlock()
    folder = Path(folder)
    netlist = folder / f"{block.getName()}.v"
    design.evalTclString(f"write_verilog {netlist}")

    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        name, index = (match[1], int(match[2])) if match else (bterm.getName(), None)
        entry = ports.setdefault(name, {"direction": bterm.getIoType(), "bits": []})
        if index is not None:
            entry["bits"].append(index)

    masters, blocks = {}, set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks.add(master.getName())
        elif master.getName() not in masters:
            masters[master.getName()] = [mterm.getName() for mterm in master.getMTerms()
                                         if mterm.getSigType() not in ("POWER", "GROUND")]
    physical = sorted(name for name, pins in masters.items() if not pins)

    numbers = sorted(int(re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())[1]) for bterm in block.getBTerms()
                     if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    chains = {number: trace(block, number) for number in numbers}
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))

    info = {"design": block.getName(), "netlist": str(netlist), "ports": ports, "physical": physical,
            "blocks": sorted(blocks), "chains": chains, "scan_flops": scan_flops}
    (folder / "chains.json").write_text(json.dumps(info, indent=1))


# Outside

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=DESIGNS)
    parser.add_argument("database", nargs="?", help="placed or later database (default: the level's 3_place.odb)")
    parser.add_argument("--lane-db", help="the lane's database for the top (default: the lane's latest stage)")
    parser.add_argument("--netlist", help="simulate this netlist of the level in place of the one written from "
                        "the database, whose chains still set the expectation")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    options = parser.parse_args()
    options.database = Path(options.database or database_folder(options.level) / "3_place.odb")
    options.out = Path(options.out or ROOT / f"build/scan_shift/{options.level}")
    return options


class Failure(Exception):
    pass


def tool(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-4:]
        raise Failure(f"{Path(command[0]).name} exited {result.returncode}: " + " | ".join(tail))
    return result.stdout + result.stderr


def read_database(database, folder, timeout):
    """Netlist and chains of one database, from an openroad run of this file."""
    if not Path(database).exists():
        raise Failure(f"no database {database}")
    folder.mkdir(parents=True, exist_ok=True)
    stale = folder / "chains.json"
    if stale.exists():
        stale.unlink()
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Failure("openroad is not on PATH")
    command = [openroad, "-python", "-no_splash", "-exit", __file__, "--inside", str(Path(database).resolve()),
               str(folder.resolve())]
    tool(command, folder / "openroad.log", timeout)
    if not stale.exists():
        raise Failure(f"openroad wrote no chain report for {database} (see {folder / 'openroad.log'})")
    info = json.loads(stale.read_text())
    info["chains"] = {int(number): chain for number, chain in info["chains"].items()}
    return info


def latest_lane_database():
    for stage in STAGES:
        path = database_folder("lane") / stage
        if path.exists():
            return path
    return None


def expectations(info, lane):
    """Length and parity of every chain, with the lane's chain added where a top chain crosses a lane."""
    expected = {}
    for number, chain in info["chains"].items():
        length, inversions, problem = chain["flops"], chain["inversions"], chain["problem"]
        clocks = set(chain["clocks"])
        if not problem and chain["end"] != f"scan_out[{number}]":
            problem = f"ends on {chain['end']}, not scan_out[{number}]"
        for name, master, index in chain["blocks"]:
            if lane is None or master != lane["design"]:
                problem = problem or f"crosses {name} ({master}), which has no chains to add"
                continue
            inner = lane["chains"].get(index)
            if inner is None or inner["problem"] or inner["end"] != f"scan_out[{index}]":
                problem = problem or f"the lane's chain {index} inside {name} is broken"
                continue
            length += inner["flops"]
            inversions += inner["inversions"]
            clocks |= set(inner["clocks"])
        expected[number] = {"length": length, "parity": inversions % 2, "inversions": inversions,
                            "problem": problem, "clocks": sorted(clocks),
                            "through": [name for name, _, _ in chain["blocks"]]}
    return expected


def vector(name, bits):
    return f"[{max(bits)}:{min(bits)}] " if bits else ""


def write_bench(info, path, patterns, out_file):
    ports = info["ports"]
    scan_width = max(ports["scan_in"]["bits"]) + 1
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for name, port in sorted(ports.items()):
        declared = vector(name, port["bits"])
        if port["direction"] == "OUTPUT":
            lines.append(f"  wire {declared}{name};")
        elif name == "scan_in":
            lines.append(f"  reg {declared}{name};")
        elif name in ("scan_en", "scan_mode"):
            lines.append(f"  wire {name} = 1'b1;")
        elif name in ("core_clk", "fabric_clk"):
            lines.append(f"  wire {name} = shift_clk;")
        elif name.endswith("rst_n"):
            lines.append(f"  wire {name} = 1'b1;")
        else:
            lines.append(f"  wire {declared}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines[4:4] = ["  reg shift_clk = 1'b0;", f"  reg [{scan_width - 1}:0] pattern [0:{len(patterns) - 1}];",
                  "  integer cycle;", "  integer file;"]
    lines += ["", f"  {info['design']} dut (", ",\n".join(connections), "  );", ""]
    half = SHIFT_PERIOD_NS / 2
    # Each cycle drives the next bits while the clock is low and records scan_out just before the rising edge.
    lines += [
        "  initial begin",
        f"    $readmemb(\"{patterns_file(path)}\", pattern);",
        f"    file = $fopen(\"{out_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {len(patterns)}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{half - 1} $fwrite(file, \"%b\\n\", scan_out);",
        f"      #1 shift_clk = 1'b1;",
        f"      #{half} shift_clk = 1'b0;",
        "    end",
        "    $fclose(file);",
        "    $display(\"SHIFT DONE %0d\", cycle);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def patterns_file(bench):
    return bench.with_suffix(".patterns")


def delivered(inputs, outputs):
    """The delay and inversion at which scan_out repeats scan_in up to the last cycle, or None."""
    cycles = len(inputs)
    for delay in range(0, cycles - MARGIN // 2):
        for flip in (0, 1):
            if all(outputs[cycle] == str(int(inputs[cycle - delay]) ^ flip) for cycle in range(delay, cycles)):
                return delay, flip
    return None


def judge(expected, inputs, outputs):
    """Compare one chain's scan_out stream with its scan_in stream. Returns (passed, text)."""
    found = delivered(inputs, outputs)
    seen = (f"delivered after {found[0]} cycles{', inverted' if found[1] else ''}" if found
            else f"no delay matches (last outputs {''.join(outputs[-16:])})")
    if expected["problem"]:
        return False, f"{expected['problem']}; simulated: {seen}"
    length, parity = expected["length"], expected["parity"]
    if length >= len(inputs) - MARGIN // 2:
        return False, f"expected length {length} is beyond the {len(inputs)} simulated cycles"
    passed = all(outputs[cycle] == str(int(inputs[cycle - length]) ^ parity) for cycle in range(length, len(inputs)))
    return passed, seen


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--inside":
        inside(sys.argv[2], sys.argv[3])
        return 0

    options = arguments()
    started = time.time()
    out = options.out.resolve()
    if out.is_relative_to((ROOT / "build/flow").resolve()):
        print("FAIL: the work folder must not be inside the flow's results")
        return 1
    for name in ("iverilog", "vvp", "yosys", "openroad"):
        if shutil.which(name) is None:
            print(f"FAIL: {name} is not on PATH")
            return 1

    sys.path.insert(0, str(ROOT / "scripts"))
    import cell_models

    try:
        info = read_database(options.database, out / "level", options.timeout)
        print(f"{options.level}: {shown(options.database)}, {info['scan_flops']} scan flops")
        lane = None
        netlists = [Path(options.netlist).resolve() if options.netlist else Path(info["netlist"])]
        physical = set(info["physical"])
        if options.level == "top":
            lane_database = Path(options.lane_db) if options.lane_db else latest_lane_database()
            if lane_database is None:
                raise Failure("no lane database for the lanes inside the top")
            lane = read_database(lane_database, out / "lane", options.timeout)
            print(f"lane inside the top: {shown(lane_database)}, {lane['scan_flops']} scan flops")
            netlists.insert(0, Path(lane["netlist"]))
            physical |= set(lane["physical"])
        if options.netlist:
            print(f"simulated netlist: {shown(options.netlist)} (chains expected from the database)")
        expected = expectations(info, lane)

        # Models
        models = cell_models.write(out / "models")
        sram_models = sorted((ROOT / "rtl/models").glob("*.v"))
        known = cell_models.defined_modules([*models, *sram_models])
        for inside_block in info["blocks"] + (lane["blocks"] if lane else []):
            if inside_block not in known and not (lane and inside_block == lane["design"]):
                raise Failure(f"no simulation model for the macro {inside_block}")
        empty = out / "physical_cells.v"
        empty.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(physical - known)))

        # Random bits on every scan input, longest chain plus a margin
        longest = max((chain["length"] for chain in expected.values()), default=0)
        cycles = longest + MARGIN
        width = max(info["ports"]["scan_in"]["bits"]) + 1
        generator = random.Random(options.seed)
        rows = ["".join(str(generator.randint(0, 1)) for _ in range(width)) for _ in range(cycles)]
        bench = out / "scan_shift_tb.sv"
        patterns_file(bench).write_text("\n".join(rows) + "\n")
        recorded = out / "scan_out.txt"
        if recorded.exists():
            recorded.unlink()
        write_bench(info, bench, rows, recorded)

        # Simulation
        image = out / "scan_shift_tb.vvp"
        messages = tool(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *map(str, models),
                         *map(str, sram_models), str(empty), *map(str, netlists), str(bench)],
                        out / "compile.log", options.timeout)
        if messages.strip():
            raise Failure(f"iverilog: {messages.strip().splitlines()[0]}")
        shifted = time.time()
        log = tool(["vvp", "-n", str(image)], out / "run.log", options.timeout)
        if f"SHIFT DONE {cycles}" not in log or not recorded.exists():
            raise Failure("the simulation ended before the last shift cycle")
        print(f"shifted {cycles} cycles at {SHIFT_PERIOD_NS} ns in {time.time() - shifted:.0f} s")
        observed = recorded.read_text().split()
        if len(observed) != cycles or any(len(row) != len(info["ports"]["scan_out"]["bits"]) for row in observed):
            raise Failure(f"scan_out record has {len(observed)} rows, expected {cycles}")
    except (Failure, cell_models.ModelError) as error:
        print(f"FAIL: {error}")
        print(f"run time {time.time() - started:.0f} s")
        print("FAIL")
        return 1

    failed = 0
    out_width = len(observed[0])
    for number in sorted(expected):
        chain = expected[number]
        inputs = [row[width - 1 - number] for row in rows]
        outputs = [row[out_width - 1 - number] for row in observed]
        clocks = ",".join(chain["clocks"]) or "no flops"
        through = f" through {','.join(chain['through'])}" if chain["through"] else ""
        head = (f"chain {number:2d} {clocks:10s} {chain['length']:5d} flops{through}, "
                f"{chain['inversions']} inversions ({'odd' if chain['parity'] else 'even'})")
        passed, seen = judge(chain, inputs, outputs)
        failed += not passed
        print(f"{head}: {'ok' if passed else 'FAIL'}, {seen}")
    on_chains = sum(chain["flops"] for chain in info["chains"].values())
    print(f"{info['design']}: {on_chains} of its own {info['scan_flops']} scan flops are on the chains traced")
    # Synchronizer first stages off the chains
    stages = sorted(name for chain in info["chains"].values() for name in chain["synchronizers"])
    if stages:
        failed += 1
        print(f"{info['design']}: FAIL {len(stages)} synchronizer first stages are on the chains: {', '.join(stages)}")
    for number in sorted(set(range(CHAINS[options.level])) - set(expected)):
        failed += 1
        print(f"chain {number:2d}: FAIL no scan_in[{number}] in the database")
    if len(info["ports"]["scan_out"]["bits"]) != CHAINS[options.level]:
        failed += 1
        print(f"FAIL: {len(info['ports']['scan_out']['bits'])} scan_out ports, expected {CHAINS[options.level]}")
    print(f"run time {time.time() - started:.0f} s")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
