#!/usr/bin/env python3
"""Compare two GDS files of the block layer by layer.

Prints, for every layer and datatype, the shapes of the top cell that are only in the first file (removed),
only in the second (added), and the area of their difference of the top's own shapes; vias, which the
stream-out places as cells, count as shapes of their cut layer; then whether the placed cells (name,
orientation and place of every instance) and the cells' own layouts are the same. With --allowed-layers,
fails unless every layer that differs is in that list and the placed cells and cell layouts are equal.
With --table, writes the per-layer figures as a reStructuredText list table. With --picture, draws the
changed area: the placed cells dark, the shapes that only the first file has dim red, and the shapes that only
the second has in a colour for each metal layer, with the vias white.

Layer names come from the kit's layer map where it is given (--layers, a KLayout .lyp or a map of
'name number datatype' lines), else layers are named by number and datatype.
"""
import argparse
import hashlib
import re
import sys

import os

import klayout.db as db
import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import write_png  # noqa: E402


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    if path.endswith(".lyp"):
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            source = re.search(r"<source>(.*?)</source>", block)
            name = re.search(r"<name>(.*?)</name>", block)
            if not source or not name:
                continue
            match = re.match(r"\s*(?:[^@\s]*\s+)?(\d+)/(\d+)", source.group(1))
            if match and name.group(1).strip():
                names.setdefault((int(match.group(1)), int(match.group(2))), name.group(1).strip())
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 3 and words[1].isdigit() and words[2].isdigit():
                names[(int(words[1]), int(words[2]))] = words[0]
    return names


def top_shapes(layout, top, layer_index):
    """The top cell's own shapes on one layer, as hashable tuples, and as a region."""
    shapes = set()
    region = db.Region()
    for shape in top.shapes(layer_index).each():
        if shape.is_box():
            box = shape.box
            shapes.add(("box", box.left, box.bottom, box.right, box.top))
            region.insert(box)
        elif shape.is_path():
            polygon = shape.polygon
            shapes.add(("path", str(shape.path)))
            region.insert(polygon)
        elif shape.is_polygon() or shape.is_simple_polygon():
            polygon = shape.polygon
            shapes.add(("polygon", str(polygon)))
            region.insert(polygon)
        elif shape.is_text():
            shapes.add(("text", str(shape.text)))
    return shapes, region


# Cells of the kit's libraries; every other cell under the top is a via, written as a cell by the stream-out
CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13")


def is_via_cell(name):
    return not name.startswith(CELL_PREFIXES)


def placed_cells(layout, top):
    """Every placed library cell of the top: name, transformation and array."""
    placed = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if is_via_cell(name):
            continue
        placed.append((name, str(instance.cplx_trans), instance.na, instance.nb))
    return sorted(placed)


def via_cut_layer(layout, cell):
    """The cut layer of a via cell: its one layer whose name in the layer map is a cut, else its lowest layer."""
    layers = []
    for layer_index in layout.layer_indexes():
        if not cell.shapes(layer_index).is_empty():
            info = layout.get_info(layer_index)
            layers.append((info.layer, info.datatype))
    return layers


def placed_vias(layout, top, names):
    """The top's via instances, grouped by the via's cut layer: {(layer, datatype): set of (via, trans)}."""
    vias = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not is_via_cell(cell.name):
            continue
        layers = via_cut_layer(layout, cell)
        cuts = [key for key in layers if re.match(r"(Top)?Via\d|Cont", names.get(key, ""))]
        key = cuts[0] if len(cuts) == 1 else (layers[len(layers) // 2] if layers else (-1, -1))
        vias.setdefault(key, set()).add((cell.name, str(instance.cplx_trans), instance.na, instance.nb))
    return vias


def cell_hashes(layout, top):
    hashes = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        digest = hashlib.sha256()
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            entries = sorted(str(shape) for shape in cell.shapes(layer_index).each())
            if entries:
                digest.update(("%d/%d:" % (info.layer, info.datatype)).encode())
                digest.update("\n".join(entries).encode())
        for instance in sorted(str(inst) for inst in cell.each_inst()):
            digest.update(instance.encode())
        hashes[cell.name] = digest.hexdigest()
    return hashes


def shape_boxes(shapes, layout):
    """Bounding boxes, in database units, of shapes as top_shapes and placed_vias give them."""
    boxes = []
    for shape in shapes:
        if shape[0] == "box":
            boxes.append(tuple(shape[1:5]))
        elif shape[0] in ("path", "polygon"):
            box = (db.Path.from_s(shape[1]) if shape[0] == "path" else db.Polygon.from_s(shape[1])).bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
        elif shape[0] == "via":
            cell = layout.cell(shape[1])
            box = cell.bbox().transformed(db.ICplxTrans.from_s(shape[2]))
            boxes.append((box.left, box.bottom, box.right, box.top))
    return boxes


LAYER_COLOURS = {"Metal1": (120, 120, 255), "Metal2": (60, 140, 255), "Metal3": (60, 220, 90),
                 "Metal4": (255, 170, 40), "Metal5": (230, 70, 230)}


def draw(path, changes, cells, dbu, margin_um=10.0, size=900):
    everything = [box for _, removed, added in changes for box in removed + added]
    if not everything:
        sys.exit("gds compare: no change to draw")
    x0 = min(b[0] for b in everything) * dbu - margin_um
    y0 = min(b[1] for b in everything) * dbu - margin_um
    x1 = max(b[2] for b in everything) * dbu + margin_um
    y1 = max(b[3] for b in everything) * dbu + margin_um
    scale = max(x1 - x0, y1 - y0) / size  # um a pixel
    width, height = int((x1 - x0) / scale) + 1, int((y1 - y0) / scale) + 1
    image = numpy.full((height, width, 3), 16, dtype=numpy.uint8)

    def paint(box, colour, grow=0):
        left = int((box[0] * dbu - x0) / scale) - grow
        bottom = int((box[1] * dbu - y0) / scale) - grow
        right = int((box[2] * dbu - x0) / scale) + grow
        top = int((box[3] * dbu - y0) / scale) + grow
        if right < 0 or top < 0 or left >= width or bottom >= height:
            return
        image[max(bottom, 0):min(top, height - 1) + 1, max(left, 0):min(right, width - 1) + 1] = colour

    for box in cells:
        paint(box, (44, 48, 60))
    for name, removed, _ in changes:
        for box in removed:
            paint(box, (110, 40, 40))
    for name, _, added in changes:
        metal = name.split(".")[0]
        if metal in LAYER_COLOURS:
            for box in added:
                paint(box, LAYER_COLOURS[metal])
    for name, _, added in changes:
        if name.split(".")[0] not in LAYER_COLOURS:
            for box in added:
                paint(box, (255, 255, 255), grow=1)
    write_png(path, image)
    print("gds compare: picture of %.0f x %.0f um at %.2f um a pixel in %s" % (x1 - x0, y1 - y0, scale, path))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", help="the kit's layer properties (.lyp) or a map file, for layer names")
    parser.add_argument("--allowed-layers", nargs="*", help="names of the layers that may differ")
    parser.add_argument("--table", help="write the per-layer figures as a list table to this file")
    parser.add_argument("--picture", help="draw the changed area into this PNG file")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("%s has %d top cells, not one" % (path, len(tops)))
        layouts.append((layout, tops[0]))
    (layout_a, top_a), (layout_b, top_b) = layouts
    if top_a.name != top_b.name:
        sys.exit("top cells differ: %s and %s" % (top_a.name, top_b.name))
    dbu = layout_a.dbu

    keys = set()
    for layout, _ in layouts:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            keys.add((info.layer, info.datatype))
    vias_a = placed_vias(layout_a, top_a, names)
    vias_b = placed_vias(layout_b, top_b, names)
    keys |= set(vias_a) | set(vias_b)
    rows = []
    changes = []
    for key in sorted(keys):
        index_a = layout_a.find_layer(key[0], key[1])
        index_b = layout_b.find_layer(key[0], key[1])
        shapes_a, region_a = top_shapes(layout_a, top_a, index_a) if index_a is not None else (set(), db.Region())
        shapes_b, region_b = top_shapes(layout_b, top_b, index_b) if index_b is not None else (set(), db.Region())
        # Vias placed as cells count as shapes of their cut layer
        shapes_a = shapes_a | {("via",) + via for via in vias_a.get(key, set())}
        shapes_b = shapes_b | {("via",) + via for via in vias_b.get(key, set())}
        removed = len(shapes_a - shapes_b)
        added = len(shapes_b - shapes_a)
        changes.append((names.get(key, "%d/%d" % key), shape_boxes(shapes_a - shapes_b, layout_a),
                        shape_boxes(shapes_b - shapes_a, layout_b)))
        if removed == 0 and added == 0:
            continue
        difference = (region_a ^ region_b).area() * dbu * dbu
        name = names.get(key, "%d/%d" % key)
        rows.append((name, key, len(shapes_a), removed, added, difference))

    placed_equal = placed_cells(layout_a, top_a) == placed_cells(layout_b, top_b)
    hashes_a = cell_hashes(layout_a, top_a)
    hashes_b = cell_hashes(layout_b, top_b)
    cells_equal = hashes_a == hashes_b

    print("layer\tgds\tshapes_before\tremoved\tadded\tdifference_um2")
    for name, key, before, removed, added, difference in rows:
        print("%s\t%d/%d\t%d\t%d\t%d\t%.3f" % (name, key[0], key[1], before, removed, added, difference))
    print("placed cells: %d and %d library cells, %s" % (len(placed_cells(layout_a, top_a)),
                                                         len(placed_cells(layout_b, top_b)),
                                                         "equal" if placed_equal else "DIFFER"))
    print("cell layouts: %d and %d cells, %s" % (len(hashes_a), len(hashes_b), "equal" if cells_equal else "DIFFER"))
    if args.table:
        with open(args.table, "w") as out:
            out.write(".. Written by scripts/gds_compare.py; do not edit by hand.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - layer\n     - GDS layer\n     - shapes before\n     - removed\n     - added\n"
                      "     - area of the difference (um2)\n")
            for name, key, before, removed, added, difference in rows:
                out.write("   * - %s\n     - %d/%d\n     - %d\n     - %d\n     - %d\n     - %.3f\n"
                          % (name, key[0], key[1], before, removed, added, difference))
    if args.picture:
        cells = []
        for instance in top_b.each_inst():
            if not is_via_cell(layout_b.cell(instance.cell_index).name):
                box = instance.bbox()
                cells.append((box.left, box.bottom, box.right, box.top))
        draw(args.picture, changes, cells, dbu)
    failed = False
    if args.allowed_layers is not None:
        outside = [row[0] for row in rows if row[0] not in args.allowed_layers]
        if outside:
            print("gds compare: layers outside the allowed ones differ: " + " ".join(outside))
            failed = True
        if not placed_equal or not cells_equal:
            print("gds compare: the placed cells or the cells' layouts differ")
            failed = True
    print("gds compare: %d layers differ; %s" % (len(rows), "FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
