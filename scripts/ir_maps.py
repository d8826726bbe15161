#!/usr/bin/env python3
"""Pictures of the static drop on each supply net, from the voltage files of signoff's ir check.

ir_maps.py LEVEL=FOLDER ... [--png FOLDER]
    FOLDER is a signoff --out folder of a run with --only power,ir, e.g. lane=build/signoff_ir/lane
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

PIXELS = 600
BAR = 24

# Glyphs for the scale's labels, five rows each
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111", "3": "111 001 111 001 111",
    "4": "101 101 111 001 001", "5": "111 100 111 001 111", "6": "111 100 111 101 111", "7": "111 001 001 001 001",
    "8": "111 101 111 101 111", "9": "111 101 111 001 111", ".": "0 0 0 0 1", " ": "00 00 00 00 00",
    "m": "00000 11010 10101 10101 10101", "V": "101 101 101 101 010",
}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER")
    parser.add_argument("--png", default="build/ir_maps")
    return parser.parse_args()


def read_voltages(path):
    """[(x, y, volts)] of every node, from a CSV whose header names x, y and voltage columns."""
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip().lower() for name in next(rows, [])]
        columns = {}
        for key, pattern in (("x", r"^x\b|x loc|x_um|^x "), ("y", r"^y\b|y loc|y_um|^y "), ("v", r"volt")):
            found = [index for index, name in enumerate(header) if re.search(pattern, name)]
            if len(found) != 1:
                raise ValueError(f"{path}: no single {key} column in the header {header}")
            columns[key] = found[0]
        nodes = []
        for number, row in enumerate(rows, 2):
            try:
                nodes.append(tuple(float(row[columns[key]]) for key in ("x", "y", "v")))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {row[:6]}")
    if not nodes:
        raise ValueError(f"{path}: no nodes")
    return nodes


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def text(image, x, y, label, scale=3):
    for glyph in label:
        rows = GLYPHS[glyph].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            if 0 <= y + row * scale + dy < len(image) and 0 <= x + column * scale + dx < len(image[0]):
                                image[y + row * scale + dy][x + column * scale + dx] = (0, 0, 0)
        x += (len(rows[0]) + 1) * scale


def write_png(path, image):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)
    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def supply_volts(path, net):
    """The net's supply voltage, from the analysis script that wrote the voltage file."""
    script = path.parent / f"{net}.tcl"
    match = re.search(r'^set ::so::volts "([0-9.]+)"', script.read_text(), re.M)
    if not match:
        raise ValueError(f"no supply voltage in {script}")
    return float(match[1])


def draw(nodes, ground, reference, path):
    """Worst drop in each pixel, the gaps between rails filled from their neighbours, and a scale on the right."""
    drops = [(x, y, abs(v - reference)) for x, y, v in nodes]
    left, right = min(x for x, _, _ in drops), max(x for x, _, _ in drops)
    bottom, top = min(y for _, y, _ in drops), max(y for _, y, _ in drops)
    step = max(right - left, top - bottom) / PIXELS or 1.0
    width, height = int((right - left) / step) + 1, int((top - bottom) / step) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        row, column = height - 1 - int((y - bottom) / step), int((x - left) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    for _ in range(6):
        filled = [row[:] for row in grid]
        for row in range(height):
            for column in range(width):
                if grid[row][column] is None:
                    around = ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                    near = [grid[r][c] for r, c in around
                            if 0 <= r < height and 0 <= c < width and grid[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        grid = filled

    worst = max(drop for _, _, drop in drops) or 1e-12
    margin = 8
    image = [[(255, 255, 255)] * (width + BAR + 90 + 2 * margin) for _ in range(height + 2 * margin)]
    for row in range(height):
        for column in range(width):
            if grid[row][column] is not None:
                image[row + margin][column + margin] = colour(grid[row][column] / worst)
    for row in range(height):
        for column in range(BAR):
            image[row + margin][width + 2 * margin + column] = colour(1.0 - row / max(height - 1, 1))
    text(image, width + 2 * margin + BAR + 4, margin, f"{worst * 1e3:.2f} mV")
    text(image, width + 2 * margin + BAR + 4, height + margin - 15, "0 mV")
    write_png(path, image)
    worst_node = max(drops, key=lambda node: node[2])
    return worst, reference, worst_node


def main():
    options = arguments()
    folder = Path(options.png)
    folder.mkdir(parents=True, exist_ok=True)
    failed = []
    for entry in options.levels:
        level, _, out = entry.partition("=")
        files = sorted(Path(out).glob("**/ir/*.voltage.csv"))
        if not files:
            failed.append(f"{level}: no ir/*.voltage.csv under {out}")
            continue
        for path in files:
            net = path.name.split(".")[0]
            ground = bool(re.match(r"(VSS|GND)", net, re.I))
            try:
                nodes = read_voltages(path)
                picture = folder / f"ir_{level}_{net}.png"
                reference = 0.0 if ground else supply_volts(path, net)
                worst, reference, (x, y, _) = draw(nodes, ground, reference, picture)
            except (OSError, ValueError) as error:
                failed.append(f"{level} {net}: {error}")
                continue
            print(f"ir {level} {net}: worst static drop {worst * 1e3:.2f} mV against {reference:.4f} V at "
                  f"({x:.1f}, {y:.1f}) um over {len(nodes)} nodes, {picture}")
    for line in failed:
        print(f"FAIL ir {line}")
    print(f"{'FAIL' if failed else 'PASS'} ir maps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
