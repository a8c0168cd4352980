#!/usr/bin/env python3
# Functional patch between two synthesized netlists

import argparse
import hashlib
import os
import subprocess
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_s?dfrbp|sg13g2_slgcp|sg13g2_lgcp|sg13g2_dll|RM_)")
TIE = re.compile(r"^sg13g2_tie")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")


# Read pin directions from LEF files
def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# Read a flat structural netlist: ports, and cells with their pin connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs = set(), set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            names = [unescape(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head == "wire":
            continue
        if head == "assign":
            sys.exit(f"function patch: {path} has an assign statement, which this reader does not take")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"function patch: unparsed statement in {path}: {statement[:120]}")
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
            value = value.strip()
            if value.startswith("{"):
                parts = [unescape(part) for part in value.strip("{} ").split(",")]
                for bit, net in enumerate(reversed(parts)):
                    connections[f"{pin}[{bit}]"] = net
            elif value:
                connections[pin] = unescape(value)
        cells[name] = (master, connections)
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, connections) in self.cells.items():
            if master not in directions:
                sys.exit(f"function patch: no LEF gives the pins of {master}")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"function patch: {master} has no pin {pin} in its LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"function patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.inputs_of = {}
        for name, (master, connections) in self.cells.items():
            self.inputs_of[name] = sorted((pin, net) for pin, net in connections.items()
                                          if directions[master].get(pin) != "OUTPUT")

    def fixed(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master))


# Read each cell's output functions from a Liberty file, as SMT-LIB terms over its input pins
def liberty_functions(path):
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin:
                functions[cell][pin] = liberty_term(match.group(1))
    return functions


# Turn a Liberty function (! * + ^ and parentheses) into an SMT-LIB term whose pins are {PIN} fields
def liberty_term(text):
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(xor " + " ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(not " + parse_not() + ")"
        if peek() == "(":
            take()
            term = parse_or()
            take()
            return term
        return "{" + take() + "}"

    return parse_or()


# Prove, input by input, whether the base's and the new netlist's drivers compute the same function
# The fixed cells' outputs and the ports are free variables, named alike in both netlists. Each pair is one
# query to z3; an answer other than unsat counts as a difference.
def differing_inputs(pairs, base, new, directions, functions, base_name, new_name, solver, work):
    lines = ["(set-option :produce-models false)"]
    variables = {}
    defined = set()

    def leaf(name):
        if name not in variables:
            variables[name] = f"v{len(variables)}"
            lines.append(f"(declare-const {variables[name]} Bool)")
        return variables[name]

    def term(netlist, tag, fixed_name, net):
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            key = (tag, current)
            if key in defined:
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or netlist.fixed(driver[0]) \
                    or netlist.cells[driver[0]][0].startswith("sg13g2_tie"):
                defined.add(key)
                order.append(current)
                continue
            waiting = [source for _, source in netlist.inputs_of[driver[0]] if (tag, source) not in defined]
            if waiting:
                stack.append(current)
                stack.extend(waiting)
                continue
            defined.add(key)
            order.append(current)
        for current in order:
            name = f"{tag}{len(defined_names)}"
            defined_names[(tag, current)] = name
            driver = netlist.driver.get(current)
            if driver is None:
                body = "false"
            elif driver[0] == "port":
                body = leaf("port:" + driver[1])
            elif netlist.fixed(driver[0]):
                body = leaf(f"fixed:{fixed_name(driver[0])}:{driver[1]}")
            else:
                cell, pin = driver
                master = netlist.cells[cell][0]
                if master.startswith("sg13g2_tiehi"):
                    body = "true"
                elif master.startswith("sg13g2_tielo"):
                    body = "false"
                else:
                    if pin not in functions.get(master, {}):
                        sys.exit(f"function patch: the Liberty file gives no function of {master}/{pin}")
                    pins = {input_pin: defined_names[(tag, source)] for input_pin, source in netlist.inputs_of[cell]}
                    body = functions[master][pin].format(**pins)
            lines.append(f"(define-fun {name} () Bool {body})")
        return defined_names[(tag, net)]

    defined_names = {}
    for base_net, new_net in pairs:
        left = term(base, "b", base_name, base_net) if base_net is not None else None
        right = term(new, "n", new_name, new_net)
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {left} {right})))" if left else "(assert true)")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    query = os.path.join(work, "inputs.smt2")
    with open(query, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run([solver, "-smt2", query], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        sys.exit(f"function patch: {solver} gave {len(answers)} answers for {len(pairs)} queries: "
                 f"{result.stdout[:200]} {result.stderr[:200]}")
    return [answer != "unsat" for answer in answers]


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# Give every net a signature: a port, a fixed cell's output, a tie, or a cell over its inputs' signatures
def signatures(netlist, fixed_name):
    memo = {}

    def of_net(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = "undriven"
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            if cell == "port":
                memo[current] = "port:" + pin
                stack.pop()
                continue
            master = netlist.cells[cell][0]
            if netlist.fixed(cell):
                memo[current] = f"fixed:{fixed_name(cell)}:{pin}"
                stack.pop()
                continue
            # A tie cell that the RTL names, such as a revision cell, is a fixed point of its own, so that its
            # loads stay on it; synthesis's own ties are alike
            if TIE.match(master):
                memo[current] = f"tie:{master}:{pin}" if cell.startswith("_") else f"fixed:{cell}:{pin}"
                stack.pop()
                continue
            waiting = [source for _, source in netlist.inputs_of[cell] if source not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in netlist.inputs_of[cell]) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    for net in list(netlist.driver):
        of_net(net)
    return memo


# Write the base netlist with the patch applied, for the equivalence check of the patch itself
def write_patched(base, path, lines, directions, out_path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = text[:text.index(";") + 1]
    declarations = [line for line in text.split("\n") if re.match(r"\s*(input|output)\b", line)]
    cells = {name: (master, dict(connections)) for name, (master, connections) in base.cells.items()}
    order = list(base.cells)
    names = {}
    nets_renamed = {}
    for words in (line.split() for line in lines):
        if words[0] == "remove":
            del cells[words[1]]
        elif words[0] == "add":
            cells[words[1]] = (words[2], {})
            order.append(words[1])
        elif words[0] == "drive":
            cells[words[1]][1][words[2]] = words[3]
        elif words[0] in ("connect", "move"):
            kind = words[3]
            net = words[4] if kind in ("new", "port") else base.cells[words[4]][1][words[5]]
            cells[words[1]][1][words[2]] = net
        elif words[0] == "rename":
            names[words[1]] = words[2]
        elif words[0] == "rename_net":
            nets_renamed[words[1]] = words[2]

    # Drop the buffers and inverters that no longer drive anything, as the layout's sweep does
    while True:
        loaded = {net for master, connections in cells.values()
                  for pin, net in connections.items() if directions[master][pin] != "OUTPUT"}
        loaded |= base.outputs
        dead = [name for name, (master, connections) in cells.items()
                if re.match(r"sg13g2_(buf|inv)_", master)
                and all(net not in loaded for pin, net in connections.items() if directions[master][pin] == "OUTPUT")]
        if not dead:
            break
        for name in dead:
            del cells[name]

    for master, connections in cells.values():
        for pin, net in connections.items():
            connections[pin] = nets_renamed.get(net, net)
    ports = base.inputs | base.outputs

    def escaped(net):
        if net in ports or re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", net):
            return net
        return "\\" + net + " "

    nets = {net for _, connections in cells.values() for net in connections.values()} - ports
    body = [header] + declarations + [f"  wire {escaped(net)};" for net in sorted(nets)]
    for name in order:
        if name not in cells:
            continue
        master, connections = cells[name]
        buses = defaultdict(dict)
        parts = []
        for pin, net in connections.items():
            bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if bus:
                buses[bus.group(1)][int(bus.group(2))] = net
            else:
                parts.append(f".{pin}({escaped(net)})")
        for bus, bits in buses.items():
            parts.append(f".{bus}({{ " + ", ".join(escaped(bits[bit]) for bit in range(max(bits), -1, -1)) + " })")
        body.append(f"  {master} {escaped(names.get(name, name))} ( " + ", ".join(parts) + " );")
    body.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(body) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Functional patch between two synthesized netlists")
    parser.add_argument("base", help="netlist that the layout was built from")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("patch", help="patch to write, one command a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True,
                        help="name prefixes of the registers and gates whose inputs the change may alter")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--solver", default="z3", help="SMT solver that reads SMT-LIB 2 on its command line")
    parser.add_argument("--prefix", default="function_eco_")
    parser.add_argument("--patched", help="write the base netlist with the patch applied here")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    print(f"function patch: reading {args.base}")
    base = Netlist(args.base, directions)
    print(f"function patch: reading {args.new}")
    new = Netlist(args.new, directions)

    # Pair the fixed cells by name, then the leftover registers by cell, clock and reset
    base_fixed = {register_key(name): name for name in base.cells if base.fixed(name)}
    new_fixed = {register_key(name): name for name in new.cells if new.fixed(name)}
    only_base = sorted(set(base_fixed) - set(new_fixed))
    only_new = sorted(set(new_fixed) - set(base_fixed))
    renames = {}
    base_plain = signatures(base, register_key)
    new_plain = signatures(new, register_key)
    for key in list(only_new):
        master, connections = new.cells[new_fixed[key]]
        for other in only_base:
            other_master, other_connections = base.cells[base_fixed[other]]
            if other_master == master and all(base_plain.get(other_connections.get(pin)) == new_plain.get(connections.get(pin))
                                              for pin in ("CLK", "RESET_B")):
                renames[key] = other
                only_base.remove(other)
                only_new.remove(key)
                break
    if only_base or only_new:
        sys.exit(f"function patch: fixed cells without a partner: base {only_base}, new {only_new}")
    # Signatures of fixed cells: the new netlist's name, and the base's partner under that name
    base_key_of = {name: register_key(name) for name in base_fixed.values()}
    renamed_from = {old: key for key, old in renames.items()}
    base_sig = signatures(base, lambda cell: renamed_from.get(base_key_of[cell], base_key_of[cell]))
    new_sig = signatures(new, lambda cell: register_key(cell))

    # Inputs of the changed part's fixed cells whose driver differs
    base_name_of = {key: base_fixed[renames.get(key, key)] for key in new_fixed}
    changed = [key for key in sorted(new_fixed)
               if any(new_fixed[key].startswith(prefix) for prefix in args.cells) or key in renames]
    moves = []
    for key in changed:
        name = new_fixed[key]
        master, connections = new.cells[name]
        base_connections = base.cells[base_name_of[key]][1]
        for pin, net in sorted(connections.items()):
            if directions[master][pin] == "OUTPUT":
                continue
            base_net = base_connections.get(pin)
            if base_net is not None and base_sig.get(base_net) == new_sig[net]:
                continue
            moves.append((base_name_of[key], pin, net))

    # Keep only the inputs whose function differs, by a proof of each
    # Synthesis maps the unchanged logic of the changed part anew as well, so most inputs differ in structure
    # alone.
    functions = liberty_functions(args.liberty)
    answers = differing_inputs([(base.cells[cell][1].get(pin), net) for cell, pin, net in moves], base, new,
                               directions, functions,
                               lambda cell: renamed_from.get(base_key_of[cell], base_key_of[cell]), register_key,
                               args.solver, os.path.dirname(os.path.abspath(args.patch)))
    structural = len(moves)
    moves = [move for move, differs in zip(moves, answers) if differs]
    print(f"function patch: {structural} inputs differ in structure, {len(moves)} in function")

    # The base's net that carries each signature
    base_net_of = {}
    for net in sorted(base.driver):
        base_net_of.setdefault(base_sig[net], net)

    # Cells of the new netlist that the moved inputs need and the base lacks
    added = []
    added_set = set()
    stack = [net for _, _, net in moves]
    while stack:
        net = stack.pop()
        if new_sig[net] in base_net_of:
            continue
        if net not in new.driver:
            sys.exit(f"function patch: net {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        if cell == "port" or new.fixed(cell) or TIE.match(new.cells[cell][0]):
            sys.exit(f"function patch: the base has no net for the new netlist's {net}")
        if cell in added_set:
            continue
        added_set.add(cell)
        added.append(cell)
        stack.extend(source for _, source in new.inputs_of[cell])
    added.sort()

    # Cells of the base that drive only what the patch removes or moves
    kept_nets = set()
    sources = [source for cell in added for _, source in new.inputs_of[cell]] + [net for _, _, net in moves]
    for source in sources:
        if new_sig[source] not in base_net_of:
            continue
        base_net = base_net_of[new_sig[source]]
        while True:
            kept_nets.add(base_net)
            cell, _ = base.driver[base_net]
            if cell == "port" or not base.cells[cell][0].startswith("sg13g2_buf_"):
                break
            base_net = base.cells[cell][1]["A"]
    moved_pins = {(cell, pin) for cell, pin, _ in moves}
    removed = set()
    candidates = [base.cells[cell][1][pin] for cell, pin, _ in moves if pin in base.cells[cell][1]]
    while candidates:
        net = candidates.pop()
        if net in kept_nets or net not in base.driver:
            continue
        cell, _ = base.driver[net]
        if cell == "port" or cell in removed or base.fixed(cell) or TIE.match(base.cells[cell][0]):
            continue
        master, connections = base.cells[cell]
        outputs = [output for pin, output in connections.items() if directions[master][pin] == "OUTPUT"]
        if any(output in kept_nets for output in outputs):
            continue
        if all(load in removed or (load, pin) in moved_pins
               for output in outputs for load, pin in base.loads[output]):
            removed.add(cell)
            candidates.extend(source for _, source in base.inputs_of[cell])

    def cell_name(name):
        return args.prefix + name.strip("_").replace(".", "_").replace("[", "_").replace("]", "")

    def source(net):
        if net in new.driver and new.driver[net][0] in added_set:
            cell, pin = new.driver[net]
            return f"new {cell_name(cell)}_{pin}"
        # Take the first driver back along a buffer chain, since the layout's repair moves buffers within chains
        base_net = base_net_of[new_sig[net]]
        while True:
            cell, pin = base.driver[base_net]
            if cell == "port":
                return f"port {pin}"
            if not base.cells[cell][0].startswith("sg13g2_buf_"):
                return f"pin {cell} {pin}"
            base_net = base.cells[cell][1]["A"]

    lines = []
    # Buffers and inverters are left to the layout's sweep of cells without a load, since repair moves them
    # within their chains under their synthesized names
    for cell in sorted(removed):
        if not re.match(r"sg13g2_(buf|inv)_", base.cells[cell][0]):
            lines.append(f"remove {cell} {base.cells[cell][0]}")
    for cell in added:
        lines.append(f"add {cell_name(cell)} {new.cells[cell][0]}")
    for cell in added:
        master, connections = new.cells[cell]
        for pin, net in sorted(connections.items()):
            if directions[master][pin] == "OUTPUT":
                lines.append(f"drive {cell_name(cell)} {pin} {cell_name(cell)}_{pin}")
            else:
                lines.append(f"connect {cell_name(cell)} {pin} {source(net)}")
    for cell, pin, net in moves:
        lines.append(f"move {cell} {pin} {source(net)}")
    # Name, for each added cell, the removed cells of the base that fed the same register and gate inputs
    # The layout places an added cell among them, where the base's route already found room for its wires.
    def cone(netlist, net, members):
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            driver = netlist.driver.get(current)
            if not driver or driver[0] == "port" or driver[0] not in members or driver[0] in found:
                continue
            found.add(driver[0])
            stack.extend(source for _, source in netlist.inputs_of[driver[0]])
        return found

    removed_logic = {cell for cell in removed if not re.match(r"sg13g2_(buf|inv)_", base.cells[cell][0])}
    near = defaultdict(set)
    for cell, pin, net in moves:
        old_net = base.cells[cell][1].get(pin)
        old_cone = cone(base, old_net, removed_logic) if old_net else set()
        for added_cell in cone(new, net, added_set):
            near[added_cell] |= old_cone
    for cell in added:
        if near[cell]:
            lines.append(f"near {cell_name(cell)} " + " ".join(sorted(near[cell])))

    # Rename last, since the lines above name the base's cells
    for key, old in sorted(renames.items()):
        lines.append(f"rename {base_fixed[old]} {new_fixed[key]}")
        base_q = base.cells[base_fixed[old]][1].get("Q")
        new_q = new.cells[new_fixed[key]][1].get("Q")
        if base_q and new_q and base_q != new_q:
            lines.append(f"rename_net {base_q} {new_q}")

    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"function patch: {len(changed)} fixed cells in the changed part, {len(moves)} of their inputs moved, "
          f"{len(added)} cells added, {len(removed)} removed, {len(renames)} registers renamed")
    for key, old in sorted(renames.items()):
        print(f"function patch: {base_fixed[old]} becomes {new_fixed[key]}")
    print(f"function patch: wrote {args.patch}")
    if args.patched:
        write_patched(base, args.base, lines, directions, args.patched)
        print(f"function patch: wrote {args.patched}")


if __name__ == "__main__":
    main()
