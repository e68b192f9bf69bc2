#!/usr/bin/env python3
import argparse
import re
import sys

# The end of the brace group that opens at or after start.
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shorten(values, amount):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - amount:.5f}", values)


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--pin", required=True, help="output pin whose clock-to-output arcs are shortened")
parser.add_argument("--by", type=float, required=True, help="ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.liberty) as file:
    text = file.read()
start = text.find(f'pin("{args.pin}")')
if start < 0:
    sys.exit(f"shorten: no pin {args.pin} in {args.liberty}")
end = group_end(text, start)
pin = text[start:end]

edited = 0
pieces = []
position = 0
for timing in re.finditer(r"timing\(\) \{", pin):
    if timing.start() < position:
        continue
    stop = group_end(pin, timing.start())
    block = pin[timing.start():stop]
    if re.search(r"timing_type : rising_edge;", block):
        block, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)(\);)",
                               lambda table: table.group(1) + shorten(table.group(2), args.by) + table.group(3), block)
        edited += count
    pieces.append(pin[position:timing.start()] + block)
    position = stop
pieces.append(pin[position:])
if not edited:
    sys.exit(f"shorten: {args.pin} has no clock-to-output table")

with open(args.out, "w") as file:
    file.write(text[:start] + "".join(pieces) + text[end:])
print(f"shorten: {edited} tables of {args.pin} shortened by {args.by} ns")
