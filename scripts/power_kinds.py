# Standard-cell power by kind

import argparse
import collections
import csv
import json
import os
import re
import sys
import time

# Use the own power check's simulation steps, from the helper beside this script, leaving no byte code
sys.dont_write_bytecode = True
import power_check  # noqa: E402
from project_path import project_path  # noqa: E402

RUNS = power_check.RUNS
RUN_TITLES = {"workload": "Full load", "blanking": "Blanking", "binned": "Binned"}
KINDS = [
    ("clock_tree", "Clock tree"),
    ("registers", "Registers"),
    ("logic", "Logic"),
    ("memory_interface", "Memory interface"),
]
SUM_TOLERANCE_PCT = 0.1


class KindsError(Exception):
    pass


def note(text):
    print(f"power kinds: {text}", flush=True)


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise KindsError(f"{what} {path} is missing or empty")


def read_text(path, what):
    require_file(path, what)
    with open(path, errors="replace") as stream:
        return stream.read()


# Simulate each run again with the own power check's seed, and dump the check's window
# The check keeps its logs but removes its dumps. Each run is simulated once whole, where it must pass and
# print the same window lines as the check's log, and then again over the check's window, where it must print
# the same window lines as the check's dump did, so that the activity is the check's own.
def window_lines(text):
    return [line.strip() for line in text.splitlines() if line.startswith("WINDOW ") or line.startswith("FIGURE ")]


def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    require_file(args.netlist, "netlist")
    design = json.loads(read_text(args.design, "design description"))
    power_check.PERIOD_NS = float(design["clocks"][0]["period_ns"])
    note(f"{args.design}: clk_pix period {power_check.PERIOD_NS} ns")
    file_list = f"{args.out}/files.f"
    try:
        power_check.write_file_list(file_list, args.netlist, design)
    except power_check.CheckError as error:
        raise KindsError(str(error))
    runs = {}
    for run in RUNS:
        check_log = os.path.join(args.check, f"{run}.log")
        check_text = read_text(check_log, "power check log")
        check_window_text = read_text(os.path.join(args.check, f"{run}.window.log"), "power check log")
        seed = re.search(rf"test {run}, seed (\d+)", check_text)
        if not seed:
            raise KindsError(f"{check_log} does not give the run's seed")

        # Run the whole bench run with the check's seed
        log = f"{args.out}/{run}.log"
        status, text = power_check.simulate(log, file_list, [f"+test={run}", f"+seed={seed.group(1)}"])
        passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and "BENCH FAIL" not in text
        if not passed:
            raise KindsError(f"the {run} run did not pass in {log} (simulator exit {status})")
        if window_lines(text) != window_lines(check_text):
            raise KindsError(f"{log} does not print the same window and figure lines as {check_log}, so it is not the same run")
        try:
            if run == "blanking":
                start = power_check.figure(text, "FIGURE", "blanking_start_ns", log)
                end = power_check.figure(text, "FIGURE", "blanking_end_ns", log)
            else:
                start = power_check.figure(text, "WINDOW", "frame_start_ns", log)
                end = power_check.figure(text, "WINDOW", "frame_end_ns", log)
            run_end = power_check.figure(text, "WINDOW", "run_end_ns", log)
        except power_check.CheckError as error:
            raise KindsError(str(error))
        if end <= start:
            raise KindsError(f"{log} gives an empty window, {start:.3f} to {end:.3f} ns")

        # Dump the window, as the check did
        vcd = f"{args.out}/{run}.vcd"
        window_log = f"{args.out}/{run}.window.log"
        if os.path.exists(vcd):
            os.remove(vcd)
        note(f"dumping the {run} run, seed {seed.group(1)}, window {start:.3f} to {end:.3f} ns"
             f" ({(end - start) / power_check.PERIOD_NS:.0f} clocks)")
        status, window_text = power_check.simulate(window_log, file_list, [
            f"+test={run}", f"+seed={seed.group(1)}", f"+vcd={os.path.abspath(vcd)}",
            f"+window_from_ns={start:.3f}", f"+window_to_ns={end:.3f}"])
        if not re.search(rf"^WINDOW dumped_ns {start:.3f} {end:.3f}\s*$", window_text, re.M):
            raise KindsError(f"{window_log} does not confirm the dumped window (simulator exit {status})")
        if window_lines(window_text) != window_lines(check_window_text):
            raise KindsError(f"{window_log} does not print the same window lines as the check's dump of the {run} run")
        require_file(vcd, "activity")
        cycles = run_end / power_check.PERIOD_NS
        if cycles >= power_check.CYCLE_LIMIT:
            raise KindsError(f"the {run} run takes {cycles:.0f} clocks, under {power_check.CYCLE_LIMIT} required")
        runs[run] = {"seed": int(seed.group(1)), "start_ns": start, "end_ns": end, "cycles": cycles,
                     "window_clocks": (end - start) / power_check.PERIOD_NS, "vcd": vcd}
        note(f"{run} run passed with the power check's window lines, {os.path.getsize(vcd) / 1e6:.0f} MB dumped")
    with open(f"{args.out}/runs.json", "w") as stream:
        json.dump(runs, stream, indent=1)


# Read a summary line of key and value pairs
def read_pairs(path):
    fields = read_text(path, "summary").split()
    if len(fields) % 2:
        raise KindsError(f"{path} is not a list of keys and values")
    return dict(zip(fields[::2], fields[1::2]))


# Sum one run's instance table by kind
# Every row must carry a known kind and four numbers, so that an unparsed row stops the table.
def sum_kinds(path):
    require_file(path, "instance power table")
    sums = collections.defaultdict(lambda: {"cells": 0, "mw": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
    parts = collections.defaultdict(lambda: {"cells": 0, "mw": 0.0})
    known = {key for key, _ in KINDS} | {"memories"}
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows += 1
            kind = row.get("kind")
            if kind not in known:
                raise KindsError(f"{path}: {row.get('instance')} has the kind '{kind}'")
            try:
                values = {key: 1e3 * float(row[f"{key}_w"]) for key in ("internal", "switching", "leakage", "total")}
            except (KeyError, TypeError, ValueError):
                raise KindsError(f"{path}: the power of {row.get('instance')} is not a number")
            entry = sums[kind]
            entry["cells"] += 1
            entry["mw"] += values["total"]
            for key in ("internal", "switching", "leakage"):
                entry[key] += values[key]
            if row.get("register") == "1":
                parts[kind]["cells"] += 1
                parts[kind]["mw"] += values["total"]
            if row.get("cell", "").startswith("sg13g2_tie"):
                parts[f"{kind}_ties"]["cells"] += 1
                parts[f"{kind}_ties"]["mw"] += values["total"]
            if re.match(r"sg13g2_(fill|decap|antenna)", row.get("cell", "")):
                parts[f"{kind}_physical"]["cells"] += 1
                parts[f"{kind}_physical"]["mw"] += values["total"]
    return sums, parts, rows


def digits(value, places=3):
    return f"{value:,.{places}f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_text(path, text):
    with open(path + ".new", "w") as stream:
        stream.write(text)
    os.replace(path + ".new", path)
    note(f"wrote {path}")


def table(args):
    runs = read_text(os.path.join(args.out, "simulation", "runs.json"), "simulated runs")
    simulated = json.loads(runs)
    results = {}
    failures = []
    for run in RUNS:
        totals = read_pairs(os.path.join(args.out, f"power_{run}.txt"))
        for key in ("standard_cells_mw", "memories_mw", "instances", "parasitics", "annotated_pct"):
            if key not in totals:
                raise KindsError(f"power_{run}.txt has no {key}")
        if not totals["parasitics"].startswith("extracted"):
            raise KindsError(f"the {run} run was read with {totals['parasitics']} parasitics, not the extraction")
        sums, parts, rows = sum_kinds(os.path.join(args.out, f"kinds_{run}.tsv"))

        # Check the kinds' sum against the timer's standard-cell total of the same session
        cells = float(totals["standard_cells_mw"])
        kinds_sum = sum(sums[key]["mw"] for key, _ in KINDS)
        deviation = 100.0 * (kinds_sum - cells) / cells
        verdict = "ok  " if abs(deviation) <= SUM_TOLERANCE_PCT else "FAIL"
        print(f"check: {verdict}  {run}: the kinds add up to {kinds_sum:.4f} mW, the timer's standard cells"
              f" {cells:.4f} mW ({deviation:+.4f}%, within {SUM_TOLERANCE_PCT}%)")
        if verdict == "FAIL":
            failures.append(f"{run} sum")
        memories = float(totals["memories_mw"])
        memory_deviation = 100.0 * (sums["memories"]["mw"] - memories) / memories if memories > 0 else 0.0
        verdict = "ok  " if abs(memory_deviation) <= SUM_TOLERANCE_PCT and sums["memories"]["cells"] == 10 else "FAIL"
        print(f"check: {verdict}  {run}: {sums['memories']['cells']} memories of 10 add up to {sums['memories']['mw']:.4f} mW,"
              f" the timer's memory group {memories:.4f} mW ({memory_deviation:+.4f}%)")
        if verdict == "FAIL":
            failures.append(f"{run} memories")
        verdict = "ok  " if rows == int(totals["instances"]) else "FAIL"
        print(f"check: {verdict}  {run}: {rows} instance rows read, {totals['instances']} written")
        if verdict == "FAIL":
            failures.append(f"{run} rows")

        # Check the session's total against the own power check's figure of the same run
        check_figure = read_pairs(os.path.join(args.check, f"power_{run}.txt"))
        own = float(check_figure["standard_cells_mw"])
        deviation = 100.0 * (cells - own) / own
        verdict = "ok  " if abs(deviation) <= SUM_TOLERANCE_PCT else "FAIL"
        print(f"check: {verdict}  {run}: standard cells {cells:.4f} mW here, {own:.4f} mW in the power check"
              f" ({deviation:+.4f}%, within {SUM_TOLERANCE_PCT}%)")
        if verdict == "FAIL":
            failures.append(f"{run} against the power check")
        results[run] = {"sums": sums, "parts": parts, "cells": cells, "memories": memories, "check": own,
                        "annotated": float(totals["annotated_pct"])}
    if failures:
        raise KindsError(f"{len(failures)} checks failed ({', '.join(failures)}); no table written")

    # Ratio of each kind's binned power to its full-load power, and its part of each share
    full = results["workload"]["cells"]
    rows = []
    tsv = [["kind", "cells"] + [f"{run}_mw" for run in RUNS] + ["full_load_pct", "blanking_to_full", "binned_to_full",
                                                                 "blanking_share_points", "binned_share_points"]]
    for key, title in KINDS + [("total", "Standard cells")]:
        if key == "total":
            power = {run: results[run]["cells"] for run in RUNS}
            count = sum(results["workload"]["sums"][kind]["cells"] for kind, _ in KINDS)
        else:
            power = {run: results[run]["sums"][key]["mw"] for run in RUNS}
            count = results["workload"]["sums"][key]["cells"]
        ratios = {run: power[run] / power["workload"] if power["workload"] > 0 else 0.0 for run in ("blanking", "binned")}
        points = {run: 100.0 * power[run] / full for run in ("blanking", "binned")}
        rows.append([title, digits(count, 0)] + [digits(power[run]) for run in RUNS] +
                    [digits(100.0 * power["workload"] / full, 1), digits(ratios["blanking"]), digits(ratios["binned"]),
                     digits(points["blanking"], 2), digits(points["binned"], 2)])
        tsv.append([key, str(count)] + [f"{power[run]:.4f}" for run in RUNS] +
                   [f"{100.0 * power['workload'] / full:.2f}", f"{ratios['blanking']:.4f}", f"{ratios['binned']:.4f}",
                    f"{points['blanking']:.3f}", f"{points['binned']:.3f}"])
    memories = {run: results[run]["memories"] for run in RUNS}
    rows.append(["Memories (apart)", "10"] + [digits(memories[run]) for run in RUNS] + ["", "", "", "", ""])
    tsv.append(["memories", "10"] + [f"{memories[run]:.4f}" for run in RUNS] + ["", "", "", "", ""])

    interface = results["workload"]["sums"]["memory_interface"]
    interface_flops = results["workload"]["parts"]["memory_interface"]
    tree_registers = results["workload"]["parts"]["clock_tree"]
    interface_ties = results["workload"]["parts"]["memory_interface_ties"]
    physical = results["workload"]["parts"]["logic_physical"]
    windows = ", ".join(f"{run} {simulated[run]['window_clocks']:.0f}" for run in RUNS)
    level = args.level
    lines = [
        f".. Generated by scripts/power_kinds.py from the power of each cell that scripts/power_kinds.tcl wrote",
        f".. (make power-kinds), on {project_path(args.layout)}. Do not edit.",
        "",
        f"Standard-cell power by kind, {level}",
        "=" * len(f"Standard-cell power by kind, {level}"),
        "",
        f"This table splits the standard-cell power of the own power check's three runs of {args.run_name} by the kind",
        "of cell. Each run is the check's: the same netlist, layout and typical parasitics (1.20 V, 25 C, extracted),",
        f"and the bench's run dumped again with the check's seed over the check's window ({windows} clocks).",
        "Each cell's power is the timer's, under that run's activity. The memories are not standard cells and are",
        "listed apart.",
        "",
        "The kinds are exclusive and taken in this order:",
        "",
        "- Clock tree: every buffer, inverter and clock gate that the pixel and configuration clocks reach from",
        "  their ports, the RTL's clock gates and their clones included, as the clock power table walks them. It",
        "  holds the switching power into the wire and the flop and memory clock pins that these cells drive.",
        "- Memory interface: every other standard cell that has a pin on a net that also reaches a signal pin of a",
        "  memory macro, where the cell drives a memory input or a memory output drives the cell. Supply pins and",
        "  cells one gate further away do not count.",
        f"  At full load these are {interface['cells']:,} cells: {interface_flops['cells']:,} flops ({digits(interface_flops['mw'])} mW), {interface_ties['cells']:,} tie cells and",
        f"  {interface['cells'] - interface_flops['cells'] - interface_ties['cells']:,} buffers, delay cells and gates.",
        "- Registers: every other flip-flop and latch, with the internal power of its clock pin and the switching",
        "  power of its outputs. The power that charges a clock pin's capacitance stays with the tree cell that",
        "  drives it.",
        "- Logic: every other standard cell, ties, delay cells and spare cells included. It counts the",
        f"  {physical['cells']:,} fill and antenna cells, which draw {digits(physical['mw'] * 1e6)} nW at full load.",
        "",
        "A kind's binned ratio is its binned power over its full-load power. Its binned points are its binned",
        "power over the full-load standard-cell total, so the points of the kinds add up to the binned share. A",
        "kind whose ratio is above the share raises the share, and one below it lowers it.",
        "",
    ]
    if tree_registers["cells"]:
        lines += [f"The clock tree kind holds {tree_registers['cells']} cells that the timer counts as registers"
                  " (the clock gates' latches).", ""]
    lines += list_table(f"Standard-cell power by kind, {args.run_name}, typical corner",
                        [20, 8, 10, 10, 10, 10, 10, 10, 10, 10],
                        ["Kind", "Cells", "Full load (mW)", "Blanking (mW)", "Binned (mW)", "Of full load (%)",
                         "Blanking to full", "Binned to full", "Blanking points (%)", "Binned points (%)"], rows)
    write_text(args.table, "\n".join(lines).rstrip() + "\n")
    tsv_path = os.path.splitext(args.table)[0] + ".tsv"
    header = [f"# Generated by scripts/power_kinds.py (make power-kinds), {args.run_name}, from {project_path(args.layout)}"]
    write_text(tsv_path, "\n".join(header + ["\t".join(row) for row in tsv]) + "\n")
    for row in tsv[1:]:
        note("\t".join(row))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("simulate", help="dump the power check's runs again with its seeds and windows")
    step.add_argument("--design", required=True, help="the level's design description")
    step.add_argument("--netlist", required=True)
    step.add_argument("--check", required=True, help="folder of the own power check's logs")
    step.add_argument("--out", required=True)
    step = steps.add_parser("table", help="the table of power by kind")
    step.add_argument("--out", required=True, help="folder of the timer's tables")
    step.add_argument("--check", required=True, help="folder of the own power check's figures")
    step.add_argument("--layout", required=True)
    step.add_argument("--level", required=True)
    step.add_argument("--run-name", required=True, help="the run that built the layout, for the table's title")
    step.add_argument("--table", required=True)
    args = parser.parse_args()
    started = time.time()
    if args.step == "simulate":
        simulate(args)
    else:
        table(args)
    note(f"{args.step} took {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except KindsError as error:
        print(f"power kinds: FAIL  {error}")
        sys.exit(1)
