import math
import re

import klayout.db as db
import klayout.lay as lay

from eco_picture import read_components, read_sizes

# The viewer's sans-serif font (font 2) is about 0.83 of the text size wide a character.
CHARACTER_WIDTH = 0.83


def read_def_head(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = db.DBox(*(int(value) / units for value in found.groups()))
    return units, die


def text_box(string, left, bottom, size):
    return db.DBox(left, bottom, left + CHARACTER_WIDTH * size * len(string), bottom + size)


def centred_text_box(string, centre, size):
    width = CHARACTER_WIDTH * size * len(string)
    return db.DBox(centre.x - width / 2, centre.y - size / 2, centre.x + width / 2, centre.y + size / 2)


# A layout of plain shapes, one layer for each style key, drawn with the viewer.
class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def text(self, string, box):
        self.shapes("text").insert(db.DText(string, db.DTrans(db.DVector(box.left, box.bottom)), box.height(), 2))

    # Shapes beyond the box are cut off, so that nothing shows under a legend drawn outside it.
    def clip(self, box):
        clipped = self.layout.clip(self.top, box)
        self.layout.delete_cell(self.top.cell_index())
        self.top = clipped

    # Texts take the text colour, and the mark that the viewer puts at a text's origin takes the
    # layer's, which is the background's.
    def save(self, styles, region, width, path):
        styles = dict(styles, text=(0xffffff, 0xffffff, 0), scale=(0x000000, 0x000000, 0))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#202020")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for key, index in self.layers.items():
            frame, fill, pattern = styles[key]
            properties = lay.LayerProperties()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(region)
        height = int(width * region.height() / region.width())
        view.save_image_with_options(path, width, height, 0, 0, 0, region, False)


FLOORPLAN_STYLES = {
    "cell": (0xebebeb, 0xebebeb, 0),
    "partition": (0x8d99b3, 0xe6eaf2, 0),
    "sram": (0xb19a6c, 0xf1ead9, 0),
    "die": (0x404040, 0x404040, 1),
}


# FLOORPLAN
# The die, the partitions and SRAMs named, and every other cell faint. Cells that the caller picks
# are returned with their boxes and not drawn.
def draw_floorplan(drawing, def_path, lef_paths, die, picked):
    sizes = read_sizes(lef_paths)
    chosen = []
    names = []
    for name, master, x, y, orient in read_components(def_path):
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if picked(name, master):
            chosen.append((name, master, box))
        elif master == "jtr_path":
            drawing.shapes("partition").insert(box)
            names.append((name, box, 40))
        elif master.startswith("RM_IHPSG13_"):
            drawing.shapes("sram").insert(box)
            found = re.search(r"g_line\[(\d+)\]", name)
            names.append((f"delay line {found.group(1)}" if found else name, box, 28))
        else:
            drawing.shapes("cell").insert(box)
    drawing.shapes("die").insert(die)
    for name, box, size in names:
        drawing.text(name, centred_text_box(name, box.center(), size))
    return chosen


# LEGEND
# Entries in rows of four below the drawing, then the scale bar. Sizes are given in pixels of the
# picture, so that the legend reads alike at every zoom. Returns the legend's bottom edge.
def draw_legend(drawing, entries, region, bottom, width, columns=4):
    pixel = region.width() / width
    margin = 17 * pixel
    column_width = (region.width() - 2 * margin) / columns
    slots = []
    for index in range(len(entries) + 1):
        slots.append((region.left + margin + (index % columns) * column_width, bottom - (index // columns) * 24 * pixel))
    for (key, legend), (x, y) in zip(entries, slots):
        drawing.shapes(key).insert(db.DBox(x, y, x + 17 * pixel, y + 8 * pixel))
        drawing.text(legend, text_box(legend, x + 24 * pixel, y - pixel, 10.5 * pixel))
    x, y = slots[-1]
    draw_scale_bar(drawing, scale_length(0.6 * column_width), x, y, pixel)
    return y - 12 * pixel


# The longest of 1, 2 or 5 times a power of ten that fits.
def scale_length(room):
    power = 10 ** math.floor(math.log10(room))
    return max(step * power for step in (1, 2, 5) if step * power <= room)


def draw_scale_bar(drawing, length, x, y, pixel):
    shapes = drawing.shapes("scale")
    shapes.insert(db.DBox(x, y + 3 * pixel, x + length, y + 5 * pixel))
    shapes.insert(db.DBox(x, y, x + pixel, y + 8 * pixel))
    shapes.insert(db.DBox(x + length - pixel, y, x + length, y + 8 * pixel))
    legend = f"{length:g} um"
    drawing.text(legend, text_box(legend, x + length + 7 * pixel, y - pixel, 10.5 * pixel))


# LABELS
# Each label takes the first place around its mark that is clear of the marks, the obstacles and the
# labels placed before it. A label beside its mark is nearer that mark than any other, and one that
# stands off has a leader line that crosses no other mark.
class Labels:
    def __init__(self, bounds, marks, obstacles):
        self.bounds = bounds
        self.marks = list(marks)
        self.taken = list(marks) + list(obstacles)

    def nearest_is(self, box, anchor):
        def distance(point):
            return max(box.left - point.x, point.x - box.right, 0) + max(box.bottom - point.y, point.y - box.top, 0)
        return all(distance(anchor) <= distance(mark.center()) for mark in self.marks)

    def crosses_mark(self, anchor, end):
        others = [mark for mark in self.marks if not mark.contains(anchor)]
        steps = 50
        for step in range(1, steps + 1):
            point = anchor + (end - anchor) * (step / steps)
            if any(mark.contains(point) for mark in others):
                return True
        return False

    def place(self, string, mark, size, first=(1, 0), width=None):
        anchor = mark.center()
        if width is None:
            width = CHARACTER_WIDTH * size * len(string)
        directions = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)]
        directions.remove(first)
        for gap in (5, 30, 70, 120, 180):
            for dx, dy in [first] + directions:
                left = {1: mark.right + gap, -1: mark.left - gap - width, 0: anchor.x - width / 2}[dx]
                bottom = {1: mark.top + gap, -1: mark.bottom - gap - size, 0: anchor.y - size / 2}[dy]
                box = db.DBox(left, bottom, left + width, bottom + size)
                if not self.bounds.contains(box.p1) or not self.bounds.contains(box.p2):
                    continue
                if any(box.overlaps(other) for other in self.taken):
                    continue
                leader = None
                if gap > 5:
                    leader = db.DPoint(min(max(anchor.x, box.left), box.right), min(max(anchor.y, box.bottom), box.top))
                    if self.crosses_mark(anchor, leader):
                        continue
                elif not self.nearest_is(box, anchor):
                    continue
                self.taken.append(box.enlarged(4, 4))
                return box, leader
        raise SystemExit(f"picture: no room for the label {string}")
