#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from def_wires import read_nets  # noqa: E402
from drawing import Drawing, draw_legend  # noqa: E402
from eco_picture import read_components, read_sizes  # noqa: E402

WIRE_UM = 1.2
STYLES = {
    "cell": ((0xb8b8b8, 0xe2e2e2, 0), "1.2 cell"),
    "macro": ((0x3050a0, 0xc8d4f0, 0), "macro"),
    "spare": ((0xd08000, 0xf5c060, 0), "spare cell"),
    "used": ((0xb00000, 0xe01010, 0), "used spare cell"),
    "rerouted": ((0x6090d0, 0x6090d0, 0), "net routed again"),
    "new": ((0x0030a0, 0x0030a0, 0), "new net"),
}


def segments(route, units):
    """Wire segments of one net's routing as (x1, y1, x2, y2) in micrometres."""
    found_segments = []
    for found in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?(?:\s+\+\s+\S+(?:\s+\S+)?)*((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", route):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", found.group(2))
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None and (nx, ny) != (x, y):
                found_segments.append((x / units, y / units, nx / units, ny / units))
            x, y = nx, ny
    return found_segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="the routed DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--prefix", default="eco2_", help="the names of the ECO's new nets")
    parser.add_argument("--margin", type=float, default=25.0)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    with open(args.edits) as channel:
        for line in channel:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "connect":
                used.add(words[1])
    if not used:
        raise SystemExit("eco2_picture: the edit list connects no spare cell")

    sizes = read_sizes(args.lef)
    before, units = read_nets(args.before)
    after, _ = read_nets(args.after)
    changed = [name for name in after if before.get(name) != after[name]]
    if not changed:
        raise SystemExit("eco2_picture: no net was routed again")

    # Layers are made in drawing order, whatever order the DEF takes.
    drawing = Drawing()
    for key in STYLES:
        drawing.shapes(key)
    region = None
    found_used = set()
    for name, master, x, y, orient in read_components(args.after):
        if master.startswith("sg13g2_fill_") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in used:
            drawing.shapes("used").insert(box)
            found_used.add(name)
            region = box if region is None else region + box
        elif name.startswith("spare_"):
            drawing.shapes("spare").insert(box)
        elif master.startswith("sg13g2_"):
            drawing.shapes("cell").insert(box)
        else:
            drawing.shapes("macro").insert(box)
    missing = sorted(used - found_used)
    if missing:
        raise SystemExit(f"eco2_picture: {', '.join(missing)} not in {args.after}")
    for name in changed:
        key = "new" if name.startswith(args.prefix) else "rerouted"
        for x1, y1, x2, y2 in segments(after[name], units):
            path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], WIRE_UM)
            drawing.shapes(key).insert(path)
            if key == "new":
                region = region + path.bbox()
    region = region.enlarged(args.margin, args.margin)

    # LEGEND
    # Below the framed region, with an entry for each kind of shape in it.
    drawing.clip(region)
    entries = [(key, legend) for key, (style, legend) in STYLES.items() if not drawing.shapes(key).is_empty()]
    picture = db.DBox(region)
    picture.bottom = draw_legend(drawing, entries, region, region.bottom - 24 * region.width() / args.width, args.width)
    drawing.save({key: style for key, (style, legend) in STYLES.items()}, picture, args.width, args.out)
    print(f"eco2_picture: {len(found_used)} used spare cells, {len(changed)} nets routed again, "
          f"region {region.left:.1f} {region.bottom:.1f} {region.right:.1f} {region.top:.1f} um")


if __name__ == "__main__":
    main()
