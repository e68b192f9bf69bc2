#!/usr/bin/env python3
import argparse
import re
import sys

PARTITIONS = ["u_path0", "u_path1", "u_path2", "u_path3"]
SECTIONS = ["TOP REGISTERS", "PARTITIONS", "SRAMS", "INSERTION DELAY", "END"]

# Release 1.2 targets. The plan's interface skew limit is 0.150 ns; the trunk is built for 0.100 ns.
TOP_ARRIVAL_LIMIT = 1.70
SKEW_LIMIT = 0.100
SRAM_SLEW_LIMIT = 0.200
# Four delay-line SRAMs with a clock pin for each port.
SRAM_PINS = 8

NUMBER = r"(-?[\d.]+)"
SPREAD = rf"(\d+), mean clock arrival {NUMBER} ns, earliest {NUMBER} ns, latest {NUMBER} ns"
HEADER = re.compile(r"^CLOCK FIGURES (\w+) (\w+)$")
LINES = {
    "source": re.compile(r"^top netlist (\S+), parasitics (\S+)$"),
    "parasitics": re.compile(r"^parasitics: (\d+) loaded drivers unannotated, (\d+) idle drivers unannotated$"),
}
TOP = re.compile(rf"^top registers: {SPREAD}, SRAM clock pins (\d+), spare flops left out (\d+)$")
TOP_CLOCK = re.compile(rf"^top registers (\w+): {SPREAD}$")
PARTITION = re.compile(rf"^partition (u_path\d): clock pin arrival {NUMBER} ns, slew {NUMBER} ns, registers {SPREAD}, "
                       rf"([-+][\d.]+) ns from the top's mean, inside {NUMBER} ns$")
SKEW = re.compile(r"^skew (u_path\d): ([\d.]+) ns over (\d+) register pairs, boundary registers ([-+][\d.]+) ns "
                  r"from the top's mean, worst (\S+) to (\S+)$")
SRAM = re.compile(rf"^sram (\S+/[AB]_CLK): clock arrival {NUMBER} ns, slew {NUMBER} ns$")
ALL = re.compile(rf"^all registers: {SPREAD}$")


def read_report(path, corner, faults):
    try:
        with open(path) as channel:
            lines = channel.read().split("\n")
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return None
    header = HEADER.match(lines[0])
    if not header:
        faults.append(f"{path}: no CLOCK FIGURES heading")
        return None
    if header.group(1) != "func" or header.group(2) != corner:
        faults.append(f"{path}: holds mode {header.group(1)} at {header.group(2)}, not func at {corner}")
        return None

    figures = {"path": path, "corner": corner, "clocks": {}, "partitions": {}, "skews": {}, "srams": {}}
    section = None
    seen = []
    for line in lines[1:]:
        if not line.strip():
            continue
        if line in SECTIONS:
            if line in seen:
                faults.append(f"{path}: section {line} twice")
            section = line
            seen.append(line)
            continue
        if section is None:
            key = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
            if key is None:
                faults.append(f"{path}: unparsed line before TOP REGISTERS: '{line}'")
                continue
            figures[key] = LINES[key].match(line).groups()
        elif section == "TOP REGISTERS":
            if match := TOP.match(line):
                figures["top"] = match.groups()
            elif match := TOP_CLOCK.match(line):
                figures["clocks"][match.group(1)] = match.groups()[1:]
            else:
                faults.append(f"{path}: unparsed line in TOP REGISTERS: '{line}'")
        elif section == "PARTITIONS":
            if match := PARTITION.match(line):
                figures["partitions"][match.group(1)] = match.groups()
            elif match := SKEW.match(line):
                figures["skews"][match.group(1)] = match.groups()
            else:
                faults.append(f"{path}: unparsed line in PARTITIONS: '{line}'")
        elif section == "SRAMS":
            if match := SRAM.match(line):
                figures["srams"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
            else:
                faults.append(f"{path}: unparsed line in SRAMS: '{line}'")
        elif section == "INSERTION DELAY":
            if match := ALL.match(line):
                figures["all"] = match.groups()
            else:
                faults.append(f"{path}: unparsed line in INSERTION DELAY: '{line}'")
        else:
            faults.append(f"{path}: unparsed line after END: '{line}'")

    for heading in SECTIONS:
        if heading not in seen:
            faults.append(f"{path}: no {heading} section")
    for key, what in (("source", "top netlist"), ("parasitics", "parasitics"), ("top", "top registers"),
                      ("all", "all registers")):
        if key not in figures:
            faults.append(f"{path}: no {what} line")
    for partition in PARTITIONS:
        if partition not in figures["partitions"]:
            faults.append(f"{path}: no partition line for {partition}")
        if partition not in figures["skews"]:
            faults.append(f"{path}: no skew line for {partition}")
    if "parasitics" in figures and int(figures["parasitics"][0]):
        faults.append(f"{path}: {figures['parasitics'][0]} loaded drivers have no parasitics")
    if len(figures["srams"]) != SRAM_PINS:
        faults.append(f"{path}: {len(figures['srams'])} SRAM clock pins, not {SRAM_PINS}")
    elif "top" in figures and int(figures["top"][4]) != SRAM_PINS:
        faults.append(f"{path}: the top registers count {figures['top'][4]} SRAM clock pins, not {SRAM_PINS}")
    return figures


def judge(figures, faults):
    corner = figures["corner"]
    if corner == "slow" and "top" in figures:
        mean = float(figures["top"][1])
        if mean > TOP_ARRIVAL_LIMIT:
            faults.append(f"top mean clock arrival {mean:.3f} ns at slow, over {TOP_ARRIVAL_LIMIT:.3f} ns")
    for partition, skew in sorted(figures["skews"].items()):
        if float(skew[1]) > SKEW_LIMIT:
            faults.append(f"{partition} interface skew {float(skew[1]):.3f} ns at {corner}, over {SKEW_LIMIT:.3f} ns")
    for pin, (arrival, slew) in sorted(figures["srams"].items()):
        if slew > SRAM_SLEW_LIMIT:
            faults.append(f"SRAM clock slew {slew:.3f} ns at {pin} at {corner}, over {SRAM_SLEW_LIMIT:.3f} ns")


def summary(runs):
    print(f"{'corner':6} {'top mean':>8} {'clk':>6} {'aclk':>6} {'all':>6}  {'SRAM slew':>9}  (ns)")
    for figures in runs:
        clocks = figures["clocks"]
        worst_slew = max((slew for arrival, slew in figures["srams"].values()), default=None)
        print(f"{figures['corner']:6} {figure(figures.get('top'), 1):>8} {figure(clocks.get('clk'), 1):>6} "
              f"{figure(clocks.get('aclk'), 1):>6} {figure(figures.get('all'), 1):>6}  "
              f"{'?' if worst_slew is None else f'{worst_slew:.3f}':>9}")
    print()
    print(f"{'placement':9} {'corner':6} {'pin':>6} {'inside':>6} {'mean':>6} {'to top':>7} {'skew':>6}  (ns)")
    for partition in PARTITIONS:
        for figures in runs:
            row = figures["partitions"].get(partition)
            skew = figures["skews"].get(partition)
            print(f"{partition:9} {figures['corner']:6} {figure(row, 1):>6} {figure(row, 8):>6} {figure(row, 4):>6} "
                  f"{figure(row, 7):>7} {figure(skew, 1):>6}")


def figure(groups, index):
    return "?" if groups is None else f"{float(groups[index]):.3f}"


def table(runs, build, path):
    rows = [["Figure"] + [figures["corner"] for figures in runs]]
    rows.append(["Top registers, mean arrival"] + [figure(figures.get("top"), 1) for figures in runs])
    for clock in ("clk", "aclk"):
        rows.append([f"Top registers on ``{clock}``, mean arrival"] + [figure(figures["clocks"].get(clock), 1) for figures in runs])
    rows.append(["Every register, mean arrival"] + [figure(figures.get("all"), 1) for figures in runs])
    for partition in PARTITIONS:
        rows.append([f"``{partition}`` clock pin arrival"] + [figure(figures["partitions"].get(partition), 1) for figures in runs])
        rows.append([f"``{partition}`` registers, from the top's mean"] + [figure(figures["partitions"].get(partition), 7) for figures in runs])
        rows.append([f"``{partition}`` interface skew"] + [figure(figures["skews"].get(partition), 1) for figures in runs])
    rows.append(["SRAM clock pins, worst slew"] + [
        f"{max(slew for arrival, slew in figures['srams'].values()):.3f}" if figures["srams"] else "?" for figures in runs])
    with open(path, "w") as channel:
        channel.write(f"Clock figures of {build}, flat with SPEF, mode func (ns)\n\n")
        channel.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in rows:
            channel.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                channel.write(f"     - {cell}\n")


parser = argparse.ArgumentParser()
parser.add_argument("--slow", required=True)
parser.add_argument("--fast", required=True)
parser.add_argument("--no-targets", action="store_true", help="read and tabulate only, for builds before release 1.2")
parser.add_argument("--table", help="write the figures as a reStructuredText table")
parser.add_argument("--build", default="the build", help="the build that the table names")
args = parser.parse_args()

faults = []
runs = [figures for figures in (read_report(args.slow, "slow", faults), read_report(args.fast, "fast", faults)) if figures]
if not args.no_targets:
    for figures in runs:
        judge(figures, faults)
summary(runs)
if args.table and len(runs) == 2:
    table(runs, args.build, args.table)
if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"clock-figures: FAIL, {len(faults)} faults")
    sys.exit(1)
print("clock-figures: both reports read, no targets judged" if args.no_targets else "clock-figures: PASS")
