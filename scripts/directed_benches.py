#!/usr/bin/env python3
"""Directed benches of the block, each built in every simulator and run at every period.

With --expect-fail a run passes only when it shows a known defect."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design file, for the RTL files")
parser.add_argument("--bench", action="append", default=[], help="TOP=FILE,FILE... of a directed bench")
parser.add_argument("--plusargs", action="append", default=[],
                    help="TOP=ARGS, one run of that bench with these plusargs; a bench without any has one run without")
parser.add_argument("--expect-fail", metavar="REGEX",
                    help="every run must end with BENCH FAIL after a line that matches REGEX, as when a known defect is present")
parser.add_argument("--simulator", action="append", default=[], help="NAME=COMMAND, a simulator that takes Verilator's options")
parser.add_argument("--period", action="append", default=[], help="core period in ns")
parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
parser.add_argument("--macros", default="tb/macros")
parser.add_argument("--include", action="append", default=["rtl", "tb", "model", "tests"])
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--build-jobs", type=int, default=2, help="compile jobs of each build, which run one at a time")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def fail(text):
    print(f"FAIL directed_benches: {text}")
    sys.exit(1)


benches = []
for spec in args.bench:
    top, _, files = spec.partition("=")
    if not top or not files:
        fail(f"bench {spec} is not TOP=FILES")
    benches.append((top, files.split(",")))
simulators = []
for spec in args.simulator:
    name, _, command = spec.partition("=")
    if not name or not command.strip():
        fail(f"simulator {spec} is not NAME=COMMAND")
    simulators.append((name, shlex.split(command)))
if not benches or not simulators or not args.period:
    fail("no bench, simulator or period given")
runs = {top: [] for top, _ in benches}
for spec in args.plusargs:
    top, _, plusargs = spec.partition("=")
    if top not in runs or not plusargs.strip():
        fail(f"plusargs {spec} name no bench or no argument")
    runs[top].append(plusargs.split())
for top in runs:
    runs[top] = runs[top] or [[]]
expected = re.compile(args.expect_fail) if args.expect_fail else None

if not os.path.isfile(args.design):
    fail(f"no design file {args.design}")
with open(args.design) as handle:
    design = json.load(handle)
if not os.path.isdir(args.macros):
    fail(f"no macro models in {args.macros}")
macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".sv"))
missing = [path for path in [args.cells] + design["files"] + [path for _, files in benches for path in files] if not os.path.isfile(path)]
if missing:
    fail(f"missing files: {' '.join(missing)}")


def build(simulator, top, files):
    name, command = simulator
    folder = os.path.join(args.work, name, top)
    os.makedirs(folder, exist_ok=True)
    line = command + ["--binary", "--timing", "--timescale", "1ns/1ps"] + WARNINGS
    line += ["--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(args.build_jobs)]
    line += ["--Mdir", os.path.join(folder, "obj"), "--top-module", top, "-o", "sim"]
    line += ["-I" + path for path in args.include] + ["-f", args.cells] + macros + design["files"] + files
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        log.write(shlex.join(line) + "\n")
        log.flush()
        result = subprocess.run(line, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "sim")
    if result.returncode != 0 or not os.path.isfile(binary):
        return None, f"build failed, see {log_path}"
    return binary, None


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs)


def run(simulator, top, plusargs, period, binary, problem):
    if binary is None:
        return "FAIL", problem, "", 0.0
    suffix = f"_{run_name(plusargs)}" if plusargs else ""
    log_path = os.path.join(args.work, simulator[0], top, f"run_{period}{suffix}.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, "+verilator+seed+1"] + plusargs + [f"+period_ns={period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return "FAIL", f"no end after {args.timeout} s", "", time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        # the simulator's own report behind $finish starts with "- "
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    summary = next((line for line in reversed(lines) if line.startswith("bench:")), "")
    first_error = next((line for line in lines if line.startswith(("BENCH ERROR", "%Error", "%Fatal"))), "")
    if expected:
        # A run that crashed, hung or stopped early has not shown the defect.
        seen = [line for line in lines if expected.search(line)]
        crashed = any(line.startswith(("%Error", "%Fatal")) for line in lines)
        if result.returncode != 0 or crashed or not lines or lines[-1] != "BENCH FAIL" or not seen:
            return "FAIL", f"defect not seen (exit {result.returncode}, last line {lines[-1] if lines else 'none'}, " \
                           f"{len(seen)} expected lines)", summary, seconds
        return "PASS", f"{len(seen)} expected lines, first: {seen[0]}", summary, seconds
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or first_error:
        return "FAIL", first_error or f"exit {result.returncode}, last line {lines[-1] if lines else 'none'}", summary, seconds
    return "PASS", log_path, summary, seconds


os.makedirs(args.work, exist_ok=True)
pairs = [(simulator, top, files) for simulator in simulators for top, files in benches]
built = [build(*pair) for pair in pairs]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = [(simulator, top, plusargs, period, *binary) for (simulator, top, _), binary in zip(pairs, built)
            for plusargs in runs[top] for period in args.period]
    results = list(pool.map(lambda job: run(*job), jobs))

failed = 0
for (simulator, top, plusargs, period, _, _), (verdict, detail, summary, seconds) in zip(jobs, results):
    name = f"{top} {' '.join(plusargs)}".rstrip()
    if summary:
        print(f"{name} {simulator[0]} {period} ns {summary}")
    shown = verdict == "FAIL" or expected is not None
    print(f"{verdict} directed_benches {name} in {simulator[0]} at {period} ns ({seconds:.1f} s)" + (f": {detail}" if shown else ""))
    failed += verdict == "FAIL"
print(f"directed_benches: {len(results) - failed} of {len(results)} runs passed")
sys.exit(1 if failed else 0)
