"""Miter of two copies of the packer group for the sequential proofs, and its solver runs."""
import json
import os
import re
import shutil
import subprocess
import time

UNITS = ["clock_gate", "replay_ram", "seq_controller", "packer", "tx_select", "replay_buffer"]
GATE = "ICGx1_ASAP7_75t_R"
MACROS = ["fakeram7_64x256", "fakeram7_64x21"]
PROOF = "tests/proof"
CELLS = os.path.join(PROOF, "proof_cells.sv")
GROUP = os.path.join(PROOF, "packer_group.sv")


class ProofError(Exception):
    pass


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def check_tools():
    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            raise ProofError(f"no {tool} on the path")


def unit_files(rtl):
    files = [os.path.join(rtl, f"cxl_llr_{unit}.sv") for unit in UNITS]
    missing = [path for path in files + [os.path.join(rtl, "cxl_llr_pkg.sv")] if not os.path.isfile(path)]
    if missing:
        raise ProofError(f"missing {', '.join(missing)}")
    return files


def renamed_group(rtl, folder, suffix):
    # The units of one copy and its group, renamed so that a second copy fits
    # beside them in one design
    os.makedirs(folder, exist_ok=True)
    pattern = re.compile(r"\bcxl_llr_(" + "|".join(UNITS + ["packer_group"]) + r")\b")
    renamed = []
    for path in unit_files(rtl) + [GROUP]:
        with open(path) as handle:
            text = handle.read()
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(0) + suffix, text))
        renamed.append(target)
    return renamed


def registers(files, top, folder, package):
    # Names of the group's registers, and whether each is still unknown after
    # one reset cycle from an unknown state (gated banks and macros cut out).
    json_path = os.path.join(folder, f"{top}.json")
    script = (f"read_slang --empty-blackboxes {package} {CELLS} {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"delete t:{GATE} {' '.join('t:' + macro for macro in MACROS)}; "
              f"sim -clock core_clk -reset core_reset -rstlen 1 -n 1 -w -no-undriven-check; write_json {json_path}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, f"{top}.log")) != 0:
        raise ProofError(f"yosys could not read the group {top}, see {folder}/{top}.log")
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    found = {}
    for name, net in module["netnames"].items():
        if "init" in net["attributes"] and not net["hide_name"]:
            if not re.fullmatch(r"[A-Za-z0-9_.\[\]]+", name):
                raise ProofError(f"register {name} of {top} has a name that the miter cannot reach")
            found[name] = "x" not in str(net["attributes"]["init"])
    if not found:
        raise ProofError(f"no register found in {top}")
    return found


def miter(folder, sources, top, first, second, defines=()):
    # read, flatten, then cut the clock gates and macros
    raw = os.path.join(folder, "miter_raw.json")
    options = " ".join(f"-D {name}" for name in defines)
    script = (f"read_slang --empty-blackboxes {options} -I {folder} {CELLS} {' '.join(sources)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {raw}")
    if run(["yosys", "-q", "-p", script], os.path.join(folder, "miter.log")) != 0:
        raise ProofError(f"yosys could not build the miter, see {folder}/miter.log")
    cut(raw, os.path.join(folder, "miter.json"), top, first, second)


def cut(source, target, top, first, second):
    # A flop behind a clock gate takes the gate's enable on the free clock. The
    # macros go, and both copies read the same free data in every cycle.
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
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
        raise ProofError("the miter has no clock gate, so the cells were not read as expected")
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock in gates:
            if cell["type"] != "$dff" or int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                raise ProofError(f"{name} ({cell['type']}) on a gated clock is not a plain rising-edge flop")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [gates[clock][0]]
            cell["connections"]["EN"] = [gates[clock][1]]
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                raise ProofError(f"a gated clock reaches {name}.{port}, which is not a flop's clock")

    macros = {name: cell for name, cell in cells.items() if cell["type"] in MACROS}
    for name, cell in list(macros.items()):
        if not name.startswith(first + "."):
            continue
        partner = second + "." + name[len(first) + 1:]
        if partner not in macros:
            raise ProofError(f"{name} has no partner in {second}")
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
        raise ProofError(f"expected three macros in each copy, found {len(macros)} in all")
    with open(target, "w") as handle:
        json.dump(design, handle)


def solve(folder, task, depth, top, timeout):
    # ABC's bmc3 goes deeper on this bit-level miter than Yices does
    label = f"{task}_{depth}"
    with open(os.path.join(folder, f"{label}.sby"), "w") as handle:
        engine = "abc bmc3" if task == "bmc" else "smtbmc yices"
        handle.write(f"[options]\nmode {task}\ndepth {depth}\n\n[engines]\n{engine}\n\n"
                     f"[script]\nread_json miter.json\nprep -top {top}\n\n[files]\n{folder}/miter.json\n")
    start = time.time()
    code = run(["sby", "-f", os.path.join(folder, f"{label}.sby")], os.path.join(folder, f"{label}.log"), timeout)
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
