#!/usr/bin/env python3
# Scan check

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_")
SPARE = "spare_"
SPARE_FLOP = re.compile(r"^(spare_(pix|cfg)_\w+)_flop[01]$")
SPARE_TIED_PINS = ("D", "SCD", "SCE", "RESET_B")
SPARE_CLOCKS = {"pix": "clk_pix", "cfg": "clk_cfg"}
# One pin connection: a net, an escaped net, a constant, nothing, or a concatenation
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[\w\[\]']*)\s*\)\s*(?:,|$)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


# Read the top module's ports, cells, net drivers and the nets that something reads
# Every statement must be a module header, a declaration, an assignment or a cell, and every pin
# connection a net, a constant or a concatenation of them; anything else stops the check.
def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", netlist.read()), flags=re.S)

    instances = {}
    drivers = {}
    ports = set()
    readers = set()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise ValueError(f"{path} holds more than one module")
            continue
        if keyword in ("output", "inout", "wire"):
            declared = re.match(r"^(output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement)
            if not declared:
                raise ValueError(f"{path}: cannot read the declaration '{statement[:80]}'")
            # Output ports count as readers of their nets
            if keyword != "wire":
                _, high, low, port = declared.groups()
                if high:
                    high, low = int(high), int(low)
                    readers.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    readers.add(net_name(port))
            continue
        if keyword == "input":
            port = re.match(r"^input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
            if not port:
                raise ValueError(f"{path}: cannot read the declaration '{statement[:80]}'")
            if port.group(1):
                high, low = int(port.group(1)), int(port.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{port.group(3)}[{bit}]")
            else:
                ports.add(port.group(3))
            continue
        if keyword == "assign":
            assign = re.match(r"^assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s*|[\w\[\]']+)$", statement)
            if not assign:
                raise ValueError(f"{path}: cannot read the assignment '{statement[:80]}'")
            target = net_name(assign.group(1))
            if target in drivers or target in ports:
                raise ValueError(f"{path}: net {target} has two drivers")
            drivers[target] = ("assign", "", net_name(assign.group(2)))
            readers.add(net_name(assign.group(2)))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
        name = net_name(cell.group(2))
        if name in instances:
            raise ValueError(f"{path}: cell {name} appears twice")
        pins = {}
        body = cell.group(3)
        position = 0
        while body[position:].strip():
            connection = PIN.match(body, position)
            if not connection:
                raise ValueError(f"{path}: cannot read the pins of cell {name} from "
                                 f"'{' '.join(body[position:position + 60].split())}'")
            position = connection.end()
            pin, text = connection.group(1), connection.group(2)
            if text.startswith("{"):
                nets = [net_name(part) for part in text[1:-1].split(",")]
                if not all(nets):
                    raise ValueError(f"{path}: cannot read pin {pin} of cell {name}")
                pins[pin] = tuple(nets)
            elif text.strip():
                nets = [net_name(text)]
                pins[pin] = nets[0]
            else:
                nets = []
            if pin in pins and pin in OUTPUT_PINS:
                for net in nets:
                    if net in drivers or net in ports:
                        raise ValueError(f"{path}: net {net} has two drivers, one of them {name} pin {pin}")
                    drivers[net] = (name, pin, None)
            elif pin in pins:
                readers.update(nets)
        instances[name] = (cell.group(1), pins)
    if modules != 1:
        raise ValueError(f"{path} holds no module")
    return instances, drivers, ports, readers


# A pin's single net, or None where it is open; a bus on the pin stops the check
def pin_net(name, pins, pin):
    net = pins.get(pin)
    if isinstance(net, tuple):
        raise ValueError(f"cell {name} has a bus on pin {pin}")
    return net


# Follow a clock net back through buffers, delay cells, inverters and clock gates to its port
# Returns the port or None, the number of inverters passed, and where the trace stopped. Results are kept
# per net, since the flops of one gate or leaf share the trace.
def clock_source(net, instances, drivers, ports, known):
    passed = []
    result = None
    while result is None:
        if net in known:
            result = known[net]
            break
        passed.append(net)
        if net is None:
            result = (None, 0, "an open pin")
        elif net in ports:
            result = (net, 0, f"port {net}")
        elif net not in drivers:
            result = (None, 0, f"net {net}, which has no driver")
        elif len(passed) > 1000:
            result = (None, 0, f"net {net}, after 1000 cells")
        else:
            name, pin, source = drivers[net]
            if name == "assign":
                net = source
                continue
            cell, pins = instances[name]
            if PASS_THROUGH.match(cell) and pin == "X":
                net = pin_net(name, pins, "A")
            elif INVERTER.match(cell) and pin == "Y":
                net = pin_net(name, pins, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pin_net(name, pins, "CLK")
            else:
                result = (None, 0, f"{cell} {name} pin {pin}")
    # Count the inverters from each net passed to the source
    port, inversions, stop = result
    for net in reversed(passed):
        if net is not None and net in drivers and drivers[net][0] != "assign" and \
                INVERTER.match(instances[drivers[net][0]][0]):
            inversions += 1
        known[net] = (port, inversions, stop)
    return known[passed[0]] if passed else result


# Name of the RTL clock gate that a gate of the layout stands for: its own, or a clone's less _clone<k>
def rtl_gate(name):
    return re.sub(r"_clone[1-9][0-9]*$", "", name)


# Follow a data net back through buffers, delay cells and inverters to a port
# Returns the port or None, the number of inverters passed, and where the trace stopped.
def data_source(net, instances, drivers, ports):
    inversions = 0
    for _ in range(1000):
        if net is None:
            return None, inversions, "an open pin"
        if net in ports:
            return net, inversions, f"port {net}"
        if net not in drivers:
            return None, inversions, f"net {net}, which has no driver"
        name, pin, source = drivers[net]
        if name == "assign":
            net = source
            continue
        cell, pins = instances[name]
        if PASS_THROUGH.match(cell) and pin == "X":
            net = pin_net(name, pins, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = pin_net(name, pins, "A")
        else:
            return None, inversions, f"{cell} {name} pin {pin}"
    return None, inversions, f"net {net}, after 1000 cells"


# Check every clock gate's test enable and every clone's clock against its RTL gate
# Every gate, clone or not, must take SCE from the scan_en port, so that each one is open in shift.
# Returns the RTL gates with their clone counts, and a list of faults.
def gate_faults(instances, drivers, ports, known):
    gates = {name: pins for name, (cell, pins) in instances.items() if CLOCK_GATE.match(cell)}
    clones = {}
    faults = []
    for name, pins in sorted(gates.items()):
        rtl = rtl_gate(name)
        if rtl != name:
            clones[rtl] = clones.get(rtl, 0) + 1
            if rtl not in gates:
                faults.append(f"clock gate {name} is a clone of {rtl}, which the netlist does not hold")
                continue
            clock = clock_source(pin_net(name, pins, "CLK"), instances, drivers, ports, known)[0]
            rtl_clock = clock_source(pin_net(rtl, gates[rtl], "CLK"), instances, drivers, ports, known)[0]
            if clock != rtl_clock:
                faults.append(f"clock gate {name} is clocked from {clock or 'no port'}, its RTL gate {rtl} from "
                              f"{rtl_clock or 'no port'}")
        port, inversions, stop = data_source(pin_net(name, pins, "SCE"), instances, drivers, ports)
        if port != "scan_en" or inversions % 2:
            faults.append(f"clock gate {name}{' (a clone of ' + rtl + ')' if rtl != name else ''} takes SCE from "
                          f"{stop} through {inversions} inverters, not from port scan_en")
    rtl_gates = {rtl_gate(name) for name in gates}
    return {rtl: clones.get(rtl, 0) for rtl in sorted(rtl_gates)}, faults


# Read each chain's clock port from the constraints
# scan_in[i] and scan_out[i] are timed against one clock, whose port create_clock names. Lines that set
# port delays must be read in full; a clock or port variable that is not found stops the check.
def declared_clocks(paths):
    clock_ports = {}
    clock_variables = {}
    port_variables = {}
    delays = {}
    for path in paths:
        with open(path) as sdc:
            lines = sdc.read().replace("\\\n", " ").splitlines()
        for number, line in enumerate(lines, 1):
            line = line.strip()
            where = f"{path} line {number}"
            if not line or line.startswith("#"):
                continue
            command = line.split()[0]
            if command == "create_clock":
                clock = re.match(r"^create_clock\s+-name\s+(\w+)\s+.*\[get_ports\s+(\w+)\]$", line)
                if not clock:
                    raise ValueError(f"{where}: cannot read '{line}'")
                clock_ports[clock.group(1)] = clock.group(2)
            elif command == "set":
                clock = re.match(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$", line)
                ports = re.match(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^{}]*\}|\S+)\]$", line)
                if clock:
                    clock_variables[clock.group(1)] = clock.group(2)
                elif ports:
                    port_variables[ports.group(1)] = ports.group(2).strip("{}").split()
            elif command in ("set_input_delay", "set_output_delay"):
                delay = re.match(r"^set_(input|output)_delay\s+(?:\{\*\}\$(\w+)|-clock\s+(\w+))\s+"
                                 r"(?:-max\s+|-min\s+)?\S+\s+(?:\[get_ports\s+(\{[^{}]*\}|\S+)\]|\$(\w+))$", line)
                if not delay:
                    raise ValueError(f"{where}: cannot read '{line}'")
                direction, variable, clock, listed, listed_variable = delay.groups()
                if variable:
                    if variable not in clock_variables:
                        raise ValueError(f"{where}: clock variable {variable} is not set")
                    clock = clock_variables[variable]
                if listed_variable:
                    if listed_variable not in port_variables:
                        raise ValueError(f"{where}: port variable {listed_variable} is not set")
                    patterns = port_variables[listed_variable]
                else:
                    patterns = listed.strip("{}").split()
                for pattern in patterns:
                    delays.setdefault(direction, []).append((pattern, clock))

    # Match each scan port against the delay patterns, where * and ? are the only wildcards
    chain_ports = {}
    for index in range(CHAINS):
        clocks = set()
        for direction, port in (("input", f"scan_in[{index}]"), ("output", f"scan_out[{index}]")):
            found = {clock for pattern, clock in delays.get(direction, [])
                     if re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), port)}
            if not found:
                raise ValueError(f"chain {index}: the constraints set no {direction} delay on {port}")
            clocks |= found
        if len(clocks) != 1:
            raise ValueError(f"chain {index}: its ports are timed against {sorted(clocks)}, not one clock")
        clock = clocks.pop()
        if clock not in clock_ports:
            raise ValueError(f"chain {index}: clock {clock} has no create_clock on a port")
        chain_ports[index] = clock_ports[clock]
    return chain_ports


# Walk back from scan_out through the flops' scan inputs to scan_in
def trace_chain(index, instances, drivers, ports):
    net = f"scan_out[{index}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        if net is None:
            raise ValueError(f"chain {index} ends on an unconnected pin after {len(flops)} flops")
        if net in ports:
            if net != f"scan_in[{index}]":
                raise ValueError(f"chain {index} starts at port {net}")
            break
        if net in seen:
            raise ValueError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {index}: net {net} has no driver")
        name, pin, source = drivers[net]
        if name == "assign":
            net = source
            continue
        cell, pins = instances[name]
        if name.startswith(SPARE):
            raise ValueError(f"chain {index}: spare {cell} {name} sits on the chain, "
                             f"{len(flops)} flops before scan_out[{index}]")
        if PASS_THROUGH.match(cell):
            net = pin_net(name, pins, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pin_net(name, pins, "A")
        elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            flops.append(name)
            if pin == "Q_N":
                inverted = not inverted
            net = pin_net(name, pins, "SCD")
        else:
            raise ValueError(f"chain {index}: net {net} is driven by {cell} {name} pin {pin}")
    flops.reverse()
    return flops, inverted


# Check one spare flop: data, scan and reset inputs on its group's tielo, outputs driving nothing, and the
# clock from its domain's port. Returns the clock port and a list of faults.
def spare_flop_faults(name, instances, drivers, ports, readers, known):
    cell, pins = instances[name]
    match = SPARE_FLOP.match(name)
    if not match:
        return None, [f"spare flop {name} ({cell}) is not named spare_<pix|cfg>_<site>_flop<0|1>"]
    group, domain = match.groups()
    faults = []
    for pin in SPARE_TIED_PINS:
        net = pin_net(name, pins, pin)
        driver = drivers.get(net) if net is not None else None
        if driver is None or driver[0] != f"{group}_tie" or instances[driver[0]][0] != "sg13g2_tielo":
            faults.append(f"spare flop {name} pin {pin} is on "
                          f"{'no net' if net is None else 'net ' + net}, not on its group's tielo {group}_tie")
    for pin in ("Q", "Q_N"):
        net = pin_net(name, pins, pin)
        if net is not None and net in readers:
            faults.append(f"spare flop {name} pin {pin} drives net {net}")
    port, _, stop = clock_source(pin_net(name, pins, "CLK"), instances, drivers, ports, known)
    if port != SPARE_CLOCKS[domain]:
        faults.append(f"spare flop {name} is clocked from "
                      f"{'port ' + port if port else 'no port (trace stops at ' + stop + ')'}, "
                      f"its domain's clock is {SPARE_CLOCKS[domain]}")
    return port, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints that create the clocks and time the scan ports")
    args = parser.parse_args()

    for path in [args.netlist] + args.sdc:
        if not os.path.isfile(path):
            print(f"scan check: FAIL, {path} is missing")
            return 1
    simulate = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulate:
        print("scan check: FAIL, SIMULATE names no simulator")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Each chain's clock as the constraints declare it
    try:
        expected = declared_clocks(args.sdc)
    except ValueError as error:
        print(f"scan check: FAIL, {error}")
        return 1
    print("scan check: declared clocks " + ", ".join(f"chain {index} {port}" for index, port in expected.items()))

    # Trace the chains in the netlist
    print(f"scan check: reading {args.netlist}")
    try:
        instances, drivers, ports, readers = read_netlist(args.netlist)
    except ValueError as error:
        print(f"scan check: FAIL, {error}")
        return 1
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    spare_flops = {name for name in scan_flops if name.startswith(SPARE)}
    functional_flops = scan_flops - spare_flops
    spares = sum(1 for name in instances if name.startswith(SPARE))
    print(f"scan check: {len(instances)} cells, {len(scan_flops)} scan flops, "
          f"{len(functional_flops)} functional and {len(spare_flops)} spare, {spares} spare cells in all")
    for port in set(expected.values()):
        if port not in ports:
            print(f"scan check: FAIL, the netlist has no input port {port}")
            return 1
    failures = []
    known = {}

    # Check the clock gates' test enables, each clone counted as its RTL gate
    try:
        rtl_gates, faults = gate_faults(instances, drivers, ports, known)
    except ValueError as error:
        rtl_gates, faults = {}, [str(error)]
    print(f"scan check: {len(rtl_gates)} RTL clock gates with {sum(rtl_gates.values())} clones, "
          f"{len(faults)} faults of test enable or clock")
    failures += faults[:10]
    if len(faults) > 10:
        failures.append(f"{len(faults) - 10} more clock gate faults")
    if not rtl_gates:
        failures.append("the netlist holds no clock gate")

    # Check each spare flop's ties, outputs and clock
    spare_ports = {}
    spare_faults = []
    for name in sorted(spare_flops):
        try:
            port, faults = spare_flop_faults(name, instances, drivers, ports, readers, known)
        except ValueError as error:
            port, faults = None, [str(error)]
        spare_ports[name] = port
        spare_faults += faults
    with open(os.path.join(args.out, "spare_flops.txt"), "w") as listing:
        listing.write(f"# {len(spare_flops)} spare flops, clock port\n")
        listing.writelines(f"{name} {spare_ports[name] or '-'}\n" for name in sorted(spare_flops))
    if spare_flops:
        by_port = {}
        for port in spare_ports.values():
            by_port[port] = by_port.get(port, 0) + 1
        print(f"scan check: {len(spare_flops)} spare flops, "
              + ", ".join(f"{count} on {port or 'no port'}" for port, count in sorted(by_port.items(), key=str))
              + f", {len(spare_faults)} faults (list in {os.path.join(args.out, 'spare_flops.txt')})")
    failures += spare_faults[:10]
    if len(spare_faults) > 10:
        failures.append(f"{len(spare_faults) - 10} more spare flop faults")

    chains = []
    for index in range(CHAINS):
        try:
            flops, inverted = trace_chain(index, instances, drivers, ports)
        except ValueError as error:
            print(f"scan check: chain {index} not traced")
            failures.append(str(error))
            chains.append(([], False))
            continue
        chains.append((flops, inverted))

        # Every flop of the chain is clocked from the chain's port
        wrong = []
        inverted_clocks = 0
        for name in flops:
            try:
                port, inversions, stop = clock_source(pin_net(name, instances[name][1], "CLK"),
                                                      instances, drivers, ports, known)
            except ValueError as error:
                port, inversions, stop = None, 0, str(error)
            if port != expected[index]:
                wrong.append(f"chain {index}: flop {name} is clocked from "
                             f"{'port ' + port if port else 'no port (trace stops at ' + stop + ')'}, "
                             f"the chain's clock is {expected[index]}")
            else:
                inverted_clocks += inversions % 2
        print(f"scan check: chain {index} traced, {len(flops)} flops, "
              f"{len(flops) - len(wrong)} clocked from {expected[index]}, {len(wrong)} from elsewhere"
              f"{f', {inverted_clocks} on the inverted clock' if inverted_clocks else ''}"
              f"{', inverted' if inverted else ''}")
        failures += wrong[:10]
        if len(wrong) > 10:
            failures.append(f"chain {index}: {len(wrong) - 10} more flops clocked from elsewhere")

    # Every functional scan flop sits on exactly one chain
    # A spare met on a chain has already stopped that chain's trace.
    chained = [name for flops, _ in chains for name in flops]
    repeated = len(chained) - len(set(chained))
    missing = functional_flops - set(chained)
    if repeated:
        failures.append(f"{repeated} flops sit on two chains")
    if missing:
        failures.append(f"{len(missing)} functional scan flops sit on no chain, such as {sorted(missing)[0]}")
    print(f"scan check: {len(set(chained) & functional_flops)} of {len(functional_flops)} functional scan flops "
          f"on the traced chains")

    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        for index, (flops, inverted) in enumerate(chains):
            listing.write(f"# chain {index}, {len(flops)} flops, clock {expected[index]}, inverted {int(inverted)}\n")
            listing.writelines(f"{index} {position} {name}\n" for position, name in enumerate(flops))
    if failures or any(not flops for flops, _ in chains):
        for failure in failures:
            print(f"scan check: FAIL {failure}")
        print("scan check: FAIL before simulation")
        return 1

    # Shift through all chains in the simulator
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as files:
        files.writelines(f"{os.path.abspath(path)}\n" for path in args.models + [args.netlist, args.bench])
    plusargs = []
    for index, (flops, inverted) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={int(inverted)}"]
    command = simulate + ["-f", file_list, "--top", "scan_shift_tb"] + plusargs
    print("scan check: simulating, " + " ".join(plusargs))
    log_path = os.path.join(args.out, "simulation.log")
    verdicts = {}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            result = re.match(r"^chain (\d+): length (\d+), (\d+) bits checked, (PASS|FAIL)", line)
            if result:
                verdicts[int(result.group(1))] = (int(result.group(2)), result.group(4))
        status = process.wait()

    # Judge the run from its exit status and every chain's verdict
    passed = status == 0 and len(verdicts) == CHAINS
    for index, (flops, _) in enumerate(chains):
        length, verdict = verdicts.get(index, (None, "no verdict"))
        if length != len(flops) or verdict != "PASS":
            passed = False
        print(f"scan check: chain {index}, {len(flops)} flops, {verdict}")
    print(f"scan check: {'PASS' if passed else 'FAIL'} (simulator exit {status}, log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
