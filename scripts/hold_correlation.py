#!/usr/bin/env python3
# Hold correlation table

import argparse
import hashlib
import json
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
    summed = 0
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
        if driver or load or step:
            summed += 1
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
    # The report prints each delay and the slack to 0.1 ps, so each is within 0.05 ps of its value and the sum
    # of the terms may stray from the slack by 0.05 ps for each printed figure. A long path (the derivative's
    # removal paths through the trunk and the west branch sum some 70 of them) strays further than the fixed
    # 0.6 ps that served release 1.7's paths.
    if abs(launch - capture - slack) > max(0.0006, 0.00005 * (summed + 1)):
        raise SystemExit(f"{path}: the terms give {launch - capture:.4f} ns, the report {slack:.4f} ns")
    return dict(start=start, end=end, slack=slack, launch_pin=launch_pin, capture_pin=capture_pin, **terms)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"hold correlation: FAIL  {what} {path} is missing or empty")


def check_inputs(arguments):
    """Stop unless sign-off's extraction belongs to the layout of the database that the ECO side reads."""
    design = arguments.design
    database = arguments.database / f"{design}.odb"
    database_def = arguments.database / f"{design}.def"
    final_def = arguments.final / f"{design}.def"
    stamp = arguments.final / "inputs.sha256"
    report_path = arguments.signoff / "report.json"
    spef = arguments.signoff / "parasitics" / "fast_1p32V_m40C.spef"
    for path, what in ((database, "database"), (database_def, "layout of the database"), (final_def, "final layout"),
                       (stamp, "final stage stamp"), (report_path, "sign-off report"), (spef, "sign-off's fast extraction")):
        require(path, what)
    failures = []

    # The level's layout and sign-off run
    header = re.search(rb"^DESIGN (\S+) ;", database_def.read_bytes()[:100000], re.M)
    if not header or header.group(1).decode() != design:
        failures.append(f"{database_def} holds the design {header.group(1).decode() if header else 'of no name'}, not {design}")
    report = json.loads(report_path.read_text())
    if report.get("top") != design:
        failures.append(f"{report_path} judged the top {report.get('top')}, not {design}")

    # The final layout is the one that sign-off judged, built from this database and equal to its layout
    final_digest = sha256(final_def)
    signed = [digest for path, digest in report.get("inputs", {}).items() if pathlib.Path(path).name == final_def.name]
    if final_digest not in signed:
        failures.append(f"sign-off in {arguments.signoff} did not judge {final_def} (sha256 {final_digest[:12]})")
    database_digest = sha256(database)
    stamped = [line.split()[0] for line in stamp.read_text().splitlines() if line.strip().endswith(".odb")]
    if database_digest not in stamped:
        failures.append(f"the final stage in {arguments.final} was not built from {database} (sha256 {database_digest[:12]})")
    if sha256(database_def) != final_digest:
        failures.append(f"{database_def} differs from the final layout {final_def}, so sign-off's extraction is not its own")
    for failure in failures:
        print(f"hold correlation: FAIL  {failure}", file=sys.stderr)
    if failures:
        raise SystemExit(f"hold correlation: {len(failures)} inputs do not belong together, no table written")
    print(f"hold correlation: level {design}, database {database} (sha256 {database_digest[:12]}) built the final "
          f"layout that sign-off {report.get('version')} judged {report.get('verdict')} in {arguments.signoff}",
          file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Hold correlation table")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--columns", default="signoff,eco", help="sides to set side by side, the first as reference")
    parser.add_argument("--check-inputs", action="store_true",
                        help="only check that the database, the final layout and the sign-off run belong together")
    parser.add_argument("--design", help="level, with --check-inputs")
    parser.add_argument("--database", type=pathlib.Path, help="stage folder of the ECO side's database, with --check-inputs")
    parser.add_argument("--final", type=pathlib.Path, help="final stage folder, with --check-inputs")
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off output folder, with --check-inputs")
    arguments = parser.parse_args()
    if arguments.check_inputs:
        if not (arguments.design and arguments.database and arguments.final and arguments.signoff):
            parser.error("--check-inputs needs --design, --database, --final and --signoff")
        check_inputs(arguments)
        return
    sides = arguments.columns.split(",")
    require(arguments.folder / "paths.tsv", "path list")
    count = len((arguments.folder / "paths.tsv").read_text().splitlines())
    if not count:
        raise SystemExit(f"hold correlation: FAIL  {arguments.folder / 'paths.tsv'} lists no path")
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
