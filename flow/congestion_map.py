#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py : PNG of global route demand per gcell
# ==========================================================================
"""Draw global route demand over capacity per gcell as a PNG.

Usage: congestion_map.py GUIDES TECH_LEF OUT.png [--window NAME X0 Y0 X1 Y1]...

Demand is the number of nets whose guides cross a gcell on a layer, summed
over the signal layers, and capacity is the tracks of those layers in the
gcell less the global route adjustment. Blue is empty, yellow is 80 % and
red is full or over.
"""

import argparse
import re
import struct
import sys
import zlib

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_pitches(path):
    text = open(path).read()
    pitches = {}
    for match in re.finditer(r"^LAYER\s+(M\d)\s*$(.*?)^END\s+\1", text, re.M | re.S):
        pitch = re.search(r"PITCH\s+([\d.]+)", match.group(2))
        if pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


def read_guides(path):
    """Guide boxes of each net, as a list of boxes for every net."""
    nets, boxes = [], []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in SIGNAL_LAYERS:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
            elif fields == [")"]:
                nets.append(boxes)
                boxes = []
    return nets


def colour(ratio):
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 150, 200)), (0.6, (60, 190, 80)),
             (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = max(0.0, min(ratio, 1.0))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return bytes(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return bytes(stops[-1][1])


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + row for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("tech_lef")
    parser.add_argument("output")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--adjustment-m2", type=float, default=0.5)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--window", nargs=5, action="append", default=[],
                        metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    arguments = parser.parse_args()

    pitches = read_pitches(arguments.tech_lef)
    nets = read_guides(arguments.guides)
    boxes = [box for net in nets for box in net]
    if not boxes:
        print(f"congestion_map: no signal guides in {arguments.guides}")
        return 2

    # Guides of one net overlap, so each net counts once per gcell and layer.
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _layer in boxes)
    columns = max(box[2] for box in boxes) // gcell + 1
    rows = max(box[3] for box in boxes) // gcell + 1
    demand = [[0] * columns for _row in range(rows)]
    for net in nets:
        used = set()
        for x0, y0, x1, y1, layer in net:
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
                    used.add((row, column, layer))
        for row, column, _layer in used:
            demand[row][column] += 1

    capacity = 0.0
    for layer in SIGNAL_LAYERS:
        adjustment = arguments.adjustment_m2 if layer == "M2" else arguments.adjustment
        capacity += gcell / 1000.0 / pitches[layer] * (1.0 - adjustment)

    def draw(path, column0, row0, column1, row1):
        scale = arguments.scale
        lines = []
        for row in range(row1 - 1, row0 - 1, -1):
            pixels = b"".join(colour(demand[row][column] / capacity) * scale
                              for column in range(column0, column1))
            lines.extend([pixels] * scale)
        write_png(path, (column1 - column0) * scale, (row1 - row0) * scale, lines)

    full = sum(1 for line in demand for value in line if value >= capacity)
    print(f"gcell {gcell / 1000.0:.3f} um, {columns} x {rows}, capacity {capacity:.1f} tracks, "
          f"{full} gcells at or over capacity ({100.0 * full / (columns * rows):.2f} %)")
    draw(arguments.output, 0, 0, columns, rows)
    for name, *corners in arguments.window:
        x0, y0, x1, y1 = (int(float(value) * 1000) // gcell for value in corners)
        path = re.sub(r"\.png$", f"_{name}.png", arguments.output)
        draw(path, max(0, x0), max(0, y0), min(columns, x1), min(rows, y1))
        print(f"wrote {path}")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
