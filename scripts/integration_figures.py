#!/usr/bin/env python3
# Figures of the integration notes

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

# Trace the scan chains with the own scan check's tracer, leaving no byte code in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
import scan_check  # noqa: E402
from project_path import project_path  # noqa: E402

# Corner name, cell corner and memory corner; the kit's fast memory view is at -55 C
CORNERS = (("slow", "slow_1p08V_125C", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C", "typ_1p20V_25C"),
           ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C"))
CLOCKS = ("clk_pix", "clk_cfg")
EDGES = ("west", "south", "east", "north")
RAILS = ("VDD", "VSS")
TAP_PLACES = ("southwest", "southeast", "northwest", "northeast", "centre")
POWER_RUNS = ("workload", "blanking", "binned")

# A generated mean at the registers must match sign-off's own figure this closely, or the two did not read
# the same layout, parasitics and constraints
MEAN_TOLERANCE_NS = 0.005

# The five taps of a rail must carry the rail's whole current, within this share
CURRENT_TOLERANCE = 0.005

# Pin centres in the pin order and in the DEF agree to the DEF's grid
PIN_TOLERANCE_UM = 0.0015


class FigureError(Exception):
    pass


# Take the level, its memories and the core's instance path from its settings, which make exports
def level_settings():
    missing = [name for name in ("DESIGN", "LINE_MACRO", "MAP_MACRO", "CORE_PATH") if name not in os.environ]
    if missing:
        raise FigureError(f"{', '.join(missing)} not set; make gives them from the level's settings")
    level = {"design": os.environ["DESIGN"], "line_macro": os.environ["LINE_MACRO"],
             "map_macro": os.environ["MAP_MACRO"], "core_path": os.environ["CORE_PATH"]}
    if not level["design"] or not level["line_macro"] or not level["map_macro"] or \
            (level["core_path"] and not level["core_path"].endswith(".")):
        raise FigureError(f"level settings not usable: {level}")
    return level


def note(text):
    print(f"integration figures: {text}", flush=True)


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FigureError(f"{what} {path} is missing or empty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{what}: '{text}' is not a number")


# Read the outline, the rows, the pins and the scan flops of the DEF
def read_def(path, level):
    require_file(path, "layout")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design or design.group(1) != level["design"]:
        raise FigureError(f"{path} holds the design {design.group(1) if design else 'of no name'}, "
                          f"not the level {level['design']}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not pins or not components:
        raise FigureError(f"{path} lacks UNITS, DIEAREA, PINS or COMPONENTS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # Core from the rows
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise FigureError(f"{path} has no rows")
    heights = set(int(row[1]) for row in rows)
    ordered = sorted(heights)
    row_pitch = min(b - a for a, b in zip(ordered, ordered[1:])) if len(ordered) > 1 else None
    if row_pitch is None:
        raise FigureError(f"{path} has a single row height, so the row pitch is unknown")
    core = [min(int(row[0]) for row in rows) / scale, min(heights) / scale,
            max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale,
            (max(heights) + row_pitch) / scale]

    # Pins with every port shape, turned by the port's orientation
    pin_list = []
    for block in re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        if not head or not direction or not use:
            raise FigureError(f"pin entry not understood: {block[:80]!r}")
        shapes = []
        for port in (block.split("+ PORT")[1:] if "+ PORT" in block else [block]):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                raise FigureError(f"pin {head.group(1)} has a port without one layer shape and a placement")
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (y0, -x1, y1, -x0),
                      "W": (-y1, x0, -y0, x1), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
                      "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}.get(place.group(3))
            if turned is None:
                raise FigureError(f"pin {head.group(1)} has the unknown orientation {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            shapes.append((layer.group(1), tuple(value / scale for value in
                                                 (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y))))
        pin_list.append({"name": head.group(1), "net": head.group(2), "direction": direction.group(1).lower(),
                         "use": use.group(1).lower(), "shapes": shapes})
    if len(pin_list) != int(pins.group(1)):
        raise FigureError(f"{path} declares {pins.group(1)} pins and {len(pin_list)} were read")

    # Spare flops, whose names begin with spare_, are scan flops of their own class that stay off the chains
    placed = set(name.replace("\\", "") for name in
                 re.findall(r"^\s*- (\S+) sg13g2_sdf\w+ ", components.group(2), re.M))
    scan_flops = set(name for name in placed if not name.startswith("spare_"))
    note(f"{path}: {len(scan_flops)} scan flops and {len(placed - scan_flops)} spare flops")
    if not scan_flops:
        raise FigureError(f"{path} places no scan flop")

    # Memories of the level, by its masters, under the core's instance path
    memories = {}
    for master, pattern in ((level["line_macro"], "u_line"), (level["map_macro"], "u_map")):
        names = [name.replace("\\", "") for name in
                 re.findall(rf"^\s*- (\S+) {re.escape(master)} ", components.group(2), re.M)]
        note(f"{path}: {len(names)} memories {master}")
        if not names:
            raise FigureError(f"{path} places no {master}")
        for name in names:
            if not name.startswith(level["core_path"]) or not re.search(rf"\b{pattern}\d+\b", name):
                raise FigureError(f"memory {name} is not named {level['core_path']}...{pattern}<index>...")
        memories[master] = names
    return {"die": die_box, "core": core, "pins": pin_list, "scan_flops": scan_flops,
            "spare_flops": placed - scan_flops, "memories": memories}


# Name a tap's place on the outline
def tap_place(x, y, die):
    width, height = die[2] - die[0], die[3] - die[1]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    if abs(x - centre[0]) < 0.1 * width and abs(y - centre[1]) < 0.1 * height:
        return "centre"
    if min(x - die[0], die[2] - x) > 0.1 * width or min(y - die[1], die[3] - y) > 0.1 * height:
        raise FigureError(f"supply tap at ({x:.2f}, {y:.2f}) is neither at a corner nor at the centre")
    return ("south" if y - die[1] < die[3] - y else "north") + ("west" if x - die[0] < die[2] - x else "east")


# Tap current from the sign-off's current of each grid segment
# A tap is the set of TopMetal1 nodes inside its pin. No cell draws current from TopMetal1, so the current
# that the tap feeds is the sum of the segments that leave that set, and every one of them carries current
# away from the tap, since the tap holds the rail's extreme voltage.
def tap_currents(path, taps):
    require_file(path, "grid current listing")
    currents = [0.0] * len(taps)
    segments = 0

    def tap_of(layer, x, y):
        if layer != "TopMetal1":
            return None
        for index, (_, box) in enumerate(taps):
            if box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6:
                return index
        return None

    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                    "Node1 Y location", "Current"]
        if header != expected:
            raise FigureError(f"{path} has the header {header}, not {expected}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise FigureError(f"{path} line {line} has {len(row)} fields")
            first = tap_of(row[0], number(row[1], f"{path} line {line}"), number(row[2], f"{path} line {line}"))
            second = tap_of(row[3], number(row[4], f"{path} line {line}"), number(row[5], f"{path} line {line}"))
            current = number(row[6], f"{path} line {line}")
            if current < 0:
                raise FigureError(f"{path} line {line} gives a negative current, so the listing is signed")
            segments += 1
            if first == second:
                continue
            if first is not None and second is not None:
                raise FigureError(f"{path} line {line} joins two taps")
            currents[first if first is not None else second] += current
    if not segments:
        raise FigureError(f"{path} lists no segments")
    return currents


def read_report(path):
    require_file(path, "sign-off report")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("version", "verdict", "inputs", "figures", "checks"):
        if key not in report:
            raise FigureError(f"{path} has no '{key}'")
    return report


def figure_of(report, name):
    if name not in report["figures"]:
        raise FigureError(f"the sign-off report has no figure {name}")
    return number(report["figures"][name], f"sign-off figure {name}")


def item_text(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise FigureError(f"the sign-off report has no item {check}/{item}")


# Hold the named commit to the final stage's recorded inputs and to the sources that sign-off read
# Neither records the commit itself, so a commit whose files equal these inputs passes too.
def check_commit(commit, stamp, signed_inputs):
    require_file(stamp, "final stage stamp")
    resolved = subprocess.run(["git", "rev-parse", "--short=7", f"{commit}^{{commit}}"], capture_output=True,
                              text=True)
    if resolved.returncode != 0:
        raise FigureError(f"layout commit {commit} is not a commit of this repository")
    entries = []
    with open(stamp) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise FigureError(f"{stamp} line not understood: {line.strip()}")
            entries.append((fields[0], fields[1], "the final stage"))
    entries += [(digest, path, "sign-off") for path, digest in signed_inputs.items()]
    checked = 0
    for digest, path, reader in entries:
        if path.startswith("build/") or os.path.isabs(path):
            continue
        content = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if content.returncode != 0:
            raise FigureError(f"{path}, an input of {reader}, is not in commit {commit}")
        if hashlib.sha256(content.stdout).hexdigest() != digest:
            raise FigureError(f"{reader} read another {path} than commit {commit} holds")
        checked += 1
    if not checked:
        raise FigureError(f"neither {stamp} nor the sign-off report names a source file")
    return resolved.stdout.strip(), checked


# Measure the clock insertion delay at one corner in the timer
def measure_clocks(args, corner, memory_corner, spef):
    require_file(spef, f"{corner} parasitics")
    table = os.path.join(args.work, f"clock_{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CORNER=corner, MEMORY_CORNER=memory_corner, OUT=args.work, CHECK_DEF=args.layout,
                       CHECK_SPEF=spef)
    log_path = os.path.join(args.work, f"clock_{corner}.log")
    note(f"timing the clock trees at {corner}, log {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(args.openroad) + ["scripts/integration_clock.tcl"], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise FigureError(f"the timer failed at {corner} (exit {status}), see {log_path}")
    require_file(table, f"{corner} clock table")
    results = {}
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        try:
            key = (row["clock"], row["group"])
            results[key] = {"sinks": int(row["sinks"])}
            for field in ("min_ns", "mean_ns", "max_ns", "derated_max_ns"):
                results[key][field] = number(row[field], f"{table} {field}")
        except (KeyError, TypeError, ValueError):
            raise FigureError(f"{table} row not understood: {row}")
    for key in (("clk_pix", "flops"), ("clk_pix", "memories"), ("clk_cfg", "flops")):
        if key not in results:
            raise FigureError(f"{table} has no line for {key[0]} {key[1]}")
    return results


# Read the result of the own power check, which must be newer than the netlist and parasitics it measured
def read_power(power_dir, power_log, newer_than, design):
    summary_path = os.path.join(power_dir, "power.txt")
    require_file(summary_path, "power check summary")
    require_file(power_log, "power check log")
    paths = [summary_path] + [os.path.join(power_dir, f"power_{run}.txt") for run in POWER_RUNS]
    for path in paths:
        require_file(path, "power check result")
        for other in newer_than:
            if os.path.getmtime(path) < os.path.getmtime(other):
                raise FigureError(f"{path} is older than {other}, so it measured an earlier layout")
    results = {}
    with open(summary_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9 or fields[0] not in POWER_RUNS:
                raise FigureError(f"{summary_path} line not understood: {line.strip()}")
            values = dict(zip(fields[1::2], fields[2::2]))
            if values.get("parasitics") != "extracted":
                raise FigureError(f"the {fields[0]} power in {summary_path} is not on extracted parasitics")
            if values.get("bench") != "pass":
                raise FigureError(f"the {fields[0]} run of the power check did not pass its bench")
            results[fields[0]] = {"cells_mw": number(values.get("standard_cells_mw"), summary_path),
                                  "share_pct": number(values.get("share_pct"), summary_path)}
    with open(power_log) as handle:
        log_text = handle.read()
    measured = re.findall(r"^power: level (\S+),", log_text, re.M)
    if measured != [design]:
        raise FigureError(f"{power_log} measured the level {', '.join(measured) or 'of no name'}, not {design}")
    if not re.search(r"^power check: 0 failures\s*$", log_text, re.M):
        raise FigureError(f"{power_log} does not end the power check with 0 failures")
    for run in POWER_RUNS:
        if run not in results:
            raise FigureError(f"{summary_path} has no {run} line")

        # Take the share from the powers, since the summary's share is rounded to 0.01% and a second rounding
        # to 0.1% can carry a share under its limit onto it (34.947% to 34.95% to 35.0%)
        share = 100.0 * results[run]["cells_mw"] / results["workload"]["cells_mw"]
        if abs(share - results[run]["share_pct"]) > 0.006:
            raise FigureError(f"{summary_path} gives the {run} share as {results[run]['share_pct']}%, its powers "
                              f"{share:.3f}%")
        results[run]["share_pct"] = share
        with open(os.path.join(power_dir, f"power_{run}.txt")) as handle:
            values = handle.read().split()
        values = dict(zip(values[::2], values[1::2]))
        results[run]["memories_mw"] = number(values.get("memories_mw"), f"power_{run}.txt memories_mw")
        window = re.findall(rf"^power: {run} window ([0-9.]+) to ([0-9.]+) ns \((\d+) clocks", log_text, re.M)
        if len(window) != 1:
            raise FigureError(f"{power_log} gives {len(window)} windows of the {run} run, not one")
        results[run]["clocks"] = int(window[0][2])
    return results


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if str(cell) != "" else
                         f"   {'*' if index == 0 else ' '} -")
    return "\n".join(lines) + "\n"


def section(name, body):
    return f".. figures: {name}\n\n{body}\n.. figures: end {name}\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the final layout")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--power", required=True, help="own power check folder")
    parser.add_argument("--power-log", required=True, help="own power check log")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--commit", required=True, help="commit that the layout was built from")
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        text = generate(args)
    except FigureError as error:
        print(f"integration figures: FAIL {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    note(f"wrote {args.out}")
    return 0


def generate(args):
    level = level_settings()
    note(f"level {level['design']}, line memory {level['line_macro']}, map memory {level['map_macro']}, "
         f"core path '{level['core_path']}'")

    # Tie the layout, the sign-off outputs and the commit together
    # The report names its inputs by the paths of the run that made it, so the final DEF is found by its
    # checksum among the report's DEFs of the level's name.
    report = read_report(os.path.join(args.signoff, "report.json"))
    if report.get("top") != level["design"]:
        raise FigureError(f"the sign-off report judged the top {report.get('top')}, not the level {level['design']}")
    require_file(args.layout, "layout")
    layout_hash = sha256(args.layout)
    signed = {path: digest for path, digest in report["inputs"].items()
              if os.path.basename(path) == os.path.basename(args.layout)}
    if not signed:
        raise FigureError(f"the sign-off report lists no {os.path.basename(args.layout)} among its inputs")
    if layout_hash not in signed.values():
        raise FigureError(f"{args.layout} is not the layout that sign-off judged (sha256 {layout_hash[:12]} "
                          f"against {', '.join(digest[:12] for digest in signed.values())})")
    commit, stamped = check_commit(args.commit, os.path.join(os.path.dirname(args.layout), "inputs.sha256"),
                                   report["inputs"])
    note(f"layout {args.layout} (sha256 {layout_hash[:12]}) is the one that sign-off {report['version']} judged "
         f"{report['verdict']}; {stamped} source inputs of its final stage and of sign-off match commit {commit}")

    # Outline and pins
    layout = read_def(args.layout, level)
    die, core = layout["die"], layout["core"]
    signal_pins = [pin for pin in layout["pins"] if pin["use"] == "signal"]
    note(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(signal_pins)} signal ports")

    # Pin order, held to the DEF so that a stale file stops the run
    require_file(args.pin_order, "pin order")
    with open(args.pin_order) as handle:
        first = handle.readline()
        if not first.startswith("#") or "Generated" not in first:
            raise FigureError(f"{args.pin_order} does not open with its generator's note")
        pin_rows = list(csv.DictReader(handle))
    needed = {"port", "direction", "use", "edge", "order", "x_um", "y_um", "layer", "width_um"}
    if not pin_rows or not needed <= set(pin_rows[0]):
        raise FigureError(f"{args.pin_order} lacks the columns {sorted(needed)}")
    shapes = {}
    for pin in layout["pins"]:
        for layer, box in pin["shapes"]:
            shapes.setdefault(pin["name"], []).append((layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    listed = {}
    for row in pin_rows:
        x = number(row["x_um"], f"{args.pin_order} x of {row['port']}")
        y = number(row["y_um"], f"{args.pin_order} y of {row['port']}")
        number(row["width_um"], f"{args.pin_order} width of {row['port']}")
        if row["edge"] not in EDGES + ("area",):
            raise FigureError(f"{args.pin_order} puts {row['port']} on the unknown edge {row['edge']}")
        if not any(layer == row["layer"] and abs(x - cx) <= PIN_TOLERANCE_UM and abs(y - cy) <= PIN_TOLERANCE_UM
                   for layer, cx, cy in shapes.get(row["port"], [])):
            raise FigureError(f"{args.pin_order} puts {row['port']} at ({x:.3f}, {y:.3f}) on {row['layer']}, "
                              "where the layout has no shape of it, so the pin order belongs to another layout")
        listed[row["port"]] = listed.get(row["port"], 0) + 1
    for name, port_shapes in shapes.items():
        if listed.get(name, 0) != len(port_shapes):
            raise FigureError(f"{args.pin_order} lists {listed.get(name, 0)} shapes of {name}, the layout "
                              f"{len(port_shapes)}")
    edge_counts = {edge: sum(1 for row in pin_rows if row["edge"] == edge and row["use"] == "signal")
                   for edge in EDGES}
    if sum(edge_counts.values()) != len(signal_pins):
        raise FigureError(f"{args.pin_order} puts {sum(edge_counts.values())} signal ports on the edges, "
                          f"the layout has {len(signal_pins)}")
    note("pin order matches the layout: " + ", ".join(f"{edge} {count}" for edge, count in edge_counts.items()))

    # Supply taps and their full-load currents
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources")
    if not sources:
        raise FigureError(f"{args.config} has no [power] sources")
    ir_dir = os.path.join(args.signoff, "ir")
    total_mw = figure_of(report, "power_mw")

    # Take the supply voltage from the power rail's analysis, since the ground rail's reads 0
    log_path = os.path.join(ir_dir, "VDD.log")
    require_file(log_path, "IR analysis log")
    with open(log_path) as handle:
        volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", handle.read(), re.M)
    if not volts:
        raise FigureError(f"{log_path} gives no supply voltage")
    volts = number(volts.group(1), f"{log_path} supply voltage")
    if volts <= 0:
        raise FigureError(f"{log_path} gives a supply of {volts} V")
    taps = {}
    for rail in RAILS:
        pin = [pin for pin in layout["pins"] if pin["net"] == rail]
        if len(pin) != 1:
            raise FigureError(f"the layout has {len(pin)} pins on {rail}, not one")
        rail_taps = [(layer, box) for layer, box in pin[0]["shapes"] if layer == "TopMetal1"]
        if len(rail_taps) != len(pin[0]["shapes"]) or len(rail_taps) != 5:
            raise FigureError(f"{rail} has {len(pin[0]['shapes'])} pin shapes, {len(rail_taps)} on TopMetal1, not 5")

        # The IR analysis must feed the rail at exactly these taps
        fed = sources.get(rail, [])
        for source in fed:
            if len(source) != 3 or source[0] != "TopMetal1":
                raise FigureError(f"{args.config} power source {source} of {rail} not understood")
            inside = [index for index, (_, box) in enumerate(rail_taps)
                      if box[0] <= source[1] <= box[2] and box[1] <= source[2] <= box[3]]
            if len(inside) != 1:
                raise FigureError(f"{args.config} feeds {rail} at ({source[1]}, {source[2]}), outside its taps")
        if len(fed) != len(rail_taps):
            raise FigureError(f"{args.config} feeds {rail} at {len(fed)} points, the layout has {len(rail_taps)} taps")

        currents = tap_currents(os.path.join(ir_dir, f"{rail}.current.csv"), rail_taps)
        expected = total_mw / volts
        if abs(sum(currents) * 1000 - expected) > CURRENT_TOLERANCE * expected:
            raise FigureError(f"the {rail} taps feed {sum(currents) * 1000:.3f} mA, the full-load power "
                              f"{total_mw:.2f} mW at {volts} V draws {expected:.3f} mA")
        drop = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", item_text(report, "ir", f"drop/{rail}"))
        if not drop:
            raise FigureError(f"sign-off's drop of {rail} not understood")
        entries = []
        for (layer, box), current in zip(rail_taps, currents):
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            entries.append({"place": tap_place(x, y, die), "x": x, "y": y, "size": (box[2] - box[0], box[3] - box[1]),
                            "layer": layer, "ma": current * 1000})
        if sorted(entry["place"] for entry in entries) != sorted(TAP_PLACES):
            raise FigureError(f"{rail} taps sit at {[entry['place'] for entry in entries]}")
        entries.sort(key=lambda entry: TAP_PLACES.index(entry["place"]))
        taps[rail] = {"entries": entries, "volts": volts, "sum_ma": sum(currents) * 1000,
                      "drop_pct": float(drop.group(1)), "drop_mv": float(drop.group(3)),
                      "drop_limit_pct": float(drop.group(2))}
        note(f"{rail} taps: " + ", ".join(f"{entry['place']} {entry['ma']:.2f} mA" for entry in entries) +
             f", {sum(currents) * 1000:.2f} mA in all")

    # Clock insertion delay at each corner, against sign-off's mean at the registers
    clocks = {}
    for _, corner, memory_corner in CORNERS:
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        clocks[corner] = measure_clocks(args, corner, memory_corner, spef)
        for clock in CLOCKS:
            signed = figure_of(report, f"clock_arrival_{clock}_func_full_{corner}_ns")
            mean = clocks[corner][(clock, "flops")]["mean_ns"]
            if abs(mean - signed) > MEAN_TOLERANCE_NS:
                raise FigureError(f"{clock} mean at the registers at {corner} is {mean:.4f} ns here and "
                                  f"{signed:.4f} ns in sign-off")
        placed_memories = sum(len(names) for names in layout["memories"].values())
        if clocks[corner][("clk_pix", "memories")]["sinks"] != placed_memories:
            raise FigureError(f"the timer finds {clocks[corner][('clk_pix', 'memories')]['sinks']} memory clock pins "
                              f"on clk_pix at {corner}, the layout places {placed_memories} memories")
        note(f"{corner}: clk_pix mean at the registers {clocks[corner][('clk_pix', 'flops')]['mean_ns']:.3f} ns, "
             "matches sign-off")

    # Scan chains, traced in the netlist
    require_file(args.netlist, "netlist")
    try:
        instances, drivers, ports, _readers = scan_check.read_netlist(args.netlist)
    except ValueError as error:
        raise FigureError(str(error))
    chains = []
    chained = set()
    known = {}
    for index in range(scan_check.CHAINS):
        try:
            flops, inverted = scan_check.trace_chain(index, instances, drivers, ports)
            clock_ports = sorted({str(scan_check.clock_source(scan_check.pin_net(name, instances[name][1], "CLK"),
                                                              instances, drivers, ports, known)[0])
                                  for name in flops})
        except ValueError as error:
            raise FigureError(f"scan chain {index} not traced: {error}")
        if len(clock_ports) != 1 or clock_ports[0] not in CLOCKS:
            raise FigureError(f"scan chain {index} is clocked from {clock_ports}")
        chains.append({"index": index, "length": len(flops), "clock": clock_ports[0], "inverted": inverted})
        chained.update(flops)
    if chained & layout["spare_flops"]:
        raise FigureError(f"the chains hold {len(chained & layout['spare_flops'])} spare flops")
    if chained != layout["scan_flops"]:
        raise FigureError(f"the chains hold {len(chained)} flops, the layout places {len(layout['scan_flops'])} "
                          "scan flops, so the netlist and the layout differ")
    shift = {}
    with open(f"constraints/{level['design']}_scan_shift.sdc") as handle:
        constraints = handle.read()
    for clock, variable in (("clk_pix", "pixel_period"), ("clk_cfg", "config_period")):
        period = re.search(rf"^set {variable} ([0-9.]+)\s*$", constraints, re.M)
        if not period:
            raise FigureError(f"the scan shift constraints set no {variable}")
        shift[clock] = 1000.0 / float(period.group(1))
    note("scan chains: " + ", ".join(f"{chain['index']} {chain['length']}" for chain in chains))

    # Power of the three runs
    typical_spef = os.path.join(args.signoff, "parasitics", "typ_1p20V_25C.spef")
    power = read_power(args.power, args.power_log, [args.netlist, typical_spef], level["design"])
    power_corner = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item_text(report, "power", "total"))
    if not power_corner:
        raise FigureError("sign-off's power total does not name its run, mode and corner")
    note("power: " + ", ".join(f"{run} {power[run]['cells_mw']:.2f} mW" for run in POWER_RUNS))

    return render(args, report, layout_hash, commit, die, core, edge_counts, taps, clocks, chains, shift, power,
                  total_mw, power_corner.groups(), pin_rows)


def render(args, report, layout_hash, commit, die, core, edge_counts, taps, clocks, chains, shift, power,
           total_mw, power_run, pin_rows):
    out = []
    out.append(".. Generated by scripts/integration_figures.py (make integration-figures) from the final layout\n"
               ".. and its sign-off outputs. Do not edit. Rerun it on the layout that is handed over.\n"
               f".. Layout of commit {commit}, final DEF sha256 {layout_hash},\n"
               f".. sign-off verdict {report['verdict']}.\n\n")

    # Source
    rows = [["Layout", f"Commit ``{commit}``, ``{project_path(args.layout)}``, sha256 ``{layout_hash[:16]}``"],
            ["Sign-off", f"``signoff`` {report['version']}, verdict {report['verdict']} on the same DEF, "
                         f"``{project_path(os.path.join(args.signoff, 'report.json'))}``"],
            ["Timing", "Final DEF with the sign-off run's extracted parasitics of each corner"],
            ["Supply currents", "The sign-off run's static IR analysis of the full-load workload"],
            ["Power", f"The sign-off run (full load) and the own power check on the final netlist, "
                      f"``{project_path(args.power_log)}``"],
            ["Pin order", f"``{os.path.basename(args.pin_order)}``, checked shape by shape against the DEF"]]
    out.append(section("source", list_table("Source of the figures", ["Item", "Source"], rows, [20, 80])))

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    rows = [["Outline", f"{width:,.2f} x {height:,.2f} um, {width * height / 1e6:.4f} mm2"],
            ["Outline corners", f"({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) um"],
            ["Core", f"{core_width:,.2f} x {core_height:,.2f} um, aspect {core_width / core_height:.2f}, "
                     f"from ({core[0]:.2f}, {core[1]:.2f}) um"]]
    rows += [[f"Pins, {edge} edge", str(edge_counts[edge])] for edge in EDGES]
    tap_counts = ", ".join(f"{len(taps[rail]['entries'])} {rail}" for rail in RAILS)
    rows.append(["Supply taps, TopMetal1", tap_counts])
    out.append(section("outline", list_table("Outline and pins", ["Item", "Value"], rows, [30, 70])))

    # Clock insertion delay
    rows = []
    for clock in CLOCKS:
        for group, label in (("flops", "registers"), ("memories", "memory clock pins")):
            for name, corner, _ in CORNERS:
                entry = clocks[corner].get((clock, group))
                if entry is None:
                    continue
                rows.append([f"``{clock}``", label, name, str(entry["sinks"]), f"{entry['min_ns']:.3f}",
                             f"{entry['mean_ns']:.3f}", f"{entry['max_ns']:.3f}", f"{entry['derated_max_ns']:.3f}"])
    out.append(section("clock", list_table(
        "Clock insertion delay from the clock port, ns",
        ["Clock", "Sinks", "Corner", "Count", "Minimum", "Mean", "Maximum", "Maximum, late derate"], rows)))

    # Supply taps
    rows = []
    for rail in RAILS:
        for entry in taps[rail]["entries"]:
            rows.append([f"``{rail}``", entry["place"], f"{entry['x']:.2f}", f"{entry['y']:.2f}",
                         f"{entry['x'] - die[0]:.2f}", f"{entry['y'] - die[1]:.2f}",
                         f"{entry['size'][0]:.0f} x {entry['size'][1]:.0f}", f"{entry['ma']:.2f}"])
    tap_table = list_table("TopMetal1 supply taps at full load",
                           ["Rail", "Place", "x, um", "y, um", "x from the outline, um",
                            "y from the outline, um", "Size, um", "Current, mA"], rows)
    rows = [[f"``{rail}``", f"{taps[rail]['sum_ma']:.2f}", f"{taps[rail]['drop_mv']:.2f}",
             f"{taps[rail]['drop_pct']:.2f}%", f"{taps[rail]['drop_limit_pct']:.1f}%"] for rail in RAILS]
    drop_table = list_table(f"Static drop inside the block at full load, {taps['VDD']['volts']:.2f} V",
                            ["Rail", "Current, mA", "Worst drop, mV", "Worst drop", "Limit on full load"], rows)
    out.append(section("taps", tap_table + "\n" + drop_table))

    # Scan chains
    rows = [[str(chain["index"]), f"``scan_in[{chain['index']}]``", f"``scan_out[{chain['index']}]``",
             str(chain["length"]), f"``{chain['clock']}``", f"{shift[chain['clock']]:.0f}",
             "yes" if chain["inverted"] else "no"] for chain in chains]
    out.append(section("scan", list_table(
        "Scan chains", ["Chain", "Input", "Output", "Flops", "Clock", "Shift, MHz", "Inverts"], rows)))

    # Power
    full = power["workload"]
    macro_mw = figure_of(report, "macro_power_mw")
    clock_mw = figure_of(report, "clock_power_mw")
    rows = [["Full load, whole block", f"{total_mw:.1f}", "",
             f"Sign-off, bench run ``{power_run[0].removeprefix('test=')}``, mode ``{power_run[1]}``, memories "
             f"{macro_mw:.1f} mW (estimate), clock network {clock_mw:.1f} mW"]]
    labels = {"workload": "Full load, standard cells", "blanking": "Vertical blanking, standard cells",
              "binned": "Binned, standard cells"}
    for run in POWER_RUNS:
        rows.append([labels[run], f"{power[run]['cells_mw']:.2f}", f"{power[run]['share_pct']:.1f}%",
                     f"Own power check, bench run ``{run}``, {power[run]['clocks']:,} clocks, memories "
                     f"{power[run]['memories_mw']:.3f} mW (estimate)"])
    out.append(section("power", list_table(f"Power at the {power_run[2]} corner",
                                           ["Figure", "mW", "Of full load", "Run"], rows, [24, 10, 12, 54])))

    # Pins by edge
    body = ""
    for edge in EDGES:
        on_edge = sorted((row for row in pin_rows if row["edge"] == edge), key=lambda row: int(row["order"]))
        if not on_edge:
            continue
        rows = [[row["order"], f"``{row['port']}``", row["direction"], row["x_um"], row["y_um"], row["layer"],
                 row["width_um"]] for row in on_edge]
        body += list_table(f"{edge.capitalize()} edge", ["Order", "Port", "Direction", "x, um", "y, um", "Layer",
                                                         "Width, um"], rows) + "\n"
    out.append(section("pins", body))
    return "".join(out)


if __name__ == "__main__":
    sys.exit(main())
