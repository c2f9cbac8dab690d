#!/usr/bin/env python3
"""Copies a GDS with a metal-only change: one Metal2 wire with a Via1 at its end.

Usage: tests/cases/base_layers_metal.py IN_GDS OUT_GDS [--top ragwort_dis]
"""
import argparse
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA1 = (19, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("in_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--top", default="ragwort_dis")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.in_gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"base_layers_metal: no cell {arguments.top} in {arguments.in_gds}")
    dbu = layout.dbu

    # Wire and via in the monitor keep-out, where Metal1 to Metal3 are empty
    outline = top.bbox()
    start = db.Point(outline.left + round(0.4 * outline.width()), outline.center().y + round(10.0 / dbu))
    wire = db.Box(start.x, start.y - round(0.15 / dbu), start.x + round(4.0 / dbu), start.y + round(0.15 / dbu))
    via = db.Box(start.x + round(3.6 / dbu), start.y - round(0.095 / dbu),
                 start.x + round(3.79 / dbu), start.y + round(0.095 / dbu))
    for layer, box in ((METAL2, wire), (VIA1, via)):
        index = layout.find_layer(*layer)
        if index is not None and not db.Region(top.begin_shapes_rec_touching(index, box)).is_empty():
            sys.exit(f"base_layers_metal: {box.to_dtype(dbu)} is not free on {layer[0]}/{layer[1]}")
        top.shapes(layout.layer(*layer)).insert(box)
    print(f"added Metal2 wire {wire.to_dtype(dbu)} and Via1 {via.to_dtype(dbu)}")

    layout.write(arguments.out_gds)
    print(f"written {arguments.out_gds}")


if __name__ == "__main__":
    main()
