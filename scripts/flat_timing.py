#!/usr/bin/env python3
"""Flat timing and clock arrival across the top and its partitions, at SS and FF in every mode."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

LEVELS = ["lane_slice", "operand_xbar", "exec_cluster"]
INSTANCES = {"lane_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "operand_xbar": ["u_xbar"]}
MODES = {"func": 0.833, "shift": 10.0}
CORNERS = ["SS", "FF"]

# Registers on either side of a partition boundary must see the clock within 5% of the period, and
# never need to be closer than 30 ps, as sign-off holds port registers to the mean within a level.
SKEW_SHARE = 0.05
SKEW_FLOOR_NS = 0.030


def fail(text):
    print(text)
    sys.exit(1)


def inputs(arguments):
    """Netlist of each level and the parasitics of each corner, or the reason they are missing."""
    netlists, spefs, missing = [], {corner: [] for corner in CORNERS}, []
    for level in LEVELS:
        if arguments.trial:
            netlists.append(os.path.join(arguments.checks, level, "netlist.v"))
            continue
        folder = arguments.folders.get(level, os.path.join(arguments.signoff, level))
        netlists.append(arguments.netlists.get(level, os.path.join(folder, "layout", "final.v")))
        for corner in CORNERS:
            spef = os.path.join(folder, "parasitics", "%s.spef" % corner)
            spefs[corner] += [(instance, spef) for instance in INSTANCES.get(level, ["-"])]
            if not os.path.exists(spef):
                missing.append(spef)
    missing += [path for path in netlists if not os.path.exists(path)]
    return netlists, spefs, missing


def clock_sinks_without_tree(netlist):
    """Standard cells whose clock pin the clk port drives directly, which only happens before the tree is built."""
    return len(re.findall(r"\.CLK\(clk\)", open(netlist).read()))


def newer(target, sources):
    return os.path.exists(target) and all(os.path.getmtime(target) >= os.path.getmtime(path) for path in sources)


def run_session(arguments, mode, corner, netlists, spefs):
    folder = os.path.join(arguments.out, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    results = [os.path.join(folder, "boundary.txt" if arguments.clocks else "slack.txt")]
    if arguments.ports:
        results.append(os.path.join(folder, "ports.txt"))
    sdc = os.path.join(arguments.constraints, "exec_cluster.%s.sdc" % mode)
    sources = netlists + [spef for _, spef in spefs] + [arguments.script, sdc]
    if all(newer(result, sources) for result in results):
        return folder, 0
    environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=folder, FLAT_SDC=sdc,
                       FLAT_NETLISTS=" ".join(netlists),
                       FLAT_SPEFS=" ".join("%s %s" % pair for pair in spefs),
                       FLAT_PROPAGATED="0" if arguments.trial and not arguments.clocks else "1",
                       FLAT_CLOCKS="1" if arguments.clocks else "0",
                       FLAT_PORTS="1" if arguments.ports else "0")
    for result in results:
        if os.path.exists(result):
            os.remove(result)
    with open(os.path.join(folder, "sta.log"), "w") as log:
        status = subprocess.call(["sta", "-exit", "-no_splash", "-threads", "1", arguments.script],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status == 0 and not all(os.path.exists(result) for result in results):
        status = 1
    return folder, status


def read_pairs(path):
    return {words[0]: float(words[1]) for words in (line.split() for line in open(path)) if len(words) == 2}


def judge_timing(sessions, label):
    worst, failures = {}, 0
    for (mode, corner), folder in sessions.items():
        slack = read_pairs(os.path.join(folder, "slack.txt"))
        for side in ("setup", "hold"):
            ok = slack[side] >= 0
            failures += not ok
            print("%s  %s %s %s slack %.1f ps" % ("pass" if ok else "FAIL", side, mode, corner, slack[side]))
            worst[side] = min(worst.get(side, slack[side]), slack[side])
    verdict = "FAIL" if failures else "PASS"
    print("flat-timing%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps over SS and FF in %s"
          % (label, verdict, worst["setup"], worst["hold"], " and ".join(MODES)))
    return 1 if failures else 0


def judge_clocks(sessions, label):
    failures, worst_boundary = 0, 0.0
    for (mode, corner), folder in sessions.items():
        levels, unreached, middle = collections.defaultdict(list), collections.defaultdict(list), {}
        for line in open(os.path.join(folder, "latency.txt")):
            level, early, late, pin = line.split()
            if early == "none":
                unreached[level].append(pin)
            else:
                levels[level].append((float(early), float(late)))
                middle[pin.rsplit("/", 1)[0]] = (float(early) + float(late)) / 2
        for level in sorted(levels):
            times = levels[level]
            middles = [(early + late) / 2 for early, late in times]
            print("info  %s %s %-8s insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps, %d flops"
                  % (mode, corner, level, sum(middles) / len(middles), min(early for early, _ in times),
                     max(late for _, late in times), max(middles) - min(middles), len(times)))
        for level in sorted(unreached):
            failures += 1
            print("FAIL  %s %s %-8s the rising edge reaches no clock pin of %d flops, first %s"
                  % (mode, corner, level, len(unreached[level]), unreached[level][0]))

        # Skew of a path across a boundary: the capturing register's arrival less the launching one's,
        # each the middle of its early and late arrival, so that the derates do not count
        bar = 1000 * max(SKEW_SHARE * MODES[mode], SKEW_FLOOR_NS)
        crossings = collections.defaultdict(list)
        for line in open(os.path.join(folder, "boundary.txt")):
            instance, side, _, start, end = line.split()
            launch, capture = start.rsplit("/", 1)[0], end.rsplit("/", 1)[0]
            if launch not in middle or capture not in middle:
                failures += 1
                print("FAIL  %s %s %-8s no clock arrival for %s or %s" % (mode, corner, instance, launch, capture))
                continue
            crossings[instance].append((middle[capture] - middle[launch], launch, capture))
        for instance in sorted(sum(INSTANCES.values(), [])):
            if not crossings[instance]:
                failures += 1
                print("FAIL  %s %s %-8s no path from a register to a register crosses its pins" % (mode, corner, instance))
                continue
            skew, launch, capture = max(crossings[instance], key=lambda item: abs(item[0]))
            ok = abs(skew) <= bar
            failures += not ok
            worst_boundary = max(worst_boundary, abs(skew) / bar)
            print("%s  %s %s %-8s boundary skew %+.1f ps (at most %.1f) over %d paths, worst %s to %s"
                  % ("pass" if ok else "FAIL", mode, corner, instance, skew, bar, len(crossings[instance]),
                     launch, capture))
    verdict = "FAIL" if failures else "PASS"
    print("clock%s: %s worst boundary skew %.0f%% of its limit, %d items failed, at SS and FF in %s"
          % (label, verdict, 100 * worst_boundary, failures, " and ".join(MODES)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="sign-off results, with each level's netlist and SPEF")
    parser.add_argument("--checks", default="build/checks", help="netlists written from the placed levels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trial", action="store_true", help="placed netlists without parasitics")
    parser.add_argument("--clocks", action="store_true", help="clock arrival rather than slack")
    parser.add_argument("--ports", action="store_true",
                        help="also the worst slack through each partition copy's port groups (ports.txt)")
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's sign-off results elsewhere than under --signoff")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist in place of its sign-off result's")
    parser.add_argument("--constraints", default="constraints", help="folder of the top's SDC for each mode")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    arguments.folders = dict(pair.split("=", 1) for pair in arguments.level)
    arguments.netlists = dict(pair.split("=", 1) for pair in arguments.netlist)
    arguments.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    name = "clock" if arguments.clocks else "flat-timing"
    label = " (TRIAL: placed netlists, no parasitics%s)" % ("" if arguments.clocks else ", ideal clocks") \
        if arguments.trial else ""

    netlists, spefs, missing = inputs(arguments)
    if missing:
        fail("%s: FAIL cannot run, %d inputs missing, first %s (sign-off runs of every level write them)"
             % (name, len(missing), missing[0]))
    if arguments.clocks and not arguments.trial:
        untreed = [(level, clock_sinks_without_tree(path)) for level, path in zip(LEVELS, netlists)]
        untreed = [(level, count) for level, count in untreed if count]
        if untreed:
            fail("%s: FAIL cannot run, no clock tree yet: %s" % (name, ", ".join(
                "clk drives %d clock pins directly in %s" % (count, level) for level, count in untreed)))

    os.makedirs(arguments.out, exist_ok=True)
    sessions, statuses = {}, []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {(mode, corner): pool.submit(run_session, arguments, mode, corner, netlists, spefs[corner])
                   for mode in MODES for corner in CORNERS}
        for key, future in futures.items():
            sessions[key], status = future.result()
            if status:
                statuses.append("%s %s (see %s/sta.log)" % (key[0], key[1], sessions[key]))
    if statuses:
        fail("%s%s: FAIL cannot run, the timer failed in %s" % (name, label, ", ".join(statuses)))
    return judge_clocks(sessions, label) if arguments.clocks else judge_timing(sessions, label)


if __name__ == "__main__":
    sys.exit(main())
