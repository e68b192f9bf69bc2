#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

# Inputs held high in mode shift. Every other input but the clock and scan_in is held low.
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "cfg_rst_n", "s_axi_aresetn"}
HALF_PERIOD_NS = 20


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            found = re.match(r"chain (\d+) (\d+)$", line.strip())
            if found:
                if int(found.group(1)) != len(chains):
                    sys.exit(f"scan_bench: {path} lists chain {found.group(1)} out of order")
                chains.append({"length": int(found.group(2)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            elif line.strip():
                sys.exit(f"scan_bench: {path}: unread line {line.strip()!r}")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            sys.exit(f"scan_bench: {path}: chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
    if not chains:
        sys.exit(f"scan_bench: {path} lists no chain")
    return chains


def read_ports(path, module):
    with open(path) as text:
        netlist = text.read()
    body = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", netlist, re.S | re.M)
    if not body:
        sys.exit(f"scan_bench: no module {module} in {path}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body.group(1), re.M):
        ports[name] = (direction, int(width) + 1 if width else 1)
    if "clk" not in ports or "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"scan_bench: {module} in {path} lacks clk, scan_in or scan_out")
    return ports


def connection(name, direction, width):
    if name in ("clk", "scan_in", "scan_out"):
        return name
    if direction == "output":
        return ""
    if name in HELD_HIGH:
        return f"{width}'b" + "1" * width
    return f"{width}'b0"


def bench(module, ports, chains, cycles, pattern_path):
    lines = ["// Written by scripts/scan_bench.py.", "`timescale 1ns/1ps", "module scan_bench;", ""]
    lines += [f"  localparam int CYCLES = {cycles};",
              "  logic clk;",
              f"  logic [{chains - 1}:0] scan_in;",
              f"  wire [{chains - 1}:0] scan_out;",
              f"  logic [{chains - 1}:0] pattern [CYCLES];", ""]
    lines.append(f"  {module} dut (")
    names = sorted(ports)
    for index, name in enumerate(names):
        direction, width = ports[name]
        comma = "," if index < len(names) - 1 else ""
        lines.append(f"    .{name} ({connection(name, direction, width)}){comma}")
    lines += ["  );", ""]
    lines += ["  // The output is read before each rising edge, and the next bit is driven at the same time.",
              "  initial begin",
              f'    $readmemb("{pattern_path}", pattern);',
              "    clk = 1'b0;",
              "    scan_in = '0;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      #{HALF_PERIOD_NS // 2};",
              '      $display("shift %0d %b", cycle, scan_out);',
              "      scan_in = pattern[cycle];",
              f"      #{HALF_PERIOD_NS // 2} clk = 1'b1;",
              f"      #{HALF_PERIOD_NS} clk = 1'b0;",
              "    end",
              '    $display("shift end");',
              "    $finish;",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", required=True, help="netlist that holds the module under test")
    parser.add_argument("--chains", required=True, help="the flow's chain report of the level")
    parser.add_argument("--partition-chains", help="the partition's chain report, whose chains each top chain runs through")
    parser.add_argument("--source", action="append", default=[], help="further netlists and models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=int, default=256, help="bits compared after each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.source + ([args.partition_chains] if args.partition_chains else []):
        if not os.path.isfile(path):
            sys.exit(f"scan_bench: {path} is missing")
    chains = read_chains(args.chains)
    lengths = [chain["length"] for chain in chains]
    # Top chain 2p + c runs through a top segment and then partition p's chain c.
    if args.partition_chains:
        inner = [chain["length"] for chain in read_chains(args.partition_chains)]
        lengths = [length + inner[index % len(inner)] for index, length in enumerate(lengths)]
    ports = read_ports(args.netlist, args.top)
    if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
        sys.exit(f"scan_bench: {args.top} has {ports['scan_in'][1]} scan inputs and {len(chains)} chains in the report")

    os.makedirs(args.out, exist_ok=True)
    cycles = max(lengths) + args.window
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    pattern_path = os.path.abspath(os.path.join(args.out, "pattern.txt"))
    with open(pattern_path, "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    with open(os.path.join(args.out, "scan_bench.sv"), "w") as text:
        text.write(bench(args.top, ports, len(chains), cycles, pattern_path))
    with open(os.path.join(args.out, "files.f"), "w") as text:
        for path in [os.path.join(args.out, "scan_bench.sv"), args.netlist] + args.source:
            text.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as text:
        json.dump({"top": args.top, "cycles": cycles, "lengths": lengths, "pattern": pattern_path}, text, indent=1)
    print(f"scan_bench: {args.top}, {len(chains)} chains of {lengths} flops, {cycles} cycles")


if __name__ == "__main__":
    main()
