#!/usr/bin/env python3
"""Hold a layout to the PLL's keep-out: no cell in its ring, no foreign metal over it or its ring."""

import argparse
import re
import sys

import numpy

RING_UM = 8.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_NETS = {"VDDPLL", "VSSPLL"}
STEP_UM = 0.02
# A PLL supply lands on its pin as wide as a top strap.
LANDING_UM = 1.6


def read_lefs(paths):
    macros = {}
    widths = {}
    name = None
    pin = None
    layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and name is None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
                layer = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"][pin].append((layer, tuple(float(v) for v in words[1:5])))
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros, widths


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def routed_shapes(statement, dbu, widths, special):
    """Rectangles (layer, x0, y0, x1, y1) of the wires of one net, vias as points."""
    shapes = []
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        index = 1
        width = widths.get(layer, 0.0)
        if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index]) / dbu
            index += 1
        points = []
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
                index += 4 if index + 3 < len(words) and words[index + 3] == ")" else 5
            elif words[index] == "RECT":
                box = [int(v) / dbu for v in words[index + 2:index + 6]]
                x, y = points[-1] if points else (0.0, 0.0)
                shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 7
            else:
                index += 1
        # Regular wires run on by half their width at each end, special
        # wires end flush.
        half = width / 2.0
        run_on = 0.0 if special else half
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            side_x = half if ax == bx else run_on
            side_y = half if ay == by else run_on
            shapes.append((layer, min(ax, bx) - side_x, min(ay, by) - side_y, max(ax, bx) + side_x, max(ay, by) + side_y))
        if len(points) == 1:
            x, y = points[0]
            shapes.append((layer, x - half, y - half, x + half, y + half))
    return shapes


def pin_column(pin_box, net):
    """x-span in which a net of the PLL may cross the ring above one of its pins."""
    centre = (pin_box[0] + pin_box[2]) / 2.0
    half = (pin_box[2] - pin_box[0]) / 2.0 + 0.15
    if net in SUPPLY_NETS:
        half = max(half, LANDING_UM / 2.0 + 0.005)
    return centre - half, centre + half


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def orient_box(box, size, orient):
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x0, y0, x1, y1


def check(def_path, lef_paths, master, routed):
    misses = []
    figures = {}
    macros, widths = read_lefs(lef_paths)
    if master not in macros:
        raise SystemExit("check_pll_ring: no LEF for %s" % master)
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # the pll and its ring
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[words[1]] = (words[2], (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None)
    plls = [name for name, (cell, _) in components.items() if cell == master]
    if len(plls) != 1:
        raise SystemExit("check_pll_ring: found %d instances of %s, not one" % (len(plls), master))
    pll = plls[0]
    if components[pll][1] is None:
        raise SystemExit("check_pll_ring: %s is not placed" % pll)
    px, py, orient = components[pll][1]
    width, height = macros[master]["size"]
    if orient != "N":
        misses.append("%s is placed %s, not N with its pins north" % (pll, orient))
    macro = (px, py, px + width, py + height)
    ring = (px - RING_UM, py - RING_UM, px + width + RING_UM, py + height + RING_UM)
    figures["pll_um"] = "(%.3f, %.3f) to (%.3f, %.3f)" % macro
    figures["ring_um"] = "(%.3f, %.3f) to (%.3f, %.3f)" % ring
    if ring[0] < die[0] - 1e-6 or ring[1] < die[1] - 1e-6 or ring[2] > die[2] + 1e-6 or ring[3] > die[3] + 1e-6:
        misses.append("the ring leaves the die")
    pin_boxes = {}
    for pin, shapes in macros[master]["pins"].items():
        for layer, box in shapes:
            x0, y0, x1, y1 = orient_box(box, (width, height), orient)
            pin_boxes.setdefault(pin, []).append((layer, (px + x0, py + y0, px + x1, py + y1)))

    # cells
    crowded = []
    for name, (cell, place) in components.items():
        if name == pll or place is None or cell not in macros:
            continue
        cell_width, cell_height = macros[cell]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if overlaps((place[0], place[1], place[0] + cell_width, place[1] + cell_height), ring):
            crowded.append(name)
    unknown = sorted({cell for cell, place in components.values() if place and cell not in macros})
    if unknown:
        raise SystemExit("check_pll_ring: no LEF for %s" % ", ".join(unknown[:5]))
    figures["cells_in_ring"] = len(crowded)
    if crowded:
        misses.append("%d cells within %.0f um of the PLL, such as %s" % (len(crowded), RING_UM, crowded[0]))

    # nets of the pll
    if not statements(text, "NETS"):
        raise SystemExit("check_pll_ring: the DEF has no nets")
    # each net of the pll with the pins that it lands on
    own_nets = {net: {net} for net in SUPPLY_NETS}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        header = statement.split("+")[0]
        pins = {pin for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header) if inst == pll}
        if pins:
            own_nets[name] = pins
    figures["pll_nets"] = len(own_nets)

    # metal over the pll and its ring
    foreign = {}
    stray = {}
    shapes_seen = 0
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in statements(text, section):
            name = statement.split()[1]
            for layer, x0, y0, x1, y1 in routed_shapes(statement, dbu, widths, special):
                box = (x0, y0, x1, y1)
                if not overlaps(box, ring):
                    continue
                shapes_seen += 1
                if name not in own_nets:
                    foreign.setdefault(name, layer)
                    continue
                # Within the ring a PLL net runs only in the column straight
                # north of one of its own pins, down to that pin's foot. The
                # column is the pin's width and 0.15 um each side, or for a
                # supply its landing's width, centred on the pin.
                inside = (max(box[0], ring[0]), max(box[1], ring[1]), min(box[2], ring[2]), min(box[3], ring[3]))
                if not any(pin_column(pin_box, name)[0] <= inside[0] and inside[2] <= pin_column(pin_box, name)[1]
                           and inside[1] >= pin_box[1] - 0.05
                           for pin in own_nets[name] for pin_layer, pin_box in pin_boxes.get(pin, [])):
                    stray.setdefault(name, layer)
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        for layer, a, b, c, d in re.findall(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if place is None:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = ((x + int(a)) / dbu, (y + int(b)) / dbu, (x + int(c)) / dbu, (y + int(d)) / dbu)
            if overlaps(box, ring) and net not in own_nets:
                foreign.setdefault(net, layer)
    figures["shapes_over_ring"] = shapes_seen
    for name, layer in sorted(foreign.items()):
        misses.append("net %s has %s metal over the PLL or its ring" % (name, layer))
    for name, layer in sorted(stray.items()):
        misses.append("PLL net %s crosses the ring other than straight from the north (%s)" % (name, layer))

    # routing blockages
    # Before routing, every signal layer is blocked over the ring, except for
    # a window over each PLL pin of that layer, straight north of it. A
    # routed DEF is judged on its metal above, and keeps no blockages.
    if routed:
        figures["blockages"] = "not judged on a routed DEF"
        return figures, misses
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        layer = re.search(r"\bLAYER\s+(\w+)", statement)
        if not layer:
            continue
        for a, b, c, d in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((layer.group(1), (int(a) / dbu, int(b) / dbu, int(c) / dbu, int(d) / dbu)))
    columns = int(round((ring[2] - ring[0]) / STEP_UM))
    rows = int(round((ring[3] - ring[1]) / STEP_UM))
    xs = ring[0] + (numpy.arange(columns) + 0.5) * STEP_UM
    ys = ring[1] + (numpy.arange(rows) + 0.5) * STEP_UM
    in_macro = (xs[None, :] > macro[0]) & (xs[None, :] < macro[2]) & (ys[:, None] > macro[1]) & (ys[:, None] < macro[3])
    for layer in SIGNAL_LAYERS:
        covered = numpy.zeros((rows, columns), dtype=bool)
        for blockage_layer, (x0, y0, x1, y1) in blockages:
            if blockage_layer == layer:
                covered |= (xs[None, :] >= x0) & (xs[None, :] <= x1) & (ys[:, None] >= y0) & (ys[:, None] <= y1)
        allowed = numpy.zeros((rows, columns), dtype=bool)
        for pins in pin_boxes.values():
            for pin_layer, (x0, y0, x1, y1) in pins:
                if pin_layer == layer:
                    allowed |= (xs[None, :] >= x0 - 0.15) & (xs[None, :] <= x1 + 0.15) & (ys[:, None] >= macro[3])
        open_cells = ~covered & ~in_macro & ~allowed
        inside_die = (xs[None, :] > die[0]) & (ys[:, None] > die[1])
        open_cells &= inside_die
        if open_cells.any():
            row, column = numpy.argwhere(open_cells)[0]
            misses.append("%s is not blocked over the ring, for instance at (%.2f, %.2f)" % (layer, xs[column], ys[row]))
    return figures, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="clk_pll")
    parser.add_argument("--routed", action="store_true", help="judge the metal of a routed DEF, not its blockages")
    args = parser.parse_args()
    figures, misses = check(args.def_path, args.lef, args.master, args.routed)
    for name, value in figures.items():
        print("%s: %s" % (name, value))
    for miss in misses:
        print("MISS: " + miss)
    print("check_pll_ring: %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
