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
edit.add_argument("--rename-output", nargs=3, metavar=("INSTANCE", "PIN", "NAME"), help="give the net on INSTANCE's PIN the name NAME")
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

# ONE NET RENAMED
# The net on a spare flop's output takes the name of the RTL register that the flop stands for, since
# the checker pairs registers by the nets they drive.
elif options.rename_output:
    instance, pin, name = options.rename_output
    found = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"edit_netlist: no instance named {instance}")
    net = re.search(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(1))
    if not net:
        sys.exit(f"edit_netlist: {instance} has no net on {pin}")
    old = net.group(1).strip()
    escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    if re.search(rf"(?<![\w\\]){re.escape(escaped.strip())}(?![\w\[])", text):
        sys.exit(f"edit_netlist: {name} is a name in {options.netlist} already")
    pattern = rf"(?<![\w$\\.]){re.escape(old)}(?![\w$\[])"
    text, count = re.subn(pattern, lambda _: escaped, text)
    print(f"edit_netlist: net {old} on {instance}/{pin} renamed {name} ({count} places) in {options.copy}")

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
