#!/usr/bin/env python3
"""Static IR drop of the top and its worst partition added per rail, from the sign-off reports."""

import argparse
import json
import os
import re
import sys


def drops(path):
    """{rail: drop in percent} of one level, and the level's worst drop."""
    report = json.load(open(path))
    worst = report.get("figures", {}).get("ir_drop_pct")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    # A run of chosen checks itemizes the rails but writes no figures
    if worst is None and rails:
        worst = max(rails.values())
    return rails, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="drop allowed on each rail, in percent")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", action="append", required=True, help="a partition's report.json")
    arguments = parser.parse_args()

    levels = {}
    for path in [arguments.top] + arguments.partition:
        if not os.path.exists(path):
            print("ir-split: FAIL cannot run, no sign-off report %s" % path)
            return 1
        rails, worst = drops(path)
        if worst is None:
            print("ir-split: FAIL cannot run, %s has no figure ir_drop_pct (the ir check did not run there)" % path)
            return 1
        levels[path] = (rails, worst)

    # The top's drop counts only if its power took each partition's from the partition's own run
    notes = json.load(open(arguments.top)).get("checks", {}).get("power", {}).get("notes", [])
    for path in arguments.partition:
        level = os.path.basename(os.path.dirname(path))
        if not any(re.match(r"each %s counts with the .* of its own run" % re.escape(level), note) for note in notes):
            print("ir-split: FAIL cannot run, the top's power leaves out %s's own run (only a whole run of %s "
                  "that passes gives it)" % (level, level))
            return 1

    # A rail that a report does not itemize counts with that level's worst drop
    top_rails, top_worst = levels[arguments.top]
    names = sorted(set(top_rails).union(*(levels[path][0] for path in arguments.partition)) or {"all"})
    worst_total, failures = 0.0, 0
    for rail in names:
        top = top_rails.get(rail, top_worst)
        partition, name = max((levels[path][0].get(rail, levels[path][1]), path) for path in arguments.partition)
        total = top + partition
        ok = total <= arguments.limit
        failures += not ok
        worst_total = max(worst_total, total)
        print("%s  %s: top %.3f%% + %.3f%% in %s = %.3f%%" % ("pass" if ok else "FAIL", rail, top, partition,
                                                              os.path.basename(os.path.dirname(name)), total))
    print("ir-split: %s worst rail %.3f%% with its partition, limit %.1f%%"
          % ("FAIL" if failures else "PASS", worst_total, arguments.limit))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
