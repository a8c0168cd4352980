#!/usr/bin/env python3
"""Stand-alone mode constraints"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written_sdc")
    parser.add_argument("out_sdc")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--design", required=True, help="the level, whose constraints were written")
    args = parser.parse_args()

    text = open(args.written_sdc).read()

    # Let the driving cell come from whichever corner's library the reader loads
    # The timer names the slow library, which a session at another corner lacks.
    text, named = re.subn(r"(set_driving_cell) -library \S+", r"\1", text)

    # Refuse anything that needs this project's or a tool's own files or procedures
    problems = []
    for number, line in enumerate(text.splitlines(), start=1):
        if re.match(r"\s*source\b", line):
            problems.append(f"line {number} sources a file: {line.strip()}")
        # Object names in braces may hold a dollar sign, as synthesis names registers
        bare = re.sub(r"\{[^}]*\}", "{}", line)
        if not line.lstrip().startswith("#") and re.search(r"\$|at_mean_arrival|mean_clock_arrival", bare):
            problems.append(f"line {number} holds a variable or procedure: {line.strip()[:100]}")
    for needed in ("create_clock", "set_input_delay", "set_output_delay", "set_load", "set_driving_cell",
                   "set_timing_derate", "set_clock_uncertainty"):
        if needed not in text:
            problems.append(f"no {needed}")
    if problems:
        for problem in problems[:20]:
            print(f"sdc: FAIL {args.mode} {problem}")
        sys.exit(f"sdc: FAIL {args.mode}, {len(problems)} problems")

    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))
    header = (f"# Constraints of mode {args.mode}, written by the timer from constraints/{args.design}_{args.mode}.sdc\n"
              "# on the final layout by make handoff; do not edit. Port budgets count from the clock pin of the\n"
              "# register nearest the mean clock arrival at all three corners (-reference_pin).\n")
    open(args.out_sdc, "w").write(header + text)
    print(f"sdc: {args.mode}: {len(text.splitlines())} lines, no source, {named} driving cells freed of their"
          f" library, reference pins {', '.join(references) or 'none'}")
    print(f"sdc: wrote {args.out_sdc}")


if __name__ == "__main__":
    main()
