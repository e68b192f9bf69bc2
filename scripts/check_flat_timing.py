#!/usr/bin/env python3
import argparse
import re
import sys

RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
PARTITIONS = ["u_path0", "u_path1", "u_path2", "u_path3"]
SKEW_LIMIT = 0.150
# The top's share of a cycle between two partitions: the receiving partition's input budget, less what
# the sending one keeps inside (the period less its output budget) and the uncertainty.
EXCHANGE_INPUT_NS = 4.5
EXCHANGE_OUTPUT_NS = 5.5
UNCERTAINTY_NS = 0.22
# 20 xo_iq bits and xo_valid, each to all four placements.
EXCHANGE_ROUTES = 84
BUSES = ["west_samples", "exchange_in", "exchange_out", "stream", "timing_error", "phase_update", "config_write",
         "config_read", "resets", "scan"]
# In shift mode test_mode holds the partitions' resets high by case analysis.
UNTIMED = {("shift", "resets")}
# Case analysis holds scan_en in both modes, so its route has no timed path.
CONSTANT_PORTS = {"func": {"scan_en"}, "shift": {"scan_en"}}
# The buses that run from one partition to another and so get the top's share of the cycle.
PARTITION_TO_PARTITION = {"exchange_in", "exchange_out"}
BOUNDARY_SECTIONS = {"setup": "BOUNDARY SETUP", "hold": "BOUNDARY HOLD"}
# Setup is judged at the slow corner and hold at the fast one.
JUDGED = {"setup": "slow", "hold": "fast"}
SECTIONS = ["BOUNDARY SETUP", "BOUNDARY HOLD", "EXCHANGE ROUTES", "BUS ROUTES", "WORST SETUP ENDPOINTS",
            "WORST HOLD ENDPOINTS", "WORST SETUP PATH", "WORST HOLD PATH", "END"]

LINES = {
    "setup": re.compile(r"^setup: worst slack (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", re.M),
    "hold": re.compile(r"^hold: worst slack (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", re.M),
    "parasitics": re.compile(r"^parasitics: (\d+) loaded drivers unannotated, (\d+) idle drivers unannotated$", re.M),
    "top": re.compile(r"^top registers: (\d+), mean clock arrival (-?[\d.]+) ns$", re.M),
}
BOUNDARY = re.compile(r"^boundary (setup|hold) (u_path\d) (\w+): (?:slack (-?[\d.]+) ns over (\d+) pins, worst (\S+) to (\S+)"
                      r"|untimed over (\d+) pins)$")
EXCHANGE = re.compile(r"^exchange (u_path\d): longest route (-?[\d.]+) ns over (\d+) routes, (\S+) to (\S+) \((\S+) to (\S+)\)$")
BUS_ROUTE = re.compile(r"^bus (u_path\d) (\w+): (?:longest route (-?[\d.]+) ns over (\d+) routes, (\S+) \((\S+) to (\S+)\), "
                       r"top cells (\d+) \(repeaters (\d+), logic (\d+)\), (\d+) of (\d+) pins timed(?:, untimed (\S+))?"
                       r"|untimed over (\d+) pins)$")
READ = re.compile(r"^read (setup|hold) (\S+) to (\S+): (?:slack (-?[\d.]+) ns at (\d+) of (\d+) endpoints, worst (\S+) to (\S+)"
                  r"|untimed at (\d+) endpoints)$")
# The LOOP_INTEGRAL read, register group by register group.
READ_STAGES = ["u_loop_filter.integral*", "u_regfile.ack_rdata*", "u_axi_slave.s_axi_rdata*", "s_axi_rdata*"]
HOLD_REGISTER = re.compile(r"^register (\S+): update mux (\S+), readback mux (\S+), enable mux (\S+), scan successor (\S+)$")
HOLD = re.compile(r"^(setup|hold) ([a-z ]+): (?:slack (-?[\d.]+) ns at (\d+) of (\d+) endpoints, worst (\S+) to (\S+)"
                  r"|untimed at (\d+) endpoints)$")
# The hold register's paths: out to the loop update and the read data, into its data and scan inputs
# together, and out to the next flop's scan input.
HOLD_SEGMENTS = ["to update", "to readback", "into register", "to scan successor"]
SKEW = re.compile(r"^skew (u_path\d): ([\d.]+) ns over (\d+) register pairs, boundary registers ([-+][\d.]+) ns "
                  r"from the top's mean, worst (.*)$", re.M)


# The lines from a section's heading to the next heading. Every one of them must parse.
def section_lines(text, heading):
    match = re.search(rf"^{heading}\n((?:(?![A-Z][A-Z ]+$).*\n)*)", text, re.M)
    if not match:
        return None
    return [line for line in match.group(1).split("\n") if line.strip()]


def check_boundary(path, text, run, faults):
    mode, corner = run
    worst = {}
    for check, heading in BOUNDARY_SECTIONS.items():
        lines = section_lines(text, heading)
        if lines is None:
            continue
        seen = {}
        for line in lines:
            match = BOUNDARY.match(line)
            if not match or match.group(1) != check:
                faults.append(f"{path}: unparsed line in {heading}: {line!r}")
                continue
            partition, bus = match.group(2), match.group(3)
            if bus not in BUSES or partition not in PARTITIONS:
                faults.append(f"{path}: unknown bus or placement in {heading}: {line!r}")
                continue
            if (partition, bus) in seen:
                faults.append(f"{path}: {partition} {bus} twice in {heading}")
            seen[(partition, bus)] = match.group(4)
            if match.group(4) is None:
                if (mode, bus) not in UNTIMED:
                    faults.append(f"{path}: {partition} {bus} has no timed {check} path")
                continue
            slack = float(match.group(4))
            if corner == JUDGED[check]:
                if slack < 0:
                    faults.append(f"{path}: {partition} {bus} {check} slack {match.group(4)} ns, from {match.group(6)} "
                                  f"to {match.group(7)}")
                if partition not in worst.get(check, {}) or slack < worst[check][partition][0]:
                    worst.setdefault(check, {})[partition] = (slack, bus)
        missing = [f"{partition} {bus}" for partition in PARTITIONS for bus in BUSES if (partition, bus) not in seen]
        if missing:
            faults.append(f"{path}: {heading} lacks {', '.join(missing)}")
    return worst


def check_exchange(path, text, run, faults):
    routes = {}
    lines = section_lines(text, "EXCHANGE ROUTES")
    if lines is None:
        return routes
    for line in lines:
        match = EXCHANGE.match(line)
        if not match:
            faults.append(f"{path}: unparsed line in EXCHANGE ROUTES: {line!r}")
            continue
        partition, delay, count = match.group(1), float(match.group(2)), int(match.group(3))
        routes[partition] = delay
        if count != EXCHANGE_ROUTES:
            faults.append(f"{path}: {partition} has {count} exchange routes timed, not {EXCHANGE_ROUTES}")
        if run[1] == "slow" and delay > EXCHANGE_ROUTE_LIMIT:
            faults.append(f"{path}: {partition} longest exchange route {match.group(2)} ns over {EXCHANGE_ROUTE_LIMIT} ns, "
                          f"{match.group(4)} to {match.group(5)}")
    for partition in PARTITIONS:
        if partition not in routes:
            faults.append(f"{path}: no exchange route of {partition}")
    return routes


def check_bus_routes(path, text, run, faults):
    mode, corner = run
    routes = {}
    lines = section_lines(text, "BUS ROUTES")
    if lines is None:
        return routes
    if not lines:
        faults.append(f"{path}: BUS ROUTES is empty")
        return routes
    for line in lines:
        match = BUS_ROUTE.match(line)
        if not match:
            faults.append(f"{path}: unparsed line in BUS ROUTES: {line!r}")
            continue
        partition, bus = match.group(1), match.group(2)
        if bus not in BUSES or partition not in PARTITIONS:
            faults.append(f"{path}: unknown bus or placement in BUS ROUTES: {line!r}")
            continue
        if (partition, bus) in routes:
            faults.append(f"{path}: {partition} {bus} twice in BUS ROUTES")
        if match.group(3) is None:
            routes[(partition, bus)] = None
            if (mode, bus) not in UNTIMED:
                faults.append(f"{path}: {partition} {bus} has no timed route")
            continue
        delay = float(match.group(3))
        timed, pins = int(match.group(11)), int(match.group(12))
        untimed = set(match.group(13).split(",")) if match.group(13) else set()
        routes[(partition, bus)] = (delay, match.group(5), match.group(6), match.group(7), int(match.group(9)),
                                    int(match.group(10)))
        unexpected = sorted(untimed - CONSTANT_PORTS[mode])
        if (timed < pins) != bool(untimed) or timed > pins:
            faults.append(f"{path}: {partition} {bus} times {timed} of {pins} pins, untimed {match.group(13)}")
        elif unexpected:
            faults.append(f"{path}: {partition} {bus} has no timed route through {', '.join(unexpected)}")
        if corner == "slow" and bus in PARTITION_TO_PARTITION and delay > EXCHANGE_ROUTE_LIMIT:
            faults.append(f"{path}: {partition} {bus} bus route {match.group(3)} ns over {EXCHANGE_ROUTE_LIMIT} ns, "
                          f"{match.group(6)} to {match.group(7)}")
    missing = [f"{partition} {bus}" for partition in PARTITIONS for bus in BUSES if (partition, bus) not in routes]
    if missing:
        faults.append(f"{path}: BUS ROUTES lacks {', '.join(missing)}")
    return routes


# A read segment must be timed in both modes, since the flops' data checks hold in mode shift too. Unless
# another start stands in for the integrators, every bit of each segment's end must be reached.
def check_read_path(path, text, run, faults, start):
    corner = run[1]
    found = {}
    lines = section_lines(text, "READ PATH")
    if lines is None:
        faults.append(f"{path}: no READ PATH section")
        return found
    stages = [start] + READ_STAGES[1:]
    segments = list(zip(stages, stages[1:]))
    for line in lines:
        match = READ.match(line)
        if not match:
            faults.append(f"{path}: unparsed line in READ PATH: {line!r}")
            continue
        check, segment = match.group(1), (match.group(2), match.group(3))
        if segment not in segments:
            faults.append(f"{path}: READ PATH names {segment[0]} to {segment[1]}, not a segment of the read from {start}")
            continue
        if (check, segment) in found:
            faults.append(f"{path}: read {check} {segment[0]} to {segment[1]} twice")
        if match.group(4) is None:
            found[(check, segment)] = None
            faults.append(f"{path}: read {check} {segment[0]} to {segment[1]} is untimed")
            continue
        slack, timed, ends = float(match.group(4)), int(match.group(5)), int(match.group(6))
        found[(check, segment)] = slack
        if timed > ends or (start == READ_STAGES[0] and timed != ends):
            faults.append(f"{path}: read {check} {segment[0]} to {segment[1]} reaches {timed} of {ends} endpoints")
        if corner == JUDGED[check] and slack < 0:
            faults.append(f"{path}: read {check} {segment[0]} to {segment[1]} slack {match.group(4)} ns, "
                          f"worst {match.group(7)} to {match.group(8)}")
    missing = [f"{check} {segment[0]} to {segment[1]}" for check in JUDGED for segment in segments
               if (check, segment) not in found]
    if missing:
        faults.append(f"{path}: READ PATH lacks {', '.join(missing)}")
    return found


# Every segment must reach each of its endpoints in both modes, since shift mode times the scan inputs.
def check_hold_paths(path, text, run, faults, register):
    corner = run[1]
    found = {}
    lines = section_lines(text, "HOLD PATHS")
    if lines is None:
        faults.append(f"{path}: no HOLD PATHS section")
        return found
    head = HOLD_REGISTER.match(lines[0]) if lines else None
    if not head:
        faults.append(f"{path}: HOLD PATHS does not begin with its register line")
    elif head.group(1) != register:
        faults.append(f"{path}: HOLD PATHS is of register {head.group(1)}, not {register}")
    for line in lines[1 if head else 0:]:
        match = HOLD.match(line)
        if not match or match.group(2) not in HOLD_SEGMENTS:
            faults.append(f"{path}: unparsed line in HOLD PATHS: {line!r}")
            continue
        check, segment = match.group(1), match.group(2)
        if (check, segment) in found:
            faults.append(f"{path}: {register} {check} {segment} twice")
        if match.group(3) is None:
            found[(check, segment)] = None
            faults.append(f"{path}: {register} {check} {segment} is untimed")
            continue
        slack, timed, ends = float(match.group(3)), int(match.group(4)), int(match.group(5))
        found[(check, segment)] = slack
        if timed != ends:
            faults.append(f"{path}: {register} {check} {segment} reaches {timed} of {ends} endpoints")
        if corner == JUDGED[check] and slack < 0:
            faults.append(f"{path}: {register} {check} {segment} slack {match.group(3)} ns, "
                          f"worst {match.group(6)} to {match.group(7)}")
    missing = [f"{check} {segment}" for check in JUDGED for segment in HOLD_SEGMENTS if (check, segment) not in found]
    if missing:
        faults.append(f"{path}: HOLD PATHS lacks {', '.join(missing)}")
    return found


def check(path, faults, rows, read_from, hold_register):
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
    boundary = check_boundary(path, text, run, faults)
    routes = check_exchange(path, text, run, faults)
    bus_routes = check_bus_routes(path, text, run, faults)
    read = check_read_path(path, text, run, faults, read_from) if read_from else None
    hold = check_hold_paths(path, text, run, faults, hold_register) if hold_register else None
    rows.append((run, found, skews, boundary, routes, bus_routes, read, hold))
    return run


def figure(worst):
    return f"{'?':>7} {'?':13}" if worst is None else f"{worst[0]:7.3f} {worst[1]:13}"


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--period", type=float, required=True, help="clk period of the grade that the reports time, ns")
parser.add_argument("--read-path", action="store_true", help="the reports must hold the LOOP_INTEGRAL read path")
parser.add_argument("--read-from", default=READ_STAGES[0],
                    help="registers that stand in for the integrators, on a build without their read")
parser.add_argument("--hold-paths", metavar="REGISTER",
                    help="the reports must hold the paths of this loop hold register")
args = parser.parse_args()
EXCHANGE_ROUTE_LIMIT = round(EXCHANGE_INPUT_NS - (args.period - EXCHANGE_OUTPUT_NS) - UNCERTAINTY_NS, 3)

faults = []
rows = []
seen = [check(path, faults, rows, args.read_from if args.read_path else None, args.hold_paths) for path in args.reports]
for run in RUNS:
    if run not in seen:
        faults.append(f"no report for mode {run[0]} at the {run[1]} corner")

print(f"{'mode':6} {'corner':6} {'setup':>10} {'setup TNS':>10} {'hold':>9} {'hold TNS':>9}  skew u_path0..3 (ns)")
for (mode, corner), found, skews, *_ in rows:
    setup = found.get("setup", ("?", "?"))
    hold = found.get("hold", ("?", "?"))
    skew = " ".join(skews[name][1] if name in skews else "?" for name in PARTITIONS)
    print(f"{mode:6} {corner:6} {setup[0]:>10} {setup[1]:>10} {hold[0]:>9} {hold[1]:>9}  {skew}")

print()
print("Worst boundary slack of each placement, setup at slow and hold at fast; longest exchange route at slow (ns)")
print(f"{'placement':9} {'mode':6} {'setup':>7} {'bus':13} {'hold':>7} {'bus':13} {'route':>6}")
judged = {(mode, check): boundary[check] for (mode, corner), _, _, boundary, *_ in rows
          for check in boundary if corner == JUDGED[check]}
routes = {mode: found for (mode, corner), _, _, _, found, *_ in rows if corner == "slow"}
for partition in PARTITIONS:
    for mode in ("func", "shift"):
        setup = judged.get((mode, "setup"), {}).get(partition)
        hold = judged.get((mode, "hold"), {}).get(partition)
        route = routes.get(mode, {}).get(partition)
        print(f"{partition:9} {mode:6} {figure(setup)} {figure(hold)} {'?' if route is None else f'{route:.3f}':>6}")
print()
print("Longest top route of each bus over the four placements at the slow corner (ns), and the route in mode func")
print(f"{'bus':13} {'func':>7} {'at':8} {'shift':>7} {'at':8} route")
bus_routes = {mode: found for (mode, corner), _, _, _, _, found, *_ in rows if corner == "slow"}
for bus in BUSES:
    figures = []
    route = ""
    for mode in ("func", "shift"):
        timed = [(found, partition) for (partition, name), found in bus_routes.get(mode, {}).items()
                 if name == bus and found is not None]
        if not timed:
            figures.append(f"{'untimed' if mode in bus_routes else '?':>7} {'':8}")
            continue
        longest, partition = max(timed, key=lambda item: item[0][0])
        figures.append(f"{longest[0]:7.3f} {partition:8}")
        if mode == "func":
            route = f"{longest[2]} to {longest[3]} (repeaters {longest[4]}, logic {longest[5]})"
    print(f"{bus:13} {' '.join(figures)} {route}")
if args.read_path:
    print()
    print(f"Worst slack of the read from {args.read_from}, setup at slow and hold at fast (ns)")
    print(f"{'segment':52} {'mode':6} {'setup':>8} {'hold':>8}")
    stages = [args.read_from] + READ_STAGES[1:]
    judged = {(mode, check): read for (mode, corner), *_, read, _ in rows for check in JUDGED
              if corner == JUDGED[check] and read is not None}
    for segment in zip(stages, stages[1:]):
        for mode in ("func", "shift"):
            slacks = []
            for check in JUDGED:
                if (mode, check) not in judged or (check, segment) not in judged[(mode, check)]:
                    slacks.append("?")
                else:
                    slack = judged[(mode, check)][(check, segment)]
                    slacks.append("untimed" if slack is None else f"{slack:.3f}")
            print(f"{segment[0] + ' to ' + segment[1]:52} {mode:6} {slacks[0]:>8} {slacks[1]:>8}")
if args.hold_paths:
    print()
    print(f"Worst slack of the paths of the hold register {args.hold_paths}, setup at slow and hold at fast (ns)")
    print(f"{'segment':20} {'mode':6} {'setup':>8} {'hold':>8}")
    judged = {(mode, check): hold for (mode, corner), *_, hold in rows for check in JUDGED
              if corner == JUDGED[check] and hold is not None}
    for segment in HOLD_SEGMENTS:
        for mode in ("func", "shift"):
            slacks = []
            for check in JUDGED:
                if (mode, check) not in judged or (check, segment) not in judged[(mode, check)]:
                    slacks.append("?")
                else:
                    slack = judged[(mode, check)][(check, segment)]
                    slacks.append("untimed" if slack is None else f"{slack:.3f}")
            print(f"{segment:20} {mode:6} {slacks[0]:>8} {slacks[1]:>8}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print(f"flat timing: {len(rows)} reports, every limit met")
