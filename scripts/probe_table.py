#!/usr/bin/env python3
import argparse
import re
import sys


def register(pin):
    name = pin.split("$")[0].split("/")[0]
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description="failing endpoints of a placed level, by unit and stage")
    parser.add_argument("probe", help="table from scripts/probe_endpoints.tcl")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    groups = {}
    with open(args.probe) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"probe-table: line {number} of {args.probe} not read: {line.strip()}")
            slack, clock, start, end, cells, cell_delay, wire_delay = fields
            key = (register(start), register(end))
            if key not in groups:
                groups[key] = [float(slack), 0, int(cells), float(cell_delay), float(wire_delay)]
            groups[key][1] += 1

    total = sum(group[1] for group in groups.values())
    print(f"{total} failing endpoints in {len(groups)} groups")
    print(f"{'slack':>7} {'ends':>5} {'cells':>5} {'logic':>6} {'wire':>6}  from -> to")
    for (start, end), (slack, count, cells, cell_delay, wire_delay) in sorted(groups.items(), key=lambda item: item[1][0])[:args.rows]:
        print(f"{slack:7.3f} {count:5d} {cells:5d} {cell_delay:6.3f} {wire_delay:6.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()
