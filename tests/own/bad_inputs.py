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


def patched_rtl(source, target, patches):
    """A copy of the RTL with each (file, old, new) replaced once."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    for name, old, new in patches:
        path = os.path.join(target, name)
        text = open(path).read()
        assert text.count(old) == 1, (name, old)
        open(path, "w").write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--crossbar-def", required=True)
    parser.add_argument("--rtl", default="rtl")
    arguments = parser.parse_args()
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    # Scan: a flop that no longer shifts
    victim = broken_scan_def(arguments.crossbar_def, os.path.join(out, "operand_xbar.def"))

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
            json.dump({"figures": {"ir_drop_pct": max(vdd, vss)}, "checks": {"ir": {"items": items}}}, stream)

    print("bad inputs in %s; the open SE pin is on %s" % (out, victim))


if __name__ == "__main__":
    main()
