#!/usr/bin/env python3
import argparse
import re
import sys


def flop_names(report, chain):
    names = []
    current = None
    with open(report) as text:
        for line in text:
            found = re.match(r"chain (\d+) \d+$", line.strip())
            if found:
                current = int(found.group(1))
            elif current == chain and line.startswith("  "):
                names.append(line.strip().replace("\\", ""))
    return names


def scan_input(netlist, name):
    identifier = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    found = re.search(rf"^\s*\w+\s+{identifier}\s*\((.*?)\);", netlist, re.M | re.S)
    if not found:
        sys.exit(f"scan_break: no instance {name}")
    pin = re.search(r"\.SCD\(([^()]*?)\s*\)", found.group(1))
    if not pin:
        sys.exit(f"scan_break: {name} has no SCD pin")
    return found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin.group(1)


# The flop at the position takes its scan input from the net that feeds the flop before it,
# so that the chain is one flop shorter and every other connection stays.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the flow's chain report")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True, help="flop from the chain's input, counting from 0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

flops = flop_names(args.chains, args.chain)
if not 0 < args.position < len(flops):
    sys.exit(f"scan_break: chain {args.chain} has no flop {args.position} with one before it")
with open(args.netlist) as text:
    netlist = text.read()
_, _, bypass_net = scan_input(netlist, flops[args.position - 1])
start, end, old_net = scan_input(netlist, flops[args.position])
with open(args.out, "w") as text:
    # An escaped name needs the space that ends it.
    spacer = " " if bypass_net.startswith("\\") and not netlist[end].isspace() else ""
    text.write(netlist[:start] + bypass_net + spacer + netlist[end:])
print(f"scan_break: {flops[args.position]} takes SCD from {bypass_net} in place of {old_net}, "
      f"so chain {args.chain} skips {flops[args.position - 1]}")
