#!/usr/bin/env python3
"""DEF steps of the metal-only change's routing.

hold:   writes a copy of the changed layout's DEF in which every net that the change did not touch is held:
        it becomes a special net whose wiring is the same shapes, as rectangles and vias, so that the router
        keeps it as it is and routes only the touched nets around it.
splice: writes the changed layout: the changed DEF with the touched nets' records taken from the routed copy.
        Every other line stays as the changed DEF has it, which is the base's text for every net that was not
        touched.
compare: lists the nets whose record differs between two DEFs, each with its reason, and stops if a net
        differs that has the same connections in both and is not listed with a cause, or if anything outside
        the NETS section differs.

The DEF is the one that the layout stages write: regular wiring with paths, vias and RECT patches, the default
wire width of each layer, and the default extension of half a width at each end of a segment.
"""
import argparse
import re
import sys

# Default wire widths of the routing layers, in database units, read from the technology LEF
def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    kind = None
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1].rstrip(";")
        elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
            widths[layer] = round(float(words[1].rstrip(";")) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    if not widths:
        sys.exit("no routing layer widths in " + tech_lef)
    return widths


def split_def(path):
    """Head (through the NETS line), net records in order, and tail (from END NETS)."""
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(path + " has no NETS section")
    nets_line_end = text.index("\n", start + 1)
    head = text[:nets_line_end + 1]
    body = text[nets_line_end + 1:end + 1]
    tail = text[end + 1:]
    records = {}
    order = []
    current = None
    for line in body.split("\n"):
        if line.startswith("    - "):
            name = line[6:].split(" ", 1)[0]
            if name in records:
                sys.exit(path + " has the net " + name + " twice")
            current = [line]
            records[name] = current
            order.append(name)
        elif line.strip():
            if current is None:
                sys.exit(path + ": wiring before the first net")
            current.append(line)
    return head, records, order, tail


def units_of(head):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not match:
        sys.exit("the DEF gives no units")
    return int(match.group(1))


def via_layers(head, tech_lef):
    """Bottom and top layer of each via that the DEF or the technology LEF defines."""
    layers = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", head, re.M):
        layers[match.group(1)] = (match.group(2), match.group(3))
    via = None
    found = []
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            via, found = words[1], []
        elif via and len(words) >= 2 and words[0] == "LAYER":
            found.append(words[1].rstrip(";"))
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            metals = [layer for layer in found if not layer.startswith(("Via", "TopVia", "Cont"))]
            if len(metals) == 2:
                layers[via] = (metals[0], metals[1])
            via = None
    return layers


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def wiring_shapes(record, widths, vias, name):
    """The shapes of a net's regular wiring: ('rect', layer, x1, y1, x2, y2) and ('via', layer, name, x, y)."""
    text = " ".join(record[1:]) if len(record) > 1 else ""
    first = record[0]
    if "+ ROUTED" in first or "+ FIXED" in first or "+ COVER" in first:
        text = first[first.index("+ "):] + " " + text
    tokens = TOKEN.findall(text)
    shapes = []
    i = 0
    layer = None
    point = None
    in_wiring = False
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER"):
            in_wiring = True
            layer = tokens[i + 2]
            point = None
            i += 3
            continue
        if token == "+":
            in_wiring = False
            i += 1
            continue
        if not in_wiring:
            i += 1
            continue
        if token == "NEW":
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if token in ("TAPER",):
            i += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            sys.exit("net %s: wiring keyword %s is not handled" % (name, token))
        if token == "VIRTUAL":
            sys.exit("net %s: virtual wiring is not handled" % name)
        if token == ";":
            in_wiring = False
            i += 1
            continue
        if token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")" or point is None:
                sys.exit("net %s: a RECT that cannot be read" % name)
            dx1, dy1, dx2, dy2 = (int(tokens[i + k]) for k in range(2, 6))
            shapes.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            i += 7
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                sys.exit("net %s: a point that cannot be read" % name)
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                sys.exit("net %s: a point with its own extension is not handled" % name)
            if point is not None:
                if layer not in widths:
                    sys.exit("net %s: no width for layer %s" % (name, layer))
                half = widths[layer] // 2
                if x != point[0] and y != point[1]:
                    sys.exit("net %s: a diagonal segment" % name)
                shapes.append(("rect", layer, min(x, point[0]) - half, min(y, point[1]) - half,
                               max(x, point[0]) + half, max(y, point[1]) + half))
            point = (x, y)
            i = close + 1
            continue
        # A via at the current point; the path goes on at its other layer
        if token not in vias:
            sys.exit("net %s: unknown via or keyword %s" % (name, token))
        if point is None:
            sys.exit("net %s: a via without a point" % name)
        bottom, top = vias[token]
        shapes.append(("via", layer, token, point[0], point[1]))
        layer = top if layer == bottom else bottom
        i += 1
    return shapes


def held_record(record, shapes):
    """A special net's record with the same connections and use, and the shapes as rectangles and vias."""
    text = " ".join(line.strip() for line in record)
    if not text.startswith("- "):
        sys.exit("a net record that cannot be read: " + record[0])
    connections = text[2:].split(" + ", 1)[0].rstrip(" ;")
    match = re.search(r"\+ USE (\w+)", text)
    out = ["    - " + connections + (" + USE " + match.group(1) if match else "")]
    routed = False
    for shape in shapes:
        if shape[0] == "via":
            _, layer, via, x, y = shape
            out.append("      %s %s 0 ( %d %d ) %s" % ("NEW" if routed else "+ ROUTED", layer, x, y, via))
            routed = True
    for shape in shapes:
        if shape[0] == "rect":
            _, layer, x1, y1, x2, y2 = shape
            # The database takes a special rectangle only if its width or its height is even. A patch whose
            # width and height are both odd is written as two overlapping rectangles one unit narrower (or
            # lower), which cover it exactly.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                if x2 - x1 > 1:
                    pieces = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
                else:
                    pieces = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
            else:
                pieces = [(x1, y1, x2, y2)]
            for piece in pieces:
                out.append("      + RECT %s ( %d %d ) ( %d %d )" % ((layer,) + piece))
    out[-1] = out[-1] + " ;"
    return out


def hold(args):
    head, records, order, tail = split_def(args.changed)
    touched = set(open(args.touched).read().split())
    missing = touched - set(records)
    if missing:
        sys.exit("touched nets missing from the DEF: " + " ".join(sorted(missing)))
    units = units_of(head)
    widths = layer_widths(args.tech_lef, units)
    vias = via_layers(head, args.tech_lef)
    held = []
    shapes_total = 0
    for name in order:
        if name in touched:
            continue
        shapes = wiring_shapes(records[name], widths, vias, name)
        shapes_total += len(shapes)
        held.append(held_record(records[name], shapes))
    # The held nets join the special nets; the touched nets stay regular
    special = head.rfind("\nSPECIALNETS ")
    special_end = head.find("\nEND SPECIALNETS", special)
    if special < 0 or special_end < 0:
        sys.exit(args.changed + " has no SPECIALNETS section before NETS")
    count_line_end = head.index("\n", special + 1)
    count = int(head[special + 1:count_line_end].split()[1])
    nets_line = head.rfind("\nNETS ")
    new_head = (head[:special + 1] + "SPECIALNETS %d ;\n" % (count + len(held)) + head[count_line_end + 1:special_end + 1]
                + "".join("\n".join(record) + "\n" for record in held) + head[special_end + 1:nets_line + 1]
                + "NETS %d ;\n" % len(touched))
    with open(args.out, "w") as out:
        out.write(new_head)
        for name in order:
            if name in touched:
                out.write("\n".join(records[name]) + "\n")
        out.write(tail)
    print("hold: %d nets held as special wiring with %d shapes, %d touched nets left to route"
          % (len(held), shapes_total, len(touched)))


def splice(args):
    head, records, order, tail = split_def(args.changed)
    _, routed, _, _ = split_def(args.routed)
    touched = set(open(args.touched).read().split())
    with open(args.out, "w") as out:
        out.write(head)
        for name in order:
            if name in touched:
                if name not in routed:
                    sys.exit("the routed copy has no net " + name)
                if routed[name][0].split(" + ")[0] != records[name][0].split(" + ")[0]:
                    sys.exit("net %s has other connections in the routed copy" % name)
                out.write("\n".join(routed[name]) + "\n")
            else:
                out.write("\n".join(records[name]) + "\n")
        out.write(tail)
    print("splice: %d touched nets taken from the routed copy, %d nets as the changed DEF has them"
          % (len(touched), len(order) - len(touched)))


def connections(record):
    """A net's connections: the pins before its first property or wiring statement."""
    text = " ".join(line.strip() for line in record)
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text[2:].split(" + ", 1)[0]))


def compare(args):
    """Every net whose record differs between the base and the change must have other connections in the
    change, or be listed with its cause (a net rerouted for another reason); everything outside the NETS
    section must be equal."""
    head_a, a, order_a, tail_a = split_def(args.first)
    head_b, b, order_b, tail_b = split_def(args.second)
    listed = {}
    if args.listed:
        for line in open(args.listed):
            if line.strip() and not line.startswith("#"):
                name, _, cause = line.rstrip("\n").partition(",")
                if name != "net":
                    listed[name] = cause
    differ = sorted(name for name in set(a) | set(b) if a.get(name) != b.get(name))
    outside = []
    for name in differ:
        if name not in a:
            reason = "added"
        elif name not in b:
            reason = "removed"
        elif connections(a[name]) != connections(b[name]):
            reason = "connections changed"
        elif name in listed:
            reason = "listed: " + listed[name]
        else:
            reason = "NOT TOUCHED AND NOT LISTED"
            outside.append(name)
        print("%s\t%s" % (name, reason))
    # Everything before the NETS section (cells, pins, rows, tracks, special nets) and after it must be equal
    rest_equal = head_a.rsplit("\nNETS ", 1)[0] == head_b.rsplit("\nNETS ", 1)[0] and tail_a == tail_b
    print("compare: %d nets differ, %d of them neither touched nor listed; rest of the DEF %s"
          % (len(differ), len(outside), "equal" if rest_equal else "DIFFERS"))
    if outside or not rest_equal:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("hold")
    p.add_argument("changed")
    p.add_argument("touched")
    p.add_argument("out")
    p.add_argument("--tech-lef", required=True)
    p.set_defaults(run=hold)
    p = commands.add_parser("splice")
    p.add_argument("changed")
    p.add_argument("routed")
    p.add_argument("touched")
    p.add_argument("out")
    p.set_defaults(run=splice)
    p = commands.add_parser("compare")
    p.add_argument("first")
    p.add_argument("second")
    p.add_argument("--listed", help="CSV of nets rerouted for a cause other than a change of connections")
    p.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
