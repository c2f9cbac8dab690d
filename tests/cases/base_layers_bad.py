#!/usr/bin/env python3
"""Copies a GDS and breaks its base layers: an Activ box in the keep-out, one logic cell
moved east by one site, and a Metal2 box beside the Activ one.

Usage: tests/cases/base_layers_bad.py IN_GDS OUT_GDS [--expected FILE] [--top ragwort_dis]

The expected file holds one line per failure that the base-layer check must print, as two
strings that one line of its output must contain.
"""
import argparse
import re
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL2 = (10, 0)
SITE_WIDTH = 0.48

# Metal1 to TopMetal2 and the vias between them, by GDS layer number
METAL_AND_VIA_NUMBERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def flat_region(layout, top, layer_index, window):
    return db.Region(top.begin_shapes_rec_touching(layer_index, window)) & db.Region(window)


def free_box(layout, top, layer, box):
    layer_index = layout.find_layer(*layer)
    if layer_index is not None and not flat_region(layout, top, layer_index, box).is_empty():
        sys.exit(f"base_layers_bad: {box.to_dtype(layout.dbu)} is not free on {layer[0]}/{layer[1]}")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("in_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--expected")
    parser.add_argument("--top", default="ragwort_dis")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.in_gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"base_layers_bad: no cell {arguments.top} in {arguments.in_gds}")
    dbu = layout.dbu

    # Logic cell to move: the lowest, then westmost, with gate poly
    gate_layer = layout.find_layer(*GATPOLY)
    candidates = [inst for inst in top.each_inst()
                  if inst.cell.name.startswith("sg13g2_")
                  and not re.match(r"sg13g2_(fill|decap)_", inst.cell.name)
                  and not inst.is_regular_array()
                  and not inst.cell.bbox_per_layer(gate_layer).empty()]
    if not candidates:
        sys.exit("base_layers_bad: no standard cell with gate poly in the top cell")
    moved = min(candidates, key=lambda inst: (inst.bbox().bottom, inst.bbox().left))
    shift = db.Trans(round(SITE_WIDTH / dbu), 0)

    # Layers below Metal1 that the move changes, from a flat window around the cell
    window = moved.bbox().enlarged(round(1.0 / dbu))
    base_layers = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer not in METAL_AND_VIA_NUMBERS]
    before = {index: flat_region(layout, top, index, window) for index in base_layers}
    origin = moved.bbox().to_dtype(dbu)
    moved.transform(shift)
    changed = [index for index in base_layers
               if not (flat_region(layout, top, index, window) ^ before[index]).is_empty()]
    print(f"moved {moved.cell.name} at {origin} east by {SITE_WIDTH} um, "
          f"base layers changed: {', '.join(str(layout.get_info(index)) for index in changed)}")

    # Activ and Metal2 boxes in the monitor keep-out, well away from the moved cell
    outline = top.bbox()
    centre = db.Point(outline.left + round(0.4 * outline.width()), outline.center().y)
    half = round(0.25 / dbu)
    activ_box = free_box(layout, top, ACTIV, db.Box(centre, centre).enlarged(half))
    metal_centre = centre + db.Vector(round(5.0 / dbu), 0)
    metal_box = free_box(layout, top, METAL2, db.Box(metal_centre, metal_centre).enlarged(half))
    top.shapes(layout.layer(*ACTIV)).insert(activ_box)
    top.shapes(layout.layer(*METAL2)).insert(metal_box)
    print(f"added Activ box {activ_box.to_dtype(dbu)} and Metal2 box {metal_box.to_dtype(dbu)}")

    layout.write(arguments.out_gds)
    print(f"written {arguments.out_gds}")

    if arguments.expected:
        lines = ["FAIL base layer Activ|1/0:"]
        for index in changed:
            info = layout.get_info(index)
            if (info.layer, info.datatype) != ACTIV:
                lines.append(f"FAIL base layer|{info.layer}/{info.datatype}:")
        lines.append("metal and via layers changed:|Metal2 10/0")
        with open(arguments.expected, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
