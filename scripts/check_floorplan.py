#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The ports are at the south-west corner. A channel arm at the top carries
# one port edge of each of two slices and at most 450 nets, hence 225 for
# each edge. From the 62% start, scan flops, taps and repair may bring the
# placed utilization up to 70%.
TARGETS = {
    "zle_slice": {
        "settings": {
            "CORE_UTILIZATION": "62",
            "CORE_ASPECT_RATIO": "1",
            "MIN_ROUTING_LAYER": "M2",
            "MAX_ROUTING_LAYER": "M6",
            "SCAN_CHAINS": "4",
        },
        "placed_utilization_max": 70.0,
        "edges": {
            "south": ["rd_*", "wr_*", "rsp_*"],
            "west": ["mreq_*", "mrsp_*", "rst_n", "scan_*", "clk"],
        },
        "pins_per_edge_max": 225,
        "pin_span_um": 42.0,
        "clock_port": "clk",
        "clock_corner_um": 3.0,
        "pin_layers": {"south": "M5", "west": "M4"},
        "supply_pin_layer": "M6",
        "row_min_um": 14.0,
        "plane": "fakeram_256x128",
        "meta": "fakeram_256x64",
        "dictionary": "*dict*",
        "scan_prefix": "SDF",
        "scan_enable": "scan_en",
        "scan_fanout_max": 64,
        "slvt_share_max": 25.0,
    }
}

# pin edge of a macro whose LEF pins are on its west side
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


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
                macros[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": set()}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, count_x * step_x / dbu if count_x > 1 else 0.0))
    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None,
        }
    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layers = sorted(set(re.findall(r"\bLAYER\s+(\w+)", statement)))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[words[1]] = {
            "net": re.search(r"\+\s+NET\s+(\S+)", statement).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layer": " ".join(layers) or None,
            "place": (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None,
        }
    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHIELD)?\s*(M\d+|V\d+)\s", "\n".join(def_statements(text, "SPECIALNETS"))))
    special_layers |= set(re.findall(r"NEW\s+(M\d+)", "\n".join(def_statements(text, "SPECIALNETS"))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


def bbox(component, lef):
    x, y, orient = component["place"]
    width, height = lef[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check(level, config_path, def_path, lef_paths):
    targets = TARGETS[level]
    misses = []
    figures = {}
    settings = read_config(config_path)
    lef = read_lefs(lef_paths)
    design = read_def(def_path)
    components = design["components"]
    x0, y0, x1, y1 = design["die"]

    # flow settings
    for name, value in targets["settings"].items():
        if settings.get(name) != value:
            misses.append("setting %s is %s, the target is %s" % (name, settings.get(name), value))
    unknown = sorted({c["master"] for c in components.values()} - set(lef))
    if unknown:
        raise SystemExit("check_floorplan: no LEF for %s" % ", ".join(unknown[:5]))

    # core and utilization
    row_x0 = min(r[0] for r in design["rows"])
    row_y0 = min(r[1] for r in design["rows"])
    row_x1 = max(r[0] + r[2] for r in design["rows"])
    row_y1 = max(r[1] for r in design["rows"]) + 0.27
    macros = {n: c for n, c in components.items() if lef[c["master"]]["class"].startswith("BLOCK")}
    for name, component in macros.items():
        bx0, by0, bx1, by1 = bbox(component, lef)
        row_x0, row_y0 = min(row_x0, bx0), min(row_y0, by0)
        row_x1, row_y1 = max(row_x1, bx1), max(row_y1, by1)
    core_width, core_height = row_x1 - row_x0, row_y1 - row_y0
    figures["core_um"] = "%.2f x %.2f" % (core_width, core_height)
    if abs(core_width - core_height) > 0.54:
        misses.append("the core is %.2f x %.2f um, not square" % (core_width, core_height))
    area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in components.values()
               if c["place"] and not lef[c["master"]]["class"].startswith("CORE SPACER"))
    utilization = 100.0 * area / (core_width * core_height)
    figures["placed_utilization_pct"] = "%.1f" % utilization
    if utilization > targets["placed_utilization_max"]:
        misses.append("placed utilization %.1f%% is over %.0f%%" % (utilization, targets["placed_utilization_max"]))

    # threshold mix
    logic = [c["master"] for c in components.values()
             if lef[c["master"]]["class"] == "CORE" and c["master"].endswith(("_L", "_R", "_SL"))]
    slvt = 100.0 * sum(1 for m in logic if m.endswith("_SL")) / max(1, len(logic))
    figures["slvt_share_pct"] = "%.1f" % slvt
    if slvt > targets["slvt_share_max"]:
        misses.append("SLVT cells are %.1f%% of the logic cells, over %.0f%%" % (slvt, targets["slvt_share_max"]))

    # keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    boxes = [bbox(c, lef) for c in macros.values()]
    crowded = 0
    for name, component in components.items():
        if name in macros or not component["place"]:
            continue
        cx0, cy0, cx1, cy1 = bbox(component, lef)
        for bx0, by0, bx1, by1 in boxes:
            if cx0 < bx1 + halo_x - 1e-3 and cx1 > bx0 - halo_x + 1e-3 and cy0 < by1 + halo_y - 1e-3 and cy1 > by0 - halo_y + 1e-3:
                crowded += 1
    if crowded:
        misses.append("%d cells inside an SRAM's keep-out of %.2f x %.2f um" % (crowded, halo_x, halo_y))
    short_rows = [r for r in design["rows"] if 0.0 < r[2] < targets["row_min_um"]]
    if short_rows:
        misses.append("%d rows are shorter than %.0f um and may get no tap" % (len(short_rows), targets["row_min_um"]))

    # pins
    edge_of = {}
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != targets["supply_pin_layer"]:
                misses.append("supply pin %s is on %s, not %s" % (name, pin["layer"], targets["supply_pin_layer"]))
            continue
        port = re.sub(r"\\?\[.*", "", name)
        wanted = [edge for edge, patterns in targets["edges"].items() if any(glob_match(p, port) for p in patterns)]
        if pin["place"] is None:
            misses.append("pin %s is not placed" % name)
            continue
        px, py = pin["place"]
        if abs(py - y0) < 0.5 and px - x0 <= targets["pin_span_um"]:
            edge = "south"
        elif abs(px - x0) < 0.5 and py - y0 <= targets["pin_span_um"]:
            edge = "west"
        else:
            edge = "elsewhere"
        edge_of[name] = edge
        counts[edge] += 1
        if edge not in wanted:
            misses.append("pin %s is %s, not on the %s edge within %.0f um of the port corner"
                          % (name, edge, " or ".join(wanted) or "no", targets["pin_span_um"]))
        elif pin["layer"] != targets["pin_layers"][edge]:
            misses.append("pin %s is on %s, not %s" % (name, pin["layer"], targets["pin_layers"][edge]))
    for edge, count in counts.items():
        figures["pins_" + edge] = count
        if count > targets["pins_per_edge_max"]:
            misses.append("%d pins on the %s edge, over %d" % (count, edge, targets["pins_per_edge_max"]))
    clock = design["pins"].get(targets["clock_port"])
    if clock is None or clock["place"] is None:
        misses.append("no placed clock pin %s" % targets["clock_port"])
    elif abs(clock["place"][0] - x0) + abs(clock["place"][1] - y0) > targets["clock_corner_um"]:
        misses.append("clock pin is %.2f um from the port corner" % (abs(clock["place"][0] - x0) + abs(clock["place"][1] - y0)))

    # routing layers
    top = int(targets["settings"]["MAX_ROUTING_LAYER"][1:])
    high = sorted(l for l in design["special_layers"] if l.startswith("M") and int(l[1:]) > top)
    if high:
        misses.append("supply wires on %s, above %s" % (", ".join(high), targets["settings"]["MAX_ROUTING_LAYER"]))

    # SRAM columns
    planes = sorted((bbox(c, lef), c["place"][2], n) for n, c in macros.items() if c["master"] == targets["plane"])
    metas = sorted((bbox(c, lef), c["place"][2], n) for n, c in macros.items()
                   if c["master"] == targets["meta"] and not glob_match(targets["dictionary"], n.lower()))
    dictionary = [(bbox(c, lef), n) for n, c in macros.items() if glob_match(targets["dictionary"], n.lower())]
    if len(planes) != 4 or len(metas) != 4 or len(dictionary) != 1:
        misses.append("found %d plane, %d meta and %d dictionary SRAMs, not 4, 4 and 1" % (len(planes), len(metas), len(dictionary)))
    else:
        # A column's two SRAMs share their x and stand at most two row halos
        # apart, which leaves a strip free of rows between them.
        column_gap = 2 * halo_y + 0.01
        columns = []
        for (plane_box, plane_orient, plane), (meta_box, meta_orient, meta) in zip(planes, metas):
            gap = max(plane_box[1] - meta_box[3], meta_box[1] - plane_box[3])
            stacked = abs(plane_box[0] - meta_box[0]) < 0.01 and -0.01 < gap < column_gap
            if not stacked or PIN_EDGE.get(plane_orient) != PIN_EDGE.get(meta_orient):
                misses.append("%s and %s do not stand in one column facing one way" % (plane, meta))
            columns.append((plane_box[0], PIN_EDGE.get(plane_orient), plane))
        columns.sort()
        for left, right in (columns[0:2], columns[2:4]):
            if left[1] != "east" or right[1] != "west":
                misses.append("columns of %s and %s do not face each other" % (left[2], right[2]))
        (dx0, dy0, dx1, dy1), name = dictionary[0]
        corner_distance = dx0 - x0 + dy0 - y0
        nearest_column = min(b[0][0] - x0 + b[0][1] - y0 for b in planes + metas)
        figures["dictionary_from_corner_um"] = "%.1f" % corner_distance
        if corner_distance >= nearest_column:
            misses.append("dictionary SRAM %s is farther from the port corner than a way column" % name)

    # scan chains
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin, {"direction": "INPUT"})
                if port["direction"] == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif pin in lef[components[inst]["master"]]["outputs"]:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith(targets["scan_prefix"])}
    plain_flops = {n for n, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain_flops = {n for n in plain_flops if not any(glob_match(p, n) for p in excluded)}
    if plain_flops:
        misses.append("%d flops are not scan flops, such as %s" % (len(plain_flops), sorted(plain_flops)[0]))

    def is_buffer(inst):
        return components[inst]["master"].startswith(("BUF", "INV", "CKINV", "HB"))

    def output_net(inst):
        return net_of.get((inst, sorted(lef[components[inst]["master"]]["outputs"])[0]))

    def chain_next(net, depth=0):
        # through buffers and inverters that repair put on the chain
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.replace("\\", "").startswith("scan_out["):
                    found.append((inst, pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif depth < 8 and is_buffer(inst):
                found += chain_next(output_net(inst), depth + 1)
        return found

    chained = set()
    lengths = []
    for chain in range(int(targets["settings"]["SCAN_CHAINS"])):
        start = design["pins"].get("scan_in[%d]" % chain) or design["pins"].get("scan_in\\[%d\\]" % chain)
        if start is None:
            misses.append("no port scan_in[%d]" % chain)
            continue
        net = start["net"]
        length = 0
        while True:
            found = chain_next(net)
            if len(found) != 1:
                misses.append("chain %d breaks after %d flops (%d next stops)" % (chain, length, len(found)))
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin.replace("\\", "") != "scan_out[%d]" % chain:
                    misses.append("chain %d ends at %s" % (chain, pin))
                break
            if inst in chained:
                misses.append("chain %d loops at %s" % (chain, inst))
                break
            chained.add(inst)
            length += 1
            net = net_of.get((inst, "QN")) or net_of.get((inst, "Q"))
        lengths.append(length)
    figures["chain_lengths"] = lengths
    if scan_flops - chained:
        misses.append("%d scan flops are on no chain" % len(scan_flops - chained))
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append("chains are uneven: %s" % lengths)

    # scan enable tree
    enable = design["pins"].get(targets["scan_enable"])
    widest = 0
    reached = 0
    pending = [enable["net"]] if enable else []
    while pending:
        net = pending.pop()
        widest = max(widest, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and is_buffer(inst):
                pending.append(output_net(inst))
            elif pin == "SE":
                reached += 1
    expected = sum(1 for c in components.values() if "SE" in lef[c["master"]]["pins"])
    figures["scan_enable_widest_net"] = widest
    if reached != expected:
        misses.append("scan enable reaches %d of %d SE pins" % (reached, expected))
    if widest > targets["scan_fanout_max"]:
        misses.append("scan enable has a net of %d loads, over %d: no buffer tree" % (widest, targets["scan_fanout_max"]))

    return figures, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    figures, misses = check(args.level, args.config, args.def_path, args.lef)
    for name, value in figures.items():
        print("%s: %s" % (name, value))
    for miss in misses:
        print("MISS: " + miss)
    print("check_floorplan: %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
