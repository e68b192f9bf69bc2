#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Writes a copy of a flat netlist with one edit.")
parser.add_argument("netlist")
parser.add_argument("copy")
edit = parser.add_mutually_exclusive_group(required=True)
edit.add_argument("--remove-port", metavar="PORT", help="turn an output port into an inner wire")
edit.add_argument("--swap-cell", nargs=2, metavar=("CELL", "OTHER"), help="give the first instance of CELL the cell OTHER")
options = parser.parse_args()

with open(options.netlist) as source:
    text = source.read()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit(f"edit_netlist: {options.netlist} does not hold exactly one module")

# PORT TO WIRE
if options.remove_port:
    port = re.escape(options.remove_port)
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if options.remove_port not in names:
        sys.exit(f"edit_netlist: {options.remove_port} is not a port of {options.netlist}")
    names.remove(options.remove_port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {options.remove_port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"edit_netlist: {count} output declarations of {options.remove_port}, expected one")
    print(f"edit_netlist: {options.remove_port} is an inner wire in {options.copy}")

# ONE GATE CHANGED
else:
    cell, other = options.swap_cell
    found = re.search(rf"^(\s*){re.escape(cell)}(\s+(\S+)\s*\()", text, re.M)
    if not found:
        sys.exit(f"edit_netlist: no instance of {cell} in {options.netlist}")
    text = text[:found.start()] + found.group(1) + other + found.group(2) + text[found.end():]
    print(f"edit_netlist: {found.group(3)} changed from {cell} to {other} in {options.copy}")

with open(options.copy, "w") as target:
    target.write(text)
