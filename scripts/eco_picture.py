#!/usr/bin/env python3
import argparse
import re

import klayout.db as db


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as channel:
            for line in channel:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_components(path):
    with open(path) as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orient = found.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return components


STYLES = {
    "cell": ((0xb0b0b0, 0xdcdcdc, 0), "released cell"),
    "macro": ((0x3050a0, 0xc8d4f0, 0), "macro"),
    "new": ((0xc00000, 0xe01010, 0), "new cell"),
}


def main():
    # The drawing module reads cells with this file's readers, so it is imported only here.
    from drawing import Drawing, draw_legend

    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="records whose 'added NAME MASTER' lines name the new cells")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    new = set()
    for path in args.cells:
        with open(path) as channel:
            for line in channel:
                if line.startswith("added "):
                    new.add(line.split()[1].replace("\\", ""))

    # Layers are made in drawing order, whatever order the DEF takes.
    drawing = Drawing()
    for key in STYLES:
        drawing.shapes(key)
    region = None
    drawn = 0
    for name, master, x, y, orient in read_components(args.def_path):
        if master.startswith("sg13g2_fill_") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in new:
            drawing.shapes("new").insert(box)
            drawn += 1
            region = box if region is None else region + box
        elif master.startswith("sg13g2_"):
            drawing.shapes("cell").insert(box)
        else:
            drawing.shapes("macro").insert(box)
    if region is None:
        raise SystemExit("eco_picture: no new cell is in the DEF")
    region = region.enlarged(args.margin, args.margin)

    # LEGEND
    # Below the framed region, with an entry for each kind of shape in it.
    drawing.clip(region)
    entries = [(key, legend) for key, (style, legend) in STYLES.items() if not drawing.shapes(key).is_empty()]
    picture = db.DBox(region)
    picture.bottom = draw_legend(drawing, entries, region, region.bottom - 24 * region.width() / args.width, args.width)
    drawing.save({key: style for key, (style, legend) in STYLES.items()}, picture, args.width, args.out)
    print(f"eco_picture: {drawn} new cells, region {region.left:.1f} {region.bottom:.1f} {region.right:.1f} {region.top:.1f} um")


if __name__ == "__main__":
    main()
