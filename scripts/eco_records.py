"""Records of the functional ECO stages"""

import math
import os
import re


class RecordError(Exception):
    pass


# Fields after the kind, by kind, in the change stage's edits
CHANGE_FIELDS = {
    "port": (2,),
    "pin": (4,),
    "clock_sink": (3, 4),
    "scan": (5,),
    "removed": (2,),
    "removed_net": (1,),
    "placed": (5,),
    "removed_fill": (4,),
    "rerouted": (2,),
    "moved_or_resized": (8,),
    "moved_load": (3,),
    "clock_buffer": (3,),
}

# Fields after the kind, by kind, in a timing pass's edits
TIMING_FIELDS = {
    "resized": (3,),
    "added": (4,),
    "rerouted": (1,),
}

# Names as the netlist and the DEF give them
# The layout database writes a bracket in a name with a backslash before it, and the netlist and DEF readers
# drop it too, so that a name reads the same in every file. No other escape is known, so any other backslash
# fails.
ESCAPED_BRACKET = re.compile(r"\\([\[\]])")


def plain_name(text, where):
    name = ESCAPED_BRACKET.sub(r"\1", text)
    if not name or "\\" in name or any(c.isspace() for c in name):
        raise RecordError(f"{where}: cannot read the name {text!r}")
    return name


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise RecordError(f"{where}: {text!r} is not a finite number")
    return value


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise RecordError(f"{where}: {text!r} is not a whole number")
    return int(text)


# Split a record file into lines of fields, each with its place for messages
# The stages end every line with a new line; a last line without one was cut short.
def record_lines(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} is missing")
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    if text and not text.endswith("\n"):
        raise RecordError(f"{path}: the last line has no end, so the file may be cut short")
    lines = []
    for line_number, line in enumerate(text.split("\n")[:-1], start=1):
        where = f"{path}:{line_number}"
        if not line:
            raise RecordError(f"{where}: empty line")
        lines.append((where, line.split("\t")))
    return lines


def check_fields(where, fields, counts):
    kind = fields[0]
    if kind not in counts:
        raise RecordError(f"{where}: unknown record {kind!r}")
    if len(fields) - 1 not in counts[kind]:
        raise RecordError(f"{where}: {kind} has {len(fields) - 1} fields, not {' or '.join(map(str, counts[kind]))}")


def once(table, key, value, where, what):
    if key in table:
        raise RecordError(f"{where}: {what} {key} is recorded twice")
    table[key] = value


class Records:
    """What the change stage and the timing passes recorded, by kind"""

    def __init__(self):
        self.ports = {}              # port: buffer master
        self.pins = {}               # port: (layer, x, y)
        self.clock_sinks = []        # dict(cell, net, distance, driver)
        self.scans = []              # dict(cell, after, before_cell, before_pin)
        self.removed = {}            # cell: master
        self.removed_nets = {}       # net: where recorded
        self.placed = {}             # cell: (master, x, y, legalization distance)
        self.removed_fill = {}       # cell: (master, x, y)
        self.moved_or_resized = {}   # cell: ((x, y, master), (x, y, master)), database units
        self.moved_loads = []        # dict(cell, pin, old net, new net)
        self.clock_buffers = []      # dict(cell, gated net, leaf net): leaf buffers put below new clock gates
        self.rerouted = {}           # net: list of (stage, how)
        self.timing_added = {}       # cell: (master, x, y, stage)
        self.resized = {}            # cell: list of (old, new, stage)
        self.scope = {}              # stage: {"cell": set, "net": set}
        self.timing_stages = []
        self.files = []

    # Cells that the ECO added, with their master as recorded when added
    def added(self):
        cells = {name: (entry[0], "change") for name, entry in self.placed.items()}
        for name, entry in self.timing_added.items():
            cells[name] = (entry[0], entry[3])
        return cells

    # Nets that the stages routed again, which are the change's nets
    def change_nets(self):
        return set(self.rerouted)

    # Where the records disagree among themselves
    # Each stage's scope holds the cells and nets that it and the stages before it added or routed again.
    def disagreements(self, quote=str):
        problems = []
        change_nets = {net for net, entries in self.rerouted.items() if any(e[0] == "change" for e in entries)}
        expected = {"change": (set(self.placed), change_nets),
                    "timing": (set(self.added()), set(self.rerouted))}
        for stage, (cells, nets) in expected.items():
            scope = self.scope[stage]
            for name in sorted(cells ^ scope["cell"]):
                where = "scope" if name in scope["cell"] else "edits"
                problems.append(f"cell {quote(name)} is in the {stage} stage's {where} only")
            for name in sorted(nets ^ scope["net"]):
                where = "scope" if name in scope["net"] else "routed nets"
                problems.append(f"net {quote(name)} is in the {stage} stage's {where} only")
        for name in self.removed:
            if name in self.added():
                problems.append(f"cell {quote(name)} is recorded as both added and removed")
        for name in self.removed_nets:
            if name in self.rerouted:
                problems.append(f"net {quote(name)} is recorded as both removed and routed again")
        return problems

    def read_change(self, path):
        self.files.append(path)
        for where, fields in record_lines(path):
            check_fields(where, fields, CHANGE_FIELDS)
            kind = fields[0]
            if kind == "port":
                once(self.ports, plain_name(fields[1], where), plain_name(fields[2], where), where, "port")
            elif kind == "pin":
                once(self.pins, plain_name(fields[1], where),
                     (plain_name(fields[2], where), number(fields[3], where), number(fields[4], where)), where, "pin")
            elif kind == "clock_sink":
                sink = {"cell": plain_name(fields[1], where), "net": plain_name(fields[2], where),
                        "distance": None, "driver": None}
                if len(fields) == 4:
                    sink["distance"] = number(fields[3], where)
                elif fields[3] == "behind":
                    sink["driver"] = plain_name(fields[4], where)
                else:
                    raise RecordError(f"{where}: clock_sink has {fields[3]!r} where 'behind' belongs")
                self.clock_sinks.append(sink)
            elif kind == "scan":
                if fields[2] != "after" or fields[4] != "before":
                    raise RecordError(f"{where}: scan is not 'scan CELL after CELL before CELL/PIN'")
                before = plain_name(fields[5], where)
                if "/" not in before:
                    raise RecordError(f"{where}: scan gives {fields[5]!r}, which names no pin")
                before_cell, before_pin = before.rsplit("/", 1)
                self.scans.append({"cell": plain_name(fields[1], where), "after": plain_name(fields[3], where),
                                   "before_cell": before_cell, "before_pin": before_pin})
            elif kind == "removed":
                once(self.removed, plain_name(fields[1], where), plain_name(fields[2], where), where, "removed cell")
            elif kind == "removed_net":
                once(self.removed_nets, plain_name(fields[1], where), where, where, "removed net")
            elif kind == "placed":
                once(self.placed, plain_name(fields[1], where),
                     (plain_name(fields[2], where), number(fields[3], where), number(fields[4], where),
                      number(fields[5], where)), where, "placed cell")
            elif kind == "removed_fill":
                once(self.removed_fill, plain_name(fields[1], where),
                     (plain_name(fields[2], where), number(fields[3], where), number(fields[4], where)),
                     where, "removed fill cell")
            elif kind == "rerouted":
                if fields[2] not in ("changed", "new"):
                    raise RecordError(f"{where}: rerouted gives {fields[2]!r}, not changed or new")
                net = plain_name(fields[1], where)
                if any(stage == "change" for stage, _ in self.rerouted.get(net, [])):
                    raise RecordError(f"{where}: net {net} is recorded twice")
                self.rerouted.setdefault(net, []).append(("change", fields[2]))
            elif kind == "moved_load":
                load = plain_name(fields[1], where)
                if "/" not in load:
                    raise RecordError(f"{where}: moved_load gives {fields[1]!r}, which names no pin")
                cell, pin = load.rsplit("/", 1)
                self.moved_loads.append({"cell": cell, "pin": pin, "old": plain_name(fields[2], where),
                                         "new": plain_name(fields[3], where)})
            elif kind == "clock_buffer":
                self.clock_buffers.append({"cell": plain_name(fields[1], where), "gated": plain_name(fields[2], where),
                                           "leaf": plain_name(fields[3], where)})
            elif kind == "moved_or_resized":
                if fields[5] != "->":
                    raise RecordError(f"{where}: moved_or_resized is not 'CELL X Y MASTER -> X Y MASTER'")
                before = (integer(fields[2], where), integer(fields[3], where), plain_name(fields[4], where))
                after = (integer(fields[6], where), integer(fields[7], where), plain_name(fields[8], where))
                name = plain_name(fields[1], where)
                once(self.moved_or_resized, name, (before, after), where, "moved or resized cell")
                if before[2] != after[2]:
                    self.resized.setdefault(name, []).append((before[2], after[2], "change"))

    def read_timing(self, path, stage):
        self.files.append(path)
        self.timing_stages.append(stage)
        for where, fields in record_lines(path):
            check_fields(where, fields, TIMING_FIELDS)
            kind = fields[0]
            if kind == "resized":
                name = plain_name(fields[1], where)
                if any(entry[2] == stage for entry in self.resized.get(name, [])):
                    raise RecordError(f"{where}: cell {name} is resized twice in one pass")
                self.resized.setdefault(name, []).append(
                    (plain_name(fields[2], where), plain_name(fields[3], where), stage))
            elif kind == "added":
                name = plain_name(fields[1], where)
                if name in self.placed:
                    raise RecordError(f"{where}: cell {name} was placed by the change stage already")
                once(self.timing_added, name,
                     (plain_name(fields[2], where), number(fields[3], where), number(fields[4], where), stage),
                     where, "added cell")
            elif kind == "rerouted":
                net = plain_name(fields[1], where)
                if any(entry[0] == stage for entry in self.rerouted.get(net, [])):
                    raise RecordError(f"{where}: net {net} is recorded twice")
                self.rerouted.setdefault(net, []).append((stage, "timing"))

    def read_scope(self, path, stage):
        self.files.append(path)
        scope = {"cell": set(), "net": set()}
        for where, fields in record_lines(path):
            if fields[0] not in scope or len(fields) != 2:
                raise RecordError(f"{where}: a scope line is 'cell NAME' or 'net NAME'")
            scope[fields[0]].add(plain_name(fields[1], where))
        if not scope["cell"]:
            raise RecordError(f"{path} names no cells")
        self.scope[stage] = scope


# The records of one ECO: the change stage's edits and scope, and each timing pass's edits in pass order with
# the last pass's scope
def read_records(change_edits, change_scope, timing_edits, timing_scope):
    records = Records()
    records.read_change(change_edits)
    records.read_scope(change_scope, "change")
    for index, path in enumerate(timing_edits, start=1):
        records.read_timing(path, f"timing pass {index}")
    records.read_scope(timing_scope, "timing")
    return records


def add_arguments(parser):
    parser.add_argument("--change-edits", required=True, help="the change stage's edits.txt")
    parser.add_argument("--change-scope", required=True, help="the change stage's scope.txt")
    parser.add_argument("--timing-edits", required=True, nargs="+",
                        help="each timing pass's edits.txt, in pass order")
    parser.add_argument("--timing-scope", required=True, help="the last timing pass's scope.txt")


def from_arguments(arguments):
    return read_records(arguments.change_edits, arguments.change_scope, arguments.timing_edits,
                        arguments.timing_scope)
