#!/usr/bin/env python3
"""Every bench run of a design in two simulators that take Verilator's options, verdicts side by side."""
import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import config_toml  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--config", required=True, help="sign-off configuration, for its macro models and extra benches")
parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
parser.add_argument("--simulator", action="append", default=[], metavar="NAME=COMMAND")
parser.add_argument("--work", required=True)
parser.add_argument("--list", action="store_true", help="print each bench and its runs, and run nothing")
parser.add_argument("--bench", action="append", default=[], metavar="TOP", help="only these benches")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--build-jobs", type=int, default=2, help="builds at a time")
parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
parser.add_argument("--open", action="append", default=[], metavar="RUN",
                    help="a run listed as open, such as 'cxl_llr_tb test=init': it must fail alike in both simulators")
args = parser.parse_args()


def fail(text):
    print(f"FAIL bench_both: {text}")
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


# simulators
simulators = []
for spec in args.simulator:
    name, _, command = spec.partition("=")
    if not name or not command.strip():
        fail(f"--simulator {spec!r} is not NAME=COMMAND")
    simulators.append((name, shlex.split(command)))
if len(simulators) != 2 or simulators[0][0] == simulators[1][0]:
    fail("give exactly two simulators with different names")

# design and configuration
if not os.path.isfile(args.design):
    fail(f"no file {args.design}")
with open(args.design) as handle:
    design = json.load(handle)
config = load_toml(args.config)
if "design" in config and os.path.normpath(config["design"]) != os.path.normpath(args.design):
    fail(f"{args.config} is for {config['design']}, not {args.design}")
if design.get("language", "systemverilog").lower() not in ("systemverilog", "verilog"):
    fail(f"{args.design} is in {design['language']}, which these simulators do not read")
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

missing = [path for path in cells + macro_models + design["files"] + [f for bench in benches for f in bench["files"]]
           if not os.path.isfile(path)]
if missing:
    fail(f"missing files: {' '.join(missing)}")


# builds as sign-off makes them, warnings not fatal
build_slots = threading.Semaphore(args.build_jobs)


def build(simulator, bench):
    name, command = simulator
    folder = os.path.join(args.work, name, bench["top"])
    os.makedirs(folder, exist_ok=True)
    line = command + ["--binary", "--timing", "--timescale", bench.get("timescale", design["bench"].get("timescale", "1ns/1ps")),
                      "-Wno-fatal", "-j", "2", "--Mdir", os.path.join(folder, "obj"), "--top-module", bench["top"], "-o", "sim"]
    line += ["-I" + path for path in design.get("inc", []) + bench.get("inc", [])]
    line += ["-D" + text for text in defines_of(design) + defines_of(bench)]
    for path in cells:
        line += ["-v", path]
    line += macro_models + design["files"] + bench["files"]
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


def judge(log_path, returncode):
    with open(log_path, errors="replace") as log:
        # the simulator's own report behind $finish starts with "- "
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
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


def run(simulator, bench, binary, problem, plusargs):
    name = simulator[0]
    if binary is None:
        return "FAIL", problem
    label = run_name(plusargs).replace("=", "_").replace(",", "_")
    log_path = os.path.join(args.work, name, bench["top"], f"{label}.log")
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return "FAIL", f"no end after {args.timeout} s"
    verdict, reason = judge(log_path, result.returncode)
    if verdict == "FAIL":
        with open(log_path, errors="replace") as log:
            first_error = next((line.strip() for line in log if line.startswith("BENCH ERROR")), "")
        reason = first_error or reason
    return verdict, reason


os.makedirs(args.work, exist_ok=True)
pairs = [(simulator, bench) for simulator in simulators for bench in benches]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    built = dict(zip([(simulator[0], bench["top"]) for simulator, bench in pairs],
                     pool.map(lambda pair: build(*pair), pairs)))
    jobs = [(simulator, bench, plusargs) for bench in benches for plusargs in bench["plusargs"] for simulator in simulators]
    results = list(pool.map(lambda job: run(job[0], job[1], *built[(job[0][0], job[1]["top"])], job[2]), jobs))
verdicts = {(simulator[0], bench["top"], plusargs): result for (simulator, bench, plusargs), result in zip(jobs, results)}

# one line a run
names = [simulator[0] for simulator in simulators]
rows = []
failing = []
differing = []
open_failing = []
open_passing = []
for bench in benches:
    for plusargs in bench["plusargs"]:
        label = f"{bench['top']} {run_name(plusargs)}"
        pair = [verdicts[(name, bench["top"], plusargs)] for name in names]
        remark = ""
        if pair[0][0] != pair[1][0]:
            differing.append(label)
            remark = "differ"
        if label in args.open and not remark:
            remark = "open"
            (open_failing if pair[0][0] == "FAIL" else open_passing).append(label)
        elif any(verdict == "FAIL" for verdict, _ in pair):
            failing.append(label)
        rows.append((label, pair, remark))
missing_open = [label for label in args.open if label not in [row[0] for row in rows]]

width = max(len(label) for label, _, _ in rows)
lines = []
for label, pair, remark in rows:
    text = f"{label.ljust(width)}  " + "  ".join(f"{name} {verdict}" for name, (verdict, _) in zip(names, pair))
    if remark:
        text += f"  {remark}"
    lines.append(text)
    for name, (verdict, reason) in zip(names, pair):
        if verdict == "FAIL":
            lines.append(f"{' ' * width}    {name}: {reason}")
with open(os.path.join(args.work, "table.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))



def runs(count):
    return f"{count} run" if count == 1 else f"{count} runs"


if differing:
    print(f"FAIL bench_both: verdicts differ in {runs(len(differing))}: {'; '.join(differing)}")
if failing:
    print(f"FAIL bench_both: {runs(len(failing))} failed in at least one simulator: {'; '.join(failing)}")
if open_passing:
    print(f"FAIL bench_both: {runs(len(open_passing))} listed as open pass in both simulators: {'; '.join(open_passing)}")
if missing_open:
    print(f"FAIL bench_both: no run {'; '.join(missing_open)}, which is listed as open")
if differing or failing or open_passing or missing_open:
    sys.exit(1)
if open_failing:
    print(f"bench_both: {runs(len(rows) - len(open_failing))} pass in both simulators, "
          f"and {runs(len(open_failing))} listed as open fail in both: {'; '.join(open_failing)}")
else:
    print(f"bench_both: all {len(rows)} runs pass in both simulators")
