#!/usr/bin/env python3
"""Pixel clock tree map"""

import hashlib
import os
import re
import sys

import numpy

# Take the PNG writer from the congestion map, leaving no byte code in the checkout
sys.dont_write_bytecode = True
from congestion_map import write_png  # noqa: E402

SCALE = 2.5  # um a pixel

# Colours
BACKGROUND = (18, 18, 22)
CELLS = (40, 44, 54)
MEMORY = (78, 78, 86)
MEMORY_EDGE = (130, 130, 140)
CORE_EDGE = (150, 150, 150)
TEXT = (225, 225, 225)
BALANCE = (170, 170, 170)
TIP = (255, 255, 255)

# Levels of the tree: colour and width in pixels of the nets that a level's buffers drive
LEVELS = (
    ("trunk", "trunk", (255, 255, 255), 3),
    ("distribution", "distribution point", (255, 110, 40), 3),
    ("branch", "branch roots", (255, 60, 60), 3),
    ("spoke", "spokes", (255, 170, 70), 2),
    ("second", "second-level clusters", (225, 200, 140), 2),
    ("first", "first-level clusters", (160, 170, 195), 1),
)
LEVEL_STYLE = {key: (colour, width) for key, _, colour, width in LEVELS}

# Units of the RTL clock gates, by the top instance of their path
# The wires take orange, tan and grey, so the units take the other hues.
FAMILIES = (
    ("lanes", ("u_lane0", "u_lane1"), (60, 130, 255)),
    ("window", ("u_window",), (255, 80, 200)),
    ("line store", ("u_line_store",), (60, 215, 80)),
    ("map store", ("u_map_store",), (0, 205, 205)),
    ("class tagger", ("u_class_tagger",), (175, 110, 60)),
    ("frame timer", ("u_frame_timer",), (255, 235, 0)),
    ("formatter", ("u_formatter",), (170, 90, 255)),
    ("bridge, registers", ("u_cfg_bridge", "u_cfg_regs"), (255, 40, 40)),
    ("BIST", ("u_mbist",), (255, 175, 210)),
)

# Names that the clock stage gives its cells
TRUNK = re.compile(r"clock_trunk\d*$")
SHARED = re.compile(r"clock_shared(?:_[a-z]+)?\d*$")
BRANCH = re.compile(r"clock_shared_[a-z]+\d*$")
BALANCE_CELL = re.compile(r".+_balance\d*$")
UNGATED_TIP = re.compile(r"clock_tip\d*$")
MEMORY_TIP = re.compile(r"clock_memory_tip\d*$")
CLONE = re.compile(r"(.+)_clone\d+$")

# A 5 by 7 font, rows of five bits, top row first; g, j, p, q and y take an eighth row below the line
FONT = {
    " ": "00 00 00 00 00 00 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ",": "00 00 00 00 0C 04 08", "-": "00 00 00 1F 00 00 00", ".": "00 00 00 00 00 0C 0C",
    "/": "00 01 02 04 08 10 00", ":": "00 0C 0C 00 0C 0C 00", "=": "00 00 1F 00 1F 00 00",
    "+": "00 04 04 1F 04 04 00", "_": "00 00 00 00 00 00 1F", "%": "18 19 02 04 08 13 03",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 1E 10 10", "q": "00 00 0F 11 11 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F",
}
TEXT_SCALE = 2
ADVANCE = 6 * TEXT_SCALE
LINE = 11 * TEXT_SCALE


def fail(message):
    sys.exit("clock tree map: " + message)


# Read each cell's size, output pins and the middle of each pin's first shape from its MACRO block
def read_lef(lef_files):
    sizes = {}
    outputs = {}
    pins = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"^\s*PIN (\S+)\s*$\s*DIRECTION OUTPUT", body, re.M))
            for pin, shapes in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", shapes)
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    pins[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, outputs, pins


# Place a point of a cell's own frame in the layout, by the DEF's orientation
def orient_point(point, size, orient):
    px, py = point
    w, h = size
    return {"N": (px, py), "S": (w - px, h - py), "FN": (w - px, py), "FS": (px, h - py),
            "W": (h - py, px), "E": (py, w - px), "FW": (py, px), "FE": (h - py, w - px)}[orient]


# Read the die, the core from its rows, each component's master and box, the clk_pix port and the nets
def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", text, re.M)
    if not rows:
        fail("no rows in " + path)
    heights = sorted({float(y) for _, y, *_ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    core = (min(float(x) for x, *_ in rows) / units, heights[0] / units,
            max((float(x) + int(count) * float(step)) for x, _, count, step in rows) / units,
            (heights[-1] + row_height) / units)

    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)",
            section, re.M):
        if master not in sizes:
            fail(f"no LEF size for {master}, the master of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        components[name] = (master, (x0, y0, x0 + width, y0 + height), orient)

    port = re.search(r"^\s*- clk_pix \+ NET clk_pix\b[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", text, re.M)
    if not port:
        fail("no placed clk_pix port in " + path)
    port = (float(port.group(1)) / units, float(port.group(2)) / units)

    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        connections = body.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return die, core, components, port, nets, hashlib.sha256(text.encode()).hexdigest()


# Give a placed box's size before its turn
def sizes_of(box, orient):
    width, height = box[2] - box[0], box[3] - box[1]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


# Measure places and distances in um
def middle(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Walk the tree from the port
# Each cell of the tree becomes a node {name, kind, point, parent, children}. Buffers of the trunk, the
# shared tree, the balance cells and the memory tips are passed through; a clock gate, an ungated tip or a
# memory clock pin ends a branch, so the group drivers and leaves below the tips are not drawn. Any other
# load on the way is a cell that the clock stage does not name.
def walk_tree(components, nets, outputs, lef_pins, port):
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    start = pin_net.get(("PIN", "clk_pix"))
    if start is None:
        fail("no net on the clk_pix port")

    root = {"name": "clk_pix", "kind": "port", "point": port, "parent": None, "children": []}
    nodes = [root]
    drawn_nets = []
    pending = [(start, root)]
    while pending:
        net, driver = pending.pop()
        loads = []
        for inst, pin in nets[net]:
            if inst == "PIN" or inst == driver["name"]:
                continue
            if inst not in components:
                fail(f"{inst} on the net {net} has no place in the DEF")
            master, box, orient = components[inst]
            if pin in outputs.get(master, ()):
                fail(f"net {net} has a second driver, {inst}/{pin}")
            if master.startswith("RM_"):
                kind = "memory_pin"
            elif master.startswith("sg13g2_slgcp"):
                kind = "gate"
            elif BALANCE_CELL.match(inst):
                kind = "balance"
            elif MEMORY_TIP.match(inst):
                kind = "memory_tip"
            elif UNGATED_TIP.match(inst):
                kind = "ungated_tip"
            elif TRUNK.match(inst):
                kind = "trunk"
            elif SHARED.match(inst):
                kind = "shared"
            else:
                fail(f"{inst} ({master}) on the pixel clock tree's net {net} is no cell of the tree")
            point = middle(box)
            if kind == "memory_pin":
                if (master, pin) not in lef_pins:
                    fail(f"no shape of {master} pin {pin} in the LEF files")
                offset = orient_point(lef_pins[(master, pin)], sizes_of(box, orient), orient)
                point = (box[0] + offset[0], box[1] + offset[1])
            node = {"name": inst, "kind": kind, "point": point, "parent": driver, "children": [],
                    "master": master}
            driver["children"].append(node)
            nodes.append(node)
            loads.append(node)
            if kind in ("balance", "memory_tip", "trunk", "shared"):
                out = [pin_net[(inst, pin)] for pin in outputs[master] if (inst, pin) in pin_net]
                if len(out) != 1:
                    fail(f"{inst} drives {len(out)} nets")
                pending.append((out[0], node))
        drawn_nets.append((driver, loads))
    return nodes, drawn_nets


# Find the cell that a chain of balance cells and memory tips stands ahead of
def chain_end(node):
    while node["kind"] in ("balance", "memory_tip") and node["children"]:
        node = node["children"][0]
    return node


# Find the nearest cell above a node that is no balance cell
def real_parent(node):
    node = node["parent"]
    while node["kind"] == "balance":
        node = node["parent"]
    return node


# Sort the shared buffers into levels from the tips up
def shared_levels(nodes):
    def below(node):
        found = []
        for child in node["children"]:
            if child["kind"] in ("balance", "memory_tip"):
                end = chain_end(child)
                found.append(end if end["kind"] != "memory_pin" else child)
            else:
                found.append(child)
        return found

    height = {}

    def height_of(node):
        if id(node) not in height:
            loads = below(node)
            if any(load["kind"] != "shared" for load in loads):
                height[id(node)] = 1
            else:
                height[id(node)] = 1 + max(height_of(load) for load in loads)
        return height[id(node)]

    for node in nodes:
        if node["kind"] != "shared":
            continue
        if real_parent(node)["kind"] == "trunk":
            node["level"] = "branch" if BRANCH.match(node["name"]) else "distribution"
        else:
            node["level"] = {1: "first", 2: "second"}.get(height_of(node), "spoke")
    for node in nodes:
        if node["kind"] == "shared" and node["level"] == "first":
            stray = [load["name"] for load in below(node) if load["kind"] == "shared"]
            if stray:
                fail(f"first-level cluster {node['name']} drives shared buffers as well as tips: {stray}")


# Find a net's level by the cell that drives it; balance cells and memory tips take the level of their chain's head
def net_level(driver):
    while driver["kind"] in ("balance", "memory_tip"):
        driver = driver["parent"]
    if driver["kind"] in ("port", "trunk"):
        return "trunk"
    return driver["level"]


# Find the unit of an RTL gate by the top instance of its path below the core's instance path
def family_of(name):
    name = name.replace("\\", "")
    core_path = os.environ.get("CORE_PATH", "")
    if core_path and name.startswith(core_path):
        name = name[len(core_path):]
    top = name.split(".", 1)[0]
    for family, tops, _ in FAMILIES:
        if top in tops:
            return family
    fail(f"clock gate {name} belongs to no unit of the legend")


# Sketch a net: a spine through the driver along the longer side of the net's box and a branch to each load
# A net of one load runs east or west first, then north or south, as the clock stage lays out its trunk and
# spokes. Returns the segments ((x0, y0), (x1, y1)), axis-parallel. The map shows these sketches, not the
# routed wires.
def net_segments(driver, loads):
    points = [driver["point"]] + [load["point"] for load in loads]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    dx, dy = driver["point"]
    segments = []
    if len(loads) == 1 or max(xs) - min(xs) >= max(ys) - min(ys):
        segments.append(((min(xs), dy), (max(xs), dy)))
        segments += [((x, dy), (x, y)) for x, y in points[1:] if y != dy]
    else:
        segments.append(((dx, min(ys)), (dx, max(ys))))
        segments += [((dx, y), (x, y)) for x, y in points[1:] if x != dx]
    return segments


# Count the points where a horizontal segment of one net crosses a vertical one of another inside both
def crossings(nets_segments):
    count = 0
    flat = [(index, s) for index, segments in enumerate(nets_segments) for s in segments]
    horizontal = [(i, s) for i, s in flat if s[0][1] == s[1][1] and s[0][0] != s[1][0]]
    vertical = [(i, s) for i, s in flat if s[0][0] == s[1][0] and s[0][1] != s[1][1]]
    for i, ((hx0, hy), (hx1, _)) in horizontal:
        hx0, hx1 = min(hx0, hx1), max(hx0, hx1)
        for j, ((vx, vy0), (_, vy1)) in vertical:
            if i == j:
                continue
            vy0, vy1 = min(vy0, vy1), max(vy0, vy1)
            if hx0 < vx < hx1 and vy0 < hy < vy1:
                count += 1
    return count


# Draw on an image whose rows count upward for the map and downward for the legend
class Canvas:
    def __init__(self, width, height):
        self.image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
        self.height, self.width = height, width

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width - 1)
        y0, y1 = max(int(y0), 0), min(int(y1), self.height - 1)
        if x0 <= x1 and y0 <= y1:
            self.image[y0:y1 + 1, x0:x1 + 1] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width - 1, colour)
        self.fill(x0, y1 - width + 1, x1, y1, colour)
        self.fill(x0, y0, x0 + width - 1, y1, colour)
        self.fill(x1 - width + 1, y0, x1, y1, colour)

    def segment(self, a, b, colour, width):
        low, high = (width - 1) // 2, width // 2
        x0, x1 = sorted((a[0], b[0]))
        y0, y1 = sorted((a[1], b[1]))
        self.fill(x0 - low, y0 - low, x1 + high, y1 + high, colour)

    def square(self, x, y, half, colour, edge=None):
        if edge:
            self.fill(x - half - 1, y - half - 1, x + half + 1, y + half + 1, edge)
        self.fill(x - half, y - half, x + half, y + half, colour)

    def diamond(self, x, y, half, colour):
        for step in range(-half, half + 1):
            span = half - abs(step)
            self.fill(x - span, y + step, x - span + 1, y + step, colour)
            self.fill(x + span - 1, y + step, x + span, y + step, colour)

    # Text is laid out with rows counted downward, as in the legend panel
    def text(self, x, y, words, colour=TEXT):
        for index, char in enumerate(words):
            glyph = FONT.get(char)
            if glyph is None:
                fail(f"no glyph for {char!r} in {words!r}")
            for row, bits in enumerate(glyph.split()):
                value = int(bits, 16)
                for column in range(5):
                    if value & (0x10 >> column):
                        left = x + index * ADVANCE + column * TEXT_SCALE
                        top = y + row * TEXT_SCALE
                        self.fill(left, top, left + TEXT_SCALE - 1, top + TEXT_SCALE - 1, colour)


# Draw a clone, an ungated tip, a memory tip, a balance cell or a shared buffer
def mark(canvas, kind, x, y, colour=None, rtl_gate=False):
    if kind == "gate":
        canvas.square(x, y, 3, colour, edge=TIP if rtl_gate else (0, 0, 0))
    elif kind == "ungated_tip":
        canvas.frame(x - 4, y - 4, x + 4, y + 4, TIP, 2)
    elif kind == "memory_tip":
        canvas.diamond(x, y, 5, TIP)
    elif kind == "balance":
        canvas.fill(x - 1, y - 1, x, y, BALANCE)
    else:
        canvas.square(x, y, 2, colour, edge=(0, 0, 0))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: clock_tree_map.py DEF PNG LEF...")
    def_file, png_file = sys.argv[1:3]
    sizes, outputs, lef_pins = read_lef(sys.argv[3:])
    die, core, components, port, nets, checksum = read_def(def_file, sizes)
    print(f"clock tree map: {def_file}, sha256 {checksum[:12]}, {len(components)} components, {len(nets)} nets")

    # Walk the tree and sort it
    nodes, drawn_nets = walk_tree(components, nets, outputs, lef_pins, port)
    shared_levels(nodes)
    by_kind = {}
    for node in nodes:
        by_kind.setdefault(node["kind"], []).append(node)
    gates = by_kind.get("gate", [])
    ungated = by_kind.get("ungated_tip", [])
    memory_pins = by_kind.get("memory_pin", [])
    trunk = by_kind.get("trunk", [])
    if not gates or not ungated or not memory_pins or not trunk or not by_kind.get("shared"):
        fail("the pixel clock tree lacks a trunk, shared buffers, gates, ungated tips or memory pins; "
             "it is not a tree of the clock stage's structure")
    shared_count = {key: 0 for key, *_ in LEVELS}
    for node in by_kind["shared"]:
        shared_count[node["level"]] += 1
    ahead_tips = ahead_clusters = 0
    for node in by_kind.get("balance", []):
        if chain_end(node)["kind"] == "shared":
            ahead_clusters += 1
        else:
            ahead_tips += 1
    memory_cells = len(by_kind.get("memory_tip", []))
    memory_heads = [node for node in by_kind.get("memory_tip", []) if node["parent"]["kind"] != "memory_tip"]
    if len(memory_heads) != len(memory_pins):
        fail(f"{len(memory_pins)} memory clock pins but {len(memory_heads)} memory tips on the shared tree")

    # Count gates and clones by unit; the configuration clock's gates are not on this tree
    families = {family: [0, set()] for family, *_ in FAMILIES}
    for node in gates:
        match = CLONE.match(node["name"])
        rtl_gate = match.group(1) if match else node["name"]
        node["rtl_gate"] = not match
        node["family"] = family_of(rtl_gate)
        families[node["family"]][0] += 1
        families[node["family"]][1].add(rtl_gate)
    rtl_gates = sum(len(names) for _, names in families.values())
    on_tree = {node["name"] for node in gates}
    left_out = sorted(name for name, (master, *_) in components.items()
                      if master.startswith("sg13g2_slgcp") and name not in on_tree)

    # Lay out the map
    width = int(die[2] / SCALE) + 2
    height = int(die[3] / SCALE) + 2
    canvas = Canvas(width, height)

    def pixel(point):
        return int(point[0] / SCALE), int(point[1] / SCALE)

    for name, (master, box, _) in components.items():
        if master.startswith("sg13g2_") and "fill" not in master and "decap" not in master:
            canvas.fill(box[0] / SCALE, box[1] / SCALE, box[2] / SCALE, box[3] / SCALE, CELLS)
    for name, (master, box, _) in components.items():
        if master.startswith("RM_"):
            x0, y0, x1, y1 = (value / SCALE for value in box)
            canvas.fill(x0, y0, x1, y1, MEMORY)
            canvas.frame(x0, y0, x1, y1, MEMORY_EDGE)
    canvas.frame(*(value / SCALE for value in core), CORE_EDGE)

    # Draw the nets, the deepest level first so that the trunk and spokes lie on top
    # A level's nets are those that its buffers drive, with the nets of the balance cells and memory tips below
    order = {key: index for index, (key, *_) in enumerate(LEVELS)}
    sketches = {key: [] for key in order}
    lengths = {key: [] for key in order}
    buffer_nets = {key: 0 for key in order}
    for driver, loads in drawn_nets:
        level = net_level(driver)
        segments = net_segments(driver, loads)
        sketches[level].append(segments)
        lengths[level].append(sum(manhattan(a, b) for a, b in segments))
        if driver["kind"] not in ("balance", "memory_tip"):
            buffer_nets[level] += 1
    for level in sorted(sketches, key=lambda key: -order[key]):
        colour, line_width = LEVEL_STYLE[level]
        for segments in sketches[level]:
            for a, b in segments:
                canvas.segment(pixel(a), pixel(b), colour, line_width)

    # Mark the cells: balance cells, shared buffers, tips, then the gates and clones on top
    for node in by_kind.get("balance", []):
        mark(canvas, "balance", *pixel(node["point"]))
    for node in sorted(by_kind["shared"], key=lambda node: -order[node["level"]]) + trunk:
        colour = LEVEL_STYLE[node.get("level", "trunk")][0]
        mark(canvas, "buffer", *pixel(node["point"]), colour)
    for node in ungated:
        mark(canvas, "ungated_tip", *pixel(node["point"]))
    for node in memory_heads:
        mark(canvas, "memory_tip", *pixel(node["point"]))
    colours = {family: colour for family, _, colour in FAMILIES}
    for node in sorted(gates, key=lambda node: node["rtl_gate"]):
        mark(canvas, "gate", *pixel(node["point"]), colours[node["family"]], node["rtl_gate"])

    # Write the legend below the map: the tree's parts on the left, the units of the gates on the right
    y = 8 + LINE + 8
    panel = Canvas(width, y + 13 * LINE + 6)
    left, right = 12, width // 2 + 30
    stage = os.path.basename(os.path.dirname(os.path.abspath(def_file)))
    design = re.search(r"^DESIGN (\S+)", open(def_file).read(), re.M)
    panel.text(left, 8, f"{design.group(1) if design else 'unnamed'} pixel clock tree, {stage} DEF sha256 {checksum[:12]}")
    rows = [
        ("line", "trunk", f"trunk: {len(trunk)} buffers"),
        (None, None, f"shared tree: {len(by_kind['shared'])} buffers"),
        ("line", "distribution", f"distribution point: {shared_count['distribution']}"),
        ("line", "branch", f"branch roots: {shared_count['branch']}"),
        ("line", "spoke", f"spokes: {shared_count['spoke']}"),
        ("line", "second", f"second-level clusters: {shared_count['second']}"),
        ("line", "first", f"first-level clusters: {shared_count['first']}"),
        ("balance", None, f"balance cells at tips: {ahead_tips}"),
        ("balance", None, f"balance cells at clusters: {ahead_clusters}"),
        ("ungated_tip", None, f"ungated tips: {len(ungated)}"),
        ("memory_tip", None, f"memory tips: {len(memory_pins)} ({memory_cells} cells)"),
    ]
    for index, (kind, level, words) in enumerate(rows):
        row_y = y + index * LINE
        centre = row_y + 6
        if kind == "line":
            colour, line_width = LEVEL_STYLE[level]
            panel.segment((left, centre), (left + 22, centre), colour, max(line_width, 2))
            if level != "trunk":
                panel.square(left + 11, centre, 2, colour, edge=(0, 0, 0))
        elif kind:
            mark(panel, kind, left + 11, centre)
        panel.text(left + 32, row_y, words)
    panel.text(left + 32, y + 11 * LINE, f"clk_cfg gates, not drawn: {len(left_out)}")
    panel.text(left + 32, y + 12 * LINE, "nets sketched between cells")
    panel.text(right, y, f"{len(gates)} marks: {rtl_gates} gates, {len(gates) - rtl_gates} clones")
    panel.text(right + 32, y + LINE, f"{'unit':<18}{'marks':>6}{'gates':>6}")
    for index, (family, _, colour) in enumerate(FAMILIES):
        row_y = y + (index + 2) * LINE
        count, names = families[family]
        panel.square(right + 11, row_y + 6, 3, colour, edge=(0, 0, 0))
        panel.text(right + 32, row_y, f"{family:<18}{count:>6}{len(names):>6}")
    row_y = y + 11 * LINE
    panel.square(right + 11, row_y + 6, 3, (90, 90, 90), edge=TIP)
    panel.text(right + 32, row_y, "white edge: the gate itself")

    # The legend's rows count downward and the map's upward, so the panel goes in upside down
    write_png(png_file, numpy.concatenate([panel.image[::-1], canvas.image]))

    # Print the counts
    print(f"clock tree map: trunk {len(trunk)} buffers; shared tree {len(by_kind['shared'])} buffers: "
          + ", ".join(f"{label} {shared_count[key]}" for key, label, *_ in LEVELS[1:]))
    print(f"clock tree map: {len(gates)} gates and clones ({rtl_gates} RTL gates, {len(gates) - rtl_gates} clones), "
          f"{len(ungated)} ungated tips, {len(memory_pins)} memory tips of {memory_cells} cells, "
          f"balance cells {ahead_tips} ahead of tips and {ahead_clusters} ahead of cluster buffers")
    print("clock tree map: gates and clones by unit (marks / RTL gates): "
          + ", ".join(f"{family} {families[family][0]} / {len(families[family][1])}" for family, *_ in FAMILIES))
    print(f"clock tree map: {len(left_out)} clock gates not on the pixel clock, not drawn: "
          + " ".join(name.replace("\\", "") for name in left_out))
    for key, label, *_ in LEVELS:
        print(f"clock tree map: nets of the {label}: {buffer_nets[key]} driven by its buffers, "
              f"{len(lengths[key]) - buffer_nets[key]} by balance cells and memory tips below, "
              f"sketched {sum(lengths[key]) / 1000:.2f} mm, from {min(lengths[key], default=0):.0f} "
              f"to {max(lengths[key], default=0):.0f} um")

    # Measure the tree's geometry
    # Crossings are counted between the sketches of different clusters of one level. A load nearer to another
    # cluster's buffer of the same level than to its own shows clusters that interleave. A tip's path is the
    # sum of the straight hops from the trunk's end through every cell above it.
    for key in ("second", "first"):
        print(f"clock tree map: {crossings(sketches[key])} crossings between sketched nets of the {key}-level clusters")
    first = [node for node in by_kind["shared"] if node["level"] == "first"]
    second = [node for node in by_kind["shared"] if node["level"] == "second"]
    tips = gates + ungated + memory_heads
    for loads, buffers, label in ((tips, first, "tips"), (first, second, "first-level clusters")):
        nearer = []
        for node in loads:
            own = real_parent(node)
            nearest = min(buffers, key=lambda buffer: manhattan(buffer["point"], node["point"]))
            gain = manhattan(own["point"], node["point"]) - manhattan(nearest["point"], node["point"])
            if gain > 0:
                nearer.append((gain, node["name"].replace("\\", ""), own["name"], nearest["name"]))
        nearer.sort(reverse=True)
        print(f"clock tree map: {len(nearer)} of {len(loads)} {label} lie nearer to another cluster's buffer than to "
              "their own; most: " + "; ".join(f"{name} {gain:.0f} um nearer {nearest} than {own}"
                                              for gain, name, own, nearest in nearer[:3]))
    reaches = []
    detours = []
    for node in tips:
        cluster = real_parent(node)
        reaches.append((manhattan(cluster["point"], node["point"]), node["name"].replace("\\", ""), cluster["name"]))

        # Measure from the trunk buffer that the tip's branch leaves
        path = 0.0
        step = node
        while step["kind"] != "trunk":
            path += manhattan(step["point"], step["parent"]["point"])
            step = step["parent"]
        direct = manhattan(step["point"], node["point"])
        detours.append((path - direct, path, direct, node["name"].replace("\\", "")))
    reaches.sort(reverse=True)
    detours.sort(reverse=True)
    median = reaches[len(reaches) // 2][0]
    print(f"clock tree map: tips from their first-level cluster's buffer: median {median:.0f} um, "
          "farthest " + "; ".join(f"{name} {reach:.0f} um from {cluster}" for reach, name, cluster in reaches[:3]))
    print(f"clock tree map: tips whose path from the trunk is over twice the straight way: "
          f"{sum(1 for _, path, direct, _ in detours if path > 2 * direct)} of {len(detours)}; most: "
          + "; ".join(f"{name} {path:.0f} against {direct:.0f} um" for _, path, direct, name in detours[:3]))
    print(f"clock tree map: {png_file}, {width} by {height + panel.height} pixels")


if __name__ == "__main__":
    main()
