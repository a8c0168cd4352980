#!/usr/bin/env python3
"""Map of the spare groups and the revision row"""

import os
import re
import sys

import numpy

from congestion_map import SCALE, read_def, write_png

# Colours by the kind of group: grid, channel, register block on clk_pix, register block on clk_cfg
COLOURS = {"grid": (60, 200, 90), "chan": (235, 200, 40), "pix": (60, 190, 235), "cfg": (230, 70, 230)}
REVISION = (240, 50, 50)
CELLS = (52, 58, 72)
MARK = 6  # pixels either side of a group's middle


# Read each cell's size from its own MACRO block
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Draw the layout's cells faintly, the memories grey, each spare group as a coloured square around its middle
# and the revision row in red. The groups are 17 um wide, a few pixels at this scale, so each is marked
# larger than it is; the legend gives the counts.
def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_map.py DEF PNG LEF...")
    def_file, png_file = sys.argv[1:3]
    sizes = read_sizes(sys.argv[3:])
    die, macros = read_def(def_file, sizes)
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    image = numpy.full((height, width, 3), 24, dtype=numpy.uint8)
    groups = {}
    revision = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (sg13g2_\S+) \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)",
                                         text, re.M):
        if "fill" in master or "decap" in master:
            continue
        cell_width, cell_height = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        x1, y1 = x0 + cell_width, y0 + cell_height
        image[int(y0 / SCALE):int(y1 / SCALE) + 1, int(x0 / SCALE):int(x1 / SCALE) + 1] = CELLS
        group = re.match(r"spare_(pix|cfg)_(grid|chan\d|regs|bridge|bist)\w*?_(?:flop\d|inv\d|nand\d|nor\d|mux|a21oi|o21ai|xor|buf|tie)$",
                         name)
        if group:
            key = name.rsplit("_", 1)[0]
            site = group.group(2)
            kind = "grid" if site == "grid" else "chan" if site.startswith("chan") else group.group(1)
            groups.setdefault(key, [kind, []])[1].append((x0, y0, x1, y1))
        elif name.replace("\\", "").startswith(os.environ.get("CORE_PATH", "") + "u_cfg_regs.u_revision."):
            revision.append((x0, y0, x1, y1))
    for x0, y0, x1, y1 in macros:
        image[int(y0 / SCALE):int(y1 / SCALE), int(x0 / SCALE):int(x1 / SCALE)] = (110, 110, 110)
    counts = {}
    for kind, boxes in groups.values():
        middle_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / SCALE
        middle_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / SCALE
        image[max(int(middle_y) - MARK, 0):int(middle_y) + MARK + 1,
              max(int(middle_x) - MARK, 0):int(middle_x) + MARK + 1] = COLOURS[kind]
        counts[kind] = counts.get(kind, 0) + 1
    if revision:
        x0 = min(b[0] for b in revision) / SCALE
        x1 = max(b[2] for b in revision) / SCALE
        y = (min(b[1] for b in revision) + max(b[3] for b in revision)) / 2 / SCALE
        image[int(y) - 3:int(y) + 4, int(x0) - 3:int(x1) + 4] = REVISION
    write_png(png_file, image)
    print(f"spare map: {len(groups)} groups ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
          f"{len(revision)} revision cells, in {png_file}")
    if len(groups) == 0 or len(revision) == 0:
        sys.exit("spare map: no spare group or no revision cell in the layout")


if __name__ == "__main__":
    main()
