#!/usr/bin/env python3
# Bad copies of a metal change's layout

# Each case edits the pin connections of a few cells in a copy of the final DEF and netlist, so that one rule
# of the own spare, scan, gating or clock checks is broken while the rest of the layout stays as it is. The
# cells are chosen from the change's table. Wires are left as they were, because the checks read only the
# connections, and each copy keeps its source's date so that the checks still take the sign-off run's
# extracted parasitics rather than a placement estimate. Every check named with a case must fail on it.

import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_table  # noqa: E402

# One pin connection of a netlist cell, with its net as written
CONNECTION = r"\.{pin}\(\s*(\{{[^{{}}]*\}}|\\\S+\s|[\w\[\]']*)\s*\)"


class EditError(Exception):
    pass


# Connections of a DEF's NETS section, edited by pin
class Layout:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.start = self.text.index("\nNETS ")
        self.end = self.text.index("\nEND NETS", self.start)
        self.edits = []

    def find(self, inst, pin):
        hits = [match for match in re.finditer(rf"\( {re.escape(inst)} {pin} \)", self.text[self.start:self.end])]
        if len(hits) != 1:
            raise EditError(f"DEF: pin {inst}/{pin} is on {len(hits)} nets")
        position = self.start + hits[0].start()
        head = re.search(r";\s*-\s+(\S+)", self.text[self.text.rfind(";", self.start, position):position])
        if not head:
            raise EditError(f"DEF: no net statement holds {inst}/{pin}")
        return head.group(1), position, hits[0].end() - hits[0].start()

    def net(self, inst, pin):
        return self.find(inst, pin)[0]

    def pins(self, net):
        head = re.search(rf"\n\s*-\s+{re.escape(net)}\s", self.text[self.start:self.end])
        if not head:
            raise EditError(f"DEF: no net {net}")
        statement = self.text[self.start + head.end():self.text.index(";", self.start + head.end())]
        return re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])

    def disconnect(self, inst, pin):
        _, position, length = self.find(inst, pin)
        self.edits.append((position, length, ""))

    def connect(self, inst, pin, net):
        head = re.search(rf"\n\s*-\s+{re.escape(net)}(?=\s)", self.text[self.start:self.end])
        if not head:
            raise EditError(f"DEF: no net {net}")
        self.edits.append((self.start + head.end(), 0, f" ( {inst} {pin} )"))

    def write(self, path):
        text = self.text
        for position, length, insert in sorted(self.edits, reverse=True):
            text = text[:position] + insert + text[position + length:]
        with open(path, "w") as target:
            target.write(text)


# Connections of a netlist's cells, edited by pin with the net token as the netlist writes it
class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.edits = []

    # A cell's name as the netlist writes it, from its name in the DEF
    @staticmethod
    def token(inst):
        plain = inst.replace("\\", "")
        return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else "\\" + plain + " "

    def statement(self, inst):
        head = re.search(rf"\n\s*\w+\s+{re.escape(self.token(inst))}\s*\(", self.text)
        if not head:
            raise EditError(f"netlist: no cell {inst}")
        return head.end(), self.text.index(";", head.end())

    def find(self, inst, pin):
        start, end = self.statement(inst)
        hit = re.compile(CONNECTION.format(pin=pin)).search(self.text, start, end)
        if not hit or not hit.group(1).strip():
            raise EditError(f"netlist: pin {inst}/{pin} is not connected")
        return hit

    def net(self, inst, pin):
        return self.find(inst, pin).group(1)

    def connect(self, inst, pin, net):
        hit = self.find(inst, pin)
        self.edits.append((hit.start(), hit.end() - hit.start(), f".{pin}({net})"))

    def disconnect(self, inst, pin):
        hit = self.find(inst, pin)
        self.edits.append((hit.start(), hit.end() - hit.start(), f".{pin}()"))

    def write(self, path):
        text = self.text
        for position, length, insert in sorted(self.edits, reverse=True):
            text = text[:position] + insert + text[position + length:]
        with open(path, "w") as target:
            target.write(text)


# Move one pin onto the net of another pin, in both views
def move(layout, netlist, inst, pin, to_inst, to_pin, notes):
    net = layout.net(to_inst, to_pin)
    layout.disconnect(inst, pin)
    layout.connect(inst, pin, net)
    netlist.connect(inst, pin, netlist.net(to_inst, to_pin))
    notes.append(f"{inst}/{pin} moved onto {net}, the net of {to_inst}/{to_pin}")


# Take the taken flop off its chain: the scan input after it takes the net of its own scan input, which
# goes back to its group's tielo as an unused spare's would
def off_chain(layout, netlist, flop, tie, notes):
    scan_net = layout.net(flop, "SCD")
    followers = [inst for inst, pin in layout.pins(layout.net(flop, "Q")) if pin == "SCD"]
    if len(followers) != 1:
        raise EditError(f"{flop}/Q reaches {len(followers)} scan inputs directly, not one")
    layout.disconnect(followers[0], "SCD")
    layout.connect(followers[0], "SCD", scan_net)
    netlist.connect(followers[0], "SCD", netlist.net(flop, "SCD"))
    move(layout, netlist, flop, "SCD", tie, "L_LO", notes)
    notes.append(f"{followers[0]}/SCD moved from the output of {flop} onto {scan_net}, so the chain passes "
                 f"{flop} by")


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a metal change's final DEF and netlist")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="the change's table of taken spare cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", action="append", help="write only this case (all by default)")
    args = parser.parse_args()

    table = eco_table.read_table(args.table)
    flops = eco_table.cells(table, "flop")
    gates = eco_table.cells(table, "gate")
    ungated = [name for name in flops if table[name]["clock"] == "ungated"]
    print(f"bad layouts: reading {args.layout} and {args.netlist}")
    layout = Layout(args.layout)
    netlist = Netlist(args.netlist)
    spare_flops = sorted(set(re.findall(r"\n\s*-\s+(spare_\w+_flop[01])\s", layout.text[:layout.start])))
    unused_cfg = [name for name in spare_flops if name.startswith("spare_cfg_") and name not in table]
    unused_pix = [name for name in spare_flops if name.startswith("spare_pix_") and name not in table]
    if not ungated or not gates or not unused_cfg or not unused_pix:
        raise EditError("the table and the layout leave no cells for the cases")
    flop, gate, cfg_spare, pix_spare = ungated[0], gates[0], unused_cfg[0], unused_pix[0]

    # Name each case's edits and the checks that must fail on it
    cases = {
        "off_chain": (lambda lay, net, notes: off_chain(lay, net, flop, f"spare_{table[flop]['group']}_tie", notes),
                      "spare, scan"),
        "gated_clock": (lambda lay, net, notes: move(lay, net, flop, "CLK", cfg_spare, "CLK", notes), "spare, gating"),
        "untied_spare": (lambda lay, net, notes: move(lay, net, cfg_spare, "D", flop, "D", notes), "spare, scan"),
        "open_output": (lambda lay, net, notes: (lay.disconnect(gate, "Y"), net.disconnect(gate, "Y"),
                                                notes.append(f"{gate}/Y taken off its net")), "spare"),
        "pixel_clock": (lambda lay, net, notes: move(lay, net, flop, "CLK", pix_spare, "CLK", notes),
                        "spare, scan, gating, clock"),
    }
    for name, (edit, checks) in cases.items():
        if args.case and name not in args.case:
            continue
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        layout.edits, netlist.edits = [], []
        notes = []
        edit(layout, netlist, notes)
        layout.write(os.path.join(folder, "rana_dms.def"))
        netlist.write(os.path.join(folder, "rana_dms.v"))
        for source, copy in ((args.layout, "rana_dms.def"), (args.netlist, "rana_dms.v")):
            shutil.copystat(source, os.path.join(folder, copy))
        with open(os.path.join(folder, "edit.txt"), "w") as record:
            record.writelines(f"{note}\n" for note in notes)
            record.write(f"must fail: {checks}\n")
        print(f"bad layouts: {name}: {'; '.join(notes)}; must fail: {checks}")

    # Write a table that calls a gate a flop, to be read with the unchanged layout
    if args.case and "gate_as_flop" not in args.case:
        return 0
    folder = os.path.join(args.out, "gate_as_flop")
    os.makedirs(folder, exist_ok=True)
    with open(args.table) as source:
        rows = source.read().splitlines(keepends=True)
    edited = [re.sub(rf"^([^,]*,{re.escape(gate)},[^,]*),gate,,", r"\1,flop,ungated,", row) for row in rows]
    if edited == rows:
        raise EditError(f"no row of {args.table} names {gate} as a gate")
    with open(os.path.join(folder, "spare_use.csv"), "w") as target:
        target.writelines(edited)
    for view in (args.layout, args.netlist):
        shutil.copy2(view, os.path.join(folder, os.path.basename(view)))
    with open(os.path.join(folder, "edit.txt"), "w") as record:
        record.write(f"the table names {gate} a flop on an ungated clock\nmust fail: spare, scan, gating, clock\n")
    print(f"bad layouts: gate_as_flop: the table names {gate} a flop; must fail: spare, scan, gating, clock")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, eco_table.TableError) as error:
        print(f"bad layouts: FAIL, {error}")
        sys.exit(1)
