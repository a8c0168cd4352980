#!/usr/bin/env python3
# Hold correlation table

import argparse
import pathlib
import re
import sys

NUMBER = r"-?\d+\.\d+"
DRIVER = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
LOAD = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?([a-z][^\n]*?)\s*$")
TOTAL = re.compile(rf"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")


def parse(path):
    """Split one path report into summed terms, with the launch and capture points named."""
    text = path.read_text()
    if "Startpoint:" not in text:
        raise SystemExit(f"{path}: no path in the report")
    start = re.search(r"Startpoint: (\S+)", text).group(1)
    end = re.search(r"Endpoint: (\S+)", text).group(1)
    terms = dict.fromkeys(("launch_cells", "launch_wires", "input_delay", "data_cells", "data_wires",
                           "capture_cells", "capture_wires", "uncertainty", "library_hold", "pessimism"), 0.0)
    part = "launch"
    launch_pin = capture_pin = ""
    in_data = False
    table = 0
    slack = None
    for line in text.splitlines():
        if line.startswith("---"):
            table += 1
            continue
        if table != 1:
            match = TOTAL.match(line)
            if match and match.group(2).startswith("slack"):
                slack = float(match.group(1))
            continue
        match = TOTAL.match(line)
        if match:
            if match.group(2) == "data arrival time":
                part = "capture"
                in_data = False
            continue
        driver = DRIVER.match(line)
        load = LOAD.match(line)
        step = STEP.match(line)
        if driver:
            delay, pin = float(driver.group(3)), driver.group(6)
            kind = "data" if in_data else part
            terms[f"{kind}_cells"] += delay
        elif load:
            delay, pin = float(load.group(2)), load.group(5)
            kind = "data" if in_data else part
            terms[f"{kind}_wires"] += delay
            if not in_data:
                if part == "launch":
                    launch_pin = pin
                else:
                    capture_pin = pin
            if part == "launch" and pin.rsplit("/", 1)[0] == start:
                in_data = True
        elif step:
            delay, label = float(step.group(1)), step.group(3)
            if label == "input external delay":
                terms["input_delay"] += delay
                in_data = True
            elif label == "clock uncertainty":
                terms["uncertainty"] += delay
            elif label in ("library hold time", "library removal time"):
                terms["library_hold"] += delay
            elif label == "clock reconvergence pessimism":
                terms["pessimism"] += delay
            elif label.startswith("clock ") and label.endswith("edge)") or label == "clock source latency":
                if delay != 0.0:
                    raise SystemExit(f"{path}: clock step '{label}' of {delay} is not understood")
            else:
                raise SystemExit(f"{path}: step '{label}' is not understood")
        elif line.strip() and not line.lstrip().startswith("Cap"):
            raise SystemExit(f"{path}: line not understood: {line!r}")
    if slack is None:
        raise SystemExit(f"{path}: no slack")
    launch = terms["launch_cells"] + terms["launch_wires"] + terms["input_delay"] + terms["data_cells"] + terms["data_wires"]
    capture = terms["capture_cells"] + terms["capture_wires"] + terms["uncertainty"] + terms["library_hold"] + terms["pessimism"]
    if abs(launch - capture - slack) > 0.0006:
        raise SystemExit(f"{path}: the terms give {launch - capture:.4f} ns, the report {slack:.4f} ns")
    return dict(start=start, end=end, slack=slack, launch_pin=launch_pin, capture_pin=capture_pin, **terms)


def main():
    parser = argparse.ArgumentParser(description="Hold correlation table")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--columns", default="signoff,eco", help="sides to set side by side, the first as reference")
    arguments = parser.parse_args()
    sides = arguments.columns.split(",")
    count = len((arguments.folder / "paths.tsv").read_text().splitlines())
    paths = {side: [parse(arguments.folder / f"{side}_{index:02d}.rpt") for index in range(count)]
             for side in sides}
    reference = sides[0]
    print(f"hold correlation: {count} paths, {', '.join(sides)}", file=sys.stderr)

    # Slack of each path on each side
    rows = []
    for index in range(count):
        first = paths[reference][index]
        for side in sides[1:]:
            other = paths[side][index]
            if (other["start"], other["end"]) != (first["start"], first["end"]):
                raise SystemExit(f"path {index}: {side} timed {other['start']} to {other['end']}")
        cells = [f"{paths[side][index]['slack']:+.4f}" for side in sides]
        gaps = [f"{(paths[side][index]['slack'] - first['slack']) * 1000:+.1f}" for side in sides[1:]]
        rows.append([str(index), f"``{first['start']}``", f"``{first['end']}``", *cells, *gaps])
    header = ["Path", "Start", "End", *[f"{side} slack (ns)" for side in sides],
              *[f"{side} - {reference} (ps)" for side in sides[1:]]]
    print(".. list-table:: Hold paths at the fast corner")
    print("   :header-rows: 1\n")
    for row in [header, *rows]:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()

    # Terms of each path, as differences from the reference side
    names = ["launch_cells", "launch_wires", "input_delay", "data_cells", "data_wires",
             "capture_cells", "capture_wires", "uncertainty", "library_hold"]
    for side in sides[1:]:
        print(f".. list-table:: Terms of each path, {side} minus {reference} (ps); capture terms lower the slack")
        print("   :header-rows: 1\n")
        print("   * - Path")
        for name in names:
            print(f"     - {name.replace('_', ' ')}")
        print("     - launch point")
        for index in range(count):
            first, other = paths[reference][index], paths[side][index]
            print(f"   * - {index}")
            for name in names:
                print(f"     - {(other[name] - first[name]) * 1000:+.1f}")
            same = "same" if other["launch_pin"] == first["launch_pin"] else f"``{other['launch_pin']}``"
            print(f"     - {same}")
        print()

    # Reference side's terms of the worst path
    worst = paths[reference][0]
    print(f"Worst path on the {reference} side: launch clock at ``{worst['launch_pin']}``, capture clock at "
          f"``{worst['capture_pin']}``.\n")
    for side in sides:
        path = paths[side][0]
        print(f"- {side}: " + ", ".join(f"{name.replace('_', ' ')} {path[name]:.4f}" for name in names)
              + f", slack {path['slack']:+.4f} ns")


if __name__ == "__main__":
    main()
