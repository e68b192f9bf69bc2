#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# Each cumulative rule of the deck is judged on one of the ratios that its items carry.
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for prefix, layers, sums in (("Ant.b", METALS, METAL_SUMS), ("Ant.e", METALS, METAL_SUMS),
                             ("Ant.d", VIAS, VIA_SUMS), ("Ant.f", VIAS, VIA_SUMS)):
    RATIO_OF.update({f"{prefix}_{layer}": key for layer, key in zip(layers, sums)})
EXPECTED = ["Ant.a", "Ant.c"] + list(RATIO_OF) + ["Ant.g", "Ant.h", "Ant.i"]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"^(polygon|box): \((.*)\)$")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# REPORT
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(str(error))
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Unreadable("no report database with categories and items")
    categories = {}
    for category in root.find("categories"):
        name = category.findtext("name")
        if name is None:
            raise Unreadable("a category without a name")
        categories[name] = category.findtext("description") or ""
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        raise Unreadable("rules missing: " + ", ".join(missing))
    top = root.findtext("top-cell")
    listed = root.find("cells")
    cells = {cell.findtext("name") for cell in listed} if listed is not None else set()

    # An item of a placed cell, such as the partition, stands in that cell's own coordinates and holds
    # for every placement of it.
    items = []
    for number, item in enumerate(root.find("items"), 1):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            raise Unreadable(f"item {number}: rule {rule!r} is not among the categories")
        cell = item.findtext("cell")
        if cell not in cells:
            raise Unreadable(f"item {number}: in cell {cell}, which the report does not list")
        shapes = []
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = VALUE.match(text)
            if found:
                try:
                    ratios[found.group(1)] = float(found.group(2))
                except ValueError:
                    raise Unreadable(f"item {number}: unparsed value {text!r}")
                continue
            found = SHAPE.match(text)
            if not found:
                raise Unreadable(f"item {number}: unparsed value {text!r}")
            try:
                points = [tuple(float(part) for part in pair.split(",")) for pair in found.group(2).split(";")]
            except ValueError:
                raise Unreadable(f"item {number}: unparsed shape {text!r}")
            shapes.append(points)
        if not shapes:
            raise Unreadable(f"item {number}: no shape")
        if rule in RATIO_OF and RATIO_OF[rule] not in ratios:
            raise Unreadable(f"item {number}: {rule} without its ratio {RATIO_OF[rule]}")
        items.append((rule, cell, shapes, ratios.get(RATIO_OF.get(rule))))
    return top, categories, items


def limit_of(description):
    found = re.search(r"(?::|=)\s*([\d.]+)\.?\s*$", description)
    return found.group(1).rstrip(".") if found else ""


# LAYOUT
# Instances and their pins' nets from the DEF, and cell sizes and input pin shapes from the LEF. A DEF
# orientation turns the cell about its origin, and the placed point is the turned cell's lower left.
# A gate is named by the input pin of its cell whose shapes stand nearest it.
ORIENT = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
          "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True)}


def turn(point, orient):
    rotation, mirror = ORIENT[orient]
    x, y = point
    if mirror:
        y = -y
    for _ in range(rotation):
        x, y = -y, x
    return x, y


def unplace(point, origin, size, orient):
    rotation, mirror = ORIENT[orient]
    corners = [turn(corner, orient) for corner in ((0, 0), (size[0], size[1]))]
    left = min(x for x, _ in corners)
    bottom = min(y for _, y in corners)
    x, y = point[0] - origin[0] + left, point[1] - origin[1] + bottom
    for _ in range((4 - rotation) % 4):
        x, y = -y, x
    if mirror:
        y = -y
    return x, y


def read_lef(paths):
    sizes = {}
    inputs = defaultdict(dict)
    gates = defaultdict(set)
    for path in paths:
        macro = pin = None
        direction = ""
        gate = False
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, direction, gate = words[1], "", False
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "ANTENNAGATEAREA" and pin:
                    gate = True
                elif words[0] == "RECT" and pin and direction == "INPUT":
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    inputs[macro].setdefault(pin, []).append((x1, y1, x2, y2))
                    if gate:
                        gates[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, inputs, gates


def read_def(path):
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orient = found.groups()
        components.append((name.replace("\\", ""), master, (int(x) / units, int(y) / units), orient))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1).replace("\\", "")
        head = statement.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            nets[(instance.replace("\\", ""), pin)] = net
    return components, nets


class Layout:
    def __init__(self, top_def, blocks, lefs):
        self.sizes, self.inputs, self.gates = read_lef(lefs)
        self.levels = {None: read_def(top_def)}
        for master, path in blocks.items():
            self.levels[master] = read_def(path)

    def name(self, point, level=None, prefix=""):
        components, nets = self.levels[level]
        for instance, master, origin, orient in components:
            size = self.sizes.get(master)
            if size is None or master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
                continue
            width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
            if not (origin[0] <= point[0] <= origin[0] + width and origin[1] <= point[1] <= origin[1] + height):
                continue
            local = unplace(point, origin, size, orient)
            if master in self.levels:
                return self.name(local, master, f"{prefix}{instance}/")
            pins = self.inputs.get(master, {})
            gated = sorted(self.gates.get(master, set()) & set(pins)) or sorted(pins)
            if not gated:
                return None, f"inside {prefix}{instance} ({master})"

            def distance(pin):
                return min(max(x1 - local[0], local[0] - x2, 0) + max(y1 - local[1], local[1] - y2, 0)
                           for x1, y1, x2, y2 in pins[pin])
            pin = min(gated, key=distance)
            net = nets.get((instance, pin))
            where = f"{prefix}{instance}/{pin} ({master})"
            if len(gated) > 1:
                where += f", the input nearest the gate of {len(gated)}"
            return (f"{prefix}{net}" if net else None), where
        return None, None

    def locate(self, cell, point, top):
        at = f"{point[0]:.2f}, {point[1]:.2f}"
        if cell == top:
            return (*self.name(point), at)
        if cell not in self.levels:
            fail(f"an item stands in cell {cell}, whose DEF is not given")
        placements = [instance for instance, master, _, _ in self.levels[None][0] if master == cell]
        net, where = self.name(point, cell)
        if where:
            where += f", in every placement of {cell} ({', '.join(placements)})"
        return net, where, f"{at} in {cell}"


# TABLE
def centre(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a block placed in the top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="the metal ratio limit")
    parser.add_argument("--stands", type=float, required=True, help="the metal ratio up to which a net may stand")
    parser.add_argument("--floor", type=float, help="the metal ratio from which the deck was asked to report")
    parser.add_argument("--run", required=True, help="the run that the table names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top, categories, items = read_report(args.report)
    except Unreadable as error:
        fail(f"report {args.report} cannot be read: {error}")

    # Below the limit, a metal ratio only shows the margin, when the deck reported from a floor.
    def metal(rule):
        return rule.startswith(("Ant.b_", "Ant.e_"))

    counts = defaultdict(int)
    worst = {}
    for rule, cell, shapes, ratio in items:
        if not rule.startswith("Ant.b_") or ratio >= args.limit:
            counts[rule] += 1
        if ratio is not None and ratio > worst.get(rule, (-1,))[0]:
            worst[rule] = (ratio, cell, centre(shapes[0]))

    # Each net is judged once, at the metal layer where its ratio is highest. Any item of another rule
    # is a miss of its own, since the allowance above the limit is the metal ratio's alone.
    nets = {}
    others = []
    for rule, cell, shapes, ratio in items:
        if metal(rule):
            key = (cell, tuple(sorted(centre(points) for points in shapes)))
            if key not in nets or ratio > nets[key][0]:
                nets[key] = (ratio, rule)
        else:
            others.append((rule, cell, centre(shapes[0]), ratio))

    layout = Layout(args.def_path, dict(block.split("=", 1) for block in args.block), args.lef)
    # A net with several gates, or a gate that the deck splits in two, gives an item for each shape.
    # Named nets are listed once, at their highest ratio.
    misses = []
    standing = []
    below = []
    listed = set()
    for (cell, points), (ratio, rule) in sorted(nets.items(), key=lambda entry: -entry[1][0]):
        if rule.startswith("Ant.b_") and ratio < args.limit:
            below.append((ratio, rule, cell, points[0]))
            continue
        entry = (ratio, rule, *layout.locate(cell, points[0], top))
        if entry[2] and (cell, entry[2]) in listed:
            continue
        listed.add((cell, entry[2]))
        (misses if ratio > args.stands else standing).append(entry)
    for rule, cell, point, ratio in others:
        misses.append((ratio, rule, *layout.locate(cell, point, top)))

    lines = [f".. Generated by scripts/antenna_table.py (make antenna-strict) from {args.run}. Do not edit.", ""]
    if args.floor is not None:
        lines += [f"The deck reported the cumulative metal ratio from {args.floor:.0f} up, and items below "
                  f"{args.limit:.0f} are counted as below the limit, not as items of their rule.", ""]
    lines += [".. list-table:: Strict antenna deck, items by rule", "   :header-rows: 1", "",
              "   * - Rule", "     - Limit", "     - Items", "     - Worst ratio"]
    for rule in EXPECTED + sorted(set(categories) - set(EXPECTED)):
        ratio = worst.get(rule)
        limit = f"{args.limit:.1f}" if rule.startswith("Ant.b_") else limit_of(categories[rule]) or "-"
        at = "" if not ratio or ratio[1] == top else f" in {ratio[1]}"
        lines += [f"   * - ``{rule}``", f"     - {limit}", f"     - {counts[rule]}",
                  f"     - {ratio[0]:.1f} at ({ratio[2][0]:.2f}, {ratio[2][1]:.2f}){at}" if ratio else "     -"]
    lines.append("")

    def rows(title, entries):
        if not entries:
            return [f"{title}: none.", ""]
        text = [f".. list-table:: {title}", "   :header-rows: 1", "",
                "   * - Net", "     - Gate", "     - At (um)", "     - Rule", "     - Ratio"]
        for ratio, rule, net, where, at in entries:
            text += [f"   * - {'``' + net + '``' if net else 'not named'}", f"     - {where or 'no instance found'}",
                     f"     - {at}", f"     - ``{rule}``",
                     f"     - {ratio:.1f}" if ratio is not None else "     - -"]
        return text + [""]

    lines += rows(f"Misses, metal ratio above {args.stands:.0f} or another rule", misses)
    lines += rows(f"Metal ratio above {args.limit:.0f}, up to {args.stands:.0f}, which may stand", standing)
    if args.floor is not None:
        highest = []
        for ratio, rule, cell, point in below:
            entry = (ratio, rule, *layout.locate(cell, point, top))
            if entry[2] and (cell, entry[2]) in listed:
                continue
            listed.add((cell, entry[2]))
            highest.append(entry)
            if len(highest) == 5:
                break
        lines += rows(f"Highest metal ratios below {args.limit:.0f}", highest)
    verdict = "PASS" if not misses else "FAIL"
    summary = (f"antenna-strict: {verdict}, {len(items)} items, {len(misses)} misses, "
               f"{len(standing)} nets from {args.limit:.0f} to {args.stands:.0f} standing")
    if args.floor is not None:
        summary += (f", {len(below)} gate shapes from {args.floor:.0f} to the limit"
                    + (f", worst {below[0][0]:.1f}" if below else ""))
    lines.append(summary)
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    for rule in EXPECTED:
        ratio = worst.get(rule)
        if counts[rule] or ratio:
            print(f"{rule:18s} {counts[rule]:6d}" + (f"  worst {ratio[0]:.1f}" if ratio else ""))
    for ratio, rule, net, where, at in misses:
        print(f"miss {rule} {ratio if ratio is None else round(ratio, 1)} at {at} net {net} gate {where}")
    print(lines[-1])
    print(f"table: {args.out}")
    sys.exit(0 if not misses else 1)


if __name__ == "__main__":
    main()
