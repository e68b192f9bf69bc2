#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# case: file, text, replacement, expected count, proof parts
CASES = {
    "weight_load": ("jtr_equalizer.sv", "if (start || first) begin", "if (start) begin", 1,
                    "equalizer:registers_bmc"),
    "low_carry_ur": ("jtr_equalizer.sv", "LOW_W'(sum_ur[0][9:0]) + LOW_W'(sum_ur[1][9:0])",
                     "LOW_W'(sum_ur[0][9:0]) + LOW_W'(sum_ur[1][8:0])", 1, "equalizer:sum_ur_bmc"),
    "low_carry_ui": ("jtr_equalizer.sv", "LOW_W'(sum_ui[0][9:0]) + LOW_W'(sum_ui[1][9:0])",
                     "LOW_W'(sum_ui[0][9:0]) + LOW_W'(sum_ui[1][8:0])", 1, "equalizer:sum_ui_bmc"),
    "bias_511": ("jtr_equalizer.sv", "ACC_W'(512)", "ACC_W'(511)", 2, "equalizer:datapath_bmc"),
    "coefficient": ("jtr_farrow.sv", "16'sd6 * 16'(source[1])", "16'sd5 * 16'(source[1])", 1,
                    "farrow:registers_bmc"),
    "stage1_floor": ("jtr_farrow.sv", "assign h2 = sum3[25:10];", "assign h2 = sum3[24:9];", 1,
                     "farrow:stage1_bmc"),
    "stage2_floor": ("jtr_farrow.sv", "assign h1 = sum2[25:10];", "assign h1 = sum2[24:9];", 1,
                     "farrow:stage2_bmc"),
    "stage3_enable": ("jtr_farrow.sv", "if (busy[2])\n      z_i <= z;", "if (busy[1])\n      z_i <= z;", 1,
                      "farrow:output_bmc"),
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

(pathlib.Path(args.out) / "cases").write_text("\n".join(CASES) + "\n")
