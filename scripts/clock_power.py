# Clock power tables by class

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys

# Name paths relative to the project with the helper beside this script, leaving no byte code in the checkout
sys.dont_write_bytecode = True
from project_path import project_path  # noqa: E402
import eco_table  # noqa: E402

CLASSES = [
    ("trunk", "Trunk"),
    ("distribution", "Distribution"),
    ("gate_balance", "Balance cells ahead of gates"),
    ("gates", "Clock gates"),
    ("gate_fanout", "Gate fan-out"),
    ("spokes", "Spokes"),
    ("hubs", "Hub drivers"),
    ("branch_balance", "Branch balance cells"),
    ("group_drivers", "Group drivers"),
    ("leaves", "Leaves"),
    ("memory_clock_delay", "Memory clock delay cells"),
    ("configuration_tree", "Configuration clock tree"),
]
LOADS = [("wire", "Wire"), ("flop", "Flop clock pins"), ("memory", "Memory clock pins"), ("other", "Other clock sinks")]
TOLERANCE_PCT = 0.5


class TableError(Exception):
    pass


def note(text):
    print(f"clock power: {text}", flush=True)


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{what} {path} is missing or empty")


def number(row, field, where):
    try:
        return float(row[field])
    except (KeyError, TypeError, ValueError):
        raise TableError(f"{where}: field {field} of {row.get('instance')} is not a number")


# Read the tree cells that the layout script wrote
def read_tree(path):
    require_file(path, "clock tree table")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise TableError(f"{path} lists no tree cell")
    known = {key for key, _ in CLASSES}
    for row in rows:
        if row.get("class") not in known:
            raise TableError(f"{path}: {row.get('instance')} has the class '{row.get('class')}', which the tables don't know")
        for field in ("area_um2", "tree_pin_pf", "flop_pin_pf", "memory_pin_pf", "other_pin_pf", "wire_pf", "total_pf", "wire_um",
                      "spare_flop_pin_pf"):
            row[field] = number(row, field, path)
        for field in ("loads", "flop_pins", "memory_pins", "other_pins", "depth", "spare_flop_pins"):
            row[field] = int(number(row, field, path))
    return rows


def read_summary(path):
    require_file(path, "clock tree summary")
    summary = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition(" ")
            summary[key] = value
    for key in ("layout", "parasitics", "voltage", "tree_cells"):
        if key not in summary:
            raise TableError(f"{path} has no line '{key}'")
    return summary


# Read the sign-off run's power of the spare flops, whose names begin with spare_ and end in flop0 or flop1
# A flop that a metal change's table takes is a functional flop and is left out.
def read_spare_flops(path, taken):
    require_file(path, "power table of the sign-off run")
    flops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if re.match(r"spare_(pix|cfg)_\w+_flop[01]$", row["instance"]) and row["instance"] not in taken:
                flops[row["instance"]] = {key: number(row, f"{key}_w", path) * 1e3 for key in ("internal", "leakage")}
    return flops


# Read the sign-off run's power of the tree cells
def read_power(path, names):
    require_file(path, "power table of the sign-off run")
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["instance"] in names:
                power[row["instance"]] = {key: number(row, f"{key}_w", path) * 1e3
                                          for key in ("internal", "switching", "leakage", "total")}
    missing = sorted(names - power.keys())
    if missing:
        raise TableError(f"{len(missing)} tree cells are missing from {path}: {', '.join(missing[:10])}")
    return power


# Read the toggle rate of the tree cells' outputs from the sign-off run's activity
def read_activity(path, pins):
    require_file(path, "activity of the sign-off run")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                if name in pins:
                    density[name] = float(found.group(2))
    missing = sorted(pins - density.keys())
    if missing:
        raise TableError(f"{len(missing)} tree cell outputs have no activity in {path}: {', '.join(missing[:10])}")
    return density


def digits(value, places=2):
    return f"{value:,.{places}f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="folder of the layout script's clock_tree.tsv and clock_tree.txt")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", required=True, help="final DEF of the layout that the sign-off run judged")
    parser.add_argument("--limit-mw", type=float, help="bound on the sign-off clock figure at full load, in mW")
    args = parser.parse_args()

    rows = read_tree(os.path.join(args.tree, "clock_tree.tsv"))
    summary = read_summary(os.path.join(args.tree, "clock_tree.txt"))
    if int(summary["tree_cells"]) != len(rows):
        raise TableError(f"the summary counts {summary['tree_cells']} tree cells and the table holds {len(rows)}")
    voltage = float(summary["voltage"])
    note(f"{len(rows)} tree cells from {args.tree}, supply {voltage} V")

    report_path = os.path.join(args.signoff, "report.json")
    require_file(report_path, "sign-off report")
    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures:
        raise TableError(f"{report_path} gives no clock_power_mw")
    signoff_clock = float(figures["clock_power_mw"])
    # The final DEF that the table is written for, which the sign-off run must have read. A run of a metal
    # change reads two DEFs, its own and the base's (its frozen start), so the DEF is named, not guessed.
    with open(args.layout, "rb") as stream:
        layout_digest = hashlib.sha256(stream.read()).hexdigest()
    if layout_digest not in report.get("inputs", {}).values():
        raise TableError(f"the sign-off run in {args.signoff} did not read {args.layout}")

    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"), {row["instance"] for row in rows})
    clocks = {row["clock"] for row in rows}
    pins = {f"{row['instance']}.{row['output']}" for row in rows} | clocks
    density = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), pins)

    # Split each driver's switching power by the capacitance of its load
    # The tree cells' own inputs stay with the driver's class; the wire and the sinks are split out.
    by_class = collections.defaultdict(lambda: collections.defaultdict(float))
    mixes = collections.defaultdict(collections.Counter)
    split = collections.defaultdict(float)
    computed_switching = 0.0
    spare_switching = 0.0
    spare_pins = 0
    spare_drivers = set()
    for row in rows:
        cell = power[row["instance"]]
        total_load = row["total_pf"]
        if total_load <= 0:
            raise TableError(f"{row['instance']} drives a net without capacitance")
        parts = {"wire": row["wire_pf"], "flop": row["flop_pin_pf"], "memory": row["memory_pin_pf"], "other": row["other_pin_pf"]}
        if abs(sum(parts.values()) + row["tree_pin_pf"] - total_load) > 1e-6 * total_load + 1e-9:
            raise TableError(f"{row['instance']}: the load's parts do not add up to its {total_load} pF")
        for key, load in parts.items():
            split[key] += cell["switching"] * load / total_load
        if row["spare_flop_pin_pf"] > row["flop_pin_pf"] * (1 + 1e-6) + 1e-12:
            raise TableError(f"{row['instance']}: its spare flop pins take more than all its flop pins")
        spare_switching += cell["switching"] * row["spare_flop_pin_pf"] / total_load
        spare_pins += row["spare_flop_pins"]
        if row["spare_flop_pins"]:
            spare_drivers.add(row["instance"])
        kept = cell["switching"] * row["tree_pin_pf"] / total_load
        toggles = density[f"{row['instance']}.{row['output']}"]
        computed_switching += 0.5 * total_load * 1e-12 * voltage ** 2 * toggles * 1e3
        entry = by_class[row["class"]]
        entry["cells"] += 1
        entry["area"] += row["area_um2"]
        entry["signoff_power"] += cell["total"]
        entry["switching"] += cell["switching"]
        entry["kept"] += cell["internal"] + cell["leakage"] + kept
        entry["wire_um"] += row["wire_um"]
        entry["wire_pf"] += row["wire_pf"]
        entry["loads"] += row["loads"]
        entry["sinks"] += row["flop_pins"] + row["memory_pins"] + row["other_pins"]
        entry["activity"] += toggles / density[row["clock"]]
        mixes[row["class"]][row["cell"].replace("sg13g2_", "")] += 1

    # Check the total against the sign-off run and the split against the timer's load
    total = sum(entry["signoff_power"] for entry in by_class.values())
    listed_switching = sum(power[row["instance"]]["switching"] for row in rows)
    failures = []
    deviation = 100.0 * (total - signoff_clock) / signoff_clock
    verdict = "ok  " if abs(deviation) <= TOLERANCE_PCT else "FAIL"
    print(f"clock power: {verdict}  classes add up to {total:.4f} mW, sign-off clock_power_mw {signoff_clock:.4f} mW"
          f" ({deviation:+.3f}%, within {TOLERANCE_PCT}%)")
    if verdict == "FAIL":
        failures.append("class total against sign-off")
    load_deviation = 100.0 * (computed_switching - listed_switching) / listed_switching
    verdict = "ok  " if abs(load_deviation) <= TOLERANCE_PCT else "FAIL"
    print(f"clock power: {verdict}  half C V^2 times the toggle rate gives {computed_switching:.4f} mW of switching,"
          f" the power table {listed_switching:.4f} mW ({load_deviation:+.3f}%, within {TOLERANCE_PCT}%)")
    if verdict == "FAIL":
        failures.append("load capacitance against the switching power")
    if failures:
        raise TableError(f"{len(failures)} of 2 checks failed, {args.out} left as it was")
    over_bound = args.limit_mw is not None and signoff_clock > args.limit_mw
    if args.limit_mw is not None:
        print(f"clock power: {'FAIL' if over_bound else 'ok  '}  sign-off clock figure {signoff_clock:.4f} mW against"
              f" the bound of {args.limit_mw} mW at full load")

    # The spare flops' share: the switching power into their clock pins, which is part of the clock figure and
    # of the flop clock pins' row, and their own power, which the sign-off run counts with the registers
    spare_own = read_spare_flops(os.path.join(args.signoff, "power", "instances.tsv"), eco_table.read_table())
    if spare_pins != len(spare_own):
        raise TableError(f"the tree reaches {spare_pins} spare flop clock pins, the power table lists {len(spare_own)} spare flops")
    spare_internal = sum(entry["internal"] for entry in spare_own.values())
    spare_leakage = sum(entry["leakage"] for entry in spare_own.values())
    print(f"clock power: spare flops: {spare_pins} clock pins on {len(spare_drivers)} leaf nets take {spare_switching:.4f} mW of"
          f" the clock figure ({100.0 * spare_switching / total:.2f}%); the spare flops' own internal power is"
          f" {spare_internal:.4f} mW and leakage {spare_leakage:.4f} mW, counted with the registers")

    # Write the tables
    class_rows = []
    for key, title in CLASSES:
        entry = by_class.get(key, {})
        cells = int(entry.get("cells", 0))
        kept = entry.get("kept", 0.0)
        class_rows.append([title, digits(cells, 0), digits(entry.get("area", 0.0), 1), digits(kept, 3),
                           digits(100.0 * kept / total, 1)])
    for key, title in LOADS:
        if key == "other" and split[key] == 0:
            continue
        label = title + (" (estimate, the kit's typical memory Liberty)" if key == "memory" else "")
        class_rows.append([label, "", "", digits(split[key], 3), digits(100.0 * split[key] / total, 1)])
    cells_total = sum(int(entry["cells"]) for entry in by_class.values())
    area_total = sum(entry["area"] for entry in by_class.values())
    class_rows.append(["Total", digits(cells_total, 0), digits(area_total, 1), digits(total, 3), "100.0"])

    structure_rows = []
    for key, title in CLASSES:
        entry = by_class.get(key)
        if not entry:
            structure_rows.append([title, "none", "", "", "", "", "", ""])
            continue
        cells = entry["cells"]
        strengths = ", ".join(f"{name} {count}" for name, count in mixes[key].most_common())
        structure_rows.append([title, digits(entry["signoff_power"], 3), digits(entry["switching"], 3), strengths,
                               digits(entry["loads"] / cells, 2), digits(entry["sinks"] / cells, 2),
                               digits(entry["wire_um"] / 1000.0, 2), digits(100.0 * entry["activity"] / cells, 0)])

    lines = [
        f".. Generated by scripts/clock_power.py from the tree that scripts/clock_power.tcl measured (make clock-power),",
        f".. on the layout, typical parasitics, power table and activity of the sign-off run in {project_path(args.signoff)}.",
        f".. Do not edit. Final DEF sha256 {layout_digest or 'not given'}, sign-off verdict {report.get('verdict', 'not given')}.",
        "",
        "Clock power",
        "===========",
        "",
        "These tables give the clock trees' power at full load, at the typical corner (1.20 V, 25 C), from the",
        "sign-off run's power of each cell, which it computes from the gate-level simulation's activity with the",
        "extracted parasitics. Its clock figure is the power of every cell that carries a clock, clock gates",
        "included. The flops' and memories' own clock-pin power is counted with the registers and the memories,",
        "not here.",
        "",
        "Power by class",
        "--------------",
        "",
        "The switching power of each tree cell is split by the capacitance that it drives. The part that charges",
        "the next tree cells' inputs stays with the cell's class, and the parts that charge the wire, the flop",
        "clock pins and the memory clock pins are listed on their own. A class row therefore holds its cells'",
        "internal and leakage power and the switching power into the tree's own inputs.",
        "",
    ]
    lines += list_table(f"Clock power at full load, typical corner (sign-off clock figure {signoff_clock:.3f} mW)",
                        [40, 12, 16, 16, 16], ["Class or load", "Cells", "Area (um2)", "Power (mW)", "Share (%)"], class_rows)
    lines += [
        "Tree by class",
        "-------------",
        "",
        "The power of each class as the sign-off run lists its cells, with the switching part before the split.",
        "Loads count every pin that a cell drives, sinks only the flop and memory clock pins among them. The wire",
        "is the detailed route's length of the nets that the class drives. The toggle rate is the mean over the",
        "class of each output's rate against its clock port's, so a class behind gates that close shows less.",
        "",
    ]
    if spare_pins:
        lines += [
            "Spare flops",
            "-----------",
            "",
            f"The {spare_pins} spare flops are sinks of the tree on {len(spare_drivers)} leaf nets. The switching power into their",
            f"clock pins is {spare_switching:.3f} mW, {100.0 * spare_switching / total:.2f}% of the clock figure, within the flop clock pins'",
            f"row above. Their own power, which the sign-off run counts with the registers, is {spare_internal:.3f} mW internal",
            f"and {spare_leakage:.4f} mW leakage. The wire that reaches them is not split from the leaves' wire.",
            "",
        ]
    lines += list_table("Clock tree by class", [22, 10, 10, 26, 8, 8, 8, 8],
                        ["Class", "Cell power (mW)", "Of which switching (mW)", "Cells by drive strength",
                         "Loads per cell", "Sinks per cell", "Wire (mm)", "Toggle rate (%)"], structure_rows)

    text = "\n".join(lines).rstrip() + "\n"
    with open(args.out + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".new", args.out)
    note(f"wrote {args.out}")
    if over_bound:
        raise TableError(f"the clock figure is over its bound of {args.limit_mw} mW; the table is written as measured")


if __name__ == "__main__":
    try:
        main()
    except (TableError, eco_table.TableError) as error:
        print(f"clock power: FAIL  {error}")
        sys.exit(1)
