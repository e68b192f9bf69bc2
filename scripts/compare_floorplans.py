#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^-\s+(\S+)\s.*?\+\s+USE\s+(\w+)(.*)$", re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
MACROS = ("jtr_path", "RM_IHPSG13_2P_256x32_c2_bm_bist")


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        sys.exit(f"compare-floorplans: FAIL, {path} has no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def read(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?) ;$", text, re.M)
    if not die:
        sys.exit(f"compare-floorplans: FAIL, {path} has no DIEAREA")
    pins = {}
    for statement in section(text, "PINS", path):
        found = PIN.match(statement)
        if not found:
            sys.exit(f"compare-floorplans: FAIL, a pin of {path} not read: {statement[:80]}")
        name, use, rest = found.groups()
        if use in ("POWER", "GROUND"):
            continue
        pins[name] = (tuple(SHAPE.findall(rest)), tuple(PLACE.findall(rest)))
    macros = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) >= 3 and fields[2] in MACROS:
            place = PLACE.search(statement)
            macros[fields[1]] = (fields[2], place.groups() if place else None)
    return die.group(1), pins, macros


def main():
    parser = argparse.ArgumentParser(description="a layout's outline, signal pins and macro places against a reference floorplan")
    parser.add_argument("--reference", required=True, help="DEF of the reference floorplan")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--label", default="the reference", help="what the reference is")
    args = parser.parse_args()

    reference_die, reference_pins, reference_macros = read(args.reference)
    die, pins, macros = read(args.layout)
    faults = []
    if die != reference_die:
        faults.append(f"outline {die} against {reference_die}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name}: missing")
        elif name not in reference_pins:
            faults.append(f"pin {name}: not in {args.label}")
        elif pins[name] != reference_pins[name]:
            faults.append(f"pin {name}: shape or place differs")
    if not reference_macros:
        faults.append(f"{args.reference} places no partition or SRAM")
    for name in sorted(set(reference_macros) | set(macros)):
        if macros.get(name) != reference_macros.get(name):
            faults.append(f"macro {name}: {macros.get(name)} against {reference_macros.get(name)}")
    for fault in faults:
        print(f"FAIL {fault}")
    summary = f"outline, {len(reference_pins)} signal pins and {len(reference_macros)} macros against {args.label}"
    if faults:
        print(f"compare-floorplans: FAIL, {len(faults)} differences in {summary}")
        sys.exit(1)
    print(f"compare-floorplans: PASS, {summary} the same")


if __name__ == "__main__":
    main()
