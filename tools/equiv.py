#!/usr/bin/env python3
"""Job file and netlist copy for an eqcheck run of one level."""

import argparse
import json
import re
import sys


def module_text(text, top):
    match = re.search(r"^\s*module\s+\\?%s\b" % re.escape(top), text, re.M)
    if not match:
        sys.exit(f"equiv.py: no module {top}")
    end = text.find("endmodule", match.start())
    return match.start(), end


def ports(text, top):
    start, end = module_text(text, top)
    body = text[start:end]
    found = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\b[^;]*?([\w$]+)\s*;", body, re.M):
        found[name] = direction
    return found


def remove_ports(text, top, names):
    start, end = module_text(text, top)
    body = text[start:end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]

    for name in names:
        declaration = re.compile(r"^(\s*)output(\s[^;]*?)?\b%s\s*;" % re.escape(name), re.M)
        if not declaration.search(rest):
            sys.exit(f"equiv.py: {top} has no output {name}")

        header = re.sub(r"(\(\s*|,\s*)%s\s*(?=[,)])" % re.escape(name), r"\1", header)
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",\s*,", ",", header)
        header = re.sub(r",\s*\)", ")", header)

        # The port becomes an internal net, unless the netlist declares that net already.
        if re.search(r"^\s*wire(\s[^;]*?)?\b%s\s*;" % re.escape(name), rest, re.M):
            rest = declaration.sub("", rest, count=1)
        else:
            rest = declaration.sub(r"\1wire\2%s;" % name, rest, count=1)

    return text[:start] + header + rest + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    with open(args.reference) as handle:
        reference_ports = ports(handle.read(), args.top)

    # Clocks of the design that this level has
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"] if reference_ports.get(clock["port"]) == "input"]
    if not clocks:
        sys.exit(f"equiv.py: {args.top} has none of the clocks in {args.design}")

    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        if reference_ports.get(name) != "input":
            sys.exit(f"equiv.py: {args.top} has no input {name} to hold")
        constants[name] = value

    # Values that the RTL leaves open
    # These are only listed. The netlist still passes under golden_x: free where such a value is
    # never seen, and EQUIV_GOLDEN_X=dont_care lets it take any value.
    with open(args.findings) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            if kind == "stop":
                sys.exit(f"equiv.py: no reference: {line.strip()}")
            if kind in ("x", "undriven", "full_case", "parallel_case"):
                print(f"open in the RTL: {line.strip()}")

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def copy_netlist(args):
    with open(args.source) as handle:
        text = handle.read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    with open(args.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--design", default="design.json")
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=3600)
    job.add_argument("--memory", type=int, default=24)
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("source")
    netlist.add_argument("-o", "--output", required=True)
    netlist.set_defaults(run=copy_netlist)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
