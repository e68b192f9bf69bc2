#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

ASPECT_RATIO = (1.6, 0.005)
CHANNEL_MAX_UM = 30.0
UTILIZATION_PCT = (52.0, 1.0)
IR_DROP_SUM_PCT = 3.0
PARTITION = "jtr_path"
FLAT_RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


class Unread(Exception):
    pass


def read(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def signoff_report(path, layout):
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Unread(f"{path}: {error}")
    with open(layout, "rb") as text:
        digest = hashlib.sha256(text.read()).hexdigest()
    if report.get("inputs", {}).get(layout) != digest:
        raise Unread(f"{path} was not made on the present {layout}")
    return report


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unread(f"{path} has no figure {name}")
    return float(value)


def aspect_ratio(args):
    report = signoff_report(args.signoff_top, args.top_def)
    width = figure(report, "die_width_um", args.signoff_top)
    height = figure(report, "die_height_um", args.signoff_top)
    ratio = width / height
    target, tolerance = ASPECT_RATIO
    text = f"{ratio:.4f}:1 ({width:.2f} x {height:.2f} um), {target}:1 within {100 * tolerance:.1f}%"
    return abs(ratio / target - 1) <= tolerance, text


def partition_size(path):
    found = re.search(rf"^MACRO {PARTITION}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(path), re.M | re.S)
    if not found:
        raise Unread(f"{path} has no SIZE for {PARTITION}")
    return float(found.group(1)), float(found.group(2))


def channels(args):
    width, height = partition_size(args.partition_lef)
    text = read(args.top_def)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unread(f"{args.top_def} has no UNITS line")
    dbu = float(units.group(1))
    boxes = []
    for name, x, y, orient in re.findall(rf"^\s*- (\S+) {PARTITION}\b[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient not in ("N", "S", "FN", "FS"):
            raise Unread(f"{name} is turned ({orient}) in {args.top_def}")
        boxes.append((name, float(x) / dbu, float(y) / dbu, float(x) / dbu + width, float(y) / dbu + height))
    if len(boxes) != 4:
        raise Unread(f"{args.top_def} places {len(boxes)} partitions")
    boxes.sort(key=lambda box: -box[2])
    gaps = []
    for upper, lower in zip(boxes, boxes[1:]):
        if upper[1] >= lower[3] or lower[1] >= upper[3]:
            raise Unread(f"{upper[0]} and {lower[0]} do not stand in one column")
        gaps.append((f"{upper[0]}-{lower[0]}", upper[2] - lower[4]))
    met = all(0 < gap <= CHANNEL_MAX_UM for _, gap in gaps)
    return met, ", ".join(f"{pair} {gap:.2f}" for pair, gap in gaps) + f" um, at most {CHANNEL_MAX_UM:.0f} um"


def utilization(args):
    found = re.search(r"^4_gpl_start: .* utilization ([\d.]+)%$", read(args.start_utilization), re.M)
    if not found:
        raise Unread(f"{args.start_utilization} has no utilization line")
    value = float(found.group(1))
    target, tolerance = UTILIZATION_PCT
    return abs(value - target) <= tolerance, f"{value:.2f}%, {target:.0f}% within {tolerance:.0f} point"


def rail_drops(path, layout):
    report = signoff_report(path, layout)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([\d.]+) % ", item.get("text", ""))
        if not found or not value:
            raise Unread(f"{path}: unread ir item {item.get('name')!r}: {item.get('text')!r}")
        drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise Unread(f"{path} has no ir items")
    return drops


def ir_split(args):
    partition = rail_drops(args.signoff_path, args.partition_def)
    top = rail_drops(args.signoff_top, args.top_def)
    if set(partition) != set(top):
        raise Unread(f"rails differ between the levels: {sorted(partition)} and {sorted(top)}")
    sums = {rail: partition[rail] + top[rail] for rail in sorted(top)}
    text = ", ".join(f"{rail} {partition[rail]:.3f} + {top[rail]:.3f} = {sums[rail]:.3f}%" for rail in sums)
    return all(value <= IR_DROP_SUM_PCT for value in sums.values()), f"{text}, at most {IR_DROP_SUM_PCT:.0f}% a rail"


# The flat-timing check judges the skew, and this reads its result.
def interface_skew(args):
    text = read(args.flat_timing)
    status = re.search(r"^flat-timing exit (\d+)$", text, re.M)
    if not status:
        raise Unread(f"{args.flat_timing} has no exit status of the flat-timing check")
    skews = {}
    for mode, corner, values in re.findall(r"^(func|shift)\s+(slow|fast)\s+\S+\s+\S+\s+\S+\s+\S+\s+(.*)$", text, re.M):
        numbers = values.split()
        if len(numbers) != 4 or not all(re.fullmatch(r"[\d.]+", value) for value in numbers):
            raise Unread(f"{args.flat_timing}: unread skews {values!r} for {mode} {corner}")
        skews[(mode, corner)] = max(float(value) for value in numbers)
    missing = [f"{mode} {corner}" for mode, corner in FLAT_RUNS if (mode, corner) not in skews]
    if missing:
        raise Unread(f"{args.flat_timing} has no skews for {', '.join(missing)}")
    faults = re.findall(r"^FAIL .*(?:skew|register pairs).*$", text, re.M)
    worst = max(skews, key=skews.get)
    summary = f"worst {1000 * skews[worst]:.0f} ps ({worst[0]} {worst[1]}), judged by flat-timing"
    if faults:
        return False, f"{summary}: {faults[0][5:]}"
    return True, summary


TARGETS = [
    ("die aspect ratio", aspect_ratio),
    ("partition channels", channels),
    ("partition utilization at the start of placement", utilization),
    ("static IR drop of both levels", ir_split),
    ("interface skew", interface_skew),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--start-utilization", required=True, help="the partition's utilization report at the start of placement")
    parser.add_argument("--signoff-top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--signoff-path", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--flat-timing", required=True, help="output of the flat-timing check")
    args = parser.parse_args()

    failed = 0
    for name, target in TARGETS:
        try:
            met, text = target(args)
        except (Unread, OSError) as error:
            met, text = False, f"not read: {error}"
        failed += not met
        print(f"{'PASS' if met else 'FAIL'} {name}: {text}")
    print(f"check-targets: {len(TARGETS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
