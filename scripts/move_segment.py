#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--over", required=True, help="partition instance")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as source:
    text = source.read()
with open(args.partition_lef) as source:
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", source.read(), re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
placed = re.search(rf"^\s*- {re.escape(args.over)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
if not (size and units and placed):
    sys.exit(f"move_segment: no size, units or placement of {args.over}")
dbu = int(units.group(1))
x = int(placed.group(1)) + round(float(size.group(1)) * dbu / 2)
y = int(placed.group(2)) + round(float(size.group(2)) * dbu / 2)

# The net's first wire segment goes to the middle of the partition, at its own layer and length.
nets = text.index("\nNETS ")
start = text.find(f"\n    - {args.net} ", nets)
end = text.find(";\n", start)
if start < 0:
    sys.exit(f"move_segment: no net {args.net}")
segment = re.compile(r"(ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\n")
found = segment.search(text, start, end)
if not found:
    sys.exit(f"move_segment: net {args.net} has no plain segment")
keyword, layer, x1, y1, x2, y2 = found.groups()
length = abs(int(x2) - int(x1)) if x2 != "*" else abs(int(y2) - int(y1))
moved = f"{keyword} {layer} ( {x} {y} ) ( {x + max(length, 1000)} * )\n"
with open(args.out, "w") as target:
    target.write(text[:found.start()] + moved + text[found.end():])
print(f"move_segment: {args.net} {layer} segment moved to ({x / dbu:.2f}, {y / dbu:.2f}) over {args.over}")
