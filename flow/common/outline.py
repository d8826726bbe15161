#!/usr/bin/env python3
"""Outlines of the lane and the top, computed from flow/sizes.json.

outline.py lane|top die|core   prints the rectangle as ORFS wants it
outline.py lane|top halo       prints the macros' halo
outline.py lane|top json       prints every computed figure
"""

import json
import math
import sys
from pathlib import Path

SIZES = Path(__file__).resolve().parents[1] / "sizes.json"


def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def lane(sizes):
    plan = sizes["lane"]
    inset = plan["core_inset_um"]
    width, height = plan["width_um"], plan["height_um"]
    return {
        "die": [0.0, 0.0, width, height],
        "core": [inset, inset, round(width - inset, 4), round(height - inset, 4)],
    }


def top(sizes):
    grid, plan = sizes["grid"], sizes["top"]
    block = lane(sizes)["die"]
    lane_width, lane_height = block[2], block[3]
    row = grid["row_um"]
    margin = plan["die_margin_um"]

    # Rows run from the core's lower edge. Lanes sit on the M6 track grid so that their side pins land on tracks.
    south_top = margin + plan["south_strip_rows"] * row
    lane_y = up(south_top + plan["strip_gap_um"], grid["m6_pitch_um"])
    north_bottom = margin + up(lane_y + lane_height + plan["strip_gap_um"] - margin, row)
    core_top = round(north_bottom + plan["north_strip_rows"] * row, 4)
    die_height = round(core_top + margin, 4)
    die_width = up(plan["aspect"] * die_height, grid["site_um"])
    core_right = round(die_width - margin, 4)

    # Lanes from the east end, lane 3 last, each on the M5 track grid, so the channel is rounded up
    # to make the lane pitch a whole number of tracks
    pitch = up(lane_width + plan["channel_um"], grid["m5_pitch_um"])
    east = down(core_right - lane_width, grid["m5_pitch_um"])
    lanes = [[round(east - (3 - index) * pitch, 4), lane_y] for index in range(4)]
    region_right = round(lanes[0][0] - plan["channel_um"], 4)

    # One bump grid over the whole block, VDD and VSS alternating on its sites like a chessboard,
    # with every pad inside the die
    pitch, pad = plan["bump_pitch_um"], plan["bump_pad_um"]
    columns = int((die_width - pad) // pitch) + 1
    rows = int((die_height - pad) // pitch) + 1
    origin = [round((die_width - pitch * (columns - 1)) / 2, 4), round((die_height - pitch * (rows - 1)) / 2, 4)]
    bumps = [[round(origin[0] + pitch * column, 4), round(origin[1] + pitch * row, 4),
              "VDD" if (column + row) % 2 == 0 else "VSS"]
             for row in range(rows) for column in range(columns)]

    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, core_right, core_top],
        "bump_origin": origin,
        "bumps": bumps,
        "lane_size": [lane_width, lane_height],
        "lanes": lanes,
        "south_strip": [margin, margin, core_right, round(south_top, 4)],
        "north_strip": [margin, round(north_bottom, 4), core_right, core_top],
        "region": [margin, round(lane_y, 4), region_right, round(lane_y + lane_height, 4)],
    }


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("lane", "top") or sys.argv[2] not in ("die", "core", "halo", "json"):
        sys.exit("usage: outline.py lane|top die|core|halo|json")
    sizes = json.loads(SIZES.read_text())
    if sys.argv[2] == "halo":
        print(sizes[sys.argv[1]]["halo_um"])
        return
    figures = lane(sizes) if sys.argv[1] == "lane" else top(sizes)
    if sys.argv[2] == "json":
        print(json.dumps(figures))
    else:
        print(" ".join(f"{value:g}" for value in figures[sys.argv[2]]))


if __name__ == "__main__":
    main()
