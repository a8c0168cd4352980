# Stage activity for the power estimate

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Use the own power check's simulation steps, from the helper beside this script, leaving no byte code
sys.dont_write_bytecode = True
import power_check  # noqa: E402


class ActivityError(Exception):
    pass


def note(text):
    print(f"stage activity: {text}", flush=True)


# Write the stage's configuration: the sign-off configuration with another name and [files] table
# The [files] table ends at the next table or comment line. Every other line stays as it is, so the modes,
# macros, power window and scan settings are sign-off's own.
def stage_config(config, def_file, name):
    with open(config) as stream:
        lines = stream.read().splitlines()
    out = [f'name = "{name}"']
    inside = False
    replaced = False
    tables = False
    for line in lines:
        stripped = line.strip()
        tables = tables or stripped.startswith("[")
        if not tables and stripped.startswith("name"):
            raise ActivityError(f"{config} already has a name")
        if stripped == "[files]":
            out += [line, f'def = "{def_file}"', ""]
            inside = True
            replaced = True
            continue
        if inside and (stripped.startswith("[") or stripped.startswith("#")):
            inside = False
        if not inside:
            out.append(line)
    if not replaced:
        raise ActivityError(f"{config} has no [files] table")
    return "\n".join(out) + "\n"


def activity(args):
    if not os.path.isfile(args.def_file):
        raise ActivityError(f"stage DEF {args.def_file} is missing")

    # Write and validate the stage's configuration
    # It goes beside OUT, not in signoff/, since it judges nothing.
    config = args.out.rstrip("/") + ".toml"
    name = os.path.splitext(os.path.basename(args.config))[0] + "_stage"
    with open(config, "w") as stream:
        stream.write(stage_config(args.config, args.def_file, name))
    command = shlex.split(args.signoff)
    if subprocess.call(command + ["validate", config]) != 0:
        raise ActivityError(f"sign-off does not accept {config}")

    # Run the power check on the stage; its stop at the extraction is expected
    # A global-routed stage has no wires to extract, so the check stops after it has written the activity.
    note(f"running sign-off's power check on {args.def_file} for its activity")
    started = time.time()
    status = subprocess.call(command + ["run", config, "--only", "power", "-j", str(args.cores), "--out", args.out])
    seconds = time.time() - started
    note(f"sign-off exited with {status} after {seconds:.0f} s")
    report_path = os.path.join(args.out, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as stream:
            power = json.load(stream).get("checks", {}).get("power", {})
        for item in power.get("items", []):
            note(f"sign-off's power check: {item.get('status')} {item.get('name')}: {item.get('text')}")

    # Judge the activity: written, from a run that passed, over the full-load window that it printed
    activity = os.path.join(args.out, "activity", "activity.tcl")
    log = os.path.join(args.out, "activity", "run.log")
    command_file = log + ".cmd"
    for path in (activity, log, command_file):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ActivityError(f"sign-off wrote no {path}")
    with open(log, errors="replace") as stream:
        text = stream.read()
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        raise ActivityError(f"the workload run in {log} did not pass, so its activity is not trusted")
    with open(command_file) as stream:
        run_command = stream.read()
    window = []
    for figure, option in (("full_load_start_ns", "so_from_ns"), ("full_load_end_ns", "so_to_ns")):
        printed = re.findall(rf"^FIGURE {figure} (\S+)\s*$", text, re.M)
        counted = re.findall(rf"\+{option}=(\S+)", run_command)
        if len(printed) != 1 or len(counted) != 1 or float(printed[0]) != float(counted[0]):
            raise ActivityError(f"the run counted {counted} for {option}, and printed {printed} for {figure}")
        window.append(float(printed[0]))
    pins = sum(1 for line in open(activity) if line.startswith('set "::so::activity('))
    if pins == 0:
        raise ActivityError(f"{activity} sets no pin")
    note(f"activity of {pins} pins and ports over {window[0]:.3f} to {window[1]:.3f} ns, the workload's full-load"
         f" window, in {activity}; the sign-off run took {seconds:.0f} s")


# Run the bench once on the netlist to find a run's window, then again to dump it
# The windows are the own power check's: from the first start of frame to the last output beat, and in the
# blanking run from the last output beat to the next start of frame.
def simulate_run(run, out, file_list):
    log = f"{out}/{run}.log"
    note(f"simulating the {run} run")
    status, text = power_check.simulate(log, file_list, [f"+test={run}"])
    seed = re.search(rf"test {run}, seed (\d+)", text)
    if not seed:
        raise ActivityError(f"{log} does not give the run's seed")
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and "BENCH FAIL" not in text
    note(f"{run} run {'passed' if passed else 'did not pass'} (simulator exit {status})")
    cycles = power_check.figure(text, "WINDOW", "run_end_ns", log) / power_check.PERIOD_NS
    if run == "blanking":
        start = power_check.figure(text, "FIGURE", "blanking_start_ns", log)
        end = power_check.figure(text, "FIGURE", "blanking_end_ns", log)
    else:
        start = power_check.figure(text, "WINDOW", "frame_start_ns", log)
        end = power_check.figure(text, "WINDOW", "frame_end_ns", log)
    if end <= start:
        raise ActivityError(f"{run} run gives an empty window, {start:.3f} to {end:.3f} ns")
    note(f"{run} window {start:.3f} to {end:.3f} ns ({(end - start) / power_check.PERIOD_NS:.0f} clocks); run of {cycles:.0f} clocks")

    vcd = f"{out}/{run}.vcd"
    window_log = f"{out}/{run}.window.log"
    if os.path.exists(vcd):
        os.remove(vcd)
    _, window_text = power_check.simulate(window_log, file_list, [
        f"+test={run}", f"+seed={seed.group(1)}", f"+vcd={os.path.abspath(vcd)}",
        f"+window_from_ns={start:.3f}", f"+window_to_ns={end:.3f}"])
    if not re.search(rf"^WINDOW dumped_ns {start:.3f} {end:.3f}\s*$", window_text, re.M):
        raise ActivityError(f"{window_log} does not confirm the dumped window")
    if power_check.figure(window_text, "WINDOW", "frame_start_ns", window_log) != power_check.figure(text, "WINDOW", "frame_start_ns", log):
        raise ActivityError(f"the second {run} run took its first frame at another time, so it is not the same run")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        raise ActivityError(f"no dump {vcd}")
    return {"passed": passed, "cycles": cycles, "start_ns": start, "end_ns": end,
            "window_clocks": (end - start) / power_check.PERIOD_NS, "vcd": vcd}


# Dump the workload, blanking and binned runs on the stage's netlist for the timer
def simulate(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.netlist):
        raise ActivityError(f"netlist {args.netlist} is missing")
    file_list = f"{args.out}/files.f"
    try:
        with open(args.design) as stream:
            design = json.load(stream)
        power_check.PERIOD_NS = float(design["clocks"][0]["period_ns"])
        power_check.write_file_list(file_list, args.netlist, design)
        started = time.time()
        runs = {run: simulate_run(run, args.out, file_list) for run in power_check.RUNS}
    except (power_check.CheckError, OSError, KeyError, ValueError) as error:
        raise ActivityError(str(error))
    with open(f"{args.out}/runs.json", "w") as stream:
        json.dump(runs, stream, indent=1)
    note(f"{len(runs)} runs simulated and dumped in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("activity", help="sign-off's full-load activity of the stage's DEF")
    step.add_argument("--config", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--signoff", default="signoff")
    step.add_argument("--cores", default="4")
    step = steps.add_parser("simulate", help="the bench's workload, blanking and binned runs on the stage's netlist")
    step.add_argument("--design", required=True, help="the level's design description")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "activity":
        activity(args)
    else:
        simulate(args)


if __name__ == "__main__":
    try:
        main()
    except ActivityError as error:
        print(f"stage activity: FAIL  {error}")
        sys.exit(1)
