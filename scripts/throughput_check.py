# Throughput at the pixel clock of design.json
#
# The bench's workload run prints FIGURE mpixel_per_s as output pixels per input valid cycle times a clock rate
# that the bench fixes in its CLOCK_MHZ constant, whatever +period_ns it runs at. This check reads that constant
# from the bench, takes pixels per clock from sign-off's figure, and multiplies them by the pixel clock of
# design.json. It fails under the given throughput, and on any figure or constant that it cannot read.

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json of a run with the bench")
    parser.add_argument("--bench", required=True, help="the bench's source, which holds CLOCK_MHZ")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--min-mpixel", type=float, required=True, help="least throughput in Mpixel/s")
    args = parser.parse_args()

    with open(args.bench) as stream:
        constants = re.findall(r"^\s*localparam\s+int\s+CLOCK_MHZ\s*=\s*(\d+)\s*;", stream.read(), re.M)
    if len(constants) != 1:
        raise CheckError(f"{args.bench} gives {len(constants)} CLOCK_MHZ constants, not one")
    bench_mhz = float(constants[0])

    with open(args.report) as stream:
        figures = json.load(stream).get("figures", {})
    if "bench_mpixel_per_s" not in figures:
        raise CheckError(f"{args.report} gives no bench_mpixel_per_s")
    bench_figure = float(figures["bench_mpixel_per_s"])

    with open(args.design) as stream:
        period_ns = float(json.load(stream)["clocks"][0]["period_ns"])
    if period_ns <= 0:
        raise CheckError(f"{args.design} gives a period of {period_ns} ns")

    pixels_per_clock = bench_figure / bench_mhz
    clock_mhz = 1000.0 / period_ns
    throughput = pixels_per_clock * clock_mhz
    verdict = "ok  " if throughput >= args.min_mpixel else "FAIL"
    print(f"throughput: bench figure {bench_figure:.1f} Mpixel/s at its fixed {bench_mhz:.0f} MHz is"
          f" {pixels_per_clock:.4f} pixels per clock")
    print(f"throughput: {verdict}  {pixels_per_clock:.4f} pixels per clock at {clock_mhz:.3f} MHz ({period_ns} ns)"
          f" is {throughput:.2f} Mpixel/s, at least {args.min_mpixel} required")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"throughput: FAIL  {error}")
        sys.exit(1)
