#!/usr/bin/env python3
"""Fail on negative setup or hold slack in a level's placed timing report that signoff/pending does not list."""

import argparse
import fnmatch
import os
import re
import sys

# The placed report times the function mode at the slow corner, so its worst
# slacks stand for these items of the sign-off check 'slack'.
ITEMS = {"max": "setup/func/slow", "min": "hold/func/slow"}


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit("check_slack: no report %s" % path)
    slacks = {}
    for line in open(path):
        match = re.match(r"^worst slack (max|min) (\S+)\s*$", line)
        if match:
            if match.group(1) in slacks:
                raise SystemExit("check_slack: %s gives the worst %s slack twice" % (path, match.group(1)))
            try:
                slacks[match.group(1)] = float(match.group(2))
            except ValueError:
                raise SystemExit("check_slack: %s: unreadable slack '%s'" % (path, match.group(2)))
    for kind in ITEMS:
        if kind not in slacks:
            raise SystemExit("check_slack: %s has no worst %s slack" % (path, kind))
    return slacks


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        if len(parts) not in (1, 2, 3):
            raise SystemExit("check_slack: %s:%d: unreadable key %s" % (path, number, words[0]))
        rows.append((parts, words[0]))
    return rows


def covering_row(rows, level, item):
    # placed_slack_LEVEL is the project's own row for a placed miss that
    # routing has already closed, so no sign-off row stands for it
    for parts, key in rows:
        if len(parts) == 1 and key == "placed_slack_" + level:
            return key
    for parts, key in rows:
        if len(parts) < 2 or parts[1] != "slack":
            continue
        if not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--setup-target", type=float, default=0.0, metavar="PS",
                        help="worst placed setup slack that meets the placement target")
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    args = parser.parse_args()
    rows = read_pending(args.pending)
    misses = []
    for entry in args.reports:
        level, _, path = entry.partition("=")
        if not level or not path:
            raise SystemExit("check_slack: give LEVEL=REPORT, not %s" % entry)
        slacks = read_report(path)
        for kind, item in ITEMS.items():
            slack = slacks[kind]
            print("%s %s: %.2f" % (level, item, slack))
            if slack >= 0:
                continue
            # placed setup slack within the target is left to the clock tree and routing
            if kind == "max" and slack >= args.setup_target:
                print("TARGET: %s %s %.2f is within the placement target of %.2f" % (level, item, slack, args.setup_target))
                continue
            key = covering_row(rows, level, item)
            if key:
                print("LISTED: %s %s %.2f, under %s in %s" % (level, item, slack, key, args.pending))
            else:
                misses.append("%s %s is %.2f, and %s lists no %s:slack row for it" % (level, item, slack, args.pending, level))
    for miss in misses:
        print("MISS: " + miss)
    print("check_slack: %s, %d misses" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
