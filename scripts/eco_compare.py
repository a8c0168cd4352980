#!/usr/bin/env python3
# ECO changes of two layouts

import argparse
import csv
import fnmatch
import hashlib
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Cells with master and place, and a digest of each net's connections and wiring."""
    cells, nets = {}, {}
    section = None
    net_name, net_text = None, []
    component = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                component.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(component)
                    component = []
                    match = COMPONENT.match(text)
                    if not match:
                        raise SystemExit(f"{path}: component not understood: {text[:120]}")
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net_name, net_text = line.split()[1], [line]
                else:
                    net_text.append(line)
                if line.rstrip().endswith(";") and net_name is not None:
                    nets[net_name] = hashlib.sha256("".join(net_text).encode()).hexdigest()
                    net_name = None
    if not cells or not nets:
        raise SystemExit(f"{path}: no components or no nets")
    return cells, nets


def changes(base, layout, skip):
    base_cells, base_nets = base
    cells, nets = layout
    base_cells = {name: cell for name, cell in base_cells.items() if not fnmatch.fnmatch(cell[0], skip)}
    cells = {name: cell for name, cell in cells.items() if not fnmatch.fnmatch(cell[0], skip)}
    added = {name: cells[name] for name in cells.keys() - base_cells.keys()}
    removed = sorted(base_cells.keys() - cells.keys())
    resized = {name: (base_cells[name][0], cells[name][0]) for name in cells.keys() & base_cells.keys()
               if cells[name][0] != base_cells[name][0]}
    moved = sorted(name for name in cells.keys() & base_cells.keys()
                   if cells[name][1:] != base_cells[name][1:] and name not in resized)
    touched = {name for name in nets if base_nets.get(name) != nets[name]}
    return dict(added=added, removed=removed, resized=resized, moved=moved, touched=touched)


def main():
    parser = argparse.ArgumentParser(description="ECO changes of two layouts")
    parser.add_argument("--base", required=True, type=pathlib.Path, help="DEF before the ECO")
    parser.add_argument("--layout", required=True, nargs=2, action="append", metavar=("NAME", "DEF"))
    parser.add_argument("--csv", type=pathlib.Path, help="added and resized cells of each layout")
    parser.add_argument("--skip", default="sg13g2_fill_*", help="masters left out, since the fill is placed anew")
    arguments = parser.parse_args()

    print(f"eco compare: reading {arguments.base}", file=sys.stderr)
    base = read_def(arguments.base)
    found = {}
    for name, path in arguments.layout:
        print(f"eco compare: reading {path}", file=sys.stderr)
        found[name] = changes(base, read_def(path), arguments.skip)

    # Counts of each layout
    names = list(found)
    print(".. list-table:: Changes of the ECO against the detailed route")
    print("   :header-rows: 1\n")
    print("   * - Change")
    for name in names:
        print(f"     - {name}")
    rows = [("cells added", lambda c: len(c["added"])), ("cells removed", lambda c: len(c["removed"])),
            ("cells resized", lambda c: len(c["resized"])), ("other cells moved", lambda c: len(c["moved"])),
            ("nets with new connections or wires", lambda c: len(c["touched"]))]
    for label, count in rows:
        print(f"   * - {label}")
        for name in names:
            print(f"     - {count(found[name])}")
    print()

    # Added cells by master
    masters = sorted({cell[0] for change in found.values() for cell in change["added"].values()})
    print(".. list-table:: Cells added by the ECO, by master")
    print("   :header-rows: 1\n")
    print("   * - Master")
    for name in names:
        print(f"     - {name}")
    for master in masters:
        print(f"   * - ``{master}``")
        for name in names:
            print(f"     - {sum(1 for cell in found[name]['added'].values() if cell[0] == master)}")
    print()

    # Overlap of the two
    if len(names) == 2:
        first, second = (found[name] for name in names)
        same_resized = sum(1 for cell in first["resized"] if second["resized"].get(cell) == first["resized"][cell])
        print(f"Resized alike in both: {same_resized}; nets touched in both: "
              f"{len(first['touched'] & second['touched'])}; touched only in {names[0]}: "
              f"{len(first['touched'] - second['touched'])}; only in {names[1]}: "
              f"{len(second['touched'] - first['touched'])}.")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layout", "change", "cell", "master", "was", "x_um", "y_um"])
            for name in names:
                for cell, (master, x, y, _) in sorted(found[name]["added"].items()):
                    writer.writerow([name, "added", cell, master, "", x / 1000, y / 1000])
                for cell, (was, master) in sorted(found[name]["resized"].items()):
                    writer.writerow([name, "resized", cell, master, was, "", ""])
        print(f"eco compare: wrote {arguments.csv}", file=sys.stderr)


if __name__ == "__main__":
    main()
