#!/usr/bin/env python3
# ============================================================================
# check_tm2.py
# No TopMetal2 in the block, TopMetal1 strap pitch
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(reason):
    print(f"check_tm2: FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/flow/final.gds")
parser.add_argument("--straps", default="build/reports/tm1_straps.tsv")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Layer numbers from the kit's layer properties
# ----------------------------------------------------------------------------
properties = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
if not properties.is_file():
    fail(f"no layer properties at {properties}")
layers = {}
for name, purpose, layer, datatype in re.findall(r"<name>(\w+)\.(\w+)</name>\s*<source>(\d+)/(\d+)</source>",
                                                 properties.read_text()):
    layers.setdefault(name, {})[purpose] = (int(layer), int(datatype))

# The chip's layers: TopMetal2 in every purpose, and the via up to it
forbidden = set()
for name in ("TopMetal2", "TopVia2"):
    if name not in layers:
        fail(f"{name} is not in {properties}")
    forbidden |= {layer for layer, datatype in layers[name].values()}
if "drawing" not in layers.get("TopMetal1", {}):
    fail(f"TopMetal1.drawing is not in {properties}")
strap_layer = layers["TopMetal1"]["drawing"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if not Path(args.gds).is_file():
    fail(f"{args.gds} does not exist")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells, one expected")
top = tops[0]
micron = layout.dbu

# Every shape on those layers, in the top cell and every cell below it
found = 0
first = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in forbidden:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        found += 1
        if first is None:
            box = shapes.shape().bbox().transformed(shapes.trans())
            first = f"{info.layer}/{info.datatype} at ({box.left * micron:.2f}, {box.bottom * micron:.2f}) um in {shapes.cell().name}"
        shapes.next()

# ----------------------------------------------------------------------------
# TopMetal1 straps
# ----------------------------------------------------------------------------
# A strap runs over at least half of the block, straps of both rails
# alternate across it
outline = top.bbox()
straps = []
strap_index = layout.find_layer(*strap_layer)
if strap_index is not None:
    region = db.Region(top.begin_shapes_rec(strap_index)).merged()
    for polygon in region.each():
        box = polygon.bbox()
        if box.height() >= outline.height() / 2:
            straps.append((box.center().x * micron, box.width() * micron, "vertical"))
        elif box.width() >= outline.width() / 2:
            straps.append((box.center().y * micron, box.height() * micron, "horizontal"))
straps.sort()
if not straps:
    fail(f"{found} TopMetal2 or TopVia2 shapes; no TopMetal1 strap in {args.gds}, so no pitch to report")
directions = {direction for centre, width, direction in straps}
centres = [centre for centre, width, direction in straps]
widths = sorted({round(width, 3) for centre, width, direction in straps})
pitches = [after - before for before, after in zip(centres, centres[1:])]
rail_pitches = [after - before for before, after in zip(centres, centres[2:])]
gaps = [after[0] - before[0] - (after[1] + before[1]) / 2 for before, after in zip(straps, straps[1:])]

report = Path(args.straps)
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("centre_um\twidth_um\tdirection\n"
                  + "".join(f"{centre:.3f}\t{width:.3f}\t{direction}\n" for centre, width, direction in straps))
spacing = (f"{len(straps)} {'/'.join(sorted(directions))} TopMetal1 straps {'/'.join(f'{width:g}' for width in widths)} um wide"
           + (f", neighbours {min(pitches):.2f} to {max(pitches):.2f} um apart with gaps of at least {min(gaps):.2f} um"
              if pitches else "")
           + (f", every second strap {min(rail_pitches):.2f} to {max(rail_pitches):.2f} um apart" if rail_pitches else ""))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if found:
    fail(f"{found} TopMetal2 or TopVia2 shapes, first {first}; {spacing}")
print(f"check_tm2: PASS no TopMetal2 or TopVia2 shape in {args.gds}; {spacing}; list in {report}")
