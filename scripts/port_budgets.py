#!/usr/bin/env python3
"""Port budget table of the partitions: their constraints and the flat timing through each copy's ports."""

import argparse
import fnmatch
import os
import re
import sys
import textwrap

from flat_timing import CORNERS, INSTANCES, MODES, SKEW_FLOOR_NS, SKEW_SHARE

PARTITIONS = ["lane_slice", "operand_xbar"]
GROUPS = ["ctl_", "xb_row_", "xb_opd_", "l1_", "scan_", "row", "opd"]
CHECKS = ["setup", "hold"]
CENTRE = ["u_slice1", "u_slice2"]
ENDS = ["u_slice0", "u_slice3"]
# A top port that stands for the L1 budget of the top in either direction
TOP_L1_PORTS = {"in": "l1_rsp_data[0]", "out": "l1_req_addr[0]"}
WIDTH = 110


class InputError(Exception):
    pass


def group_of(pattern):
    match = re.match("(%s)" % "|".join(GROUPS), pattern)
    if not match:
        raise InputError("port pattern %s belongs to no port group" % pattern)
    return match.group(1)


def port_list(text, variables):
    """Port patterns of a get_ports, all_inputs or all_outputs argument, or of a variable set to one."""
    text = text.strip()
    if text.startswith("$"):
        if text[1:] not in variables:
            raise InputError("the ports of %s are not set" % text)
        return variables[text[1:]]
    match = re.fullmatch(r"\[get_ports \{?([^}\]]*)\}?\]", text)
    if match:
        return match.group(1).split()
    if re.fullmatch(r"\[all_(inputs|outputs)( -no_clocks)?\]", text):
        return ["*"]
    raise InputError("cannot read the ports of '%s'" % text)


def read_sdc(path):
    """Period, uncertainty, port delays and the ports that a mode leaves untimed, from one SDC."""
    if not os.path.exists(path):
        raise InputError("%s is missing" % path)
    sdc = {"delays": [], "untimed": {"setup": set(), "hold": set()}, "uncertainty": {}}
    variables = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        where = "%s line %d" % (path, number)
        if words[0] == "create_clock":
            sdc["period"] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            sdc["uncertainty"][words[1].lstrip("-")] = float(words[2])
        elif words[0] == "set" and len(words) > 2 and re.match(r"\[(get_ports|all_inputs|all_outputs)", words[2]):
            variables[words[1]] = port_list(line.split(None, 2)[2], variables)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[\d.]+) (.+)", line)
            if not match:
                raise InputError("%s: cannot read '%s'" % (where, line))
            kind, bound, value, ports = match.groups()
            sdc["delays"].append((kind, bound, float(value), port_list(ports, variables)))
        elif words[0] == "set_case_analysis":
            for check in CHECKS:
                sdc["untimed"][check].update(port_list(line.split(None, 2)[2], variables))
        elif words[0] == "set_false_path":
            match = re.fullmatch(r"set_false_path (-setup |-hold )?-(from|to) (.+)", line)
            if not match:
                raise InputError("%s: cannot read '%s'" % (where, line))
            checks = [match.group(1).strip().lstrip("-")] if match.group(1) else CHECKS
            for check in checks:
                sdc["untimed"][check].update(port_list(match.group(3), variables))
    for item in ("period", "delays"):
        if not sdc.get(item):
            raise InputError("%s sets no %s" % (path, item.rstrip("s")))
    for check in CHECKS:
        if check not in sdc["uncertainty"]:
            raise InputError("%s sets no %s uncertainty" % (path, check))
    return sdc


def partition_budgets(sdc, path):
    """{(group, direction): {max, min, patterns}} of a partition's SDC."""
    budgets = {}
    for kind, bound, value, patterns in sdc["delays"]:
        direction = "in" if kind == "input" else "out"
        for pattern in patterns:
            entry = budgets.setdefault((group_of(pattern), direction), {"patterns": []})
            if pattern not in entry["patterns"]:
                entry["patterns"].append(pattern)
            if entry.get(bound, value) != value:
                raise InputError("%s gives the %s ports of %s two %s delays, %g and %g ps"
                                 % (path, direction, group_of(pattern), bound, entry[bound], value))
            entry[bound] = value
    for (group, direction), entry in budgets.items():
        for bound in ("max", "min"):
            if bound not in entry:
                raise InputError("%s sets no -%s delay on the %s ports of %s" % (path, bound, direction, group))
    return budgets


def top_budget(sdc, path, port, direction):
    kind = "input" if direction == "in" else "output"
    found = [value for entry_kind, bound, value, patterns in sdc["delays"]
             if entry_kind == kind and bound == "max" and any(fnmatch.fnmatchcase(port, item) for item in patterns)]
    if not found:
        raise InputError("%s sets no %s delay on %s" % (path, kind, port))
    return found[-1]


def read_ports(path, corner):
    """{(instance, group, direction, check): (slack or None, paths, start, end, corner)} of one ports.txt."""
    if not os.path.exists(path):
        raise InputError("%s is missing (make check-flat-timing writes it)" % path)
    instances = sum(INSTANCES.values(), [])
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = "%s line %d" % (path, number)
        if len(words) != 8:
            raise InputError("%s: expected 8 fields, found %d: '%s'" % (where, len(words), line.rstrip()))
        instance, group, direction, check, slack, paths, start, end = words
        if instance not in instances or group not in GROUPS or direction not in ("in", "out") or check not in CHECKS:
            raise InputError("%s: unknown instance, group, direction or check in '%s'" % (where, line.rstrip()))
        try:
            paths = int(paths)
            slack = None if slack == "none" else float(slack)
        except ValueError:
            raise InputError("%s: cannot read the slack or path count in '%s'" % (where, line.rstrip()))
        if (slack is None) != (paths == 0):
            raise InputError("%s: slack and path count disagree in '%s'" % (where, line.rstrip()))
        key = (instance, group, direction, check)
        if key in slacks:
            raise InputError("%s: a second line for %s" % (where, " ".join(key)))
        slacks[key] = (slack, paths, start, end, corner)
    if not slacks:
        raise InputError("%s is empty" % path)
    return slacks


def collect(arguments):
    sdcs = {}
    for level in PARTITIONS + ["exec_cluster"]:
        for mode in MODES:
            path = os.path.join(arguments.constraints, "%s.%s.sdc" % (level, mode))
            sdcs[level, mode] = (read_sdc(path), path)
    budgets = {(level, mode): partition_budgets(*sdcs[level, mode]) for level in PARTITIONS for mode in MODES}
    for level in PARTITIONS:
        if set(budgets[level, "func"]) != set(budgets[level, "shift"]):
            raise InputError("%s's constraints budget other port groups in func than in shift" % level)
    top_l1 = {(mode, direction): top_budget(*sdcs["exec_cluster", mode], port, direction)
              for mode in MODES for direction, port in TOP_L1_PORTS.items()}

    # Worst over the corners of every instance, group, direction, mode and check that a budget names
    worst = {}
    for mode in MODES:
        sessions = {corner: read_ports(os.path.join(arguments.flat, "%s_%s" % (mode, corner), "ports.txt"), corner)
                    for corner in CORNERS}
        for level in PARTITIONS:
            sdc = sdcs[level, mode][0]
            for instance in INSTANCES[level]:
                for (group, direction), entry in budgets[level, mode].items():
                    for check in CHECKS:
                        key = (instance, group, direction, check)
                        lines = []
                        for corner, slacks in sessions.items():
                            if key not in slacks:
                                raise InputError("no line for %s in the %s %s session's ports.txt"
                                                 % (" ".join(key), mode, corner))
                            lines.append(slacks[key])
                        timed = [line for line in lines if line[0] is not None]
                        untimed = all(pattern in sdc["untimed"][check] for pattern in entry["patterns"])
                        if not timed and not untimed:
                            raise InputError("no %s path through the %s ports of %s %s in %s mode, which the "
                                             "constraints time" % (check, direction, instance, group, mode))
                        worst[key + (mode,)] = min(timed, key=lambda line: line[0]) if timed else None
        for slacks in sessions.values():
            for key in slacks:
                level = next(level for level in PARTITIONS if key[0] in INSTANCES[level])
                if key[1:3] not in budgets[level, mode]:
                    raise InputError("%s mode: paths through the %s ports of %s %s, which %s's constraints do "
                                     "not budget" % (mode, key[2], key[0], key[1], level))
    return sdcs, budgets, top_l1, worst


def table(header, rows):
    """Simple RST table; the first column is never empty."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def ps(value):
    return "%+.1f" % value


def budget_lines(sdcs, budgets, top_l1):
    rows = []
    for level in PARTITIONS:
        keys = [key for key in budgets[level, "func"]]
        for key in keys:
            group, direction = key
            row = [level, "``%s``" % group, direction, ", ".join(budgets[level, "func"][key]["patterns"])]
            for mode in MODES:
                sdc = sdcs[level, mode][0]
                entry = budgets[level, mode][key]
                inside_setup = sdc["period"] - entry["max"] - sdc["uncertainty"]["setup"]
                inside_hold = sdc["uncertainty"]["hold"] - entry["min"]
                row += ["%g / %g" % (entry["max"], entry["min"]), "%g / %g" % (inside_setup, inside_hold)]
            rows.append(row)
        rows.append([level, "``clk``", "in", "clk", "none", "none", "none", "none"])
    header = ["Partition", "Group", "Dir", "Ports", "func outside", "func inside", "shift outside", "shift inside"]
    return table(header, rows)


def wrap(text, bullet=False):
    if bullet:
        return textwrap.wrap(text, WIDTH, initial_indent="- ", subsequent_indent="  ")
    return textwrap.wrap(text, WIDTH)


def derivation_lines(sdcs, budgets, top_l1):
    func_slice, func_sdc = budgets["lane_slice", "func"], sdcs["lane_slice", "func"][0]
    shift_slice, shift_sdc = budgets["lane_slice", "shift"], sdcs["lane_slice", "shift"][0]
    period, setup, hold = func_sdc["period"], func_sdc["uncertainty"]["setup"], func_sdc["uncertainty"]["hold"]

    # Crossings between partitions
    crossing = func_slice["xb_row_", "out"]["max"]
    crossings = [("lane_slice", "ctl_", "in"), ("lane_slice", "xb_row_", "out"), ("lane_slice", "xb_opd_", "in"),
                 ("operand_xbar", "ctl_", "in"), ("operand_xbar", "row", "in"), ("operand_xbar", "opd", "out")]
    for level, group, direction in crossings:
        if budgets[level, "func"][group, direction]["max"] != crossing:
            raise InputError("%s's %s %s ports do not share the %g ps of the other partition ports"
                             % (level, group, direction, crossing))
    inside = period - crossing - setup
    wire = crossing - inside

    # L1 pins behind the port band
    l1_in, l1_out = func_slice["l1_", "in"], func_slice["l1_", "out"]
    band = l1_out["max"] - top_l1["func", "out"]
    if l1_in["max"] - top_l1["func", "in"] != band:
        raise InputError("the slice's L1 inputs and outputs are not both the top's L1 budget plus one port band delay")

    shift_period, shift_crossing = shift_sdc["period"], shift_slice["xb_row_", "out"]["max"]
    shift_band = shift_slice["l1_", "out"]["max"] - top_l1["shift", "out"]
    bar = 1000 * max(SKEW_SHARE * MODES["func"], SKEW_FLOOR_NS)
    introduction = wrap(
        "Every budget counts from the mean clock arrival at the registers of the level that the constraints "
        "are written for. Outside is the maximum and minimum input or output delay that the partition's "
        "constraints put on the port, in ps. Inside, for setup, is what the partition's own logic keeps of "
        "the period after the outside and the %g ps setup uncertainty. For hold it is the least delay that "
        "the partition's own path must add, the %g ps hold uncertainty less the outside minimum, before "
        "the register's own hold time." % (setup, hold))
    items = [
        "``ctl_``, ``xb_row_``, ``xb_opd_``, ``row`` and ``opd`` in functional mode: the %g ps period is "
        "split into %g ps inside the partition, %g ps for the top's wire between the two port registers, "
        "%g ps at the far end and the %g ps of uncertainty, as in the implementation plan (Budgets). The "
        "outside is the wire plus the far end's share (%g + %g = %g ps). The plan puts the top's wire over "
        "one slice at about 90 ps." % (period, inside, wire, inside, setup, wire, inside, crossing),
        "``l1_`` in functional mode: the top's L1 budget of %g ps plus %g ps for the buffer in the "
        "top's port band and its wire at SS. The return data (``l1_rsp_``) may arrive %g ps before the "
        "slice's mean clock, because the slices at the ends of the strip are clocked later than the "
        "top's registers at FF by more than that buffer's delay. From run 62 on, the final stage gives the "
        "return data RVT buffers, for hold, and these take more than that share at SS (up to 31 ps with "
        "their wire in run 62, by the run record on the port band's threshold voltage); the setup that "
        "the slices' L1 return paths keep with them is in the table below."
        % (top_l1["func", "out"], band, -l1_in["min"]),
        "``scan_``: the same %g ps as the partition ports, with no split of its own in the constraints. "
        "In functional mode ``scan_en`` is held low and ``scan_in`` and ``scan_out`` have no setup path, "
        "so only their hold is timed." % func_slice["scan_", "in"]["max"],
        "Shift mode: every partition port has %g ps outside of the %g ps period, which leaves %g ps inside, "
        "and the top's own ports have the same %g ps. The constraints give no derivation of that figure. "
        "The L1 pins add the port band's %g ps as in functional mode."
        % (shift_crossing, shift_period, shift_period - shift_crossing - shift_sdc["uncertainty"]["setup"],
           top_l1["shift", "out"], shift_band),
        "``clk`` has no delay budget. The top's clock tree is balanced against each partition's insertion "
        "delay, and the clock check holds the skew between the registers on the two sides of a boundary "
        "to %g %% of the period and at least %g ps (%.1f ps in functional mode)."
        % (100 * SKEW_SHARE, 1000 * SKEW_FLOOR_NS, bar),
    ]
    return introduction, sum((wrap(item, bullet=True) for item in items), [])


def cell(line):
    if line is None:
        return "untimed"
    return "%s %s" % (ps(line[0]), line[4])


def slice_slack_lines(budgets, worst):
    rows = []
    for group, direction in budgets["lane_slice", "func"]:
        for mode in MODES:
            for check in CHECKS:
                lines = [worst[(instance, group, direction, check, mode)] for instance in INSTANCES["lane_slice"]]
                timed = [line[0] for line in lines if line is not None]
                spread = "%.1f" % (max(timed) - min(timed)) if timed else "untimed"
                rows.append(["``%s``" % group, direction, mode, check] + [cell(line) for line in lines] + [spread])
    return table(["Group", "Dir", "Mode", "Check"] + INSTANCES["lane_slice"] + ["Spread"], rows)


def crossbar_slack_lines(budgets, worst):
    rows = []
    for group, direction in budgets["operand_xbar", "func"]:
        row = ["``%s``" % group, direction]
        for mode in MODES:
            for check in CHECKS:
                row.append(cell(worst[("u_xbar", group, direction, check, mode)]))
        rows.append(row)
    return table(["Group", "Dir"] + ["%s %s" % (mode, check) for mode in MODES for check in CHECKS], rows)


MODE_NAMES = {"func": "functional", "shift": "shift"}


def worst_at(worst, instances, mode, check):
    """(slack, instance, group, direction, corner) of the worst path of a mode and check over the instances."""
    found = [(line[0], key[0], key[1], key[2], line[4]) for key, line in worst.items()
             if line is not None and key[0] in instances and key[3] == check and key[4] == mode]
    return min(found)


def where(item):
    slack, instance, group, direction, corner = item
    return "%s at %s ps (``%s`` %s, %s)" % (instance, ps(slack), group, direction, corner)


def summary_lines(worst):
    """A sentence for each mode and check of the slice, and one for the crossbar."""
    sentences = []
    for mode in MODES:
        for check in CHECKS:
            centre, end = worst_at(worst, CENTRE, mode, check), worst_at(worst, ENDS, mode, check)
            tight, loose = (centre, end) if centre <= end else (end, centre)
            side = "next to the centre" if tight is centre else "at an end"
            other = "the worst at an end" if tight is centre else "the worst next to the centre"
            sentences.append("%s %s is tightest %s, %s, %.1f ps below %s, %s."
                             % (MODE_NAMES[mode].capitalize(), check, side, where(tight), loose[0] - tight[0],
                                other, where(loose)))
    parts = []
    for mode in MODES:
        for check in CHECKS:
            slack, _, group, direction, corner = worst_at(worst, ["u_xbar"], mode, check)
            line = worst[("u_xbar", group, direction, check, mode)]
            far = next((name.split("/")[0] for name in (line[2], line[3]) if name.startswith("u_slice")), None)
            parts.append("in %s %s on ``%s`` %s at %s ps (%s%s)"
                         % (MODE_NAMES[mode], check, group, direction, ps(slack), corner,
                            ", %s %s" % ("from" if direction == "in" else "into", far) if far else ""))
    sentences.append("The crossbar is tightest %s, %s, %s and %s." % tuple(parts))
    return " ".join(sentences[:-1]), sentences[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat timing output, with MODE_CORNER/ports.txt of each session")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--label", required=True, help="runs and commit that the flat timing read, as printed")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()
    if not arguments.label.strip():
        print("port-budgets: FAIL no label: name the runs and commit that the flat timing read")
        return 1

    try:
        sdcs, budgets, top_l1, worst = collect(arguments)
        introduction, derivations = derivation_lines(sdcs, budgets, top_l1)
        slice_summary, crossbar_summary = summary_lines(worst)
        text = textwrap.wrap(
            "Generated by scripts/port_budgets.py (make doc-port-budgets); edit the generator, not this file. "
            "Inputs: constraints/lane_slice.*.sdc, operand_xbar.*.sdc and exec_cluster.*.sdc, and the flat "
            "timing's ports.txt at SS and FF in func and shift, on the %s." % arguments.label,
            WIDTH, initial_indent=".. ", subsequent_indent="   ")
        text += [
            "",
            "Budgets",
            "~~~~~~~",
            "",
        ]
        text += introduction + [""] + budget_lines(sdcs, budgets, top_l1) + [""] + derivations + [""]
        text += ["Slack at each position", "~~~~~~~~~~~~~~~~~~~~~~", ""]
        text += wrap(
            "The slack is that of the flat timing of the top with every partition's netlist and sign-off "
            "parasitics, on the %s. Each figure is the worst path through that copy's ports of the group, "
            "over SS and FF, with the corner named. Spread is the gap between the best and the worst slice "
            "position. Untimed means that the mode's constraints leave no path of that check there."
            % arguments.label) + [""]
        text += slice_slack_lines(budgets, worst) + [""] + wrap(slice_summary) + [""]
        text += crossbar_slack_lines(budgets, worst) + [""] + wrap(crossbar_summary)
    except InputError as error:
        print("port-budgets: FAIL %s" % error)
        return 1

    temporary = arguments.out + ".new"
    with open(temporary, "w") as result:
        result.write("\n".join(text) + "\n")
    os.replace(temporary, arguments.out)
    print("port-budgets: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
