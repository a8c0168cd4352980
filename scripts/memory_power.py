# Memory power table at three corners

import argparse
import hashlib
import json
import os
import sys

# Name paths relative to the project with the helper beside this script, leaving no byte code in the checkout
sys.dont_write_bytecode = True
from project_path import project_path  # noqa: E402

# The level's memories, from its settings
LINE_MEMORY = os.environ.get("LINE_MACRO", "")
MAP_MEMORY = os.environ.get("MAP_MACRO", "")
if not LINE_MEMORY or not MAP_MEMORY:
    sys.exit("memory power: LINE_MACRO and MAP_MACRO name no memories; make gives them from the level's settings")
PLANNED = {LINE_MEMORY: 8, MAP_MEMORY: 2}
TOLERANCE_PCT = 0.5


class TableError(Exception):
    pass


def note(text):
    print(f"memory power: {text}", flush=True)


# Read one corner's summary from the layout script
def read_corner(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"memory power summary {path} is missing or empty")
    corner = {"memories": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner.update(dict(zip(words[0::2], words[1::2])))
            elif words[0] == "memory" and len(words) == 12:
                fields = dict(zip(words[2::2], words[3::2]))
                try:
                    corner["memories"][words[1]] = {key: float(value) for key, value in fields.items()}
                except ValueError:
                    raise TableError(f"{path}: line not understood: {line.strip()}")
            else:
                raise TableError(f"{path}: line not understood: {line.strip()}")
    for key in ("corner", "memory_corner", "parasitics", "spef"):
        if key not in corner:
            raise TableError(f"{path} does not give the {key}")
    if corner["parasitics"] != "extracted":
        raise TableError(f"{path}: the memories' nets carry {corner['parasitics']} parasitics")
    for master, count in PLANNED.items():
        found = corner["memories"].get(master, {}).get("count")
        if found != count:
            raise TableError(f"{path} counts {found} memories {master}, {count} planned")
    return corner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder of the layout script's memory_power_CORNER.txt")
    parser.add_argument("--corners", required=True, nargs=3, metavar="NAME:CELLS",
                        help="slow, typical and fast corner, each as its name and the cells' corner")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", required=True, help="final DEF of the layout that the sign-off run judged")
    args = parser.parse_args()
    note(f"level {os.environ.get('DESIGN', 'not given')}, line memories {LINE_MEMORY}, map memories {MAP_MEMORY}")

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise TableError(f"sign-off report {report_path} is missing")
    with open(report_path) as stream:
        report = json.load(stream)
    if os.environ.get("DESIGN") and report.get("top") != os.environ["DESIGN"]:
        raise TableError(f"{report_path} judged the top {report.get('top')}, not the level {os.environ['DESIGN']}")
    if "macro_power_mw" not in report.get("figures", {}):
        raise TableError(f"{report_path} gives no macro_power_mw")
    signoff_memories = float(report["figures"]["macro_power_mw"])
    # The final DEF that the table is written for, which the sign-off run must have read. A run of a metal
    # change reads two DEFs, its own and the base's (its frozen start), so the DEF is named, not guessed.
    with open(args.layout, "rb") as stream:
        layout_digest = hashlib.sha256(stream.read()).hexdigest()
    if layout_digest not in report.get("inputs", {}).values():
        raise TableError(f"the sign-off run in {args.signoff} did not read {args.layout}")

    corners = []
    for item in args.corners:
        name, _, cells = item.partition(":")
        corner = read_corner(os.path.join(args.power, f"memory_power_{cells}.txt"))
        corner["name"] = name
        corners.append(corner)
        total = sum(memory["total_mw"] for memory in corner["memories"].values())
        corner["total_mw"] = total
        note(f"{name}: cells {corner['corner']}, memories {corner['memory_corner']}, {total:.4f} mW")

    # Hold the typical figure to the sign-off run's
    typical = next((corner for corner in corners if corner["name"] == "typical"), None)
    if typical is None:
        raise TableError("no corner is named typical")
    deviation = 100.0 * (typical["total_mw"] - signoff_memories) / signoff_memories
    if abs(deviation) > TOLERANCE_PCT:
        print(f"memory power: FAIL  typical {typical['total_mw']:.4f} mW, sign-off macro_power_mw {signoff_memories:.4f} mW"
              f" ({deviation:+.3f}%, within {TOLERANCE_PCT}%)")
        raise TableError(f"{args.out} left as it was")
    print(f"memory power: ok    typical {typical['total_mw']:.4f} mW, sign-off macro_power_mw {signoff_memories:.4f} mW"
          f" ({deviation:+.3f}%, within {TOLERANCE_PCT}%)")

    lines = [
        ".. Generated by scripts/memory_power.py from scripts/memory_power.tcl at each corner (make memory-power),",
        f".. on the layout, parasitics and activity of the sign-off run in {project_path(args.signoff)}.",
        f".. Do not edit. Final DEF sha256 {layout_digest or 'not given'}, sign-off verdict {report.get('verdict', 'not given')}.",
        "",
        "Memory power",
        "============",
        "",
        "The table gives the ten memories' power at full load at the slow, typical and fast corners. Each figure",
        "comes from the kit's memory Liberty at that corner, with the cells' Liberty and the extracted parasitics",
        "of the same corner, and the full-load activity of the sign-off run's gate-level simulation, the one its",
        "typical figure uses. The kit's Liberty gives the read data a clocked arc with no register behind it, on",
        "which the timer drops the simulated activity, so each corner's view is read with that one arc made",
        "combinational, as in the sign-off run's own views. The fast memory view is the kit's at -55 C, against",
        "the cells' at -40 C, because the kit has no other.",
        "",
        ".. list-table:: Memory power at full load",
        "   :header-rows: 1",
        "   :widths: 12 22 22 14 14 14",
        "",
        "   * - Corner",
        "     - Memory Liberty",
        "     - Source",
        "     - Line memories, 8 (mW)",
        "     - Map memories, 2 (mW)",
        "     - Total (mW)",
    ]
    for corner in corners:
        lines += [
            f"   * - {corner['name'].capitalize()}",
            f"     - ``{corner['memory_corner']}``",
            "     - The kit's Liberty at this corner, full-load activity",
            f"     - {corner['memories'][LINE_MEMORY]['total_mw']:.3f}",
            f"     - {corner['memories'][MAP_MEMORY]['total_mw']:.3f}",
            f"     - {corner['total_mw']:.3f}",
        ]
    lines += [
        "",
        f"The typical total is held within {TOLERANCE_PCT}% of the sign-off run's memory figure,"
        f" {signoff_memories:.3f} mW.",
    ]
    text = "\n".join(lines) + "\n"
    with open(args.out + ".new", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".new", args.out)
    note(f"wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"memory power: FAIL  {error}")
        sys.exit(1)
