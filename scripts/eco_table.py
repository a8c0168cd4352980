"""Table of taken spare cells"""

# A metal change names each spare cell that it takes in a table with the columns function, cell, group,
# kind and clock (eco/spare_use.csv for release 1.5). The own checks read it from ECO_TABLE; without it
# they judge every spare cell as unused. scripts/eco_table.tcl reads the same table for the Tcl checks.

import csv
import os
import re

HEADING = ["function", "cell", "group", "kind", "clock", "what"]
CLOCKS = ("ungated", "irq_enable")


class TableError(ValueError):
    pass


# Read the table that ECO_TABLE names, or nothing where it is empty
# Returns a dictionary from each taken cell's name to its row. A table that can't be read, or that
# breaks its own rules, raises TableError.
def read_table(path=None):
    if path is None:
        path = os.environ.get("ECO_TABLE", "")
    if not path:
        return {}
    if not os.path.isfile(path):
        raise TableError(f"ECO_TABLE {path} is missing")
    with open(path, newline="") as source:
        rows = list(csv.reader(source))
    if not rows or rows[0] != HEADING:
        raise TableError(f"{path}: the heading is not {','.join(HEADING)}")
    table = {}
    functions = set()
    for number, fields in enumerate(rows[1:], 2):
        if not fields:
            continue
        if len(fields) != len(HEADING):
            raise TableError(f"{path} line {number}: {len(fields)} fields, not {len(HEADING)}")
        row = dict(zip(HEADING, fields))
        cell = row["cell"]
        if not row["function"] or row["function"] in functions:
            raise TableError(f"{path} line {number}: function '{row['function']}' empty or repeated")
        if cell in table:
            raise TableError(f"{path} line {number}: cell {cell} taken twice")
        name = re.match(r"^spare_(.+)_[a-z0-9]+$", cell)
        if not name or name.group(1) != row["group"]:
            raise TableError(f"{path} line {number}: {cell} is not a spare cell of group {row['group']}")
        if row["kind"] == "flop":
            if row["clock"] not in CLOCKS:
                raise TableError(f"{path} line {number}: flop {cell} has clock '{row['clock']}', not ungated or irq_enable")
        elif row["kind"] == "gate":
            if row["clock"]:
                raise TableError(f"{path} line {number}: gate {cell} has a clock")
        else:
            raise TableError(f"{path} line {number}: kind '{row['kind']}', not flop or gate")
        functions.add(row["function"])
        table[cell] = row
    if not table:
        raise TableError(f"{path} takes no cell")
    return table


# Taken cells of one kind, by name
def cells(table, kind):
    return sorted(name for name, row in table.items() if row["kind"] == kind)
