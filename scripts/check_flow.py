#!/usr/bin/env python3
"""Holds a routed level to the flow's own checks, less the misses that signoff/pending lists."""

import argparse
import os
import re
import sys

# Each check: its key in signoff/pending, what it guards, and the report of the final stage that it reads
CHECKS = [
    ("flow-unconstrained", "unconstrained endpoints or unset port delays (check_setup)", "check_setup.rpt"),
    ("flow-sdc", "constraints that match nothing, as the final stage read them", "final.log"),
    ("flow-placement", "illegal or overlapping cells and macros (check_placement)", "placement.rpt"),
    ("flow-supply", "supply shapes not joined to their net (check_power_grid)", "power_VDD.rpt"),
    ("flow-unrouted", "nets with opens or without wires (check_wiring)", "wiring.rpt"),
    ("flow-drc", "router DRC violations", "drc.rpt"),
    ("flow-setup", "negative setup slack at any corner or mode", "scenes.rpt"),
    ("flow-hold", "negative hold slack at any corner or mode", "scenes.rpt"),
    ("flow-slew", "load pins at or over the slew limit as the final stage's judge reads the DEF", "slews.rpt"),
    ("flow-ndr", "nets of the spacing rule whose M6 and M7 wire kept under 95% of it", "ndr_held.rpt"),
]

# The specification's slew limit, in ps
SLEW_LIMIT_PS = 320.0


class NotApplicable(Exception):
    """The level has nothing for this check to read, and says so in its final log."""


def read(path):
    with open(path, errors="replace") as report:
        return report.read()


def unconstrained(folder):
    text = read(os.path.join(folder, "check_setup.rpt")).strip()
    return [line for line in text.splitlines() if line.strip()]


def sdc(folder):
    text = read(os.path.join(folder, "final.log"))
    pattern = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
    return sorted({line.strip() for line in text.splitlines() if pattern.search(line)})


def placement(folder):
    """Legaliser errors and warnings. DPL-9537 says that legalising a routed layout moved cells far and
    asks for the timing after the route: it stands as a note where the final stage's setup and hold at
    every corner and mode, timed after it, pass, and as a fault otherwise."""
    text = read(os.path.join(folder, "placement.rpt")) + read(os.path.join(folder, "final.log"))
    pattern = re.compile(r"\[(ERROR|WARNING) DPL-\d+\]")
    found = [line.strip() for line in text.splitlines() if pattern.search(line)]
    timed = not slack(folder, "max") and not slack(folder, "min")
    faults = []
    for line in found:
        if "DPL-9537" in line and timed:
            print(f"NOTE    {line[:160]} (setup and hold pass after it)")
        else:
            faults.append(line)
    return faults


def supply(folder):
    faults = []
    for net in ("VDD", "VSS"):
        text = read(os.path.join(folder, f"power_{net}.rpt"))
        if "All shapes on net" not in text or re.search(r"\[(ERROR|WARNING) PSM-\d+\]", text):
            faults.append(f"{net}: " + " ".join(text.split())[:200])
    return faults


def unrouted(folder):
    text = read(os.path.join(folder, "wiring.rpt"))
    match = re.search(r"^faults (\d+)", text, re.MULTILINE)
    if not match:
        return ["wiring.rpt has no fault count"]
    if int(match.group(1)) == 0:
        return []
    return [f"{match.group(1)} wiring faults"] + [line.strip() for line in text.splitlines()[1:21] if line.strip()]


def drc(folder):
    text = read(os.path.join(folder, "drc.rpt"))
    count = len(re.findall(r"^violation type:", text, re.MULTILINE))
    return [f"{count} violations, the first: " + " ".join(text.split("violation type:")[1].split())[:160]] if count else []


def slack(folder, side):
    faults = []
    for line in read(os.path.join(folder, "scenes.rpt")).splitlines():
        words = line.split()
        if len(words) != 3 or words[1] != side:
            continue
        if words[2] == "none":
            continue
        if float(words[2]) < 0:
            faults.append(f"{words[0]} {words[2]} ps")
    return faults


def judged(folder, report):
    """The report's text; NotApplicable where the final stage judged no slews at all."""
    path = os.path.join(folder, report)
    if not os.path.exists(path) and "Slew judge" not in read(os.path.join(folder, "final.log")):
        raise NotApplicable("the final stage has no slew repair at this level (no judge in final.log)")
    return read(path)


def slews(folder):
    text = judged(folder, "slews.rpt")
    faults = []
    sections = 0
    for line in text.splitlines():
        header = re.match(r"^(\S+ \S+): (\d+) pins at or over", line)
        if header:
            sections += 1
            scene = header.group(1)
            continue
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            if float(words[2]) >= SLEW_LIMIT_PS:
                faults.append(f"{scene} {words[0]} {words[2]} ps")
    if sections == 0:
        return ["slews.rpt has no corner and mode"]
    return faults


def ndr_held(folder):
    text = judged(folder, "ndr_held.rpt")
    match = re.search(r"^rule \S+ held on (\d+) of (\d+) nets", text, re.MULTILINE)
    if not match:
        return ["ndr_held.rpt has no summary line: " + " ".join(text.split())[:160]]
    faults = [line.strip() for line in text.splitlines() if line.endswith("NOT HELD")]
    if int(match.group(1)) != int(match.group(2)) and not faults:
        faults.append(match.group(0))
    return faults


FINDERS = {
    "flow-unconstrained": unconstrained,
    "flow-sdc": sdc,
    "flow-placement": placement,
    "flow-supply": supply,
    "flow-unrouted": unrouted,
    "flow-drc": drc,
    "flow-setup": lambda folder: slack(folder, "max"),
    "flow-hold": lambda folder: slack(folder, "min"),
    "flow-slew": slews,
    "flow-ndr": ndr_held,
}


def read_pending(path, level):
    """Rows 'LEVEL:KEY reason' of this level, each as key: (line number, reason)."""
    rows = {}
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if ":" not in name:
            continue
        row_level, _, key = name.partition(":")
        if row_level == level and key.startswith("flow-"):
            rows[key] = (number, reason.strip())
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("folder", help="the level's build folder")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    final = os.path.join(arguments.folder, "final")
    pending = read_pending(arguments.pending, arguments.level)
    failed = 0
    passed = 0
    for key, purpose, report in CHECKS:
        try:
            faults = FINDERS[key](final)
        except NotApplicable as reason:
            print(f"N/A     {arguments.level}:{key}: {reason}")
            if pending.pop(key, None):
                print(f"FAIL    {arguments.level}:{key} is listed in {arguments.pending} but does not apply")
                failed += 1
            continue
        except (OSError, IndexError, ValueError) as error:
            faults = [f"cannot check: {error}"]
        listed = pending.pop(key, None)
        if not faults:
            print(f"PASS    {arguments.level}:{key}")
            passed += 1
            if listed:
                print(f"FAIL    {arguments.level}:{key} is listed in {arguments.pending} (line {listed[0]}) but passes")
                failed += 1
            continue
        state = "PENDING" if listed else "FAIL"
        print(f"{state:7s} {arguments.level}:{key}: {purpose}")
        for fault in faults[:10]:
            print(f"          {fault}")
        if len(faults) > 10:
            print(f"          and {len(faults) - 10} more")
        if listed:
            passed += 1
        else:
            failed += 1
    for key, (number, _) in pending.items():
        print(f"FAIL    {arguments.level}:{key} in {arguments.pending} (line {number}) names no check of the flow")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
