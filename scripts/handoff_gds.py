#!/usr/bin/env python3
# Outline and notch of the hand-off GDS

import argparse
import re
import sys

import klayout.db as kdb

DIE_AREA_LAYER = 235


def fail(message):
    print(f"handoff gds: FAIL, {message}")
    sys.exit(1)


def outline(lef_path):
    """Size of the abstract and the corner from which its obstructions leave the notch free."""
    text = open(lef_path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    if not size or not obstructions:
        fail(f"{lef_path} has no SIZE or no OBS section")
    width, height = float(size.group(1)), float(size.group(2))
    tops = [float(found.group(1)) for found in
            re.finditer(r"RECT\s+\S+\s+\S+\s+\S+\s+(\S+)\s*;", obstructions.group(1))]
    below = [top for top in tops if top < height]
    if not below:
        fail(f"{lef_path} obstructs the whole square, so it leaves no notch")
    return width, height, min(below)


def kit_layers(properties_path):
    """Layer and datatype of every layer that the kit's layer properties name, bar the die area."""
    text = open(properties_path).read()
    found = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@1</source>", text)}
    return {pair for pair in found if pair[0] != DIE_AREA_LAYER}


def shapes_in(layout, top, layers, box, limit=None):
    """Shapes on the given layers that overlap the box's inside, as (layer, box in um)."""
    found = []
    inner = box.enlarged(-1, -1)
    for index in layers:
        shapes = top.begin_shapes_rec_overlapping(index, inner)
        while not shapes.at_end():
            found.append((str(layout.get_info(index)), shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)))
            if limit and len(found) >= limit:
                return found
            shapes.next()
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--plant", action="store_true", help="plant an M4 wire in the notch, which must fail")
arguments = parser.parse_args()

width, height, notch = outline(arguments.lef)
print(f"handoff gds: abstract {width} x {height} um, notch free from ({notch}, {notch})")

layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "dms_home":
    fail(f"top cells {[cell.name for cell in tops]}, expected dms_home alone")
top = tops[0]
unit = layout.dbu
box = top.bbox()
print(f"handoff gds: dms_home spans ({box.left * unit:.3f}, {box.bottom * unit:.3f}) to ({box.right * unit:.3f}, {box.top * unit:.3f}) um")
if box.left < 0 or box.bottom < 0 or box.right * unit > width + 1e-6 or box.top * unit > height + 1e-6:
    fail("the layout reaches outside the abstract's size")


def database_box(left, bottom, right, top_edge):
    return kdb.Box(round(left / unit), round(bottom / unit), round(right / unit), round(top_edge / unit))


# Judge the kit's layers. Others, such as the die area and the placement blockage that the
# stream-out draws, are listed but are no mask layers.
kit = kit_layers(arguments.layers)
judged = [index for index in layout.layer_indexes()
          if (layout.get_info(index).layer, layout.get_info(index).datatype) in kit]
others = [index for index in layout.layer_indexes() if index not in judged]
notch_box = database_box(notch, notch, width, height)
if arguments.plant:
    top.shapes(layout.layer(40, 0)).insert(database_box(notch + 2.0, notch + 2.0, notch + 2.024, notch + 12.0))
    print("handoff gds: planted an M4 wire in the notch")
for layer, shape in shapes_in(layout, top, others, notch_box):
    print(f"handoff gds: not a kit layer, not judged: {layer} {shape}")
print(f"handoff gds: judging {len(judged)} kit layers of the GDS")

# Show that the search finds shapes, in the quarter below the notch, which the block fills.
if not shapes_in(layout, top, judged, database_box(notch, 0, width, height - notch), limit=1):
    fail("the search found no shape in the quarter below the notch, so it cannot be trusted")
print("handoff gds: the same search finds shapes in the quarter below the notch")

inside = shapes_in(layout, top, judged, notch_box, limit=10)
if inside:
    fail(f"shapes lie in the notch, first {inside[0][0]} {inside[0][1]}")
print("handoff gds: PASS, no shape in the notch")
