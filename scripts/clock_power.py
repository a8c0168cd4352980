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

# Classes of both structures, in the order of the tables. Release 1.4's tree carries the clock from the gate
# cluster near the root over spokes and hubs; release 1.6's carries it ungated over the shared tree to the
# gates' clones at the groups, the ungated tips and the memory tips. A table lists the classes that its tree has.
CLASSES = [
    ("trunk", "Trunk"),
    ("distribution", "Distribution"),
    ("gate_balance", "Balance cells ahead of gates"),
    ("gates", "Clock gates"),
    ("gate_fanout", "Gate fan-out"),
    ("spokes", "Spokes"),
    ("hubs", "Hub drivers"),
    ("shared_tree", "Shared tree"),
    ("named_branch", "Branch shared tree (west column)"),
    ("branch_balance", "Branch and arrival balance cells"),
    ("gate_clones", "Clock gate clones"),
    ("tips", "Ungated tips"),
    ("memory_tips", "Memory tips"),
    ("group_drivers", "Group drivers"),
    ("group_balance", "Balance cells of one-leaf groups"),
    ("read_balance", "Read register leaf delays"),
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


# Read the power of the spare flops, whose names begin with spare_ and end in flop0 or flop1
def read_spare_flops(path):
    require_file(path, "power table")
    flops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if re.match(r"spare_(pix|cfg)_\w+_flop[01]$", row["instance"]):
                flops[row["instance"]] = {key: number(row, f"{key}_w", path) * 1e3 for key in ("internal", "leakage")}
    return flops


# Read the power of the tree cells from a power table in the form of sign-off's
def read_power(path, names):
    require_file(path, "power table")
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


# Read the toggle rate of the tree cells' outputs from sign-off's activity file
def read_activity(path, pins):
    require_file(path, "sign-off's activity")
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


# Read the toggle rate of the tree cells' outputs that the estimate's timer wrote
def read_rates(path, pins):
    require_file(path, "toggle rates")
    with open(path) as stream:
        density = {row["pin"]: number(row, "density_per_s", path) for row in csv.DictReader(stream, delimiter="\t")}
    missing = sorted(pins - density.keys())
    if missing:
        raise TableError(f"{len(missing)} tree cell outputs have no rate in {path}: {', '.join(missing[:10])}")
    return density


# Read a summary line of key and value pairs
def read_pairs(path):
    require_file(path, "summary")
    with open(path) as stream:
        fields = stream.read().split()
    if len(fields) % 2:
        raise TableError(f"{path} is not a list of keys and values")
    return dict(zip(fields[::2], fields[1::2]))


def digits(value, places=2):
    return f"{value:,.{places}f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


# Split each driver's switching power by the capacitance of its load
# The tree cells' own inputs stay with the driver's class; the wire and the sinks are split out. Returns the
# classes' sums, the cells by drive strength, the loads' switching power, the switching power that half C V^2
# times each output's toggle rate gives, and the spare flops' part.
def split_by_class(rows, power, density, voltage):
    by_class = collections.defaultdict(lambda: collections.defaultdict(float))
    mixes = collections.defaultdict(collections.Counter)
    split = collections.defaultdict(float)
    computed_switching = 0.0
    spare = {"switching": 0.0, "pins": 0, "drivers": set()}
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
        spare["switching"] += cell["switching"] * row["spare_flop_pin_pf"] / total_load
        spare["pins"] += row["spare_flop_pins"]
        if row["spare_flop_pins"]:
            spare["drivers"].add(row["instance"])
        kept = cell["switching"] * row["tree_pin_pf"] / total_load
        toggles = density[f"{row['instance']}.{row['output']}"]
        computed_switching += 0.5 * total_load * 1e-12 * voltage ** 2 * toggles * 1e3
        entry = by_class[row["class"]]
        entry["cells"] += 1
        entry["area"] += row["area_um2"]
        entry["power"] += cell["total"]
        entry["switching"] += cell["switching"]
        entry["kept"] += cell["internal"] + cell["leakage"] + kept
        entry["wire_um"] += row["wire_um"]
        entry["wire_pf"] += row["wire_pf"]
        entry["loads"] += row["loads"]
        entry["sinks"] += row["flop_pins"] + row["memory_pins"] + row["other_pins"]
        entry["activity"] += toggles / density[row["clock"]] if density[row["clock"]] > 0 else 0.0
        mixes[row["class"]][row["cell"].replace("sg13g2_", "")] += 1
    return by_class, mixes, split, computed_switching, spare


# Compare the classes' total with the clock figure, and the load with the switching power
# Returns the names of the comparisons that failed.
def check_totals(what, total, clock_figure, computed_switching, listed_switching):
    failures = []
    deviation = 100.0 * (total - clock_figure) / clock_figure
    verdict = "ok  " if abs(deviation) <= TOLERANCE_PCT else "FAIL"
    print(f"clock power: {verdict}  classes add up to {total:.4f} mW, {what} {clock_figure:.4f} mW"
          f" ({deviation:+.3f}%, within {TOLERANCE_PCT}%)")
    if verdict == "FAIL":
        failures.append(f"class total against the {what}")
    load_deviation = 100.0 * (computed_switching - listed_switching) / listed_switching
    verdict = "ok  " if abs(load_deviation) <= TOLERANCE_PCT else "FAIL"
    print(f"clock power: {verdict}  half C V^2 times the toggle rate gives {computed_switching:.4f} mW of switching,"
          f" the power table {listed_switching:.4f} mW ({load_deviation:+.3f}%, within {TOLERANCE_PCT}%)")
    if verdict == "FAIL":
        failures.append("load capacitance against the switching power")
    return failures


# Rows of the class table: each class that the tree has, then the loads, then the total
# Extra columns, one list for each class and load key, follow the power and share.
def class_rows(by_class, split, total, extra=None):
    rows = []
    for key, title in CLASSES:
        entry = by_class.get(key)
        if not entry:
            continue
        kept = entry["kept"]
        rows.append([title, digits(entry["cells"], 0), digits(entry["area"], 1), digits(kept, 3),
                     digits(100.0 * kept / total, 1)] + (extra[key] if extra else []))
    for key, title in LOADS:
        if key == "other" and split[key] == 0:
            continue
        label = title + (" (estimate, the kit's typical memory Liberty)" if key == "memory" else "")
        rows.append([label, "", "", digits(split[key], 3), digits(100.0 * split[key] / total, 1)] + (extra[key] if extra else []))
    cells_total = sum(int(entry["cells"]) for entry in by_class.values())
    area_total = sum(entry["area"] for entry in by_class.values())
    rows.append(["Total", digits(cells_total, 0), digits(area_total, 1), digits(total, 3), "100.0"] + (extra["total"] if extra else []))
    return rows


# Rows of the structure table: each class's cells, drive strengths, loads, wire and toggle rate
def structure_rows(by_class, mixes):
    rows = []
    for key, title in CLASSES:
        entry = by_class.get(key)
        if not entry:
            continue
        cells = entry["cells"]
        strengths = ", ".join(f"{name} {count}" for name, count in mixes[key].most_common())
        rows.append([title, digits(entry["power"], 3), digits(entry["switching"], 3), strengths,
                     digits(entry["loads"] / cells, 2), digits(entry["sinks"] / cells, 2),
                     digits(entry["wire_um"] / 1000.0, 2), digits(100.0 * entry["activity"] / cells, 0)])
    return rows


STRUCTURE_HEADER = ["Class", "Cell power (mW)", "Of which switching (mW)", "Cells by drive strength",
                    "Loads per cell", "Sinks per cell", "Wire (mm)", "Toggle rate (%)"]


def write_text(path, lines):
    text = "\n".join(lines).rstrip() + "\n"
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)
    note(f"wrote {path}")


# The release table: sign-off's power of each cell, its activity and its clock figure
def release(args, rows, voltage):
    report_path = os.path.join(args.signoff, "report.json")
    require_file(report_path, "sign-off report")
    with open(report_path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if "clock_power_mw" not in figures:
        raise TableError(f"{report_path} gives no clock_power_mw")
    signoff_clock = float(figures["clock_power_mw"])
    # The final DEF that the table is written for, which the sign-off run must have read
    with open(args.layout, "rb") as stream:
        layout_digest = hashlib.sha256(stream.read()).hexdigest()
    if layout_digest not in report.get("inputs", {}).values():
        raise TableError(f"the sign-off run in {args.signoff} did not read {args.layout}")

    power_table = os.path.join(args.signoff, "power", "instances.tsv")
    power = read_power(power_table, {row["instance"] for row in rows})
    clocks = {row["clock"] for row in rows}
    pins = {f"{row['instance']}.{row['output']}" for row in rows} | clocks
    density = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), pins)
    by_class, mixes, split, computed_switching, spare = split_by_class(rows, power, density, voltage)

    # Check the total against the sign-off run and the split against the timer's load
    total = sum(entry["power"] for entry in by_class.values())
    listed_switching = sum(power[row["instance"]]["switching"] for row in rows)
    failures = check_totals("sign-off clock_power_mw", total, signoff_clock, computed_switching, listed_switching)
    if failures:
        raise TableError(f"{len(failures)} of 2 checks failed, {args.out} left as it was")
    over_bound = args.limit_mw is not None and signoff_clock > args.limit_mw
    if args.limit_mw is not None:
        print(f"clock power: {'FAIL' if over_bound else 'ok  '}  sign-off clock figure {signoff_clock:.4f} mW against"
              f" the bound of {args.limit_mw} mW at full load")

    # The spare flops' share: the switching power into their clock pins, which is part of the clock figure and
    # of the flop clock pins' row, and their own power, which the sign-off run counts with the registers
    spare_own = read_spare_flops(power_table)
    if spare["pins"] != len(spare_own):
        raise TableError(f"the tree reaches {spare['pins']} spare flop clock pins, the power table lists {len(spare_own)} spare flops")
    spare_internal = sum(entry["internal"] for entry in spare_own.values())
    spare_leakage = sum(entry["leakage"] for entry in spare_own.values())
    print(f"clock power: spare flops: {spare['pins']} clock pins on {len(spare['drivers'])} leaf nets take {spare['switching']:.4f} mW of"
          f" the clock figure ({100.0 * spare['switching'] / total:.2f}%); the spare flops' own internal power is"
          f" {spare_internal:.4f} mW and leakage {spare_leakage:.4f} mW, counted with the registers")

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
                        [40, 12, 16, 16, 16], ["Class or load", "Cells", "Area (um2)", "Power (mW)", "Share (%)"],
                        class_rows(by_class, split, total))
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
    if spare["pins"]:
        lines += [
            "Spare flops",
            "-----------",
            "",
            f"The {spare['pins']} spare flops are sinks of the tree on {len(spare['drivers'])} leaf nets. The switching power into their",
            f"clock pins is {spare['switching']:.3f} mW, {100.0 * spare['switching'] / total:.2f}% of the clock figure, within the flop clock pins'",
            f"row above. Their own power, which the sign-off run counts with the registers, is {spare_internal:.3f} mW internal",
            f"and {spare_leakage:.4f} mW leakage. The wire that reaches them is not split from the leaves' wire.",
            "",
        ]
    lines += list_table("Clock tree by class", [22, 10, 10, 26, 8, 8, 8, 8], STRUCTURE_HEADER, structure_rows(by_class, mixes))
    write_text(args.out, lines)
    if over_bound:
        raise TableError(f"the clock figure is over its bound of {args.limit_mw} mW; the table is written as measured")


# Runs of the estimate: sign-off's full-load activity, then the simulator's workload, blanking and binned runs
ESTIMATE_RUNS = [("full_load", "Full load (mW)"), ("workload", "Full load, simulator (mW)"),
                 ("blanking", "Blanking (mW)"), ("binned", "Binned (mW)")]
SHARE_LIMITS = {"blanking": 15.0, "binned": 35.0}
CYCLE_LIMIT = 50000


# The estimate of a global-routed stage: the timer's power of each cell under each run's activity, with the
# parasitics estimated from the global routes
def estimate(args, rows, voltage, summary):
    names = {row["instance"] for row in rows}
    clocks = {row["clock"] for row in rows}
    pins = {f"{row['instance']}.{row['output']}" for row in rows} | clocks
    failures = []
    results = {}
    for run, _ in ESTIMATE_RUNS:
        power = read_power(os.path.join(args.estimate, f"instances_{run}.tsv"), names)
        density = read_rates(os.path.join(args.estimate, f"activity_{run}.tsv"), pins)
        totals = read_pairs(os.path.join(args.estimate, f"power_{run}.txt"))
        by_class, mixes, split, computed_switching, spare = split_by_class(rows, power, density, voltage)
        total = sum(entry["power"] for entry in by_class.values())
        listed_switching = sum(power[row["instance"]]["switching"] for row in rows)
        print(f"clock power: {run} run")
        failures += [f"{run}: {failure}" for failure in
                     check_totals("timer's clock group", total, float(totals["clock_group_mw"]), computed_switching, listed_switching)]
        results[run] = {"by_class": by_class, "mixes": mixes, "split": split, "total": total, "spare": spare,
                        "cells_mw": float(totals["standard_cells_mw"]), "annotated": float(totals["annotated_pct"])}
    if failures:
        raise TableError(f"{len(failures)} checks failed, {args.out} not written")
    full = results["full_load"]
    over_bound = args.limit_mw is not None and full["total"] > args.limit_mw
    if args.limit_mw is not None:
        print(f"clock power: {'over' if over_bound else 'ok  '}  estimated clock power {full['total']:.4f} mW at full load"
              f" against the bound of {args.limit_mw} mW")

    # Blanking and binned standard-cell power against full load, as the own power check takes them
    with open(os.path.join(args.estimate, "simulation", "runs.json")) as stream:
        simulated = json.load(stream)
    share_lines = []
    over = []
    workload_cells = results["workload"]["cells_mw"]
    for run in ("workload", "blanking", "binned"):
        share = 100.0 * results[run]["cells_mw"] / workload_cells
        clocks_in_window = simulated[run]["window_clocks"]
        limit = SHARE_LIMITS.get(run)
        verdict = "" if limit is None else ("ok  " if share <= limit else "over")
        text = (f"{run}: standard cells {results[run]['cells_mw']:.3f} mW over {clocks_in_window:.0f} clocks,"
                f" {share:.1f}% of full load" + (f", at most {limit:.0f}%" if limit else ""))
        print(f"clock power: {verdict or 'ok  '}  {text}")
        share_lines.append((run, results[run]["cells_mw"], share, limit, clocks_in_window))
        if limit is not None and share > limit:
            over.append(run)
        if not simulated[run]["passed"]:
            print(f"clock power: FAIL  the {run} run of the bench did not pass on the stage's netlist")
            failures.append(f"{run} bench")
        if simulated[run]["cycles"] >= CYCLE_LIMIT:
            print(f"clock power: FAIL  the {run} run takes {simulated[run]['cycles']:.0f} clocks, under {CYCLE_LIMIT} required")
            failures.append(f"{run} length")

    # Columns of the other runs beside full load
    extra = collections.defaultdict(list)
    for run, _ in ESTIMATE_RUNS[1:]:
        result = results[run]
        for key, _ in CLASSES:
            extra[key].append(digits(result["by_class"][key]["kept"], 3) if key in result["by_class"] else "")
        for key, _ in LOADS:
            extra[key].append(digits(result["split"][key], 3))
        extra["total"].append(digits(result["total"], 3))

    # Write a tab-separated table of the classes, for comparing trees
    with open(os.path.join(os.path.dirname(args.out) or ".", "clock_classes.tsv"), "w") as stream:
        stream.write("\t".join(["class", "cells"] + [run for run, _ in ESTIMATE_RUNS]) + "\n")
        for key, _ in CLASSES + LOADS:
            if key in full["by_class"] or (key in full["split"] and full["split"][key] != 0):
                values = [results[run]["by_class"][key]["kept"] if key in results[run]["by_class"] else results[run]["split"].get(key, 0.0)
                          for run, _ in ESTIMATE_RUNS]
                cells = int(full["by_class"][key]["cells"]) if key in full["by_class"] else 0
                stream.write("\t".join([key, str(cells)] + [f"{value:.4f}" for value in values]) + "\n")
        stream.write("\t".join(["total", str(sum(int(entry["cells"]) for entry in full["by_class"].values()))] +
                               [f"{results[run]['total']:.4f}" for run, _ in ESTIMATE_RUNS]) + "\n")

    lines = [
        f".. Written by scripts/clock_power.py from the tree that scripts/clock_power.tcl measured and the power that",
        f".. scripts/clock_power_estimate.tcl computed (make clock-power-estimate), on {summary['layout']}.",
        "",
        "Clock power estimate",
        "====================",
        "",
        f"The layout is {summary['layout']}, at the typical corner (1.20 V, 25 C). Its parasitics are estimated from",
        "the stage's global routes, and each cell's power is the open timer's, as in sign-off's power check. Full",
        "load takes sign-off's activity of the bench's workload run over its full-load window, on this stage's",
        "netlist. The other columns take the simulator's workload, blanking and binned runs of the bench on the",
        "same netlist, over the own power check's windows. Each class row holds its cells' internal and leakage",
        "power and the switching power into the next tree cells' inputs. The wire, flop and memory rows hold the",
        "switching power into the wire and the sinks.",
        "",
    ]
    lines += list_table(f"Estimated clock power by class (full-load clock figure {full['total']:.3f} mW)",
                        [30, 8, 10, 10, 8, 10, 10, 10],
                        ["Class or load", "Cells", "Area (um2)", "Full load (mW)", "Share (%)"] + [title for _, title in ESTIMATE_RUNS[1:]],
                        class_rows(full["by_class"], full["split"], full["total"], extra))
    lines += list_table("Standard-cell power against full load, simulator's runs", [20, 16, 16, 12, 12],
                        ["Run", "Window (clocks)", "Standard cells (mW)", "Share (%)", "Limit (%)"],
                        [[run, digits(window, 0), digits(cells, 3), digits(share, 1), f"{limit:.0f}" if limit else ""]
                         for run, cells, share, limit, window in share_lines])
    lines += list_table("Estimated clock tree by class, full load", [22, 10, 10, 26, 8, 8, 8, 8], STRUCTURE_HEADER,
                        structure_rows(full["by_class"], full["mixes"]))
    lines += [f"The wire is the global route's length. The {full['spare']['pins']} spare flop clock pins take"
              f" {full['spare']['switching']:.3f} mW of the flop clock pins' row."]
    write_text(args.out, lines)
    if failures:
        raise TableError(f"{len(failures)} checks failed: {', '.join(failures)}")
    if over_bound or over:
        raise TableError("the estimate is over "
                         + ", ".join(([f"the clock bound of {args.limit_mw} mW"] if over_bound else []) + [f"the {run} limit" for run in over])
                         + "; the table is written as estimated")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="folder of the layout script's clock_tree.tsv and clock_tree.txt")
    parser.add_argument("--signoff", help="folder of a sign-off run, for the release table")
    parser.add_argument("--layout", help="final DEF of the layout that the sign-off run judged")
    parser.add_argument("--estimate", help="folder of the estimate's power tables, for a global-routed stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-mw", type=float, help="bound on the clock figure at full load, in mW")
    args = parser.parse_args()
    if bool(args.signoff) == bool(args.estimate) or (args.signoff and not args.layout):
        parser.error("give --signoff with --layout for the release table, or --estimate")

    rows = read_tree(os.path.join(args.tree, "clock_tree.tsv"))
    summary = read_summary(os.path.join(args.tree, "clock_tree.txt"))
    if int(summary["tree_cells"]) != len(rows):
        raise TableError(f"the summary counts {summary['tree_cells']} tree cells and the table holds {len(rows)}")
    voltage = float(summary["voltage"])
    note(f"{len(rows)} tree cells from {args.tree}, supply {voltage} V")
    if args.signoff:
        if not summary["parasitics"].startswith("extracted"):
            raise TableError("the release table needs a tree measured on extracted parasitics")
        release(args, rows, voltage)
    else:
        if not summary["parasitics"].startswith("estimated"):
            raise TableError("the estimate needs a tree measured on the stage's estimated parasitics")
        estimate(args, rows, voltage, summary)


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"clock power: FAIL  {error}")
        sys.exit(1)
