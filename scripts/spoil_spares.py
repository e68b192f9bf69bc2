#!/usr/bin/env python3
import argparse
import re
import sys


def entries(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"spoil_spares: no {name} section")
    return match


def replace_section(text, name, statements):
    match = entries(text, name)
    body = "".join(statement + ";\n" for statement in statements)
    return text[:match.start()] + f"{name} {len(statements)} ;\n{body}" + text[match.end(2):]


def split(match):
    return [statement for statement in match.group(2).split(";") if statement.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", help="instance to take out, with its pins")
    parser.add_argument("--move", nargs=3, metavar=("CLUSTER", "DX", "DY"), help="cluster prefix and offset in um")
    parser.add_argument("--connect", nargs=2, metavar=("INSTANCE/PIN", "NET"), help="a spare output onto a net")
    parser.add_argument("--place", nargs=3, metavar=("INSTANCE", "X", "Y"), help="an instance moved to a place in um")
    args = parser.parse_args()
    with open(args.def_path) as text:
        design = text.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
    components = split(entries(design, "COMPONENTS"))
    nets = split(entries(design, "NETS"))
    changed = 0

    if args.drop:
        kept = [statement for statement in components if statement.split()[1] != args.drop]
        changed += len(components) - len(kept)
        components = kept
        nets = [re.sub(rf"\(\s*{re.escape(args.drop)}\s+\S+\s*\)", "", statement) for statement in nets]
    if args.move:
        cluster, dx, dy = args.move[0], round(float(args.move[1]) * dbu), round(float(args.move[2]) * dbu)

        def shift(match):
            return f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"

        for index, statement in enumerate(components):
            if statement.split()[1].startswith(cluster + "_"):
                components[index] = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)", shift, statement)
                changed += 1
    if args.place:
        name, x, y = args.place[0], round(float(args.place[1]) * dbu), round(float(args.place[2]) * dbu)
        for index, statement in enumerate(components):
            if statement.split()[1] == name:
                components[index] = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+)\(\s*-?\d+\s+-?\d+\s*\)", rf"\g<1>( {x} {y} )", statement)
                changed += 1
    if args.connect:
        instance, pin = args.connect[0].split("/")
        for index, statement in enumerate(nets):
            if statement.split()[1] == args.connect[1]:
                nets[index] = re.sub(r"^(\s*-\s+\S+)", rf"\1 ( {instance} {pin} )", statement, count=1)
                changed += 1
    if not changed:
        sys.exit("spoil_spares: nothing matched, so nothing was spoilt")
    design = replace_section(design, "COMPONENTS", components)
    design = replace_section(design, "NETS", nets)
    with open(args.out, "w") as text:
        text.write(design)


if __name__ == "__main__":
    main()
