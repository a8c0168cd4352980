# Throughput at the pixel clock

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def read_log(path):
    """Gives the period of the run's first note and its one FIGURE mpixel_per_s."""
    with open(path) as stream:
        text = stream.read()
    periods = re.findall(r"^\[\s*[0-9.]+ ns\] test workload, seed \d+, clk_pix ([0-9.]+) ns,", text, re.M)
    if len(periods) != 1:
        raise CheckError(f"{path} gives {len(periods)} workload notes with a clk_pix period, not one")
    figures = re.findall(r"^FIGURE mpixel_per_s (\S+)$", text, re.M)
    if len(figures) != 1:
        raise CheckError(f"{path} gives {len(figures)} FIGURE mpixel_per_s lines, not one")
    return float(periods[0]), float(figures[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off's report.json of a run with the bench")
    parser.add_argument("--log", required=True, help="sign-off's log of the bench's workload run")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--min-mpixel", type=float, required=True, help="least throughput in Mpixel/s")
    args = parser.parse_args()

    with open(args.report) as stream:
        figures = json.load(stream).get("figures", {})
    if "bench_mpixel_per_s" not in figures:
        raise CheckError(f"{args.report} gives no bench_mpixel_per_s")
    report_figure = float(figures["bench_mpixel_per_s"])

    log_period, log_figure = read_log(args.log)

    with open(args.design) as stream:
        period_ns = float(json.load(stream)["clocks"][0]["period_ns"])
    if period_ns <= 0:
        raise CheckError(f"{args.design} gives a period of {period_ns} ns")

    # The bench prints the period to 1 ps and the figure to 0.1 Mpixel/s
    # The figure scales with the run's own clock, so the run must go at the level's period
    if abs(log_period - period_ns) > 0.0005:
        raise CheckError(f"the workload run went at {log_period} ns, {args.design} gives a pixel clock of {period_ns} ns")
    if abs(log_figure - report_figure) > 0.05:
        raise CheckError(f"the report's figure {report_figure} differs from the log's {log_figure}")

    clock_mhz = 1000.0 / period_ns
    verdict = "ok  " if report_figure >= args.min_mpixel else "FAIL"
    print(f"throughput: workload run at {log_period:.3f} ns ({clock_mhz:.3f} MHz), {args.design} {period_ns} ns")
    print(f"throughput: {verdict}  bench figure {report_figure:.1f} Mpixel/s ({report_figure / clock_mhz:.3f}"
          f" pixels per clock), at least {args.min_mpixel} required")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"throughput: FAIL  {error}")
        sys.exit(1)
