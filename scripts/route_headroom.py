#!/usr/bin/env python3
"""Global route headroom"""
import re
import sys

import numpy

HALO = 5.0
MOUTH_DEPTH = 43.2  # six gcells beyond a band's keep-out
STRIP_DEPTH = 108.0  # fifteen gcells
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
TURNED = ("E", "W", "FE", "FW")


def fail(message):
    sys.exit(f"route headroom: {message}")


# Read the macro sizes from their LEF views
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# Read the line and map memories as boxes, the core and the TopMetal1 straps of the layout
def read_layout(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = {}
    maps = []
    pattern = r"- (\S*u_(line|map)(\d)\.u_macro) (RM_\S+) \+ \S+ \( (-?\d+) (-?\d+) \) (\S+)"
    for name, kind, index, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            fail(f"no LEF view of {master} for {name}")
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if kind == "line":
            lines[int(index)] = box
        else:
            maps.append(box)
    straps = sorted({int(x) / units for x in
                     re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)", text)})
    rows = [(int(y) / units) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    if len(lines) != 8 or len(maps) != 2 or not straps or not rows:
        fail(f"{path} gives {len(lines)} line memories, {len(maps)} map memories, {len(straps)} straps and {len(rows)} rows")
    return lines, maps, straps, (min(rows), max(rows)), units


# Read the free tracks of each gcell on each layer, as the route stage writes them
def read_headroom(path, units):
    free = {}
    xs = ys = None
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        try:
            if words[0] == "grid":
                columns, rows = int(words[1]), int(words[2])
                xs = numpy.array([int(w) for w in words[4:4 + columns]]) / units
                ys = numpy.array([int(w) for w in words[5 + columns:5 + columns + rows]]) / units
                if len(xs) != columns or len(ys) != rows:
                    raise ValueError("short grid line")
            else:
                layer, column = words[0], int(words[1])
                free.setdefault(layer, numpy.zeros((len(xs), len(ys)), int))[column, :] = [int(w) for w in words[2:]]
        except (IndexError, ValueError, TypeError) as error:
            fail(f"{path} line {number} cannot be read ({error})")
    if xs is None or any(layer not in free for layer in VERTICAL + HORIZONTAL):
        fail(f"{path} lacks the grid or a layer")
    return xs, ys, free


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: route_headroom.py DEF HEADROOM LEF...")
    lines, maps, straps, row_span, units = read_layout(sys.argv[1], read_sizes(sys.argv[3:]))
    xs, ys, free = read_headroom(sys.argv[2], units)
    size = xs[1] - xs[0]

    def columns(low, high):
        return [i for i, x in enumerate(xs) if x + size > low and x < high]

    def rows(low, high):
        return [j for j, y in enumerate(ys) if y + size > low and y < high]

    # Leave out the gcells of the macros and their keep-out
    blocked = numpy.zeros((len(xs), len(ys)), bool)
    for x0, y0, x1, y1 in list(lines.values()) + maps:
        blocked[numpy.ix_(columns(x0 - HALO, x1 + HALO), rows(y0 - HALO, y1 + HALO))] = True

    # Channels between memories 2k and 2k + 1, each opening toward the core's middle
    middle = sum(row_span) / 2
    regions = []
    band_rows = set()
    for k in range(4):
        west, east = lines[2 * k], lines[2 * k + 1]
        south, north = min(west[1], east[1]), max(west[3], east[3])
        if (south + north) / 2 > middle:
            mouth = rows(south - HALO - MOUTH_DEPTH, south - HALO)
            side = "south"
        else:
            mouth = rows(north + HALO, north + HALO + MOUTH_DEPTH)
            side = "north"
        regions.append((f"channel {k} mouth ({side})", columns(west[2], east[0]), mouth))
        band_rows.update(rows(south - HALO - MOUTH_DEPTH, north + HALO + MOUTH_DEPTH))

    # Logic between the bands where there are two, else below the band
    bottoms = sorted({round(box[1], 1) for box in lines.values()})
    band_west = min(box[0] for box in lines.values())
    if len(bottoms) == 2:
        south_top = max(box[3] for box in lines.values() if round(box[1], 1) == bottoms[0])
        north_bottom = bottoms[1]
        regions.append(("middle band", columns(band_west - HALO, 1e9), rows(south_top + HALO, north_bottom - HALO)))
    else:
        logic_top = bottoms[0] - HALO
        regions.append(("below the band, channel 1 to 2", columns(lines[2][2], lines[5][0]),
                        rows(logic_top - STRIP_DEPTH, logic_top)))
    logic = [j for j in range(len(ys)) if j not in band_rows]
    strap_columns = sorted({int((x - xs[0]) // size) for x in straps if xs[0] < x < xs[-1]})
    other_columns = [i for i in range(2, len(xs) - 2) if i not in strap_columns]
    regions.append(("strap columns, logic", strap_columns, logic))
    regions.append(("other columns, logic", other_columns, logic))

    # Report the free tracks of each region and direction, and the gcells over capacity
    print(f"{'region':34s} {'dir':4s} {'gcells':>6s} {'min':>4s} {'<0':>5s} {'<=0':>5s} {'<=2':>5s} {'mean':>5s}")
    for name, region_columns, region_rows in regions:
        for direction, layers in (("V", VERTICAL), ("H", HORIZONTAL)):
            total = sum(free[layer] for layer in layers)[numpy.ix_(region_columns, region_rows)]
            kept = total[~blocked[numpy.ix_(region_columns, region_rows)]]
            if kept.size == 0:
                fail(f"region {name} holds no gcell")
            print(f"{name:34s} {direction:4s} {kept.size:6d} {kept.min():4d} {(kept < 0).sum():5d} "
                  f"{(kept <= 0).sum():5d} {(kept <= 2).sum():5d} {kept.mean():5.1f}")
    short = sum(int((free[layer] < 0).sum()) for layer in free)
    print(f"route headroom: {short} gcells over capacity on some layer, {len(strap_columns)} strap columns")


main()
