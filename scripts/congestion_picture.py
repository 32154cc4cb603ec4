#!/usr/bin/env python3
"""Draw a global route's congestion map, written by flow/congestion_map.tcl, as a PNG.

Each gcell takes the colour of its usage over capacity, summed over the signal layers: blue when empty, through
green and yellow, to red at full capacity and white above it. Blocked gcells are black, and the macros are
outlined in grey.
"""
import argparse
import struct
import zlib
from pathlib import Path

STOPS = [(0.0, (20, 30, 110)), (0.5, (30, 160, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30)), (1.2, (255, 255, 255))]


def colour(ratio):
    if ratio < 0:
        return (0, 0, 0)
    for (low, start), (high, end) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(start, end))
    return STOPS[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    columns, macros = [], []
    for line in Path(args.map).read_text().splitlines():
        kind, *values = line.split()
        if kind == "die":
            die = tuple(map(float, values))
        elif kind == "macro":
            macros.append(tuple(map(float, values)))
        elif kind == "column":
            left, right, bottom, step, *ratios = values
            columns.append((float(left), float(right), float(bottom), float(step), [float(r) for r in ratios]))

    width, height = round(die[0] * args.scale), round(die[1] * args.scale)
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    ratios = []
    for left, right, bottom, step, row in columns:
        x0, x1 = round(left * args.scale), min(width, round(right * args.scale))
        for j, ratio in enumerate(row):
            if ratio >= 0:
                ratios.append(ratio)
            y0 = round((bottom + j * step) * args.scale)
            y1 = min(height, round((bottom + (j + 1) * step) * args.scale))
            shade = colour(ratio)
            for y in range(y0, y1):
                line = pixels[height - 1 - y]
                for x in range(x0, x1):
                    line[x] = shade
    for x0, y0, x1, y1 in macros:
        left, right = round(x0 * args.scale), min(width - 1, round(x1 * args.scale))
        low, high = round(y0 * args.scale), min(height - 1, round(y1 * args.scale))
        for x in range(left, right + 1):
            pixels[height - 1 - low][x] = pixels[height - 1 - high][x] = (150, 150, 150)
        for y in range(low, high + 1):
            pixels[height - 1 - y][left] = pixels[height - 1 - y][right] = (150, 150, 150)
    write_png(args.png, pixels)

    if not ratios:
        raise SystemExit(f"{args.map} holds no open gcell")
    ratios.sort()
    share = lambda limit: 100.0 * sum(1 for ratio in ratios if ratio > limit) / len(ratios)
    print(f"{len(ratios)} open gcells, usage over capacity: median {ratios[len(ratios) // 2]:.2f}, 99th percentile "
          f"{ratios[int(0.99 * (len(ratios) - 1))]:.2f}, maximum {ratios[-1]:.2f}; over 80% {share(0.8):.2f}%, "
          f"over 90% {share(0.9):.2f}%, over 100% {share(1.0):.2f}%")


if __name__ == "__main__":
    main()
