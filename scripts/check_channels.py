#!/usr/bin/env python3
"""Count the pins of each slice edge and the nets of each channel arm of the top's floorplan."""

import argparse
import re
import sys
from collections import defaultdict

ARM_NETS_MAX = 450
EDGE_PINS_MAX = 225

# Copies of a column or row stand up to a track pitch apart, since each is put
# on the tracks of its own pins.
SAME_LINE_UM = 0.5

# Lanes between the hub and a strip take the arm between these two slots,
# given as (column, row) with the hub at (1, 1).
LANE_ARMS = {
    "west": ((0, 0), (0, 1)),
    "north": ((0, 2), (1, 2)),
    "east": ((2, 2), (2, 1)),
    "south": ((1, 0), (2, 0)),
}


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "use": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif name and pin and words[0] == "USE":
                macros[name]["use"][pin] = words[1].rstrip(";")
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"][pin].append(tuple(float(v) for v in words[1:5]))
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def lines_of(values):
    """The distinct positions among values, taking those within SAME_LINE_UM of the first as one."""
    lines = []
    for value in sorted(values):
        if not lines or value - lines[-1] > SAME_LINE_UM:
            lines.append(value)
    return lines


def line_index(lines, value):
    return min(range(len(lines)), key=lambda index: abs(lines[index] - value))


def placed_point(x, y, orient, width, height):
    """A point of a cell's own frame in the die's frame."""
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return x, y


def check(def_path, lef_paths, master):
    misses = []
    figures = {}
    macros = read_lefs(lef_paths)
    if master not in macros:
        raise SystemExit("check_channels: no LEF for %s" % master)
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[words[1]] = (words[2], (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None)
    unknown = sorted({cell for cell, _ in components.values() if cell not in macros})
    if unknown:
        raise SystemExit("check_channels: no LEF for %s" % ", ".join(unknown[:5]))
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        raise SystemExit("check_channels: %d components are not placed, such as %s" % (len(unplaced), unplaced[0]))

    # slots
    slices = {name: place for name, (cell, place) in components.items() if cell == master}
    if len(slices) != 8:
        raise SystemExit("check_channels: found %d slices, not 8" % len(slices))
    width, height = macros[master]["size"]
    columns = lines_of(p[0] for p in slices.values())
    rows = lines_of(p[1] for p in slices.values())
    if len(columns) != 3 or len(rows) != 3:
        raise SystemExit("check_channels: the slices do not stand in 3 columns and 3 rows")
    slot_of = {}
    for name, (x, y, orient) in slices.items():
        slot = (line_index(columns, x), line_index(rows, y))
        if slot == (1, 1) or slot in slot_of.values():
            raise SystemExit("check_channels: %s takes slot %s, which is the hub's or another slice's" % (name, slot))
        slot_of[name] = slot
    grid = (columns[0], rows[0], columns[2] + width, rows[2] + height)
    hub = (columns[1], rows[1], columns[1] + width, rows[1] + height)
    for gap_name, gaps in (("column", [columns[1] - columns[0] - width, columns[2] - columns[1] - width]),
                           ("row", [rows[1] - rows[0] - height, rows[2] - rows[1] - height])):
        figures["channels_between_%ss_um" % gap_name] = " ".join("%.2f" % g for g in gaps)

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
        return "grid"

    # arms
    # An arm is named by the two slots on either side of it. A slice edge
    # that faces a strip has no arm.
    def arm_of(slot, edge):
        column, row = slot
        step = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}[edge]
        other = (column + step[0], row + step[1])
        if not (0 <= other[0] <= 2 and 0 <= other[1] <= 2):
            return None
        return tuple(sorted([slot, other]))

    # slice pins by edge
    nets = {}
    for statement in statements(text, "NETS"):
        header = statement.split("+")[0]
        words = header.split()
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    ports = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        ports[words[1]] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None

    edge_pins = defaultdict(int)
    arm_nets = defaultdict(set)
    regions_of_net = defaultdict(set)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if ports.get(pin) is None:
                    raise SystemExit("check_channels: port %s is not placed" % pin)
                regions_of_net[net].add(region_of(*ports[pin]))
                continue
            cell, (x, y, orient) = components[inst]
            if cell != master:
                size = macros[cell]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    size = size[::-1]
                regions_of_net[net].add(region_of(x + size[0] / 2.0, y + size[1] / 2.0))
                continue
            regions_of_net[net].add("slice")
            pin_name = pin.replace("\\", "")
            if macros[master]["use"].get(pin_name) in ("POWER", "GROUND"):
                continue
            shapes = macros[master]["pins"].get(pin_name)
            if not shapes:
                raise SystemExit("check_channels: %s has no pin %s in its LEF" % (master, pin_name))
            x0, y0, x1, y1 = shapes[0]
            px, py = placed_point((x0 + x1) / 2.0, (y0 + y1) / 2.0, orient, width, height)
            distances = {"west": px, "east": width - px, "south": py, "north": height - py}
            edge = min(distances, key=distances.get)
            slot = slot_of[inst]
            edge_pins[(inst, edge)] += 1
            arm = arm_of(slot, edge)
            if arm is None:
                misses.append("%s pin %s is on the %s edge, which faces a strip" % (inst, pin_name, edge))
                continue
            arm_nets[arm].add(net)

    # lanes between the hub and the strips
    for net, regions in regions_of_net.items():
        if "hub" not in regions and "slice" not in regions:
            continue
        for strip, arm in LANE_ARMS.items():
            if strip in regions:
                arm_nets[tuple(sorted(arm))].add(net)

    if not edge_pins:
        raise SystemExit("check_channels: no net reaches a slice pin")
    for (inst, edge), count in sorted(edge_pins.items()):
        figures["pins %s %s" % (inst, edge)] = count
        if count > EDGE_PINS_MAX:
            misses.append("%d pins on the %s edge of %s, over %d" % (count, edge, inst, EDGE_PINS_MAX))
    for arm, names in sorted(arm_nets.items()):
        figures["nets arm %s-%s" % arm] = len(names)
        if len(names) > ARM_NETS_MAX:
            misses.append("%d nets in the arm between slots %s and %s, over %d" % (len(names), arm[0], arm[1], ARM_NETS_MAX))
    return figures, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="zle_slice")
    args = parser.parse_args()
    figures, misses = check(args.def_path, args.lef, args.master)
    for name, value in figures.items():
        print("%s: %s" % (name, value))
    for miss in misses:
        print("MISS: " + miss)
    print("check_channels: %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
