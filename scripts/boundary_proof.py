#!/usr/bin/env python3
"""Sequential proof that the packer group with the response-boundary fix equals that of the release at every output."""
import argparse
import concurrent.futures
import filecmp
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from group_proof import GROUP, PROOF, ProofError, check_tools, miter, registers, renamed_group, solve, unit_files  # noqa: E402

SUFFIX = "_release"
TOP = "mutant_proof"

parser = argparse.ArgumentParser()
parser.add_argument("--release", default="rtl", help="RTL folder of the release")
parser.add_argument("--patched", required=True, help="RTL folder of the patched copy")
parser.add_argument("--work", default="build/boundary_proof")
parser.add_argument("--bmc-depth", type=int, default=12, help="cycles of the bounded check from reset")
parser.add_argument("--induction-depth", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each solver run")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--without-assumption", action="store_true",
                    help="self-test: beats may come while tl_link_up is low, and the bounded check must find an output that differs")
args = parser.parse_args()
label = "boundary_proof" + ("_selftest" if args.without_assumption else "")


def fail(text):
    print(f"FAIL {label}: {text}")
    sys.exit(1)


def read_trace(path):
    # values of the miter's top-level signals in each step of a solver's VCD trace
    names = {}
    scope = []
    steps = {}
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and (len(scope) == 1 or words[4] == "smt_step"):
                names[words[3]] = words[4]
            elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
                if names[words[1]] == "smt_step" and "smt_step" in values:
                    steps[int(values["smt_step"], 2)] = dict(values)
                values[names[words[1]]] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1 and words[0][1:] in names:
                values[names[words[0][1:]]] = words[0][0]
    # the last step's block is still open when the file ends
    if "smt_step" in values:
        steps[int(values["smt_step"], 2)] = values
    return [steps[step] for step in sorted(steps)]


try:
    check_tools()
    unit_files(args.release)
    unit_files(args.patched)
except ProofError as error:
    fail(str(error))
package = os.path.join(args.release, "cxl_llr_pkg.sv")
if not filecmp.cmp(package, os.path.join(args.patched, "cxl_llr_pkg.sv"), shallow=False):
    fail(f"the package of {args.patched} differs from that of {args.release}, and both copies share it")
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)
folder = os.path.join(work, "selftest" if args.without_assumption else "proof")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)

# Every register of the release is paired by name with the patched copy's and
# asserted equal from cycle 1, which makes the induction go through. The ones
# that a reset cycle leaves open are assumed equal at cycle 1. The self-test
# keeps the assumed start and claims the outputs alone, so that its trace must
# carry the beat through to an output.
try:
    release_files = renamed_group(args.release, os.path.join(folder, "release"), SUFFIX)
    patched_files = unit_files(args.patched)
    release_registers = registers(release_files, "cxl_llr_packer_group" + SUFFIX, folder, package)
    patched_registers = registers(patched_files + [GROUP], "cxl_llr_packer_group", folder, package)
    missing = sorted(set(release_registers) ^ set(patched_registers))
    if missing:
        fail(f"registers in one copy only: {', '.join(missing[:8])}")
    with open(os.path.join(folder, "shared_asserts.svh"), "w") as handle:
        if not args.without_assumption:
            for name in sorted(release_registers):
                handle.write(f"      assert (release_group.{name} == mutant_group.{name});\n")
    with open(os.path.join(folder, "shared_assumes.svh"), "w") as handle:
        for name in sorted(name for name, reset in release_registers.items() if not reset):
            handle.write(f"        assume (release_group.{name} == mutant_group.{name});\n")
    defines = () if args.without_assumption else ("RSP_IN_RUN_ONLY",)
    miter(folder, [package] + release_files + patched_files + [GROUP, os.path.join(PROOF, "mutant_proof.sv")],
          TOP, "release_group", "mutant_group", defines)
except ProofError as error:
    fail(str(error))

if not args.without_assumption:
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        bmc = pool.submit(solve, folder, "bmc", args.bmc_depth, TOP, args.timeout)
        prove = pool.submit(solve, folder, "prove", args.induction_depth, TOP, args.timeout)
        bmc_status, bmc_seconds, bmc_step = bmc.result()
        prove_status, prove_seconds, prove_step = prove.result()
    text = (f"patched packer group against {args.release} at every output, no beat offered while tl_link_up is low, "
            f"{len(release_registers)} registers paired: bounded check of {args.bmc_depth} cycles {bmc_status} in {bmc_seconds:.0f} s, "
            f"induction of depth {args.induction_depth} {prove_status} in {prove_seconds:.0f} s")
    steps = "; ".join(step for step in (bmc_step, prove_step) if step)
    if bmc_status == "PASS" and prove_status == "PASS":
        print(f"PASS {label}: {text}")
        sys.exit(0)
    fail(text + (f" ({steps})" if steps else ""))

# self-test: refuted, with a beat taken outside RUN before the frame that fails
status, seconds, step = solve(folder, "bmc", args.bmc_depth, TOP, args.timeout)
if status != "FAIL":
    fail(f"the proof without the assumption was not refuted in {args.bmc_depth} cycles ({status}, {seconds:.0f} s)")
trace = os.path.join(folder, f"bmc_{args.bmc_depth}", "engine_0", "trace.vcd")
if not os.path.isfile(trace):
    fail(f"refuted in {seconds:.0f} s, and no trace {trace}")
cycles = read_trace(trace)
if not cycles or "taken_outside_run" not in cycles[-1] or "core_reset" not in cycles[-1]:
    fail(f"refuted in {seconds:.0f} s, and the trace has no taken_outside_run")
taken = [number for number, values in enumerate(cycles) if number > 0 and values.get("taken_outside_run") == "1"
         and values.get("core_reset") == "0"]
if not taken:
    fail(f"refuted in {seconds:.0f} s ({step}), and no beat was taken while tl_link_up was low")

# the claims that failed, as the miter states them
claims = []
with open(os.path.join(folder, f"bmc_{args.bmc_depth}.log"), errors="replace") as handle:
    for line in handle:
        match = re.search(r"failed assertion \S+ at (\S+):(\d+)\.\d+-\S+ step (\d+)", line)
        if match:
            with open(match.group(1)) as source:
                claims.append((source.readlines()[int(match.group(2)) - 1].strip(), int(match.group(3))))
if not claims:
    fail(f"refuted in {seconds:.0f} s, and the log names no failed claim")
print(f"PASS {label}: the proof without the assumption is refuted in {seconds:.0f} s in frame {claims[0][1]} "
      f"({'; '.join(claim.rstrip(';') for claim, _ in claims)}), after beats taken with tl_link_up low in cycles {', '.join(map(str, taken))}")
