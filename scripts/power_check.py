# Blanking and binned power against full load

import argparse
import json
import os
import re
import subprocess
import sys
import time

# The level's pixel clock period, from its design description, which every run of the bench is given
PERIOD_NS = None
CYCLE_LIMIT = 50000
SHARE_LIMITS = {"blanking": 15.0, "binned": 35.0}
RUNS = ("workload", "blanking", "binned")


class CheckError(Exception):
    pass


def note(text):
    print(f"power: {text}", flush=True)


def require_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")


# Write the simulator's file list: the level's defines, kit models, bench, power top and netlist
def write_file_list(path, netlist, design):
    pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    defines = design["bench"].get("defines", {})
    if "DMS_TOP" not in defines:
        raise CheckError("the design description's bench gives no DMS_TOP define")
    note(f"level {defines['DMS_TOP']}, {len(defines)} bench defines, memories {', '.join(design['macros'])}")
    files = [
        f"{pdk}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{pdk}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{pdk}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    files += [f"{pdk}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
    files += [os.path.abspath(name) for name in design["bench"]["files"]]
    files += [os.path.abspath("tests/power/rana_dms_power_top.sv"), os.path.abspath(netlist)]
    for name in files:
        require_file(name, "simulation source")
    with open(path, "w") as handle:
        handle.write("".join(f"+define+{name}={value}\n" for name, value in defines.items()))
        handle.write("\n".join(files) + "\n")


def simulate(log, file_list, plusargs):
    started = time.time()
    status = subprocess.call(["tools/power_sim.sh", log, file_list, f"+period_ns={PERIOD_NS}"] + plusargs)
    note(f"{os.path.basename(log)} took {time.time() - started:.0f} s")
    require_file(log, "simulation log")
    return status, open(log, errors="replace").read()


def figure(text, prefix, name, log):
    found = re.findall(rf"^{prefix} {name} (-?[0-9.]+)\s*$", text, re.M)
    if not found:
        raise CheckError(f"{log} has no line '{prefix} {name}'")
    return float(found[-1])


# Run the bench once on the netlist to find the window, then again to dump it
def measure_run(run, args, file_list):
    log = f"{args.out}/{run}.log"
    note(f"simulating the {run} run on {args.netlist}")
    status, text = simulate(log, file_list, [f"+test={run}"])
    seed = re.search(rf"test {run}, seed (\d+)", text)
    if not seed:
        raise CheckError(f"{log} does not give the run's seed")
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and "BENCH FAIL" not in text
    note(f"{run} run {'passed' if passed else 'did not pass'} (simulator exit {status})")

    run_end = figure(text, "WINDOW", "run_end_ns", log)
    cycles = run_end / PERIOD_NS
    if run == "blanking":
        start = figure(text, "FIGURE", "blanking_start_ns", log)
        end = figure(text, "FIGURE", "blanking_end_ns", log)
        what = "last output beat to the next start of frame"
    else:
        start = figure(text, "WINDOW", "frame_start_ns", log)
        end = figure(text, "WINDOW", "frame_end_ns", log)
        what = "first start of frame to the last output beat"
    if end <= start:
        raise CheckError(f"{run} run gives an empty window, {start:.3f} to {end:.3f} ns")
    note(f"{run} window {start:.3f} to {end:.3f} ns ({(end - start) / PERIOD_NS:.0f} clocks, {what}); "
         f"run of {cycles:.0f} clocks")

    vcd = f"{args.out}/{run}.vcd"
    window_log = f"{args.out}/{run}.window.log"
    if os.path.exists(vcd):
        os.remove(vcd)
    note(f"dumping the {run} window")
    _, window_text = simulate(window_log, file_list, [
        f"+test={run}", f"+seed={seed.group(1)}", f"+vcd={os.path.abspath(vcd)}",
        f"+window_from_ns={start:.3f}", f"+window_to_ns={end:.3f}"])
    if not re.search(rf"^WINDOW dumped_ns {start:.3f} {end:.3f}\s*$", window_text, re.M):
        raise CheckError(f"{window_log} does not confirm the dumped window")
    if figure(window_text, "WINDOW", "frame_start_ns", window_log) != figure(text, "WINDOW", "frame_start_ns", log):
        raise CheckError(f"the second {run} run took its first frame at another time, so it is not the same run")
    require_file(vcd, "activity")

    note(f"reading the {run} activity into the timer")
    environment = dict(os.environ, RUN=run, VCD=vcd, OUT=args.out, CHECK_DEF=args.layout, CHECK_SPEF=args.spef)
    started = time.time()
    status = subprocess.call(args.timer.split() + ["-exit", "-no_splash", "-threads", str(args.threads),
                                                   "scripts/power_check.tcl"], env=environment)
    note(f"power analysis of the {run} run took {time.time() - started:.0f} s")
    if not args.keep:
        os.remove(vcd)
    if status != 0:
        raise CheckError(f"power analysis of the {run} run failed")
    result = open(f"{args.out}/power_{run}.txt").read().split()
    values = dict(zip(result[::2], result[1::2]))
    for key in ("standard_cells_mw", "memories_mw", "parasitics"):
        if key not in values:
            raise CheckError(f"power_{run}.txt has no {key}")
    return {"passed": passed, "cycles": cycles, "start": start, "end": end,
            "standard_cells_mw": float(values["standard_cells_mw"]), "memories_mw": float(values["memories_mw"]),
            "parasitics": values["parasitics"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timer", required=True, help="command of the timer that reads the activity")
    parser.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    results = {}
    global PERIOD_NS
    try:
        require_file(args.design, "design description")
        require_file(args.netlist, "netlist")
        require_file(args.layout, "layout")
        with open(args.design) as stream:
            design = json.load(stream)
        PERIOD_NS = float(design["clocks"][0]["period_ns"])
        note(f"{args.design}: clk_pix period {PERIOD_NS} ns")
        file_list = f"{args.out}/files.f"
        write_file_list(file_list, args.netlist, design)
        for run in RUNS:
            results[run] = measure_run(run, args, file_list)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"check: FAIL  {error}")
        print("power check: could not measure")
        return 1

    # Compare each run with full load
    full = results["workload"]["standard_cells_mw"]
    if full <= 0:
        print("check: FAIL  full-load standard-cell power is not positive")
        return 1
    summary = open(f"{args.out}/power.txt", "w")
    print(f"power: {'run':10} {'window clocks':>13} {'cells mW':>9} {'memories mW':>11} {'share':>7} {'limit':>6}")
    for run in RUNS:
        result = results[run]
        share = 100.0 * result["standard_cells_mw"] / full
        limit = SHARE_LIMITS.get(run)
        print(f"power: {run:10} {(result['end'] - result['start']) / PERIOD_NS:13.0f} "
              f"{result['standard_cells_mw']:9.3f} {result['memories_mw']:11.3f} {share:6.1f}% "
              f"{(f'{limit:.0f}%' if limit else ''):>6}")
        summary.write(f"{run} standard_cells_mw {result['standard_cells_mw']:.4f} share_pct {share:.2f} "
                      f"parasitics {result['parasitics']} bench {'pass' if result['passed'] else 'fail'}\n")
        if limit is not None:
            status = "ok  " if share <= limit else "FAIL"
            print(f"check: {status}  {run} standard-cell power {share:.1f}% of full load, at most {limit:.0f}%")
            if share > limit:
                failures.append(run)
        if not result["passed"]:
            print(f"check: FAIL  the {run} run of the bench did not pass, so its activity is not trusted")
            failures.append(f"{run} bench")
        if result["cycles"] >= CYCLE_LIMIT:
            print(f"check: FAIL  the {run} run takes {result['cycles']:.0f} clocks, under {CYCLE_LIMIT} required")
            failures.append(f"{run} length")
    summary.close()
    print(f"power check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
