#!/usr/bin/env python3
"""Finished LEF abstract of the block"""
import argparse
import re
import sys

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def fail(message):
    sys.exit(f"abstract: FAIL {message}")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", re.search(r"^COMPONENTS.*?^END COMPONENTS", text,
                                                                  re.S | re.M).group(0), re.M))

    # Pins with their layer and shape, and the cell pins on each port's net
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = block.split()[0]
        shapes = []
        for port in re.split(r"\+ PORT", block):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            if place.group(3) != "N":
                fail(f"pin {name} is placed {place.group(3)}; only N is handled")
            x, y = int(place.group(1)), int(place.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            shapes.append((layer.group(1), ((box[0] + x) / units, (box[1] + y) / units,
                                            (box[2] + x) / units, (box[3] + y) / units)))
        pins[name] = {"direction": re.search(r"\+ DIRECTION (\w+)", block).group(1), "shapes": shapes}

    connections = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if any(inst == "PIN" for inst, _ in terms):
            for inst, port in terms:
                if inst == "PIN":
                    connections[port] = [(components[i], p) for i, p in terms if i != "PIN"]
    return die, pins, connections


# Gate and diffusion area of every cell pin, from the cell and macro LEFs
def read_antenna_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                gate = [float(v) for v in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin_body)]
                diff = [float(v) for v in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin_body)]
                areas[(macro, pin)] = (max(gate, default=0.0), max(diff, default=0.0))
    return areas


def shift_rect(line, dx, dy):
    match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line)
    x0, y0, x1, y1 = (float(v) for v in match.groups()[1:5])
    return f"{match.group(1)}{x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f}{match.group(6)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("def_file")
    parser.add_argument("out_lef")
    parser.add_argument("--cells", nargs="+", required=True, help="LEF files of the cells and macros")
    args = parser.parse_args()

    die, pins, connections = read_def(args.def_file)
    areas = read_antenna_areas(args.cells)
    dx, dy = -die[0], -die[1]
    width, height = die[2] - die[0], die[3] - die[1]
    lines = open(args.raw_lef).read().splitlines()

    # Split the raw abstract into its header, pins and the end
    start = next(i for i, line in enumerate(lines) if line.startswith("MACRO "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END ") and not line.startswith("END UNITS")
               and i > start and line.split()[1] == lines[start].split()[1])
    macro = lines[start].split()[1]
    blocks, current = [], None
    for line in lines[start + 1:end]:
        pin_start = re.match(r"\s*PIN (\S+)", line)
        if pin_start:
            current = {"name": pin_start.group(1), "lines": [line]}
            blocks.append(current)
        elif current is not None:
            current["lines"].append(line)
            if re.match(rf"\s*END {re.escape(current['name'])}\s*$", line):
                current = None
    found = {block["name"] for block in blocks}
    if found != set(pins):
        fail(f"pins differ from the DEF: missing {sorted(set(pins) - found)[:5]}, extra {sorted(found - set(pins))[:5]}")

    # Rewrite each pin: shapes moved to the outline's origin, antenna areas from the cells it reaches
    out = lines[:start] + [f"MACRO {macro}", "  CLASS BLOCK ;", f"  ORIGIN 0 0 ;",
                           f"  FOREIGN {macro} {dx:.3f} {dy:.3f} ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
    worst_gate = worst_diff = 0.0
    counts = {"gate": 0, "diff": 0}
    for block in blocks:
        name = block["name"]
        pin = pins[name]
        layers = [layer for layer, _ in pin["shapes"]]
        gate = diff = 0.0
        for master, term in connections.get(name, []):
            if (master, term) not in areas:
                fail(f"{master}/{term} on {name} is in no LEF given")
            gate += areas[(master, term)][0]
            diff += areas[(master, term)][1]
        if name not in ("VDD", "VSS") and not connections.get(name):
            fail(f"port {name} reaches no cell in the DEF")
        tool_gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA ([\d.]+)", "\n".join(block["lines"])))
        tool_diff = sum(float(v) for v in re.findall(r"ANTENNADIFFAREA ([\d.]+)", "\n".join(block["lines"])))
        worst_gate = max(worst_gate, abs(tool_gate - gate))
        worst_diff = max(worst_diff, abs(tool_diff - diff))

        written = []
        for line in block["lines"]:
            if re.match(r"\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAMODEL)\b", line):
                continue
            if re.match(r"\s*RECT\b", line):
                line = shift_rect(line, dx, dy)
            written.append(line)
            if re.match(r"\s*USE\s", line) and name not in ("VDD", "VSS"):
                if diff > 0:
                    written.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layers[0]} ;")
                    counts["diff"] += 1
                if gate > 0:
                    written.append("    ANTENNAMODEL OXIDE1 ;")
                    written.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layers[0]} ;")
                    counts["gate"] += 1
        if pin["direction"] == "INPUT" and gate == 0:
            fail(f"input {name} reaches no gate")
        if pin["direction"] == "OUTPUT" and diff == 0:
            fail(f"output {name} has no driver with a diffusion area")
        out.extend(written)

    # Block Metal1 to Metal5 and TopMetal1 over the whole outline; TopMetal2 stays free
    out.append("  OBS")
    for layer in BLOCKED_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
    out.append("  END")
    out.extend(lines[end:])
    open(args.out_lef, "w").write("\n".join(out) + "\n")

    # Check the written pins against the DEF
    text = "\n".join(out)
    for name, pin in pins.items():
        body = re.search(rf"^\s*PIN {re.escape(name)}\n(.*?)^\s*END {re.escape(name)}$", text, re.S | re.M).group(1)
        written = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        expected = [(layer, tuple(f"{v + (dx if i % 2 == 0 else dy):.3f}" for i, v in enumerate(box)))
                    for layer, box in pin["shapes"]]
        if sorted((layer, tuple(box)) for layer, *box in written) != sorted(expected):
            fail(f"pin {name} shapes differ from the DEF")
    supply = {name: len(pins[name]["shapes"]) for name in ("VDD", "VSS")}
    if any(pins[name]["shapes"][0][0] != "TopMetal1" for name in supply) or supply != {"VDD": 5, "VSS": 5}:
        fail(f"supply taps are not five TopMetal1 shapes each: {supply}")

    print(f"abstract: outline {width:.3f} x {height:.3f} um, GDS origin at {dx:.3f} {dy:.3f}")
    print(f"abstract: {len(pins)} pins, VDD and VSS with {supply['VDD']} and {supply['VSS']} TopMetal1 taps")
    print(f"abstract: ANTENNAGATEAREA on {counts['gate']} pins, ANTENNADIFFAREA on {counts['diff']} pins")
    print(f"abstract: largest difference from the layout tool's own figures: gate {worst_gate:.4f} um2,"
          f" diffusion {worst_diff:.4f} um2")
    print(f"abstract: obstructions on {', '.join(BLOCKED_LAYERS)} over the outline")
    print(f"abstract: wrote {args.out_lef}")


if __name__ == "__main__":
    main()
