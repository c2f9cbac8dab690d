#!/usr/bin/env python3
"""Fails when a changed GDS differs from the release GDS on any layer below Metal1.

Usage: scripts/check_base_layers.py RELEASE_GDS CHANGED_GDS [--top ragwort_dis]
"""
import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_AND_VIA_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                       "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
MAX_THREADS = 4


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"check_base_layers: FAIL ({message})")
        sys.exit(1)


def default_layer_table():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        return None
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_layer_table(path):
    """Layer names by GDS layer number, from the kit's KLayout layer properties."""
    if not path:
        raise CheckError("PDK_ROOT is not set and no --layer-table was given")
    if not os.path.isfile(path):
        raise CheckError(f"no layer table at {path} (set PDK_ROOT or give --layer-table)")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read the layer table {path}: {error}")
    names = collections.defaultdict(set)
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[int(source.group(1))].add(name.split(".")[0])
    missing = [name for name in METAL_AND_VIA_NAMES if not any(name in found for found in names.values())]
    if missing:
        raise CheckError(f"the layer table {path} has no {', '.join(missing)}")
    return names


def read_gds(path, top_name, role):
    if not os.path.isfile(path):
        raise CheckError(f"no {role} GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read the {role} GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"the {role} GDS {path} has no cell {top_name}")
    return layout, top


def has_texts(layout, layer_index):
    for cell in layout.each_cell():
        for _shape in cell.shapes(layer_index).each(db.Shapes.STexts):
            return True
    return False


def flat_texts(layout, top, layer_index, scale):
    if layer_index is None or not has_texts(layout, layer_index):
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    if scale != 1.0:
        texts = texts.transformed(db.ICplxTrans(scale))
    return collections.Counter(texts.each())


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def point_text(x, y, dbu):
    places = max(3, math.ceil(-math.log10(dbu) - 1e-9))
    return f"{x * dbu:.{places}f},{y * dbu:.{places}f}"


def box_text(box, dbu):
    return f"({point_text(box.left, box.bottom, dbu)};{point_text(box.right, box.top, dbu)})"


def main():
    parser = Parser(description="XOR of every layer below Metal1 between two GDS files")
    parser.add_argument("release_gds")
    parser.add_argument("changed_gds")
    parser.add_argument("--top", default="ragwort_dis")
    parser.add_argument("--layer-table", default=default_layer_table())
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= MAX_THREADS:
        parser.error(f"--threads must be 1 to {MAX_THREADS}")
    start = time.monotonic()

    # Kit layer table and both layouts
    names = read_layer_table(arguments.layer_table)
    release, release_top = read_gds(arguments.release_gds, arguments.top, "release")
    changed, changed_top = read_gds(arguments.changed_gds, arguments.top, "changed")
    dbu = min(release.dbu, changed.dbu)
    read_seconds = time.monotonic() - start

    # Layer classes
    layers = sorted({(info.layer, info.datatype)
                     for layout in (release, changed)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    base, metal, errors = [], [], []
    for number, datatype in layers:
        found = names.get(number, set())
        metal_names = found & set(METAL_AND_VIA_NAMES)
        if not found or (metal_names and found - metal_names):
            what = "not in the kit's layer table" if not found else f"named {', '.join(sorted(found))}"
            errors.append(f"layer {number}/{datatype} is {what}, so it cannot be classified")
            continue
        label = f"{'/'.join(sorted(found))} {number}/{datatype}"
        (metal if metal_names else base).append(((number, datatype), label))
    for message in errors:
        print(f"FAIL {message}")

    # Tiled XOR of every layer, both layouts in one pass
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)

    # The processor works on the finer database unit and scales each input to it
    processor.dbu = dbu
    results, script = {}, []
    for position, (layer, _label) in enumerate(base + metal):
        for tag, layout, top in (("a", release, release_top), ("b", changed, changed_top)):
            index = layout.find_layer(*layer)
            if index is None:
                processor.input(f"{tag}{position}", db.Region())
            else:
                processor.input(f"{tag}{position}", top.begin_shapes_rec(index))
        results[layer] = db.Region()
        processor.output(f"x{position}", results[layer])
        script.append(f"_output(x{position}, a{position} ^ b{position})")
    processor.queue(";\n".join(script))
    geometry_start = time.monotonic()
    processor.execute("check_base_layers")
    geometry_seconds = time.monotonic() - geometry_start

    # Texts, compared as multisets of flat labels
    text_start = time.monotonic()
    text_differences = {}
    for layer, _label in base + metal:
        ours = flat_texts(release, release_top, release.find_layer(*layer), release.dbu / dbu)
        theirs = flat_texts(changed, changed_top, changed.find_layer(*layer), changed.dbu / dbu)
        text_differences[layer] = list(((ours - theirs) + (theirs - ours)).elements())
    text_seconds = time.monotonic() - text_start

    # Base layers must be identical
    differing = []
    for layer, label in base:
        difference = results[layer].merged()
        texts = text_differences[layer]
        count = difference.count() + len(texts)
        if count == 0:
            print(f"base layer {label}: 0 differences")
            continue
        differing.append(label)
        parts = [counted(count, "difference")]
        if not difference.is_empty():
            polygons = sorted(difference.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
            parts.append(f"{difference.area() * dbu * dbu:.6g} um2 in {counted(difference.count(), 'polygon')}, "
                         f"first at {box_text(polygons[0].bbox(), dbu)}, all within {box_text(difference.bbox(), dbu)}")
        if texts:
            first = min(texts, key=lambda text: (text.y, text.x))
            parts.append(f"{counted(len(texts), 'text')}, first '{first.string}' at ({point_text(first.x, first.y, dbu)})")
        print(f"FAIL base layer {label}: {', '.join(parts)}")

    # Metal and via changes, for information
    changed_metal = []
    for layer, label in metal:
        count = results[layer].merged().count() + len(text_differences[layer])
        if count:
            kind = "via" if "Via" in label else "metal"
            print(f"changed {kind} layer {label}: {counted(count, 'shape')}")
            changed_metal.append(label)

    total = time.monotonic() - start
    print(f"check_base_layers: {len(layers)} layers in {total:.0f} s (read {read_seconds:.0f} s, "
          f"XOR {geometry_seconds:.0f} s, texts {text_seconds:.0f} s) with {arguments.threads} threads "
          f"and {arguments.tile:g} um tiles")
    metal_text = ", ".join(changed_metal) or "none"
    if differing or errors:
        reasons = []
        if differing:
            reasons.append(f"{len(differing)} of {len(base)} base layers differ: {', '.join(differing)}")
        if errors:
            reasons.append(f"{counted(len(errors), 'unclassified layer')}")
        print(f"check_base_layers: FAIL ({'; '.join(reasons)}; metal and via layers changed: {metal_text})")
        return 1
    print(f"check_base_layers: PASS ({counted(len(base), 'base layer')} identical; metal and via layers changed: {metal_text})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_base_layers: FAIL ({error})")
        sys.exit(1)
    except Exception as error:
        print(f"check_base_layers: FAIL ({type(error).__name__}: {error})")
        sys.exit(1)
