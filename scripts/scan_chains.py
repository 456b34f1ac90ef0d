#!/usr/bin/env python3
"""Traces the scan chains of a placed level and writes the testbench that shifts a pattern through them."""

import argparse
import re
import sys

from check_floorplan import read_def

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def bit_of(name):
    return int(PORT_BIT.match(name).group(2))


class Level:
    def __init__(self, path, partitions):
        _, self.components, self.pins, self.nets, _, _ = read_def(path)
        self.partitions = partitions
        self.net_of_pin = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of_pin[(instance, pin)] = net

    def master(self, instance):
        return self.components.get(instance, ("", None))[0]

    def next_link(self, net):
        """Chain elements behind a net, through buffers and inverters, as (kind, instance, pin, inversions)."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.nets.get(current, []):
                master = self.master(instance)
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", None, pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, pin, inversions))
                elif master in self.partitions and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin, inversions))
                elif BUFFER.match(master) and pin == "A":
                    frontier.append((self.net_of_pin.get((instance, "Y")), inversions))
                elif INVERTER.match(master) and pin == "A":
                    frontier.append((self.net_of_pin.get((instance, "Y")), inversions + 1))
        return found

    def trace(self, index):
        """Flops and inversions from scan_in[index] to scan_out[index], or an error text."""
        end_pin = "scan_out[%d]" % index
        net = self.pins.get("scan_in[%d]" % index, (None, None, None))[2]
        flops, inversions, visited = 0, 0, set()
        while True:
            links = self.next_link(net)
            if len(links) != 1:
                return None, None, "%d flops in, the chain continues into %d places" % (flops, len(links))
            kind, instance, pin, path_inversions = links[0]
            inversions += path_inversions
            if kind == "port":
                if pin != end_pin:
                    return None, None, "%d flops in, the chain reaches %s" % (flops, pin)
                return flops, inversions % 2, None
            if (instance, pin) in visited:
                return None, None, "%d flops in, the chain loops at %s" % (flops, instance)
            visited.add((instance, pin))
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.net_of_pin.get((instance, "QN"))
            else:
                inner_flops, inner_inversions, error = self.partitions[self.master(instance)][bit_of(pin)]
                if error:
                    return None, None, "inside %s: %s" % (instance, error)
                flops += inner_flops
                inversions += inner_inversions
                net = self.net_of_pin.get((instance, pin.replace("scan_in", "scan_out")))

    def scan_ports(self):
        return sorted(bit_of(name) for name in self.pins if name.startswith("scan_in["))

    def ports(self):
        """Width of every port from the DEF's pins, 0 for a single bit."""
        ports = {}
        for name in self.pins:
            match = PORT_BIT.match(name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            ports[base] = max(ports.get(base, 0), (bit + 1) if bit is not None else 0)
        return ports


def read_directions(path):
    directions = {}
    text = open(path).read()
    for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+ .*?\+ DIRECTION (\w+)", text, re.M):
        directions[PORT_BIT.sub(r"\1", name)] = direction
    return directions


def bench(level, name, directions, chains, bits):
    ports = level.ports()
    count = max(level.scan_ports()) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += ["  localparam int CHAINS = %d;" % count,
              "  localparam int BITS = %d;" % bits,
              "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(chains[k][0]) for k in range(count)),
              "  localparam bit INVERTS [CHAINS] = '{%s};" % ", ".join(str(chains[k][1]) for k in range(count)),
              "  localparam int CYCLES = %d + BITS;" % max(chains[k][0] for k in range(count)),
              "  localparam int FLOPS = %d;" % sum(chains[k][0] for k in range(count)),
              "",
              "  logic clk = 1'b0;",
              "  logic scan_en = 1'b1;",
              "  logic [CHAINS-1:0] scan_in = '0;",
              "  wire [CHAINS-1:0] scan_out;"]
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]

    # Every other input is held low
    for port in sorted(ports):
        if port in ("clk", "scan_en", "scan_in", "scan_out") or directions[port] == "INOUT":
            continue
        if directions[port] == "INPUT":
            width = "[%d:0] " % (ports[port] - 1) if ports[port] else ""
            lines.append("  logic %s%s = '0;" % (width, port))
            connections.append(".%s(%s)" % (port, port))
        else:
            connections.append(".%s()" % port)

    lines += ["", "  %s dut (" % name, "    " + ",\n    ".join(connections), "  );", "",
              "  always #5 clk = ~clk;", ""]
    lines += """  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failed;

  // Sample each output before the edge and set the next input bit
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) begin
        pattern[k][t] = $urandom_range(0, 1);
      end
    end
    for (int edge_count = 0; edge_count <= CYCLES; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= LENGTH[k] && edge_count - LENGTH[k] < BITS) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][edge_count - LENGTH[k]] ^ INVERTS[k])) begin
            wrong[k]++;
          end
        end
        if (edge_count < CYCLES) begin
          scan_in[k] = pattern[k][edge_count];
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops%s, %0d of %0d bits wrong", k, LENGTH[k], INVERTS[k] ? ", inverting" : "",
               wrong[k], checked[k]);
      if (wrong[k] != 0 || checked[k] != BITS) begin
        failed++;
      end
    end
    $display("SCAN %s %0d chains of %0d flops in all, %0d bits through each, %0d failed", failed ? "FAIL" : "PASS",
             CHAINS, FLOPS, BITS, failed);
    $finish;
  end

endmodule
""".splitlines()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--bits", type=int, default=256)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    partitions = {}
    for entry in arguments.partition:
        partition, path = entry.split("=", 1)
        inner = Level(path, {})
        partitions[partition] = {index: inner.trace(index) for index in inner.scan_ports()}

    level = Level(arguments.def_file, partitions)
    chains, errors = {}, 0
    for index in level.scan_ports():
        flops, inverts, error = level.trace(index)
        if error:
            print("chain %d: %s" % (index, error))
            errors += 1
        else:
            chains[index] = (flops, inverts)
    if errors:
        print("SCAN FAIL %d chains cannot be traced" % errors)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write(bench(level, arguments.name, read_directions(arguments.def_file), chains, arguments.bits))
    total = sum(flops for flops, _ in chains.values())
    print("%d chains traced, %d flops, longest %d" % (len(chains), total, max(f for f, _ in chains.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
