#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

# the flow's corners by the sign-off's names
CORNERS = {"slow": "SS", "fast": "FF"}

# The sign-off counts latch checks as setup and hold.
KINDS = {"latch_setup": "setup", "latch_hold": "hold"}

# checks that every corner of a level's report must give
REQUIRED = ("setup", "output_setup", "hold", "output_hold")
MODE = "func"


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit("check_slack: no report %s" % path)
    slacks = {}
    seen = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            raise SystemExit("check_slack: %s:%d: unreadable line '%s'" % (path, number, line.strip()))
        kind, mode, corner, value = words
        if corner not in CORNERS:
            raise SystemExit("check_slack: %s:%d: corner %s has no sign-off name" % (path, number, corner))
        if (kind, mode, corner) in seen:
            raise SystemExit("check_slack: %s:%d: %s %s %s is given twice" % (path, number, kind, mode, corner))
        seen.add((kind, mode, corner))
        item = "%s/%s/%s" % (KINDS.get(kind, kind), mode, CORNERS[corner])
        if value == "none":
            raise SystemExit("check_slack: %s:%d: no timed %s path" % (path, number, item))
        try:
            slack = float(value)
        except ValueError:
            raise SystemExit("check_slack: %s:%d: unreadable slack '%s'" % (path, number, value))
        # an unconstrained design reports an infinite slack
        if abs(slack) > 1e6:
            raise SystemExit("check_slack: %s:%d: slack %s is no timed path" % (path, number, value))
        slacks[item] = min(slack, slacks.get(item, slack))
    for corner in CORNERS.values():
        for kind in REQUIRED:
            item = "%s/%s/%s" % (kind, MODE, corner)
            if item not in slacks:
                raise SystemExit("check_slack: %s has no timed %s path" % (path, item))
    return slacks


def read_pending(path):
    if not os.path.exists(path):
        raise SystemExit("check_slack: no pending list %s" % path)
    rows = {}
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            rows[words[0]] = " ".join(words[1:])
    return rows


def broad_rows(rows, level):
    # A slack row names one item, as the sign-off does. A row for the whole
    # check or with a wildcard covers any figure of any item, so it is refused.
    broad = []
    for key in rows:
        parts = key.split(":")
        if len(parts) >= 2 and parts[1] == "slack" and fnmatch.fnmatchcase(level, parts[0]):
            if len(parts) != 3 or "*" in key:
                broad.append(key)
        elif key.startswith("final_slack/") and "*" in key:
            broad.append(key)
    return broad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    args = parser.parse_args()
    rows = read_pending(args.pending)
    misses = []
    for entry in args.reports:
        level, _, path = entry.partition("=")
        if not level or not path:
            raise SystemExit("check_slack: give LEVEL=REPORT, not %s" % entry)
        for key in broad_rows(rows, level):
            misses.append("%s in %s covers more than one item of %s; list each item that misses" % (key, args.pending, level))
        slacks = read_report(path)
        for item, slack in sorted(slacks.items()):
            print("%s %s: %.2f" % (level, item, slack))
            # a miss that only the flow's timing shows takes the project's own row
            keys = ["%s:slack:%s" % (level, item), "final_slack/%s/%s" % (level, item)]
            listed = [key for key in keys if key in rows]
            if slack >= 0:
                for key in listed:
                    print("NOTE: %s %s passes, and %s still lists it" % (level, item, key))
            elif listed:
                print("LISTED: %s %s %.2f, under %s: %s" % (level, item, slack, listed[0], rows[listed[0]][:120]))
            else:
                misses.append("%s %s is %.2f, and %s has no row %s or %s" % (level, item, slack, args.pending, keys[0], keys[1]))
    for miss in misses:
        print("MISS: " + miss)
    print("check_slack: %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
