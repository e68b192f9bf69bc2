import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF reader")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[], help="GDS of library cells and macros")
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block of our own")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM DEF
# The technology's LEF paths would count from the DEF's folder, and a DEF streamed from elsewhere
# then loses its vias with only a warning. The LEFs are given by absolute path instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
for path in [args.def_file, args.tech, args.map, *args.lef, *args.cells, *args.block]:
    if not os.path.isfile(path):
        sys.exit(f"stream: {path} is missing")

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")
lef_vias = set()
for path in args.lef:
    with open(path) as text:
        lef_vias.update(re.findall(r"^VIA\s+(\S+)", text.read(), re.M | re.I))
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_") and cell.name[4:] in lef_vias)
if vias == 0:
    sys.exit(f"stream: no via of the LEFs reached the layout of {args.def_file}")

# CELL LAYOUTS
# Each instantiated cell keeps only its LEF view until its GDS replaces it.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.cells:
    layout.read(path, overwrite)

# A block's own via cells can share names with the top's while their shapes differ, so they are renamed first.
for path in args.block:
    block = db.Layout()
    block.read(path)
    stem = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{stem}_{cell.name}"
    renamed = os.path.join(os.path.dirname(os.path.abspath(args.out)), f"{stem}.renamed.gds")
    block.write(renamed)
    layout.read(renamed, overwrite)
    os.remove(renamed)

# CHECKS
allowed = re.compile(args.allow_empty) if args.allow_empty else None
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
faults = []
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"cell {cell.name} has no layout")
for fault in faults:
    print(f"stream: {fault}")
if faults:
    sys.exit(f"stream: {len(faults)} faults, {args.out} not written")

# The writer leaves the time stamps of the library and its cells at zero, so that the same layout
# gives the same file byte for byte.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"stream: {args.out} with {result.cells()} cells, {vias} of the LEFs' vias")
