#!/usr/bin/env python3
"""Abstract against the GDS"""
import argparse
import re
import sys

import klayout.db as db


def read_layer_map(path):
    pins, labels = {}, {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
            pins[fields[0]] = (int(fields[2]), int(fields[3]))
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            labels[fields[1].split("/")[0]] = (int(fields[2]), int(fields[3]))
    return pins, labels


def read_abstract(path):
    text = open(path).read()
    foreign = re.search(r"FOREIGN \S+ (\S+) (\S+) ;", text)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not foreign or not size:
        sys.exit("abstract check: FAIL the abstract has no FOREIGN offset or SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.S | re.M):
        pins[name] = [(layer, tuple(float(v) for v in box))
                      for layer, *box in re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
    return (float(foreign.group(1)), float(foreign.group(2))), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    pin_layers, label_layers = read_layer_map(args.layer_map)
    offset, size, pins = read_abstract(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    problems = []

    # Place the abstract's outline on the GDS: a GDS point lies at itself plus the FOREIGN offset
    box = top.bbox()
    outline = (round(-offset[0] / dbu), round(-offset[1] / dbu),
               round((size[0] - offset[0]) / dbu), round((size[1] - offset[1]) / dbu))
    if (box.left, box.bottom, box.right, box.top) != outline:
        problems.append(f"GDS extent {box} differs from the abstract's outline {outline}")

    # Find every pin shape of the abstract on the GDS's pin layer, with its label inside
    shapes = {}
    labels = {}
    for layer in set(pin_layers):
        shapes[layer] = {(s.box.left, s.box.bottom, s.box.right, s.box.top)
                         for s in top.shapes(layout.layer(*pin_layers[layer])).each() if s.is_box()}
        labels[layer] = [(s.text.string, s.text.x, s.text.y)
                         for s in top.shapes(layout.layer(*label_layers[layer])).each() if s.is_text()]
    matched = 0
    for name, rects in pins.items():
        for layer, rect in rects:
            wanted = tuple(round((value - offset[index % 2]) / dbu) for index, value in enumerate(rect))
            if wanted not in shapes.get(layer, set()):
                problems.append(f"{name}: {layer} {rect} has no pin shape in the GDS")
                continue
            if not any(text == name and wanted[0] <= x <= wanted[2] and wanted[1] <= y <= wanted[3]
                       for text, x, y in labels[layer]):
                problems.append(f"{name}: no label {name} inside its {layer} pin shape")
                continue
            matched += 1
    gds_pins = sum(len(found) for found in shapes.values())
    if gds_pins != matched:
        problems.append(f"the GDS has {gds_pins} pin shapes and {matched} match the abstract")

    for problem in problems[:20]:
        print(f"abstract check: FAIL {problem}")
    if problems:
        sys.exit(f"abstract check: FAIL, {len(problems)} problems")
    print(f"abstract check: outline and {matched} pin shapes of {len(pins)} pins equal the GDS's, with their labels")


if __name__ == "__main__":
    main()
