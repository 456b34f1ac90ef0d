#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan rules."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# The rules of the plan, per level
RULES = {
    "lane_slice": {
        "utilization": 62.0,
        "max_layer": "M5",
        "supply_layer": "M5",
        "scan_ports": [0, 1, 2, 3],
        "macro_halo": 2.0,
        "pin_edges": [("clk", "east"), ("scan_*", "east"), ("ctl_*", "east"),
                      ("xb_*", "east"), ("l1_*", "south")],
    },
    "operand_xbar": {
        "utilization": 60.0,
        "max_layer": "M6",
        "supply_layer": "M6",
        "scan_ports": [0, 1],
        "pin_edges": [("row0_*", "west"), ("opd0_*", "west"), ("row1_*", "west"), ("opd1_*", "west"),
                      ("row2_*", "east"), ("opd2_*", "east"), ("row3_*", "east"), ("opd3_*", "east"),
                      ("ctl_*", "north"), ("clk", "north"), ("scan_*", "north")],
    },
    "exec_cluster": {
        "utilization": None,
        "max_layer": "M7",
        "supply_layer": "M7",
        "scan_ports": [18, 19],
        "macro_halo": 1.0,
        "channel": 10.0,
        "pin_edges": [("issue_*", "north"), ("clk", "north"), ("rst_n", "north"), ("scan_*", "north"),
                      ("l1_*", "south")],
    },
}
UTILIZATION_TOLERANCE = 4.0
SIDE_PIN_SHARE = 0.75
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TRACK_PITCH = {"M4": 0.048, "M6": 0.064}
BAND_WIRE_LIMIT = 5.0
# The band's own layer, which it closes to other nets; M4 and M6 below the slices carry buses across them
BAND_LAYERS = ["M2"]
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def read_settings(path, platform):
    """The settings that the check needs, as the flow's Tcl sets them."""
    names = ["max_layer", "scan_ports", "macro_halo", "core_area", "port_band_rows", "port_band_top"]
    script = "set platform %s; set corner SS; source %s\n" % (platform, path)
    script += "".join("puts [join $%s]\n" % name for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return {name: line.split() for name, line in zip(names, lines)}


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin, layer = None, None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                box = [float(value) for value in words[1:5]]
                pins.setdefault(macro, {}).setdefault(pin, (layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [part.strip() for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", part)
        location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) \
            if placed else None
        components[words[1]] = (words[2], location)
    pins = {}
    for part in statements(text, "PINS"):
        name = part.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", part)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", part)
        net = re.search(r"\+ NET (\S+)", part)
        pins[name] = (layer.group(1) if layer else None,
                      (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
                      net.group(1) if net else None)
    nets, wires = {}, {}
    for part in statements(text, "NETS"):
        name = part.split()[1]
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE)", part)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        wires[name] = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", part)[1:]:
            layer = re.match(r"\s*(M\d)", piece)
            if not layer:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", re.sub(r"RECT \([^)]*\)", "", piece)):
                x = points[-1][0] if x == "*" else float(x) / units
                y = points[-1][1] if y == "*" else float(y) / units
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                wires[name].append((layer.group(1), start, end))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(statements(text, "SPECIALNETS"))))
    return die, components, pins, nets, wires, supply_layers


def unescape(name):
    return name.replace("\\", "")


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def oriented_box(box, width, height, orient):
    x1, y1, x2, y2 = box
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    return box


def pin_side(pins, width, height, orient):
    """The edge that a macro's signal pins face once it is placed in this orientation."""
    sides = set()
    for layer, box in pins.values():
        x1, y1, x2, y2 = oriented_box(box, width, height, orient)
        sides.add(edge_of(((x1 + x2) / 2, (y1 + y2) / 2), (0, 0, width, height)))
    return sides


def trace_chain(start, end_pin, nets, components, net_of_pin):
    """Follows a chain from a scan_in net through SI and QN pins to the scan_out port."""
    flops, net, seen = [], start, set()
    while net and net not in seen:
        seen.add(net)
        frontier, found, reached_end = [net], None, False
        visited = set()
        while frontier and not found:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN" and pin == end_pin:
                    reached_end = True
                master = components.get(instance, ("", None))[0]
                if master.startswith("SDFH") and pin == "SI":
                    found = instance
                    break
                if PASS_THROUGH.match(master) and pin == "A":
                    frontier.append(net_of_pin.get((instance, "Y")))
        if found:
            flops.append(found)
            net = net_of_pin.get((found, "QN"))
        else:
            return flops, reached_end
    return flops, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(RULES))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="the level's layout settings (flow/LEVEL.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF files")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed: check the wires too")
    arguments = parser.parse_args()

    rules = RULES[arguments.level]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    settings = read_settings(arguments.settings or "flow/%s.tcl" % arguments.level, platform)
    cell_lefs = [os.path.join(platform, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    sizes, macro_pins = read_lef_sizes(cell_lefs + arguments.lef)
    die, components, pins, nets, wires, supply_layers = read_def(arguments.def_file)
    checks = Checks()

    net_of_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net

    macros = {name: (master, location) for name, (master, location) in components.items()
              if master in sizes and master in macro_pins and sizes[master][0] > 10}

    # Settings against the rules
    checks.report(settings.get("max_layer", [None])[0] == rules["max_layer"],
                  "routing layers end at %s (settings: %s)" % (rules["max_layer"], settings.get("max_layer")))
    checks.report([int(value) for value in settings.get("scan_ports", [])] == rules["scan_ports"],
                  "scan chains on scan_in and scan_out bits %s" % rules["scan_ports"])
    if "macro_halo" in rules:
        halo = [float(value) for value in settings.get("macro_halo", ["0"])]
        checks.report(min(halo) >= rules["macro_halo"], "macro halo %s um, at least %.1f" % (halo, rules["macro_halo"]))

    # Utilization: cells, taps and macros over the core
    core = [float(value) for value in settings["core_area"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {master for master, _ in components.values() if master not in sizes}
    checks.report(not missing, "every master has a size (%s)" % ", ".join(sorted(missing)[:5]))
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
               if master in sizes and not master.startswith("FILLER"))
    utilization = 100.0 * used / core_area
    if rules["utilization"] is None:
        print("info  utilization %.1f%% of the core (no target)" % utilization)
    else:
        checks.report(abs(utilization - rules["utilization"]) <= UTILIZATION_TOLERANCE,
                      "utilization %.1f%% against %.0f%% (within %.0f points)"
                      % (utilization, rules["utilization"], UTILIZATION_TOLERANCE))

    # Every instance placed, inside the core
    unplaced = [name for name, (_, location) in components.items() if location is None]
    checks.report(not unplaced, "every instance placed (%d not)" % len(unplaced))

    # Macros: orientation, pin edges and keep-outs
    halo = rules.get("macro_halo", 0.0)
    boxes = {}
    for name, (master, (x, y, orient)) in macros.items():
        width, height = sizes[master]
        if orient in ("FN", "FS", "N", "S"):
            boxes[name] = (x, y, x + width, y + height)
        else:
            boxes[name] = (x, y, x + height, y + width)
        checks.report(orient in ("N", "FN"), "%s is R0 or MY (%s)" % (unescape(name), orient))
        sides = pin_side({pin: shape for pin, shape in macro_pins[master].items() if pin not in ("VDD", "VSS")},
                         width, height, orient)
        if master.startswith("fakeram"):
            checks.report(sides <= {"east"} or sides <= {"west"},
                          "%s pins face %s" % (unescape(name), "/".join(sorted(sides))))
    band_rows = [float(value) for value in settings.get("port_band_rows", [])]
    band_top = float(settings["port_band_top"][0]) if settings.get("port_band_top") else None
    band_cells = set()
    if band_rows:
        for port, (_, _, net) in pins.items():
            if re.match(r"l1_(req_addr|req_data|rsp_data)\[", port):
                band_cells.update(inst for inst, _ in nets.get(net, []) if inst != "PIN" and inst not in macros)
        band_cells.update(name for name, (master, location) in components.items()
                          if master.startswith("TAPCELL") and location and location[1] < band_top)
    intruders = []
    for name, (master, location) in components.items():
        if name in macros or name in band_cells or location is None or master.startswith("FILLER"):
            continue
        width, height = sizes.get(master, (0, 0))
        x, y, _ = location
        for box in boxes.values():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                intruders.append(name)
                break
    checks.report(not intruders, "no cell within %.1f um of a macro (%d found%s)"
                  % (halo, len(intruders), ", first " + unescape(intruders[0]) if intruders else ""))

    # Pins: edges and layers
    for pattern, side in rules["pin_edges"]:
        matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        wrong = [name for name in matched if pins[name][1] is None or edge_of(pins[name][1], die) != side]
        checks.report(matched and not wrong, "%d pins %s on the %s edge%s"
                      % (len(matched), pattern, side, " (%s is not)" % wrong[0] if wrong else ""))
    high = [name for name, (layer, _, _) in pins.items()
            if layer is None or LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["max_layer"])]
    checks.report(not high, "pins at or under %s (%d above)" % (rules["max_layer"], len(high)))
    over = [layer for layer in supply_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["supply_layer"])]
    checks.report(not over, "supply grid at or under %s (%s)" % (rules["supply_layer"], " ".join(sorted(supply_layers))))

    if arguments.level == "lane_slice":
        sram_bottom = min(box[1] for box in boxes.values())
        control = [pins[name][1][1] for name in pins if name.startswith("ctl_")]
        crossbar = [pins[name][1][1] for name in pins if name.startswith("xb_")]
        checks.report(max(control) < sram_bottom and min(control) > max(crossbar),
                      "control pins below the SRAM band, crossbar pins below them")
        order = sorted((pins[name][1][0], int(re.search(r"\[(\d+)\]", name).group(1)) // 32)
                       for name in pins if name.startswith("l1_"))
        threads = [thread for _, thread in order]
        checks.report(threads == sorted(threads), "L1 pins in thread order from west to east")

    if arguments.level == "operand_xbar":
        for side in ("west", "east"):
            for layer, pitch in TRACK_PITCH.items():
                count = sum(1 for name, (pin_layer, point, _) in pins.items()
                            if pin_layer == layer and point and edge_of(point, die) == side)
                tracks = (die[3] - die[1]) / pitch
                checks.report(count <= SIDE_PIN_SHARE * tracks, "%d %s pins on the %s side, %.0f%% of its tracks"
                              % (count, layer, side, 100.0 * count / tracks))

    if arguments.level == "exec_cluster":
        slices = sorted((box[0], name) for name, box in boxes.items() if macros[name][0] == "lane_slice")
        crossbar = [box for name, box in boxes.items() if macros[name][0] == "operand_xbar"]
        expected = ["N", "N", "FN", "FN"]
        checks.report([macros[name][1][2] for _, name in slices] == expected,
                      "slices west to east in R0, R0, MY, MY")
        columns = sorted([boxes[name] for _, name in slices] + crossbar)
        slice_boxes = sorted(boxes[name] for _, name in slices)
        centre = (slice_boxes[1][2], slice_boxes[2][0])
        gaps = [round(slice_boxes[1][0] - slice_boxes[0][2], 3), round(slice_boxes[3][0] - slice_boxes[2][2], 3)]
        if crossbar:
            gaps += [round(crossbar[0][0] - slice_boxes[1][2], 3), round(slice_boxes[2][0] - crossbar[0][2], 3)]
        checks.report(max(gaps) <= rules["channel"] + 0.05, "channels of %s um, at most %.0f"
                      % (" ".join("%.3f" % gap for gap in gaps), rules["channel"]))
        channels = [(slice_boxes[0][2], slice_boxes[1][0]), (slice_boxes[2][2], slice_boxes[3][0]), centre]
        stray = []
        for name, (master, location) in components.items():
            if name in macros or location is None:
                continue
            width = sizes.get(master, (0, 0))[0]
            if name in band_cells or master.startswith("FILLER"):
                continue
            if not any(low - 0.01 <= location[0] and location[0] + width <= high + 0.01 for low, high in channels):
                stray.append(name)
        checks.report(not stray, "top cells only in the channels and the centre column (%d outside)" % len(stray))
        issue = [pins[name][1][0] for name in pins if name.startswith("issue_")]
        checks.report(centre[0] <= min(issue) and max(issue) <= centre[1], "issue pins above the centre column")
        below = []
        for name, (layer, point, net) in pins.items():
            if not re.match(r"l1_(req_addr|req_data|rsp_data)\[", name):
                continue
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            reach = list(nets.get(net, []))
            for inst, _ in nets.get(net, []):
                if inst in band_cells:
                    reach += [pair for pin in ("A", "Y") for pair in nets.get(net_of_pin.get((inst, pin)), [])]
            instance, pin = next(((inst, pin) for inst, pin in reach if inst in macros), (None, None))
            if instance is None:
                below.append(name)
                continue
            master, (x, y, orient) = macros[instance]
            width, height = sizes[master]
            box = oriented_box(macro_pins[master][pin][1], width, height, orient)
            if abs(x + (box[0] + box[2]) / 2 - point[0]) > 0.05 or slices[bit // 128][1] != instance:
                below.append(name)
        checks.report(not below, "each slice's L1 pins straight above its own ports (%d not%s)"
                      % (len(below), ", first " + unescape(below[0]) if below else ""))

        # Port band
        checks.report(bool(band_rows), "port band rows set (%s)" % " ".join("%.2f" % y for y in band_rows))
        misplaced = []
        for name, (layer, point, net) in pins.items():
            if not re.match(r"l1_(req_addr|req_data|rsp_data)\[", name):
                continue
            cells = [inst for inst, _ in nets.get(net, []) if inst != "PIN" and inst not in macros]
            if len(cells) != 1 or not components[cells[0]][0].startswith("BUF"):
                misplaced.append(name)
                continue
            master, (x, y, _) = components[cells[0]]
            width = sizes[master][0]
            if not any(abs(y - row) < 0.005 for row in band_rows) or abs(x + width / 2 - point[0]) > 0.3:
                misplaced.append(name)
        checks.report(not misplaced, "each L1 port's only cell is a buffer in the port band at the port's x "
                      "(%d not%s)" % (len(misplaced), ", first " + unescape(misplaced[0]) if misplaced else ""))
        strangers = [name for name, (master, location) in components.items()
                     if location and band_top is not None and location[1] < band_top and name not in macros
                     and name not in band_cells and not master.startswith("FILLER")]
        checks.report(not strangers, "only port buffers, taps and fillers below %.2f um (%d other cells%s)"
                      % (band_top or 0, len(strangers), ", first " + unescape(strangers[0]) if strangers else ""))
        if arguments.routed:
            band_edge = min(box[1] for _, name in slices for box in [boxes[name]])
            routed = sum(len(segments) for segments in wires.values())
            along = []
            for net, segments in wires.items():
                for layer, (x1, y1), (x2, y2) in segments:
                    if layer in BAND_LAYERS and y1 == y2 and y1 < band_edge and abs(x2 - x1) > BAND_WIRE_LIMIT:
                        along.append((abs(x2 - x1), net, layer))
            along.sort(reverse=True)
            checks.report(routed > 0 and not along,
                          "no wire on %s along the port band over %.0f um (%d segments read, %d over%s)"
                          % ("/".join(BAND_LAYERS), BAND_WIRE_LIMIT, routed, len(along),
                             ", longest %.1f um on %s of %s" % (along[0][0], along[0][2], unescape(along[0][1]))
                             if along else ""))

    # Scan chains
    sdfh = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    traced = []
    for index in rules["scan_ports"]:
        start = pins.get("scan_in[%d]" % index, (None, None, None))[2]
        flops, reached = trace_chain(start, "scan_out[%d]" % index, nets, components, net_of_pin)
        checks.report(flops and reached, "chain scan_in[%d] to scan_out[%d]: %d flops"
                      % (index, index, len(flops)))
        traced += flops
    checks.report(sorted(traced) == sorted(sdfh) and len(set(traced)) == len(traced),
                  "every scan flop in exactly one chain (%d of %d)" % (len(set(traced)), len(sdfh)))

    print("%d failed" % checks.failures)
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
