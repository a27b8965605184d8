#!/usr/bin/env python3
"""Sequential proof of the packer group of this release against release 1.3."""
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

parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/proof")
parser.add_argument("--tag", default="v1.3", help="release whose units are the reference")
parser.add_argument("--release", default="1.3", help="that release's number, which names its modules")
parser.add_argument("--bmc-depth", type=int, default=12, help="cycles of the bounded check from reset")
parser.add_argument("--induction-depth", type=int, default=2, help="cycles of the induction step")
parser.add_argument("--wrong", help="cases file of wrong versions, each of which must be refuted")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each solver run")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

suffix = "_" + args.release.replace(".", "_")
results = []


def fail(text):
    print(f"FAIL rtl_proof: {text}")
    sys.exit(1)


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


for tool in ("git", "yosys", "sby"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the path")
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)

# The reference units come from git, renamed so that both versions fit in one
# design. Both share the package, so it must not have changed.
reference = os.path.join(work, "reference")
shutil.rmtree(reference, ignore_errors=True)
os.makedirs(reference)
unit_pattern = re.compile(r"\bcxl_llr_(" + "|".join(UNITS) + r")\b")
for unit in ["pkg"] + UNITS:
    shown = subprocess.run(["git", "show", f"{args.tag}:rtl/cxl_llr_{unit}.sv"], capture_output=True, text=True)
    if shown.returncode != 0:
        fail(f"git show {args.tag}:rtl/cxl_llr_{unit}.sv: {shown.stderr.strip()}")
    if unit == "pkg":
        with open("rtl/cxl_llr_pkg.sv") as handle:
            if handle.read() != shown.stdout:
                fail(f"rtl/cxl_llr_pkg.sv differs from {args.tag}, and both versions share it")
        continue
    with open(os.path.join(reference, f"cxl_llr_{unit}.sv"), "w") as handle:
        handle.write(unit_pattern.sub(lambda match: match.group(0) + suffix, shown.stdout))
reference_files = [os.path.join(reference, f"cxl_llr_{unit}.sv") for unit in UNITS]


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
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$dffe"):
            flop_bits.update(cell["connections"]["Q"])
    found = {}
    named = set()
    for name, net in module["netnames"].items():
        if "init" in net["attributes"] and not net["hide_name"]:
            named.update(net["bits"])
            if not re.fullmatch(r"[A-Za-z0-9_.\[\]]+", name):
                fail(f"register {name} of {top} has a name that the miter cannot reach")
            found[name] = "x" not in str(net["attributes"]["init"])
    if not found or flop_bits - named:
        fail(f"{len(flop_bits - named)} of the {len(flop_bits)} flop bits of {top} have no register name")
    return found


def prepare(case, mutation):
    folder = os.path.join(work, case)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "new"))
    new_files = []
    for unit in UNITS:
        path = os.path.join(folder, "new", f"cxl_llr_{unit}.sv")
        shutil.copy(f"rtl/cxl_llr_{unit}.sv", path)
        new_files.append(path)
    if mutation:
        target, expression = mutation
        path = os.path.join(folder, "new", os.path.basename(target))
        with open(path) as handle:
            before = handle.read()
        edited = subprocess.run(["sed", "-e", expression, path], capture_output=True, text=True)
        if edited.returncode != 0 or edited.stdout == before:
            fail(f"{case}: the expression changes nothing in {target}")
        with open(path, "w") as handle:
            handle.write(edited.stdout)

    # Every register of the reference must be in the new group under its name.
    # Both copies assert them equal from cycle 1, and the ones that the reset
    # leaves open are assumed equal at cycle 1.
    cells = os.path.join(PROOF, "proof_cells.sv")
    old_registers = registers(["rtl/cxl_llr_pkg.sv", cells] + reference_files + [os.path.join(PROOF, "packer_group_1_3.sv")],
                              "cxl_llr_packer_group" + suffix, folder)
    new_registers = registers(["rtl/cxl_llr_pkg.sv", cells] + new_files + [os.path.join(PROOF, "packer_group.sv")],
                              "cxl_llr_packer_group", folder)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        fail(f"{case}: registers of {args.tag} missing in the new group: {', '.join(missing[:8])}")
    with open(os.path.join(folder, "shared_asserts.svh"), "w") as handle:
        for name in sorted(old_registers):
            handle.write(f"      assert (old_group.{name} == new_group.{name});\n")
    with open(os.path.join(folder, "shared_assumes.svh"), "w") as handle:
        for name in sorted(name for name, reset in old_registers.items() if not reset):
            handle.write(f"      assume (old_group.{name} == new_group.{name});\n")
    open_count = sum(1 for reset in old_registers.values() if not reset)

    # miter, flattened
    raw = os.path.join(folder, "miter_raw.json")
    sources = (["rtl/cxl_llr_pkg.sv", cells] + reference_files + new_files
               + [os.path.join(PROOF, name) for name in ("packer_group_1_3.sv", "packer_group.sv", "packer_proof.sv")])
    script = (f"read_slang --empty-blackboxes -I {folder} {' '.join(sources)} --top packer_proof; "
              f"hierarchy -top packer_proof; proc; flatten; opt_clean; write_json {raw}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "miter.log")) != 0:
        fail(f"{case}: yosys could not build the miter, see {folder}/miter.log")
    cut(raw, os.path.join(folder, "miter.json"))
    return folder, len(old_registers), open_count


def cut(source, target):
    # A flop behind a clock gate takes the gate's enable (ENA or SE, as the
    # latch holds it at the rising edge) on the free clock. The macros go, and
    # the read data of each macro of the new copy is that of the old copy,
    # which is free in every cycle.
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"]["packer_proof"]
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

    converted = 0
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
            converted += 1
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                fail(f"a gated clock reaches {name}.{port}, which is not a flop's clock")

    macros = {name: cell for name, cell in cells.items() if cell["type"] in MACROS}
    for name, cell in list(macros.items()):
        if not name.startswith("old_group."):
            continue
        partner = "new_group." + name[len("old_group."):]
        if partner not in macros:
            fail(f"{name} has no partner in the new group")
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
    print(f"rtl_proof: {len(gates)} clock gates read as enables of {converted} flops, {len(macros) // 2} macro pairs cut out")


def solve(folder, task, depth):
    name = f"{task}_{depth}"
    with open(os.path.join(folder, f"{name}.sby"), "w") as handle:
        # ABC's bmc3 goes deeper on this bit-level miter than yices does.
        engine = "abc bmc3" if task == "bmc" else "smtbmc yices"
        handle.write(f"[options]\nmode {task}\ndepth {depth}\n\n[engines]\n{engine}\n\n"
                     f"[script]\nread_json miter.json\nprep -top packer_proof\n\n[files]\n{folder}/miter.json\n")
    start = time.time()
    code = run(["sby", "-f", os.path.join(folder, f"{name}.sby")], os.path.join(folder, f"{name}.log"), args.timeout)
    seconds = time.time() - start
    status_path = os.path.join(folder, name, "status")
    status = open(status_path).read().split()[0] if os.path.isfile(status_path) else "ERROR"
    if code == "timeout":
        status = "TIMEOUT"
    step = ""
    with open(os.path.join(folder, f"{name}.log"), errors="replace") as handle:
        for line in handle:
            match = re.search(r"(Assert failed in .*|asserted in frame \d+|failed step \d+|Induction step failed.*)", line)
            if match and not step:
                step = match.group(1).strip()
    return status, seconds, step


# the proof of the present version
folder, shared, open_count = prepare("proof", None)
print(f"rtl_proof: {shared} registers of {args.tag} paired by name, {open_count} of them left open by a reset cycle")
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    bmc = pool.submit(solve, folder, "bmc", args.bmc_depth)
    prove = pool.submit(solve, folder, "prove", args.induction_depth)
    for label, future, depth in (("bounded check", bmc, args.bmc_depth), ("induction", prove, args.induction_depth)):
        status, seconds, step = future.result()
        verdict = "PASS" if status == "PASS" else "FAIL"
        detail = f"{status}, {depth} cycles, {seconds:.0f} s" + (f", {step}" if step and verdict == "FAIL" else "")
        results.append(verdict)
        print(f"{verdict} rtl_proof packer group against {args.tag}, {label}: {detail}")

# Each wrong version must be refuted by the bounded check, with a trace.
if args.wrong:
    cases = []
    with open(args.wrong) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, target, expression = line.split(" ", 2)
                cases.append((name, target, expression))
    if not cases:
        fail(f"{args.wrong} lists no case")
    folders = [(name, prepare(f"wrong_{name}", (target, expression))[0]) for name, target, expression in cases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda job: solve(job[1], "bmc", args.bmc_depth), folders))
    for (name, _), (status, seconds, step) in zip(folders, outcomes):
        verdict = "PASS" if status == "FAIL" else "FAIL"
        results.append(verdict)
        outcome = "refuted" if status == "FAIL" else f"not refuted ({status})"
        print(f"{verdict} rtl_proof wrong version {name}: {outcome} in {seconds:.0f} s" + (f", {step}" if step else ""))

failed = results.count("FAIL")
print(f"rtl_proof: {len(results) - failed} of {len(results)} passed")
sys.exit(1 if failed else 0)
