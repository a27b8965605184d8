#!/usr/bin/env python3
"""Hand-written mutants of the RTL, each run against the bench of a copy of the sources."""
import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import tomllib

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="copy of the sources with its design.json")
parser.add_argument("--config", required=True, help="sign-off configuration, for its extra benches")
parser.add_argument("--cases", required=True)
parser.add_argument("--target", default="rtl/cxl_llr_registers.sv", help="file that a case naming none mutates")
parser.add_argument("--work", required=True)
parser.add_argument("--verilate", required=True, help="simulator command that takes Verilator's options")
parser.add_argument("--cells", required=True, help="file list of the kit's cell models")
parser.add_argument("--macros", default="tb/macros", help="folder of the macro models in the copy")
parser.add_argument("--directed", action="append", default=[], help="TOP=FILE,FILE... of a directed bench, run as TOP:")
parser.add_argument("--run", action="append", default=[], help="TOP:PLUSARGS of a run to use, in order")
parser.add_argument("--equivalent", help="list of mutants to be proven equivalent: name, outcome, registers")
parser.add_argument("--proofs", help="log of the proof of those mutants in this run")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=120)
parser.add_argument("--period", type=float, help="core period of the runs, the first clock's by default")
args = parser.parse_args()


def fail(text):
    print(f"FAIL eco_mutants: {text}")
    sys.exit(1)


# mutants: a name, optionally the file to change, and a sed expression
mutants = []
if not os.path.isfile(args.cases):
    fail(f"no file {args.cases}")
with open(args.cases) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, expression = line.partition(" ")
        target = args.target
        first, _, rest = expression.strip().partition(" ")
        if first.endswith(".sv"):
            target, expression = first, rest
        if not expression.strip():
            fail(f"{args.cases}:{number} has a name and no sed expression")
        mutants.append((name, target, expression.strip()))
if not mutants:
    fail(f"{args.cases} lists no mutant")
if len({name for name, _, _ in mutants}) != len(mutants):
    fail(f"{args.cases} repeats a name")

# benches of the patched copy
design_path = os.path.join(args.source, "design.json")
if not os.path.isfile(design_path):
    fail(f"no {design_path} in the copy of the sources")
with open(design_path) as handle:
    design = json.load(handle)


def extra_benches(path):
    # a configuration's own entries and those of the files it includes
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = list(config.get("extra_bench", []))
    for name in included:
        found += extra_benches(name)
    return found


benches = {design["bench"]["top"]: design["bench"]}
for extra in extra_benches(args.config):
    benches[extra["top"]] = extra
for spec in args.directed:
    top, _, files = spec.partition("=")
    if not top or not files:
        fail(f"directed bench {spec} is not TOP=FILES")
    # a directed bench takes whatever plusargs its runs give
    benches[top] = {"top": top, "files": files.split(","), "plusargs": None}
period = args.period if args.period else design["clocks"][0]["period_ns"]

# Mutants that no run can catch must be proven equal to the unmutated copy at
# every output, by the proof whose log this run was given.
equivalent = {}
if args.equivalent:
    if not args.proofs:
        fail("mutants listed as equivalent, and no proof log")
    if not os.path.isfile(args.equivalent):
        fail(f"no file {args.equivalent}")
    proven = set()
    if os.path.isfile(args.proofs):
        with open(args.proofs) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("PASS mutant_proof ") and len(words) > 3 and words[3] == "equivalent":
                    proven.add(words[2].rstrip(":"))
    with open(args.equivalent) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and not words[0].startswith("#") and words[1] == "equivalent":
                equivalent[words[0]] = words[0] in proven
    unknown = sorted(set(equivalent) - {name for name, _, _ in mutants})
    if unknown:
        fail(f"{args.equivalent} names mutants that {args.cases} does not have: {', '.join(unknown)}")

runs = []
for spec in args.run:
    top, _, plusargs = spec.partition(":")
    if top not in benches:
        fail(f"no bench {top} in the design or its configuration")
    if benches[top]["plusargs"] is not None and plusargs not in benches[top]["plusargs"]:
        fail(f"{top} has no run {plusargs}")
    runs.append((top, plusargs))
if not runs:
    fail("no run given")
if not os.path.isfile(args.cells):
    fail(f"no cell model list {args.cells}")


def relocate(path, root):
    # design.json names files under the copy; the mutant's copy mirrors it
    relative = os.path.relpath(path, args.source)
    if relative.startswith(".."):
        return path
    return os.path.join(root, relative)


def prepare(name, target_file, expression):
    root = os.path.join(args.work, name)
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    for folder in ("rtl", "model", "tb"):
        shutil.copytree(os.path.join(args.source, folder), os.path.join(root, folder))
    if expression is None:
        return root, None
    target = os.path.join(root, target_file)
    if not os.path.isfile(target):
        return root, f"no file {target_file} in the copy"
    with open(target) as handle:
        before = handle.read()
    result = subprocess.run(["sed", "-e", expression, target], capture_output=True, text=True)
    if result.returncode != 0:
        return root, f"sed refused the expression: {result.stderr.strip()}"
    if result.stdout == before:
        return root, "the expression matches nothing"
    with open(target, "w") as handle:
        handle.write(result.stdout)
    return root, None


def build(root, top):
    bench = benches[top]
    macros = sorted(os.path.join(root, args.macros, name) for name in os.listdir(os.path.join(root, args.macros)) if name.endswith(".sv"))
    files = ["-f", args.cells] + macros + [relocate(path, root) for path in design["files"]]
    files += [relocate(path, root) for path in bench["files"]]
    objects = os.path.join(root, "obj", top)
    os.makedirs(objects, exist_ok=True)
    command = shlex.split(args.verilate) + ["--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps")] + WARNINGS
    command += ["--x-initial", "unique", "--x-assign", "unique", "--build-jobs", "1", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += ["--Mdir", objects, "--top-module", top, "-o", "sim"]
    command += ["-I" + os.path.join(root, folder) for folder in ("rtl", "model", "tb")]
    # a directed bench outside the copy finds its includes beside it
    command += sorted({"-I" + (os.path.dirname(path) or ".") for path in bench["files"] if not path.startswith(args.source)})
    command += files
    with open(os.path.join(root, f"build_{top}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(objects, "sim") if result.returncode == 0 else None


def run(root, binary, top, plusargs):
    # as sign-off runs it: from the project's root, the first clock's period last
    label = (top + "_" + plusargs.replace("+", "").replace(" ", "_")).replace("=", "")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    log_path = os.path.join(root, f"run_{label}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return "hang"
    with open(log_path, errors="replace") as log:
        # the simulator's own report after $finish starts with "- "
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    failed = result.returncode != 0 or not lines or lines[-1] != "BENCH PASS"
    failed = failed or any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
    return "fail" if failed else "pass"


def judge(name, target_file, expression):
    root, problem = prepare(name, target_file, expression)
    if problem:
        return name, "error", problem
    # Each bench is built when its first run comes, so that a mutant caught early costs
    # no build of the others.
    binaries = {}
    outcomes = []
    for top, plusargs in runs:
        if top not in binaries:
            binaries[top] = build(root, top)
        if binaries[top] is None:
            # a mutant that does not build is no test of the bench
            return name, "error", f"build of {top} failed, see {root}/build_{top}.log"
        outcome = run(root, binaries[top], top, plusargs)
        outcomes.append(f"{top} {plusargs}: {outcome}")
        if outcome != "pass" and expression is not None:
            return name, "caught", f"{top} {plusargs} {outcome}s"
    if expression is None:
        failing = [text for text in outcomes if not text.endswith("pass")]
        return name, ("pass" if not failing else "fail"), "; ".join(failing) or f"{len(outcomes)} runs pass"
    if name in equivalent:
        if equivalent[name]:
            return name, "equivalent", f"all {len(outcomes)} runs pass, proven equivalent in {args.proofs}"
        return name, "survived", f"all {len(outcomes)} runs pass, listed as equivalent and not proven in {args.proofs}"
    return name, "survived", f"all {len(outcomes)} runs pass"


def judge_and_clean(name, target_file, expression):
    # Each copy's builds take about 200 MB, so they go once judged. The logs stay.
    verdict = judge(name, target_file, expression)
    shutil.rmtree(os.path.join(args.work, name, "obj"), ignore_errors=True)
    return verdict


os.makedirs(args.work, exist_ok=True)
jobs = [("unmutated", None, None)] + mutants
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    verdicts = list(pool.map(lambda job: judge_and_clean(*job), jobs))

width = max(len(name) for name, _, _ in verdicts)
table = [f"{'mutant'.ljust(width)}  verdict     detail"]
table += [f"{name.ljust(width)}  {verdict.ljust(10)}  {detail}" for name, verdict, detail in verdicts]
with open(os.path.join(args.work, "table.txt"), "w") as handle:
    handle.write("\n".join(table) + "\n")
print("\n".join(table))

problems = []
baseline = verdicts[0]
if baseline[1] != "pass":
    problems.append(f"the unmutated copy does not pass ({baseline[2]})")
for name, verdict, detail in verdicts[1:]:
    if verdict == "caught" and name in equivalent:
        problems.append(f"mutant {name} is listed as equivalent and was caught: {detail}")
    elif verdict not in ("caught", "equivalent"):
        problems.append(f"mutant {name} {verdict}: {detail}")
if problems:
    for problem in problems:
        print(f"FAIL eco_mutants: {problem}")
    sys.exit(1)
caught = sum(verdict == "caught" for _, verdict, _ in verdicts[1:])
proven_count = sum(verdict == "equivalent" for _, verdict, _ in verdicts[1:])
print(f"eco_mutants: {caught} of {len(mutants)} mutants caught" + (f", {proven_count} proven equivalent" if proven_count else "")
      + ", the unmutated copy passes")
