#!/usr/bin/env python3
"""Congestion picture from the router's map that flow/congestion_image.tcl writes."""

import struct
import sys
import zlib

SCALE = 0.4  # pixels per um


def colour(percent):
    # blue at 0, green at 50%, yellow at 80%, red at 100% and over
    stops = [(0.0, (20, 40, 140)), (50.0, (40, 170, 60)), (80.0, (240, 220, 40)), (100.0, (220, 30, 30))]
    percent = max(0.0, min(percent, 100.0))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return [int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_image.py USAGE_CSV OUTLINES PNG")
    cells = []
    with open(sys.argv[1]) as handle:
        header = handle.readline()
        if not header.startswith("x0,y0,x1,y1,value"):
            sys.exit(f"congestion_image: {sys.argv[1]} has no heat map header")
        for line in handle:
            cells.append([float(value) for value in line.split(",")])
    die = None
    outlines = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            kind, *corners = line.split()
            box = [float(value) for value in corners]
            if kind == "die":
                die = box
            else:
                outlines.append(box)
    if die is None or not cells:
        sys.exit("congestion_image: no die outline or no gcells")

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]
    over = 0
    for x0, y0, x1, y1, percent in cells:
        over += percent > 100.0
        rgb = colour(percent)
        for y in range(int(y0 * SCALE), min(int(y1 * SCALE) + 1, height)):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * SCALE), min(int(x1 * SCALE) + 1, width)):
                row[3 * x:3 * x + 3] = rgb
    for x0, y0, x1, y1 in outlines:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height - 1)
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[height - 1 - y][3 * x:3 * x + 3] = [255, 255, 255]
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[height - 1 - y][3 * x:3 * x + 3] = [255, 255, 255]
    write_png(sys.argv[3], width, height, pixels)
    busiest = max(percent for *_, percent in cells)
    return f"congestion image: {len(cells)} gcells, {over} over 100%, busiest {busiest:.0f}%"


if __name__ == "__main__":
    print(main())
