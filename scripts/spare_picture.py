#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db

from drawing import FLOORPLAN_STYLES, Drawing, Labels, draw_floorplan, draw_legend, read_def_head

CLUSTER = re.compile(r"^spare_(\d+)_")
REACH_UM = 200.0
SPARE_COLOUR = 0xe67e22
OUTLINE_COLOUR = 0xb03a2e
REACH_COLOUR = 0xdcefd2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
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

    clusters = defaultdict(list)
    masters = Counter()
    for name, master, box in spares:
        clusters[CLUSTER.match(name).group(1)].append(box)
        masters[master] += 1
        drawing.shapes("spare").insert(box)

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

    region = db.DBox(die.left - 40, die.bottom - 130, die.right + 40, die.top + 40)
    labels = Labels(region, list(outlines.values()), [])
    for number, outline in sorted(outlines.items()):
        box, leader = labels.place(number, outline, 26)
        drawing.text(number, box)
        if leader is not None:
            drawing.shapes("outline").insert(db.DPath([outline.center(), leader], 1.5))

    draw_legend(drawing, [("spare", "spare cell"), ("outline", "cluster and its number"),
                          ("reach", f"within {REACH_UM:.0f} um of a cluster")], region, die.bottom - 75)

    styles = dict(FLOORPLAN_STYLES)
    styles["spare"] = (SPARE_COLOUR, SPARE_COLOUR, 0)
    styles["outline"] = (OUTLINE_COLOUR, OUTLINE_COLOUR, 0)
    styles["reach"] = (REACH_COLOUR, REACH_COLOUR, 0)
    drawing.save(styles, region, args.width, args.out)

    sizes = Counter(len(boxes) for boxes in clusters.values())
    print(f"spare_picture: {len(clusters)} clusters, {len(spares)} spare cells, "
          + ", ".join(f"{count} with {size} cells" for size, count in sorted(sizes.items())))
    print("spare_picture: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
