#!/usr/bin/env python3
# Clock gate mutants, and the survivors of sign-off's mutant check that a unit bench kills

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

OUT_BUFFER = "rtl/ps_out_buffer.sv"
STAGING = "rtl/ps_staging.sv"
OUTPUT = "rtl/ps_output.sv"
LANE_FRONT = "rtl/ps_lane_front.sv"

WORD_ENABLE = "assign word_enable = write && write_pointer == 2'(entry) && write_asset == 3'(asset);"
TAG_ENABLE = "assign tag_enable = ob_pop | ~run | ~rst_n;"
TAKE = "assign take = ~holder_full & in_valid;"
OUT_ENABLE = ".enable      (advance),"
SKID_LOAD = "assign skid_load = ~skid_valid;"

# Name, file, text to replace, replacement
MUTANTS = [
    ("word-open", OUT_BUFFER, WORD_ENABLE, "assign word_enable = 1'b1;"),
    ("word-closed", OUT_BUFFER, WORD_ENABLE, "assign word_enable = 1'b0;"),
    ("word-entry", OUT_BUFFER, WORD_ENABLE,
     "assign word_enable = write && write_pointer == 2'((entry + 1) % DEPTH) && write_asset == 3'(asset);"),
    ("word-asset", OUT_BUFFER, WORD_ENABLE,
     "assign word_enable = write && write_pointer == 2'(entry) && write_asset == 3'(asset ^ 1);"),
    ("tag-pop-only", OUT_BUFFER, TAG_ENABLE, "assign tag_enable = ob_pop;"),
    ("tag-no-reset", OUT_BUFFER, TAG_ENABLE, "assign tag_enable = ob_pop | ~run;"),
    ("tag-no-run", OUT_BUFFER, TAG_ENABLE, "assign tag_enable = ob_pop | ~rst_n;"),
    ("tag-open", OUT_BUFFER, TAG_ENABLE, "assign tag_enable = 1'b1;"),
    ("tag-closed", OUT_BUFFER, TAG_ENABLE, "assign tag_enable = 1'b0;"),
    ("holder-open", STAGING, TAKE, "assign take = 1'b1;"),
    ("holder-closed", STAGING, TAKE, "assign take = 1'b0;"),
    ("out-beat-open", OUTPUT, OUT_ENABLE, ".enable      (1'b1),"),
    ("out-beat-closed", OUTPUT, OUT_ENABLE, ".enable      (1'b0),"),
    ("skid-beat-open", OUTPUT, SKID_LOAD, "assign skid_load = 1'b1;"),
    ("skid-beat-closed", OUTPUT, SKID_LOAD, "assign skid_load = 1'b0;"),
    # Sign-off's mutant check at four lanes: the run's last-point flag stuck at 1 in one lane other than the
    # last, so that the lane stops asking for a stall after its first point. The block hands out the beats
    # in lane order, so the last lane runs dry with it or before it and the locked bench can't see it; the
    # front-end unit bench feeds each lane last in turn.
    ("last-inner-lane", LANE_FRONT, "last_ctrl <= ctrl.last;", "last_ctrl <= LANE == 1 ? 1'b1 : ctrl.last;"),
]

# Survivors that no test can kill, each with the reason
SURVIVORS = {
    "tag-no-reset": "the core reset clears run on its first edge, which opens the tags' gate, so the tags "
                    "return to their start one edge later, while prices_valid is still held low, and no beat "
                    "taken at the port differs",
}

# Unit benches: name, file list, top
UNIT_BENCHES = [
    ("out_buffer", "tb/unit/out_buffer/out_buffer.f", "tb_out_buffer"),
    ("output", "tb/unit/output/output.f", "tb_output"),
    ("front", "tb/unit/front/front.f", "tb_front"),
]

BENCH_PASS = "BENCH PASS"
UNIT_PASS = "UNIT PASS"

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def stop(text):
    say(f"Gate mutants FAILED: {text}")
    sys.exit(1)


class Run:
    def __init__(self, name, top, sources, plusargs, pass_line):
        self.name = name
        self.top = top
        self.sources = sources
        self.plusargs = plusargs
        self.pass_line = pass_line


# Read the bench runs and the core clock period of the level
def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        plusargs = design["bench"]["plusargs"]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"cannot read the bench runs from {path}: {error}")
    if not plusargs or len(periods) != 1:
        stop(f"{path} gives {len(plusargs)} bench runs and {len(periods)} core_clk periods")
    return plusargs, periods[0]


def read_list(path):
    if not os.path.isfile(path):
        stop(f"no file list {path}")
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


# Copy the RTL once, so that edits made meanwhile in rtl/ reach neither the original nor the mutants
def copy_rtl(rtl_files, source_root, folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    for path in rtl_files:
        source = os.path.join(source_root, path)
        if not os.path.isfile(source):
            stop(f"no RTL file {source}")
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)


# Replace the text in the mutant's copy, which must hold it exactly once
def apply_patch(folder, path, old, new):
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        return f"the text to replace is found {count} times in {path}: {old}"
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return None


def make_runs(folder, rtl_files, models, bench_files, bench_top, plusargs, period, mutated):
    def place(path):
        return os.path.join(folder, path) if path in rtl_files else path

    runs = []
    bench_sources = [place(path) for path in rtl_files] + models + bench_files
    for entry in plusargs:
        name = entry.replace("+", "").replace(" ", ",")
        runs.append(Run(name, bench_top, bench_sources, entry.split() + [f"+period_ns={period}"], BENCH_PASS))

    # Add the unit benches that hold the mutated file
    for unit, list_path, top in UNIT_BENCHES:
        files = read_list(list_path)
        for path in files:
            if path.startswith("rtl/") and path not in rtl_files:
                stop(f"{list_path} names {path}, which the design file does not list")
            if not os.path.isfile(path):
                stop(f"{list_path} names {path}, which does not exist")
        if mutated is None or mutated in files:
            runs.append(Run(f"unit:{unit}", top, [place(path) for path in files], [], UNIT_PASS))
    return runs


# Run one simulation and judge it by its log: passed, failed, or not run
def simulate(template, seed, folder, run, timeout):
    files = os.path.join(folder, f"{run.name.replace(':', '_')}.f")
    log = os.path.join(folder, f"{run.name.replace(':', '_')}.log")
    with open(files, "w") as handle:
        handle.write("\n".join(run.sources) + "\n")
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            command += run.plusargs
        else:
            command.append(word.replace("{files}", files).replace("{top}", run.top).replace("{seed}", seed)
                           .replace("{folder}", folder))
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "error", f"no end after {timeout} s, see {log}", time.time() - start
        except OSError as error:
            return "error", f"simulator not started: {error}", time.time() - start
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    last = lines[-1] if lines else ""
    if status == 0 and last == run.pass_line:
        return "pass", "", seconds
    if any(line.startswith(("BENCH FAIL", "UNIT FAIL")) for line in lines):
        reason = next(line for line in lines if line.startswith(("BENCH FAIL", "UNIT FAIL")))
        return "fail", reason, seconds
    return "error", f"exit {status} with no pass or fail line, see {log}", seconds


# Run each mutant until its first failing run
def run_mutant(template, seed, out_dir, original, mutant, settings, timeout):
    name, path, old, new = mutant
    folder = os.path.join(out_dir, name)
    copy_rtl(settings[0], original, folder)
    problem = apply_patch(folder, path, old, new)
    if problem:
        say(f"{name:18s} NOT APPLIED, {problem}")
        return {"name": name, "result": "NOT APPLIED", "text": problem, "seconds": 0.0}

    start = time.time()
    runs = make_runs(folder, *settings, mutated=path)
    for run in runs:
        verdict, text, _ = simulate(template, seed, folder, run, timeout)
        if verdict == "fail":
            result = {"name": name, "result": "KILLED", "by": run.name, "text": text, "seconds": time.time() - start}
            say(f"{name:18s} KILLED by {run.name}, {text[:100]}")
            return result
        if verdict == "error":
            say(f"{name:18s} ERROR in {run.name}, {text}")
            return {"name": name, "result": "ERROR", "by": run.name, "text": text, "seconds": time.time() - start}
    say(f"{name:18s} SURVIVED {len(runs)} runs")
    return {"name": name, "result": "SURVIVED", "text": "", "seconds": time.time() - start}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    # Refuse to pass without a simulator command
    template = os.environ.get("SIM_CMD", "")
    if not template:
        stop("SIM_CMD is not set (the make target sets it from tools/tools.mk)")
    for mark in ("{files}", "{top}", "{seed}", "{plusargs}"):
        if mark not in template:
            stop(f"SIM_CMD has no {mark}")
    unknown = [name for name in args.only if name not in [mutant[0] for mutant in MUTANTS]]
    if unknown:
        stop(f"no mutant named {' '.join(unknown)}")
    unknown = [name for name in SURVIVORS if name not in [mutant[0] for mutant in MUTANTS]]
    if unknown:
        stop(f"the survivors list names {' '.join(unknown)}, which is no mutant")

    plusargs, period = read_design(args.design)
    for path in args.models + args.bench:
        if not os.path.isfile(path):
            stop(f"no file {path}")
    settings = (args.rtl, args.models, args.bench, args.bench_top, plusargs, period)
    mutants = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    started = time.time()

    # Copy the RTL and check that the original passes every run
    os.makedirs(args.out, exist_ok=True)
    original = os.path.join(args.out, "original")
    say(f"Copying the RTL of {args.level} to {original}")
    copy_rtl(args.rtl, ".", original)
    runs = make_runs(original, *settings, mutated=None)
    say(f"Checking the original RTL on {len(runs)} runs")
    original_bad = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(run, pool.submit(simulate, template, args.seed, original, run, args.timeout)) for run in runs]
        for run, future in futures:
            verdict, text, seconds = future.result()
            say(f"  {run.name:24s} {'passed' if verdict == 'pass' else verdict.upper()} in {seconds:.0f} s {text}".rstrip())
            if verdict != "pass":
                original_bad.append(run.name)
    if original_bad:
        stop(f"the original RTL does not pass {' '.join(original_bad)}")

    # Run the mutants side by side
    say(f"Running {len(mutants)} mutants, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, template, args.seed, args.out, original, mutant, settings, args.timeout)
                   for mutant in mutants]
        results = [future.result() for future in futures]

    # Judge the results
    unlisted = []
    unjudged = []
    lines = [f"Gate mutants of {args.level}, seed {args.seed}"]
    for result in results:
        name = result["name"]
        if result["result"] == "KILLED":
            line = f"{name:18s} KILLED by {result['by']}"
            if name in SURVIVORS:
                line += ", though listed as a survivor"
        elif result["result"] == "SURVIVED" and name in SURVIVORS:
            line = f"{name:18s} SURVIVED, listed: {SURVIVORS[name]}"
        elif result["result"] == "SURVIVED":
            line = f"{name:18s} SURVIVED, not listed"
            unlisted.append(name)
        else:
            line = f"{name:18s} {result['result']}, {result['text']}"
            unjudged.append(name)
        lines.append(f"{line} ({result['seconds']:.0f} s)")
    killed = sum(result["result"] == "KILLED" for result in results)
    survived = sum(result["result"] == "SURVIVED" for result in results)
    lines.append(f"{args.level}: {killed} killed, {survived} survived, {len(results) - killed - survived} not judged, "
                 f"{time.time() - started:.0f} s")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("")
    say("\n".join(lines))
    if unjudged:
        say(f"Not patched or not run to the end: {' '.join(unjudged)}")
    if unlisted:
        say(f"Survivors with no reason in the list: {' '.join(unlisted)}")
    if unjudged or unlisted:
        stop(f"{len(unjudged) + len(unlisted)} of {len(results)} mutants neither killed nor listed as survivors")
    say("Gate mutants passed")


if __name__ == "__main__":
    main()
