#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that some netlists use, from the kit's Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"^ *([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL)) ", re.M)
UNCONNECTED = re.compile(r"^ *([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL)) +\S+ +\(\);", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    """Text between the brace that follows start and the brace that closes it."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced group at %d" % start)


def top_groups(body, kind):
    """Groups of one kind directly inside a body, as (name, body)."""
    found = []
    for match in re.finditer(r"\b%s *\(([^)]*)\) *\{" % kind, body):
        depth = body[:match.start()].count("{") - body[:match.start()].count("}")
        if depth == 0:
            found.append((match.group(1).strip().strip('"'), group_body(body, match.start())))
    return found


def attribute(body, name):
    match = re.search(r"\b%s *: *\"?([^\";]*)\"? *;" % name, body)
    return match.group(1).strip() if match else None


def expression(function):
    if re.search(r"[^A-Za-z0-9_ !*+^()|&]", function):
        raise ValueError("unexpected function %r" % function)
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def model(name, body):
    pins = []
    for pin, pin_body in top_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function")))
    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _, _ in pins))]
    lines += ["  %s %s;" % (direction, pin) for pin, direction, _ in pins]

    # Flip-flops
    for states, ff_body in top_groups(body, "ff"):
        state, complement = [word.strip() for word in states.split(",")]
        clock = attribute(ff_body, "clocked_on")
        lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (complement, state),
                  "  always @(posedge %s) %s <= %s;" % (clock, state, expression(attribute(ff_body, "next_state")))]

    # Clock gate: a latch open while the clock is low, then an AND
    if attribute(body, "clock_gating_integrated_cell"):
        enables = [pin for pin, pin_body in top_groups(body, "pin")
                   if attribute(pin_body, "clock_gate_enable_pin") == "true"
                   or attribute(pin_body, "clock_gate_test_pin") == "true"]
        clock = next(pin for pin, pin_body in top_groups(body, "pin")
                     if attribute(pin_body, "clock_gate_clock_pin") == "true")
        output = next(pin for pin, pin_body in top_groups(body, "pin")
                      if attribute(pin_body, "clock_gate_out_pin") == "true")
        lines += ["  reg enabled;",
                  "  always @* if (!%s) enabled = %s;" % (clock, " | ".join(enables)),
                  "  assign %s = %s & enabled;" % (output, clock)]
    else:
        lines += ["  assign %s = %s;" % (pin, expression(function))
                  for pin, direction, function in pins if direction == "output" and function]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    wanted, connected = set(), set()
    for path in arguments.netlists:
        text = read_text(path)
        wanted |= set(CELL_NAME.findall(text))
        connected |= set(CELL_NAME.findall(UNCONNECTED.sub("", text)))

    models = {}
    pattern = os.path.join(arguments.liberty, "asap7sc7p5t_*_%s_*" % arguments.corner)
    for path in sorted(glob.glob(pattern)):
        if "SRAM" in path or "FAKE" in path:
            continue
        text = read_text(path)
        for match in re.finditer(r"\bcell *\(\"?([A-Za-z0-9_]+)\"?\) *\{", text):
            if match.group(1) in wanted and match.group(1) not in models:
                models[match.group(1)] = model(match.group(1), group_body(text, match.start()))

    # Taps and fillers have no Liberty view and no signal pins
    for name in wanted - set(models) - connected:
        models[name] = "module %s ();\nendmodule\n" % name

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("no Liberty cell for %s" % ", ".join(missing))
    with open(arguments.output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n" + "".join(models[name] for name in sorted(models)))
    print("%d cell models" % len(models))


if __name__ == "__main__":
    main()
