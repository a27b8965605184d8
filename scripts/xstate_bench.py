#!/usr/bin/env python3
"""Every bench run of a design in two states as sign-off builds it and again in four states, verdicts side by side."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import config_toml  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration, for its macro models and extra benches")
parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
parser.add_argument("--two-state", required=True, metavar="COMMAND", help="builds a binary from Verilator's options")
parser.add_argument("--four-state", required=True, metavar="COMMAND", help="compiles and runs at once, four-state")
parser.add_argument("--wrapper", action="append", default=[], metavar="FILE", help="compiled into the four-state runs only")
parser.add_argument("--work", required=True)
parser.add_argument("--list", action="store_true", help="print each bench and its runs, and run nothing")
parser.add_argument("--bench", action="append", default=[], metavar="TOP", help="only these benches")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build-jobs", type=int, default=2, help="two-state builds at a time")
parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
parser.add_argument("--open", action="append", default=[], metavar="RUN",
                    help="a run listed as open, such as 'cxl_llr_tb test=init': it must fail alike in two and four states")
args = parser.parse_args()

started = time.monotonic()


def fail(text):
    print(f"FAIL xstate_bench: {text}")
    sys.exit(1)


def load_toml(path):
    try:
        return config_toml.load_toml(path)
    except config_toml.ConfigError as error:
        fail(str(error))


def defines_of(entry):
    defines = entry.get("defines") or []
    if isinstance(defines, dict):
        return [f"{name}={value}" if value is not None else name for name, value in defines.items()]
    return list(defines)


# design, configuration and run list, as make bench-both takes them
if not os.path.isfile(args.design):
    fail(f"no file {args.design}")
with open(args.design) as handle:
    design = json.load(handle)
config = load_toml(args.config)
if "design" in config and os.path.normpath(config["design"]) != os.path.normpath(args.design):
    fail(f"{args.config} is for {config['design']}, not {args.design}")
if not design.get("bench"):
    fail(f"{args.design} has no bench")
clocks = design.get("clocks") or []
if not clocks or clocks[0].get("period_ns") is None:
    fail(f"the first clock of {args.design} has no period")
period = clocks[0]["period_ns"]

if not os.path.isfile(args.cells):
    fail(f"no cell model list {args.cells}")
with open(args.cells) as handle:
    cells = [line.strip() for line in handle if line.strip()]
macro_models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]

benches = [design["bench"]] + list(config.get("extra_bench", []))
if args.bench:
    unknown = set(args.bench) - {bench["top"] for bench in benches}
    if unknown:
        fail(f"no bench {', '.join(sorted(unknown))} in {args.design} or {args.config}")
    benches = [bench for bench in benches if bench["top"] in args.bench]
for bench in benches:
    if not bench.get("plusargs"):
        fail(f"bench {bench['top']} lists no run")
if args.list:
    for bench in benches:
        print(f"{bench['top']}: {len(bench['plusargs'])} runs")
    sys.exit(0)
if not args.wrapper:
    fail("no wrapper for the four-state runs")

missing = [path for path in cells + macro_models + design["files"] + args.wrapper
           + [f for bench in benches for f in bench["files"]] if not os.path.isfile(path)]
if missing:
    fail(f"missing files: {' '.join(missing)}")


def sources(bench):
    line = ["--timescale", bench.get("timescale", design["bench"].get("timescale", "1ns/1ps"))]
    line += ["-I" + path for path in design.get("inc", []) + bench.get("inc", [])]
    line += ["-D" + text for text in defines_of(design) + defines_of(bench)]
    for path in cells:
        line += ["-v", path]
    return line + macro_models + design["files"] + bench["files"]


# two-state builds as sign-off makes them, warnings not fatal
build_slots = threading.Semaphore(args.build_jobs)


def build(bench):
    folder = os.path.join(args.work, "two_state", bench["top"])
    os.makedirs(folder, exist_ok=True)
    line = shlex.split(args.two_state) + ["--binary", "--timing", "-Wno-fatal", "-j", "2", "--Mdir", os.path.join(folder, "obj"),
                                          "--top-module", bench["top"], "-o", "sim"] + sources(bench)
    log_path = os.path.join(folder, "build.log")
    with build_slots, open(log_path, "w") as log:
        log.write(shlex.join(line) + "\n")
        log.flush()
        result = subprocess.run(line, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "sim")
    if result.returncode != 0 or not os.path.isfile(binary):
        return None, f"build failed, see {log_path}"
    return binary, None


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def log_name(plusargs):
    return run_name(plusargs).replace("=", "_").replace(",", "_") + ".log"


WATCH = re.compile(r"^xstate: \d+ core and \d+ hclk samples out of reset, (\d+) outputs unknown$")
UNKNOWN = re.compile(r"^xstate: \S.* unknown in \d+ samples, first at [0-9.]+ ns$")
START = re.compile(r"^xstate: exchange number starts at \d+$")


def judge(log_path, returncode):
    with open(log_path, errors="replace") as log:
        # the simulators' own reports behind $finish start with "- ", the wrapper's with "xstate:"
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ") and not line.startswith("xstate:")]
    for line in lines:
        if "BENCH FAIL" in line:
            return "FAIL", "BENCH FAIL"
        if line.startswith("%Error") or line.startswith("%Fatal") or "Assertion failed" in line:
            return "FAIL", line[:120]
    if returncode != 0:
        return "FAIL", f"exit {returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL", "last line is not BENCH PASS"
    return "PASS", ""


def first_bench_error(log_path, reason):
    with open(log_path, errors="replace") as log:
        return next((line.strip() for line in log if line.startswith("BENCH ERROR")), "") or reason


def execute(command, log_path):
    try:
        with open(log_path, "w") as log:
            log.write(f"xstate: {shlex.join(command)}\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def run_two_state(bench, binary, problem, plusargs):
    if binary is None:
        return "FAIL", problem
    log_path = os.path.join(args.work, "two_state", bench["top"], log_name(plusargs))
    returncode = execute([binary] + plusargs.split() + [f"+period_ns={period}"], log_path)
    if returncode is None:
        return "FAIL", f"no end after {args.timeout} s"
    verdict, reason = judge(log_path, returncode)
    return verdict, first_bench_error(log_path, reason) if verdict == "FAIL" else reason


# The wrapper must be seen at work in every four-state run: a run without the
# exchange number's start or the output watch's summary cannot be judged.
def run_four_state(bench, plusargs):
    folder = os.path.join(args.work, "four_state", bench["top"])
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, log_name(plusargs))
    command = shlex.split(args.four_state) + sources(bench) + args.wrapper + ["--top", bench["top"]] \
        + plusargs.split() + [f"+period_ns={period}"]
    returncode = execute(command, log_path)
    if returncode is None:
        return "FAIL", f"no end after {args.timeout} s", []
    verdict, reason = judge(log_path, returncode)
    if verdict == "FAIL":
        reason = first_bench_error(log_path, reason)
    with open(log_path, errors="replace") as log:
        text = [line.rstrip() for line in log]
    unknowns = [line[len("xstate: "):] for line in text if UNKNOWN.match(line)]
    starts = sum(1 for line in text if START.match(line))
    watch = [WATCH.match(line) for line in text if WATCH.match(line)]
    problems = []
    if starts != 1:
        problems.append(f"exchange number started {starts} times, once expected")
    if len(watch) != 1:
        problems.append("no summary of the output watch")
    if problems:
        return "FAIL", "; ".join(problems), unknowns
    return verdict, reason, unknowns


os.makedirs(args.work, exist_ok=True)
jobs = [(bench, plusargs) for bench in benches for plusargs in bench["plusargs"]]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    built = dict(zip([bench["top"] for bench in benches], pool.map(build, benches)))
    two_state = list(pool.map(lambda job: run_two_state(job[0], *built[job[0]["top"]], job[1]), jobs))
    four_state = list(pool.map(lambda job: run_four_state(*job), jobs))

# one line a run
rows = []
failing = []
differing = []
unknown_runs = []
open_failing = []
open_passing = []
for (bench, plusargs), two, four in zip(jobs, two_state, four_state):
    label = f"{bench['top']} {run_name(plusargs)}"
    remarks = []
    if two[0] != four[0]:
        differing.append(label)
        remarks.append("differ")
    if label in args.open and not remarks:
        remarks.append("open")
        (open_failing if two[0] == "FAIL" else open_passing).append(label)
    elif two[0] == "FAIL" or four[0] == "FAIL":
        failing.append(label)
    if four[2]:
        unknown_runs.append(label)
        remarks.append(f"{len(four[2])} unknown")
    rows.append((label, two, four, remarks))

width = max(len(label) for label, _, _, _ in rows)
lines = [f"period {period} ns, {args.design}, {args.config}"]
for label, two, four, remarks in rows:
    text = f"{label.ljust(width)}  two-state {two[0]}  four-state {four[0]}"
    if remarks:
        text += "  " + ", ".join(remarks)
    lines.append(text)
    if two[0] == "FAIL":
        lines.append(f"{' ' * width}    two-state: {two[1]}")
    if four[0] == "FAIL":
        lines.append(f"{' ' * width}    four-state: {four[1]}")
    for item in four[2]:
        lines.append(f"{' ' * width}    four-state: {item}")
lines.append(f"wall time {time.monotonic() - started:.0f} s")
with open(os.path.join(args.work, "table.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))


def runs(count):
    return f"{count} run" if count == 1 else f"{count} runs"


if differing:
    print(f"FAIL xstate_bench: verdicts differ in {runs(len(differing))}: {'; '.join(differing)}")
if failing:
    print(f"FAIL xstate_bench: {runs(len(failing))} failed in two or four states: {'; '.join(failing)}")
if unknown_runs:
    print(f"FAIL xstate_bench: outputs unknown in {runs(len(unknown_runs))}: {'; '.join(unknown_runs)}")
missing_open = [label for label in args.open if label not in [row[0] for row in rows]]
if open_passing:
    print(f"FAIL xstate_bench: {runs(len(open_passing))} listed as open pass in two and four states: {'; '.join(open_passing)}")
if missing_open:
    print(f"FAIL xstate_bench: no run {'; '.join(missing_open)}, which is listed as open")
if differing or failing or unknown_runs or open_passing or missing_open:
    sys.exit(1)
if open_failing:
    print(f"xstate_bench: {runs(len(rows) - len(open_failing))} pass in two and four states, no output unknown, "
          f"and {runs(len(open_failing))} listed as open fail in both: {'; '.join(open_failing)}")
else:
    print(f"xstate_bench: all {len(rows)} runs pass in two and four states, no output unknown")
