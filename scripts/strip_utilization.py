#!/usr/bin/env python3
"""Utilization of the top's strips and hub in a placed DEF: cell area over row area."""

import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="zle_slice")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = []
    slices = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if words[2] not in sizes:
            raise SystemExit("strip_utilization: no LEF for %s" % words[2])
        if place is None:
            raise SystemExit("strip_utilization: %s is not placed" % words[1])
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        width, height = sizes[words[2]]
        if words[2] == args.master:
            slices.append((x, y, x + width, y + height))
        elif width * height < 100.0:
            cells.append((x + width / 2.0, y + height / 2.0, width * height))
    if len(slices) != 8:
        raise SystemExit("strip_utilization: found %d slices, not 8" % len(slices))
    grid = (min(s[0] for s in slices), min(s[1] for s in slices), max(s[2] for s in slices), max(s[3] for s in slices))
    slot_width = (grid[2] - grid[0]) / 3.0
    slot_height = (grid[3] - grid[1]) / 3.0
    hub = (grid[0] + slot_width, grid[1] + slot_height, grid[2] - slot_width, grid[3] - slot_height)

    # The east strip takes its corners, the north strip the north-west one.
    def region_of(x, y):
        if x > grid[2]:
            return "east"
        if y > grid[3]:
            return "north"
        if x < grid[0]:
            return "west"
        if y < grid[1]:
            return "south"
        if hub[0] <= x <= hub[2] and hub[1] <= y <= hub[3]:
            return "hub"
        return "channels"

    row_area = {}
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        row_x0 = x / dbu
        row_x1 = row_x0 + count_x * step_x / dbu
        row_y = y / dbu + 0.135
        cuts = sorted({row_x0, row_x1} | {c for c in (grid[0], hub[0], hub[2], grid[2]) if row_x0 < c < row_x1})
        for left, right in zip(cuts, cuts[1:]):
            region = region_of((left + right) / 2.0, row_y)
            row_area[region] = row_area.get(region, 0.0) + (right - left) * 0.27
    cell_area = {}
    count = {}
    for x, y, area in cells:
        region = region_of(x, y)
        cell_area[region] = cell_area.get(region, 0.0) + area
        count[region] = count.get(region, 0) + 1

    print("%-9s %8s %11s %11s %8s" % ("region", "cells", "cell um2", "row um2", "util %"))
    for region in ("west", "north", "east", "south", "hub", "channels"):
        rows = row_area.get(region, 0.0)
        area = cell_area.get(region, 0.0)
        share = 100.0 * area / rows if rows else float("nan")
        print("%-9s %8d %11.1f %11.1f %8.1f" % (region, count.get(region, 0), area, rows, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
