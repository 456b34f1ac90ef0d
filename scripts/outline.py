#!/usr/bin/env python3
"""Outline of the top from its DEF: a rectangle of the strip's height, long enough for the aspect."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--aspect", type=float, required=True, help="least ratio of the long side to the short one")
    parser.add_argument("--height", type=float, required=True, help="strip height in um")
    parser.add_argument("--width", type=float, help="frozen width in um, once there is one")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        print("outline: FAIL cannot run, no DEF %s" % arguments.def_file)
        return 1
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    aspect = max(width, height) / min(width, height)

    checks = [
        (len(xs) == 2 and len(ys) == 2, "die is a rectangle (%d corners given)" % len(points)),
        (aspect >= arguments.aspect, "aspect %.2f, at least %.1f" % (aspect, arguments.aspect)),
        (abs(height - arguments.height) < 0.001, "height %.3f um, the strip's %.3f um" % (height, arguments.height)),
    ]
    if arguments.width is not None:
        checks.append((abs(width - arguments.width) < 0.001, "width %.3f um, frozen at %.3f um" % (width, arguments.width)))
    for ok, text in checks:
        print("%s  %s" % ("pass" if ok else "FAIL", text))

    verdict = "PASS" if all(ok for ok, _ in checks) else "FAIL"
    print("outline: %s die %.3f x %.3f um (%.0f um2), aspect %.2f (at least %.1f)"
          % (verdict, width, height, width * height, aspect, arguments.aspect))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
