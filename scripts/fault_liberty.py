#!/usr/bin/env python3
"""Timing model with one arc changed, for the comparison's fault runs"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--kind", required=True, help="timing_type of the arc")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--scale", type=float, help="factor for every value of the arc")
    group.add_argument("--drop", action="store_true", help="leave the arc out")
    args = parser.parse_args()

    text = open(args.liberty).read()
    pin_start = text.find(f'pin("{args.pin}")')
    if pin_start < 0:
        sys.exit(f"fault: no pin {args.pin}")
    pin_end = text.find('\n    pin("', pin_start + 1)
    pin_end = len(text) if pin_end < 0 else pin_end
    pin_text = text[pin_start:pin_end]

    # Find the arc's timing group by counting braces from its start
    match = re.search(rf'\n(\s*)timing\(\) \{{\s*related_pin : "{args.related}";\s*timing_type : {args.kind};', pin_text)
    if not match:
        sys.exit(f"fault: {args.pin} has no {args.kind} arc against {args.related}")
    depth, position = 0, pin_text.index("{", match.start())
    while True:
        depth += {"{": 1, "}": -1}.get(pin_text[position], 0)
        position += 1
        if depth == 0:
            break
    arc = pin_text[match.start():position]
    if args.drop:
        changed = ""
    else:
        changed = re.sub(r'values\(([^;]*)\);', lambda values: "values(" + re.sub(
            r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) * args.scale:.5f}",
            values.group(1)) + ");", arc)
    open(args.out, "w").write(text[:pin_start] + pin_text.replace(arc, changed, 1) + text[pin_end:])
    what = "dropped" if args.drop else f"scaled by {args.scale}"
    print(f"fault: {args.kind} arc of {args.pin} against {args.related} {what}, wrote {args.out}")


if __name__ == "__main__":
    main()
