#!/usr/bin/env python3
"""Path tables of the run record"""

import argparse
import csv
import hashlib
import json
import os
import sys
from pathlib import Path

# Name paths relative to the project with the helper beside this script, leaving no byte code in the checkout
sys.dont_write_bytecode = True
from project_path import project_path  # noqa: E402

CORNERS = {"setup": ("slow", "slow_1p08V_125C"), "hold": ("fast", "fast_1p32V_m40C")}
BEGIN = ".. generated path tables begin"
END = ".. generated path tables end"
NUMBERS = ["slack", "exact_slack", "launch_latency", "start_delay", "cell_delay", "wire_delay", "capture_latency",
           "uncertainty", "crpr", "requirement", "arrival", "required", "plain_slack", "derate_effect"]


def fail(message):
    print(f"path tables: FAIL  {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Read one session's paths and check every field
def read_paths(folder, mode, check, count):
    corner = CORNERS[check][0]
    name = folder / f"{mode}_{corner}.tsv"
    if not name.is_file():
        fail(f"{name} is missing")
    with open(name) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if len(rows) != count:
        fail(f"{name} holds {len(rows)} paths, {count} expected")
    for row in rows:
        if row.get("check") != check or row.get("mode") != mode:
            fail(f"{name} holds a {row.get('check')} path of {row.get('mode')}")
        for field in NUMBERS + ["stages"]:
            try:
                row[field] = float(row[field])
            except (KeyError, TypeError, ValueError):
                fail(f"{name}: field {field} of path {row.get('rank')} is not a number")
    ends = [row["end_pin"] for row in rows]
    if len(set(ends)) != len(ends):
        fail(f"{name} repeats an endpoint")
    return rows


# Describe where one path's time goes, in a few lines
def where(row):
    launch = ("not counted (bound without clock latency)" if row["latency_ignored"] == "1"
              else f"{row['launch_latency']:.3f}")
    capture = ("not counted" if row["latency_ignored"] == "1" else f"{row['capture_latency']:.3f}")
    # A setup time or output delay is subtracted from the required time, a hold time added
    requirement = row["requirement_kind"].replace("library ", "")
    if requirement == "output external delay":
        requirement = "output delay"
    needed = -row["requirement"] if row["check"] == "setup" else row["requirement"]
    stages = int(row["stages"])
    lines = [
        f"launch clock {launch}, {row['start_kind']} {row['start_delay']:.3f} ({row['start_cell']})",
        f"{stages} cell{'s' if stages != 1 else ''} {row['cell_delay']:.3f}, wires {row['wire_delay']:.3f}",
        f"capture clock {capture}, {requirement} {needed:.3f}, "
        f"uncertainty {abs(row['uncertainty']):.3f}, CRPR credit {abs(row['crpr']):.3f}",
        f"derates change slack by {row['derate_effect']:+.3f} (slack {row['plain_slack']:+.3f} without them)",
    ]
    if stages:
        lines.append(f"slowest cell {row['slowest']}")
    return lines


def table_rows(rows):
    out = []
    for row in rows:
        start = row["start"]
        end = row["end_pin"]
        out.append([row["rank"], f"{row['slack']:+.3f}", f"``{start}`` to ``{end}``", where(row)])
    return out


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            bullet = "   * - " if index == 0 else "     - "
            if isinstance(cell, list):
                lines.append(bullet + "| " + cell[0])
                lines.extend("       | " + text for text in cell[1:])
            else:
                lines.append(bullet + str(cell))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, type=Path)
    parser.add_argument("--count", required=True, type=int)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--record", type=Path)
    arguments = parser.parse_args()

    # Require sign-off's figures of this very layout and these constraints
    if not arguments.signoff.is_file():
        fail(f"{arguments.signoff} is missing")
    report = json.loads(arguments.signoff.read_text())
    inputs = report.get("inputs", {})
    layout_digest = digest(arguments.layout)
    recorded = inputs.get(str(arguments.layout))
    if recorded != layout_digest:
        fail(f"sign-off's report was made on another layout than {arguments.layout}")
    for mode in arguments.modes:
        sdc = f"constraints/{os.environ['DESIGN']}_{mode}.sdc"
        if inputs.get(sdc) != digest(sdc):
            fail(f"sign-off's report was made with another {sdc}")
    print(f"path tables: sign-off report of layout sha256 {layout_digest[:12]}")

    lines = [
        ".. Generated by scripts/path_tables.py from the fields that scripts/path_report.tcl wrote",
        "   (make paths) and from sign-off's report of the same layout. Do not edit: make paths-record",
        "   writes it again.",
        "",
        f"Layout ``{project_path(arguments.layout)}``, sha256 ``{layout_digest[:12]}``, timed with sign-off's",
        "parasitics, one corner in each session.",
        "",
    ]

    # Worst slack of each mode against sign-off's
    compare = []
    for mode in arguments.modes:
        for check, (corner, corner_name) in CORNERS.items():
            rows = read_paths(arguments.paths, mode, check, arguments.count)
            key = f"{check}_slack_{mode}_{corner_name}_ns"
            if key not in report.get("figures", {}):
                fail(f"sign-off's report has no figure {key}")
            ours = rows[0]["exact_slack"]
            theirs = report["figures"][key]
            compare.append([f"``{mode}``", f"{check}, {corner}", f"{ours:+.6f}", f"{theirs:+.6f}",
                            f"{(ours - theirs) * 1000:+.3f}"])
            print(f"path tables: {mode} {check} {corner}: {ours:+.6f} ns, sign-off {theirs:+.6f} ns")
    lines += list_table("Worst slack, path report against sign-off (ns, difference in ps)",
                        ["Mode", "Check", "Path report", "Sign-off", "Difference"], compare, [20, 20, 20, 20, 20])

    # Worst slack of each kind of path
    kinds = []
    for mode in arguments.modes:
        found = {}
        for check, (corner, _) in CORNERS.items():
            name = arguments.paths / f"{mode}_{corner}.margins.tsv"
            if not name.is_file():
                fail(f"{name} is missing")
            with open(name) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    if row.get("slack") == "none":
                        slack = None
                    else:
                        try:
                            slack = float(row["slack"])
                        except (KeyError, TypeError, ValueError):
                            fail(f"{name}: slack of {row.get('kind')} is not a number")
                    found.setdefault(row["kind"].split(" (")[0], {})[check] = (slack, row["end_pin"])
        for kind, checks in found.items():
            cells = []
            for check in CORNERS:
                if check not in checks:
                    cells.append("none")
                elif checks[check][0] is None:
                    cells.append("no check in this mode")
                else:
                    slack, end = checks[check]
                    cells.append(f"{slack:+.3f} at ``{end}``")
            kinds.append([f"``{mode}``", kind] + cells)
    lines += list_table("Worst slack of each kind of path (ns)",
                        ["Mode", "Kind", "Setup, slow corner", "Hold, fast corner"], kinds, [14, 18, 34, 34])

    # Paths of each mode
    for mode in arguments.modes:
        for check, (corner, _) in CORNERS.items():
            rows = read_paths(arguments.paths, mode, check, arguments.count)
            lines += list_table(f"``{mode}``, worst {check} paths at the {corner} corner (ns)",
                                ["Path", "Slack", "Start and end", "Where the time goes"], table_rows(rows),
                                [6, 10, 34, 50])

    text = "\n".join(lines)
    arguments.out.write_text(text)
    print(f"path tables: written to {arguments.out}")

    # Replace the generated section of the run record
    if arguments.record:
        record = arguments.record.read_text()
        begin = record.find(BEGIN)
        end = record.find(END)
        if begin < 0 or end < begin:
            fail(f"{arguments.record} has no section between '{BEGIN}' and '{END}'")
        record = record[:begin + len(BEGIN)] + "\n\n" + text + "\n" + record[end:]
        arguments.record.write_text(record)
        print(f"path tables: section of {arguments.record} rewritten")


if __name__ == "__main__":
    main()
