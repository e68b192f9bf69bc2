#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def read_nets(path):
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        nets[found.group(1)] = found.group(2)
    return nets, units


def lengths(route, units):
    """Wire length by layer of one net's routing, in micrometres."""
    by_layer = defaultdict(float)
    for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?(?:\s+\+\s+\S+(?:\s+\S+)?)*((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", route):
        layer = found.group(1)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", found.group(2))
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                by_layer[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    return by_layer


def vias(route):
    """Vias of one net's routing by cut layer, read from the via's name (Via1_XY, TopVia1EWNS)."""
    by_layer = defaultdict(int)
    for name in re.findall(r"\)\s+((?:Top)?[Vv]ia\d)\w*", route):
        by_layer[name[0].upper() + name[1:]] += 1
    return by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--list", action="store_true", help="name the nets routed differently or new")
    args = parser.parse_args()
    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)
    changed = [name for name in after if before.get(name) != after[name]]
    removed = [name for name in before if name not in after]
    totals = {"before": defaultdict(float), "after": defaultdict(float),
              "changed before": defaultdict(float), "changed after": defaultdict(float)}
    for name, route in before.items():
        for layer, count in vias(route).items():
            totals["before"][layer] += count
            if name in changed or name in removed:
                totals["changed before"][layer] += count
        for layer, length in lengths(route, units).items():
            totals["before"][layer] += length
            if name in changed or name in removed:
                totals["changed before"][layer] += length
    for name, route in after.items():
        for layer, count in vias(route).items():
            totals["after"][layer] += count
            if name in changed:
                totals["changed after"][layer] += count
        for layer, length in lengths(route, units).items():
            totals["after"][layer] += length
            if name in changed:
                totals["changed after"][layer] += length
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
             "TopVia2", "TopMetal2"]
    layers = sorted({layer for column in totals.values() for layer in column},
                    key=lambda name: order.index(name) if name in order else 99)
    print(f"nets: {len(before)} before, {len(after)} after, {len(changed)} routed differently or new, {len(removed)} removed")
    print("wire in um on metal layers, vias counted on cut layers")
    print(f"{'layer':10} {'before':>12} {'after':>12} {'of changed nets before':>24} {'after':>12}")
    for kind, names in (("wire", [n for n in layers if "Via" not in n]), ("vias", [n for n in layers if "Via" in n])):
        for layer in names + [f"total {kind}"]:
            row = [sum(column[n] for n in names) if layer.startswith("total") else column[layer] for column in totals.values()]
            print(f"{layer:10} {row[0]:12.0f} {row[1]:12.0f} {row[2]:24.0f} {row[3]:12.0f}")
    if args.list:
        print("routed differently or new: " + " ".join(sorted(changed)))
        if removed:
            print("removed: " + " ".join(sorted(removed)))


if __name__ == "__main__":
    main()
