#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (\d+) ([0-9a-f]{64})$")

# The partition is handed off once for every build of the top, and the top's constraints are not
# rebuilt, so these must be the same byte for byte.
PARTITION = [r"lef/jtr_path\.lef", r"lib/jtr_path_\w+\.lib", r"netlist/jtr_path\.v", r"spef/jtr_path_\w+\.spef",
             r"sdc/jtr_path_\w+\.sdc", r"checks/check_lef\.txt"]
CONSTRAINTS = [r"sdc/jtr_top_(?!\w+_resolved)\w+\.sdc"]
GDS = [r"gds/jtr_top\.gds"]
TOP = [r"netlist/jtr_top\.v", r"spef/jtr_top_\w+\.spef", r"sdc/jtr_top_\w+_resolved(_\d+)?\.sdc", r"timing/flat_\w+\.rpt"]
# The bus route reports name the commit of the checkout that made them in their first line.
BUILD_REPORTS = [r"checks/bus_routes\.(rst|txt)"]
# The top's abstract and its check came into the hand-off after release 2.0, so a hand-off made
# before then lacks them, and they are listed as added.
TOP_ABSTRACT = [r"lef/jtr_top\.lef", r"checks/check_lef_top\.txt"]
KINDS = [("partition", PARTITION), ("constraints", CONSTRAINTS), ("gds", GDS), ("top", TOP), ("build reports", BUILD_REPORTS),
         ("top abstract", TOP_ABSTRACT)]


def kind(path):
    for name, patterns in KINDS:
        if any(re.fullmatch(pattern, path) for pattern in patterns):
            return name
    return None


def read(path, faults):
    files = {}
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error}")
        return files
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f"{path} line {number}: unparsed {line!r}")
            continue
        if match.group(1) in files:
            faults.append(f"{path}: {match.group(1)} twice")
        files[match.group(1)] = (int(match.group(2)), match.group(3))
    if not files:
        faults.append(f"{path}: no file listed")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="manifest of the earlier hand-off")
    parser.add_argument("new", help="manifest of the new hand-off")
    parser.add_argument("--top-changed", action="store_true",
                        help="the top was rebuilt, so its netlist, parasitics and reports may differ")
    parser.add_argument("--rebuilt", action="store_true",
                        help="both levels were laid out again, so every file may differ, and the top's timing files come for two grades")
    args = parser.parse_args()

    faults = []
    reference = read(args.reference, faults)
    new = read(args.new, faults)
    # Until after release 2.0 the stream writer put the date into the GDS header (BGNLIB) and into each
    # cell (BGNSTR), so even a rebuild of the same layout gave another checksum. It now writes zero
    # time stamps, but the released hand-offs' GDS still hold theirs.
    allowed = {"gds": "the time stamps in its records (the released GDS holds its write times)",
               "build reports": "its first line names the commit of the checkout that made it"}
    if args.top_changed:
        allowed["gds"] = "the top's layout changed"
        allowed["top"] = "the top was rebuilt"
        allowed["top abstract"] = "the top was rebuilt"
        allowed["build reports"] = "the top was rebuilt"
    if args.rebuilt:
        allowed = {name: "both levels were laid out again" for name, _ in KINDS}
        allowed["constraints"] = "the constraints take the period of either grade"

    same = {}
    for path in sorted(set(reference) | set(new)):
        name = kind(path)
        if name is None:
            faults.append(f"{path}: not a hand-off file that this comparison knows")
            continue
        # A file of one grade's timing in place of the earlier single one
        graded = args.rebuilt and name == "top" and re.fullmatch(r"sdc/jtr_top_func_resolved(_\d+)?\.sdc|timing/flat_\w+\.rpt", path)
        if path not in new:
            if graded:
                print(f"replaced {path}, by one file for each grade")
                continue
            faults.append(f"{path}: in {args.reference} only")
            continue
        if path not in reference:
            if graded:
                print(f"added    {path}, for one grade")
                continue
            if name == "top abstract":
                print(f"added    {path}, which the earlier hand-off did not hold")
                continue
            faults.append(f"{path}: in {args.new} only")
            continue
        if reference[path] == new[path]:
            same.setdefault(name, []).append(path)
            if name in ("partition", "constraints"):
                print(f"same     {path}")
            continue
        sizes = f"{reference[path][0]} to {new[path][0]} bytes"
        if name in allowed:
            print(f"differs  {path} ({sizes}), allowed: {allowed[name]}")
        else:
            print(f"differs  {path} ({sizes})")
            faults.append(f"{path}: differs, and a {name} file must be the same")

    for fault in faults:
        print(f"FAIL {fault}")
    counts = ", ".join(f"{len(same.get(name, []))} {name}" for name, _ in KINDS)
    if faults:
        print(f"compare-manifests: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}; the same: {counts}")
        sys.exit(1)
    if args.rebuilt:
        print(f"compare-manifests: PASS, every difference of a rebuilt hand-off listed; the same: {counts}")
    else:
        print(f"compare-manifests: PASS, every partition and constraints file the same; the same: {counts}")


if __name__ == "__main__":
    main()
