#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import tomllib

PARTITIONS = ["u_path0", "u_path1", "u_path2", "u_path3"]
BUSES = ["west_samples", "exchange_in", "exchange_out", "stream", "timing_error", "phase_update", "config_write",
         "config_read", "resets", "scan"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]
LIMIT = 0.020

PIN = re.compile(r"^pin (u_path\d)/(\S+) (\w+) setup (\S+) hold (\S+)$")
CLOCK = re.compile(r"^clock (u_path\d) (-?[\d.]+)$")
PORT = re.compile(r"^port (\S+) (-?[\d.]+)$")
NUMBER = re.compile(r"^-?\d+\.\d+$")


class Unread(Exception):
    pass


def read_session(path, timing, corner):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}")
    if not lines or lines[0] != f"VIEWS {timing} {corner} func":
        raise Unread(f"{path}: no heading for {timing} timing at the {corner} corner")
    if lines[-1] != "END":
        raise Unread(f"{path}: cut short, no END line")
    pins, clocks, ports = {}, {}, {}
    for line in lines[1:-1]:
        if match := PIN.match(line):
            partition, pin, bus, setup, hold = match.groups()
            values = []
            for value in (setup, hold):
                if value != "untimed" and not NUMBER.match(value):
                    raise Unread(f"{path}: unread slack in {line!r}")
                values.append(None if value == "untimed" else float(value))
            if bus not in BUSES:
                raise Unread(f"{path}: unknown bus in {line!r}")
            pins[(partition, pin)] = (bus, dict(zip(CHECKS, values)))
        elif match := CLOCK.match(line):
            clocks[match.group(1)] = float(match.group(2))
        elif match := PORT.match(line):
            ports[match.group(1)] = float(match.group(2))
        else:
            raise Unread(f"{path}: unparsed line {line!r}")
    for partition in PARTITIONS:
        if partition not in clocks:
            raise Unread(f"{path}: no clock arrival of {partition}")
        for bus in BUSES:
            if not any(key[0] == partition and value[0] == bus for key, value in pins.items()):
                raise Unread(f"{path}: no pin of {partition} {bus}")
    if not ports:
        raise Unread(f"{path}: no input port arrivals")
    return pins, clocks, ports


def read_exceptions(path):
    try:
        with open(path, "rb") as file:
            table = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unread(f"{path}: {error}")
    exceptions = {}
    for entry in table.get("exception", []):
        if set(entry) != {"bus", "check", "limit_ns", "reason"} or entry["bus"] not in BUSES \
                or entry["check"] not in CHECKS or not entry["reason"].strip():
            raise Unread(f"{path}: unread exception {entry!r}")
        exceptions[(entry["bus"], entry["check"])] = entry
    if set(table) - {"exception"}:
        raise Unread(f"{path}: unknown tables {sorted(set(table) - {'exception'})}")
    return exceptions


# The most optimistic pin of each bus, placement, corner and check: the view's slack less the flat slack.
# A pin that the view leaves untimed while flat timing times it counts as infinitely optimistic.
def compare(views, flat):
    worst = {}
    untimed = {}
    if set(views) != set(flat):
        raise Unread(f"the sessions list different pins: {sorted(set(views) ^ set(flat))[:5]}")
    for key, (bus, view_slacks) in views.items():
        partition, pin = key
        for check in CHECKS:
            view, reference = view_slacks[check], flat[key][1][check]
            if view is None and reference is None:
                untimed.setdefault(f"{partition}/{pin}", []).append(check)
                continue
            if reference is None:
                difference = float("-inf")
            elif view is None:
                difference = float("inf")
            else:
                difference = view - reference
            slot = (bus, partition, check)
            if slot not in worst or difference > worst[slot][0]:
                worst[slot] = (difference, pin, view, reference)
    return worst, untimed


def picoseconds(value):
    if value == float("inf"):
        return "view untimed"
    if value == float("-inf"):
        return "flat untimed"
    return f"{1000 * value:+.1f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:16]


parser = argparse.ArgumentParser()
for corner in CORNERS:
    parser.add_argument(f"--views-{corner}", required=True, help="slack through every partition pin, top with views")
    parser.add_argument(f"--flat-{corner}", required=True, help="slack through every partition pin, flat")
parser.add_argument("--exceptions", required=True)
parser.add_argument("--liberty", nargs=2, required=True, metavar=("SLOW", "FAST"), help="views that were read")
parser.add_argument("--inputs", nargs="+", required=True, help="layout files whose hashes the record lists")
parser.add_argument("--build", required=True, help="the build that the record names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    exceptions = read_exceptions(args.exceptions)
    results = {}
    offsets = {}
    for corner in CORNERS:
        views, view_clocks, view_ports = read_session(getattr(args, f"views_{corner}"), "views", corner)
        flat, flat_clocks, flat_ports = read_session(getattr(args, f"flat_{corner}"), "flat", corner)
        results[corner] = compare(views, flat)
        if set(view_ports) != set(flat_ports):
            raise Unread(f"the sessions list different input ports at the {corner} corner")
        offsets[corner] = ({partition: view_clocks[partition] - flat_clocks[partition] for partition in PARTITIONS},
                           [view_ports[port] - flat_ports[port] for port in view_ports])
    hashes = [(path, digest(path)) for path in args.liberty + args.inputs + [args.exceptions]]
except (Unread, OSError) as error:
    print(f"FAIL {error}")
    sys.exit(1)

# VERDICT
# A bus fails where its most optimistic pin in any placement is over the limit, or over its exception's own limit.
faults = []
summary = []
for bus in BUSES:
    for check in CHECKS:
        exception = exceptions.get((bus, check))
        limit = exception["limit_ns"] if exception else LIMIT
        row = [f"``{bus}``", check]
        verdict = "met"
        for corner in CORNERS:
            worst, _ = results[corner]
            slots = [worst[(bus, partition, check)] + (partition,) for partition in PARTITIONS
                     if (bus, partition, check) in worst]
            if not slots:
                row.append("untimed")
                continue
            difference, pin, view, reference, partition = max(slots, key=lambda slot: slot[0])
            row.append(f"{picoseconds(difference)} (``{partition}/{pin}``)")
            if difference > limit:
                verdict = "over"
                faults.append(f"{bus} {check} at the {corner} corner: the view is {picoseconds(difference)} ps "
                              f"optimistic at {partition}/{pin} (view {view}, flat {reference}), "
                              f"limit {1000 * limit:.0f} ps")
        if exception and verdict == "met":
            verdict = "met, exception"
        row += [f"{1000 * limit:.0f}", verdict]
        summary.append(row)

# RECORD
lines = [
    f".. Generated by scripts/check_views.py (make check-views) from {args.build}. Do not edit.",
    "",
    "Partition views against flat timing",
    "===================================",
    "",
    "The top is timed twice in mode ``func`` at each corner, with the same top netlist, SPEF and SDC. One",
    "session reads the partition's Liberty view in each of the four placements, as sign-off times the top,",
    "and the other reads the partition's routed netlist and SPEF, as flat timing does. Both give the worst",
    "setup and hold slack through every partition pin. Each figure below is the view's slack less the flat",
    "slack, in ps, at the most optimistic pin of a bus over the four placements, so a positive figure means",
    f"that the view is optimistic. A bus fails beyond {1000 * LIMIT:.0f} ps, or beyond the limit of its listed",
    "exception. Mode ``shift`` is not compared, since the views are written in mode ``func``.",
    "",
]
lines += list_table("Most optimistic pin of each bus, view less flat (ps)",
                    ["Bus", "Check", "Slow", "Fast", "Limit (ps)", "Verdict"], summary, [14, 6, 30, 30, 6, 8])

lines += ["Common offsets", "--------------", "",
          "These offsets between the two sessions reach every path of a kind alike.", ""]
rows = []
for corner in CORNERS:
    clocks, ports = offsets[corner]
    rows.append([corner] + [f"{1000 * clocks[partition]:+.1f}" for partition in PARTITIONS]
                + [f"{1000 * min(ports):+.1f} to {1000 * max(ports):+.1f}"])
lines += list_table("Clock pin and input port arrival, views session less flat (ps)",
                    ["Corner"] + [f"``{partition}/clk``" for partition in PARTITIONS] + ["Top input ports"], rows)

lines += ["Placements", "----------", ""]
for corner in CORNERS:
    worst, untimed = results[corner]
    rows = []
    for bus in BUSES:
        for check in CHECKS:
            cells = []
            for partition in PARTITIONS:
                slot = worst.get((bus, partition, check))
                cells.append(picoseconds(slot[0]) if slot else "untimed")
            rows.append([f"``{bus}``", check] + cells)
    lines += list_table(f"Most optimistic pin at the {corner} corner, view less flat (ps)",
                        ["Bus", "Check"] + [f"``{partition}``" for partition in PARTITIONS], rows)
    if untimed:
        pins = ", ".join(f"``{pin}`` ({' and '.join(checks)})" for pin, checks in sorted(untimed.items()))
        lines += [f"Both sessions leave these pins untimed at the {corner} corner: {pins}.", ""]

lines += ["Exceptions", "----------", ""]
if exceptions:
    lines += list_table("Listed buses", ["Bus", "Check", "Limit (ps)", "Reason"],
                        [[f"``{bus}``", check, f"{1000 * entry['limit_ns']:.0f}", entry["reason"].strip()]
                         for (bus, check), entry in sorted(exceptions.items())], [14, 6, 6, 60])
else:
    lines += ["None are listed.", ""]

lines += ["Inputs", "------", ""]
lines += list_table("Files read, by the first 16 hex digits of their SHA-256", ["File", "SHA-256"],
                    [[f"``{path}``", f"``{value}``"] for path, value in hashes])

with open(args.out, "w") as file:
    file.write("\n".join(lines).rstrip("\n") + "\n")

# SUMMARY
print(f"{'bus':14} {'check':6} {'slow':>13} {'fast':>13} {'limit':>6}  verdict")
for row in summary:
    slow, fast = (cell.split(" ")[0] for cell in row[2:4])
    print(f"{row[0].strip('`'):14} {row[1]:6} {slow:>13} {fast:>13} {row[4]:>6}  {row[5]}")
print(f"record: {args.out}")
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)
print("check-views: every bus within its limit")
