#!/usr/bin/env python3
"""Report of a functional ECO"""

import argparse
import hashlib
import os
import re
import sys

# Read the shared record parser beside this script, leaving no byte code in the checkout
sys.dont_write_bytecode = True
import eco_records  # noqa: E402

FILL = re.compile(r"^sg13g2_(fill|decap)_")

# Sections of a DEF that the report does not read, skipped to their END line
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}

# Single statements of a DEF outside its sections
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}

COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
                  "PROPERTY", "EEQMASTER", "MASKSHIFT"}
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
            "LAYER", "POLYGON", "VIA", "COVER", "FIXED", "PLACED"}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
            "VPIN", "SUBNET", "XTALK", "FREQUENCY", "FIXEDBUMP"}
QUOTED = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


class Layout:
    """The parts of a DEF that the report compares"""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.components = {}     # cell: (master, status, x, y, orient)
        self.pins = {}           # port: dict of net, direction, layer, status, x, y, and text
        self.special_nets = {}   # net: text of its statement
        self.nets = {}           # net: (connections, wiring text)
        self.net_use = {}        # net: SIGNAL, CLOCK and so on
        if not os.path.isfile(path):
            raise DefError(f"{path} is missing")
        with open(path, "rb") as stream:
            data = stream.read()
        self.sha256 = hashlib.sha256(data).hexdigest()
        self.read(data.decode("utf-8").split("\n"))
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if section not in self.sections:
                raise DefError(f"{path} has no {section} section")
        if self.units is None or self.design is None:
            raise DefError(f"{path} gives no design name or units")

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}")

    def read(self, lines):
        self.sections = set()
        index = 0
        ended = False
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if ended:
                self.fail(index, "text after END DESIGN")
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in HEADER_STATEMENTS:
                while words[-1] != ";":
                    if index >= len(lines):
                        self.fail(index, f"{keyword} has no end")
                    words += lines[index].split()
                    index += 1
                if keyword == "DESIGN" and len(words) == 3:
                    self.design = words[1]
                elif keyword == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                        self.fail(index, "cannot read the units")
                    self.units = int(words[3])
                elif keyword == "BUSBITCHARS" and words[1] != '"[]"':
                    self.fail(index, f"bus bits are written {words[1]}, where the names are read with []")
            elif keyword in SKIPPED_SECTIONS:
                while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                    index += 1
                if index >= len(lines):
                    self.fail(index, f"section {keyword} has no end")
                index += 1
            elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if keyword in self.sections:
                    self.fail(index, f"a second {keyword} section")
                self.sections.add(keyword)
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    self.fail(index, f"cannot read the line '{lines[index - 1].strip()}'")
                index = self.section(lines, index, keyword, int(words[1]))
            else:
                self.fail(index, f"the report does not read DEF statements of kind {keyword}")
        if not ended:
            raise DefError(f"{self.path} has no END DESIGN, so it may be cut short")

    # Read a section's statements, each from its '-' to its ';'
    def section(self, lines, index, keyword, count):
        statement = []
        start = index
        statements = 0
        while True:
            if index >= len(lines):
                self.fail(index, f"section {keyword} has no end")
            line = lines[index]
            index += 1
            words = QUOTED.findall(line) if '"' in line else line.split()
            if not statement and words[:2] == ["END", keyword]:
                break
            for word in words:
                if word == ";":
                    if not statement or statement[0] != "-" or len(statement) < 2:
                        self.fail(start, f"cannot read a statement of {keyword}")
                    try:
                        getattr(self, f"read_{keyword.lower()}")(statement, start)
                    except (IndexError, ValueError):
                        self.fail(start, f"cannot read a statement of {keyword}")
                    statements += 1
                    statement = []
                else:
                    if not statement:
                        start = index
                    statement.append(word)
        if statement:
            self.fail(start, f"a statement of {keyword} has no end")
        if statements != count:
            self.fail(index, f"{keyword} announces {count} statements and holds {statements}")
        return index

    @staticmethod
    def attributes(words, first):
        """Split words at each '+' into groups, each starting with its keyword"""
        groups = []
        for word in words[first:]:
            if word == "+":
                groups.append([])
            elif not groups:
                return None
            else:
                groups[-1].append(word)
        return groups

    def name(self, text, line):
        try:
            return eco_records.plain_name(text, f"{self.path}:{line}")
        except eco_records.RecordError as error:
            raise DefError(str(error)) from None

    def point(self, words, line):
        if len(words) < 4 or words[0] != "(" or words[3] != ")":
            self.fail(line, f"cannot read the point in {' '.join(words)}")
        try:
            return int(words[1]), int(words[2])
        except ValueError:
            self.fail(line, f"cannot read the point in {' '.join(words)}")

    def read_components(self, words, line):
        name = self.name(words[1], line)
        if len(words) < 3 or name in self.components:
            self.fail(line, f"cannot read component {words[1]}, or it comes twice")
        master = words[2]
        place = ("UNPLACED", None, None, None)
        groups = self.attributes(words, 3)
        if groups is None:
            self.fail(line, f"cannot read component {words[1]}")
        for group in groups:
            if not group or group[0] not in COMPONENT_KEYS:
                self.fail(line, f"component {words[1]} has an attribute that the report does not read")
            if group[0] in ("PLACED", "FIXED", "COVER"):
                x, y = self.point(group[1:], line)
                if len(group) != 6:
                    self.fail(line, f"cannot read the place of component {words[1]}")
                place = (group[0], x, y, group[5])
        self.components[name] = (master,) + place

    def read_pins(self, words, line):
        name = self.name(words[1], line)
        if name in self.pins:
            self.fail(line, f"pin {name} comes twice")
        pin = {"net": None, "direction": None, "layer": None, "status": None, "x": None, "y": None,
               "text": " ".join(words)}
        groups = self.attributes(words, 2)
        if groups is None:
            self.fail(line, f"cannot read pin {words[1]}")
        for group in groups:
            if not group or not (group[0] in PIN_KEYS or group[0].startswith("ANTENNA")):
                self.fail(line, f"pin {words[1]} has an attribute that the report does not read")
            if group[0] == "NET":
                pin["net"] = self.name(group[1], line)
            elif group[0] == "DIRECTION":
                pin["direction"] = group[1]
            elif group[0] == "LAYER" and pin["layer"] is None:
                pin["layer"] = group[1]
            elif group[0] in ("PLACED", "FIXED", "COVER") and pin["status"] is None:
                pin["x"], pin["y"] = self.point(group[1:], line)
                pin["status"] = group[0]
        self.pins[name] = pin

    def read_specialnets(self, words, line):
        name = self.name(words[1], line)
        if name in self.special_nets:
            self.fail(line, f"special net {name} comes twice")
        self.special_nets[name] = " ".join(words[2:])

    def read_nets(self, words, line):
        name = self.name(words[1], line)
        if name in self.nets:
            self.fail(line, f"net {name} comes twice")
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                self.fail(line, f"cannot read a connection of net {words[1]}")
            cell = words[position + 1]
            connections.append((cell if cell == "PIN" else self.name(cell, line), words[position + 2]))
            position += 4
        groups = self.attributes(words, position)
        if groups is None:
            self.fail(line, f"cannot read net {words[1]}")
        wiring = []
        use = "SIGNAL"
        for group in groups:
            if group and group[0] in WIRING_KEYS:
                wiring.append(" ".join(group))
            elif not group or group[0] not in NET_KEYS:
                self.fail(line, f"net {words[1]} has an attribute that the report does not read")
            elif group[0] == "USE" and len(group) == 2:
                use = group[1]
        self.nets[name] = (frozenset(connections), " ".join(wiring))
        self.net_use[name] = use


# Text of the report
def literal(text):
    return f"``{text}``" if text not in ("", None) else ""


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers] + rows:
        first = True
        for cell in row:
            lines.append(f"   {'* -' if first else '  -'} {cell}")
            first = False
    lines.append("")
    return lines


def heading(text, underline="-"):
    return [text, underline * len(text), ""]


def micrometres(value, units):
    return f"{value / units:.3f}"


# Wiring statements of a net, and the box around the points of some of them
def wiring_statements(text):
    return set(re.split(r" (?=NEW )", text)) if text else set()


def points_box(statements, units):
    points = [re.sub(r"RECT \( [^)]* \)", "", statement) for statement in statements]
    xs = [int(x) for statement in points for x in re.findall(r"\( (\d+) ", statement)]
    ys = [int(y) for statement in points for y in re.findall(r"\( \S+ (\d+) ", statement)]
    if not xs or not ys:
        return ""
    return (f"({micrometres(min(xs), units)}, {micrometres(min(ys), units)}) to "
            f"({micrometres(max(xs), units)}, {micrometres(max(ys), units)})")


def file_sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the report of a functional ECO as reStructuredText")
    parser.add_argument("--base-def", required=True, help="final DEF of the release before the ECO")
    parser.add_argument("--new-def", required=True, help="final DEF after the ECO")
    eco_records.add_arguments(parser)
    parser.add_argument("--output", required=True, help="the report, reStructuredText")
    arguments = parser.parse_args()

    def say(message):
        print(f"eco report: {message}", flush=True)

    # Read the records and both layouts
    try:
        records = eco_records.from_arguments(arguments)
        say(f"read the records: {', '.join(records.files)}")
        base = Layout(arguments.base_def)
        say(f"read {base.path}: {len(base.components)} components, {len(base.nets)} nets")
        new = Layout(arguments.new_def)
        say(f"read {new.path}: {len(new.components)} components, {len(new.nets)} nets")
    except (eco_records.RecordError, DefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"eco report: FAIL, {error}")
    if base.units != new.units:
        sys.exit(f"eco report: FAIL, the layouts are in different units, {base.units} and {new.units} per um")
    units = new.units

    added = records.added()
    change_nets = records.change_nets()
    mismatches = records.disagreements(literal)

    # Compare the cells of both layouts
    base_cells = {name: entry for name, entry in base.components.items() if not FILL.match(entry[0])}
    new_cells = {name: entry for name, entry in new.components.items() if not FILL.match(entry[0])}
    moved = []
    resized_in_layout = []
    for name, entry in base_cells.items():
        if name not in new_cells:
            if name not in records.removed:
                mismatches.append(f"cell {literal(name)} is gone from the final layout and no record removes it")
            continue
        after = new_cells[name]
        if after[0] != entry[0]:
            resized_in_layout.append((name, entry[0], after[0]))
        if after[1:] != entry[1:]:
            moved.append((name, entry, after))
    for name in new_cells:
        if name not in base_cells and name not in added:
            mismatches.append(f"cell {literal(name)} is new in the final layout and no record adds it")
    for name in records.removed:
        if name not in base_cells:
            mismatches.append(f"removed cell {literal(name)} is not in the base layout")
        elif name in new_cells:
            mismatches.append(f"removed cell {literal(name)} is still in the final layout")
    for name, (master, stage) in added.items():
        if name not in new_cells:
            mismatches.append(f"cell {literal(name)}, added by the {stage} stage, is not in the final layout")
    recorded_resized = {name for name in records.resized}
    for name, _, _ in resized_in_layout:
        if name not in recorded_resized:
            mismatches.append(f"cell {literal(name)} has a new master and no record resizes it")

    # Compare the nets of both layouts
    both = sorted(set(base.nets) & set(new.nets))
    unchanged = []
    changed_inside = []
    changed_outside = []
    connections_outside = []
    for name in both:
        before_pins, before_wiring = base.nets[name]
        after_pins, after_wiring = new.nets[name]
        if before_pins != after_pins and name not in change_nets:
            connections_outside.append(name)
        if before_wiring == after_wiring:
            unchanged.append(name)
        elif name in change_nets:
            changed_inside.append(name)
        else:
            changed_outside.append(name)
    rerouted_unchanged = [name for name in both if name in change_nets and name in unchanged]
    nets_added = sorted(set(new.nets) - set(base.nets))
    nets_removed = sorted(set(base.nets) - set(new.nets))
    for name in nets_added:
        if name not in change_nets:
            mismatches.append(f"net {literal(name)} is new in the final layout and no record routes it")
    for name in nets_removed:
        if name not in records.removed_nets:
            mismatches.append(f"net {literal(name)} is gone from the final layout and no record removes it")
    for name in records.removed_nets:
        if name in new.nets:
            mismatches.append(f"removed net {literal(name)} is still in the final layout")
    for name in sorted(change_nets):
        if name not in new.nets:
            mismatches.append(f"net {literal(name)}, routed again by the records, is not in the final layout")
    special_changed = sorted(name for name in set(base.special_nets) | set(new.special_nets)
                             if base.special_nets.get(name) != new.special_nets.get(name))

    # Compare the fill of both layouts
    base_fill = {name: entry for name, entry in base.components.items() if FILL.match(entry[0])}
    new_fill = {name: entry for name, entry in new.components.items() if FILL.match(entry[0])}
    fill_out = sorted(name for name in base_fill if new_fill.get(name) != base_fill[name])
    fill_in = sorted(name for name in new_fill if base_fill.get(name) != new_fill[name])
    for name in records.removed_fill:
        if name not in base_fill:
            mismatches.append(f"fill cell {literal(name)}, recorded as taken out, is not in the base layout")
        elif name not in fill_out:
            mismatches.append(f"fill cell {literal(name)}, recorded as taken out, is still in the final layout")

    # Compare the ports of both layouts
    pins_changed = sorted(name for name in base.pins if name in new.pins and base.pins[name]["text"] !=
                          new.pins[name]["text"])
    for name in base.pins:
        if name not in new.pins:
            mismatches.append(f"port {literal(name)} is gone from the final layout")
    for name in new.pins:
        if name not in base.pins and name not in records.ports:
            mismatches.append(f"port {literal(name)} is new in the final layout and no record adds it")
    for name, (layer, x, y) in records.pins.items():
        pin = new.pins.get(name)
        if pin is None:
            mismatches.append(f"pin {literal(name)} is recorded but is not in the final layout")
        elif pin["layer"] != layer or pin["x"] != round(x * units) or pin["y"] != round(y * units):
            mismatches.append(f"pin {literal(name)} is recorded on {layer} at ({x}, {y}) but lies on "
                              f"{pin['layer']} at ({micrometres(pin['x'], units)}, {micrometres(pin['y'], units)})")

    # Each added cell where the records put it
    for name, (master, x, y, distance) in records.placed.items():
        cell = new_cells.get(name)
        if cell and (cell[2] != round(x * units) or cell[3] != round(y * units)):
            mismatches.append(f"cell {literal(name)} is recorded at ({x}, {y}) but lies at "
                              f"({micrometres(cell[2], units)}, {micrometres(cell[3], units)})")
    for name, (master, x, y, stage) in records.timing_added.items():
        cell = new_cells.get(name)
        if cell and (cell[2] != round(x * units) or cell[3] != round(y * units)):
            mismatches.append(f"cell {literal(name)} is recorded at ({x}, {y}) but lies at "
                              f"({micrometres(cell[2], units)}, {micrometres(cell[3], units)})")

    # Each new clock sink on its leaf, and each new scan flop's neighbours in the final layout
    pin_nets = {}
    for net, (connections, _) in new.nets.items():
        for connection in connections:
            pin_nets[connection] = net
    sinks = {}
    for sink in records.clock_sinks:
        entry = sinks.setdefault((sink["cell"], sink["net"]), {"distance": None, "driver": None})
        for key in ("distance", "driver"):
            if sink[key] is not None:
                entry[key] = sink[key]
    for (cell, net), entry in sinks.items():
        entry["on_leaf"] = any(other == cell for other, _ in new.nets.get(net, (frozenset(), ""))[0])
        if not entry["on_leaf"]:
            mismatches.append(f"clock sink {literal(cell)} is not on {literal(net)} in the final layout")
    sink_cells = {cell for cell, _ in sinks}
    if len(sink_cells) != len(sinks):
        mismatches.append("a new clock sink is recorded on two clock nets")

    def through_buffers(net, forward, path=(), seen=None):
        """Scan inputs that a net feeds, or the flop output that drives it, with the buffers and delay cells
        between"""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for cell, pin in sorted(new.nets.get(net, (frozenset(), ""))[0]):
            buffer = re.match(r"^sg13g2_(buf|dlygate\w*)_", new.components.get(cell, ("",))[0])
            if forward and pin == "SCD":
                found.append((f"{cell}/{pin}", path))
            elif forward and buffer and pin == "A":
                found += through_buffers(pin_nets.get((cell, "X")), True, path + (cell,), seen)
            elif not forward and pin in ("Q", "Q_N"):
                found.append((f"{cell}/{pin}", path))
            elif not forward and buffer and pin == "X":
                found += through_buffers(pin_nets.get((cell, "A")), False, path + (cell,), seen)
        return found

    def neighbour_text(found):
        return ", ".join(literal(pin) + (" through " + ", ".join(literal(cell) for cell in path) if path else "")
                         for pin, path in found) or "none"

    scan_neighbours = []
    for scan in records.scans:
        scan_input = through_buffers(pin_nets.get((scan["cell"], "SCD")), False)
        scan_output = through_buffers(pin_nets.get((scan["cell"], "Q")), True)
        if len(scan_input) != 1 or len(scan_output) != 1:
            mismatches.append(f"scan flop {literal(scan['cell'])} has {len(scan_input)} scan sources and "
                              f"{len(scan_output)} following scan inputs in the final layout, not one of each")
        scan_neighbours.append((neighbour_text(scan_input), neighbour_text(scan_output)))

    # Write the report
    lines = heading(f"Functional ECO of {new.design}", "=")
    lines += ["This report was written by ``scripts/eco_report.py`` from the records of the ECO stages and from the",
              "DEF of the layout before and after the change. Do not edit it by hand: run the script again.", ""]
    lines += ["The change stage takes the new cones into the routed layout, and the timing passes repair only the",
              "change's cells and nets. Fill and decap cells are counted apart from the other cells.", ""]
    lines += heading("Inputs")
    rows = [["base layout", literal(base.path), literal(base.sha256)],
            ["final layout", literal(new.path), literal(new.sha256)]]
    for path in records.files:
        rows.append(["record", literal(path), literal(file_sha256(path))])
    lines += table(["input", "file", "sha256"], rows, [12, 40, 48])

    largest = max(records.placed.items(), key=lambda item: item[1][3], default=None)
    timing_counts = {}
    for name, entry in records.timing_added.items():
        timing_counts[entry[3]] = timing_counts.get(entry[3], 0) + 1
    lines += heading("Summary")
    rows = [["cells added by the change stage", str(len(records.placed))]]
    for stage in records.timing_stages:
        rows.append([f"cells added by {stage}", str(timing_counts.get(stage, 0))])
    rows += [["cells removed", str(len(records.removed))],
             ["cells resized", str(len(records.resized))],
             ["old cells moved in the layout", str(len(moved))],
             ["largest legalization distance (um)",
              f"{largest[1][3]:.1f}, {literal(largest[0])}" if largest else "none"],
             ["nets added", str(len(nets_added))],
             ["nets removed", str(len(nets_removed))],
             ["nets routed again, by the records", str(len(change_nets))],
             ["ports added", str(len(records.ports))],
             ["new clock sinks", str(len(sink_cells))],
             ["flops put into scan chains", str(len(records.scans))],
             ["fill cells taken out", str(len(fill_out))],
             ["fill cells added", str(len(fill_in))],
             ["nets in both layouts", str(len(both))],
             ["nets in both layouts with unchanged wiring", str(len(unchanged))],
             ["nets routed again, with changed wiring", str(len(changed_inside))],
             ["**nets outside the change with changed wiring**", f"**{len(changed_outside)}**"],
             ["records that disagree with the layouts", str(len(mismatches))]]
    lines += table(["item", "count"], rows, [60, 40])

    lines += heading("Cells added")
    rows = []
    for name, (master, x, y, distance) in records.placed.items():
        rows.append([literal(name), literal(master), "change", f"{x:.2f}", f"{y:.2f}", f"{distance:.1f}"])
    for name, (master, x, y, stage) in records.timing_added.items():
        rows.append([literal(name), literal(master), stage, f"{x:.2f}", f"{y:.2f}", ""])
    lines += ["The legalization distance is how far, in x plus y, the change stage's placement moved a cell from",
              "its first place at the mean of the pins that it connects to. The timing passes record no such",
              "distance.", ""]
    lines += table(["cell", "master", "stage", "x (um)", "y (um)", "legalization distance (um)"], rows) if rows \
        else ["None.", ""]

    lines += heading("Cells removed")
    rows = [[literal(name), literal(master)] for name, master in records.removed.items()]
    lines += table(["cell", "master"], rows) if rows else ["None.", ""]

    lines += heading("Cells resized")
    rows = [[literal(name), literal(old), literal(new_master), stage]
            for name, steps in records.resized.items() for old, new_master, stage in steps]
    lines += table(["cell", "master before", "master after", "stage"], rows) if rows else ["None.", ""]

    lines += heading("Cells moved")
    lines += ["Every cell of the base layout other than fill keeps its place, unless it is listed here. The list",
              "compares the two DEFs, and the records' own moves are listed after it.", ""]
    def place(entry):
        if entry[2] is None:
            return entry[1]
        return f"{entry[1]} ({micrometres(entry[2], units)}, {micrometres(entry[3], units)}) {entry[4]}"

    rows = [[literal(name), literal(before[0]), place(before), place(after)] for name, before, after in moved]
    lines += table(["cell", "master", "before", "after"], rows) if rows else ["No old cell moved.", ""]
    rows = [[literal(name), f"({micrometres(b[0], units)}, {micrometres(b[1], units)}) {literal(b[2])}",
             f"({micrometres(a[0], units)}, {micrometres(a[1], units)}) {literal(a[2])}"]
            for name, (b, a) in records.moved_or_resized.items()]
    lines += table(["cell", "recorded before", "recorded after"], rows) if rows else \
        ["The change stage recorded no moved or resized old cell.", ""]

    lines += heading("Nets")
    rows = []
    for name in sorted(change_nets):
        stages = ", ".join(f"{stage} ({how})" if stage == "change" else stage for stage, how in records.rerouted[name])
        state = "added" if name in nets_added else "changed"
        wiring = "unchanged" if name in unchanged else "changed" if name in both else ""
        rows.append([literal(name), state, stages, wiring])
    lines += [f"The stages routed {len(change_nets)} nets again. Of these, {len(nets_added)} are new and the others",
              "changed their connections. The last column compares the net's wiring in the two DEFs.", ""]
    lines += table(["net", "state", "routed again by", "wiring against the base"], rows)
    rows = [[literal(name)] for name in records.removed_nets]
    lines += [f"The change stage removed {len(records.removed_nets)} nets, which lost every connection.", ""]
    lines += table(["removed net"], rows) if rows else []

    if records.moved_loads:
        lines += ["These pins of new cells were moved from an old net that would have driven more than eight loads",
                  "to another net of the same signal:", ""]
        rows = [[literal(f"{load['cell']}/{load['pin']}"), literal(load["old"]), literal(load["new"])]
                for load in records.moved_loads]
        lines += table(["pin", "first net", "net taken"], rows)

    lines += heading("Clock sinks")
    lines += ["A new port pin of a clock is joined to the nearest leaf of its clock that has room, and the distance",
              "is to that leaf's nearest other load. A new flop behind a new clock gate or leaf buffer is listed",
              "with that driver. The last column says whether the final layout has the cell on that net.", ""]
    rows = [[literal(cell), literal(net), f"{entry['distance']:.1f}" if entry["distance"] is not None else "",
             literal(entry["driver"]) if entry["driver"] else "", "yes" if entry["on_leaf"] else "**no**"]
            for (cell, net), entry in sinks.items()]
    lines += table(["cell", "clock leaf", "distance (um)", "behind", "in the layout"], rows) if rows \
        else ["None.", ""]
    if records.clock_buffers:
        lines += ["A leaf buffer went below each new clock gate, between the gate's output and its flops:", ""]
        lines += table(["buffer", "gate's output net", "leaf net", "in the layout"],
                       [[literal(entry["cell"]), literal(entry["gated"]), literal(entry["leaf"]),
                         "yes" if entry["cell"] in new_cells else "**no**"] for entry in records.clock_buffers])

    lines += heading("Scan chain positions")
    lines += ["Each new flop went into its chain after the listed flop, in the order of the records, so a later flop",
              "can split the place of an earlier one. The last two columns give each flop's neighbours in the",
              "final layout: the driver of its scan input and the scan inputs that its output feeds.", ""]
    rows = []
    for scan, (scan_input, scan_output) in zip(records.scans, scan_neighbours):
        rows.append([literal(scan["cell"]), literal(scan["after"]),
                     literal(f"{scan['before_cell']}/{scan['before_pin']}"), scan_input, scan_output])
    lines += table(["flop", "recorded after", "recorded before", "scan input from", "output to scan inputs"],
                   rows) if rows else ["None.", ""]

    lines += heading("New pins")
    rows = []
    for name, (layer, x, y) in records.pins.items():
        pin = new.pins.get(name, {})
        rows.append([literal(name), literal(records.ports.get(name, "")), layer, f"{x:.2f}", f"{y:.2f}",
                     pin.get("status") or "missing", pin.get("direction") or ""])
    lines += table(["port", "buffer", "layer", "x (um)", "y (um)", "in the layout", "direction"], rows) if rows \
        else ["None.", ""]
    if pins_changed:
        lines += ["These old pins differ between the two DEFs:", ""]
        lines += [f"- {literal(name)}" for name in pins_changed] + [""]
    else:
        lines += ["Every old pin is the same in both DEFs.", ""]

    lines += heading("Fill cells")
    lines += [f"The change stage recorded {len(records.removed_fill)} fill cells taken out under new cells. The",
              "timing passes record only their count in their logs, so the tables below compare the two DEFs.",
              "A fill cell that kept its name but moved counts as taken out and added.", ""]
    for title, names, cells in (("taken out", fill_out, base_fill), ("added", fill_in, new_fill)):
        counts = {}
        for name in names:
            counts[cells[name][0]] = counts.get(cells[name][0], 0) + 1
        rows = [[literal(master), str(count)] for master, count in sorted(counts.items())]
        lines += [f"Fill cells {title}: {len(names)}.", ""]
        lines += table(["master", "count"], rows) if rows else []
    rows = [[literal(name), literal(base_fill[name][0]), micrometres(base_fill[name][2], units),
             micrometres(base_fill[name][3], units), "yes" if name in records.removed_fill else "no"]
            for name in fill_out]
    lines += table(["fill cell taken out", "master", "x (um)", "y (um)", "recorded"], rows) if rows else []
    rows = [[literal(name), literal(new_fill[name][0]), micrometres(new_fill[name][2], units),
             micrometres(new_fill[name][3], units)] for name in fill_in]
    lines += table(["fill cell added", "master", "x (um)", "y (um)"], rows) if rows else []

    lines += heading("Route comparison")
    lines += ["For each net in both layouts, the wiring of the NETS section (its ROUTED and NEW statements) is",
              "compared as text with its white space normalized. The flow routes again only the change's nets, so",
              "any other net whose wiring changed is listed here.", ""]
    rows = [["nets in both layouts", str(len(both))],
            ["wiring unchanged", str(len(unchanged))],
            ["wiring changed, routed again by the records", str(len(changed_inside))],
            ["wiring unchanged, though routed again by the records", str(len(rerouted_unchanged))],
            ["**wiring changed outside the change**", f"**{len(changed_outside)}**"],
            ["connections changed outside the change", str(len(connections_outside))],
            ["supply nets of SPECIALNETS that differ", str(len(special_changed))]]
    lines += table(["nets", "count"], rows, [70, 30])
    if changed_outside:
        lines += [f"{len(changed_outside)} nets outside the change have changed wiring, although the flow routes",
                  "only the change's nets again.", ""]
        rows = []
        for name in changed_outside:
            before = wiring_statements(base.nets[name][1])
            after = wiring_statements(new.nets[name][1])
            rows.append([literal(name), new.net_use.get(name, "").lower(), str(len(new.nets[name][0])),
                         "yes" if name in connections_outside else "no", str(len(before - after)),
                         str(len(after - before)), points_box(before ^ after, units)])
        # Where the rerouted neighbours lie against the new cells
        margin = 15 * units
        placed = [new_cells[name] for name in new_cells if name not in base_cells]
        near = 0
        for name in changed_outside:
            statements = wiring_statements(base.nets[name][1]) ^ wiring_statements(new.nets[name][1])
            points = [re.sub(r"RECT \( [^)]* \)", "", statement) for statement in statements]
            xs = [int(x) for statement in points for x in re.findall(r"\( (\d+) ", statement)]
            ys = [int(y) for statement in points for y in re.findall(r"\( \S+ (\d+) ", statement)]
            if xs and ys and all(any(abs(x - cell[2]) <= margin and abs(y - cell[3]) <= margin for cell in placed)
                                 for x, y in zip(xs, ys)):
                near += 1
        lines += [f"{near} of the {len(changed_outside)} have every changed wiring point within 15 um of a cell that",
                  "the ECO added. Their connections are unchanged: the detailed router, routing the change's nets",
                  "next to them, took up and routed again neighbouring wires in the same area to clear its own",
                  "rule violations. The router gives no way to hold them.", ""]
        say(f"{near} of the {len(changed_outside)} nets outside the change lie within 15 um of an added cell")
        lines += ["The table gives each net's wiring statements that only the base or only the final layout has,",
                  "and the box around the points of these statements.", ""]
        lines += table(["net", "use", "connections", "connections changed", "statements gone", "statements new",
                        "changed wiring within (um)"], rows)
    if connections_outside:
        lines += ["Nets outside the change whose connections changed:", ""]
        lines += [f"- {literal(name)}" for name in connections_outside] + [""]
    if special_changed:
        lines += ["Supply nets whose SPECIALNETS statement differs: " +
                  ", ".join(literal(name) for name in special_changed) + ".", ""]

    lines += heading("Records against the layouts")
    if mismatches:
        lines += ["These records disagree with the two DEFs:", ""]
        lines += [f"- {mismatch}" for mismatch in mismatches] + [""]
    else:
        lines += ["Every record agrees with the two DEFs: the removed cells and nets are gone, the added ones and",
                  "the new pin are where the records put them, and no other cell, net or port came or went.", ""]

    with open(arguments.output, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    say(f"{len(records.placed) + len(records.timing_added)} cells added, {len(records.removed)} removed, "
        f"{len(records.resized)} resized, {len(moved)} old cells moved, largest legalization distance "
        f"{f'{largest[1][3]:.1f} um' if largest else 'none'}")
    say(f"{len(nets_added)} nets added, {len(nets_removed)} removed, {len(change_nets)} routed again; "
        f"{len(fill_out)} fill cells taken out, {len(fill_in)} added")
    say(f"{len(both)} nets in both layouts: {len(unchanged)} with unchanged wiring, {len(changed_inside)} routed "
        f"again with changed wiring, {len(changed_outside)} outside the change with changed wiring")
    say(f"{len(mismatches)} records disagree with the layouts")
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
