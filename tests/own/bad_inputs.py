#!/usr/bin/env python3
"""Inputs on which each of the project's own checks must fail."""

import argparse
import json
import os
import re
import shutil


def broken_scan_def(source, target):
    """The placed crossbar with one scan flop's SE pin left open, halfway along the first chain."""
    text = open(source).read()
    flops = re.findall(r"^\s*- (\S+) SDFH\w+", text, re.M)
    victim = sorted(flops)[len(flops) // 2]
    pin = "( %s SE )" % victim
    assert text.count(pin) == 1
    open(target, "w").write(text.replace(pin, ""))
    return victim


def moved_pin_def(source, target):
    """The placed crossbar with row0_data[5], a west-edge pin, moved to the east edge."""
    text = open(source).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    match = re.search(r"(- row0_data\[5\] .*?\+ FIXED \( )(\d+)( \d+ \))", text, re.S)
    assert die and match
    east = int(die.group(3)) - int(match.group(2))
    open(target, "w").write(text[:match.start(2)] + str(east) + text[match.end(2):])


def patched_rtl(source, target, patches):
    """A copy of the RTL with each (file, old, new) replaced once."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, old, new in patches:
        path = os.path.join(target, name)
        text = open(path).read()
        assert text.count(old) == 1, (name, old)
        open(path, "w").write(text.replace(old, new))


def slow_sdc(source, target, period_ps):
    """The top's constraints of both modes, with the functional clock's period cut to period_ps."""
    os.makedirs(target, exist_ok=True)
    for mode in ("func", "shift"):
        text = open(os.path.join(source, "exec_cluster.%s.sdc" % mode)).read()
        if mode == "func":
            old = "create_clock -name clk -period 833 "
            assert text.count(old) == 1
            text = text.replace(old, "create_clock -name clk -period %d " % period_ps)
        open(os.path.join(target, "exec_cluster.%s.sdc" % mode), "w").write(text)


def late_slice_clock(source, target, instance, cell):
    """The top's netlist with the cell that drives INSTANCE's clock pin swapped for CELL, a delay cell
    with the same A and Y pins."""
    text = open(source).read()
    match = re.search(r"\b%s \((?:[^;]*?)\.clk\(([^)]+)\)" % re.escape(instance), text, re.S)
    assert match, instance
    net = match.group(1).strip()
    driver = re.compile(r"^(\s*)(\w+)(\s+\S+\s*\((?:(?!\);).)*?\.Y\(%s\))" % re.escape(net), re.M | re.S)
    found = driver.search(text)
    assert found, net
    swapped = text[:found.start(2)] + cell + text[found.end(2):]
    open(target, "w").write(swapped)
    return "%s (drove %s, was %s)" % (cell, net, found.group(2))


def tapered_rule_def(target):
    """A DEF whose one net of a non-default rule has a tenth of its M6 wire tapered, and another all of it."""
    open(target, "w").write(
        "VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "NONDEFAULTRULES 1 ;\n- crossing_spaced\n  + LAYER M6 SPACING 64 ;\nEND NONDEFAULTRULES\n"
        "NETS 2 ;\n"
        "- a ( u1 A ) ( u2 Y ) + USE SIGNAL + NONDEFAULTRULE crossing_spaced\n"
        "  + ROUTED M6 ( 0 1000 ) ( 200000 * )\n  NEW M6 TAPER ( 200000 1000 ) ( 220000 * ) ;\n"
        "- b ( u3 A ) ( u4 Y ) + USE SIGNAL + NONDEFAULTRULE crossing_spaced\n"
        "  + ROUTED M6 TAPER ( 0 2000 ) ( 200000 * ) ;\n"
        "END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--crossbar-def", required=True)
    parser.add_argument("--placed-def", help="the crossbar after detailed placement, for the floorplan check")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top-netlist", help="the routed top's netlist, for the flat timing and clock checks")
    arguments = parser.parse_args()
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    if arguments.top_netlist:
        # Flat timing: the functional clock at 400 ps in place of 833
        slow_sdc("constraints", os.path.join(out, "constraints"), 400)
        # Clock: slice 1's branch behind a delay cell
        swap = late_slice_clock(arguments.top_netlist, os.path.join(out, "exec_cluster.v"), "u_slice1",
                                "HB4xp67_ASAP7_75t_R")
        print("bad inputs in %s; the clock of u_slice1 now passes %s" % (out, swap))
        return

    # Scan: a flop that no longer shifts
    victim = broken_scan_def(arguments.crossbar_def, os.path.join(out, "operand_xbar.def"))

    # Non-default rule: nets whose M6 wire is tapered
    tapered_rule_def(os.path.join(out, "ndr_held.def"))

    # Floorplan: a west-edge pin on the east edge
    moved_pin_def(arguments.placed_def or arguments.crossbar_def, os.path.join(out, "operand_xbar_pins.def"))

    # Reset: the L1 request fields without their reset
    patched_rtl(arguments.rtl, os.path.join(out, "rtl_reset"), [
        ("l1_unit.sv", "if (rst) begin\n      l1_req_write <= 1'b0;", "if (1'b0) begin\n      l1_req_write <= 1'b0;")])

    # Latency: one more register at the crossbar's outputs, with the transit pipe one longer to match
    patched_rtl(arguments.rtl, os.path.join(out, "rtl_latency"), [
        ("cluster_pkg.sv", "MMA_TRANSIT = 4;", "MMA_TRANSIT = 5;"),
        ("operand_xbar.sv",
         "  assign {opd3_valid, opd2_valid, opd1_valid, opd0_valid} = opd_valid;\n"
         "  assign {opd3_data, opd2_data, opd1_data, opd0_data}     = opd_data;",
         "  always_ff @(posedge clk) begin\n"
         "    {opd3_valid, opd2_valid, opd1_valid, opd0_valid} <= opd_valid;\n"
         "    {opd3_data, opd2_data, opd1_data, opd0_data}     <= opd_data;\n"
         "  end")])

    # SLVT: 4 of 10 cells
    cells = ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_R"] * 6
    with open(os.path.join(out, "slvt.v"), "w") as stream:
        stream.write("module slvt (input a, output y);\n")
        stream.write("".join(" %s u%d (.A(a), .Y());\n" % (cell, index) for index, cell in enumerate(cells)))
        stream.write("endmodule\n")

    # Outline: 300 x 150 um, an aspect of 2
    with open(os.path.join(out, "outline.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN exec_cluster ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 300000 150000 ) ;\nEND DESIGN\n")

    # IR drop: 1.6% at the top and 1.5% in a slice add to 3.1% on VDD
    for level, vdd, vss in (("exec_cluster", 1.6, 0.9), ("lane_slice", 1.5, 1.2), ("operand_xbar", 0.7, 0.6)):
        items = [{"name": "drop/%s" % net, "status": "pass", "text": "%.3g %% (at most 1.5), a few mV" % value}
                 for net, value in (("VDD", vdd), ("VSS", vss))]
        os.makedirs(os.path.join(out, "signoff", level), exist_ok=True)
        with open(os.path.join(out, "signoff", level, "report.json"), "w") as stream:
            notes = ["each %s counts with the 1 mW of its own run" % other for other in ("lane_slice", "operand_xbar")]
            json.dump({"figures": {"ir_drop_pct": max(vdd, vss)},
                       "checks": {"ir": {"items": items}, "power": {"notes": notes}}}, stream)

    print("bad inputs in %s; the open SE pin is on %s" % (out, victim))


if __name__ == "__main__":
    main()
