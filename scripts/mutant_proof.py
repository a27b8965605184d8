#!/usr/bin/env python3
"""Sequential proof that a mutant of the packer group equals the group of this release at every output."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

UNITS = ["clock_gate", "replay_ram", "seq_controller", "packer", "tx_select", "replay_buffer"]
GATE = "ICGx1_ASAP7_75t_R"
MACROS = ["fakeram7_64x256", "fakeram7_64x21"]
PROOF = "tests/proof"
SUFFIX = "_release"

parser = argparse.ArgumentParser()
parser.add_argument("--cases", required=True, help="mutant cases: name, file, sed expression")
parser.add_argument("--list", required=True, help="name, expected outcome (equivalent or refuted), registers the mutant changes,"
                    " each with @after_reset if it equals the release's but in the two cycles after a reset cycle")
parser.add_argument("--work", default="build/mutant_proof")
parser.add_argument("--induction-depth", type=int, default=3)
parser.add_argument("--bmc-depth", type=int, default=16, help="cycles from reset in which a refuted mutant must fail")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each solver run")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()


def fail(text):
    print(f"FAIL mutant_proof: {text}")
    sys.exit(1)


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


for tool in ("yosys", "sby"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the path")
for path in (args.cases, args.list):
    if not os.path.isfile(path):
        fail(f"no file {path}")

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

# The release units, renamed so that the mutant's units fit beside them
release = os.path.join(work, "release")
shutil.rmtree(release, ignore_errors=True)
os.makedirs(release)
unit_pattern = re.compile(r"\bcxl_llr_(" + "|".join(UNITS + ["packer_group"]) + r")\b")
release_files = []
for path in [f"rtl/cxl_llr_{unit}.sv" for unit in UNITS] + [os.path.join(PROOF, "packer_group.sv")]:
    with open(path) as handle:
        text = handle.read()
    renamed = os.path.join(release, os.path.basename(path))
    with open(renamed, "w") as handle:
        handle.write(unit_pattern.sub(lambda match: match.group(0) + SUFFIX, text))
    release_files.append(renamed)


def registers(files, top, folder):
    # Names of the group's registers, and whether each is still unknown after
    # one reset cycle from an unknown state (gated banks and macros cut out).
    json_path = os.path.join(folder, f"{top}.json")
    script = (f"read_slang --empty-blackboxes {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"delete t:{GATE} {' '.join('t:' + macro for macro in MACROS)}; "
              f"sim -clock core_clk -reset core_reset -rstlen 1 -n 1 -w -no-undriven-check; write_json {json_path}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, f"{top}.log")) != 0:
        fail(f"yosys could not read the group {top}, see {folder}/{top}.log")
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    found = {}
    for name, net in module["netnames"].items():
        if "init" in net["attributes"] and not net["hide_name"]:
            if not re.fullmatch(r"[A-Za-z0-9_.\[\]]+", name):
                fail(f"register {name} of {top} has a name that the miter cannot reach")
            found[name] = "x" not in str(net["attributes"]["init"])
    if not found:
        fail(f"no register found in {top}")
    return found


def cut(source, target):
    # A flop behind a clock gate takes the gate's enable on the free clock. The
    # macros go, and both copies read the same free data in every cycle.
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"]["mutant_proof"]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def binary(value):
        return format(value, "032b")

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            enable = next_bit
            next_bit += 1
            cells[f"{name}.enable"] = {
                "hide_name": 0, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": [enable]}}
            gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"][0], enable)
            del cells[name]
    if not gates:
        fail("the miter has no clock gate, so the cells were not read as expected")
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            if cell["type"] != "$dff" or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                fail(f"{name} ({cell['type']}) on a gated clock is not a plain rising-edge flop")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [gates[clock][0]]
            cell["connections"]["EN"] = [gates[clock][1]]
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                fail(f"a gated clock reaches {name}.{port}, which is not a flop's clock")

    macros = {name: cell for name, cell in cells.items() if cell["type"] in MACROS}
    for name, cell in list(macros.items()):
        if not name.startswith("release_group."):
            continue
        partner = "mutant_group." + name[len("release_group."):]
        if partner not in macros:
            fail(f"{name} has no partner in the mutant group")
        read_data = cell["connections"]["rd_out"]
        width = binary(len(read_data))
        cells[f"{name}.read_data"] = {
            "hide_name": 0, "type": "$anyseq", "attributes": {}, "parameters": {"WIDTH": width},
            "port_directions": {"Y": "output"}, "connections": {"Y": read_data}}
        cells[f"{partner}.read_data"] = {
            "hide_name": 0, "type": "$pos", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": width, "Y_WIDTH": width},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": read_data, "Y": macros[partner]["connections"]["rd_out"]}}
        del cells[name]
        del cells[partner]
    if any(cell["type"] in MACROS for cell in cells.values()) or len(macros) != 6:
        fail(f"expected three macros in each copy, found {len(macros)} in all")
    with open(target, "w") as handle:
        json.dump(design, handle)


def prepare(name, changed):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "mutant"))
    mutant_files = []
    for unit in UNITS:
        path = os.path.join(folder, "mutant", f"cxl_llr_{unit}.sv")
        shutil.copy(f"rtl/cxl_llr_{unit}.sv", path)
        mutant_files.append(path)
    target, expression = expressions[name]
    path = os.path.join(folder, "mutant", os.path.basename(target))
    with open(path) as handle:
        before = handle.read()
    edited = subprocess.run(["sed", "-e", expression, path], capture_output=True, text=True)
    if edited.returncode != 0 or edited.stdout == before:
        fail(f"{name}: the expression changes nothing in {target}")
    with open(path, "w") as handle:
        handle.write(edited.stdout)

    # Registers of the release paired by name, but for those the mutant changes
    cells = os.path.join(PROOF, "proof_cells.sv")
    release_registers = registers(["rtl/cxl_llr_pkg.sv", cells] + release_files, "cxl_llr_packer_group" + SUFFIX, folder)
    mutant_registers = registers(["rtl/cxl_llr_pkg.sv", cells] + mutant_files + [os.path.join(PROOF, "packer_group.sv")],
                                 "cxl_llr_packer_group", folder)
    bare = {register.partition("@")[0]: register.partition("@")[2] for register in changed}
    unknown = [register for register in bare if register not in release_registers]
    if unknown:
        fail(f"{name}: no register {', '.join(unknown)} in the release group")
    if any(condition not in ("", "after_reset") for condition in bare.values()):
        fail(f"{name}: a register condition other than @after_reset")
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

    raw = os.path.join(folder, "miter_raw.json")
    sources = ["rtl/cxl_llr_pkg.sv", cells] + release_files + mutant_files + [os.path.join(PROOF, name) for name in ("packer_group.sv", "mutant_proof.sv")]
    script = (f"read_slang --empty-blackboxes -I {folder} {' '.join(sources)} --top mutant_proof; "
              f"hierarchy -top mutant_proof; proc; flatten; opt_clean; write_json {raw}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "miter.log")) != 0:
        fail(f"{name}: yosys could not build the miter, see {folder}/miter.log")
    cut(raw, os.path.join(folder, "miter.json"))
    return folder, len(paired)


def solve(folder, task, depth):
    label = f"{task}_{depth}"
    with open(os.path.join(folder, f"{label}.sby"), "w") as handle:
        engine = "abc bmc3" if task == "bmc" else "smtbmc yices"
        handle.write(f"[options]\nmode {task}\ndepth {depth}\n\n[engines]\n{engine}\n\n"
                     f"[script]\nread_json miter.json\nprep -top mutant_proof\n\n[files]\n{folder}/miter.json\n")
    start = time.time()
    code = run(["sby", "-f", os.path.join(folder, f"{label}.sby")], os.path.join(folder, f"{label}.log"), args.timeout)
    seconds = time.time() - start
    status_path = os.path.join(folder, label, "status")
    status = open(status_path).read().split()[0] if os.path.isfile(status_path) else "ERROR"
    if code == "timeout":
        status = "TIMEOUT"
    step = ""
    with open(os.path.join(folder, f"{label}.log"), errors="replace") as handle:
        for line in handle:
            match = re.search(r"(Assert failed in .*|asserted in frame \d+|failed step \d+|Induction step failed.*)", line)
            if match and not step:
                step = match.group(1).strip()
    return status, seconds, step


def judge(case):
    name, expected, changed = case
    folder, paired = prepare(name, changed)
    if expected == "equivalent":
        status, seconds, step = solve(folder, "prove", args.induction_depth)
        if status == "PASS":
            return "PASS", (f"{name}: equivalent at every output from reset, {paired} registers paired, "
                            f"induction of depth {args.induction_depth}, {seconds:.0f} s")
        return "FAIL", f"{name}: not proven equivalent ({status}, {seconds:.0f} s{', ' + step if step else ''})"
    status, seconds, step = solve(folder, "bmc", args.bmc_depth)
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
