#!/usr/bin/env python3
import argparse
import re

import klayout.db as db

from drawing import FLOORPLAN_STYLES, Drawing, Labels, draw_floorplan, draw_legend, read_def_head

# TAP KINDS
# Stage names after clk_trunk_, with the colour and legend of each kind of tap.
TAP_KINDS = (
    (r"path\d+", 0xc0392b, "partition tap"),
    (r"sram\d+", 0x1f78b4, "SRAM tap"),
    (r"registers\d+", 0x2e8b3a, "register tap"),
    (r"aclk|gates", 0x8e44ad, "clock gate tap"),
)
LAYER_COLOURS = (
    (("Metal1", "Metal2", "Metal3"), 0xf39c12, "trunk wire, Metal1 to Metal3"),
    (("Metal4",), 0xe0115f, "trunk wire, Metal4"),
    (("Metal5",), 0x1a3fbf, "trunk wire, Metal5"),
    (("TopMetal1", "TopMetal2"), 0x00a0a0, "trunk wire, TopMetal1 and 2"),
)


def read_pin(text, units, name):
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    found = re.search(r"-\s+" + re.escape(name) + r"\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins)
    if not found:
        raise SystemExit(f"trunk_picture: no placed pin {name} in the DEF")
    return db.DPoint(int(found.group(1)) / units, int(found.group(2)) / units)


# Wire segments of the named nets as (layer, points), with patches and vias left out.
def read_wires(text, units, names):
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {name: [] for name in names}
    rules = {}
    for block in re.split(r"\n\s*-\s+", nets)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wires:
            continue
        found = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", block)
        rules[name] = found.group(1) if found else None
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", block)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|(\S+)", segment)
            layer = tokens[0][2] if tokens else None
            points = []
            for x, y, word in tokens[1:]:
                if word or not x:
                    if word in ("TAPER", "TAPERRULE") or word.startswith("STYLE"):
                        continue
                    break
                previous = points[-1] if points else None
                x = previous.x if x == "*" else int(x) / units
                y = previous.y if y == "*" else int(y) / units
                points.append(db.DPoint(x, y))
            if layer and len(points) > 1:
                wires[name].append((layer, points))
    missing = sorted(name for name in wires if name not in rules)
    if missing:
        raise SystemExit(f"trunk_picture: {len(missing)} listed nets not in the DEF: {' '.join(missing)}")
    empty = sorted(name for name, segments in wires.items() if not segments)
    if empty:
        raise SystemExit(f"trunk_picture: {len(empty)} listed nets have no routed wire: {' '.join(empty)}")
    return wires, rules


def tap_kind(name):
    short = name[len("clk_trunk_"):]
    for index, (pattern, colour, legend) in enumerate(TAP_KINDS):
        if re.fullmatch(pattern, short):
            return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="the trunk's nets, one a line")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as channel:
        names = [line.strip() for line in channel if line.strip()]
    if not names:
        raise SystemExit(f"trunk_picture: {args.nets} lists no net")
    with open(args.def_path) as channel:
        text = channel.read()
    units, die = read_def_head(text)
    clock_pin = read_pin(text, units, args.clock_pin)
    wires, rules = read_wires(text, units, names)

    drawing = Drawing()
    stages = draw_floorplan(drawing, args.def_path, args.lef, die, lambda name, master: name.startswith("clk_trunk_"))
    if not stages:
        raise SystemExit("trunk_picture: no clk_trunk_ stage in the DEF")

    # TRUNK WIRES
    # Drawn 5 um wide so that they read at the picture's scale.
    lengths = {}
    wire_boxes = []
    for name, segments in wires.items():
        for wire_layer, points in segments:
            colour = next((colour for layers, colour, legend in LAYER_COLOURS if wire_layer in layers), None)
            if colour is None:
                raise SystemExit(f"trunk_picture: net {name} has a wire on {wire_layer}, which the picture has no colour for")
            drawing.shapes(("wire", colour)).insert(db.DPath(points, 5.0))
            wire_boxes += [db.DBox(a, b).enlarged(4, 4) for a, b in zip(points, points[1:])]
            lengths[wire_layer] = lengths.get(wire_layer, 0.0) + sum(
                abs(b.x - a.x) + abs(b.y - a.y) for a, b in zip(points, points[1:]))

    # STAGES AND TAPS
    # Every tap and every stage but those of the delay chains is labelled.
    marks = []
    labelled = []
    for name, master, box in stages:
        kind = tap_kind(name)
        centre = box.center()
        half = 9.0 if kind is not None else 6.0
        mark = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        drawing.shapes(("tap", kind) if kind is not None else "stage").insert(mark)
        marks.append(mark)
        if kind is not None or "delay" not in name:
            labelled.append((name[len("clk_trunk_"):], mark, kind))
    pin_mark = db.DBox(clock_pin.x - 10, clock_pin.y - 4, clock_pin.x + 10, clock_pin.y + 16)
    drawing.shapes("stage").insert(pin_mark)
    marks.append(pin_mark)

    region = db.DBox(die.left - 40, die.bottom - 190, die.right + 40, die.top + 60)
    labels = Labels(region, marks, wire_boxes)
    for name, mark, kind in [(args.clock_pin, pin_mark, None)] + sorted(labelled, key=lambda item: item[2] is None):
        size = 24 if kind is not None or name == args.clock_pin else 20
        box, leader = labels.place(name, mark, size, first=(0, 1) if mark is pin_mark else (1, 0))
        drawing.text(name, box)
        if leader is not None:
            drawing.shapes(("leader", kind)).insert(db.DPath([mark.center(), leader], 1.5))

    entries = [(("wire", colour), legend) for layers, colour, legend in LAYER_COLOURS
               if any(wire_layer in layers for wire_layer in lengths)]
    entries += [("stage", "stage cell")] + [(("tap", index), legend) for index, (pattern, colour, legend) in enumerate(TAP_KINDS)]
    region.bottom = min(region.bottom, draw_legend(drawing, entries, region, die.bottom - 70, args.width))

    styles = dict(FLOORPLAN_STYLES)
    styles["stage"] = (0x000000, 0x000000, 0)
    styles[("leader", None)] = (0x606060, 0x606060, 0)
    for layers, colour, legend in LAYER_COLOURS:
        styles[("wire", colour)] = (colour, colour, 0)
    for index, (pattern, colour, legend) in enumerate(TAP_KINDS):
        styles[("tap", index)] = (0x000000, colour, 0)
        styles[("leader", index)] = (colour, colour, 0)
    drawing.save(styles, region, args.width, args.out)

    without_rule = sorted(name for name, rule in rules.items() if rule is None)
    print(f"trunk_picture: {len(names)} nets, {len(stages)} stage cells, "
          f"{sum(1 for name, master, box in stages if tap_kind(name) is not None)} taps")
    print("trunk_picture: wire by layer " + ", ".join(f"{name} {length:.0f} um" for name, length in sorted(lengths.items())))
    print(f"trunk_picture: {len(names) - len(without_rule)} nets with a wire rule"
          + (f", none on {' '.join(without_rule)}" if without_rule else ""))


if __name__ == "__main__":
    main()
