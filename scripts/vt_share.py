#!/usr/bin/env python3
"""Share of SLVT cells in synthesized netlists and placed DEFs, against the specification's limit."""

import argparse
import os
import re
import sys

# Taps, fillers and decaps are no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IN_NETLIST = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
IN_DEF = re.compile(r"^\s*-\s+\S+\s+([A-Za-z]\w*_ASAP7_75t_(L|R|SL))\b", re.M)


def count(path):
    text = open(path).read()
    found = IN_DEF.findall(text) if path.endswith(".def") else IN_NETLIST.findall(text)
    cells = [vt for master, vt in found if not PHYSICAL.match(master)]
    return cells.count("SL"), len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("files", nargs="+", metavar="LABEL=FILE")
    arguments = parser.parse_args()

    worst, failures = None, 0
    for entry in arguments.files:
        label, path = entry.split("=", 1)
        if not os.path.exists(path):
            print("FAIL  %s: cannot run, no file %s" % (label, path))
            failures += 1
            continue
        slvt, total = count(path)
        if not total:
            print("FAIL  %s: no standard cells in %s" % (label, path))
            failures += 1
            continue
        share = 100.0 * slvt / total
        ok = share <= arguments.limit
        failures += not ok
        print("%s  %s: %.1f%% SLVT (%d of %d cells)" % ("pass" if ok else "FAIL", label, share, slvt, total))
        worst = max(worst or (share, label), (share, label))

    verdict = "FAIL" if failures or worst is None else "PASS"
    print("slvt: %s highest share %s, limit %.0f%%" % (
        verdict, "%.1f%% (%s)" % worst if worst else "none measured", arguments.limit))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
