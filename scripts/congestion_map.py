#!/usr/bin/env python3
"""Congestion map"""
import re
import struct
import sys
import zlib

import numpy

SCALE = 2.0  # um a pixel


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (RM_\S+) \+ (?:FIXED|PLACED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros.append((x, y, x + width, y + height))
    return die, macros


def read_report(path):
    text = open(path).read()
    found = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in found]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# Draw the router's congestion report over the die: macros grey, each gcell edge short of tracks red,
# brighter for a larger shortfall
def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py DEF REPORT PNG LEF...")
    def_file, report_file, png_file = sys.argv[1:4]
    die, macros = read_def(def_file, read_sizes(sys.argv[4:]))
    spots = read_report(report_file)
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    image = numpy.full((height, width, 3), 24, dtype=numpy.uint8)
    for x0, y0, x1, y1 in macros:
        image[int(y0 / SCALE):int(y1 / SCALE), int(x0 / SCALE):int(x1 / SCALE)] = (110, 110, 110)
    worst = max([c for c, *_ in spots], default=1)
    for c, x0, y0, x1, y1 in spots:
        level = 100 + int(155 * c / worst)
        image[int(y0 / SCALE):int(y1 / SCALE) + 1, int(x0 / SCALE):int(x1 / SCALE) + 1] = (level, 30, 30)
    write_png(png_file, image)
    total = sum(c for c, *_ in spots)
    print(f"congestion map: {len(spots)} gcell edges short of {total} tracks, worst {worst if spots else 0}, in {png_file}")


if __name__ == "__main__":
    main()
