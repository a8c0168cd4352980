#!/usr/bin/env python3
"""Find what a functional change touches, from the synthesized netlists before and after it.

Each input pin of a register, clock gate or macro, and each output port, is given the structure of its
fan-in cone: the cells, their pins and what drives them, back to register outputs, ports and constants.
A pin whose cone differs between the two netlists is changed. Cells of the new netlist that are new are
added. The script writes the edits that take the new cones into the layout, as Tcl calls that the layout's
functional ECO stage defines, and a summary in JSON.

Cones are compared by structure, not by function: a cone that synthesis rebuilt without a change of function
is taken over too, which costs cells but keeps the result right. The stage's equivalence check proves it.

Usage: eco_cones.py BASE.v NEW.v LIBERTY... --edits EDITS.tcl --summary SUMMARY.json
"""

import argparse
import hashlib
import json
import re
import sys


def parse_liberty(paths):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            i = start
            while depth and i < len(text):
                c = text[i]
                if c == '{':
                    depth += 1
                elif c == '}':
                    depth -= 1
                i += 1
            body = text[start:i]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
                tail = body[pin.end():pin.end() + 4000]
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', tail)
                if pin.group(2) == 'output' and function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            state = bool(re.search(r'\b(ff|latch|statetable|memory)\s*\(', body)) or 'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'state': state, 'functions': functions}
    if not cells:
        sys.exit('eco_cones: no cells in the Liberty files')
    return cells


TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for t in TOKEN.findall(text):
        t = t.strip()
        if t.startswith('\\'):
            t = t[1:]
        yield t


def parse_netlist(path, library):
    """Ports, and each instance's master and pin connections, with bus bits written as name[i]."""
    toks = list(tokens(open(path).read()))
    ports = {}
    widths = {}
    insts = {}
    i = 0
    n = len(toks)

    def bits(name):
        if name in widths and widths[name] is not None:
            hi, lo = widths[name]
            step = -1 if hi >= lo else 1
            return [f'{name}[{b}]' for b in range(hi, lo + step, step)]
        return [name]

    def read_expr(j):
        """A connection: a net, a bit, a constant or a concatenation. Returns the bits MSB first and the next index."""
        t = toks[j]
        if t == '{':
            out = []
            j += 1
            while toks[j] != '}':
                if toks[j] == ',':
                    j += 1
                    continue
                part, j = read_expr(j)
                out += part
            return out, j + 1
        if re.match(r"\d+'[bhd]", t):
            width, value = t.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0]]
            v = int(value[1:].replace('_', ''), base)
            w = int(width)
            return [f"1'b{(v >> b) & 1}" for b in range(w - 1, -1, -1)], j + 1
        name = t
        j += 1
        if j < n and toks[j] == '[':
            index = toks[j + 1]
            if toks[j + 2] == ']':
                return [f'{name}[{index}]'], j + 3
            hi, lo = int(index), int(toks[j + 3])
            step = -1 if hi >= lo else 1
            return [f'{name}[{b}]' for b in range(hi, lo + step, step)], j + 5
        return bits(name), j

    while i < n:
        t = toks[i]
        if t in ('input', 'output', 'wire', 'inout'):
            j = i + 1
            rng = None
            if toks[j] == '[':
                rng = (int(toks[j + 1]), int(toks[j + 3]))
                j += 5
            while toks[j] != ';':
                if toks[j] != ',':
                    widths[toks[j]] = rng
                    if t in ('input', 'output', 'inout'):
                        ports[toks[j]] = t
                j += 1
            i = j + 1
            continue
        if t in ('module', 'endmodule', 'assign'):
            if t == 'assign':
                sys.exit(f'eco_cones: {path} has an assign, which this reader does not take')
            while t != 'endmodule' and toks[i] != ';':
                i += 1
            i += 1
            continue
        if t in library:
            master = t
            name = toks[i + 1]
            assert toks[i + 2] == '(', (path, name)
            j = i + 3
            conns = {}
            while toks[j] != ')':
                if toks[j] == ',':
                    j += 1
                    continue
                assert toks[j] == '.', (path, name, toks[j])
                pin = toks[j + 1]
                assert toks[j + 2] == '('
                if toks[j + 3] == ')':
                    j += 4
                    continue
                value, j = read_expr(j + 3)
                assert toks[j] == ')', (path, name, pin)
                j += 1
                if len(value) == 1:
                    conns[pin] = value[0]
                else:
                    for k, bit in enumerate(reversed(value)):
                        conns[f'{pin}[{k}]'] = bit
            insts[name] = (master, conns)
            i = j + 2
            continue
        sys.exit(f'eco_cones: {path}: cannot read the token {t!r} at {i}')
    port_bits = {}
    for p, d in ports.items():
        for b in bits(p):
            port_bits[b] = d
    return port_bits, insts


def direction(library, master, pin):
    pins = library[master]['pins']
    if pin in pins:
        return pins[pin]
    base = pin.split('[')[0]
    if base in pins:
        return pins[base]
    sys.exit(f'eco_cones: {master} has no pin {pin}')


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports, self.insts = parse_netlist(path, library)
        self.driver = {}
        for p, d in self.ports.items():
            if d == 'input':
                self.driver[p] = ('port', p)
        for name, (master, conns) in self.insts.items():
            for pin, net in conns.items():
                if direction(library, master, pin) == 'output':
                    if net in self.driver:
                        sys.exit(f'eco_cones: {path}: {net} has two drivers')
                    self.driver[net] = (name, pin)
        self.memo = {}

    def sequential(self, name):
        master = self.insts[name][0]
        return self.library[master]['state'] or master.startswith('RM_')

    def tie(self, name):
        return self.insts[name][0] in ('sg13g2_tiehi', 'sg13g2_tielo')

    def signature(self, net):
        """The structure of a net's fan-in cone as a digest; leaves are named, inner cells are not."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = 'C:' + net
        elif net not in self.driver:
            sys.exit(f'eco_cones: {self.path}: {net} has no driver')
        else:
            inst, pin = self.driver[net]
            if inst == 'port':
                result = 'P:' + pin
            elif self.sequential(inst):
                result = f'R:{inst}.{pin}'
            elif self.tie(inst):
                result = 'T:' + self.insts[inst][0]
            elif family(self.insts[inst][0]) == 'sg13g2_buf':
                result = self.signature(self.insts[inst][1]['A'])
            else:
                master, conns = self.insts[inst]
                parts = [family(master), pin]
                for p in sorted(conns):
                    if direction(self.library, master, p) == 'input':
                        parts.append(p + '=' + self.signature(conns[p]))
                result = 'G:' + hashlib.sha256('|'.join(parts).encode()).hexdigest()[:24]
        self.memo[net] = result
        return result

    def cone(self, net, cells):
        """Add the combinational cells and ties of a net's fan-in cone to cells."""
        if net.startswith("1'b") or net not in self.driver:
            return
        inst, pin = self.driver[net]
        if inst == 'port' or self.sequential(inst) or inst in cells:
            return
        cells.add(inst)
        master, conns = self.insts[inst]
        for p, n in conns.items():
            if direction(self.library, master, p) == 'input':
                self.cone(n, cells)

    def input_pins(self, inst):
        master, conns = self.insts[inst]
        return {p: n for p, n in conns.items() if direction(self.library, master, p) == 'input'}


def family(master):
    """A cell's function without its drive strength: synthesis sizes cells differently from run to run."""
    return re.sub(r'_\d+$', '', master)


def leaf_name(signature):
    return 'leaf_' + hashlib.sha256(signature.encode()).hexdigest()[:16]


def write_cones(netlist, module, points, leaves, out):
    """A module with the cones of the points as outputs and the leaves as inputs."""
    cells = set()
    for _, net in points:
        netlist.cone(net, cells)
    nets = {}

    def name(net):
        if net.startswith("1'b"):
            return net
        signature = netlist.signature(net) if net in netlist.driver else None
        inst, pin = netlist.driver[net]
        if inst == 'port' or netlist.sequential(inst) or netlist.tie(inst):
            leaves.setdefault(leaf_name(signature), signature)
            return leaf_name(signature)
        return nets.setdefault(net, f'n{len(nets)}')

    body = []
    for inst in sorted(cells):
        master, conns = netlist.insts[inst]
        pins = ', '.join(f'.{p}({name(n)})' for p, n in sorted(conns.items()) if '[' not in p)
        body.append(f'  {master} c{len(body)} ({pins});')
    assigns = [f'  assign {point} = {name(net)};' for point, net in points]
    out.append((module, body, assigns, sorted(nets.values())))


def prove_pairs(base, new, pairs, liberty, work):
    """The indices of the pairs (old net, new net) whose cones a SAT run proves equal."""
    import os
    import subprocess
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    points = {f'p{i:06d}': pair for i, pair in enumerate(pairs)}
    old_points = [(p, pair[0]) for p, pair in points.items()]
    new_points = [(p, pair[1]) for p, pair in points.items()]
    leaves = {}
    modules = []
    write_cones(base, 'cones_before', old_points, leaves, modules)
    write_cones(new, 'cones_after', new_points, leaves, modules)
    text = []
    for module, body, assigns, nets in modules:
        ports_list = sorted(leaves) + list(points)
        text.append(f'module {module} ({", ".join(ports_list)});')
        text += [f'  input {leaf};' for leaf in sorted(leaves)]
        text += [f'  output {point};' for point in points]
        text += [f'  wire {net};' for net in nets]
        text += body + assigns + ['endmodule', '']
    with open(f'{work}/cones.v', 'w') as out:
        out.write('\n'.join(text))
    # Map both modules to gates, then let ABC fraig a miter with one output for each point: an output that
    # the SAT sweep reduces to constant 0 is proved equal, any other is taken as changed.
    for module, blif in (('cones_before', 'before'), ('cones_after', 'after')):
        script = [f'read_liberty -ignore_miss_func {lib}' for lib in liberty[:1]]
        script += [f'read_verilog {work}/cones.v', f'hierarchy -check -top {module}', 'flatten', 'opt_clean',
                   'techmap', 'opt -fast', f'write_blif -impltf {work}/{blif}.blif']
        with open(f'{work}/{blif}.ys', 'w') as out:
            out.write('\n'.join(script) + '\n')
        result = subprocess.run(['yosys', '-q', '-l', f'{work}/{blif}.log', '-s', f'{work}/{blif}.ys'],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f'eco_cones: mapping the cones failed, see {work}/{blif}.log')
    abc = (f'miter -m {work}/before.blif {work}/after.blif; strash; fraig -C 100000 -R 4096 -D 4096; '
           f'fraig -C 1000000; write_blif {work}/miter.blif')
    result = subprocess.run(['yosys-abc', '-c', abc], capture_output=True, text=True, cwd=work)
    with open(f'{work}/abc.log', 'w') as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(f'{work}/miter.blif'):
        sys.exit(f'eco_cones: the SAT sweep failed, see {work}/abc.log')
    text = open(f'{work}/miter.blif').read().replace('\\\n', ' ')
    outputs = re.search(r'^\.outputs(.*)$', text, re.M)
    if not outputs:
        sys.exit(f'eco_cones: {work}/miter.blif has no outputs')
    names = outputs.group(1).split()
    if len(names) != len(points):
        sys.exit(f'eco_cones: the miter has {len(names)} outputs for {len(points)} points')
    # ABC keeps the first network's output order, which must be the points' order
    before = open(f'{work}/before.blif').read().replace('\\\n', ' ')
    order = re.search(r'^\.outputs(.*)$', before, re.M).group(1).split()
    if sorted(order) != sorted(points):
        sys.exit(f'eco_cones: {work}/before.blif does not have the points as outputs')
    # An output is proved equal when the sweep leaves it a constant 0: a cover with no cube or the cube ' 0'
    constant = set()
    blocks = re.findall(r'^\.names ([^\n]*)\n((?:[^.\n][^\n]*\n)*)', text, re.M)
    for header, cubes in blocks:
        signals = header.split()
        if len(signals) == 1 and cubes.strip() in ('', '0'):
            constant.add(signals[0])
    unproven = set()
    for i, name in enumerate(names):
        if name not in constant:
            unproven.add(order[i])
    return {int(p[1:]) for p in points if p not in unproven}




def prove_equal(base, new, pins, ports, liberty, work):
    """The register pins and output ports whose old and new cones a SAT run proves equal."""
    names = [f'{inst}/{pin}' for inst, pin in pins] + list(ports)
    pairs = [(base.input_pins(inst)[pin], new.input_pins(inst)[pin]) for inst, pin in pins] + [(p, p) for p in ports]
    return {names[i] for i in prove_pairs(base, new, pairs, liberty, work)}


def simulate(netlist, library, nets, leaf_values, width):
    """Values of nets over random leaf values, one bit a pattern, with each cell's Liberty function."""
    mask = (1 << width) - 1
    values = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = mask if current.endswith('1') else 0
                stack.pop()
                continue
            signature = netlist.signature(current)
            if not signature.startswith('G:') and signature not in ('',):
                if signature not in leaf_values:
                    leaf_values[signature] = random_bits(signature, width)
                values[current] = leaf_values[signature]
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master, conns = netlist.insts[inst]
            function = library[master]['functions'].get(pin)
            if function is None:
                sys.exit(f'eco_cones: {master} has no function for {pin}')
            inputs = {p: n for p, n in conns.items() if direction(library, master, p) == 'input'}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            env = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(expression, {'__builtins__': {}}, env) & mask
            stack.pop()
        return values[net]

    return {net: value(net) for net in nets}


def random_bits(name, width):
    import random
    return random.Random(name).getrandbits(width)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--work', required=True, help='folder for the SAT run')
    parser.add_argument('--layout-netlist', help='the layout\'s netlist: only its cells are used again')
    parser.add_argument('--functional-reuse', action='store_true', help='use again old nets of equal function')
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)

    # Compare each sequential cell's inputs and each output port
    changed_pins = []
    added_seq = []
    removed_seq = []
    for name in sorted(new.insts):
        if not new.sequential(name):
            continue
        if name not in base.insts:
            added_seq.append(name)
            continue
        if family(base.insts[name][0]) != family(new.insts[name][0]):
            sys.exit(f'eco_cones: {name} is a {base.insts[name][0]} before and a {new.insts[name][0]} after')
        old_pins = base.input_pins(name)
        for pin, net in sorted(new.input_pins(name).items()):
            if pin not in old_pins or base.signature(old_pins[pin]) != new.signature(net):
                changed_pins.append((name, pin))
    for name in sorted(base.insts):
        if base.sequential(name) and name not in new.insts:
            removed_seq.append(name)
    changed_ports = []
    added_ports = []
    for port, d in sorted(new.ports.items()):
        if d != 'output':
            continue
        if port not in base.ports:
            added_ports.append(port)
        elif base.signature(port) != new.signature(port):
            changed_ports.append(port)
    removed_ports = sorted(p for p in base.ports if p not in new.ports)
    if removed_ports or removed_seq:
        sys.exit(f'eco_cones: the change removes ports {removed_ports} or registers {removed_seq}, which the stage does not take')
    for port in sorted(p for p, d in new.ports.items() if d == 'input'):
        if port not in base.ports:
            sys.exit(f'eco_cones: the change adds the input {port}, which the stage does not take')

    # Keep only the pins whose function changed
    # Structure differs wherever synthesis chose other cells, so each pin whose structure differs is proved
    # against its old cone by a SAT run; a pin that the run does not prove equal is taken as changed.
    if changed_pins or changed_ports:
        same = prove_equal(base, new, changed_pins, changed_ports, args.liberty, args.work)
        print(f'eco_cones: {len(changed_pins)} register pins and {len(changed_ports)} output ports differ in '
              f'structure, {len(same)} of them proved equal in function')
        structural = len(changed_pins) + len(changed_ports)
        changed_pins = [(i, p) for i, p in changed_pins if f'{i}/{p}' not in same]
        changed_ports = [p for p in changed_ports if p not in same]
    else:
        structural = 0

    # Index the old logic that the new cones can use again
    # A net of the new netlist whose cone has the same structure as a net of the old one, driven by a cell
    # that the layout still holds, is taken from that cell's output and not built again.
    layout_cells = None
    if args.layout_netlist:
        layout_cells = set(re.findall(r'^\s*(?:sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(', open(args.layout_netlist).read(), re.M))
        if not layout_cells:
            sys.exit(f'eco_cones: no cells in {args.layout_netlist}')
    reusable = {}
    for net, (inst, pin) in base.driver.items():
        if inst == 'port' or base.sequential(inst) or base.tie(inst):
            continue
        if layout_cells is not None and inst not in layout_cells:
            continue
        signature = base.signature(net)
        if not signature.startswith('G:'):
            continue
        known = reusable.get(signature)
        if known is None or (family(base.insts[known[0]][0]) == 'sg13g2_buf' and family(base.insts[inst][0]) != 'sg13g2_buf'):
            reusable[signature] = (inst, pin)

    # Gather the new cones, down to registers, ports and reusable old nets
    def gather(equal):
        cells = set()
        reused = {}

        def take(net, top=False):
            if net.startswith("1'b") or net not in new.driver:
                return
            inst, pin = new.driver[net]
            if inst == 'port' or new.sequential(inst) or inst in cells:
                return
            signature = new.signature(net)
            if not top and signature in reusable:
                reused[net] = reusable[signature]
                return
            if not top and net in equal:
                reused[net] = equal[net]
                return
            cells.add(inst)
            master, conns = new.insts[inst]
            for p, n in conns.items():
                if direction(library, master, p) == 'input':
                    take(n)

        for name, pin in changed_pins:
            take(new.input_pins(name)[pin], top=True)
        for name in added_seq:
            for net in new.input_pins(name).values():
                take(net)
        for port in changed_ports + added_ports:
            take(port, top=True)
        return cells, reused

    cells, reused = gather({})

    # Use again old nets of equal function too
    # Synthesis builds the new cones' decoders and muxes with other cells than the old ones, so equal
    # structure finds few of them. Each net of the new cones is simulated with 2,048 random patterns on the
    # leaves, as is every net of the old netlist that the layout still drives; pairs with equal values go to a
    # SAT run, and only the pairs that it proves equal are used.
    structural_cells = len(cells)
    equal = {}
    if args.functional_reuse:
        width = 2048
        leaf_values = {}
        inner_nets = [n for inst in cells for p, n in new.insts[inst][1].items()
                      if direction(library, new.insts[inst][0], p) == 'output']
        candidates = [net for net, (inst, pin) in base.driver.items()
                      if inst != 'port' and not base.sequential(inst) and not base.tie(inst)
                      and (layout_cells is None or inst in layout_cells)]
        old_values = simulate(base, library, candidates, leaf_values, width)
        new_values = simulate(new, library, inner_nets, leaf_values, width)
        by_value = {}
        for net in candidates:
            v = old_values[net]
            if v in (0, (1 << width) - 1):
                continue
            inst = base.driver[net][0]
            known = by_value.get(v)
            if known is None or (family(base.insts[known[0]][0]) == 'sg13g2_buf' and family(base.insts[inst][0]) != 'sg13g2_buf'):
                by_value[v] = (inst, base.driver[net][1], net)
        pairs = []
        for net in inner_nets:
            if new_values[net] in by_value:
                pairs.append((by_value[new_values[net]][2], net))
        proven = prove_pairs(base, new, pairs, args.liberty, args.work + '/reuse') if pairs else set()
        for i in proven:
            old_net, new_net = pairs[i]
            equal[new_net] = base.driver[old_net]
        print(f'eco_cones: {len(inner_nets)} nets in the new cones, {len(pairs)} match an old net in simulation, '
              f'{len(proven)} proved equal')
        cells, reused = gather(equal)

    # Name the new cells and nets
    def cell_name(inst):
        return args.prefix + re.sub(r'[^A-Za-z0-9_]', '_', inst).strip('_')

    inner = {}
    for inst in cells:
        master, conns = new.insts[inst]
        for p, n in conns.items():
            if direction(library, master, p) == 'output':
                inner[n] = args.prefix + 'n_' + re.sub(r'[^A-Za-z0-9_]', '_', n).strip('_')
    for inst in added_seq:
        master, conns = new.insts[inst]
        for p, n in conns.items():
            if direction(library, master, p) == 'output':
                inner[n] = args.prefix + 'n_' + re.sub(r'[^A-Za-z0-9_]', '_', n).strip('_')

    def reference(net):
        """Where a net comes from: a new net, a register's output, a port or a constant."""
        if net in inner:
            return f'net {inner[net]}'
        if net in reused:
            return f'pin {tcl_word(reused[net][0])} {reused[net][1]}'
        if net.startswith("1'b"):
            return f'const {net[-1]}'
        inst, pin = new.driver[net]
        if inst == 'port':
            return f'port {pin}'
        return f'pin {tcl_word(inst)} {pin}'

    lines = [
        '# Edits of the functional ECO, written by scripts/eco_cones.py. Do not edit.',
        f'# Before: {args.base}',
        f'# After: {args.new}',
    ]
    for inst in sorted(cells):
        master = new.insts[inst][0]
        lines.append(f'eco_cell {cell_name(inst)} {master} {tcl_word(inst)}')
    for inst in added_seq:
        master = new.insts[inst][0]
        lines.append(f'eco_register {tcl_word(inst)} {master}')
    for net, name in sorted(inner.items(), key=lambda item: item[1]):
        lines.append(f'eco_net {name}')
    for inst in sorted(cells):
        master, conns = new.insts[inst]
        for p, n in sorted(conns.items()):
            lines.append(f'eco_connect {cell_name(inst)} {p} {reference(n)}')
    for inst in added_seq:
        master, conns = new.insts[inst]
        for p, n in sorted(conns.items()):
            if direction(library, master, p) == 'output':
                lines.append(f'eco_connect {tcl_word(inst)} {p} net {inner[n]}')
            else:
                lines.append(f'eco_connect {tcl_word(inst)} {p} {reference(n)}')
    for inst, pin in changed_pins:
        lines.append(f'eco_rewire {tcl_word(inst)} {pin} {reference(new.input_pins(inst)[pin])}')
    for port in added_ports:
        lines.append(f'eco_output {port} {reference(port)}')
    for port in changed_ports:
        lines.append(f'eco_rewire_output {port} {reference(port)}')
    with open(args.edits, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    summary = {
        'base': args.base,
        'new': args.new,
        'changed_pins': [f'{i}/{p}' for i, p in changed_pins],
        'added_registers': added_seq,
        'added_ports': added_ports,
        'changed_ports': changed_ports,
        'structural_differences': structural,
        'reused_nets': len(reused),
        'cells_with_structural_reuse_only': structural_cells,
        'added_cells': {cell_name(i): new.insts[i][0] for i in sorted(cells)},
        'base_cells': len(base.insts),
        'new_cells': len(new.insts),
    }
    with open(args.summary, 'w') as out:
        json.dump(summary, out, indent=1)
    print(f'eco_cones: {len(changed_pins)} register pins changed, {len(added_seq)} registers and gates added, '
          f'{len(added_ports)} ports added, {len(changed_ports)} output ports changed, {len(cells)} cells in the new cones')


if __name__ == '__main__':
    main()
