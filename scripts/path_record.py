#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

LEVELS = {"jtr_path": "``jtr_path`` alone, with its own SDC",
          "jtr_top": "``jtr_top`` with the partition's timing views",
          "flat": "Flat, both levels' netlists and SPEF"}
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SRAM_CELL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION_CELL = "jtr_path"
SRAM_HOLD_BUDGET = 1.1
HOLD_UNCERTAINTY = 0.05

HEAD = re.compile(r"^RECORD (\w+) (\w+) (\w+) period ([\d.]+)$")
WORST = re.compile(r"^worst setup (-?[\d.]+|INF) hold (-?[\d.]+|INF)$")
PATH = re.compile(r"^path (setup|hold) (\d+) slack (-?[\d.]+) group (\S+(?: \S+)*?) start (\S+) (\S+) (input|output) "
                  r"end (\S+) (\S+) (input|output) launch (-?[\d.]+|none) capture (-?[\d.]+) crpr (-?[\d.]+) "
                  r"margin (-?[\d.]+)$")
POINT = re.compile(r"^point (\S+) (\S+) (input|output) (-?[\d.]+)$")
FAILING = re.compile(r"^failing (\d+)$")
SRAM = re.compile(r"^sram (\S+) pins (\d+) worst (-?[\d.]+) at (\S+) requirement (-?[\d.]+) highest (-?[\d.]+) at (\S+) "
                  r"slack (-?[\d.]+) clock_slew ([\d.]+)$")


class Unread(Exception):
    pass


def read_session(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}")
    head = HEAD.match(lines[0]) if lines else None
    if not head:
        raise Unread(f"{path}: no RECORD heading")
    if lines[-1] != "END":
        raise Unread(f"{path}: cut short, no END line")
    session = {"level": head.group(1), "mode": head.group(2), "corner": head.group(3),
               "period": float(head.group(4)), "paths": [], "srams": [], "failing": None, "worst": None}
    for line in lines[1:-1]:
        if match := PATH.match(line):
            fields = match.groups()
            session["paths"].append({
                "check": fields[0], "rank": int(fields[1]), "slack": float(fields[2]), "group": fields[3],
                "start": fields[4], "start_cell": fields[5], "end": fields[7], "end_cell": fields[8],
                "launch": None if fields[10] == "none" else float(fields[10]), "capture": float(fields[11]),
                "crpr": float(fields[12]), "margin": float(fields[13]), "points": []})
        elif match := POINT.match(line):
            if not session["paths"]:
                raise Unread(f"{path}: a point before any path")
            pin, cell, direction, arrival = match.groups()
            session["paths"][-1]["points"].append((pin, cell, direction, float(arrival)))
        elif match := WORST.match(line):
            session["worst"] = match.groups()
        elif match := FAILING.match(line):
            session["failing"] = int(match.group(1))
        elif match := SRAM.match(line):
            fields = match.groups()
            session["srams"].append({
                "instance": fields[0], "pins": int(fields[1]), "worst": float(fields[2]), "worst_pin": fields[3],
                "requirement": float(fields[4]), "highest": float(fields[5]), "highest_pin": fields[6],
                "highest_slack": float(fields[7]), "clock_slew": float(fields[8])})
        else:
            raise Unread(f"{path}: unparsed line {line!r}")
    if session["worst"] is None:
        raise Unread(f"{path}: no worst slack line")
    for entry in session["paths"]:
        if not entry["points"]:
            raise Unread(f"{path}: path {entry['rank']} to {entry['end']} has no points")
    return session


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def is_hold_cell(pin, cell):
    return "dlygate" in cell or re.search(r"(^|/)hold\d+$", instance(pin) or "") is not None


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv)_\d+$", cell) is not None


# CLASSIFICATION
# The data path is split into the launching element's delay, logic cells, repeaters (buffers and
# inverters), hold cells (delay cells and the hold repair's buffers) and wire, from the arrival at
# each pin. A cell's arc runs from its input pin to its output pin on the path, and every other step
# is a net.
def analyse(entry):
    points = entry["points"]
    terms = defaultdict(float)
    depth = {"logic": 0, "repeaters": 0, "hold": 0}
    first_arrival = points[0][3]
    capture = entry["capture"]
    if entry["start_cell"] == "port":
        terms["port budget"] = first_arrival - capture
    else:
        launch_delay = first_arrival - entry["launch"]
        if entry["start_cell"] == SRAM_CELL:
            terms["SRAM clock-to-output"] = launch_delay
        elif entry["start_cell"] == PARTITION_CELL:
            terms["partition clock-to-output"] = launch_delay
        else:
            terms["logic"] = launch_delay
    for (pin_before, cell_before, direction_before, arrival_before), (pin, cell, direction, arrival) in zip(points, points[1:]):
        step = arrival - arrival_before
        if direction_before == "input" and direction == "output" and instance(pin) == instance(pin_before):
            if is_hold_cell(pin, cell):
                terms["hold cells"] += step
                depth["hold"] += 1
            elif is_repeater(cell):
                terms["repeaters"] += step
                depth["repeaters"] += 1
            elif cell in (SRAM_CELL, PARTITION_CELL):
                raise Unread(f"a path through {cell} at {pin}")
            else:
                terms["logic"] += step
                depth["logic"] += 1
        else:
            terms["wire"] += step
    if entry["end_cell"] == "port" and entry["check"] == "setup":
        terms["port budget"] += entry["margin"]
    # Skew as it costs slack, net of the reconvergence credit.
    skew = 0.0
    if entry["start_cell"] != "port":
        lead = entry["launch"] - capture
        skew = (lead if entry["check"] == "setup" else -lead) - abs(entry["crpr"])
    if entry["check"] == "setup":
        cost = {"clock skew": skew} if skew > 0 else {}
        candidates = {"logic": terms["logic"], "wire": terms["wire"] + terms["repeaters"], **cost}
        for name in ("SRAM clock-to-output", "partition clock-to-output", "port budget"):
            if name in terms:
                candidates[name] = terms[name]
        cause = max(sorted(candidates), key=lambda name: candidates[name])
    else:
        against = {"clock skew": skew}
        holder = {SRAM_CELL: "SRAM hold time", PARTITION_CELL: "partition hold time"}.get(entry["end_cell"], "hold time")
        against[holder] = entry["margin"]
        if depth["hold"]:
            cause = "hold fixing"
        elif max(against.values()) > HOLD_UNCERTAINTY:
            cause = max(sorted(against), key=lambda name: against[name])
        else:
            data = {"logic": terms["logic"], "wire": terms["wire"] + terms["repeaters"]}
            cause = max(sorted(data), key=lambda name: data[name])
    return terms, depth, skew, cause


def picoseconds(value):
    return f"{1000 * value:.0f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(name):
    return f"``{name}``"


def path_rows(paths):
    rows = []
    for entry in paths:
        terms, depth, skew, cause = analyse(entry)
        split = [f"logic {picoseconds(terms['logic'])}", f"wire {picoseconds(terms['wire'] + terms['repeaters'])}"]
        for name in ("SRAM clock-to-output", "partition clock-to-output", "hold cells", "port budget"):
            if name in terms:
                split.append(f"{name} {picoseconds(terms[name])}")
        split.append(f"skew {picoseconds(skew)}")
        rows.append([str(entry["rank"]), f"{entry['slack']:.3f}", literal(entry["start"]), literal(entry["end"]),
                     f"{depth['logic']} / {depth['repeaters']} / {depth['hold']}", ", ".join(split), cause])
    return rows


# Failing paths fall into families: the same registers in every placement and at every bit.
def family(pin):
    name = re.sub(r"^u_path\d/", "u_path*/", pin)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_/\w+$", "", name)
    return name


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:16]


parser = argparse.ArgumentParser()
parser.add_argument("--sessions", nargs="+", required=True, help="one file for each level, mode and corner")
parser.add_argument("--faster", nargs=2, required=True, metavar=("SLOW", "FAST"), help="flat at the faster clock")
parser.add_argument("--inputs", nargs="+", required=True, help="files whose hashes the record lists")
parser.add_argument("--build", required=True, help="the build that the record names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    sessions = {}
    for path in args.sessions:
        session = read_session(path)
        sessions[(session["level"], session["mode"], session["corner"])] = session
    missing = [" ".join(key) for key in ((level, mode, corner) for level in LEVELS for mode in MODES for corner in CORNERS)
               if key not in sessions]
    if missing:
        raise Unread(f"no session for {', '.join(missing)}")
    for (level, mode, corner), session in sessions.items():
        expected = 5 if mode == "func" else 1
        if len(session["paths"]) != expected:
            raise Unread(f"{level} {mode} {corner}: {len(session['paths'])} paths, not {expected}")
        if mode == "func" and not session["srams"]:
            raise Unread(f"{level} {mode} {corner}: no SRAM hold lines")
    faster = [read_session(path) for path in args.faster]
    if [(session["level"], session["mode"], session["corner"]) for session in faster] != [("flat", "func", "slow"),
                                                                                            ("flat", "func", "fast")]:
        raise Unread("the faster sessions are not flat func at slow and fast")
    for session in faster:
        if session["failing"] is None or session["failing"] != len(session["paths"]):
            raise Unread(f"the faster {session['corner']} session lists {len(session['paths'])} paths for "
                         f"{session['failing']} failing endpoints")
    hashes = [(path, digest(path)) for path in args.inputs]
    analysed = {key: path_rows(session["paths"]) for key, session in sessions.items()}
except (Unread, OSError) as error:
    print(f"FAIL {error}")
    sys.exit(1)

period = sessions[("flat", "func", "slow")]["period"]
faster_slow, faster_fast = faster

lines = [
    f".. Generated by scripts/path_record.py (make path-record) from {args.build}. Do not edit.",
    "",
    "Closed timing paths",
    "===================",
    "",
    f"The block is timed at {period:.3f} ns in mode ``func`` and at the shift clock in mode ``shift``, setup at",
    "the slow corner and hold at the fast corner, three ways. The partition is timed alone with its own SDC, the",
    "top with the partition's timing views in its four placements, as sign-off times it, and the whole block flat",
    "with both levels' routed netlists and SPEF, as flat timing does. Each table gives the five worst endpoints of",
    "mode ``func`` and the worst of mode ``shift``, one path each. Slacks are in ns and the split of each path",
    "in ps. The parasitics are the flow's own extraction of each level at each corner, not sign-off's, so the",
    "figures can differ from sign-off's by some tens of ps.",
    "",
]

rows = []
for level in LEVELS:
    for mode in MODES:
        slow, fast = sessions[(level, mode, "slow")], sessions[(level, mode, "fast")]
        rows.append([LEVELS[level], mode, f"{slow['period']:.3f}", f"{float(slow['worst'][0]):.3f}",
                     f"{float(fast['worst'][1]):.3f}"])
lines += list_table("Worst slack of each timing (ns)",
                    ["Timing", "Mode", "Period (ns)", "Setup, slow", "Hold, fast"], rows, [40, 8, 10, 10, 10])

lines += [
    "Classification",
    "--------------",
    "",
    "Depth counts the cells on the data path after the launching register or macro as logic cells, repeaters",
    "(buffers and inverters) and hold cells (delay cells and the buffers that hold repair adds, named",
    "``hold`` with a number). The path's delay is split into logic (the launching register's clock-to-output",
    "and the logic cells), wire (nets and repeaters), the clock-to-output of an SRAM or of the partition's timing",
    "view where one launches the path, hold cells, and the port budget where the path starts or ends at a port",
    "(the port's arrival less the capturing clock's, plus an output's external delay). Skew is the launching",
    "clock's arrival less the capturing clock's for setup and the reverse for hold, less the reconvergence",
    "credit, so that a positive skew costs slack.",
    "",
    "A setup path is limited by the largest of logic, wire, SRAM or partition clock-to-output, port budget and",
    "a positive skew. A hold path with hold cells is limited by hold fixing. Otherwise it is limited by clock",
    "skew or by the endpoint's hold time (an SRAM's or the partition view's, where it ends at one), whichever",
    f"is larger, once that is over the {1000 * HOLD_UNCERTAINTY:.0f} ps hold uncertainty, and else by its own short",
    "logic or wire.",
    "",
]

header = ["Rank", "Slack", "Startpoint", "Endpoint", "Logic / repeaters / hold cells", "Split (ps)", "Limit"]
widths = [4, 6, 28, 28, 8, 24, 10]
for level, title in LEVELS.items():
    lines += [title, "-" * len(title), ""]
    for mode in MODES:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            count = "Five worst" if mode == "func" else "Worst"
            lines += list_table(f"{count} {check} paths, mode {mode}, {corner} corner", header,
                                analysed[(level, mode, corner)], widths)

lines += [
    "Hold into the SRAMs",
    "-------------------",
    "",
    f"Hold into the SRAMs is budgeted at {SRAM_HOLD_BUDGET} ns of hold time, from the slow Liberty. The table gives",
    "each SRAM's worst hold slack over its timed input pins, flat, with the library's hold time at that pin, and",
    "the highest hold time over its pins, which follows the slew at its clock pin. Only pins that a path",
    "reaches are counted, so the tied bit masks and BIST inputs are left out.",
    "",
]
rows = []
for corner in ("fast", "slow"):
    for sram in sessions[("flat", "func", corner)]["srams"]:
        rows.append([literal(sram["instance"]), corner, str(sram["pins"]), f"{sram['worst']:.3f}",
                     literal(sram["worst_pin"].rsplit("/", 1)[1]), f"{sram['requirement']:.3f}",
                     f"{sram['highest']:.3f} ({literal(sram['highest_pin'].rsplit('/', 1)[1])})",
                     f"{SRAM_HOLD_BUDGET - sram['highest']:+.3f}", f"{sram['clock_slew']:.3f}"])
lines += list_table("Hold into each SRAM, flat, mode func (ns)",
                    ["SRAM", "Corner", "Pins timed", "Worst hold slack", "At pin", "Hold time there",
                     "Highest hold time", "Budget less highest", "Clock slew"], rows, [30, 6, 6, 8, 10, 8, 14, 8, 6])

faster_period = faster_slow["period"]
lines += [
    "At a clock 10% faster",
    "---------------------",
    "",
    f"The flat block is timed again with ``clk`` at {faster_period:.3f} ns, defined anew after the SDC, so that ``aclk``",
    "follows at twice the period. The port budgets keep their values in ns. The table groups the failing setup",
    "endpoints at the slow corner by limit and by family (the same registers in every placement and at every",
    "bit), one path to each endpoint.",
    "",
]
rows = [["setup, slow", f"{float(faster_slow['worst'][0]):.3f}", str(faster_slow["failing"])],
        ["hold, fast", f"{float(faster_fast['worst'][1]):.3f}", str(faster_fast["failing"])]]
lines += list_table(f"Flat timing at {faster_period:.3f} ns", ["Check", "Worst slack (ns)", "Failing endpoints"], rows)

groups = defaultdict(list)
try:
    for entry in faster_slow["paths"]:
        _, _, _, cause = analyse(entry)
        groups[(cause, family(entry["start"]), family(entry["end"]))].append(entry)
except Unread as error:
    print(f"FAIL {error}")
    sys.exit(1)
rows = []
by_cause = defaultdict(int)
for (cause, start, end), entries in sorted(groups.items(), key=lambda item: (min(e["slack"] for e in item[1]), item[0])):
    by_cause[cause] += len(entries)
    placements = sorted({match.group(0) for entry in entries for match in [re.match(r"u_path\d", entry["end"])] if match})
    rows.append([cause, literal(start), literal(end), str(len(entries)), f"{min(entry['slack'] for entry in entries):.3f}",
                 ", ".join(placements) if placements else "top"])
if rows:
    lines += list_table("Failing setup endpoints by limit and family, slow corner",
                        ["Limit", "Start", "End", "Endpoints", "Worst slack", "Placements"], rows, [10, 30, 30, 8, 8, 12])
    lines += ["By limit: " + ", ".join(f"{cause} {count}" for cause, count in sorted(by_cause.items(),
                                                                               key=lambda item: -item[1])) + ".", ""]
else:
    lines += ["No setup endpoint fails.", ""]

lines += ["Inputs", "------", ""]
lines += list_table("Files read, by the first 16 hex digits of their SHA-256", ["File", "SHA-256"],
                    [[literal(path), literal(value)] for path, value in hashes])

with open(args.out, "w") as file:
    file.write("\n".join(lines).rstrip("\n") + "\n")

for level in LEVELS:
    for mode in MODES:
        print(f"{level:9} {mode:6} setup {sessions[(level, mode, 'slow')]['worst'][0]:>8} "
              f"hold {sessions[(level, mode, 'fast')]['worst'][1]:>8}")
print(f"record, no limit, at {faster_period:.3f} ns (10% faster): setup {faster_slow['worst'][0]} ns, {faster_slow['failing']} failing endpoints, "
      + ", ".join(f"{cause} {count}" for cause, count in sorted(by_cause.items(), key=lambda item: -item[1])))
print(f"record: {args.out}")
