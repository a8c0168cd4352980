# Routed clock classes against release 1.7

import argparse
import collections
import csv
import json
import os
import re
import sys
import textwrap

# Use the clock power tables' readers and split, from the helpers beside this script, leaving no byte code
sys.dont_write_bytecode = True
import clock_power  # noqa: E402
from project_path import project_path  # noqa: E402

RUNS = [("workload", "Full load"), ("blanking", "Blanking"), ("binned", "Binned")]
# Groups of classes for the excess, as the closure plan attributes it; every class is in exactly one
GROUPS = [
    ("Trunk", ["trunk", "distribution"]),
    ("Shared tree and west branch", ["shared_tree", "named_branch", "gate_fanout", "spokes", "hubs"]),
    ("Balance and delay cells", ["gate_balance", "branch_balance", "group_balance", "read_balance", "memory_clock_delay"]),
    ("Clock gates", ["gates"]),
    ("Clock gate clones", ["gate_clones"]),
    ("Ungated and memory tips", ["tips", "memory_tips"]),
    ("Group drivers", ["group_drivers"]),
    ("Leaves", ["leaves"]),
    ("Configuration clock tree", ["configuration_tree"]),
]
# A class's figures agree with its table where they differ by no more than the table's last digit
TABLE_TOLERANCE_MW = 0.0011


class CompareError(Exception):
    pass


def note(text):
    print(f"clock classes: {text}", flush=True)


# Read the list-tables of a clock power table into rows keyed by their first cell
def read_rst(path):
    clock_power.require_file(path, "clock power table")
    tables = {}
    title = None
    header = None
    row = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\.\. list-table:: (.*)$", line)
            if found:
                title = found.group(1)
                tables[title] = {}
                header = None
                continue
            item = re.match(r"^   \* - ?(.*)$", line)
            cell = re.match(r"^     - ?(.*)$", line)
            if title and item:
                row = [item.group(1).strip()]
                if header is None:
                    header = row
                    tables[title]["__header__"] = header
                else:
                    tables[title][row[0]] = row
            elif title and cell and row is not None:
                row.append(cell.group(1).strip())
    power = [name for name in tables if name.startswith("Clock power at full load")]
    structure = [name for name in tables if name.startswith("Clock tree by class")]
    if len(power) != 1 or len(structure) != 1:
        raise CompareError(f"{path} does not hold one class table and one structure table")
    figure = re.search(r"clock figure ([0-9.]+) mW", power[0])
    if not figure:
        raise CompareError(f"{path} gives no clock figure in its class table's title")
    return tables[power[0]], tables[structure[0]], float(figure.group(1))


def value(text):
    return float(text.replace(",", "")) if text not in ("", None) else 0.0


# Split each tree cell's switching power by its load, keeping the wire by the driver's class
# The class power is clock_power.py's (internal, leakage and the switching into the next tree cells); the
# wire, flop pins and memory pins are returned for each class too.
def classes(rows, power, density, voltage):
    by_class, mixes, split, computed, spare = clock_power.split_by_class(rows, power, density, voltage)
    loads = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in rows:
        switching = power[row["instance"]]["switching"]
        for key, field in (("wire", "wire_pf"), ("flop", "flop_pin_pf"), ("memory", "memory_pin_pf"), ("other", "other_pin_pf")):
            loads[row["class"]][key] += switching * row[field] / row["total_pf"]
    for key in ("wire", "flop", "memory", "other"):
        listed = sum(entry[key] for entry in loads.values())
        if abs(listed - split[key]) > 1e-9 + 1e-6 * abs(split[key]):
            raise CompareError(f"the {key} power by class adds up to {listed:.6f} mW, the split to {split[key]:.6f} mW")
    total = sum(entry["power"] for entry in by_class.values())
    listed_switching = sum(power[row["instance"]]["switching"] for row in rows)
    return {"by_class": by_class, "loads": loads, "split": split, "total": total, "computed": computed,
            "listed_switching": listed_switching, "mixes": mixes}


def read_tree(folder):
    rows = clock_power.read_tree(os.path.join(folder, "clock_tree.tsv"))
    summary = clock_power.read_summary(os.path.join(folder, "clock_tree.txt"))
    if int(summary["tree_cells"]) != len(rows) or not summary["parasitics"].startswith("extracted"):
        raise CompareError(f"{folder}: the tree table is not whole or not on extracted parasitics")
    return rows, float(summary["voltage"])


# The sign-off run's full load: its power of each cell and its activity, on a tree table of its layout
def signoff_classes(tree, signoff):
    rows, voltage = read_tree(tree)
    names = {row["instance"] for row in rows}
    pins = {f"{row['instance']}.{row['output']}" for row in rows} | {row["clock"] for row in rows}
    power = clock_power.read_power(os.path.join(signoff, "power", "instances.tsv"), names)
    density = clock_power.read_activity(os.path.join(signoff, "activity", "activity.tcl"), pins)
    return classes(rows, power, density, voltage)


# Hold a measured split to the table that it stands for, class by class
def agree(measured, table, path):
    problems = []
    for key, title in clock_power.CLASSES:
        entry = measured["by_class"].get(key)
        row = table.get(title)
        if (entry is None) != (row is None):
            problems.append(f"{title} is in {'the table' if row else 'the tree'} only")
            continue
        if entry is None:
            continue
        if int(entry["cells"]) != int(value(row[1])) or abs(entry["kept"] - value(row[3])) > TABLE_TOLERANCE_MW:
            problems.append(f"{title}: {int(entry['cells'])} cells, {entry['kept']:.4f} mW measured, {row[1]} and {row[3]} in the table")
    wire_row = table.get("Wire")
    if wire_row is None or abs(measured["split"]["wire"] - value(wire_row[3])) > TABLE_TOLERANCE_MW:
        problems.append(f"wire {measured['split']['wire']:.4f} mW measured, {wire_row[3] if wire_row else 'none'} in the table")
    if problems:
        raise CompareError(f"the tree and power read do not give {path}: {'; '.join(problems[:5])}")
    note(f"the tree and power read give every class and the wire of {path}")


def digits(number, places=3):
    return f"{number:,.{places}f}"


def signed(number, places=3):
    return f"{number:+,.{places}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run-name", required=True, help="the run that built the level's layout")
    parser.add_argument("--design", required=True, help="the level's design description, for its clock")
    parser.add_argument("--table", required=True, help="the level's clock power table of that run")
    parser.add_argument("--tree", required=True, help="folder of the tree table of the level's layout")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--kinds", required=True, help="folder of make power-kinds, for the per-run columns")
    parser.add_argument("--reference-table", required=True, help="release 1.7's clock power table")
    parser.add_argument("--reference-name", default="release 1.7")
    parser.add_argument("--reference-period-ns", type=float, required=True)
    parser.add_argument("--reference-tree", default="", help="folder of release 1.7's tree table, for its wire by class")
    parser.add_argument("--reference-signoff", default="", help="release 1.7's sign-off run, for its wire by class")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        period = float(json.load(stream)["clocks"][0]["period_ns"])
    scale = args.reference_period_ns / period
    note(f"{args.level} at {1e3 / period:.1f} MHz, {args.reference_name} at {1e3 / args.reference_period_ns:.1f} MHz,"
         f" {args.reference_name}'s power scaled by {scale:.4f}")

    # Read both tables and hold each to its tree, power and activity
    level_power, level_structure, level_figure = read_rst(args.table)
    reference_power, reference_structure, reference_figure = read_rst(args.reference_table)
    level = signoff_classes(args.tree, args.signoff)
    agree(level, level_power, args.table)
    reference = None
    if args.reference_tree and args.reference_signoff:
        reference = signoff_classes(args.reference_tree, args.reference_signoff)
        agree(reference, reference_power, args.reference_table)

    # The same tree, classed alike, must stand behind the per-run columns
    kinds_rows, voltage = read_tree(os.path.join(args.kinds, "tree"))
    level_rows, _ = read_tree(args.tree)
    if {row["instance"]: row["class"] for row in kinds_rows} != {row["instance"]: row["class"] for row in level_rows}:
        raise CompareError(f"the tree of {args.kinds}/tree is not the one of {args.tree}")
    names = {row["instance"] for row in kinds_rows}
    pins = {f"{row['instance']}.{row['output']}" for row in kinds_rows} | {row["clock"] for row in kinds_rows}
    runs = {}
    for run, _ in RUNS:
        power = clock_power.read_power(os.path.join(args.kinds, f"kinds_{run}.tsv"), names)
        density = clock_power.read_rates(os.path.join(args.kinds, f"activity_{run}.tsv"), pins)
        runs[run] = classes(kinds_rows, power, density, voltage)

        # Half C V^2 times each output's toggle rate must give the timer's switching power, or the split by
        # load would not hold for this run's activity
        computed, listed = runs[run]["computed"], runs[run]["listed_switching"]
        deviation = 100.0 * (computed - listed) / listed
        verdict = "ok  " if abs(deviation) <= clock_power.TOLERANCE_PCT else "FAIL"
        print(f"clock classes: {verdict}  {run}: half C V^2 times the toggle rate gives {computed:.4f} mW of switching,"
              f" the timer {listed:.4f} mW ({deviation:+.3f}%, within {clock_power.TOLERANCE_PCT}%)")
        if verdict == "FAIL":
            raise CompareError(f"the {run} run's load does not match its switching power")
    kinds_table = os.path.join(args.kinds, "power_kinds.tsv")
    clock_power.require_file(kinds_table, "power by kind")
    with open(kinds_table) as stream:
        kinds = {row["kind"]: row for row in csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t")}
    for run, _ in RUNS:
        listed = float(kinds["clock_tree"][f"{run}_mw"])
        if abs(runs[run]["total"] - listed) > 1e-3 * listed:
            raise CompareError(f"the {run} run's classes add up to {runs[run]['total']:.4f} mW, the clock tree kind to {listed:.4f} mW")
    full_cells = float(kinds["total"]["workload_mw"])

    # Structure table: cells, drive strengths, wire and toggle rate of both trees
    keys = [(key, title) for key, title in clock_power.CLASSES if title in level_power or title in reference_power]
    structure = []
    for key, title in keys:
        mine = level_structure.get(title)
        theirs = reference_structure.get(title)
        structure.append([
            title,
            level_power[title][1] if title in level_power else "",
            reference_power[title][1] if theirs else "",
            mine[3] if mine else "", theirs[3] if theirs else "",
            mine[6] if mine else "", theirs[6] if theirs else "",
            mine[7] if mine else "", theirs[7] if theirs else ""])
    level_wire = sum(value(row[6]) for name, row in level_structure.items() if name != "__header__")
    reference_wire = sum(value(row[6]) for name, row in reference_structure.items() if name != "__header__")
    structure.append(["Total", level_power["Total"][1], reference_power["Total"][1], "", "", digits(level_wire, 2),
                      digits(reference_wire, 2), "", ""])

    # Power table at full load: each class's cells and its own wire, the level against release 1.7 scaled
    power_rows = []
    excess = {}
    tsv = [["class", "level_cells", "reference_cells", "level_wire_mm", "reference_wire_mm", "level_class_mw",
            "reference_class_mw_scaled", "level_wire_mw", "reference_wire_mw_scaled", "difference_mw"] +
           [f"{run}_mw" for run, _ in RUNS] + ["blanking_to_full", "binned_to_full", "binned_points"]]
    for key, title in keys:
        mine = level["by_class"].get(key)
        theirs = reference_power.get(title)
        class_mw = mine["kept"] if mine else 0.0
        reference_class = value(theirs[3]) * scale if theirs else 0.0
        wire_mw = level["loads"][key]["wire"] if mine else 0.0
        if reference:
            reference_wire_mw = reference["loads"][key]["wire"] * scale if key in reference["by_class"] else 0.0
        else:
            reference_wire_mw = None
        difference = class_mw + wire_mw - reference_class - (reference_wire_mw or 0.0)
        excess[title] = {"class": class_mw - reference_class,
                         "wire": None if reference_wire_mw is None else wire_mw - reference_wire_mw, "all": difference}
        run_power = {run: (runs[run]["by_class"][key]["kept"] + runs[run]["loads"][key]["wire"]) if key in runs[run]["by_class"] else 0.0
                     for run, _ in RUNS}
        ratio = {run: run_power[run] / run_power["workload"] if run_power["workload"] > 0 else 0.0 for run in ("blanking", "binned")}
        power_rows.append([title, digits(class_mw), digits(reference_class), digits(wire_mw),
                           "" if reference_wire_mw is None else digits(reference_wire_mw),
                           signed(difference) if reference_wire_mw is not None else signed(class_mw - reference_class)] +
                          [digits(run_power[run]) for run, _ in RUNS] + [digits(ratio["blanking"], 2), digits(ratio["binned"], 2),
                                                                         digits(100.0 * run_power["binned"] / full_cells, 2)])
        tsv.append([key, str(int(mine["cells"])) if mine else "0", theirs[1].replace(",", "") if theirs else "0",
                    str(value(level_structure[title][6])) if title in level_structure else "0",
                    str(value(reference_structure[title][6])) if title in reference_structure else "0",
                    f"{class_mw:.4f}", f"{reference_class:.4f}", f"{wire_mw:.4f}",
                    "" if reference_wire_mw is None else f"{reference_wire_mw:.4f}", f"{difference:.4f}"] +
                   [f"{run_power[run]:.4f}" for run, _ in RUNS] +
                   [f"{ratio['blanking']:.4f}", f"{ratio['binned']:.4f}", f"{100.0 * run_power['binned'] / full_cells:.4f}"])

    # The sinks' rows and the total
    for key, title in (("flop", "Flop clock pins"), ("memory", "Memory clock pins")):
        mine = level["split"][key]
        row = [name for name in reference_power if name.startswith(title)]
        reference_mw = value(reference_power[row[0]][3]) * scale if row else 0.0
        run_power = {run: runs[run]["split"][key] for run, _ in RUNS}
        ratio = {run: run_power[run] / run_power["workload"] if run_power["workload"] > 0 else 0.0 for run in ("blanking", "binned")}
        excess[title] = {"class": mine - reference_mw, "wire": 0.0, "all": mine - reference_mw}
        power_rows.append([title, digits(mine), digits(reference_mw), "", "", signed(mine - reference_mw)] +
                          [digits(run_power[run]) for run, _ in RUNS] +
                          [digits(ratio["blanking"], 2), digits(ratio["binned"], 2), digits(100.0 * run_power["binned"] / full_cells, 2)])
        tsv.append([key, "", "", "", "", f"{mine:.4f}", f"{reference_mw:.4f}", "", "", f"{mine - reference_mw:.4f}"] +
                   [f"{run_power[run]:.4f}" for run, _ in RUNS] +
                   [f"{ratio['blanking']:.4f}", f"{ratio['binned']:.4f}", f"{100.0 * run_power['binned'] / full_cells:.4f}"])
    wire_level = level["split"]["wire"]
    wire_reference = value(reference_power["Wire"][3]) * scale
    class_level = sum(entry["kept"] for entry in level["by_class"].values())
    class_reference = sum(value(reference_power[title][3]) * scale for _, title in clock_power.CLASSES if title in reference_power)
    totals = {run: runs[run]["total"] for run, _ in RUNS}
    ratio = {run: totals[run] / totals["workload"] for run in ("blanking", "binned")}
    power_rows.append(["Total", digits(class_level), digits(class_reference), digits(wire_level), digits(wire_reference),
                       signed(level["total"] - reference_figure * scale)] +
                      [digits(totals[run]) for run, _ in RUNS] + [digits(ratio["blanking"], 2), digits(ratio["binned"], 2),
                                                                  digits(100.0 * totals["binned"] / full_cells, 2)])
    tsv.append(["total", level_power["Total"][1].replace(",", ""), reference_power["Total"][1].replace(",", ""),
                f"{level_wire:.2f}", f"{reference_wire:.2f}", f"{class_level:.4f}", f"{class_reference:.4f}",
                f"{wire_level:.4f}", f"{wire_reference:.4f}", f"{level['total'] - reference_figure * scale:.4f}"] +
               [f"{totals[run]:.4f}" for run, _ in RUNS] +
               [f"{ratio['blanking']:.4f}", f"{ratio['binned']:.4f}", f"{100.0 * totals['binned'] / full_cells:.4f}"])

    # Name the class that holds the excess, counting each class with its own wire
    ranked = sorted(excess.items(), key=lambda item: -item[1]["all"])
    gap = level["total"] - reference_figure * scale
    for title, entry in ranked[:6]:
        note(f"excess {entry['all']:+.3f} mW in {title}" + (f" (wire {entry['wire']:+.3f} mW)" if entry["wire"] is not None else ""))

    name = f"{args.level}, {args.run_name}"
    lines = [
        ".. Generated by scripts/clock_classes_compare.py (make clock-classes) from the clock power tables of",
        f".. {args.level} and {args.reference_name}, the tree tables and sign-off power behind them, and the per-run power",
        ".. of make power-kinds. Do not edit.",
        "",
        f"Clock classes of {name} against {args.reference_name}",
        "=" * len(f"Clock classes of {name} against {args.reference_name}"),
        "",
        *textwrap.wrap(
            f"The routed clock tree of {name} at {1e3 / period:.0f} MHz stands beside {args.reference_name}'s at"
            f" {1e3 / args.reference_period_ns:.0f} MHz, class by class. Both are measured alike: the sign-off run's power of"
            " each cell at full load, at the typical corner (1.20 V, 25 C), with the extracted parasitics, split by the"
            f" capacitance that each cell drives. The power of {args.reference_name} is scaled by {scale:.4f}, the ratio of"
            " the clocks, since the tree's energy per cycle does not depend on the clock.", 108),
        "",
        f"The clock figures are {level['total']:.3f} mW here and {reference_figure:.3f} mW for {args.reference_name},"
        f" {reference_figure * scale:.3f} mW scaled, so the gap is {signed(gap)} mW.",
        "",
        "Structure by class",
        "------------------",
        "",
        "Cells, drive strengths, wire and toggle rate are the clock power tables' own. The wire is the detailed",
        "route's length of the nets that the class drives. The toggle rate is the mean of each output's rate",
        "against its clock port's.",
        "",
    ]
    order = [0, 5, 6, 1, 2, 3, 4, 7, 8]
    lines += clock_power.list_table("Clock tree by class, both trees", [20, 7, 7, 7, 7, 22, 22, 7, 7],
                                    [["Class", "Cells", f"Cells, {args.reference_name}", "Drive strengths",
                                      f"Drive strengths, {args.reference_name}", "Wire (mm)", f"Wire (mm), {args.reference_name}",
                                      "Toggle rate (%)", f"Toggle rate (%), {args.reference_name}"][index] for index in order],
                                    [[row[index] for index in order] for row in structure])
    lines += [
        "Power by class",
        "--------------",
        "",
        "A class's power holds its cells' internal and leakage power and their switching power into the next tree",
        "cells. Its wire is the switching power into the wire of the nets that its cells drive. The difference is",
        f"the class with its wire, less {args.reference_name}'s scaled. The full-load, blanking and binned columns",
        "are the class with its wire under the own power check's three runs, dumped again with the check's seeds and",
        "windows on this layout, and the binned points are the binned column over the full-load standard-cell",
        f"power of those runs ({full_cells:.3f} mW). A cut from a class whose binned ratio is above the binned share",
        "lowers the share, and a cut from one below it raises the share.",
        "",
    ]
    if reference is None:
        lines += [f"{args.reference_name}'s tree table and sign-off power were not given, so its wire is not split by class.", ""]
    header = (["Class or load", "Class (mW)", f"Class, {args.reference_name} (mW)", "Wire (mW)",
               f"Wire, {args.reference_name} (mW)", "Difference (mW)"] +
              [f"{title}, simulator (mW)" for _, title in RUNS[:1]] + [f"{title} (mW)" for _, title in RUNS[1:]] +
              ["Blanking to full", "Binned to full", "Binned points (%)"])
    order = [0, 3, 4, 1, 2] + list(range(5, len(header)))
    lines += clock_power.list_table(f"Clock power by class, {name}, and {args.reference_name} scaled to {1e3 / period:.0f} MHz",
                                    [20, 8, 8, 8, 8, 8, 8, 8, 8, 7, 7, 7], [header[index] for index in order],
                                    [[row[index] for index in order] for row in power_rows])
    # Excess by group: the cells' own part and their wire, which add up to the gap
    if reference is not None:
        grouped = [key for _, members in GROUPS for key in members]
        known = set(level["by_class"]) | set(reference["by_class"])
        if len(grouped) != len(set(grouped)) or known - set(grouped):
            raise CompareError(f"classes in no group or in two: {sorted(known - set(grouped))}")
        group_rows = []
        group_tsv = [["group", "level_cells", "reference_cells", "cells_difference_mw", "wire_difference_mw", "difference_mw",
                      "binned_to_full"]]
        together = 0.0
        for title, members in GROUPS:
            mine = [level["by_class"][key] for key in members if key in level["by_class"]]
            theirs = [reference["by_class"][key] for key in members if key in reference["by_class"]]
            if not mine and not theirs:
                continue
            cells_difference = sum(entry["kept"] for entry in mine) - scale * sum(entry["kept"] for entry in theirs)
            wire_difference = (sum(level["loads"][key]["wire"] for key in members if key in level["by_class"]) -
                               scale * sum(reference["loads"][key]["wire"] for key in members if key in reference["by_class"]))
            full = sum(runs["workload"]["by_class"][key]["kept"] + runs["workload"]["loads"][key]["wire"]
                       for key in members if key in runs["workload"]["by_class"])
            binned = sum(runs["binned"]["by_class"][key]["kept"] + runs["binned"]["loads"][key]["wire"]
                         for key in members if key in runs["binned"]["by_class"])
            together += cells_difference + wire_difference
            count = (int(sum(entry["cells"] for entry in mine)), int(sum(entry["cells"] for entry in theirs)))
            group_rows.append([title, digits(count[0], 0), digits(count[1], 0), signed(cells_difference), signed(wire_difference),
                               signed(cells_difference + wire_difference), digits(binned / full if full > 0 else 0.0, 2)])
            group_tsv.append([title, str(count[0]), str(count[1]), f"{cells_difference:.4f}", f"{wire_difference:.4f}",
                              f"{cells_difference + wire_difference:.4f}", f"{binned / full if full > 0 else 0.0:.4f}"])
        sinks = {key: level["split"][key] - scale * reference["split"][key] for key in ("flop", "memory", "other")}
        sink_full = sum(runs["workload"]["split"][key] for key in ("flop", "memory", "other"))
        sink_binned = sum(runs["binned"]["split"][key] for key in ("flop", "memory", "other"))
        together += sum(sinks.values())
        group_rows.append(["Flop and memory clock pins", "", "", signed(sum(sinks.values())), "", signed(sum(sinks.values())),
                           digits(sink_binned / sink_full, 2)])
        group_tsv.append(["Flop and memory clock pins", "", "", f"{sum(sinks.values()):.4f}", "", f"{sum(sinks.values()):.4f}",
                          f"{sink_binned / sink_full:.4f}"])
        gap_reference = level["total"] - scale * reference["total"]
        verdict = "ok  " if abs(together - gap_reference) <= 1e-6 + 1e-6 * abs(gap_reference) else "FAIL"
        print(f"clock classes: {verdict}  the groups add up to {together:+.4f} mW, the gap is {gap_reference:+.4f} mW")
        if verdict == "FAIL":
            raise CompareError("the groups do not add up to the gap")
        wire_difference_total = level["split"]["wire"] - scale * reference["split"]["wire"]
        group_rows.append(["Total", digits(int(value(level_power["Total"][1])), 0),
                           digits(int(value(reference_power["Total"][1])), 0), signed(together - wire_difference_total),
                           signed(wire_difference_total), signed(together), digits(totals["binned"] / totals["workload"], 2)])
        ranked_groups = sorted(group_tsv[1:], key=lambda row: -float(row[5]))
        lines += [
            "Excess by group",
            "---------------",
            "",
            "The classes are grouped as the closure plan attributes the excess. The cells' difference is their own",
            "power, the wire's is the switching power into the wire of the nets that they drive, both against",
            f"{args.reference_name} scaled. The binned ratio is the group with its wire in the binned run over the",
            "full-load run of the simulator.",
            "",
        ]
        lines += clock_power.list_table(f"Excess over {args.reference_name} scaled, by group, {name}", [28, 8, 8, 10, 10, 10, 8],
                                        ["Group", "Cells", f"Cells, {args.reference_name}", "Cells' difference (mW)",
                                         "Wire's difference (mW)", "Difference (mW)", "Binned to full"], group_rows)
        top = ", ".join(f"{row[0].lower()} ({float(row[5]):+.3f} mW)" for row in ranked_groups[:4])
        wires = sorted(((title, entry["wire"]) for title, entry in excess.items() if entry["wire"] is not None), key=lambda item: -item[1])
        summary = textwrap.wrap(
            f"Of the {signed(gap_reference)} mW, the wire holds {signed(wire_difference_total)} mW, most of it on the nets of"
            f" {wires[0][0].lower()} ({wires[0][1]:+.3f} mW), {wires[1][0].lower()} ({wires[1][1]:+.3f} mW) and"
            f" {wires[2][0].lower()} ({wires[2][1]:+.3f} mW). Counting each group with its wire, the largest parts are {top}.", 108)
        place = lines.index("Structure by class")
        lines[place:place] = summary + [""]
    text = "\n".join(lines).rstrip() + "\n"
    clock_power.write_text(args.out, text.splitlines())
    tsv_path = os.path.splitext(args.out)[0] + ".tsv"
    with open(tsv_path, "w") as stream:
        stream.write(f"# Generated by scripts/clock_classes_compare.py (make clock-classes), {name} against {args.reference_name}\n")
        stream.write("\n".join("\t".join(row) for row in tsv) + "\n")
    note(f"wrote {tsv_path}")
    if reference is not None:
        groups_path = os.path.splitext(args.out)[0] + "_groups.tsv"
        with open(groups_path, "w") as stream:
            stream.write(f"# Generated by scripts/clock_classes_compare.py (make clock-classes), {name} against {args.reference_name}\n")
            stream.write("\n".join("\t".join(row) for row in group_tsv) + "\n")
        note(f"wrote {groups_path}")


if __name__ == "__main__":
    try:
        main()
    except (CompareError, clock_power.TableError, OSError, KeyError, ValueError) as error:
        print(f"clock classes: FAIL  {error}")
        sys.exit(1)
