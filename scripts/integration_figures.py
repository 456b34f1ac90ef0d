#!/usr/bin/env python3
"""Writes the tables of the integration notes from the whole sign-off runs of every level."""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

PARTITIONS = ("lane_slice", "operand_xbar")
TOP = "exec_cluster"
LEVELS = PARTITIONS + (TOP,)
CORNERS = ("SS", "TT", "FF")
SRAM = "fakeram_256x128"
SUPPLIES = ("VDD", "VSS")

# Scan bits of the top's ports by owner, as the RTL connects them
SCAN_OWNERS = (
    ("u_slice0", "lane_slice", range(0, 4)),
    ("u_slice1", "lane_slice", range(4, 8)),
    ("u_slice2", "lane_slice", range(8, 12)),
    ("u_slice3", "lane_slice", range(12, 16)),
    ("u_xbar", "operand_xbar", range(16, 18)),
    ("exec_cluster", TOP, range(18, 20)),
)

# Port groups of the top, first match wins
PORT_GROUPS = (
    ("issue link", re.compile(r"issue_")),
    ("clock", re.compile(r"clk$")),
    ("reset, scan enable, scan inputs", re.compile(r"(rst_n|scan_en|scan_in)$")),
    ("scan outputs", re.compile(r"scan_out$")),
    ("L1 address and data", re.compile(r"l1_(req_addr|req_data|rsp_data)$")),
    ("L1 control", re.compile(r"l1_")),
)

# The partitions' clock-tree paths are read from their timing views at this slew on clk
CLOCK_SLEW_PS = 20.0

DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def match(pattern, text, where):
    found = re.search(pattern, text or "")
    need(found, "%s: cannot parse %r" % (where, (text or "")[:120]))
    return found


def read_text(path, what):
    need(os.path.isfile(path), "no %s %s" % (what, path))
    with open(path, errors="replace") as stream:
        return stream.read()


def um(value):
    text = "%.3f" % value
    return text.rstrip("0").rstrip(".") if "." in text else text


def span(low, high, unit_format=um):
    return unit_format(low) if abs(high - low) < 1e-9 else "%s to %s" % (unit_format(low), unit_format(high))


# Sign-off reports

class Report:
    def __init__(self, folder, level):
        self.level = level
        self.folder = os.path.join(folder, level)
        self.path = os.path.join(self.folder, "report.json")
        need(os.path.isfile(self.path), "no sign-off report %s" % self.path)
        try:
            with open(self.path) as stream:
                self.data = json.load(stream)
        except ValueError as error:
            raise Missing("%s cannot be parsed: %s" % (self.path, error))
        need(isinstance(self.data, dict) and isinstance(self.data.get("checks"), dict)
             and isinstance(self.data.get("figures"), dict), "%s has no checks or figures" % self.path)
        need(self.data.get("top") == level,
             "%s is a report of %r, not of %s" % (self.path, self.data.get("top"), level))

    def check(self, name):
        check = self.data["checks"].get(name)
        need(isinstance(check, dict), "%s has no check %s" % (self.path, name))
        need(check.get("status") in ("pass", "open", "fail"),
             "%s: check %s did not run (%s)" % (self.path, name, check.get("status")))
        return check

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item.get("text", "")
        raise Missing("%s: check %s has no item %s" % (self.path, check, name))

    def notes(self, check):
        return self.check(check).get("notes", [])

    def note(self, check, pattern):
        for note in self.notes(check):
            found = re.search(pattern, note)
            if found:
                return found
        raise Missing("%s: check %s has no note that matches %r" % (self.path, check, pattern))

    def figure(self, name):
        value = self.data["figures"].get(name)
        need(isinstance(value, (int, float)), "%s has no figure %s" % (self.path, name))
        return float(value)

    def file(self, *parts):
        return os.path.join(self.folder, *parts)


# Layout files

def read_lef(path):
    text = read_text(path, "LEF")
    macro = match(r"(?m)^MACRO\s+(\S+)", text, path + " MACRO").group(1)
    width, height = map(float, match(r"(?m)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, path + " SIZE").groups())
    pins, obstructions = {}, defaultdict(list)
    section, name, use, layer = None, None, "SIGNAL", None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section, name, use, layer = "pin", words[1], "SIGNAL", None
            pins[name] = {"use": use, "layers": set()}
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == name:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "USE" and section == "pin":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER" and section:
            layer = words[1]
            if section == "pin":
                pins[name]["layers"].add(layer)
        elif words[0] == "RECT" and section == "obs":
            obstructions[layer].append(tuple(map(float, words[1:5])))
    need(pins, "%s has no pins" % path)
    return {"macro": macro, "width": width, "height": height, "pins": pins, "obstructions": obstructions}


def read_def_head(path):
    """Die, partition instances and pins of a DEF; the reading stops at the end of PINS."""
    need(os.path.isfile(path), "no DEF %s" % path)
    units, die, instances, pins = None, None, {}, {}
    section, statement = None, []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    need(len(numbers) == 4, "%s: cannot parse %r" % (path, line.strip()))
                    die = numbers
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "PINS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 line)
                if found and found.group(2) in PARTITIONS:
                    name, master, x, y, orientation = found.groups()
                    instances[name] = (master, float(x), float(y), orientation)
            else:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    pin = parse_pin(" ".join(statement), path)
                    pins[pin["name"]] = pin
                    statement = []
        else:
            raise Missing("%s ends before the end of its PINS section" % path)
    need(units and die, "%s has no UNITS or DIEAREA" % path)
    need(instances, "%s places no partition" % path)
    need(pins, "%s has no pins" % path)
    scale = 1.0 / units
    die = [value * scale for value in die]
    instances = {name: (master, x * scale, y * scale, orientation)
                 for name, (master, x, y, orientation) in instances.items()}
    for pin in pins.values():
        pin["shapes"] = [(layer, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return die, instances, pins


def parse_pin(text, path):
    words = text.replace("(", " ").replace(")", " ").replace(";", " ").split()
    need(len(words) > 1 and words[0] == "-", "%s: cannot parse pin %r" % (path, text[:80]))
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports, current, index = [], None, 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            current = {"shapes": [], "at": None}
            ports.append(current)
        elif word == "LAYER":
            if current is None:
                current = {"shapes": [], "at": None}
                ports.append(current)
            numbers = words[index + 2:index + 6]
            need(len(numbers) == 4, "%s: cannot parse the shape of pin %s" % (path, pin["name"]))
            current["shapes"].append((words[index + 1], *map(float, numbers)))
            index += 5
        elif word in ("FIXED", "PLACED", "COVER"):
            need(current is not None, "%s: pin %s is placed before its shapes" % (path, pin["name"]))
            x, y, orientation = words[index + 1:index + 4]
            need(orientation == "N",
                 "%s: pin %s stands in orientation %s, which is not read" % (path, pin["name"], orientation))
            current["at"] = (float(x), float(y))
            index += 3
        index += 1
    for port in ports:
        need(port["at"] is not None, "%s: pin %s has an unplaced port" % (path, pin["name"]))
        x, y = port["at"]
        pin["shapes"] += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in port["shapes"]]
    need(pin["shapes"], "%s: pin %s has no shape" % (path, pin["name"]))
    return pin


def read_liberty(path):
    text = read_text(path, "timing view")
    unit = match(r'time_unit\s*:\s*"1(ps|ns)"', text, path + " time_unit").group(1)
    scale = 1000.0 if unit == "ns" else 1.0
    voltage = float(match(r"nom_voltage\s*:\s*([\d.]+)", text, path + " nom_voltage").group(1))
    temperature = float(match(r"nom_temperature\s*:\s*(-?[\d.]+)", text, path + " nom_temperature").group(1))
    template = r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*"([^"]+)"'
    templates = {name: [float(value) for value in index.split(",")] for name, index in re.findall(template, text)}
    clock = group_body(text, match(r'pin\s*\(\s*"?clk"?\s*\)\s*\{', text, path + " pin clk").end())
    paths = {}
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", clock):
        body = group_body(clock, found.end())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = match(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body, path + " " + kind.group(1))
        template, values = table.group(1), [float(value) for value in table.group(2).split(",")]
        need(template in templates and len(templates[template]) == len(values),
             "%s: the table of %s does not fit its template %s" % (path, kind.group(1), template))
        slews = [value * scale for value in templates[template]]
        paths[kind.group(1)] = interpolate(slews, [value * scale for value in values], CLOCK_SLEW_PS, path)
    need(len(paths) == 2, "%s: clk has no min and max clock-tree path" % path)
    return {"voltage": voltage, "temperature": temperature,
            "min": paths["min_clock_tree_path"], "max": paths["max_clock_tree_path"]}


def group_body(text, start):
    depth, index = 1, start
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    need(depth == 0, "a group is not closed")
    return text[start:index - 1]


def interpolate(points, values, at, path):
    need(points[0] <= at <= points[-1], "%s: %g ps lies outside the table" % (path, at))
    for index in range(1, len(points)):
        if at <= points[index]:
            low, high = points[index - 1], points[index]
            share = (at - low) / (high - low) if high > low else 0.0
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


# Tables

def table(caption, headers, rows):
    need(rows, "the table %r has no rows" % caption)
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    for row in cells:
        need(all(cell.strip() for cell in row), "the table %r has an empty cell" % caption)
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return "\n".join([".. table:: %s" % caption, "", rule, line(cells[0]), rule]
                     + [line(row) for row in cells[1:]] + [rule, ""])


def part(name, *blocks):
    return "\n".join([".. part %s begins" % name, ""] + [block.rstrip() + "\n" for block in blocks]
                     + [".. part %s ends" % name, ""])


def runs_part(reports, label):
    rows = []
    for level in LEVELS:
        report = reports[level]
        statuses = Counter(check.get("status") for check in report.data["checks"].values())
        rows.append([level, "SIGNOFF " + str(report.data.get("verdict")), statuses["pass"], statuses["open"],
                     statuses["fail"], statuses["n/a"]])
    text = ("The figures in these notes come from the whole sign-off runs of %s. They are written by "
            "``scripts/integration_figures.py`` and are regenerated, never edited." % label)
    return part("runs", textwrap.fill(text, 110), table("Sign-off runs that the figures come from",
                                    ["Level", "Verdict", "Checks passed", "Open", "Failed", "Not applicable"], rows))


def placement_part(reports, die, instances, abstracts):
    width, height = die[2] - die[0], die[3] - die[1]
    for name, value in (("die_width_um", width), ("die_height_um", height)):
        need(abs(reports[TOP].figure(name) - value) < 1e-3,
             "the top's DEF and its sign-off report disagree on %s" % name)
    boxes = []
    for name, (master, x, y, orientation) in sorted(instances.items(), key=lambda entry: entry[1][1]):
        across, up = abstracts[master]["width"], abstracts[master]["height"]
        if orientation in ("W", "E", "FW", "FE"):
            across, up = up, across
        boxes.append((name, master, orientation, x, y, across, up))
    rows = []
    for index, (name, master, orientation, x, y, across, up) in enumerate(boxes):
        west = x - (boxes[index - 1][3] + boxes[index - 1][5] if index else die[0])
        east = (boxes[index + 1][3] if index + 1 < len(boxes) else die[2]) - (x + across)
        rows.append([name, master, DEF_ORIENTATIONS.get(orientation, orientation), "%s x %s" % (um(across), um(up)),
                     span(x, x + across), span(y, y + up), um(west), um(east), um(y - die[1]), um(die[3] - y - up)])
    return part("placement", table(
        "Partitions in the top's final layout on a die of %s x %s um (um)" % (um(width), um(height)),
        ["Instance", "Master", "Orientation", "Size", "x", "y", "Gap west", "Gap east", "Gap south", "Gap north"],
        rows))


def edge_of(box, die, tolerance=0.1):
    _, x0, y0, x1, y1 = box
    touches = (("north", y1 >= die[3] - tolerance), ("south", y0 <= die[1] + tolerance),
               ("west", x0 <= die[0] + tolerance), ("east", x1 >= die[2] - tolerance))
    return [edge for edge, touching in touches if touching]


def region_of(x, instances, abstracts):
    for name, (master, left, _, _) in instances.items():
        if left <= x <= left + abstracts[master]["width"]:
            return "centre column" if master == "operand_xbar" else name
    return "channel or margin"


def bit_range(held, widths):
    """Bits of a row's ports: all of them, or one range that every port of the row shares."""
    if all(held[base] == widths[base] for base in held):
        return "all"
    ranges = {(min(bits), max(bits)) for bits in held.values() if None not in bits}
    need(len(ranges) == 1 and len(ranges) == len({frozenset(bits) for bits in held.values()}),
         "the ports %s are split over rows in different ways" % ", ".join(sorted(held)))
    low, high = ranges.pop()
    return "[%d:%d]" % (high, low)


def pins_part(die, instances, abstracts, pins):
    groups = defaultdict(lambda: {"INPUT": 0, "OUTPUT": 0, "INOUT": 0, "x": [], "y": [], "bits": defaultdict(set)})
    widths = defaultdict(set)
    supplies = defaultdict(list)
    for name, pin in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                extent = shape[4] - shape[2]
                kind = ("across the die" if extent >= 0.9 * (die[3] - die[1])
                        else " and ".join(edge + " edge" for edge in edge_of(shape, die)) or "inside")
                supplies[(base, shape[0], kind)].append(shape)
            continue
        need(len(pin["shapes"]) == 1, "pin %s has %d shapes" % (name, len(pin["shapes"])))
        shape = pin["shapes"][0]
        edges = edge_of(shape, die)
        need(len(edges) == 1, "pin %s is on %s of the die's edges" % (name, len(edges) or "none"))
        group = next((label for label, pattern in PORT_GROUPS if pattern.match(base)), None)
        need(group, "pin %s belongs to no port group" % name)
        need(pin["direction"] in ("INPUT", "OUTPUT", "INOUT"), "pin %s has no direction" % name)
        x, y = (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2
        entry = groups[(edges[0], shape[0], group, region_of(x, instances, abstracts))]
        entry[pin["direction"]] += 1
        entry["x"].append(x)
        entry["y"].append(y)
        bit = re.search(r"\[(\d+)\]$", name)
        entry["bits"][base].add(int(bit.group(1)) if bit else None)
        widths[base].add(int(bit.group(1)) if bit else None)

    order = {label: index for index, (label, _) in enumerate(PORT_GROUPS)}
    rows = []
    for (edge, layer, group, region), entry in sorted(
            groups.items(), key=lambda item: (item[0][0], order[item[0][2]], min(item[1]["x"]))):
        rows.append([edge, layer, group, region, bit_range(entry["bits"], widths), entry["INPUT"], entry["OUTPUT"],
                     span(min(entry["x"]), max(entry["x"])), span(min(entry["y"]), max(entry["y"]))])
    counts = Counter()
    for (edge, layer, _, _), entry in groups.items():
        counts[(edge, layer)] += entry["INPUT"] + entry["OUTPUT"] + entry["INOUT"]
    totals = [[edge, layer, counts[(edge, layer)]] for edge, layer in sorted(counts)]
    supply_rows = [[net, layer, kind, len(shapes), span(min(s[1] for s in shapes), max(s[3] for s in shapes))]
                   for (net, layer, kind), shapes in sorted(supplies.items())]
    need(supply_rows, "the top's DEF has no supply pins")
    return part("pins",
                table("Signal pins of exec_cluster by edge, layer and port group (pin centres in um)",
                      ["Edge", "Layer", "Port group", "Over", "Bits", "Inputs", "Outputs", "x", "y"], rows),
                table("Signal pins by edge and layer", ["Edge", "Layer", "Pins"],
                      totals + [["all", "all", sum(counts.values())]]),
                table("Supply pin shapes of exec_cluster (um)", ["Net", "Layer", "Where", "Shapes", "x"], supply_rows))


def layers_part(reports, abstracts):
    metals = ["M%d" % index for index in range(1, 8)]
    rows = []
    for level in LEVELS:
        report = reports[level]
        limit = match(r"nets above (M\d+)", report.item("routing", "top_layer"), report.path + " routing/top_layer")
        rows.append([level, limit.group(1)] + ["%.0f" % report.figure("wire_length_%s_um" % metal) for metal in metals]
                    + ["%.0f" % report.figure("vias")])
    abstract_rows = []
    for level in PARTITIONS:
        abstract = abstracts[level]
        signal = Counter(layer for pin in abstract["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for layer in pin["layers"])
        supply = sorted({layer for pin in abstract["pins"].values() if pin["use"] in ("POWER", "GROUND")
                         for layer in pin["layers"]})
        whole = (0.0, 0.0, abstract["width"], abstract["height"])
        blocked = [layer for layer in sorted(abstract["obstructions"]) if re.match(r"M\d+$", layer)]
        need(blocked, "the LEF of %s obstructs no metal layer" % level)
        extent = ["%s%s" % (layer, "" if whole in abstract["obstructions"][layer] else " (in part)")
                  for layer in blocked]
        abstract_rows.append([level, ", ".join("%s %d" % (layer, count) for layer, count in sorted(signal.items())),
                              ", ".join(supply) or "none", ", ".join(extent)])
    return part("layers",
                table("Routed signal wire by layer (um) and the highest layer that the routing check allows",
                      ["Level", "Highest", *metals, "Vias"], rows),
                table("Abstracts of the partitions: signal pins by layer, supply pins and obstructions over the "
                      "whole block",
                      ["Partition", "Signal pins", "Supply pins", "Obstructed metal"], abstract_rows))


def clock_part(reports, views):
    rows = []
    for corner in CORNERS:
        view = views["lane_slice"][corner]
        text = reports[TOP].item("clocks", "port_skew/func/%s/clk" % corner)
        found = match(r"^([\d.]+) ns \(at most ([\d.]+)\).*?; (\d+) of (\d+) port registers over", text,
                      "%s port_skew/func/%s/clk" % (reports[TOP].path, corner))
        rows.append(["%s (%s V, %s C)" % (corner, um(view["voltage"]), um(view["temperature"])),
                     "%.1f" % (1000 * reports[TOP].figure("clock_arrival_clk_func_%s_ns" % corner)),
                     found.group(4), "%.1f" % (1000 * float(found.group(1))), "%.1f" % (1000 * float(found.group(2)))])
    partition_rows = []
    for level in PARTITIONS:
        for corner in CORNERS:
            view = views[level][corner]
            partition_rows.append([level, corner, "%.1f to %.1f" % (view["min"], view["max"]),
                                   "%.1f" % (1000 * reports[level].figure("clock_arrival_clk_func_%s_ns" % corner))])
    return part("clock",
                table("Clock at exec_cluster's clk: mean arrival at the port registers, functional mode (ps)",
                      ["Corner", "Mean arrival", "Port registers", "Furthest from the mean", "Limit"], rows),
                table("Clock at the partitions' clk pins (ps); the view's clock-tree path at %g ps of slew on clk, "
                      "and the mean arrival at the partition's own port registers in its own run" % CLOCK_SLEW_PS,
                      ["Partition", "Corner", "Clock-tree path in the view", "Mean arrival"], partition_rows))


def power_part(reports, instances, ir_limit):
    # Power of each level in its own run
    level_rows = []
    for level in LEVELS:
        report = reports[level]
        run = match(r"on the run (\S+), mode (\w+), corner (\w+)", report.item("power", "total"),
                    report.path + " power/total")
        level_rows.append([level, "%.2f" % report.figure("power_mw")]
                          + ["%.2f" % report.figure(name + "_power_mw")
                             for name in ("clock", "sequential", "combinational", "macro", "leakage")]
                          + ["%s, %s, %s, %.0f ns" % (run.group(1), run.group(2), run.group(3),
                                                      report.figure("workload_ns"))])

    # The top counts each partition with its own run
    top = reports[TOP]
    masters = Counter(master for master, _, _, _ in instances.values())
    counted = 0.0
    share_rows = []
    total = top.figure("power_mw")
    for level in PARTITIONS:
        each = float(top.note("power", r"each %s counts with the ([\d.]+) mW of its own run" % level).group(1))
        own = reports[level].figure("power_mw")
        need(abs(each - own) < 0.05, "the top counts %s with %.2f mW, its own run gives %.2f mW" % (level, each, own))
        names = sorted(name for name, (master, _, _, _) in instances.items() if master == level)
        counted += own * masters[level]
        share_rows.append([", ".join(names), masters[level], "%.2f" % own, "%.2f" % (own * masters[level]),
                           "%.1f" % (100 * own * masters[level] / total)])
    need(abs(counted - top.figure("macro_power_mw")) < 0.01,
         "the top's macro power %.3f mW is not the sum of its partitions' runs, %.3f mW"
         % (top.figure("macro_power_mw"), counted))
    own_cells = total - counted
    share_rows.append(["the top's own cells", 1, "%.2f" % own_cells, "%.2f" % own_cells,
                       "%.1f" % (100 * own_cells / total)])
    share_rows.append(["exec_cluster", "all", "none", "%.2f" % total, "100.0"])

    # Bank SRAMs, whose power is an estimate
    sram_count, sram_liberty = 0, 0.0
    path = reports["lane_slice"].file("power", "instances.tsv")
    need(os.path.isfile(path), "no power table %s" % path)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        need(header[:2] == ["instance", "cell"] and "total_w" in header, "%s has an unknown header" % path)
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > column and fields[1] == SRAM:
                sram_count += 1
                sram_liberty += 1000 * float(fields[column])
    need(sram_count, "%s lists no %s" % (path, SRAM))
    sram_total = reports["lane_slice"].figure("macro_power_mw")
    slice_power = reports["lane_slice"].figure("power_mw")
    sram_rows = [["%d in each lane_slice" % sram_count, "%.2f" % sram_liberty, "%.2f" % (sram_total - sram_liberty),
                  "%.2f" % ((sram_total - sram_liberty) / sram_count), "%.2f" % sram_total,
                  "%.1f" % (100 * sram_total / slice_power),
                  "%.1f" % (100 * sram_total * masters["lane_slice"] / total)]]

    # Rails, from the drop analysis of each level
    rail_rows, drops = [], defaultdict(dict)
    for level in LEVELS:
        report = reports[level]
        volts = None
        for rail in SUPPLIES:
            text = report.item("ir", "drop/" + rail)
            found = match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text,
                          "%s ir drop/%s" % (report.path, rail))
            log_path = report.file("ir", rail + ".log")
            log = read_text(log_path, "drop analysis log")
            power = float(match(r"Total power\s*:\s*([\d.eE+-]+) W", log, log_path).group(1))
            supply = float(match(r"Supply voltage\s*:\s*([\d.eE+-]+) V", log, log_path).group(1))
            if rail == "VDD":
                volts = supply
            need(volts, "%s: no VDD supply voltage" % report.path)
            drops[rail][level] = float(found.group(1))
            rail_rows.append([rail, level, "%.0f" % (1000 * power), "%.0f" % (1000 * power / volts), found.group(3),
                              "%.2f" % float(found.group(1)), found.group(2), found.group(4)])
    share = []
    for rail in SUPPLIES:
        worst = max(PARTITIONS, key=lambda level: drops[rail][level])
        added = drops[rail][TOP] + drops[rail][worst]
        share.append([rail, "%.2f" % drops[rail][TOP], "%.2f in %s" % (drops[rail][worst], worst), "%.2f" % added,
                      um(ir_limit), "%.0f" % (100 * added / ir_limit)])
    return part("power",
                table("Power of each level in its own run (mW)",
                      ["Level", "Total", "Clock", "Sequential", "Combinational", "Macros", "Leakage", "Workload"],
                      level_rows),
                table("Power of exec_cluster by partition, each partition taken from its own run (mW)",
                      ["Part", "Instances", "Each", "Total", "Share (%)"], share_rows),
                table("Bank SRAM power (mW): the SRAM's typical view plus the sign-off configuration's allowance",
                      ["Bank SRAMs", "From the view", "Allowance", "Allowance each", "Total", "Of a slice (%)",
                       "Of the cluster (%)"], sram_rows),
                table("Static drop per rail in each level's own run, with the power that the rail carries",
                      ["Rail", "Level", "Power (mW)", "Current (mA)", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst at"],
                      rail_rows),
                table("Drop of the top and of its worst partition added per rail (%)",
                      ["Rail", "Top", "Partition", "Added", "Limit", "Of the limit (%)"], share))


def read_scan(checks, level):
    path = os.path.join(checks, level, "scan", "simulation.log")
    text = read_text(path, "scan shift log")
    chains = {}
    pattern = r"^chain (\d+): (\d+) flops(, inverting)?, \d+ of \d+ bits wrong$"
    for index, length, inverting in re.findall(pattern, text, re.M):
        chains[int(index)] = (int(length), bool(inverting))
    verdict = match(r"(?m)^SCAN (PASS|FAIL) (\d+) chains of (\d+) flops", text, path + " verdict")
    need(verdict.group(1) == "PASS", "%s: the scan shift check did not pass" % path)
    need(len(chains) == int(verdict.group(2)) and sum(length for length, _ in chains.values()) == int(verdict.group(3)),
         "%s: the chains listed do not add up to its verdict line" % path)
    return chains


def scan_part(reports, checks):
    chains = {level: read_scan(checks, level) for level in LEVELS}
    own_bits = {level: list(chains[level]) for level in PARTITIONS}
    own_bits[TOP] = [bit for owner, level, bits in SCAN_OWNERS if level == TOP for bit in bits]
    for level in LEVELS:
        registers = reports[level].figure("registers")
        flops = sum(chains[level][bit][0] for bit in own_bits[level] if bit in chains[level])
        need(flops == registers, "%s: %d flops on its own chains against %d registers in its sign-off run"
             % (level, flops, registers))
    rows = []
    for owner, level, bits in SCAN_OWNERS:
        lengths = []
        for offset, bit in enumerate(bits):
            need(bit in chains[TOP], "the top's scan check has no chain %d" % bit)
            length, inverting = chains[TOP][bit]
            if level != TOP:
                need(chains[level].get(offset) == (length, inverting),
                     "chain %d of the top is not chain %d of %s as the partition's own check traced it"
                     % (bit, offset, level))
            lengths.append("%d%s" % (length, " (inverting)" if inverting else ""))
        rows.append([owner, span(bits[0], bits[-1], str), ", ".join(lengths)])
    longest = max(length for length, _ in chains[TOP].values())
    total = sum(length for length, _ in chains[TOP].values())
    rows.append(["all", "0 to %d" % max(chains[TOP]), "%d flops, longest %d" % (total, longest)])
    return part("scan", table("Scan chains at the top's ports, in flops from scan_in to scan_out",
                              ["Owner", "Bits", "Chain lengths"], rows))


def stock_rules(report):
    path = report.file("drc", "violations.txt")
    rules = Counter()
    for number, line in enumerate(read_text(path, "DRC marker list").splitlines(), 1):
        if line.strip():
            found = match(r"^(\S+)(\s+-?[\d.]+){4}\s*$", line, "%s line %d" % (path, number))
            rules[found.group(1)] += 1
    return rules


def checks_part(reports):
    drc_rows, rules = [], {}
    for level in LEVELS:
        report = reports[level]
        deck = match(r"ran (\d+) rules", report.item("drc", "deck"), report.path + " drc/deck")
        windows = report.note("drc", r"ran on (\d+) of the die's (\d+) windows")
        stock = report.note("drc", r"(\d+) markers lie in (\d+) rules that stock blocks break too")
        rules[level] = stock_rules(report)
        need(sum(rules[level].values()) == int(stock.group(1)) == report.figure("drc_stock_markers")
             and len(rules[level]) == int(stock.group(2)),
             "%s: the marker list does not match the report's %s markers in %s rules"
             % (level, stock.group(1), stock.group(2)))
        black = [note.split(":", 1)[1].strip() for note in report.notes("drc") if note.startswith("black boxes")]
        drc_rows.append([level, deck.group(1), "%s of %s" % windows.groups(),
                         "%.0f" % (100.0 * int(windows.group(1)) / int(windows.group(2))),
                         "%.0f" % report.figure("drc_violations"), stock.group(1), stock.group(2),
                         ", ".join(black) or "none"])
    names = sorted(set().union(*rules.values()))
    rule_rows = [[name] + [rules[level][name] for level in LEVELS] for name in names]

    lvs_rows = []
    for level in LEVELS:
        report = reports[level]
        read = lambda name, pattern: match(pattern, report.item("lvs", name),
                                           "%s lvs/%s" % (report.path, name)).groups()
        ports = read("ports", r"^(\d+) of (\d+) ports lack")
        opens = read("opens", r"^(\d+) of (\d+) nets open")
        shorts = read("shorts", r"^(\d+) shorts")
        wells = read("wells", r"^(\d+) n-wells reach no tap")
        devices = read("devices", r"^(\d+) shapes on device layers")
        report.note("lvs", r"no LVS deck")
        inside = [note.split(":", 1)[1].strip() for note in report.notes("lvs")
                  if note.startswith("traced to their pins") or note.startswith("black boxes")]
        lvs_rows.append([level, opens[1], opens[0], shorts[0], "%s of %s" % ports, wells[0], devices[0],
                         ", ".join(inside) or "none"])
    return part("checks",
                table("DRC of each level's GDS", ["Level", "Rules", "Windows checked", "Share (%)", "Markers judged",
                                                  "Stock markers", "Stock rules", "Black boxes"], drc_rows),
                table("Markers in the rules that stock blocks break too, which the deck does not judge",
                      ["Rule"] + list(LEVELS), rule_rows),
                table("Connectivity trace of each level's GDS (no devices are extracted)",
                      ["Level", "Nets", "Open", "Shorts", "Ports without label", "N-wells without tap",
                       "Device shapes over cells", "Traced to pins only"], lvs_rows))


def estimates_part(reports):
    rows = []
    for level in LEVELS:
        for name, check in reports[level].data["checks"].items():
            for note in check.get("notes", []):
                if SRAM in note or "estimate" in note:
                    rows.append([level, name, note])
    return part("estimates", table("Notes of the sign-off runs on estimates and on the bank SRAM",
                                   ["Level", "Check", "Note"], rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="the runs the figures come from, as printed in the file")
    parser.add_argument("--build", default="build", help="the build folder with LEVEL/abstract")
    parser.add_argument("--signoff", default="build/signoff", help="the whole sign-off runs, one folder per level")
    parser.add_argument("--checks", default="build/checks", help="the own checks' results, for the scan chains")
    parser.add_argument("--ir-limit", type=float, required=True, help="static drop allowed on each rail, in percent")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        need(arguments.label.strip(), "the label is empty")
        reports = {level: Report(arguments.signoff, level) for level in LEVELS}
        abstracts = {}
        for level in PARTITIONS:
            abstracts[level] = read_lef(os.path.join(arguments.build, level, "abstract", level + ".lef"))
            need(abstracts[level]["macro"] == level,
                 "the LEF of %s holds macro %s" % (level, abstracts[level]["macro"]))
        views = {level: {corner: read_liberty(os.path.join(arguments.build, level, "abstract",
                                                           "%s.%s.lib" % (level, corner)))
                         for corner in CORNERS} for level in PARTITIONS}
        for corner in CORNERS:
            conditions = {(views[level][corner]["voltage"], views[level][corner]["temperature"])
                          for level in PARTITIONS}
            need(len(conditions) == 1, "the partitions' %s views are at different conditions" % corner)
        die, instances, pins = read_def_head(reports[TOP].file("layout", "final.def"))

        parts = [runs_part(reports, arguments.label),
                 placement_part(reports, die, instances, abstracts),
                 pins_part(die, instances, abstracts, pins),
                 layers_part(reports, abstracts),
                 clock_part(reports, views),
                 power_part(reports, instances, arguments.ir_limit),
                 scan_part(reports, arguments.checks),
                 checks_part(reports),
                 estimates_part(reports)]
    except Missing as error:
        print("integration-figures: FAIL %s" % error)
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("integration-figures: FAIL cannot read the runs: %s: %s" % (type(error).__name__, error))
        return 1

    head = [".. Generated by scripts/integration_figures.py (make doc-integration); do not edit.",
            ".. Runs: %s." % arguments.label,
            ".. Read from %s: LEVEL/report.json, LEVEL/layout/final.def, LEVEL/power/instances.tsv,"
            % arguments.signoff,
            "   LEVEL/ir/RAIL.log and LEVEL/drc/violations.txt; from %s: the partitions' LEF and Liberty views"
            % arguments.build,
            "   in LEVEL/abstract; from %s: LEVEL/scan/simulation.log." % arguments.checks,
            ""]
    with open(arguments.output + ".new", "w") as stream:
        stream.write("\n".join(head + parts))
    os.replace(arguments.output + ".new", arguments.output)
    print("integration-figures: wrote %s from %s" % (arguments.output, arguments.label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
