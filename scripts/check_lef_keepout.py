#!/usr/bin/env python3
"""Fails when the block's abstract LEF puts a Metal1 to Metal3 shape or a signal pin in the monitor keep-out.

The keep-out is found from the macro's SIZE as the floorplan derives it: a square of a tenth of the
outline, centred at 40% of the width and half the height. Supply pins above Metal3 (the TopMetal1
stripes) may cross it.

Usage: scripts/check_lef_keepout.py LEF
"""
import math
import re
import sys

LOW_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
SUPPLY_USES = {"POWER", "GROUND"}

# One database unit, so that a shape that ends on the keep-out's edge is not counted
TOLERANCE = 0.001


def read_lef(path):
    """The macro's name and size, and every shape as (owner, use, layer, box)."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = re.sub(r"#[^\n]*", " ", handle.read())
    tokens = text.replace(";", " ; ").split()
    macro, size, shapes = None, None, []
    owner, use, layer = None, None, None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""

        # Block keywords, which carry no semicolon
        if token == "MACRO":
            macro = following
            position += 2
        elif token == "PIN":
            owner, use, layer = following, "SIGNAL", None
            position += 2
        elif token == "OBS":
            owner, use, layer = "OBS", "OBS", None
            position += 1
        elif token in ("PORT", "UNITS", "PROPERTYDEFINITIONS"):
            position += 1
        elif token == "END":
            if owner not in (None, "OBS") and following == owner:
                owner = None
                position += 2
            elif following in (macro, "LIBRARY", "UNITS", "PROPERTYDEFINITIONS"):
                position += 2
            else:
                # A bare END closes a PORT or the OBS block
                if owner == "OBS":
                    owner = None
                position += 1

        # Statements, up to their semicolon
        else:
            end = tokens.index(";", position) if ";" in tokens[position:] else len(tokens)
            words = tokens[position:end]
            position = end + 1
            if token == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif token == "USE" and owner not in (None, "OBS"):
                use = words[1]
            elif token == "LAYER":
                layer = words[1]
            elif token in ("RECT", "POLYGON") and owner is not None:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                if token == "RECT":
                    numbers = numbers[-4:]
                    box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                else:
                    # A polygon is judged by its bounding box, which can only report too much
                    xs, ys = numbers[0::2], numbers[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                shapes.append((owner, use, layer, box))
    return macro, size, shapes


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = sys.argv[1]
    macro, size, shapes = read_lef(path)
    if macro is None or size is None:
        print(f"FAIL {path}: no MACRO with a SIZE")
        return 1

    width, height = size
    side = math.sqrt(0.1 * width * height)
    keepout = (0.4 * width - side / 2, 0.5 * height - side / 2, 0.4 * width + side / 2, 0.5 * height + side / 2)

    def inside(box):
        return (box[2] > keepout[0] + TOLERANCE and box[0] < keepout[2] - TOLERANCE
                and box[3] > keepout[1] + TOLERANCE and box[1] < keepout[3] - TOLERANCE)

    failures = []
    crossing = {}
    for owner, use, layer, box in shapes:
        if not inside(box):
            continue
        where = "%.3f %.3f %.3f %.3f" % box
        if owner == "OBS":
            if layer in LOW_LAYERS:
                failures.append(f"OBS on {layer} at {where} lies in the keep-out")
            else:
                crossing[layer] = crossing.get(layer, 0) + 1
        elif use not in SUPPLY_USES:
            failures.append(f"PIN {owner} has a {layer} shape at {where} in the keep-out")
        elif layer in LOW_LAYERS:
            failures.append(f"supply PIN {owner} has a {layer} shape at {where} in the keep-out")
        else:
            crossing[f"{owner} pin on {layer}"] = crossing.get(f"{owner} pin on {layer}", 0) + 1

    for failure in failures:
        print(f"FAIL {macro}: {failure}")
    summary = ", ".join(f"{name} {count}" for name, count in sorted(crossing.items())) or "none"
    print("keep-out check: %s, %.1f um square at (%.1f, %.1f) um, %d shape(s) on Metal1 to Metal3 or of signal pins; "
          "shapes above it: %s" % (macro, side, 0.4 * width, 0.5 * height, len(failures), summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
