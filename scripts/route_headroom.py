#!/usr/bin/env python3
"""Global route headroom"""
import re
import sys

import numpy

LINE_WIDTH = 191.34  # turned line memory, um
MAP_SIZE = (416.64, 118.78)
HALO = 5.0
MOUTH_DEPTH = 43.2  # six gcells below the band's keep-out
STRIP_DEPTH = 108.0  # fifteen gcells
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def fail(message):
    sys.exit(f"route headroom: {message}")


# Read the line and map memories and the TopMetal1 straps of the layout
def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = {}
    for index, x, y in re.findall(r"- u_line_store\.u_line(\d)\.u_macro RM_\S+ \+ \S+ \( (\d+) (\d+) \)", text):
        lines[int(index)] = (int(x) / units, int(y) / units)
    maps = [(int(x) / units, int(y) / units)
            for x, y in re.findall(r"- u_map_store\.u_map\d\.u_macro RM_\S+ \+ \S+ \( (\d+) (\d+) \)", text)]
    straps = sorted({int(x) / units for x in
                     re.findall(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \d+ \d+ \)", text)})
    if len(lines) != 8 or len(maps) != 2 or not straps:
        fail(f"{path} gives {len(lines)} line memories, {len(maps)} map memories and {len(straps)} straps")
    return lines, maps, straps, units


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
    if len(sys.argv) != 3:
        sys.exit("usage: route_headroom.py DEF HEADROOM")
    lines, maps, straps, units = read_layout(sys.argv[1])
    xs, ys, free = read_headroom(sys.argv[2], units)
    size = xs[1] - xs[0]

    def columns(low, high):
        return [i for i, x in enumerate(xs) if x + size > low and x < high]

    def rows(low, high):
        return [j for j, y in enumerate(ys) if y + size > low and y < high]

    # Leave out the gcells of the macros and their keep-out
    band_bottom = min(y for _, y in lines.values())
    logic_top = band_bottom - HALO
    blocked = numpy.zeros((len(xs), len(ys)), bool)
    blocked[:, rows(logic_top, 1e9)] = True
    for x, y in maps:
        blocked[numpy.ix_(columns(x - HALO, x + MAP_SIZE[0] + HALO), rows(y - HALO, y + MAP_SIZE[1] + HALO))] = True

    channels = [(lines[2 * k][0] + LINE_WIDTH, lines[2 * k + 1][0]) for k in range(4)]
    mouth = rows(logic_top - MOUTH_DEPTH, logic_top)
    logic = rows(0, logic_top - MOUTH_DEPTH)
    strap_columns = sorted({int((x - xs[0]) // size) for x in straps if xs[0] < x < xs[-1]})
    other_columns = [i for i in range(2, len(xs) - 2) if i not in strap_columns]
    regions = []
    for k, (west, east) in enumerate(channels):
        regions.append((f"channel {k} mouth", columns(west, east), mouth))
    regions.append(("below the band, channel 1 to 2", columns(channels[1][0], channels[2][1]),
                    rows(logic_top - STRIP_DEPTH, logic_top)))
    regions.append(("strap columns, logic band", strap_columns, logic))
    regions.append(("other columns, logic band", other_columns, logic))

    # Report the free tracks of each region and direction
    print(f"{'region':34s} {'dir':4s} {'gcells':>6s} {'min':>4s} {'<=0':>5s} {'<=2':>5s} {'mean':>5s}")
    for name, region_columns, region_rows in regions:
        for direction, layers in (("V", VERTICAL), ("H", HORIZONTAL)):
            total = sum(free[layer] for layer in layers)[numpy.ix_(region_columns, region_rows)]
            kept = total[~blocked[numpy.ix_(region_columns, region_rows)]]
            if kept.size == 0:
                fail(f"region {name} holds no gcell")
            print(f"{name:34s} {direction:4s} {kept.size:6d} {kept.min():4d} {(kept <= 0).sum():5d} "
                  f"{(kept <= 2).sum():5d} {kept.mean():5.1f}")
    short = sum(int((free[layer] < 0).sum()) for layer in free)
    print(f"route headroom: {short} gcells over capacity on some layer, {len(strap_columns)} strap columns")


main()
