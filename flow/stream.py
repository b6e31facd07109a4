# ============================================================================
# stream.py
# GDS of the routed block, with kit cell layouts merged
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt")
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells the kit leaves empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------
# The LEF files are given by absolute path. Paths in the .lyt count from the
# DEF's folder, and a missing technology LEF only costs a warning and the
# signal vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} has no cell {args.top}")

# Cell views from LEF are cleared and refilled from the kit's layouts. Via
# cells and DEF fill are the DEF's own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell tree only
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# Layers without a GDS number carry no mask data and would stop the decks
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer < 0:
        print(f"stream: dropped unmapped layer {info.name}")
        result.delete_layer(index)

if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

result.write(args.out)
layers = sorted((info.layer, info.datatype) for info in
                (result.get_info(index) for index in result.layer_indexes()))
print(f"stream: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells, layers {layers}")
