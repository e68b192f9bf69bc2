#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db

from drawing import FLOORPLAN_STYLES, Drawing, Labels, draw_floorplan, draw_legend, read_def_head

CLUSTER = re.compile(r"^spare_(\d+)_")
REACH_UM = 200.0
SPARE_COLOUR = 0xe67e22
USED_COLOUR = 0x1f5fbf
OUTLINE_COLOUR = 0xb03a2e
REACH_COLOUR = 0xdcefd2
LABEL_SIZE = 26

# At this picture's scale the viewer inks a number from 0.3 of its size right of the text's origin
# and about 0.9 of its size a digit, wider than the placement's estimate, which cut off the east
# labels. Each label is placed as its inked box with a pad, and its text is moved left to match.
INK_OFFSET = 0.3
INK_WIDTH = 0.95
LABEL_PAD = 8


def read_used(path, spares):
    names = {name for name, _, _ in spares}
    used = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            name = line.strip()
            if not name:
                continue
            if name not in names:
                raise SystemExit(f"spare_picture: {path} line {number}: {name} is no spare cell of the DEF")
            used.append(name)
    return set(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--used", help="spare cells taken by a change, one instance name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as channel:
        units, die = read_def_head(channel.read())

    drawing = Drawing()

    # The reach stands below the floorplan, so that the partitions and SRAMs cover it.
    reach_shapes = drawing.shapes("reach")
    spares = draw_floorplan(drawing, args.def_path, args.lef, die, lambda name, master: CLUSTER.match(name) is not None)
    if not spares:
        raise SystemExit("spare_picture: no spare_ cell in the DEF")

    used = read_used(args.used, spares) if args.used else set()

    # Used cells are drawn 2 um beyond their outline, so that a single cell shows at the picture's scale.
    clusters = defaultdict(list)
    masters = Counter()
    for name, master, box in spares:
        clusters[CLUSTER.match(name).group(1)].append(box)
        masters[master] += 1
        drawing.shapes("spare").insert(box)
    for name, master, box in spares:
        if name in used:
            drawing.shapes("used").insert(box.enlarged(2, 2))

    # CLUSTERS
    # Outlined 8 um beyond their cells, and the area within 200 um of a cluster's cells shaded.
    disc = db.Polygon.ellipse(db.Box(-round(REACH_UM * 1000), -round(REACH_UM * 1000),
                                     round(REACH_UM * 1000), round(REACH_UM * 1000)), 64)
    reach = db.Region()
    outlines = {}
    for number, boxes in sorted(clusters.items()):
        bounds = db.DBox()
        for box in boxes:
            bounds += box
        outline = bounds.enlarged(8, 8)
        outlines[number] = outline
        drawing.shapes("outline").insert(db.DPath([outline.p1, db.DPoint(outline.left, outline.top), outline.p2,
                                                   db.DPoint(outline.right, outline.bottom), outline.p1], 3.0))
        reach += db.Region(bounds.to_itype(0.001)).minkowski_sum(disc)
    reach.merge()
    reach &= db.Region(die.to_itype(0.001))
    reach_shapes.insert(reach)

    # LABELS
    # A label may stand up to 150 um beyond the die's sides and top, and the picture takes in every one.
    bounds = db.DBox(die.left - 150, die.bottom - 40, die.right + 150, die.top + 150)
    labels = Labels(bounds, list(outlines.values()), [])
    region = db.DBox(die.left - 40, die.bottom - 130, die.right + 40, die.top + 40)
    for number, outline in sorted(outlines.items()):
        width = INK_WIDTH * LABEL_SIZE * len(number) + 2 * LABEL_PAD
        box, leader = labels.place(number, outline, LABEL_SIZE, width=width)
        drawing.text(number, box.moved(LABEL_PAD - INK_OFFSET * LABEL_SIZE, 0))
        region += box.enlarged(20, 20)
        if leader is not None:
            drawing.shapes("outline").insert(db.DPath([outline.center(), leader], 1.5))

    legend = [("spare", "spare cell"), ("outline", "cluster and its number"),
              ("reach", f"within {REACH_UM:.0f} um of a cluster")]
    if args.used:
        legend.insert(1, ("used", "used spare cell"))
    region.bottom = min(region.bottom, draw_legend(drawing, legend, region, die.bottom - 75, args.width))

    styles = dict(FLOORPLAN_STYLES)
    styles["spare"] = (SPARE_COLOUR, SPARE_COLOUR, 0)
    styles["used"] = (USED_COLOUR, USED_COLOUR, 0)
    styles["outline"] = (OUTLINE_COLOUR, OUTLINE_COLOUR, 0)
    styles["reach"] = (REACH_COLOUR, REACH_COLOUR, 0)
    drawing.save(styles, region, args.width, args.out)

    sizes = Counter(len(boxes) for boxes in clusters.values())
    print(f"spare_picture: {len(clusters)} clusters, {len(spares)} spare cells, "
          + ", ".join(f"{count} with {size} cells" for size, count in sorted(sizes.items())))
    print("spare_picture: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if args.used:
        print(f"spare_picture: {len(used)} used spare cells marked")


if __name__ == "__main__":
    main()
