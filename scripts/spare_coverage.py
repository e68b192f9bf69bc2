#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^(spare_\d+)_")
FLOP = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)")
REACH_UM = 200.0
SHARE_PCT = (1.5, 2.5)                     # about 2% of the top's cells
TIE_FANOUT = 8
SCAN_AND_CLOCK = ("CLK", "SCE", "SCD")

# The loop filter keeps room for a second change like that of release 1.3, which took the one mux of
# each of three clusters.
LOOP_PREFIX = "u_loop_filter."
LOOP_CLUSTERS = 3

# CLUSTER MIX
# What a metal fix in the top may need, by kind: the pattern on the cell's name and the count.
MIX = [
    ("scan flop with reset", re.compile(r"^sg13g2_sdfrbpq?_\d+$"), 2),
    ("nand2", re.compile(r"^sg13g2_nand2_\d+$"), 2),
    ("nor2", re.compile(r"^sg13g2_nor2_\d+$"), 2),
    ("inverter", re.compile(r"^sg13g2_inv_\d+$"), 2),
    ("mux2", re.compile(r"^sg13g2_mux2_\d+$"), 1),
    ("xor2", re.compile(r"^sg13g2_xor2_\d+$"), 1),
    ("and-or-invert", re.compile(r"^sg13g2_a\d+oi_\d+$"), 1),
    ("or-and-invert", re.compile(r"^sg13g2_o\d+ai_\d+$"), 1),
    ("buffer", re.compile(r"^sg13g2_buf_\d+$"), 1),
    ("tie cell", TIE, 1),
]

# REGIONS
# Where a change is likeliest, by the modules' register names; the rest of the top is compared.
REGIONS = [
    ("register file and AXI slave", ("u_regfile.", "u_axi_slave.")),
    ("loop filters and phase tracker", ("u_loop_filter.", "u_phase_tracker.")),
    ("deskew and framer", ("u_deskew.", "u_framer.")),
]


class Unread(Exception):
    pass


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def show(name):
    return name.replace("\\", "")


# LEF
# Cell sizes and pin directions; the rest of each file is skipped.
def read_lef(paths):
    cells = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise Unread(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
                use = re.search(r"USE (\w+) ;", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else ""
            cells[name] = ((float(size.group(1)), float(size.group(2))), pins)
    if not cells:
        raise Unread("the LEFs hold no macro")
    return cells


# DEF
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise Unread(f"{path}: no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        raise Unread(f"{path}: {name} announces {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unread(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unread(f"{path}: unparsed component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise Unread(f"{path}: component {show(name)} is not placed")
        components[name] = (master, int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    connections = defaultdict(list)                # net: [(instance, pin)]
    pins_on = {}                                   # (instance, pin): net
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unread(f"{path}: unparsed net '{statement[:60]}'")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections[name].append((instance, pin))
            pins_on[(instance, pin)] = name
    return components, connections, pins_on


# EDIT LIST
# After a metal-only ECO the spare pins that it names are on their new nets; every other spare pin,
# those of the used cells included, keeps its tie or stays open.
def read_edits(path):
    used = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] in ("move", "register"):
            continue
        if words[0] != "connect" or len(words) != 5:
            raise Unread(f"{path}:{number}: unparsed line '{line.strip()}'")
        used.setdefault(words[1], {})[words[2]] = words[4]
    if not used:
        raise Unread(f"{path}: no spare pin is connected")
    return used


# CHECKS
def check(args):
    cells = read_lef(args.lef)
    components, connections, pins_on = read_def(args.def_path)
    used = read_edits(args.used) if args.used else {}
    failures = []
    lines = []

    missing = sorted({master for master, _, _ in components.values() if master not in cells and not master.startswith("jtr_") and not master.startswith("RM_")})
    if missing:
        raise Unread(f"the LEFs have no cell {', '.join(missing[:5])}")

    def box(name):
        master, x, y = components[name]
        width, height = cells[master][0]
        return x, y, x + width, y + height

    clusters = defaultdict(list)
    top_cells = 0
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(name)
        elif master in cells and not LEFT_OUT.match(master) and cells[master][1]:
            top_cells += 1
    if not clusters:
        raise Unread(f"{args.def_path}: no spare cells (instances named spare_*)")
    spares = sum(len(names) for names in clusters.values())

    # Mix
    complete = {}
    kinds = Counter()
    for cluster, names in sorted(clusters.items()):
        masters = Counter(components[name][0] for name in names)
        kinds.update(masters)
        short = []
        for kind, pattern, count in MIX:
            found = sum(number for master, number in masters.items() if pattern.match(master))
            if found < count:
                short.append(f"{kind} {found} of {count}")
        if short:
            failures.append(f"{cluster} incomplete: {', '.join(short)}")
        elif any(name in used for name in names):
            continue
        else:
            boxes = [box(name) for name in names]
            complete[cluster] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    # Tie-offs: inputs on the own cluster's tie nets, tie nets on spare inputs of that cluster alone,
    # outputs open.
    tie_nets = defaultdict(set)
    for cluster, names in clusters.items():
        for name in names:
            master = components[name][0]
            if TIE.match(master):
                for pin, direction in cells[master][1].items():
                    if direction == "OUTPUT" and (name, pin) in pins_on:
                        tie_nets[cluster].add(pins_on[(name, pin)])
    untied, driven, scan_and_clock, misused = [], [], [], []
    unknown = sorted(name for name in used if name not in components or not SPARE.match(name))
    if unknown:
        raise Unread(f"the edit list names {', '.join(unknown[:4])}, which is no spare cell of the DEF")
    for cluster, names in sorted(clusters.items()):
        for name in sorted(names):
            master = components[name][0]
            if TIE.match(master):
                continue
            for pin, direction in sorted(cells[master][1].items()):
                net = pins_on.get((name, pin))
                if pin in used.get(show(name), {}):
                    if net is None or show(net) != used[show(name)][pin]:
                        misused.append(f"{show(name)}/{pin} on {show(net) if net else 'no net'}, not {used[show(name)][pin]}")
                    continue
                if direction == "INPUT" and net not in tie_nets[cluster]:
                    untied.append(f"{show(name)}/{pin} on {show(net) if net else 'no net'}")
                    if pin in SCAN_AND_CLOCK:
                        scan_and_clock.append(f"{show(name)}/{pin}")
                elif direction == "OUTPUT" and net and len(connections[net]) > 1:
                    loads = [f"port {other}" if instance == "PIN" else f"{show(instance)}/{other}"
                             for instance, other in connections[net] if instance != name]
                    driven.append(f"{show(name)}/{pin} drives {show(net)} ({', '.join(loads[:3])})")
    strays, crowded = [], []
    for cluster, nets in sorted(tie_nets.items()):
        for net in sorted(nets):
            loads = [(instance, pin) for instance, pin in connections[net] if not TIE.match(components.get(instance, ("",))[0])]
            strays += [f"{show(net)} reaches {show(instance)}/{pin}" for instance, pin in loads
                       if not instance.startswith(cluster + "_")]
            if len(loads) > TIE_FANOUT:
                crowded.append(f"{show(net)} with {len(loads)} loads")
    for noun, what, found in (("used spare pin", "not as the edit list says", misused),
                              ("spare input", "off its cluster's tie nets", untied),
                              ("spare output", "connected", driven),
                              ("spare tie load", "beyond its cluster", strays),
                              ("spare tie net", f"over {TIE_FANOUT} loads", crowded)):
        if found:
            failures.append(f"{plural(len(found), noun)} {what}: {'; '.join(found[:4])}")

    # Size
    share = 100.0 * spares / top_cells if top_cells else 0.0
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        failures.append(f"spare cells {share:.2f}% of the top's cells, outside {SHARE_PCT[0]}% to {SHARE_PCT[1]}%")

    # Reach
    registers = sorted(name for name, (master, _, _) in components.items() if FLOP.match(master) and not SPARE.match(name))
    if not registers:
        raise Unread(f"{args.def_path}: no top register")
    reach = {}
    for name in registers:
        x1, y1, x2, y2 = box(name)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = [math.hypot(max(a1 - x, 0, x - a2), max(b1 - y, 0, y - b2)) for a1, b1, a2, b2 in complete.values()]
        reach[name] = (min(distances) if distances else math.inf, sum(1 for d in distances if d <= REACH_UM), x, y)
    far = sorted((name for name in registers if reach[name][0] > REACH_UM), key=lambda name: -reach[name][0])
    if far and not used:
        failures.append(f"{plural(len(far), 'top register')} over {REACH_UM:.0f} um from a complete cluster: "
                        + "; ".join(f"{show(name)} at {reach[name][0]:.1f} um" for name in far[:4]))
    loop = [name for name in registers if show(name).startswith(LOOP_PREFIX)]
    if not loop:
        raise Unread(f"{args.def_path}: no register of the loop filter")
    short = sorted((name for name in loop if reach[name][1] < LOOP_CLUSTERS), key=lambda name: reach[name][1])
    if short and not used:
        failures.append(f"{plural(len(short), 'loop filter register')} within {REACH_UM:.0f} um of fewer than {LOOP_CLUSTERS} complete clusters: "
                        + "; ".join(f"{show(name)} with {reach[name][1]}" for name in short[:4]))

    # REPORT
    lines.append(f"SPARE CELLS {args.def_path}")
    if used:
        lines.append(f"used: {len(used)} spare cells as the edit list {args.used} says: "
                     + ", ".join(f"{name} ({components[name][0]})" for name in sorted(used)))
        lines.append("A cluster with a used cell no longer counts as complete, and the reach below is that of the clusters left.")
    lines.append(f"clusters: {len(clusters)}, complete {len(complete)}")
    lines.append(f"spare cells: {spares}, top cells {top_cells} (fill, decap and antenna diodes aside), share {share:.2f}%")
    lines.append("cells by type: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    lines.append(f"tie-offs: {len(untied)} spare inputs off their cluster's tie nets, {len(scan_and_clock)} of them flop clock or scan pins, "
                 f"{len(driven)} spare outputs connected, {len(strays)} tie loads beyond the cluster, {len(crowded)} tie nets over {TIE_FANOUT}")
    worst = max(registers, key=lambda name: reach[name][0])
    lines.append(f"reach: {len(registers)} top registers, {len(far)} over {REACH_UM:.0f} um, farthest {show(worst)} "
                 f"at {reach[worst][2]:.2f} {reach[worst][3]:.2f}, {reach[worst][0]:.1f} um from a complete cluster")
    fewest = min(reach[name][1] for name in loop)
    lines.append(f"loop filter: {len(loop)} registers, {len(short)} within {REACH_UM:.0f} um of fewer than {LOOP_CLUSTERS} complete clusters, "
                 f"fewest {fewest}")
    lines.append("CLUSTERS")
    for cluster, names in sorted(clusters.items()):
        boxes = [box(name) for name in names]
        state = "complete" if cluster in complete else \
            "used: " + ", ".join(show(name) for name in sorted(names) if show(name) in used) if any(show(name) in used for name in names) else "incomplete"
        lines.append(f"{cluster} at {min(b[0] for b in boxes):.2f} {min(b[1] for b in boxes):.2f}, {len(names)} cells, {state}")
    lines.append("REGIONS")
    lines.append("Clusters within reach of each register, on average, by module; every likely region must be denser than the rest.")
    claimed = set()
    means = []
    for region, prefixes in REGIONS:
        members = [name for name in registers if show(name).startswith(prefixes)]
        claimed.update(members)
        lines.append(region_line(region, members, reach))
        means.append((region, mean_reached(members, reach)))
    rest = [name for name in registers if name not in claimed]
    lines.append(region_line("rest of the top", rest, reach))
    rest_mean = mean_reached(rest, reach)
    for region, mean in means:
        if mean is None:
            failures.append(f"region {region} has no registers")
        elif rest_mean is not None and mean <= rest_mean:
            failures.append(f"region {region} not denser than the rest of the top: {mean:.2f} against {rest_mean:.2f} clusters within {REACH_UM:.0f} um")
    lines += [f"FAIL {failure}" for failure in failures]
    if used:
        reach_text = f"{len(far)} top registers over {REACH_UM:.0f} um from a complete cluster, farthest {reach[worst][0]:.1f} um"
        verdict = f"spare-cells: FAIL, {'; '.join(failures)}" if failures else \
            f"spare-cells: PASS, {len(used)} spare cells used as listed and every other spare pin on its tie, {len(complete)} complete clusters left, {reach_text}"
    else:
        verdict = f"spare-cells: FAIL, {'; '.join(failures)}" if failures else \
            f"spare-cells: PASS, {len(complete)} complete clusters, {share:.2f}% of the top's cells, every top register within {REACH_UM:.0f} um"
    lines.append(verdict)
    return lines, not failures


def mean_reached(members, reach):
    return sum(reach[name][1] for name in members) / len(members) if members else None


def region_line(region, members, reach):
    if not members:
        return f"region {region}: no registers"
    mean = sum(reach[name][1] for name in members) / len(members)
    nearest = sum(reach[name][0] for name in members) / len(members)
    return f"region {region}: {len(members)} registers, {mean:.2f} clusters within {REACH_UM:.0f} um, nearest {nearest:.1f} um on average"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs")
    parser.add_argument("--used", help="edit list of a metal-only ECO, whose connect lines name the spare pins in use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines, passed = check(args)
    except Unread as error:
        lines, passed = [f"FAIL cannot run: {error}", f"spare-cells: FAIL, cannot run: {error}"], False
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
