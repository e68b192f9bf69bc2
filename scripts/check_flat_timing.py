#!/usr/bin/env python3
import argparse
import re
import sys

RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
PARTITIONS = ["u_path0", "u_path1", "u_path2", "u_path3"]
SKEW_LIMIT = 0.150
SECTIONS = ["WORST SETUP ENDPOINTS", "WORST HOLD ENDPOINTS", "WORST SETUP PATH", "WORST HOLD PATH", "END"]

LINES = {
    "setup": re.compile(r"^setup: worst slack (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", re.M),
    "hold": re.compile(r"^hold: worst slack (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", re.M),
    "parasitics": re.compile(r"^parasitics: (\d+) loaded drivers unannotated, (\d+) idle drivers unannotated$", re.M),
    "top": re.compile(r"^top registers: (\d+), mean clock arrival (-?[\d.]+) ns$", re.M),
}
SKEW = re.compile(r"^skew (u_path\d): ([\d.]+) ns over (\d+) register pairs, boundary registers ([-+][\d.]+) ns "
                  r"from the top's mean, worst (.*)$", re.M)


def check(path, faults, rows):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        faults.append(f"{path}: {error}")
        return None
    head = re.match(r"FLAT TIMING (\w+) (\w+)\n", text)
    if not head:
        faults.append(f"{path}: no FLAT TIMING heading")
        return None
    run = (head.group(1), head.group(2))
    found = {}
    for name, pattern in LINES.items():
        match = pattern.search(text)
        if not match:
            faults.append(f"{path}: no {name} line")
            continue
        found[name] = match.groups()
    for section in SECTIONS:
        if not re.search(rf"^{section}$", text, re.M):
            faults.append(f"{path}: no {section} section")
    skews = {match.group(1): match.groups() for match in SKEW.finditer(text)}
    for partition in PARTITIONS:
        if partition not in skews:
            faults.append(f"{path}: no skew line for {partition}")
        elif int(skews[partition][2]) == 0:
            faults.append(f"{path}: {partition} has no register pairs across its boundary")
        elif float(skews[partition][1]) > SKEW_LIMIT:
            faults.append(f"{path}: {partition} interface skew {skews[partition][1]} ns over {SKEW_LIMIT:.3f} ns")
    if "setup" in found and float(found["setup"][0]) < 0:
        faults.append(f"{path}: setup worst slack {found['setup'][0]} ns")
    if "hold" in found and float(found["hold"][0]) < 0:
        faults.append(f"{path}: hold worst slack {found['hold'][0]} ns")
    if "parasitics" in found and int(found["parasitics"][0]) > 0:
        faults.append(f"{path}: {found['parasitics'][0]} loaded drivers have no parasitics")
    rows.append((run, found, skews))
    return run


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

faults = []
rows = []
seen = [check(path, faults, rows) for path in args.reports]
for run in RUNS:
    if run not in seen:
        faults.append(f"no report for mode {run[0]} at the {run[1]} corner")

print(f"{'mode':6} {'corner':6} {'setup':>10} {'setup TNS':>10} {'hold':>9} {'hold TNS':>9}  skew u_path0..3 (ns)")
for (mode, corner), found, skews in rows:
    setup = found.get("setup", ("?", "?"))
    hold = found.get("hold", ("?", "?"))
    skew = " ".join(skews[name][1] if name in skews else "?" for name in PARTITIONS)
    print(f"{mode:6} {corner:6} {setup[0]:>10} {setup[1]:>10} {hold[0]:>9} {hold[1]:>9}  {skew}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"flat timing: {len(rows)} reports, every limit met")
