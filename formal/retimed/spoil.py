#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# case: file, text, replacement, expected count, proof parts
CASES = {
    "bias_511": ("jtr_equalizer.sv", "ACC_W'(512)", "ACC_W'(511)", 2, "equalizer:datapath_bmc"),
    "coefficient": ("jtr_farrow.sv", "16'sd6 * 16'(source[1])", "16'sd5 * 16'(source[1])", 1,
                    "farrow:registers_bmc"),
    "odd_slots": ("jtr_history.sv", "assign read_slot = advance && !advance_count[0];",
                  "assign read_slot = advance;", 1, "history:prove"),
}

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("out")
args = parser.parse_args()

for case, (name, text, replacement, count, proofs) in CASES.items():
    folder = pathlib.Path(args.out) / case
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.rtl, folder / "rtl")
    source = folder / "rtl" / name
    content = source.read_text()
    found = content.count(text)
    if found != count:
        sys.exit(f"spoil: {case}: found {found} of {count} places in {name}")
    source.write_text(content.replace(text, replacement))
    (folder / "proofs").write_text(proofs + "\n")
    print(f"spoil: {case}: {name} with {replacement!r} in {count} place(s)")
