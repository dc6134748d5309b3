#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# threshold flavour by the end of the cell's name
FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))

# Taps, fill and decap carry no logic and are left out of the share. A macro
# is left out too, since a hardened block's cells count at its own level.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def read_classes(paths):
    classes = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                classes[name] = ""
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and pin is None and words[0] == "CLASS" and not classes[name]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    return classes


def read_components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("check_slvt: %s has no COMPONENTS section" % path)
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit("check_slvt: %s: unreadable component '%s'" % (path, " ".join(words[:4])))
        components.append((words[1], words[2]))
    if len(components) != int(match.group(1)):
        raise SystemExit("check_slvt: %s lists %d components, not the %s it declares"
                         % (path, len(components), match.group(1)))
    return components


def flavour(master):
    for ending, name in FLAVOURS:
        if master.endswith(ending):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, required=True, metavar="PERCENT")
    args = parser.parse_args()

    classes = read_classes(args.lef)
    components = read_components(args.def_path)
    counts = Counter()
    macros = Counter()
    physical = 0
    for name, master in components:
        if master not in classes:
            raise SystemExit("check_slvt: %s: no LEF for %s (instance %s)" % (args.def_path, master, name))
        kind = classes[master]
        if kind.startswith("BLOCK"):
            macros[master] += 1
        elif kind.startswith(PHYSICAL_CLASSES):
            physical += 1
        elif kind.startswith("CORE"):
            vt = flavour(master)
            if vt is None:
                raise SystemExit("check_slvt: %s: no threshold flavour in the name %s" % (args.def_path, master))
            counts[vt] += 1
        else:
            raise SystemExit("check_slvt: %s: %s is of class '%s'" % (args.def_path, master, kind))

    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("check_slvt: %s has no standard cells with logic" % args.def_path)
    share = 100.0 * counts["SLVT"] / cells
    left_out = ", ".join("%d %s" % (count, master) for master, count in sorted(macros.items())) or "no macros"
    print("slvt: %s %d of %d cells SLVT (%.1f%%), %d LVT, %d RVT; left out: %d taps, fill and decap, %s"
          % (args.level, counts["SLVT"], cells, share, counts["LVT"], counts["RVT"], physical, left_out))
    if share > args.max:
        print("MISS: SLVT cells are %.1f%% of %s's cells, over %.0f%%" % (share, args.level, args.max))
        print("check_slvt: FAIL")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
