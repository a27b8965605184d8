# Tool commands for the build. Include from the project root.

TOOL_THREADS ?= 4

# synthesis
SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_DIR      ?= build/synth
SYNTH_DESIGN   ?= design.json
SYNTH_NETLIST  := $(SYNTH_DIR)/cxl_llr.v
SYNTH          = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DESIGN) $(SYNTH_DIR)

# place and route, as OPENROAD_EXE for the flow, its own repair of a
# routed layout for flow/eco.tcl, and its detailed routing of the nets that
# a metal-only ECO touches, for flow/eco_route.tcl
PNR_EXE        := $(shell command -v laypnr)
ROUTED_REPAIR_SCRIPT := tools/routed_repair.tcl
HELD_ROUTE_SCRIPT := tools/held_route.tcl

# simulation
SIM            := poppy sim
SIM_VERILATE   := poppy verilate

# Verilator itself, which sign-off builds the bench with. Runs whose verdict
# must match sign-off's take it, because a bench race (core_rst_n released on
# an hclk edge, runs/reset_race.rst) resolves the other way in poppy verilate.
SIM_SIGNOFF    := verilator

# four states, every variable unknown at the start, for make xstate-bench.
# One thread a run, since the script runs several side by side.
SIM_FOUR_STATE := poppy sim --threads 1 --build-threads 1

# the two simulators of make bench-both, as NAME=COMMAND, both with
# Verilator's options
BENCH_SIMULATORS := --simulator verilator='$(SIM_SIGNOFF)' --simulator simulator='$(SIM_VERILATE)'

# equivalence: $(EQUIV) NETLIST WORK_FOLDER
EQUIV_TOOL     := eqcheck
EQUIV          = EQ_THREADS=$(TOOL_THREADS) tclsh tools/equiv.tcl

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(SYNTH_NETLIST): $(SYNTH_DESIGN) $(RTL_FILES) constraints/cxl_llr_func.sdc $(SYNTH_SCRIPT) tools/libraries.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1

build/eq/synth.done: $(SYNTH_NETLIST) tools/equiv.tcl tools/equiv_job.yaml
	mkdir -p build/eq
	$(EQUIV) $(SYNTH_NETLIST) build/eq/synth design.json $(SYNTH_DIR)/stages > build/eq/synth.log 2>&1
	touch $@
