#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

check_floorplan.py lane|top [--db FILE] [--sizes FILE] [--config FILE]

Reads the placed database in openroad's Python and the flow's own settings (flow/sizes.json and
the level's config.mk). Prints one line for each failed item and exits 1 when any failed. A check
that cannot run (no database, no openroad) fails too.
"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DESIGNS = {"lane": "infl_lane", "top": "catalina_infl"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def candidates():
    """The candidate count, which sets the literal/length copies of a lane."""
    package = Path("rtl/common/infl_pkg.sv").read_text()
    found = re.search(r"localparam int CANDIDATES = (\d+);", package)
    if not found:
        sys.exit("check_floorplan: no CANDIDATES in rtl/common/infl_pkg.sv")
    return int(found.group(1))


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=DESIGNS)
    parser.add_argument("--db", help="placed database (default: the flow's 3_place.odb)")
    parser.add_argument("--sizes", default="flow/sizes.json")
    parser.add_argument("--config", help="the level's config.mk (default: flow/LEVEL/config.mk)")
    options = parser.parse_args()
    options.db = options.db or f"build/flow/{options.level}/results/asap7/{DESIGNS[options.level]}/base/3_place.odb"
    options.config = options.config or f"flow/{options.level}/config.mk"
    return options


def relaunch():
    """Run this file again inside openroad, which has the database's Python API."""
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL check: openroad is not on PATH, so the database can't be read")
        sys.exit(1)
    command = [openroad, "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command, env=os.environ | {"CHECK_FLOORPLAN_INSIDE": "1"}).returncode)


def settings(config):
    """The exported settings of a config.mk, where they are plain values."""
    found = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match and "$(" not in match[2]:
            found[match[1]] = match[2].strip()
    return found


class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def expect(self, condition, item, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed.append(f"{item}: {detail}" if detail else item)
        return condition

    def finish(self, level):
        for line in self.failed:
            print(f"FAIL {level} {line}")
        print(f"{self.passed} passed, {len(self.failed)} failed")
        return 1 if self.failed else 0


class Layout:
    """The few views of the database that the checks need, in microns."""

    def __init__(self, path):
        import odb

        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        self.block = database.getChip().getBlock()
        self.scale = float(self.block.getDbUnitsPerMicron())

    def microns(self, rect):
        return [rect.xMin() / self.scale, rect.yMin() / self.scale, rect.xMax() / self.scale, rect.yMax() / self.scale]

    def die(self):
        return self.microns(self.block.getDieArea())

    def core(self):
        return self.microns(self.block.getCoreArea())

    def box(self, inst):
        return self.microns(inst.getBBox())

    def macros(self, master):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master]

    def pin(self, name):
        """Box and layer of a port's first pin shape, or None while it is unplaced."""
        bterm = self.block.findBTerm(name)
        if bterm is None:
            return None
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                return self.microns(shape), shape.getTechLayer().getName()
        return None

    def ports(self, pattern):
        return sorted(bterm.getName() for bterm in self.block.getBTerms()
                      if re.fullmatch(pattern, bterm.getName()) and bterm.getSigType() not in ("POWER", "GROUND"))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def edge_of(box, die, tolerance=0.05):
    if abs(box[0] - die[0]) < tolerance:
        return "west"
    if abs(box[2] - die[2]) < tolerance:
        return "east"
    if abs(box[1] - die[1]) < tolerance:
        return "south"
    if abs(box[3] - die[3]) < tolerance:
        return "north"
    return "inside"


def pin_side(orient):
    """Side that the kit's SRAM pins face: every pin is on the west edge in R0."""
    return "east" if orient in ("MY", "R180") else "west"


def utilization(layout):
    cells = macros = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / layout.scale ** 2
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
            cells += area
    core = layout.core()
    return 100.0 * (cells + macros) / ((core[2] - core[0]) * (core[3] - core[1]))


def check_keepouts(report, layout, macros, halo, pin_halo):
    """No standard cell within the halo of a macro, nor within the wider band on its pin side."""
    zones = []
    for inst in macros:
        box = layout.box(inst)
        zones.append((inst.getName(), grow(box, halo - 0.01)))
        band = pin_halo - 0.01
        if pin_side(inst.getOrient()) == "east":
            zones.append((inst.getName() + " pin side", [box[2], box[1], box[2] + band, box[3]]))
        else:
            zones.append((inst.getName() + " pin side", [box[0] - band, box[1], box[0], box[3]]))
    intruders = []
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = layout.box(inst)
        for name, zone in zones:
            if overlap(box, zone):
                intruders.append(f"{inst.getName()} in the keep-out of {name}")
    report.expect(not intruders, "keep-outs", f"{len(intruders)} cells, first {intruders[:3]}")


def shape_layer(shape):
    """Layer of a wire, or the upper layer of a via."""
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return via.getTopLayer().getName()
    return shape.getTechLayer().getName()


def check_layers(report, layout, top_signal, top_supply):
    """Ports and supply wires stay on their layers. Signal wires come later, held by MAX_ROUTING_LAYER."""
    limit = LAYERS.index(top_signal)
    high = []
    for bterm in layout.block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                name = shape.getTechLayer().getName()
                signal = bterm.getSigType() not in ("POWER", "GROUND")
                if name in LAYERS and LAYERS.index(name) > (limit if signal else LAYERS.index(top_supply)):
                    high.append(f"{bterm.getName()} on {name}")
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for shape in wire.getWires():
                    layer = shape_layer(shape)
                    if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_supply):
                        high.append(f"{net.getName()} strap on {layer}")
                        break
    report.expect(not high, "layers", f"above {top_signal} (signals) or {top_supply} (supply): {high[:5]}")


def scan_successor(block, net):
    """Scan inputs and scan-out ports reached from a net, through buffers only."""
    sinks, ports, seen, todo = [], [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(iterm.getInst())
            elif master.startswith("BUF"):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal():
                        todo.append(other.getNet())
    return sinks, ports


def clock_root(layout, iterm):
    """The port that clocks a register, through buffers, inverters and clock gates."""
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
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = next(other for other in inst.getITerms() if other.isInputSignal()).getNet()
        else:
            return ""
    return ""


def check_scan(report, layout, chains, excluded):
    """Every flop but the excluded ones is a scan flop, and the chains run from port to port in one domain."""
    block = layout.block
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    report.expect(not plain, "scan swap", f"{len(plain)} plain flops left, first {plain[:3]}")
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report.expect(len(scan) > 0, "scan swap", "no scan flops")

    visited, lengths = set(), {}
    for clock, number in chains:
        port = block.findBTerm(f"scan_in[{number}]")
        if not report.expect(port is not None and port.getNet() is not None, f"scan chain {number}", "no scan_in port"):
            continue
        sinks, ports = scan_successor(block, port.getNet())
        length, domains, last = 0, set(), None
        while len(sinks) == 1 and not ports:
            inst = sinks[0]
            if inst.getName() in visited:
                break
            visited.add(inst.getName())
            length += 1
            domains.add(clock_root(layout, inst.findITerm("CLK")))
            last = inst
            sinks, ports = scan_successor(block, inst.findITerm("QN").getNet())
        end = ports[0] if ports else ""
        report.expect(end == f"scan_out[{number}]" and not sinks, f"scan chain {number}",
                      f"does not end on scan_out[{number}] (ended after {length} flops at {end or sinks[:2]})")
        report.expect(domains == {clock}, f"scan chain {number}", f"clocked by {sorted(domains)}, expected {clock}")
        if last is not None:
            report.expect("stage1" not in last.getName(), f"scan chain {number}",
                          f"ends on a synchronizer's first stage {last.getName()}")
        lengths[number] = length
    report.expect(len(visited) == len(scan), "scan chains",
                  f"{len(scan) - len(visited)} of {len(scan)} scan flops are on no chain")
    for clock in sorted({clock for clock, _ in chains}):
        own = [lengths[number] for domain, number in chains if domain == clock and number in lengths]
        if own and min(own) > 0:
            report.expect(max(own) / min(own) < 1.2, "scan chains", f"lengths {own} on {clock} differ by more than 20%")
    print(f"scan chains: {lengths}")


def check_lane(report, layout, plan, config):
    die, core = layout.die(), layout.core()
    width, height = die[2] - die[0], die[3] - die[1]
    report.expect(abs(width - plan["width_um"]) < 0.01 and abs(height - plan["height_um"]) < 0.01, "outline",
                  f"{width:.2f} x {height:.2f} um, the plan says {plan['width_um']} x {plan['height_um']}")
    report.expect(abs(width / height - plan["aspect"]) <= plan["aspect_tolerance"], "aspect",
                  f"width/height {width / height:.3f}, target {plan['aspect']}")
    # The target holds for the routed lane. A placed lane is held to it less the growth measured through the
    # clock tree and hold repair.
    used = utilization(layout)
    growth = plan["placed_growth_pct"] if config.get("stage") == "place" else 0.0
    target = plan["utilization_pct"] - growth
    report.expect(abs(used - target) <= plan["utilization_tolerance_pct"], "utilization",
                  f"{used:.1f}%, target {target:.1f} +- {plan['utilization_tolerance_pct']}")
    print(f"lane: {width:.2f} x {height:.2f} um, utilization {used:.1f}%")

    # Macros
    literal = layout.macros("fakeram_256x64")
    distance = layout.macros("fakeram7_256x32")
    copies = candidates()
    report.expect(len(literal) == copies and len(distance) == 2, "macros",
                  f"{len(literal)} fakeram_256x64 and {len(distance)} fakeram7_256x32, expected {copies} and 2")
    centre = (core[0] + core[2]) / 2
    for inst in literal + distance:
        report.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {inst.getName()}",
                      f"status {inst.getPlacementStatus()}, expected fixed")
    for inst in literal:
        box = layout.box(inst)
        west = abs(box[0] - core[0]) < 0.5
        east = abs(box[2] - core[2]) < 0.5
        report.expect(west or east, f"macro {inst.getName()}", "not on the west or east core edge")
        facing = pin_side(inst.getOrient())
        report.expect((west and facing == "east") or (east and facing == "west"), f"macro {inst.getName()}",
                      f"orientation {inst.getOrient()} puts its pins on the {facing}, away from the lane centre")
    if len(distance) == 2:
        left, right = sorted(distance, key=lambda inst: layout.box(inst)[0])
        left_box, right_box = layout.box(left), layout.box(right)
        report.expect(abs(left_box[2] - right_box[0]) < 0.05 and abs((left_box[2]) - centre) < 1.0, "distance macros",
                      "not back to back at the lane centre")
        report.expect(pin_side(left.getOrient()) == "west" and pin_side(right.getOrient()) == "east",
                      "distance macros", "pins do not face away from their shared back")
        report.expect(left_box[1] - core[1] < core[3] - left_box[3], "distance macros", "not in the south half")
    columns = {}
    for inst in literal:
        box = layout.box(inst)
        columns.setdefault(round(box[0], 1), []).append(box)
    half = copies // 2
    report.expect(sorted(len(column) for column in columns.values()) == [half, half], "macros",
                  f"not two columns of {half}")
    check_keepouts(report, layout, literal + distance, plan["halo_um"], plan["pin_side_halo_um"])

    # Pins
    sides = {r"link_in_.*|fill_in_.*": "west", r"link_out_.*|fill_out_.*": "east",
             r"stat_.*|scan_.*|core_clk|core_rst_n|lane_id.*": "north", r"tok_.*": "south"}
    for pattern, side in sides.items():
        names = layout.ports(pattern)
        report.expect(bool(names), f"pins {pattern}", "no such port")
        wrong = []
        for name in names:
            found = layout.pin(name)
            layer_wanted = plan["side_pin_layer"] if side in ("west", "east") else plan["edge_pin_layer"]
            if found is None or edge_of(found[0], die) != side or found[1] != layer_wanted:
                wrong.append(name)
        report.expect(not wrong, f"pins {pattern}", f"{len(wrong)} not on the {side} edge, first {wrong[:3]}")
    skewed = []
    for name in layout.ports(r"link_in_.*|fill_in_.*"):
        found, partner = layout.pin(name), layout.pin(name.replace("_in_", "_out_"))
        if found is None or partner is None or abs(found[0][1] - partner[0][1]) > 0.01:
            skewed.append(name)
    report.expect(not skewed, "feed-through pins", f"{len(skewed)} outputs not level with their inputs, first {skewed[:3]}")

    # Layers
    report.expect(config.get("MAX_ROUTING_LAYER") == plan["top_layer"], "routing layers",
                  f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the plan says {plan['top_layer']}")
    check_layers(report, layout, plan["top_layer"], plan["top_layer"])


def check_top(report, layout, plan, outline, config):
    die, core = layout.die(), layout.core()
    width, height = die[2] - die[0], die[3] - die[1]
    report.expect(abs(width / height - plan["aspect"]) <= plan["aspect_tolerance"], "aspect",
                  f"{width:.1f} x {height:.1f} um is {width / height:.2f}:1, target {plan['aspect']}:1")
    print(f"top: {width:.2f} x {height:.2f} um, utilization {utilization(layout):.1f}%")

    # Lanes in one row, west to east, between the strips
    lanes = [layout.block.findInst(f"u_lane{index}") for index in range(4)]
    if not report.expect(all(lane is not None for lane in lanes), "lanes", "u_lane0 to u_lane3 not all found"):
        return
    boxes = [layout.box(lane) for lane in lanes]
    report.expect(all(abs(box[1] - boxes[0][1]) < 0.01 for box in boxes), "lanes", "not in one row")
    report.expect(all(boxes[index][0] < boxes[index + 1][0] for index in range(3)), "lanes", "not in order west to east")
    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report.expect(all(0 < channel <= plan["channel_max_um"] for channel in channels), "channels",
                  f"{[round(channel, 2) for channel in channels]} um, at most {plan['channel_max_um']}")
    south, north = outline["south_strip"], outline["north_strip"]
    report.expect(all(box[1] >= south[3] and box[3] <= north[1] for box in boxes), "strips",
                  "a lane reaches into the north or south strip")
    report.expect(north[3] - north[1] >= plan["north_strip_rows"] * 0.27 - 0.01 and abs(north[3] - core[3]) < 0.01,
                  "north strip", f"{north[3] - north[1]:.2f} um at the core's north edge")
    report.expect(south[3] - south[1] >= plan["south_strip_rows"] * 0.27 - 0.01 and abs(south[1] - core[1]) < 0.01,
                  "south strip", f"{south[3] - south[1]:.2f} um at the core's south edge")
    rows = [layout.microns(row.getBBox()) for row in layout.block.getRows()]
    for name, strip in (("north", north), ("south", south)):
        covered = sum(1 for row in rows if row[1] >= strip[1] - 0.01 and row[3] <= strip[3] + 0.01
                      and row[2] - row[0] > 0.9 * (core[2] - core[0]))
        report.expect(covered >= 1, f"{name} strip", "no standard cell row runs the full length")

    # Input buffers in the top region, one row along its north edge, in facing pairs
    buffers = sorted(layout.macros("fakeram_256x128"), key=lambda inst: layout.box(inst)[0])
    report.expect(len(buffers) == 4, "input buffers", f"{len(buffers)} fakeram_256x128, expected 4")
    if len(buffers) == 4:
        tops = [layout.box(inst)[3] for inst in buffers]
        report.expect(max(tops) - min(tops) < 0.01 and boxes[0][3] - max(tops) < 2 * plan["halo_um"] + 0.5,
                      "input buffers", "not in one row along the region's north edge")
        report.expect(all(layout.box(inst)[2] <= boxes[0][0] for inst in buffers), "input buffers",
                      "not west of lane 0")
        facing = [pin_side(inst.getOrient()) for inst in buffers]
        report.expect(facing == ["east", "west", "east", "west"], "input buffers", f"pins face {facing}, expected facing pairs")
        check_keepouts(report, layout, buffers, plan["halo_um"], plan["pin_side_halo_um"])

    # Pins
    for pattern, side in {r"fetch_.*|core_clk|fabric_clk|core_rst_n|fabric_rst_n": "north",
                          r"scan_.*": "west", r"tok\d_.*": "south"}.items():
        names = layout.ports(pattern)
        wrong = [name for name in names if (layout.pin(name) is None or edge_of(layout.pin(name)[0], die) != side)]
        report.expect(names and not wrong, f"pins {pattern}", f"{len(wrong)} not on the {side} edge, first {wrong[:3]}")
    for index, box in enumerate(boxes):
        names = layout.ports(rf"tok{index}_.*")
        outside = [name for name in names if layout.pin(name) is None
                   or not box[0] <= (layout.pin(name)[0][0] + layout.pin(name)[0][2]) / 2 <= box[2]]
        report.expect(names and not outside, f"pins tok{index}_*", f"{len(outside)} not under lane {index}")

    # Token port cells in the south strip, under their lane or the channels beside it
    for index, box in enumerate(boxes):
        span = [box[0] - max(channels), box[2] + max(channels)]
        drivers = []
        for name in layout.ports(rf"tok{index}_(valid|count.*|data.*)"):
            net = layout.block.findBTerm(name).getNet()
            drivers += [iterm.getInst() for iterm in (net.getITerms() if net else []) if iterm.isOutputSignal()]
        astray = []
        for inst in drivers:
            cell = layout.box(inst)
            middle = (cell[0] + cell[2]) / 2
            if cell[1] < south[1] - 0.01 or cell[3] > south[3] + 0.01 or not span[0] <= middle <= span[1]:
                astray.append(inst.getName())
        report.expect(drivers and not astray, f"token port cells of lane {index}",
                      f"{len(astray)} of {len(drivers)} outside the south strip by the lane, first {astray[:3]}")

    # Layers
    report.expect(config.get("MAX_ROUTING_LAYER") == plan["top_layer"], "routing layers",
                  f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the plan says {plan['top_layer']}")
    check_layers(report, layout, plan["top_layer"], plan["supply_layers"][-1])


def main():
    options = arguments()
    if os.environ.get("CHECK_FLOORPLAN_INSIDE") != "1":
        relaunch()

    report = Report()
    if not Path(options.db).exists():
        report.expect(False, "database", f"{options.db} does not exist")
        return report.finish(options.level)
    sizes = json.loads(Path(options.sizes).read_text())
    config = settings(options.config)
    config["stage"] = "place" if Path(options.db).name.startswith(("2_", "3_")) else "routed"
    layout = Layout(options.db)
    plan = sizes[options.level]
    if options.level == "lane":
        check_lane(report, layout, plan, config)
        chains = [("core_clk", number) for number in range(plan["scan_chains"])]
    else:
        outline_script = Path(__file__).resolve().parents[1] / "flow/common/outline.py"
        outline = json.loads(subprocess.run(["python3", str(outline_script), "top", "json"],
                                            capture_output=True, text=True, check=True).stdout)
        check_top(report, layout, plan, outline, config)
        first = 16
        chains = [("core_clk", first + index) for index in range(plan["core_chains"])]
        chains += [("fabric_clk", first + plan["core_chains"] + index) for index in range(plan["fabric_chains"])]
    excluded = config.get("SCAN_EXCLUDE", "").split()
    check_scan(report, layout, chains, excluded)
    return report.finish(options.level)


if __name__ == "__main__":
    sys.exit(main())
