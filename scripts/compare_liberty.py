#!/usr/bin/env python3
"""Timing model against the flat layout"""
import argparse
import bisect
import re
import sys

from finish_liberty import CLOCKS, check_model, read_pins


def read_table(path):
    rows = {}
    for number, line in enumerate(open(path), start=1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            sys.exit(f"compare: FAIL {path}:{number} not understood: {line.strip()}")
        rows[tuple(fields[:3])] = None if fields[3] == "none" else float(fields[3])
    if not rows:
        sys.exit(f"compare: FAIL {path} is empty")
    return rows


def read_insertion(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "insertion":
            sys.exit(f"compare: FAIL {path} line not understood: {line.strip()}")
        found[fields[1]] = (float(fields[3]), float(fields[4]))
    return found


# Value of a clock pin's clock tree arc (rise) at a slew, by linear interpolation in its one-axis table
def clock_tree_value(text, pin_text, kind, slew):
    group = re.search(rf"timing_type : {kind};.*?cell_rise\((\w+)\) \{{\s*values\(\"([^\"]+)\"", pin_text, re.S)
    if not group:
        return None
    template = re.search(rf"lu_table_template\({group.group(1)}\) \{{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
    if not template:
        return None
    index = [float(v) for v in template.group(1).split(",")]
    values = [float(v) for v in group.group(2).split(",")]
    at = min(max(bisect.bisect_right(index, slew) - 1, 0), len(index) - 2)
    share = (slew - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="port table of the flat layout")
    parser.add_argument("--model", required=True, help="port table of the top with the model")
    parser.add_argument("--flat-insertion", required=True)
    parser.add_argument("--slew", type=float, required=True, help="input slew of the comparison, ns")
    parser.add_argument("--derates", type=float, nargs=2, required=True, help="early and late cell derates")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    text = open(args.liberty).read()
    pins = read_pins(text)
    area = re.search(r"\n\s*area : ([\d.]+);", text)
    problems = check_model(pins, float(area.group(1)) if area else None)
    flat = read_table(args.flat)
    model = read_table(args.model)
    if set(flat) != set(model):
        problems.append("the flat and the model tables list different ports or clocks")
    ports = {port for _, port, _ in flat}
    if ports != set(pins) - set(CLOCKS):
        problems.append(f"ports differ: only flat {sorted(ports - set(pins))[:5]},"
                        f" only model {sorted(set(pins) - set(CLOCKS) - ports)[:5]}")

    # Compare every port's slack against each clock, and find the model's arc for every flat path
    worst = {}
    compared = 0
    for key in sorted(flat):
        kind, port, clock = key
        flat_slack, model_slack = flat[key], model.get(key)
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            problems.append(f"{kind} {port} {clock}: timed in only one of flat ({flat_slack}) and model"
                            f" ({model_slack})")
            continue
        if port in pins:
            direction = pins[port]["direction"]
            wanted = ("rising_edge",) if direction == "output" else \
                ("setup_rising",) if kind == "setup" else ("hold_rising",)
            if not any(related == clock and arc in wanted for related, arc in pins[port]["arcs"]):
                problems.append(f"{kind} {port} {clock}: the Liberty has no {wanted[0]} arc")
        difference = model_slack - flat_slack
        compared += 1
        group = (kind, pins.get(port, {}).get("direction", "?"))
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, clock)
        if abs(difference) > args.tolerance:
            problems.append(f"{kind} {port} {clock}: model slack {model_slack:.5f} against flat"
                            f" {flat_slack:.5f}, {difference * 1000:+.1f} ps")

    # Compare the clock tree arcs, derated as the flat layout is, with its earliest and latest clocked pin
    insertion = read_insertion(args.flat_insertion)
    for clock in CLOCKS:
        if clock not in pins or clock not in insertion:
            problems.append(f"{clock}: no clock pin in the model or no flat insertion delay")
            continue
        for kind, derate, measured in (("min_clock_tree_path", args.derates[0], insertion[clock][0]),
                                       ("max_clock_tree_path", args.derates[1], insertion[clock][1])):
            value = clock_tree_value(text, pins[clock]["text"], kind, args.slew)
            if value is None:
                problems.append(f"{clock}: no {kind} table")
                continue
            difference = value * derate - measured
            print(f"compare: {args.corner} {clock} {kind} {value * derate:.4f} ns (model, derated) against"
                  f" {measured:.4f} ns (flat), {difference * 1000:+.1f} ps")
            if abs(difference) > args.tolerance:
                problems.append(f"{clock} {kind}: {difference * 1000:+.1f} ps")

    for (kind, direction), (difference, port, clock) in sorted(worst.items()):
        print(f"compare: {args.corner} {kind:5} {direction:6} largest difference {difference * 1000:+.2f} ps"
              f" ({port} against {clock})")
    print(f"compare: {args.corner} {compared} port checks compared, tolerance {args.tolerance * 1000:.0f} ps")
    for problem in problems:
        print(f"compare: FAIL {args.corner} {problem}")
    if problems or not compared:
        print(f"compare: {args.corner} FAIL, {len(problems)} problems")
        sys.exit(1)
    print(f"compare: {args.corner} PASS")


if __name__ == "__main__":
    main()
