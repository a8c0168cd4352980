#!/usr/bin/env python3
"""Netlist comparison of a functional ECO"""

import argparse
import re
import sys

# Read the shared record parser beside this script, leaving no byte code in the checkout
sys.dont_write_bytecode = True
import eco_records  # noqa: E402

# Fill and decap cells carry no signal, and the fill stages of the ECO take them out and put them back under
# new names. Their places are held by sign-off's placement check and by the ECO report's DEF comparison.
FILL = re.compile(r"^sg13g2_(fill|decap)_")

# Pin directions of the kit's cells and memories, from their Liberty
# Every standard cell pin is an input but these outputs; the memories' only output is A_DOUT. A master of
# another library, or the kit's one bidirectional cell (sg13g2_sighold), stops the comparison.
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
MEMORY_OUTPUTS = {"A_DOUT"}
STANDARD_CELL = re.compile(r"^sg13g2_\w+$")
MEMORY = re.compile(r"^RM_IHPSG13_\w+$")
UNKNOWN_CELL = re.compile(r"^sg13g2_sighold")

# Cells that hold state: flops, latches, clock gates and memories
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df\w+|dl[hl]\w+|s?lgcp_\d+)|RM_IHPSG13_\w+)$")

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(),;.\[\]:{}=#])
  | (?P<end>\Z)
  | (?P<other>\S+)
)""", re.S | re.X)

# Words of Verilog that this reader does not take; a flat netlist of the layout tool has none of them
KEYWORDS = {
    "assign", "reg", "tri", "tri0", "tri1", "wand", "wor", "triand", "trior", "supply0", "supply1", "integer",
    "real", "time", "parameter", "localparam", "defparam", "generate", "endgenerate", "genvar", "function",
    "task", "always", "initial", "specify", "primitive", "table", "buf", "not", "and", "or", "nand", "nor",
    "xor", "xnor", "bufif0", "bufif1", "notif0", "notif1", "pullup", "pulldown", "signed", "macromodule",
    "config", "library", "include", "event", "force", "release",
}


RESERVED = KEYWORDS | {"module", "endmodule", "input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: its ports bit by bit, its nets, and each cell's master and pin connections"""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.port_order = []
        self.port_direction = {}     # port bit: input, output or inout
        self.ports = {}              # port: (direction, range or None)
        self.ranges = {}             # declared name: (msb, lsb) or None
        self.nets = set()            # every declared bit
        self.instances = {}          # cell: (master, {pin: net})
        with open(path, encoding="utf-8") as stream:
            self.text = stream.read()
        self.tokens = []
        self.tokenize()
        self.position = 0
        self.parse()
        del self.text, self.tokens

    # Split the text into tokens, and stop at any character that no token takes
    def tokenize(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "end":
                break
            if kind == "comment":
                continue
            if kind == "other":
                self.error(f"cannot read {match.group(kind)[:40]!r}", match.start(kind))
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start(kind)))
        self.tokens.append(("end", "", len(self.text)))

    def error(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = repr(value) if value is not None else kind
            self.error(f"{wanted} expected, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped") or (token[0] == "name" and token[1] in RESERVED):
            self.error(f"a name expected, found {token[1]!r}")
        self.position += 1
        return token[1]

    def parse(self):
        self.take("name", "module")
        self.module = self.identifier()
        self.take("symbol", "(")
        if self.peek()[1] == ")":
            self.position += 1
        else:
            while True:
                self.port_order.append(self.identifier())
                token = self.take("symbol")
                if token[1] == ")":
                    break
                if token[1] != ",":
                    self.error(f"',' or ')' expected, found {token[1]!r}")
        self.take("symbol", ";")
        while True:
            kind, value, _ = self.peek()
            if kind == "name" and value == "endmodule":
                self.position += 1
                break
            if kind == "name" and value in ("input", "output", "inout"):
                self.declaration(value)
            elif kind == "name" and value == "wire":
                self.declaration("wire")
            elif kind == "name" and value in KEYWORDS:
                self.error(f"this reader does not take '{value}'")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.error(f"a declaration or a cell expected, found {value!r}")
        if self.peek()[0] != "end":
            self.error("the reader takes one flat module, and more follows 'endmodule'")
        for port in self.port_order:
            if port not in self.ports:
                self.error(f"port {port} has no direction")
        if len(self.ports) != len(self.port_order):
            extra = sorted(set(self.ports) - set(self.port_order))
            self.error(f"{extra[0]} is declared as a port but is not in the module's port list")

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("symbol", "[")
        msb = int(self.take("number")[1])
        self.take("symbol", ":")
        lsb = int(self.take("number")[1])
        self.take("symbol", "]")
        return (msb, lsb)

    @staticmethod
    def bits_of(name, bit_range):
        if bit_range is None:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def declaration(self, kind):
        self.position += 1
        bit_range = self.range()
        while True:
            name = self.identifier()
            bits = self.bits_of(name, bit_range)
            if kind != "wire":
                if name in self.ports:
                    self.error(f"port {name} is declared twice")
                self.ports[name] = (kind, bit_range)
                for bit in bits:
                    self.port_direction[bit] = kind
            if name in self.ranges:
                # A port may also be declared as a wire of the same width
                if kind != "wire" or name not in self.ports or self.ranges[name] != bit_range:
                    self.error(f"{name} is declared twice")
            else:
                for bit in bits:
                    if bit in self.nets:
                        self.error(f"{bit} is declared twice, once as a bit of a bus")
                    self.nets.add(bit)
                self.ranges[name] = bit_range
            token = self.take("symbol")
            if token[1] == ";":
                break
            if token[1] != ",":
                self.error(f"',' or ';' expected, found {token[1]!r}")

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        if name in self.instances:
            self.error(f"cell {name} is declared twice")
        self.take("symbol", "(")
        pins = {}
        named = set()
        if self.peek()[1] == ")":
            self.position += 1
        else:
            while True:
                if self.peek()[1] != ".":
                    self.error("this reader takes connections by pin name only")
                self.take("symbol", ".")
                pin = self.identifier()
                if pin in named:
                    self.error(f"pin {pin} of {name} is connected twice")
                named.add(pin)
                self.take("symbol", "(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take("symbol", ")")
                # Bits of a bus pin are counted from the right end of its connection, as the pin's [n-1:0]
                keys = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits))]
                for key, bit in zip(keys, reversed(bits)):
                    if key in pins:
                        self.error(f"pin {key} of {name} is connected twice")
                    pins[key] = bit
                token = self.take("symbol")
                if token[1] == ")":
                    break
                if token[1] != ",":
                    self.error(f"',' or ')' expected, found {token[1]!r}")
        self.take("symbol", ";")
        self.instances[name] = (master, pins)

    # Bits of a connection, most significant first
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.position += 1
            if self.peek()[0] == "number":
                self.error("this reader does not take a replication")
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take("symbol")
                if token[1] == "}":
                    return bits
                if token[1] != ",":
                    self.error(f"',' or '}}' expected, found {token[1]!r}")
        if kind == "constant":
            self.position += 1
            return self.constant_bits(value)
        name = self.identifier()
        if name not in self.ranges:
            self.error(f"{name} is not declared, and this reader takes no implicit nets")
        bit_range = self.ranges[name]
        if self.peek()[1] != "[":
            return self.bits_of(name, bit_range)
        if bit_range is None:
            self.error(f"{name} is a single bit and takes no select")
        self.take("symbol", "[")
        first = int(self.take("number")[1])
        if self.peek()[1] == ":":
            self.take("symbol", ":")
            last = int(self.take("number")[1])
        else:
            last = first
        self.take("symbol", "]")
        selected = self.bits_of(name, (first, last))
        for bit in selected:
            if bit not in self.nets:
                self.error(f"{bit} lies outside the declared range of {name}")
        return selected

    def constant_bits(self, text):
        match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-F_xXzZ?]+)", text)
        if not match:
            self.error(f"this reader takes sized constants only, not {text!r}")
        width = int(match.group(1))
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            if not digits.isdigit():
                self.error(f"cannot read the constant {text!r}")
            value = bin(int(digits))[2:]
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            value = ""
            for digit in digits:
                if digit in "xz?":
                    value += ("z" if digit == "?" else digit) * size
                else:
                    value += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(size)
        value = value[-width:].rjust(width, "0")
        return [f"1'b{bit}" for bit in value]


def pin_is_output(master, pin):
    base_pin = pin.split("[", 1)[0]
    if MEMORY.match(master):
        return base_pin in MEMORY_OUTPUTS
    return base_pin in CELL_OUTPUTS


def check_masters(netlist):
    for name, (master, _) in netlist.instances.items():
        if UNKNOWN_CELL.match(master) or not (STANDARD_CELL.match(master) or MEMORY.match(master)):
            raise NetlistError(f"{netlist.path}: cell {name} is a {master}, whose pin directions are not known here")


# The cell pin that drives each net; ports and constants drive their own
def drivers(netlist):
    driven = {}
    for bit, direction in netlist.port_direction.items():
        if direction == "input":
            driven[bit] = ("port", bit)
        elif direction == "inout":
            raise NetlistError(f"{netlist.path}: port {bit} is bidirectional, which this comparison does not take")
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if not pin_is_output(master, pin):
                continue
            if net in driven:
                raise NetlistError(f"{netlist.path}: net {net} has two drivers, {driven[net]} and {name}/{pin}")
            driven[net] = (name, pin)
    return driven


# Combinational cells in the fan-in of the given nets, back to ports, constants and cells that hold state
def fan_in(netlist, driven, nets):
    cone = set()
    todo = list(nets)
    seen = set(todo)
    while todo:
        net = todo.pop()
        driver = driven.get(net)
        if driver is None or driver[0] == "port":
            continue
        name = driver[0]
        master, pins = netlist.instances[name]
        if SEQUENTIAL.match(master) or name in cone:
            continue
        cone.add(name)
        for pin, source in pins.items():
            if not pin_is_output(master, pin) and source not in seen:
                seen.add(source)
                todo.append(source)
    return cone


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's final netlist with the base netlist, "
                                     "allowing only the differences that the ECO's records list")
    parser.add_argument("base", help="final netlist of the release before the ECO")
    parser.add_argument("new", help="final netlist after the ECO")
    eco_records.add_arguments(parser)
    arguments = parser.parse_args()

    def say(message):
        print(f"netlist compare: {message}", flush=True)

    # Read the records and both netlists
    try:
        records = eco_records.from_arguments(arguments)
    except (eco_records.RecordError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"netlist compare: FAIL, {error}")
    say(f"read the records: {', '.join(records.files)}")
    try:
        base = Netlist(arguments.base)
        say(f"read {arguments.base}: {len(base.instances)} cells, {len(base.nets)} net bits")
        new = Netlist(arguments.new)
        say(f"read {arguments.new}: {len(new.instances)} cells, {len(new.nets)} net bits")
        check_masters(base)
        check_masters(new)
        base_drivers = drivers(base)
        new_drivers = drivers(new)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        sys.exit(f"netlist compare: FAIL, {error}")

    differences = [f"records: {problem}" for problem in records.disagreements()]
    change_nets = records.change_nets()
    added = records.added()

    # Ports: the base's, with the same direction, and only the recorded new ones besides
    for port, (direction, bit_range) in base.ports.items():
        if port not in new.ports:
            differences.append(f"port {port} of the base is missing")
        elif new.ports[port] != (direction, bit_range):
            differences.append(f"port {port} was {direction} {bit_range or ''} and is now "
                               f"{new.ports[port][0]} {new.ports[port][1] or ''}")
    for port in new.ports:
        if port not in base.ports and port not in records.ports:
            differences.append(f"port {port} is new and no record adds it")
    for port in records.ports:
        if port in base.ports:
            differences.append(f"port {port} is recorded as added but the base has it")
        elif port not in new.ports:
            differences.append(f"port {port} is recorded as added but the netlist lacks it")

    # Cells of the base
    counts = {"identical": 0, "removed": 0, "resized": 0, "changed": 0, "added": 0}
    base_fill = new_fill = 0
    changed_pins = []
    register_pins = []
    for name, (master, pins) in base.instances.items():
        if FILL.match(master):
            base_fill += 1
            continue
        if name in records.removed:
            if records.removed[name] != master:
                differences.append(f"cell {name} is recorded as a removed {records.removed[name]}, "
                                   f"but the base has a {master}")
            if name in new.instances:
                differences.append(f"cell {name} is recorded as removed but is still there")
            else:
                counts["removed"] += 1
            continue
        if name not in new.instances:
            differences.append(f"cell {name} ({master}) is gone and no record removes it")
            continue
        new_master, new_pins = new.instances[name]
        if name in records.resized:
            steps = records.resized[name]
            path = [steps[0][0]] + [step[1] for step in steps]
            if path[0] != master or path[-1] != new_master or any(
                    steps[index][1] != steps[index + 1][0] for index in range(len(steps) - 1)):
                differences.append(f"cell {name} is recorded as resized {' -> '.join(path)}, "
                                   f"but it went from {master} to {new_master}")
            counts["resized"] += 1
        elif new_master != master:
            differences.append(f"cell {name} changed from {master} to {new_master} and no record resizes it")
        same = new_master == master
        for pin in sorted(set(pins) | set(new_pins)):
            before = pins.get(pin)
            after = new_pins.get(pin)
            if before == after:
                continue
            if SEQUENTIAL.match(master) and not pin_is_output(master, pin):
                register_pins.append((name, pin, before))
            same = False
            if before in change_nets or after in change_nets:
                changed_pins.append((name, pin, before, after))
            else:
                differences.append(f"pin {name}/{pin} moved from net {before or '(none)'} to "
                                   f"{after or '(none)'}, neither of which is a net of the change")
        counts["identical" if same else "changed"] += 1

    # Cells that are new
    for name, (master, _) in new.instances.items():
        if FILL.match(master):
            new_fill += 1
            continue
        if name in base.instances:
            continue
        if name not in added:
            differences.append(f"cell {name} ({master}) is new and no record adds it")
            continue
        recorded = added[name][0]
        if name in records.resized:
            recorded = records.resized[name][-1][1]
        if recorded != master:
            differences.append(f"cell {name} is recorded as a {recorded} but is a {master}")
        counts["added"] += 1
    for name, (master, stage) in added.items():
        if name in base.instances:
            differences.append(f"cell {name} is recorded as added by the {stage} stage but the base has it")
        elif name not in new.instances:
            differences.append(f"cell {name} is recorded as added by the {stage} stage but is missing")
    for name in records.removed:
        if name not in base.instances:
            differences.append(f"cell {name} is recorded as removed but the base has no such cell")
    for name in records.resized:
        if name not in new.instances:
            differences.append(f"cell {name} is recorded as resized but is missing")

    for load in records.moved_loads:
        net = new.instances.get(load["cell"], ("", {}))[1].get(load["pin"])
        if net != load["new"]:
            differences.append(f"pin {load['cell']}/{load['pin']} is recorded as moved to net {load['new']}, "
                               f"but is on {net or '(none)'}")

    # Nets: those that went and those that came are the records'
    for net in records.removed_nets:
        if net not in base.nets:
            differences.append(f"net {net} is recorded as removed but the base has no such net")
        elif net in new.nets:
            differences.append(f"net {net} is recorded as removed but is still there")
    for net in sorted(base.nets - new.nets):
        if net not in records.removed_nets:
            differences.append(f"net {net} is gone and no record removes it")
    for net in sorted(new.nets - base.nets):
        if net not in change_nets:
            differences.append(f"net {net} is new and no record routes it")

    # Every net that kept its name kept a driver
    for net, driver in base_drivers.items():
        if net in new.nets and net not in new_drivers:
            differences.append(f"net {net} lost its driver {'/'.join(driver)}")

    # Every removed cell lay in the base's fan-in of a register pin that moved to another net
    cone = fan_in(base, base_drivers, [net for _, _, net in register_pins if net is not None])
    for name in sorted(records.removed):
        if name in base.instances and name not in cone:
            differences.append(f"removed cell {name} lay in no fan-in of a register pin whose connection changed")

    # Report
    say(f"fill cells (sg13g2_fill_*, sg13g2_decap_*) are skipped, {base_fill} in the base and {new_fill} in the "
        f"new netlist: they carry no signal, and their places are held by sign-off's placement check and the "
        f"ECO report's DEF comparison")
    for name, pin, before, after in changed_pins:
        say(f"changed pin {name}/{pin}: {before or '(none)'} -> {after or '(none)'}")
    for name, pin, net in register_pins:
        say(f"register pin with a changed connection: {name}/{pin}, net {net or '(none)'} in the base")
    removed_in_cone = sum(1 for name in records.removed if name in cone)
    say(f"{counts['identical']} cells identical, {counts['changed']} changed in pins or master, {counts['removed']} "
        f"removed, {counts['added']} added, {counts['resized']} resized, {len(changed_pins)} changed pins on "
        f"{len(change_nets)} nets of the change")
    say(f"{len(register_pins)} register pins with a changed connection, whose fan-in in the base holds "
        f"{len(cone)} cells, {removed_in_cone} of the {len(records.removed)} removed cells among them")
    say(f"{len(base.ports)} ports in the base, {len(new.ports)} after the change, "
        f"{len(records.ports)} recorded as added ({', '.join(sorted(records.ports)) or 'none'})")
    for difference in differences:
        say(f"DIFFERENCE {difference}")
    if differences:
        say(f"FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''} outside the change")
        sys.exit(1)
    say("PASS, every difference lies inside the change")


if __name__ == "__main__":
    main()
