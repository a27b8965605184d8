#!/usr/bin/env python3
"""Sequential proof that a mutant of the packer group equals the group of this release at every output."""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from group_proof import GROUP, PROOF, ProofError, check_tools, miter, registers, renamed_group, solve, unit_files  # noqa: E402

SUFFIX = "_release"

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="mutant cases: name, file, sed expression")
parser.add_argument("--list", required=True, help="name, expected outcome (equivalent or refuted), registers the mutant changes,"
                    " each with @after_reset if it equals the release's but in the two cycles after a reset cycle")
parser.add_argument("--release", default="rtl", help="RTL folder of the release, into a copy of which each mutant is planted")
parser.add_argument("--work", default="build/mutant_proof")
parser.add_argument("--induction-depth", type=int, default=3)
parser.add_argument("--bmc-depth", type=int, default=16, help="cycles from reset in which a refuted mutant must fail")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each solver run")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()


def fail(text):
    print(f"FAIL mutant_proof: {text}")
    sys.exit(1)


try:
    check_tools()
    unit_files(args.release)
except ProofError as error:
    fail(str(error))
for path in (args.cases, args.list):
    if not os.path.isfile(path):
        fail(f"no file {path}")
package = os.path.join(args.release, "cxl_llr_pkg.sv")

# mutants by name
expressions = {}
with open(args.cases) as handle:
    for line in handle:
        line = line.strip()
        if line and not line.startswith("#"):
            name, target, expression = line.split(" ", 2)
            expressions[name] = (target, expression)
cases = []
with open(args.list) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, expected, *changed = line.split()
        if name not in expressions:
            fail(f"{name} is not a mutant of {args.cases}")
        if expected not in ("equivalent", "refuted"):
            fail(f"{name}: outcome {expected} is neither equivalent nor refuted")
        cases.append((name, expected, changed))
if not cases:
    fail(f"{args.list} lists no mutant")
if not any(expected == "refuted" for _, expected, _ in cases):
    fail(f"{args.list} has no mutant that the proof must refute")
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)
release_files = renamed_group(args.release, os.path.join(work, "release"), SUFFIX)


def prepare(name, changed):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "mutant"))
    mutant_files = []
    for source in unit_files(args.release):
        path = os.path.join(folder, "mutant", os.path.basename(source))
        shutil.copy(source, path)
        mutant_files.append(path)
    target, expression = expressions[name]
    path = os.path.join(folder, "mutant", os.path.basename(target))
    if not os.path.isfile(path):
        raise ProofError(f"{name}: {target} is not a unit of the group")
    with open(path) as handle:
        before = handle.read()
    edited = subprocess.run(["sed", "-e", expression, path], capture_output=True, text=True)
    if edited.returncode != 0 or edited.stdout == before:
        raise ProofError(f"{name}: the expression changes nothing in {target}")
    with open(path, "w") as handle:
        handle.write(edited.stdout)

    # Registers of the release paired by name, but for those the mutant changes
    release_registers = registers(release_files, "cxl_llr_packer_group" + SUFFIX, folder, package)
    mutant_registers = registers(mutant_files + [GROUP], "cxl_llr_packer_group", folder, package)
    bare = {register.partition("@")[0]: register.partition("@")[2] for register in changed}
    unknown = [register for register in bare if register not in release_registers]
    if unknown:
        raise ProofError(f"{name}: no register {', '.join(unknown)} in the release group")
    if any(condition not in ("", "after_reset") for condition in bare.values()):
        raise ProofError(f"{name}: a register condition other than @after_reset")
    paired = sorted(set(release_registers) & set(mutant_registers) - set(bare))
    with open(os.path.join(folder, "shared_asserts.svh"), "w") as handle:
        for register in paired:
            handle.write(f"      assert (release_group.{register} == mutant_group.{register});\n")
        for register, condition in sorted(bare.items()):
            if condition == "after_reset":
                handle.write(f"      if (reset_before == 2'b00) assert (release_group.{register} == mutant_group.{register});\n")
    with open(os.path.join(folder, "shared_assumes.svh"), "w") as handle:
        for register in paired:
            if not release_registers[register]:
                handle.write(f"        assume (release_group.{register} == mutant_group.{register});\n")

    miter(folder, [package] + release_files + mutant_files + [GROUP, os.path.join(PROOF, "mutant_proof.sv")],
          "mutant_proof", "release_group", "mutant_group")
    return folder, len(paired)


def judge(case):
    name, expected, changed = case
    try:
        folder, paired = prepare(name, changed)
    except ProofError as error:
        return "FAIL", str(error)
    if expected == "equivalent":
        status, seconds, step = solve(folder, "prove", args.induction_depth, "mutant_proof", args.timeout)
        if status == "PASS":
            return "PASS", (f"{name}: equivalent at every output from reset, {paired} registers paired, "
                            f"induction of depth {args.induction_depth}, {seconds:.0f} s")
        return "FAIL", f"{name}: not proven equivalent ({status}, {seconds:.0f} s{', ' + step if step else ''})"
    status, seconds, step = solve(folder, "bmc", args.bmc_depth, "mutant_proof", args.timeout)
    if status == "FAIL":
        return "PASS", f"{name}: refuted in {seconds:.0f} s, {step}"
    return "FAIL", f"{name}: not refuted in {args.bmc_depth} cycles ({status}, {seconds:.0f} s)"


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(pool.map(judge, cases))
for verdict, text in outcomes:
    print(f"{verdict} mutant_proof {text}")
failed = sum(verdict == "FAIL" for verdict, _ in outcomes)
print(f"mutant_proof: {len(outcomes) - failed} of {len(outcomes)} passed")
sys.exit(1 if failed else 0)
