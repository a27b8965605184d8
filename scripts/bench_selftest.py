#!/usr/bin/env python3
"""Bad inputs for the checks of the directed benches: each case, a one-line sed on a copy of the RTL, must end its run
with BENCH FAIL after its own error line."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
import tomllib

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="TOML file of [[case]] tables")
parser.add_argument("--source", required=True, help="folder of the RTL to mutate, with its design.json")
parser.add_argument("--bench", action="append", default=[], help="TOP=FILE,FILE... of a directed bench")
parser.add_argument("--simulator", required=True, help="command that takes Verilator's options")
parser.add_argument("--period", type=float, required=True, help="core period in ns")
parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
parser.add_argument("--macros", default="tb/macros")
parser.add_argument("--include", action="append", default=["tb", "model", "tests"])
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4, help="threads in all")
parser.add_argument("--builds", type=int, default=2, help="builds side by side")
parser.add_argument("--timeout", type=int, default=120)
parser.add_argument("--only", action="append", default=[], help="name of a case to run, all by default")
args = parser.parse_args()


def fail(text):
    print(f"FAIL bench_selftest: {text}")
    sys.exit(1)


benches = {}
for spec in args.bench:
    top, _, files = spec.partition("=")
    if not top or not files:
        fail(f"bench {spec} is not TOP=FILES")
    benches[top] = files.split(",")
if not os.path.isfile(args.cases):
    fail(f"no file {args.cases}")
with open(args.cases, "rb") as handle:
    cases = tomllib.load(handle).get("case", [])
if args.only:
    cases = [case for case in cases if case.get("name") in args.only]
if not cases:
    fail(f"no case to run in {args.cases}")
names = set()
for case in cases:
    missing = [key for key in ("name", "check", "bench", "file", "sed", "expect") if not case.get(key)]
    if missing:
        fail(f"case {case.get('name', '?')} has no {', '.join(missing)}")
    if case["name"] in names:
        fail(f"case {case['name']} is given twice")
    names.add(case["name"])
    if case["bench"] not in benches:
        fail(f"case {case['name']} names bench {case['bench']}, which is not given")
    re.compile(case["expect"])

design_path = os.path.join(args.source, "design.json")
if not os.path.isfile(design_path):
    fail(f"no {design_path}")
with open(design_path) as handle:
    design = json.load(handle)
if not os.path.isdir(args.macros):
    fail(f"no macro models in {args.macros}")
macros = sorted(os.path.join(args.macros, name) for name in os.listdir(args.macros) if name.endswith(".sv"))
missing = [path for path in [args.cells] + design["files"] + [path for files in benches.values() for path in files] if not os.path.isfile(path)]
if missing:
    fail(f"missing files: {' '.join(missing)}")

# One build for each bench and mutant, and one of each bench unmutated, whose
# runs are the controls: every run that a case uses must pass there.
builds = {}
for case in cases:
    key = (case["bench"], case["file"], case["sed"])
    builds.setdefault(key, {"name": case["name"], "runs": []})
    builds[key]["runs"].append(case)
    control = (case["bench"], None, None)
    builds.setdefault(control, {"name": f"unmutated_{case['bench']}", "runs": []})
    run = " ".join(case.get("plusargs", "").split())
    if run not in [item.get("run") for item in builds[control]["runs"]]:
        builds[control]["runs"].append({"run": run})


def copy_with_mutant(root, target_file, expression):
    shutil.rmtree(root, ignore_errors=True)
    rtl = os.path.join(args.source, "rtl")
    shutil.copytree(rtl, os.path.join(root, "rtl"))
    target = os.path.join(root, target_file)
    if not os.path.isfile(target):
        return None, f"no file {target_file} in the copy"
    with open(target) as handle:
        before = handle.read()
    result = subprocess.run(["sed", "-e", expression, target], capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"sed refused the expression: {result.stderr.strip()}"
    changed = [pair for pair in zip(before.splitlines(), result.stdout.splitlines()) if pair[0] != pair[1]]
    if result.stdout == before:
        return None, "the expression matches nothing"
    if len(changed) != 1 or len(before.splitlines()) != len(result.stdout.splitlines()):
        return None, f"the expression changes {len(changed)} lines, one expected"
    with open(target, "w") as handle:
        handle.write(result.stdout)
    files = [os.path.join(root, os.path.relpath(path, args.source)) for path in design["files"]]
    return files, None


# Threads in use, so that the runs and the builds' compile jobs stay within
# --jobs, and builds side by side within --builds.
class Threads:
    def __init__(self, count):
        self.free = count
        self.ready = threading.Condition()

    def take(self, count):
        with self.ready:
            self.ready.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.ready:
            self.free += count
            self.ready.notify_all()


threads = Threads(args.jobs)
build_slots = threading.Semaphore(args.builds)
build_jobs = max(1, args.jobs // args.builds)


def build(folder, top, files):
    objects = os.path.join(folder, "obj")
    os.makedirs(folder, exist_ok=True)
    # The runs are short and the builds many, so the model is compiled without
    # optimization, in about a fifth of the time.
    line = shlex.split(args.simulator) + ["--binary", "--timing", "--timescale", "1ns/1ps"] + WARNINGS
    line += ["--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(build_jobs)]
    line += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    line += ["--Mdir", objects, "--top-module", top, "-o", "sim"]
    line += ["-I" + path for path in args.include] + ["-f", args.cells] + macros + files + benches[top]
    log_path = os.path.join(folder, "build.log")
    with build_slots, open(log_path, "w") as log:
        log.write(shlex.join(line) + "\n")
        log.flush()
        threads.take(build_jobs)
        try:
            result = subprocess.run(line, stdout=log, stderr=subprocess.STDOUT)
        finally:
            threads.give(build_jobs)
    binary = os.path.join(objects, "sim")
    if result.returncode != 0 or not os.path.isfile(binary):
        return None, f"build failed, see {log_path}"
    return binary, None


def run(folder, binary, plusargs, label):
    log_path = os.path.join(folder, f"run_{label}.log")
    threads.take(1)
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={args.period}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    finally:
        threads.give(1)
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        # the simulator's own report behind $finish starts with "- "
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    return code, lines, seconds, log_path


def judge_case(case, code, lines, seconds, log_path):
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    seen = [line for line in errors if re.search(case["expect"], line)]
    crashed = [line for line in lines if line.startswith(("%Error", "%Fatal"))]
    if code is None:
        return "FAIL", f"no end after {args.timeout} s, see {log_path}"
    if code != 0 or crashed or not lines or lines[-1] != "BENCH FAIL":
        return "FAIL", f"exit {code}, last line {lines[-1] if lines else 'none'}{', ' + crashed[0] if crashed else ''}, see {log_path}"
    if not seen:
        return "FAIL", f"{len(errors)} error lines and none of this check, first: {errors[0] if errors else 'none'}"
    others = len(errors) - len(seen)
    return "PASS", f"{seen[0]} ({len(seen)} such lines, {others} others{', first ' + errors[0] if others and errors[0] != seen[0] else ''})"


def judge_control(code, lines, log_path):
    first_error = next((line for line in lines if line.startswith(("BENCH ERROR", "%Error", "%Fatal"))), "")
    if code is None:
        return "FAIL", f"no end after {args.timeout} s, see {log_path}"
    if code != 0 or not lines or lines[-1] != "BENCH PASS" or first_error:
        return "FAIL", first_error or f"exit {code}, last line {lines[-1] if lines else 'none'}, see {log_path}"
    return "PASS", log_path


def label_of(plusargs):
    return "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs.split()) or "default"


def unit(key):
    top, target_file, expression = key
    item = builds[key]
    folder = os.path.join(args.work, item["name"])
    start = time.monotonic()
    if expression:
        files, problem = copy_with_mutant(folder, target_file, expression)
    else:
        os.makedirs(folder, exist_ok=True)
        files, problem = design["files"], None
    binary = None
    if not problem:
        binary, problem = build(folder, top, files)
    built = time.monotonic() - start
    results = []
    for entry in item["runs"]:
        if "run" in entry:
            what = f"control {top} {entry['run']}".rstrip()
            if problem:
                results.append((what, "FAIL", problem, 0.0, built))
                continue
            code, lines, seconds, log_path = run(folder, binary, entry["run"], label_of(entry["run"]))
            results.append((what, *judge_control(code, lines, log_path), seconds, built))
        else:
            what = f"{entry['name']} ({entry['check']})"
            if problem:
                results.append((what, "FAIL", problem, 0.0, built))
                continue
            plusargs = entry.get("plusargs", "")
            code, lines, seconds, log_path = run(folder, binary, plusargs, label_of(plusargs))
            results.append((what, *judge_case(entry, code, lines, seconds, log_path), seconds, built))
    shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
    return results


os.makedirs(args.work, exist_ok=True)
start = time.monotonic()
# unmutated builds first
order = sorted(builds, key=lambda key: key[2] is not None)
with concurrent.futures.ThreadPoolExecutor(max_workers=max(args.jobs, args.builds)) as pool:
    outcomes = [result for results in pool.map(unit, order) for result in results]

failed = 0
for what, verdict, detail, seconds, built in outcomes:
    print(f"{verdict} bench_selftest {what}, build {built:.0f} s, run {seconds:.1f} s: {detail}")
    failed += verdict == "FAIL"
controls = [verdict for what, verdict, _, _, _ in outcomes if what.startswith("control ")]
caught = sum(verdict == "PASS" for what, verdict, _, _, _ in outcomes if not what.startswith("control "))
print(f"bench_selftest: {caught} of {len(cases)} cases failed with their own line, {controls.count('PASS')} of {len(controls)} "
      f"control runs passed, {time.monotonic() - start:.0f} s")
sys.exit(1 if failed else 0)
