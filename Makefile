# cxl_llr build: synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/period.mk

# The build takes the flow's period whatever the environment or the command
# line says. Sign-off runs without it, since each configuration sets its own.
override export CORE_CLK_PERIOD := $(FLOW_PERIOD)
SIGNOFF := env -u CORE_CLK_PERIOD signoff

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
OPEN_ROAD ?= $(shell command -v openroad)

FLOW_DIR := build/flow
FLOW_VARIANT ?= base
RESULTS := $(FLOW_DIR)/results/asap7/cxl_llr/$(FLOW_VARIANT)
REPORTS := $(FLOW_DIR)/reports/asap7/cxl_llr/$(FLOW_VARIANT)
LOGS := $(FLOW_DIR)/logs/asap7/cxl_llr/$(FLOW_VARIANT)
OBJECTS := $(FLOW_DIR)/objects/asap7/cxl_llr/$(FLOW_VARIANT)
STAMPS := $(FLOW_DIR)/stamps/$(FLOW_VARIANT)
FLOW_SDC := constraints/cxl_llr_func.sdc
OUTLINE := flow/outline.mk
CHECKS := build/checks
CELL_MODELS := $(CHECKS)/models/cells.f
FLOW_CONFIG ?= flow/config.mk
STAMP := scripts/stamp

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  OUTLINE_FILE=$(CURDIR)/$(OUTLINE)

# The flow's settings as shell variables, for our own scripts
FLOW_VARS := $(OBJECTS)/vars.sh
IN_FLOW = source $(FLOW_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts &&
ROUTER = $(PNR_EXE) -exit -no_init -threads $(THREADS)
VIEWER = QT_QPA_PLATFORM=offscreen $(OPEN_ROAD) -exit -no_init -threads $(THREADS)

.PHONY: all synth outline-estimate floorplan place cts route finish gds layout-picture readme-picture \
  check-floorplan check-floorplan-selftest check-place equiv-place early bench model test \
  signoff own-checks clean FORCE

all: place

# Synthesis

# one synthesis serves every variant
SYNTH_STAMP := $(FLOW_DIR)/stamps/synth.hash
$(SYNTH_STAMP): FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) design.json $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/libraries.tcl tools/tools.mk

$(SYNTH_DIR)/synth.done: $(SYNTH_STAMP)
	@echo "synthesis for a core_clk and tx_clk period of $(CORE_CLK_PERIOD) ps"
	rm -f $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(SYNTH_NETLIST)
	touch $@

synth: $(SYNTH_DIR)/synth.done

# Outline

# The die and core are those of release 1.0 (flow/outline.mk). The estimate
# for the present netlist is written beside the build, for comparison.
OUTLINE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram7_64x21.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

outline-estimate: $(SYNTH_DIR)/synth.done
	mkdir -p $(FLOW_DIR)
	python3 scripts/outline.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(OUTLINE_LEFS)) \
	  -o $(FLOW_DIR)/outline_estimate.mk
	cat $(FLOW_DIR)/outline_estimate.mk

# Flow stages. Each stage has a stamp of its own inputs and depends on the
# stage before it, so a change starts the flow again where it matters.

$(STAMPS)/1_synth.hash: $(SYNTH_DIR)/synth.done FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) flow/config.mk

$(FLOW_VARS): $(STAMPS)/1_synth.hash $(OUTLINE)
	$(FLOW) vars

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.hash $(OUTLINE)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(STAMPS)/2_1_floorplan.hash: $(OUTLINE) FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) $(OUTLINE) flow/keep_cells.tcl flow/scan_swap.tcl flow/pins.tcl flow/pins/south.txt flow/pins/north.txt

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.hash $(RESULTS)/1_synth.odb
	$(FLOW) do-2_1_floorplan

$(STAMPS)/2_2_floorplan_macro.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/macros.tcl flow/port_registers.tcl

$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/2_2_floorplan_macro.hash $(RESULTS)/2_1_floorplan.odb
	$(FLOW) do-2_2_floorplan_macro

$(STAMPS)/2_3_floorplan_tapcell.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/taps.tcl

$(RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/2_3_floorplan_tapcell.hash $(RESULTS)/2_2_floorplan_macro.odb
	$(FLOW) do-2_3_floorplan_tapcell

$(STAMPS)/2_4_floorplan_pdn.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/pdn.tcl

$(RESULTS)/2_floorplan.odb: $(STAMPS)/2_4_floorplan_pdn.hash $(RESULTS)/2_3_floorplan_tapcell.odb
	$(FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(STAMPS)/3_1_place_gp_skip_io.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/scan_stitch.tcl flow/spares.tcl

$(RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/3_1_place_gp_skip_io.hash $(RESULTS)/2_floorplan.odb
	$(FLOW) do-3_1_place_gp_skip_io

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(FLOW) do-3_2_place_iop do-3_3_place_gp

$(STAMPS)/3_5_place_dp.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/legalize.tcl flow/reset_trees.tcl flow/port_registers.tcl

$(RESULTS)/3_place.odb: $(STAMPS)/3_5_place_dp.hash $(RESULTS)/3_3_place_gp.odb
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# DEF and netlist of each saved stage, which the open tools read
$(RESULTS)/%.def: $(RESULTS)/%.odb $(FLOW_VARS) flow/write_views.tcl
	$(IN_FLOW) VIEW_STAGE=$* $(ROUTER) flow/write_views.tcl > $(LOGS)/$*_views.log 2>&1

$(REPORTS)/3_place_timing.txt: $(RESULTS)/3_place.odb $(FLOW_VARS) flow/place_report.tcl
	$(IN_FLOW) $(ROUTER) flow/place_report.tcl > $(LOGS)/3_place_report.log 2>&1
	tail -n 8 $@

$(REPORTS)/3_place.png: $(RESULTS)/3_place.def $(FLOW_VARS) flow/picture.tcl
	$(IN_FLOW) VIEW_STAGE=3_place $(VIEWER) flow/picture.tcl > $(LOGS)/3_picture.log 2>&1

floorplan: $(RESULTS)/2_floorplan.def

place: $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def $(REPORTS)/3_place_timing.txt $(REPORTS)/3_place.png

# Clock tree, routing and the final layout

$(STAMPS)/4_cts.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/clock_prepare.tcl flow/scan_reorder.tcl flow/clock_finish.tcl flow/modes.tcl flow/parasitics.tcl flow/port_registers.tcl

$(RESULTS)/4_cts.odb: $(STAMPS)/4_cts.hash $(RESULTS)/3_place.odb
	$(FLOW) do-4_1_cts do-4_cts

$(STAMPS)/5_1_grt.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/route_prepare.tcl

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.hash $(RESULTS)/4_cts.odb
	$(FLOW) HOLD_DELAY_CELLS=1 do-5_1_grt

$(STAMPS)/5_2_route.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/route_check.tcl

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/5_2_route.hash $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route do-5_3_fillcell

# Repair on extracted wires, with incremental routing, before the final report
$(STAMPS)/5_4_eco.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/eco.tcl $(ROUTED_REPAIR_SCRIPT) flow/modes.tcl flow/parasitics.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/5_4_eco.hash $(RESULTS)/5_3_fillcell.odb $(FLOW_VARS)
	$(IN_FLOW) ROUTED_REPAIR_SCRIPT=$(CURDIR)/$(ROUTED_REPAIR_SCRIPT) $(ROUTER) flow/eco.tcl \
	  > $(LOGS)/5_4_eco.log 2>&1 || { tail -n 20 $(LOGS)/5_4_eco.log; exit 1; }
	grep '^eco' $(LOGS)/5_4_eco.log
	$(FLOW) do-5_route.sdc

$(STAMPS)/6_final.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) flow/final_prepare.tcl

$(RESULTS)/6_final.def: $(STAMPS)/6_final.hash $(RESULTS)/5_route.odb
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

# Timing of a stage in both modes at both corners, and its clock figures
REPORT_STAGE_SESSION = $(IN_FLOW) REPORT_STAGE=$* \
  REPORT_PARASITICS=$(if $(filter 4_cts,$*),placement,$(if $(filter 5_1_grt,$*),global_routing,extraction))

$(REPORTS)/%_timing.txt: $(RESULTS)/%.odb $(FLOW_VARS) flow/timing_report.tcl flow/report_session.tcl
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(REPORT_STAGE_SESSION) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	      REPORT_SDC=$(CURDIR)/constraints/cxl_llr_$$mode.sdc $(ROUTER) flow/timing_report.tcl \
	      > $(LOGS)/$*_timing_$${mode}_$$corner.log 2>&1; \
	  done; \
	done
	cat $(REPORTS)/$*_timing_{func,shift}_{slow,fast}.txt > $@
	cat $@

$(REPORTS)/%_clocks.txt: $(RESULTS)/%.odb $(FLOW_VARS) flow/clock_report.tcl flow/report_session.tcl
	for corner in slow fast; do \
	  $(REPORT_STAGE_SESSION) REPORT_MODE=func REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/$(FLOW_SDC) \
	    $(ROUTER) flow/clock_report.tcl > $(LOGS)/$*_clocks_$$corner.log 2>&1; \
	done
	cat $(REPORTS)/$*_clocks_{slow,fast}.txt > $@
	cat $@

$(REPORTS)/6_final.png: $(RESULTS)/6_final.def $(FLOW_VARS) flow/picture.tcl
	$(IN_FLOW) VIEW_STAGE=6_final $(VIEWER) flow/picture.tcl > $(LOGS)/6_picture.log 2>&1

# The routed layout at 0.25 um a pixel, for the documents, and the same
# layout with the macros labelled by function, for the README. They show the
# base layout unless PICTURE_VARIANT says otherwise. The second needs a Python
# with the klayout module, which PYTHON_EXE names.
PICTURE_VARIANT ?= base
PICTURE_RESULTS := $(FLOW_DIR)/results/asap7/cxl_llr/$(PICTURE_VARIANT)
PICTURE_VARS := $(FLOW_DIR)/objects/asap7/cxl_llr/$(PICTURE_VARIANT)/vars.sh

layout-picture: $(PICTURE_RESULTS)/6_final.def $(PICTURE_VARS) flow/picture.tcl
	source $(PICTURE_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	  VIEW_STAGE=6_final PICTURE_FILE=$(CURDIR)/doc/layout.png PICTURE_RESOLUTION=0.25 \
	  $(VIEWER) flow/picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1

PYTHON_EXE ?= python3
MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  fakeram7_64x256.lef fakeram7_64x21.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

readme-picture: $(PICTURE_RESULTS)/6_final.gds $(PICTURE_RESULTS)/6_final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(PICTURE_RESULTS)/6_final.gds --def $(PICTURE_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(MACRO_LEFS)) --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -o doc/layout_macros.png

cts: $(RESULTS)/4_cts.def $(REPORTS)/4_cts_timing.txt $(REPORTS)/4_cts_clocks.txt

route: $(RESULTS)/5_route.odb $(REPORTS)/5_1_grt_timing.txt

finish: $(RESULTS)/6_final.def $(REPORTS)/6_final_timing.txt $(REPORTS)/6_final_clocks.txt $(REPORTS)/6_final.png

gds: $(RESULTS)/6_final.gds

# Checks of the placed design

check-place: $(RESULTS)/3_place.odb $(FLOW_VARS)
	$(IN_FLOW) $(ROUTER) scripts/check_place.tcl > $(LOGS)/check_place.log 2>&1
	python3 scripts/check_place_log.py $(LOGS)/check_place.log $(wildcard $(LOGS)/[123]_*.log)

CHECK_FLOORPLAN = GUIDE_DEF=$(RESULTS)/3_3_place_gp.def $(VIEWER) scripts/check_floorplan.tcl

# Placement blockages steer global placement only, so the check reads them
# from that stage and everything else from the legalized placement.
check-floorplan: $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def $(FLOW_VARS)
	$(IN_FLOW) CHECK_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) 2>&1 \
	  | tee $(LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|check_floorplan)' 

# The floorplan check must reject a layout whose tracker is rotated, and
# settings that let signals onto the supply layers.
SELFTEST := $(FLOW_DIR)/selftest
check-floorplan-selftest: $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def $(FLOW_VARS)
	mkdir -p $(SELFTEST)
	sed -E '/ fakeregfile_128x64 /s/ (N|FN|S|FS) ;/ E ;/' $(RESULTS)/3_place.def > $(SELFTEST)/rotated.def
	! ($(IN_FLOW) CHECK_DEF=$(SELFTEST)/rotated.def $(CHECK_FLOORPLAN)) > $(SELFTEST)/rotated.log 2>&1
	grep -q 'FAIL macro orientation' $(SELFTEST)/rotated.log
	! ($(IN_FLOW) MAX_ROUTING_LAYER=M8 CHECK_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN)) > $(SELFTEST)/layers.log 2>&1
	grep -q 'FAIL routing layers' $(SELFTEST)/layers.log
	@echo "check-floorplan-selftest: both bad inputs rejected"

EQUIV_DIR := $(FLOW_DIR)/equiv
equiv-place: $(RESULTS)/3_place.def
	$(EQUIV) $(RESULTS)/3_place.v $(EQUIV_DIR) design.json $(SYNTH_DIR)/stages > $(LOGS)/equiv_place.log 2>&1 \
	  || { tail -n 20 $(LOGS)/equiv_place.log; exit 1; }
	tail -n 1 $(LOGS)/equiv_place.log

early: $(RESULTS)/3_place.def
	$(SIGNOFF) run signoff/cxl_llr.toml --early $(RESULTS)/3_place.def

bench:
	$(SIGNOFF) run signoff/cxl_llr.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Every run of the bench and of the configuration's extra benches, built and
# run as sign-off does in Verilator and again in the team's simulator. Fails
# where a run fails in either or the two verdicts differ.
BENCH_DESIGN ?= design.json
BENCH_CONFIG ?= signoff/cxl_llr.toml
BENCH_JOBS ?= 4
BENCH_BOTH_DIR = build/bench_both/$(basename $(notdir $(BENCH_CONFIG)))
# Runs listed as open in tb/pending (bench~plusarg, none at a release): each
# must fail alike in both simulators and in two and four states, and is
# reported apart.
BENCH_OPEN :=
BENCH_OPEN_ARGS = $(foreach run,$(BENCH_OPEN),--open '$(subst ~, ,$(run))')
BENCH_BOTH = python3 scripts/bench_both.py --cells $(CELL_MODELS) $(BENCH_SIMULATORS) --jobs $(BENCH_JOBS)

.PHONY: bench-both bench-both-selftest
bench-both: $(CELL_MODELS)
	$(BENCH_BOTH) $(BENCH_OPEN_ARGS) --design $(BENCH_DESIGN) --config $(BENCH_CONFIG) --work $(BENCH_BOTH_DIR)

# The check must name a run that one simulator fails and the other passes (the
# first run, with tests/cases/bench_both_split.sv bound into the bench), and a
# run of a test that the bench does not have.
BENCH_BOTH_SELFTEST := build/bench_both/selftest

bench-both-selftest: $(CELL_MODELS)
	rm -rf $(BENCH_BOTH_SELFTEST)
	mkdir -p $(BENCH_BOTH_SELFTEST)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	  bench["files"].append(sys.argv[2]); bench["plusargs"] = bench["plusargs"][:1] + ["+test=no_such_test"]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(BENCH_DESIGN) tests/cases/bench_both_split.sv $(BENCH_BOTH_SELFTEST)/design.json
	sed 's#^design = .*#design = "$(BENCH_BOTH_SELFTEST)/design.json"#' $(BENCH_CONFIG) > $(BENCH_BOTH_SELFTEST)/config.toml
	! $(BENCH_BOTH) --design $(BENCH_BOTH_SELFTEST)/design.json --config $(BENCH_BOTH_SELFTEST)/config.toml \
	  --bench $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)) \
	  --work $(BENCH_BOTH_SELFTEST)/work > $(BENCH_BOTH_SELFTEST)/check.log 2>&1
	cat $(BENCH_BOTH_SELFTEST)/check.log
	grep -q '^FAIL bench_both: verdicts differ in 1 run: ' $(BENCH_BOTH_SELFTEST)/check.log
	grep -q '^FAIL bench_both: 2 runs failed .*test=no_such_test' $(BENCH_BOTH_SELFTEST)/check.log
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=init"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(BENCH_DESIGN) $(BENCH_BOTH_SELFTEST)/open.json
	sed 's#^design = .*#design = "$(BENCH_BOTH_SELFTEST)/open.json"#' $(BENCH_CONFIG) > $(BENCH_BOTH_SELFTEST)/open.toml
	! $(BENCH_BOTH) --design $(BENCH_BOTH_SELFTEST)/open.json --config $(BENCH_BOTH_SELFTEST)/open.toml \
	  --bench cxl_llr_tb --open 'cxl_llr_tb test=init' --work $(BENCH_BOTH_SELFTEST)/open > $(BENCH_BOTH_SELFTEST)/open.log 2>&1
	cat $(BENCH_BOTH_SELFTEST)/open.log
	grep -q '^FAIL bench_both: 1 run listed as open pass in both simulators: cxl_llr_tb test=init$$' $(BENCH_BOTH_SELFTEST)/open.log
	@echo "bench-both-selftest: the split run, the missing test and a passing open run rejected"

# The bench scripts read a configuration's includes as sign-off does: the
# extra benches of every included file add up. A configuration that includes
# two files with a bench each and has one of its own must list all three in
# both scripts, with their runs.
CONFIG_INCLUDE := tests/cases/config_include

.PHONY: config-include-check
config-include-check: $(CELL_MODELS)
	mkdir -p build/config_include
	python3 scripts/bench_both.py --list --design design.json --config $(CONFIG_INCLUDE)/top.toml --cells $(CELL_MODELS) \
	  --simulator a=a --simulator b=b --work build/config_include > build/config_include/bench_both.txt
	python3 scripts/xstate_bench.py --list --design design.json --config $(CONFIG_INCLUDE)/top.toml --cells $(CELL_MODELS) \
	  --two-state a --four-state b --wrapper $(XSTATE_WRAPPER) --work build/config_include > build/config_include/xstate_bench.txt
	printf '%s\n' 'cxl_llr_tb: 12 runs' 'first_tb: 2 runs' 'second_tb: 1 runs' 'own_tb: 1 runs' > build/config_include/expected.txt
	diff build/config_include/expected.txt build/config_include/bench_both.txt
	diff build/config_include/expected.txt build/config_include/xstate_bench.txt
	@echo "config-include-check: both bench scripts list the benches of both included files and the configuration's own"

# Every run of the bench and of the configuration's extra benches in four
# states, each register unknown at the start but the exchange number, which
# tests/xstate_tb.sv starts from the seed. Each grade's runs take its own
# design file. Fails where a run fails in either simulation, the verdicts
# differ from the two-state runs built as sign-off builds them, or an output
# of the block is unknown out of reset.
XSTATE_WRAPPER := tests/xstate_tb.sv
XSTATE_DIR := build/xstate
XSTATE_GRADES := design.json:signoff/cxl_llr.toml design_1250.json:signoff/cxl_llr_1250.toml
XSTATE_BENCH = python3 scripts/xstate_bench.py --cells $(CELL_MODELS) --two-state '$(SIM_SIGNOFF)' \
  --four-state '$(SIM_FOUR_STATE)' --jobs $(BENCH_JOBS)

.PHONY: xstate-bench xstate-bench-selftest
xstate-bench: $(CELL_MODELS)
	@failed=0; \
	for grade in $(XSTATE_GRADES); do \
	  config=$${grade#*:}; \
	  $(XSTATE_BENCH) $(BENCH_OPEN_ARGS) --design $${grade%%:*} --config $$config --wrapper $(XSTATE_WRAPPER) \
	    --work $(XSTATE_DIR)/$$(basename $$config .toml) || failed=1; \
	done; \
	test $$failed -eq 0

# The init run alone, once with the wrapper's force of the exchange number
# taken out, which must fail in four states only, and once with an unknown
# planted on tl_link_up (tests/cases/xstate_planted_x.sv), which the output
# watch must name.
XSTATE_SELFTEST := $(XSTATE_DIR)/selftest

xstate-bench-selftest: $(CELL_MODELS)
	rm -rf $(XSTATE_SELFTEST)
	mkdir -p $(XSTATE_SELFTEST)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=init"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' design.json $(XSTATE_SELFTEST)/design.json
	sed 's#^design = .*#design = "$(XSTATE_SELFTEST)/design.json"#' signoff/cxl_llr.toml > $(XSTATE_SELFTEST)/config.toml
	grep -v -e '^ *force ' -e '^ *release ' $(XSTATE_WRAPPER) > $(XSTATE_SELFTEST)/no_start.sv
	! $(XSTATE_BENCH) --design $(XSTATE_SELFTEST)/design.json --config $(XSTATE_SELFTEST)/config.toml --bench cxl_llr_tb \
	  --wrapper $(XSTATE_SELFTEST)/no_start.sv --work $(XSTATE_SELFTEST)/no_start > $(XSTATE_SELFTEST)/no_start.log 2>&1
	cat $(XSTATE_SELFTEST)/no_start.log
	grep -q '^FAIL xstate_bench: verdicts differ in 1 run: cxl_llr_tb test=init$$' $(XSTATE_SELFTEST)/no_start.log
	! $(XSTATE_BENCH) --design $(XSTATE_SELFTEST)/design.json --config $(XSTATE_SELFTEST)/config.toml --bench cxl_llr_tb \
	  --wrapper $(XSTATE_WRAPPER) --wrapper tests/cases/xstate_planted_x.sv --work $(XSTATE_SELFTEST)/planted \
	  > $(XSTATE_SELFTEST)/planted.log 2>&1
	cat $(XSTATE_SELFTEST)/planted.log
	grep -q '^FAIL xstate_bench: outputs unknown in 1 run: cxl_llr_tb test=init$$' $(XSTATE_SELFTEST)/planted.log
	grep -q 'four-state: tl_link_up unknown in ' $(XSTATE_SELFTEST)/planted.log
	! $(XSTATE_BENCH) --design $(XSTATE_SELFTEST)/design.json --config $(XSTATE_SELFTEST)/config.toml --bench cxl_llr_tb \
	  --wrapper $(XSTATE_WRAPPER) --open 'cxl_llr_tb test=init' --work $(XSTATE_SELFTEST)/open > $(XSTATE_SELFTEST)/open.log 2>&1
	cat $(XSTATE_SELFTEST)/open.log
	grep -q '^FAIL xstate_bench: 1 run listed as open pass in two and four states: cxl_llr_tb test=init$$' $(XSTATE_SELFTEST)/open.log
	@echo "xstate-bench-selftest: the unknown exchange number, the planted unknown and a passing open run rejected"

# Everything that CI runs
TEST_STEPS := bench receive-benches line-benches line-benches-selftest config-include-check gate-sim-check gate-sim-check-selftest place check-place equiv-place early check-floorplan check-floorplan-selftest

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "test: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	$(MAKE) --no-print-directory -C model

# SIGNOFF_ARGS=--record renews runs/signoff.csv. The placed DEFs and netlist
# and the cell models are the inputs of our fault entries.
SIGNOFF_ARGS ?=
SIGNOFF_INPUTS = $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_place.def $(CELL_MODELS)

# Both grades are signed off on the one layout, each configuration at its own
# core_clk period. The two runs go one after another, each with its log under
# build/: two side by side came near the machine's memory, and in run
# release-202b such a pair, with other work beside it, held the routing check
# of both runs past its time-out. The rest follows.
SIGNOFF_CONFIGS := cxl_llr cxl_llr_1250

signoff: gds views $(SIGNOFF_INPUTS)
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) > build/signoff_$$config.log 2>&1 || failed=1; \
	done; \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|error)' build/signoff_$$config.log || tail -n 5 build/signoff_$$config.log; \
	done; \
	$(MAKE) --no-print-directory sdc-periods sdc-periods-selftest || failed=1; \
	$(MAKE) --no-print-directory views-grades views-grades-selftest || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory flat-timing flat-timing-selftest || failed=1; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	$(MAKE) --no-print-directory config-include-check || failed=1; \
	$(MAKE) --no-print-directory bench-both bench-both-selftest || failed=1; \
	$(MAKE) --no-print-directory bench-both BENCH_DESIGN=design_1250.json BENCH_CONFIG=signoff/cxl_llr_1250.toml || failed=1; \
	$(MAKE) --no-print-directory xstate-bench xstate-bench-selftest || failed=1; \
	$(MAKE) --no-print-directory rtl-mutants || failed=1; \
	$(MAKE) --no-print-directory directed-benches || failed=1; \
	$(MAKE) --no-print-directory boundary-benches boundary-defect boundary-benches-selftest || failed=1; \
	$(MAKE) --no-print-directory receive-benches receive-defects receive-benches-selftest || failed=1; \
	$(MAKE) --no-print-directory line-benches line-benches-selftest || failed=1; \
	$(MAKE) --no-print-directory link-run-copy link-run-copy-selftest || failed=1; \
	test $$failed -eq 0

# The final database's constraints carry the flow's period, and each grade's
# sign-off run timed core_clk at the period of its design file's first clock,
# at every corner. So do the hand-off constraints of each grade.
SDC_PERIOD = python3 scripts/sdc_period.py
SIGNOFF_DESIGNS := cxl_llr:design.json cxl_llr_1250:design_1250.json
VIEWS_GRADES := 1125:design.json 1250:design_1250.json

.PHONY: sdc-periods sdc-periods-selftest
sdc-periods:
	@failed=0; \
	$(SDC_PERIOD) --sdc $(RESULTS)/6_final.sdc --unit ps --period $(FLOW_PERIOD) || failed=1; \
	for entry in $(SIGNOFF_DESIGNS); do \
	  for corner in SS TT FF; do \
	    $(SDC_PERIOD) --sdc build/signoff/$${entry%%:*}/timing/func/$$corner/effective.sdc --unit ns \
	      --design $${entry#*:} || failed=1; \
	  done; \
	done; \
	for entry in $(VIEWS_GRADES); do \
	  $(SDC_PERIOD) --sdc $(VIEWS)/cxl_llr_func_$${entry%%:*}.sdc --unit ps --design $${entry#*:} || failed=1; \
	done; \
	test $$failed -eq 0

# Each must refuse a final SDC at the other grade's period, a sign-off SDC
# held to the other grade's design file, and an SDC without core_clk.
SDC_SELFTEST := build/sdc_periods_selftest
sdc-periods-selftest:
	mkdir -p $(SDC_SELFTEST)
	sed -E '/create_clock -name core_clk/s/-period [0-9.]+/-period 888.9000/' $(RESULTS)/6_final.sdc > $(SDC_SELFTEST)/final.sdc
	! $(SDC_PERIOD) --sdc $(SDC_SELFTEST)/final.sdc --unit ps --period $(FLOW_PERIOD) > $(SDC_SELFTEST)/final.log
	grep -q '^FAIL sdc_period: .* clocks core_clk at 888.9 ps, the flow.s period is 800.0 ps' $(SDC_SELFTEST)/final.log
	! $(SDC_PERIOD) --sdc build/signoff/cxl_llr/timing/func/SS/effective.sdc --unit ns --design design_1250.json \
	  > $(SDC_SELFTEST)/grade.log
	grep -q '^FAIL sdc_period: .* clocks core_clk at 888.9 ps, the first clock of design_1250.json is 800.0 ps' $(SDC_SELFTEST)/grade.log
	grep -v 'create_clock -name core_clk' $(RESULTS)/6_final.sdc > $(SDC_SELFTEST)/none.sdc
	! $(SDC_PERIOD) --sdc $(SDC_SELFTEST)/none.sdc --unit ps --period $(FLOW_PERIOD) > $(SDC_SELFTEST)/none.log
	grep -q '^FAIL sdc_period: .* creates no clock core_clk' $(SDC_SELFTEST)/none.log
	@echo "sdc-periods-selftest: every bad input rejected"

# Our own checks of the routed layout, for what sign-off does not measure.
# The clock and settling reports read the constraints, so they run at the
# period of each grade. The design figures, scan shift, unknown-output run
# and spare table read no clock period, and one run serves both grades.
FINAL_CHECKS = CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef \
  FIGURES_DB=$(RESULTS)/6_final.odb CHECK_NETLIST=$(RESULTS)/6_final.v

own-checks: $(RESULTS)/6_final.def
	@passed=0; failed=0; \
	for check in clock-report:888.9 clock-report:800 settling-report:888.9 settling-report:800 design-figures scan-shift xcheck spare-table-check rail-vias; do \
	  period=$${check#*:}; [ "$$period" = "$$check" ] && period=$(FLOW_PERIOD); \
	  if $(MAKE) --no-print-directory $${check%%:*} $(FINAL_CHECKS) CHECK_PERIOD=$$period; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

# Flat timing of the final layout of FLOW_VARIANT at the period of each grade,
# with our own extraction at SS, FF and TT (the grade report). It fails on a
# negative setup or hold slack and on a TX pin outside its window.
FLAT_PERIODS := 888.9 800
FLAT_TIMING = python3 scripts/flat_timing.py

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	mkdir -p build/grade
	@failed=0; \
	for period in $(FLAT_PERIODS); do \
	  $(MAKE) --no-print-directory grade-report GRADE_STAGE=6_final GRADE_AT=$$period \
	    > build/grade/flat_timing_$(FLOW_VARIANT)_$$period.log 2>&1 \
	    || { tail -n 5 build/grade/flat_timing_$(FLOW_VARIANT)_$$period.log; failed=1; }; \
	done; \
	$(FLAT_TIMING) $(foreach period,$(FLAT_PERIODS),build/grade/$(FLOW_VARIANT)_$(period)) || failed=1; \
	test $$failed -eq 0

# The verdict must refuse a negative hold slack and a missing corner.
FLAT_SELFTEST := build/grade/flat_selftest

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	cp build/grade/$(FLOW_VARIANT)_800/summary_6_final_*.txt $(FLAT_SELFTEST)/
	sed -i 's/^hold_wns .*/hold_wns -0.4/' $(FLAT_SELFTEST)/summary_6_final_fast.txt
	rm $(FLAT_SELFTEST)/summary_6_final_typical.txt
	! $(FLAT_TIMING) $(FLAT_SELFTEST) > $(FLAT_SELFTEST).log
	grep -q '^FAIL flat_timing: fast at 800.0 ps: hold_wns -0.4 ps' $(FLAT_SELFTEST).log
	grep -q '^FAIL flat_timing: no file .*summary_6_final_typical.txt' $(FLAT_SELFTEST).log
	@echo "flat-timing-selftest: both bad inputs rejected"

FORCE:

# Our own measurements: clock tree and lanes, utilization and Vt share, scan
# shift and unknown outputs after reset

CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
FIGURES_DB ?= $(RESULTS)/3_place.odb
CHECK_NETLIST ?= $(RESULTS)/3_place.v
CHAIN_LOG := $(LOGS)/3_1_place_gp_skip_io.log
MACRO_MODELS := $(wildcard tb/macros/*.sv)

.PHONY: clock-report design-figures scan-shift xcheck

# One session for each corner, and both run before the target fails. The
# constraints take the core_clk period CHECK_PERIOD (ps), the flow's unless
# told, and the reports go to a folder of that period.
CHECK_PERIOD ?= $(FLOW_PERIOD)
CLOCK_CHECKS = $(CHECKS)/clock_$(CHECK_PERIOD)

clock-report: $(CLOCK_DB) $(FLOW_VARS)
	mkdir -p $(CLOCK_CHECKS)
	failed=0; \
	for corner in SS FF; do \
	  ($(IN_FLOW) CORE_CLK_PERIOD=$(CHECK_PERIOD) CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$$corner \
	    CHECK_REPORTS=$(CLOCK_CHECKS) $(ROUTER) scripts/clock_report.tcl) > $(CLOCK_CHECKS)/clock_$$corner.log 2>&1 || failed=1; \
	  echo "clock-report at $(CHECK_PERIOD) ps, $$corner:"; \
	  grep -E '^(PASS|FAIL|clock_report)' $(CLOCK_CHECKS)/clock_$$corner.log || tail -n 5 $(CLOCK_CHECKS)/clock_$$corner.log; \
	done; \
	test $$failed -eq 0

design-figures: $(FIGURES_DB)
	mkdir -p $(CHECKS)
	CHECK_DB=$(FIGURES_DB) $(ROUTER) scripts/design_figures.tcl > $(CHECKS)/design_figures.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS)/design_figures.log || tail -n 5 $(CHECKS)/design_figures.log; exit 1; }
	sed -n '/^design_figures:/,$$p' $(CHECKS)/design_figures.log

# Gate-level runs take the kit's RVT cell models, our LVT and SLVT copies of
# them, and the macro models of the testbench.
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(@D)

SCAN_SHIFT = chains=$$(python3 scripts/scan_chains.py $(CHAIN_LOG)) && \
  $(SIM) tests/scan_shift_tb.sv -f $(CELL_MODELS) $(MACRO_MODELS) --top scan_shift_tb $$chains

scan-shift: $(RESULTS)/3_place.def $(CELL_MODELS)
	mkdir -p $(CHECKS)
	$(SCAN_SHIFT) $(CHECK_NETLIST) > $(CHECKS)/scan_shift.log 2>&1 || { tail -n 24 $(CHECKS)/scan_shift.log; exit 1; }
	grep '^scan_shift:' $(CHECKS)/scan_shift.log

XCHECK = $(SIM) tests/xcheck_tb.sv -f $(CELL_MODELS) $(MACRO_MODELS) --top xcheck_tb

xcheck: $(RESULTS)/3_place.def $(CELL_MODELS)
	mkdir -p $(CHECKS)
	failed=0; \
	$(XCHECK) $(RTL_FILES) > $(CHECKS)/xcheck_rtl.log 2>&1 || failed=1; \
	$(XCHECK) $(CHECK_NETLIST) > $(CHECKS)/xcheck_netlist.log 2>&1 || failed=1; \
	for run in rtl netlist; do \
	  echo "xcheck $$run:"; grep '^xcheck:' $(CHECKS)/xcheck_$$run.log || tail -n 5 $(CHECKS)/xcheck_$$run.log; \
	done; \
	test $$failed -eq 0

# Settling time left to each synchronizer's first stage before its second
# stage samples it, from the final layout with our extraction at SS and FF,
# with core_clk at CHECK_PERIOD. The list gives every synchronizer with its
# clock and width, and the report fails where the netlist has not exactly
# that many first stages, or a first stage has no setup path to its second.
SETTLING_LIST ?= scripts/synchronizers.txt
SETTLING_DIR ?= $(CHECKS)/settling_$(CHECK_PERIOD)
SETTLING_SESSION = $(IN_FLOW) CORE_CLK_PERIOD=$(CHECK_PERIOD) REPORT_STAGE=6_final REPORT_MODE=func \
  REPORT_PARASITICS=extraction REPORT_SDC=$(CURDIR)/$(FLOW_SDC) SETTLING_LIST=$(abspath $(SETTLING_LIST)) \
  SETTLING_DIR=$(abspath $(SETTLING_DIR))

.PHONY: settling-report settling-report-selftest

settling-report:
	test -f $(RESULTS)/6_final.odb || { echo "settling-report: no $(RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(SETTLING_DIR)
	failed=0; \
	for corner in slow fast; do \
	  ($(SETTLING_SESSION) REPORT_CORNER=$$corner $(ROUTER) scripts/settling_time.tcl) \
	    > $(SETTLING_DIR)/settling_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|settling_time)' $(SETTLING_DIR)/settling_$$corner.log || tail -n 5 $(SETTLING_DIR)/settling_$$corner.log; \
	done; \
	test $$failed -eq 0
	@echo "settling-report: $(SETTLING_DIR)/settling_{SS,FF}.txt"

# The report must refuse a list that names a synchronizer the netlist does
# not have, and one that gives a synchronizer a bit more than it has.
SETTLING_SELFTEST := $(CHECKS)/settling_selftest

settling-report-selftest:
	mkdir -p $(SETTLING_SELFTEST)
	sed 's/^registers\.request_sync /registers.request_synchronizer /' $(SETTLING_LIST) > $(SETTLING_SELFTEST)/renamed.txt
	sed -E 's/^(elastic_buffer\.write_pointer_sync +data +core_clk +)7$$/\18/' $(SETTLING_LIST) > $(SETTLING_SELFTEST)/wide.txt
	! cmp -s $(SETTLING_LIST) $(SETTLING_SELFTEST)/renamed.txt
	! cmp -s $(SETTLING_LIST) $(SETTLING_SELFTEST)/wide.txt
	for case in renamed wide; do \
	  if $(MAKE) --no-print-directory settling-report SETTLING_LIST=$(SETTLING_SELFTEST)/$$case.txt \
	      SETTLING_DIR=$(SETTLING_SELFTEST)/$$case > $(SETTLING_SELFTEST)/$$case.log 2>&1; then \
	    echo "settling-report-selftest: the $$case list passed"; exit 1; \
	  fi; \
	done
	grep '^FAIL settling_time: registers.request_synchronizer: 0 first stages found, 1 expected' $(SETTLING_SELFTEST)/renamed.log
	grep '^FAIL settling_time: elastic_buffer.write_pointer_sync: 7 first stages found, 8 expected' $(SETTLING_SELFTEST)/wide.log
	@echo "settling-report-selftest: every bad input rejected"

# Own checks for the fault entries of the sign-off configuration. Each own-*
# target runs one check on plain paths, never as prerequisites, so it cannot
# start the flow, and prints the lines that tell a pass from a failure. Each
# fault-* target plants a bad input in place of the good one. They write over
# built files, so they refuse to run where build is our link: sign-off runs
# them in its copy of the project, where build is a folder of its own.

OWN_DIR := build/checks/own
OWN_CLOCK_DB ?= $(RESULTS)/6_final.odb
OWN_CLOCK_SPEF ?= $(RESULTS)/6_final.spef
OWN_FIGURES_DB ?= $(RESULTS)/3_place.odb
OWN_NETLIST ?= $(RESULTS)/3_place.v
OWN_PLACE_DEF ?= $(RESULTS)/3_place.def

.PHONY: own-clock own-figures own-chains own-scan-shift own-xcheck own-floorplan \
  fault-before-clock-tree fault-slvt fault-garbled-chain fault-cut-chain fault-floating-link-up \
  fault-rotated-tracker fault-supply-layers

own-clock:
	mkdir -p $(OWN_DIR)
	($(IN_FLOW) CHECK_DB=$(OWN_CLOCK_DB) CHECK_SPEF=$(OWN_CLOCK_SPEF) CHECK_CORNER=SS CHECK_REPORTS=$(OWN_DIR) \
	  $(ROUTER) scripts/clock_report.tcl) > $(OWN_DIR)/clock.log 2>&1 \
	  || { grep '^FAIL' $(OWN_DIR)/clock.log || tail -n 5 $(OWN_DIR)/clock.log; exit 1; }
	grep '^clock_report:' $(OWN_DIR)/clock.log

own-figures:
	mkdir -p $(OWN_DIR)
	CHECK_DB=$(OWN_FIGURES_DB) $(ROUTER) scripts/design_figures.tcl > $(OWN_DIR)/figures.log 2>&1 \
	  || { grep '^FAIL' $(OWN_DIR)/figures.log || tail -n 5 $(OWN_DIR)/figures.log; exit 1; }
	grep '^PASS' $(OWN_DIR)/figures.log

own-chains:
	python3 scripts/scan_chains.py $(CHAIN_LOG) 2>&1

own-scan-shift:
	mkdir -p $(OWN_DIR)
	$(SCAN_SHIFT) $(OWN_NETLIST) > $(OWN_DIR)/scan_shift.log 2>&1 || { tail -n 24 $(OWN_DIR)/scan_shift.log; exit 1; }
	grep 'all 16 chains passed' $(OWN_DIR)/scan_shift.log

own-xcheck:
	mkdir -p $(OWN_DIR)
	$(XCHECK) $(OWN_NETLIST) > $(OWN_DIR)/xcheck.log 2>&1 || { tail -n 5 $(OWN_DIR)/xcheck.log; exit 1; }
	grep '^xcheck:' $(OWN_DIR)/xcheck.log

own-floorplan:
	mkdir -p $(OWN_DIR)
	($(IN_FLOW) CHECK_DEF=$(OWN_PLACE_DEF) $(CHECK_FLOORPLAN)) > $(OWN_DIR)/floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|check_floorplan)' $(OWN_DIR)/floorplan.log || tail -n 5 $(OWN_DIR)/floorplan.log; exit 1; }
	grep '^check_floorplan' $(OWN_DIR)/floorplan.log

FAULT_GUARD = test ! -L build || { echo "$@ writes over built files, so it runs only in sign-off's copy"; exit 1; }

# the placed database in place of the final one
FAULT_PLACED_DB ?= $(RESULTS)/3_place.odb

fault-before-clock-tree:
	@$(FAULT_GUARD)
	cp $(FAULT_PLACED_DB) $(OWN_CLOCK_DB)

# every RVT cell on its SLVT twin
fault-slvt:
	@$(FAULT_GUARD)
	SWAP_FROM=$(OWN_FIGURES_DB) SWAP_TO=$(OWN_FIGURES_DB) $(ROUTER) tests/cases/slvt_swap.tcl

# a chain report that reads 'flop' for 'flops'
fault-garbled-chain:
	@$(FAULT_GUARD)
	sed -i 's/^\(scan: chain 7 has [0-9]*\) flops,/\1 flop,/' $(CHAIN_LOG)

# the first chain cut at its first scan input
fault-cut-chain:
	@$(FAULT_GUARD)
	sed -i '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(OWN_NETLIST)

# tl_link_up left without a driver
fault-floating-link-up:
	@$(FAULT_GUARD)
	sed -i 's/\.Y(tl_link_up)/.Y()/' $(OWN_NETLIST)

# the tracker macro turned by 90 degrees
fault-rotated-tracker:
	@$(FAULT_GUARD)
	sed -i -E '/ fakeregfile_128x64 /s/ (N|FN|S|FS) ;/ E ;/' $(OWN_PLACE_DEF)

# signal routing allowed onto the supply layer M8
fault-supply-layers:
	@$(FAULT_GUARD)
	sed -i 's/^export MAX_ROUTING_LAYER="M7"$$/export MAX_ROUTING_LAYER="M8"/' $(FLOW_VARS)
	grep -q '^export MAX_ROUTING_LAYER="M8"$$' $(FLOW_VARS)

# The start of the frozen-interface check: outline, rows, macros and pins of
# the release 1.0 layout. FROZEN_FROM names the final DEF of a build of
# commit 8c9a772; the result is committed.
FROZEN_FROM ?= $(RESULTS)/6_final.def
FROZEN_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x21

.PHONY: frozen-start
frozen-start:
	python3 scripts/frozen_start.py $(FROZEN_FROM) --commit 8c9a772 $(addprefix --macro ,$(FROZEN_MACROS)) \
	  -o signoff/cxl_llr_1_0_start.def

# Hand-off views of the final layout, for the chip's integration. The views
# of each flow variant are built in a folder of their own. The abstract and
# the two timing models are committed under views/ only by views-commit, so
# that sign-off can hold the committed copies to a fresh build.

# VIEWS_VARIANT picks the layout, the base one unless told otherwise.
VIEWS_VARIANT ?= base
VIEWS := build/views/$(VIEWS_VARIANT)
VIEW_RESULTS = $(FLOW_DIR)/results/asap7/cxl_llr/$*
VIEW_VARS = $(FLOW_DIR)/objects/asap7/cxl_llr/$*/vars.sh
VIEWS_SESSION = source $(VIEW_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
  VIEWS_DB=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb VIEWS_DIR=$(CURDIR)/build/views/$*
VIEWS_BUILT := $(addprefix $(VIEWS)/cxl_llr,.gds .lef .v _physical.v _SS.lib _FF.lib _SS.spef _FF.spef \
  _func_1125.sdc _shift_1125.sdc _func_1250.sdc _shift_1250.sdc) $(addprefix $(VIEWS)/grade_1125/cxl_llr,_SS.lib _FF.lib)
VIEWS_COMMITTED := views/cxl_llr.lef views/cxl_llr_SS.lib views/cxl_llr_FF.lib

.PHONY: views views-commit views-check views-check-selftest

views: $(VIEWS_BUILT)

.PRECIOUS: build/views/%/logs build/views/%/cxl_llr_func_model.sdc

build/views/%/logs:
	mkdir -p $@

build/views/%/cxl_llr.gds: $(FLOW_DIR)/results/asap7/cxl_llr/%/6_final.gds | build/views/%/logs
	cp $< $@

build/views/%/cxl_llr.lef build/views/%/cxl_llr.v build/views/%/cxl_llr_physical.v: \
    $(FLOW_DIR)/results/asap7/cxl_llr/%/6_final.def $(FLOW_DIR)/objects/asap7/cxl_llr/%/vars.sh \
    flow/views_layout.tcl | build/views/%/logs
	$(VIEWS_SESSION) $(ROUTER) flow/views_layout.tcl > build/views/$*/logs/layout.log 2>&1 \
	  || { tail -n 5 build/views/$*/logs/layout.log; exit 1; }

# write_timing_model counts the driving cell of the clock ports into every
# arc, so the models are written from a copy of the constraints without it.
build/views/%/cxl_llr_func_model.sdc: $(FLOW_SDC) | build/views/%/logs
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@

VIEWS_TIMING = $(VIEWS_SESSION) VIEWS_CORNER=$(1) VIEWS_SDC=$(CURDIR)/build/views/$*/cxl_llr_func_model.sdc \
  $(ROUTER) flow/views_timing.tcl > build/views/$*/logs/timing_$(1).log 2>&1 \
  || { tail -n 5 build/views/$*/logs/timing_$(1).log; exit 1; }

build/views/%/cxl_llr_SS.lib build/views/%/cxl_llr_SS.spef: $(FLOW_DIR)/results/asap7/cxl_llr/%/6_final.def \
    $(FLOW_DIR)/objects/asap7/cxl_llr/%/vars.sh build/views/%/cxl_llr_func_model.sdc flow/views_timing.tcl
	$(call VIEWS_TIMING,SS)

build/views/%/cxl_llr_FF.lib build/views/%/cxl_llr_FF.spef: $(FLOW_DIR)/results/asap7/cxl_llr/%/6_final.def \
    $(FLOW_DIR)/objects/asap7/cxl_llr/%/vars.sh build/views/%/cxl_llr_func_model.sdc flow/views_timing.tcl
	$(call VIEWS_TIMING,FF)

# The timing models are written at the flow's period. Those written again at
# the 1.125 GHz grade's period must have the same arcs, so that one model
# serves both grades (make views-grades).
build/views/%/grade_1125/cxl_llr_SS.lib: build/views/%/cxl_llr_SS.lib
	mkdir -p $(@D)
	$(VIEWS_SESSION)/grade_1125 CORE_CLK_PERIOD=888.9 VIEWS_CORNER=SS VIEWS_SDC=$(CURDIR)/build/views/$*/cxl_llr_func_model.sdc \
	  $(ROUTER) flow/views_timing.tcl > build/views/$*/logs/timing_SS_1125.log 2>&1 \
	  || { tail -n 5 build/views/$*/logs/timing_SS_1125.log; exit 1; }

build/views/%/grade_1125/cxl_llr_FF.lib: build/views/%/cxl_llr_FF.lib
	mkdir -p $(@D)
	$(VIEWS_SESSION)/grade_1125 CORE_CLK_PERIOD=888.9 VIEWS_CORNER=FF VIEWS_SDC=$(CURDIR)/build/views/$*/cxl_llr_func_model.sdc \
	  $(ROUTER) flow/views_timing.tcl > build/views/$*/logs/timing_FF_1125.log 2>&1 \
	  || { tail -n 5 build/views/$*/logs/timing_FF_1125.log; exit 1; }

.PHONY: views-grades views-grades-selftest
views-grades: $(addprefix $(VIEWS)/grade_1125/cxl_llr,_SS.lib _FF.lib)
	failed=0; \
	for corner in SS FF; do \
	  python3 scripts/compare_models.py $(VIEWS)/cxl_llr_$$corner.lib $(VIEWS)/grade_1125/cxl_llr_$$corner.lib \
	    --period $(FLOW_PERIOD) || failed=1; \
	done; \
	test $$failed -eq 0

# The comparison must refuse a model with one delay changed.
views-grades-selftest: $(VIEWS)/grade_1125/cxl_llr_SS.lib
	mkdir -p build/views_grades_selftest
	line=$$(grep -n 'values("[0-9]' $(VIEWS)/grade_1125/cxl_llr_SS.lib | sed -n 100p | cut -d: -f1); \
	  sed "$${line}s/values(\"/values(\"9/" $(VIEWS)/grade_1125/cxl_llr_SS.lib > build/views_grades_selftest/changed.lib
	! python3 scripts/compare_models.py $(VIEWS)/cxl_llr_SS.lib build/views_grades_selftest/changed.lib \
	  --period $(FLOW_PERIOD) > build/views_grades_selftest/changed.log
	grep -q '^FAIL compare_models: line [0-9]* differs outside a minimum_period' build/views_grades_selftest/changed.log
	@echo "views-grades-selftest: the changed model rejected"

# The constraints of each grade as the final layout is timed, one file for
# each mode: 1125 at a core_clk period of 888.9 ps, 1250 at 800 ps.
define VIEWS_SDC_RULE
build/views/%/cxl_llr_$(1)_$(2).sdc: build/views/%/cxl_llr_SS.spef build/views/%/cxl_llr_FF.spef \
    constraints/cxl_llr_$(1).sdc flow/views_sdc.tcl
	$$(VIEWS_SESSION) CORE_CLK_PERIOD=$(3) VIEWS_MODE=$(1) VIEWS_GRADE=$(2) \
	  VIEWS_MODE_SDC=$$(CURDIR)/constraints/cxl_llr_$(1).sdc $$(ROUTER) flow/views_sdc.tcl \
	  > build/views/$$*/logs/sdc_$(1)_$(2).log 2>&1 || { tail -n 5 build/views/$$*/logs/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call VIEWS_SDC_RULE,$(mode),1125,888.9))$(eval $(call VIEWS_SDC_RULE,$(mode),1250,800)))

# The base layout's views go to views/, the timing models of a metal-only
# variant to views/VARIANT/, since its abstract is that of the base.
views-commit: $(VIEWS)/cxl_llr.lef $(VIEWS)/cxl_llr_SS.lib $(VIEWS)/cxl_llr_FF.lib
ifeq ($(VIEWS_VARIANT),base)
	cp $(VIEWS)/cxl_llr.lef $(VIEWS)/cxl_llr_SS.lib $(VIEWS)/cxl_llr_FF.lib views/
else
	cmp views/cxl_llr.lef $(VIEWS)/cxl_llr.lef
	mkdir -p views/$(VIEWS_VARIANT)
	cp $(VIEWS)/cxl_llr_SS.lib $(VIEWS)/cxl_llr_FF.lib views/$(VIEWS_VARIANT)/
endif

# Read-back of the committed views, one fresh session for each corner, against
# the ports of the final netlist
VIEWS_CHECK := build/views_check
VIEWS_NETLIST ?= $(RESULTS)/6_final.v
READ_VIEWS = VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  VIEWS_NETLIST=$(VIEWS_NETLIST) $(ROUTER) scripts/read_views.tcl

views-check: $(VIEWS_COMMITTED) $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_CHECK)
	failed=0; \
	for corner in SS FF; do \
	  VIEWS_CHECK_DIR=$(VIEWS_CHECK) VIEWS_CORNER=$$corner VIEWS_LEF=views/cxl_llr.lef \
	    VIEWS_LIB=views/cxl_llr_$$corner.lib $(READ_VIEWS) > $(VIEWS_CHECK)/read_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|read_views)' $(VIEWS_CHECK)/read_$$corner.log || tail -n 5 $(VIEWS_CHECK)/read_$$corner.log; \
	done; \
	test $$failed -eq 0
	{ echo "# written by make views-check (scripts/read_views.tcl)"; \
	  grep -h '^read_views' $(VIEWS_CHECK)/read_{SS,FF}.log; } > views/readback.txt

# The read-back must reject a truncated abstract, an abstract short of one
# pin and a truncated timing model.
VIEWS_SELFTEST := $(VIEWS_CHECK)/selftest
READ_SELFTEST = VIEWS_CHECK_DIR=$(VIEWS_SELFTEST) VIEWS_CORNER=SS $(READ_VIEWS)

views-check-selftest: $(VIEWS_COMMITTED) $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_SELFTEST)
	head -c 100000 views/cxl_llr.lef > $(VIEWS_SELFTEST)/truncated.lef
	! VIEWS_LEF=$(VIEWS_SELFTEST)/truncated.lef VIEWS_LIB=views/cxl_llr_SS.lib $(READ_SELFTEST) \
	  > $(VIEWS_SELFTEST)/truncated_lef.log 2>&1
	grep -q '^FAIL .*truncated.lef does not load' $(VIEWS_SELFTEST)/truncated_lef.log
	sed '/^  PIN tx_valid$$/,/^  END tx_valid$$/d' views/cxl_llr.lef > $(VIEWS_SELFTEST)/short.lef
	! VIEWS_LEF=$(VIEWS_SELFTEST)/short.lef VIEWS_LIB=views/cxl_llr_SS.lib $(READ_SELFTEST) \
	  > $(VIEWS_SELFTEST)/short_lef.log 2>&1
	grep -q '^FAIL .*short.lef has 1206 signal pins, the design 1207 ports' $(VIEWS_SELFTEST)/short_lef.log
	head -n 20000 views/cxl_llr_SS.lib > $(VIEWS_SELFTEST)/truncated.lib
	! VIEWS_LEF=views/cxl_llr.lef VIEWS_LIB=$(VIEWS_SELFTEST)/truncated.lib $(READ_SELFTEST) \
	  > $(VIEWS_SELFTEST)/truncated_lib.log 2>&1
	grep -q '^FAIL .*truncated.lib does not load' $(VIEWS_SELFTEST)/truncated_lib.log
	@echo "views-check-selftest: every bad input rejected"

# Hand-off reports of the routed block: the pin order of both edges and the
# lane tables. Both read the final layout as it stands and never start the
# flow, so a stale layout must be rebuilt with make gds first.

HANDOFF_DEF ?= $(RESULTS)/6_final.def
PINS_DIR := build/pins
PIN_TABLE = python3 scripts/pin_table.py --south flow/pins/south.txt --north flow/pins/north.txt

.PHONY: pin-table pin-table-selftest lane-report

pin-table:
	mkdir -p $(PINS_DIR)
	$(PIN_TABLE) $(HANDOFF_DEF) -o $(PINS_DIR)/pin_table.rst

# The pin table must reject a DEF without pins, a pin it cannot read, a pin
# off the north and south edges, and two pins swapped against the order files.
PINS_SELFTEST := $(PINS_DIR)/selftest
pin-table-selftest:
	mkdir -p $(PINS_SELFTEST)
	sed -n '/^UNITS /p; /^DIEAREA /p; /^PINS /,/^END PINS/p' $(HANDOFF_DEF) > $(PINS_SELFTEST)/pins.def
	$(PIN_TABLE) $(PINS_SELFTEST)/pins.def -o $(PINS_SELFTEST)/pins.rst
	sed '/^PINS /,/^END PINS/d' $(PINS_SELFTEST)/pins.def > $(PINS_SELFTEST)/no_pins.def
	! $(PIN_TABLE) $(PINS_SELFTEST)/no_pins.def -o $(PINS_SELFTEST)/out.rst 2> $(PINS_SELFTEST)/no_pins.err
	grep -q 'has no PINS section' $(PINS_SELFTEST)/no_pins.err
	sed '/^ *- rx_clk /,/;/s/ ) N ;/ ) ;/' $(PINS_SELFTEST)/pins.def > $(PINS_SELFTEST)/garbled.def
	! $(PIN_TABLE) $(PINS_SELFTEST)/garbled.def -o $(PINS_SELFTEST)/out.rst 2> $(PINS_SELFTEST)/garbled.err
	grep -q 'cannot parse pin - rx_clk' $(PINS_SELFTEST)/garbled.err
	sed '/^ *- rx_clk /,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 58050 )/' $(PINS_SELFTEST)/pins.def > $(PINS_SELFTEST)/off_edge.def
	! $(PIN_TABLE) $(PINS_SELFTEST)/off_edge.def -o $(PINS_SELFTEST)/out.rst 2> $(PINS_SELFTEST)/off_edge.err
	grep -q 'rx_clk is not on the north or south edge' $(PINS_SELFTEST)/off_edge.err
	sed -e 's/^\( *- \)tx_lane2\[3\] + NET tx_lane2\[3\] /\1swap + NET swap /' \
	  -e 's/^\( *- \)tx_lane2\[4\] + NET tx_lane2\[4\] /\1tx_lane2[3] + NET tx_lane2[3] /' \
	  -e 's/^\( *- \)swap + NET swap /\1tx_lane2[4] + NET tx_lane2[4] /' $(PINS_SELFTEST)/pins.def > $(PINS_SELFTEST)/swapped.def
	! $(PIN_TABLE) $(PINS_SELFTEST)/swapped.def -o $(PINS_SELFTEST)/out.rst 2> $(PINS_SELFTEST)/swapped.err
	grep -q 'is tx_lane2\[4\], flow/pins/south.txt puts tx_lane2\[3\] there' $(PINS_SELFTEST)/swapped.err
	@echo "pin-table-selftest: every bad input rejected"

# The clock report on the final database writes the lane tables as it checks
# them. It reads the extracted parasitics of the final layout, because the
# placement estimates that it falls back on (LANE_SPEF empty) are several
# picoseconds off on a routed layout.
LANES_DIR = build/lanes/$(CHECK_PERIOD)
LANE_DB ?= $(RESULTS)/6_final.odb
LANE_SPEF ?= $(RESULTS)/6_final.spef

lane-report:
	mkdir -p $(LANES_DIR)
	failed=0; \
	for corner in SS FF; do \
	  rm -f $(LANES_DIR)/clock_$${corner}_{rx,tx}_lanes.txt $(LANES_DIR)/{rx,tx}_lanes_$$corner.txt; \
	  ($(IN_FLOW) CORE_CLK_PERIOD=$(CHECK_PERIOD) CHECK_DB=$(LANE_DB) CHECK_SPEF=$(LANE_SPEF) CHECK_CORNER=$$corner CHECK_REPORTS=$(LANES_DIR) \
	    $(ROUTER) scripts/clock_report.tcl) > $(LANES_DIR)/lanes_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|clock_report)' $(LANES_DIR)/lanes_$$corner.log || tail -n 5 $(LANES_DIR)/lanes_$$corner.log; \
	  for side in rx tx; do \
	    mv $(LANES_DIR)/clock_$${corner}_$${side}_lanes.txt $(LANES_DIR)/$${side}_lanes_$$corner.txt || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
	@echo "lane-report: $(LANES_DIR)/{rx,tx}_lanes_{SS,FF}.txt"

# The committed lane tables of both grades, from the lane report at each
# grade's core_clk period with the TX window of that grade (period:low:high,
# ps). LANE_SOURCE names the layout in the file.
LANE_TABLES := runs/lane_tables.rst
LANE_WINDOWS := 888.9:-286:67 800:-242:26
LANE_SOURCE ?= the final layout of the $(FLOW_VARIANT) variant
LANE_TABLE = python3 scripts/lane_tables.py $(addprefix --window ,$(LANE_WINDOWS))

.PHONY: lane-tables lane-tables-selftest

lane-tables:
	for window in $(LANE_WINDOWS); do \
	  $(MAKE) --no-print-directory lane-report CHECK_PERIOD=$${window%%:*}; \
	done
	$(LANE_TABLE) --lanes build/lanes --source "$(LANE_SOURCE)" -o $(LANE_TABLES)

# The tables must refuse a TX lane outside its window and a missing table.
LANES_SELFTEST := build/lanes/selftest

lane-tables-selftest:
	rm -rf $(LANES_SELFTEST)
	mkdir -p $(LANES_SELFTEST)
	for window in $(LANE_WINDOWS); do cp -r build/lanes/$${window%%:*} $(LANES_SELFTEST)/; done
	awk '$$1 == 3 && NF == 6 { $$4 = "40.0" } { print }' build/lanes/800/tx_lanes_SS.txt > $(LANES_SELFTEST)/800/tx_lanes_SS.txt
	! $(LANE_TABLE) --lanes $(LANES_SELFTEST) --source selftest -o $(LANES_SELFTEST)/late.rst > $(LANES_SELFTEST)/late.log
	grep -q '^FAIL lane_tables: TX lanes at SS with core_clk at 800 ps lie from .* to 40.0 ps, outside' $(LANES_SELFTEST)/late.log
	rm $(LANES_SELFTEST)/888.9/rx_lanes_FF.txt
	! $(LANE_TABLE) --lanes $(LANES_SELFTEST) --source selftest -o $(LANES_SELFTEST)/missing.rst > $(LANES_SELFTEST)/missing.log
	grep -q '^FAIL lane_tables: no file .*888.9/rx_lanes_FF.txt' $(LANES_SELFTEST)/missing.log
	test ! -e $(LANES_SELFTEST)/late.rst && test ! -e $(LANES_SELFTEST)/missing.rst
	@echo "lane-tables-selftest: every bad input rejected"

# Clock arrivals at the CRC first stages and the banks that launch into
# them, and the trees of the synchronized resets with the worst paths
# through them, of a saved stage in both modes at both corners. It reads
# saved databases only, and PATHS_RESULTS may name a saved copy of a build.
PATHS_STAGE ?= 5_1_grt
PATHS_RESULTS ?= $(RESULTS)
PATHS_DIR ?= build/clock_paths/$(FLOW_VARIANT)_$(PATHS_STAGE)
PATHS_PARASITICS = $(if $(filter 4_cts,$(PATHS_STAGE)),placement,$(if $(filter 5_1_grt,$(PATHS_STAGE)),global_routing,extraction))

.PHONY: clock-paths

clock-paths:
	mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(IN_FLOW) RESULTS_DIR=$(CURDIR)/$(PATHS_RESULTS) REPORT_STAGE=$(PATHS_STAGE) REPORT_PARASITICS=$(PATHS_PARASITICS) \
	      REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=$(CURDIR)/constraints/cxl_llr_$$mode.sdc \
	      PATHS_DIR=$(CURDIR)/$(PATHS_DIR) $(ROUTER) scripts/clock_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { grep '^FAIL' $(PATHS_DIR)/$${mode}_$$corner.log || tail -n 5 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(PATHS_DIR)/{func,shift}_{slow,fast}.txt > $(PATHS_DIR)/clock_paths.txt
	cat $(PATHS_DIR)/clock_paths.txt

# Hold endpoints and hold buffers by class, and the hold slack that each
# class loses between an estimate stage and the extracted layout, at FF in
# both modes. It reads saved databases only and never starts the flow.
# HOLD_DB is a routed database with its SPEF beside it, and HOLD_STAGE the
# stage of the same variant to compare it with (5_1_grt on the global
# routes, 4_cts on placement).

HOLD_DIR ?= build/hold_classes
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_STAGE ?= 5_1_grt
HOLD_SESSIONS := estimate:func:FF final:func:FF estimate:shift:FF final:shift:FF final:func:SS
HOLD_SESSION = $(IN_FLOW) HOLD_DIR=$(HOLD_DIR) HOLD_DB=$(HOLD_DB) HOLD_STAGE=$(HOLD_STAGE)
HOLD_SCRIPT = $(ROUTER) scripts/hold_classes.tcl

.PHONY: hold-classes

hold-classes:
	mkdir -p $(HOLD_DIR)
	for session in $(HOLD_SESSIONS); do \
	  IFS=: read -r step mode corner <<< "$$session"; \
	  log=$(HOLD_DIR)/$${step}_$${mode}_$$corner.log; \
	  $(HOLD_SESSION) HOLD_STEP=$$step HOLD_MODE=$$mode HOLD_CORNER=$$corner $(HOLD_SCRIPT) > $$log 2>&1 \
	    || { tail -n 5 $$log; exit 1; }; \
	  grep '^hold_classes:' $$log; \
	done
	$(HOLD_SESSION) HOLD_STEP=tables $(HOLD_SCRIPT) > $(HOLD_DIR)/tables.log 2>&1 || { tail -n 5 $(HOLD_DIR)/tables.log; exit 1; }
	cat $(HOLD_DIR)/hold_classes.txt

# Hold paths from the tl_* inputs by port group: their cones up to the
# first registers, the hold buffers in them, and each path's clock terms
# with and without the derates. TRACE_VIEW is extracted (the SPEF beside
# TRACE_DB), estimate (global routes, FF alone) or flow (global routes,
# both corners and modes, as the repair there sees them). TRACE_STEP=cones
# reads the netlist alone, so that it also serves a synthesized database.

TRACE_DIR ?= build/hold_trace
TRACE_DB ?= $(RESULTS)/6_final.odb
TRACE_VIEW ?= extracted
TRACE_STEP ?= timing
TRACE_TAG ?= $(basename $(notdir $(TRACE_DB)))_$(TRACE_VIEW)
TRACE_LOG = $(TRACE_DIR)/$(TRACE_TAG).log

.PHONY: hold-trace

hold-trace:
	mkdir -p $(TRACE_DIR)
	$(IN_FLOW) TRACE_DIR=$(TRACE_DIR) TRACE_DB=$(TRACE_DB) TRACE_VIEW=$(TRACE_VIEW) TRACE_STEP=$(TRACE_STEP) \
	  TRACE_TAG=$(TRACE_TAG) $(ROUTER) scripts/hold_trace.tcl > $(TRACE_LOG) 2>&1 \
	  || { grep '^FAIL' $(TRACE_LOG) || tail -n 5 $(TRACE_LOG); exit 1; }
	grep '^hold_trace:' $(TRACE_LOG)
	cat $(TRACE_DIR)/cones_$(TRACE_TAG).txt $(if $(filter timing,$(TRACE_STEP)),$(TRACE_DIR)/groups_$(TRACE_TAG).txt)

# Power and area measurements of a build: clock gates and the duty of every
# enable on the workload run, power by unit and cell class, and the repair
# and hold buffers by the net they serve. They read the netlists and the
# sign-off power table named below and never start the flow, so another
# build is measured by setting these variables, for example
# MEASURE_BUILD=/path/to/build.

MEASURE_BUILD ?= build
MEASURE_SYNTH ?= $(MEASURE_BUILD)/synth/cxl_llr.v
MEASURE_FINAL ?= $(MEASURE_BUILD)/flow/results/asap7/cxl_llr/$(FLOW_VARIANT)/6_final.v
MEASURE_POWER ?= $(MEASURE_BUILD)/signoff/cxl_llr/power/instances.tsv
MEASURE_DIR ?= build/power
MEASURE_DESIGN = $(shell python3 -c 'import json; print($(1)(json.load(open("design.json"))$(2)))')
MEASURE_MACROS := $(call MEASURE_DESIGN," ".join,["macros"])
MEASURE_LIBS := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_TT_*))) \
  $(patsubst %,$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib,$(MEASURE_MACROS))
MEASURE_VIEWS = $(addprefix --lib ,$(MEASURE_LIBS))

# The bench's workload run with the period of the first clock
MEASURE_BENCH_FILES := $(call MEASURE_DESIGN," ".join,["bench"]["files"])
MEASURE_PERIOD := $(call MEASURE_DESIGN,,["clocks"][0]["period_ns"])
GATING_PLUSARGS ?= +test=workload +period_ns=$(MEASURE_PERIOD)
GATING_DIR := $(MEASURE_DIR)/gating
GATING_TABLE = python3 scripts/gating_table.py

.PHONY: gating-table power-table repair-nets measure-selftest

gating-table: $(CELL_MODELS)
	mkdir -p $(GATING_DIR)
	$(GATING_TABLE) probe --netlist $(MEASURE_SYNTH) $(MEASURE_VIEWS) --design design.json --out $(GATING_DIR)
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TOOL_THREADS) --Mdir $(GATING_DIR)/model --top-module power_probe_tb \
	  -f $(CELL_MODELS) $(MACRO_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) $(MEASURE_SYNTH) $(MEASURE_BENCH_FILES) \
	  $(GATING_DIR)/power_monitor.sv tests/power_probe_tb.sv > $(GATING_DIR)/model.log 2>&1 \
	  || { tail -n 20 $(GATING_DIR)/model.log; exit 1; }
	$(GATING_DIR)/model/Vpower_probe_tb $(GATING_PLUSARGS) > $(GATING_DIR)/run.log 2>&1 \
	  || { grep -v '^power_monitor' $(GATING_DIR)/run.log | tail -n 20; exit 1; }
	$(GATING_TABLE) table --banks $(GATING_DIR)/banks.json --run $(GATING_DIR)/run.log \
	  $(if $(wildcard $(MEASURE_POWER)),--power $(MEASURE_POWER)) \
	  --out $(GATING_DIR)/gating_table.rst --csv $(GATING_DIR)/banks.csv

power-table:
	python3 scripts/power_table.py --netlist $(MEASURE_FINAL) --power $(MEASURE_POWER) $(MEASURE_VIEWS) \
	  $(addprefix --lef ,$(OUTLINE_LEFS)) --design design.json --out $(MEASURE_DIR)/power_table.rst

repair-nets:
	python3 scripts/repair_nets.py --netlist $(MEASURE_FINAL) --power $(MEASURE_POWER) $(MEASURE_VIEWS) \
	  $(addprefix --lef ,$(OUTLINE_LEFS)) --out $(MEASURE_DIR)/repair_nets.rst

# Each script must refuse a power table cut off in the middle of a line, one
# with its header alone, a netlist cut short, a missing file, and a bench log
# without the monitor's counts: a non-zero exit and a FAIL line that names
# the fault. It cuts its bench log from the one of make gating-table.
# EXPECT_FAIL LOG,PATTERN,COMMAND
MEASURE_SELFTEST := $(MEASURE_DIR)/selftest
EXPECT_FAIL = ! $(3) > $(MEASURE_SELFTEST)/$(1) 2>&1 && grep -E '^FAIL [a-z_]+: .*($(2))' $(MEASURE_SELFTEST)/$(1)
POWER_TABLE_ON = python3 scripts/power_table.py --netlist $(1) --power $(2) $(MEASURE_VIEWS) \
  $(addprefix --lef ,$(OUTLINE_LEFS)) --design design.json --out $(MEASURE_SELFTEST)/power_table.rst
REPAIR_NETS_ON = python3 scripts/repair_nets.py --netlist $(1) --power $(2) $(MEASURE_VIEWS) \
  $(addprefix --lef ,$(OUTLINE_LEFS)) --out $(MEASURE_SELFTEST)/repair_nets.rst

measure-selftest:
	test -f $(GATING_DIR)/run.log || { echo "measure-selftest: no $(GATING_DIR)/run.log, run make gating-table"; exit 1; }
	mkdir -p $(MEASURE_SELFTEST)
	head -c 4000000 $(MEASURE_POWER) > $(MEASURE_SELFTEST)/cut.tsv
	head -n 1 $(MEASURE_POWER) > $(MEASURE_SELFTEST)/header.tsv
	head -n 150000 $(MEASURE_FINAL) > $(MEASURE_SELFTEST)/cut.v
	head -n 20 $(GATING_DIR)/run.log > $(MEASURE_SELFTEST)/run.log
	$(call EXPECT_FAIL,power_cut.log,columns| cannot parse,$(call POWER_TABLE_ON,$(MEASURE_FINAL),$(MEASURE_SELFTEST)/cut.tsv))
	$(call EXPECT_FAIL,power_header.log,lists no instance,$(call POWER_TABLE_ON,$(MEASURE_FINAL),$(MEASURE_SELFTEST)/header.tsv))
	$(call EXPECT_FAIL,repair_cut.log,columns| cannot parse,$(call REPAIR_NETS_ON,$(MEASURE_FINAL),$(MEASURE_SELFTEST)/cut.tsv))
	$(call EXPECT_FAIL,repair_netlist.log,cut short,$(call REPAIR_NETS_ON,$(MEASURE_SELFTEST)/cut.v,$(MEASURE_POWER)))
	$(call EXPECT_FAIL,probe_missing.log,no file,$(GATING_TABLE) probe --netlist $(MEASURE_SELFTEST)/missing.v \
	  $(MEASURE_VIEWS) --design design.json --out $(MEASURE_SELFTEST))
	$(call EXPECT_FAIL,gating_run.log,counted. the monitor has,$(GATING_TABLE) table --banks $(GATING_DIR)/banks.json \
	  --run $(MEASURE_SELFTEST)/run.log --out $(MEASURE_SELFTEST)/gating_table.rst)
	$(call EXPECT_FAIL,gating_cut.log,columns| cannot parse,$(GATING_TABLE) table --banks $(GATING_DIR)/banks.json \
	  --run $(GATING_DIR)/run.log --power $(MEASURE_SELFTEST)/cut.tsv --out $(MEASURE_SELFTEST)/gating_table.rst)
	@echo "measure-selftest: every bad input rejected"

# Table of the spare cells of the final layout (eco/spare_cells.csv); the
# check holds the committed table to the layout as make rebuilds it.
SPARE_TABLE := eco/spare_cells.csv

.PHONY: spare-table spare-table-check spare-table-selftest
spare-table: $(RESULTS)/6_final.def scripts/spare_table.py
	python3 scripts/spare_table.py $(RESULTS)/6_final.def --source "the final layout of release 2.0.3 (make spare-table)" \
	  -o $(SPARE_TABLE)

spare-table-check: $(RESULTS)/6_final.def scripts/spare_table.py
	mkdir -p build/eco
	python3 scripts/spare_table.py $(RESULTS)/6_final.def --source "the final layout of release 2.0.3 (make spare-table)" \
	  -o build/eco/spare_cells.csv
	diff -q $(SPARE_TABLE) build/eco/spare_cells.csv
	@echo "spare-table-check: $(SPARE_TABLE) matches the layout"

# The check must reject a table with one spare moved by a site
spare-table-selftest: $(RESULTS)/6_final.def
	mkdir -p build/eco/selftest
	awk -F, -v OFS=, '/^spare_registers_0_nand2_0,/ { $$3 = sprintf("%.3f", $$3 + 0.054) } { print }' \
	  $(SPARE_TABLE) > build/eco/selftest/spare_cells.csv
	! $(MAKE) --no-print-directory spare-table-check SPARE_TABLE=build/eco/selftest/spare_cells.csv \
	  > build/eco/selftest/spare_table.log 2>&1
	grep -q 'differ' build/eco/selftest/spare_table.log
	@echo "spare-table-selftest: a moved spare is rejected"

# Metal-only flow. We keep it working with a register change of its own,
# planted on a patched copy of the RTL (TX_CADENCE resets to 8 of 9), which
# the cone finder turns into edits on the spare cells of the base layout.
# The edits are proven against the patched RTL and routed with every other
# net held, and each check is shown to reject a bad input.

ECO_CASE_PATCH := tests/cases/eco_cadence.patch
ECO_CASE_SRC := build/eco/case/src
ECO_CASE_SYNTH_DIR := build/eco/case/synth

.PHONY: eco-case-source eco-case-synth

eco-case-source: $(ECO_CASE_SRC)/design.json

$(ECO_CASE_SRC)/design.json: design.json $(RTL_FILES) $(ECO_CASE_PATCH) scripts/eco_design.py
	rm -rf $(ECO_CASE_SRC)
	mkdir -p $(ECO_CASE_SRC)
	cp -r rtl $(ECO_CASE_SRC)/
	patch -d $(ECO_CASE_SRC) -p1 -F 0 --no-backup-if-mismatch < $(ECO_CASE_PATCH)
	python3 scripts/eco_design.py design.json --prefix $(ECO_CASE_SRC) -o $@

# the patched copy synthesized with the script and settings of the base
eco-case-synth: $(ECO_CASE_SYNTH_DIR)/cxl_llr.v

$(ECO_CASE_SYNTH_DIR)/cxl_llr.v: SYNTH_DESIGN = $(ECO_CASE_SRC)/design.json
$(ECO_CASE_SYNTH_DIR)/cxl_llr.v: SYNTH_DIR = $(ECO_CASE_SYNTH_DIR)
$(ECO_CASE_SYNTH_DIR)/cxl_llr.v: $(ECO_CASE_SRC)/design.json $(FLOW_SDC) $(SYNTH_SCRIPT) tools/libraries.tcl
	mkdir -p $(ECO_CASE_SYNTH_DIR)
	$(SYNTH) > $(ECO_CASE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_CASE_SYNTH_DIR)/synth.log; exit 1; }

# The RTL of earlier releases, taken from the commits that hold it, for the
# checks that a test fails there: release 2.0 (the tree of tag v2.0.2) and
# release 2.0.2 (that RTL with eco/response_boundary_rtl.patch applied, which
# the edited layout of release 2.0.2 was built from). Both design files of
# each copy point at its RTL; the bench and model stay those of the trunk. A
# clone without tags can build them, since they are named by commit.
RELEASE_SRC := build/releases
RELEASE_COMMIT_2.0 := 1a03a2e
RELEASE_COMMIT_2.0.2 := 64cdb86
REL20_SRC := $(RELEASE_SRC)/2.0
REL202_SRC := $(RELEASE_SRC)/2.0.2

$(RELEASE_SRC)/%/design.json: design.json design_1250.json scripts/eco_design.py
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no commit for release $*"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_COMMIT_$*) rtl | tar -x -C $(@D)
	python3 scripts/eco_design.py design_1250.json --prefix $(@D) -o $(@D)/design_1250.json
	python3 scripts/eco_design.py design.json --prefix $(@D) -o $@

# The edits of a change on the base layout: the cells of the cones that
# differ between the base synthesis and that of the patched copy, mapped onto
# the spare gate types and placed on the nearest free spares. eco-edits fails
# where the expected file is not the one that the present inputs give. These
# targets read the layout as it stands and never start the flow. The cone
# finder's options for arrivals and restructuring served the metal-only fix
# of release 2.0.2; the planted change needs none.
ECO_SRC := $(ECO_CASE_SRC)
ECO_SYNTH_DIR := $(ECO_CASE_SYNTH_DIR)
ECO_EXPECTED := tests/cases/eco_cadence.eco
ECO_BUILD := build/eco/case
ECO_VARIANT := eco
ECO_CLUSTERS :=
ECO_SKIP_DRIVERS :=
ECO_D_WEIGHT :=
ECO_ARRIVALS :=
ECO_CONE_OPTIONS :=

ECO_EDITS ?= $(ECO_EXPECTED)
ECO_START_DIR := $(FLOW_DIR)/results/asap7/cxl_llr/base
ECO_LAYOUT ?= $(ECO_START_DIR)
ECO_SPARES := $(ECO_BUILD)/spare_cells.csv
ECO_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach family,AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
  SEQ_RVT_TT_nldm_220123.lib SIMPLE_RVT_TT_nldm_211120.lib.gz,$(ECO_NLDM)/asap7sc7p5t_$(family)) \
  $(patsubst %,$(ECO_NLDM)/%.lib,$(MEASURE_MACROS))
ECO_APPLY = python3 scripts/eco_apply.py --netlist $(ECO_LAYOUT)/6_final.v $(addprefix --lib ,$(ECO_LIBS))

ECO_LAYOUT_FILES = test -f $(ECO_LAYOUT)/6_final.v && test -f $(ECO_LAYOUT)/6_final.def \
  || { echo "eco: no routed layout in $(ECO_LAYOUT)"; exit 1; }

.PHONY: eco-edits eco-netlist eco-equiv

# The spares as the layout places them, because the committed table
# follows the release layout and may lag a rebuilt one
$(ECO_SPARES): scripts/spare_table.py FORCE
	$(ECO_LAYOUT_FILES)
	mkdir -p $(ECO_BUILD)
	python3 scripts/spare_table.py $(ECO_LAYOUT)/6_final.def --source "the layout in $(ECO_LAYOUT) (make eco-edits)" -o $@

# Arrivals of every net of the layout at 0.800 ns, by the flow's extraction:
# the latest and the setup slack at SS, the earliest at FF with the hold
# requirement of each D
ECO_ARRIVAL_CORNER = $(if $(filter setup,$*),slow,fast)

$(ECO_BUILD)/arrivals_%.tsv: scripts/eco_arrivals.tcl $(FLOW_SDC) FORCE
	$(ECO_LAYOUT_FILES)
	test -f $(ECO_START_VARS) || { echo "eco: no $(ECO_START_VARS)"; exit 1; }
	mkdir -p $(ECO_BUILD)
	(source $(ECO_START_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts RESULTS_DIR=$(CURDIR)/$(ECO_LAYOUT) && \
	  CORE_CLK_PERIOD=800 ECO_CHECK=$* ECO_ARRIVALS=$(CURDIR)/$@ REPORT_STAGE=6_final REPORT_MODE=func \
	  REPORT_CORNER=$(ECO_ARRIVAL_CORNER) REPORT_PARASITICS=extraction REPORT_SDC=$(CURDIR)/$(FLOW_SDC) \
	  $(ROUTER) scripts/eco_arrivals.tcl) > $(ECO_BUILD)/arrivals_$*.log 2>&1 || { tail -n 5 $(ECO_BUILD)/arrivals_$*.log; exit 1; }
	grep '^eco_arrivals' $(ECO_BUILD)/arrivals_$*.log

$(ECO_BUILD)/edits.eco: $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/cxl_llr.v $(ECO_SPARES) $(ECO_ARRIVALS) scripts/eco_cones.py scripts/netlist.py FORCE
	$(ECO_LAYOUT_FILES)
	python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) --patched $(ECO_SYNTH_DIR)/cxl_llr.v \
	  --layout $(ECO_LAYOUT)/6_final.v --def $(ECO_LAYOUT)/6_final.def --spares $(ECO_SPARES) \
	  $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --cluster ,$(ECO_CLUSTERS)) $(foreach pattern,$(ECO_SKIP_DRIVERS),--skip-driver '$(pattern)') $(if $(ECO_D_WEIGHT),--d-weight $(ECO_D_WEIGHT)) \
	  $(ECO_CONE_OPTIONS) -o $@

eco-edits: $(ECO_BUILD)/edits.eco
	diff -u $(ECO_EDITS) $< > $(ECO_BUILD)/edits.diff \
	  || { head -n 20 $(ECO_BUILD)/edits.diff; echo "eco-edits: $(ECO_EDITS) is not the file that the present inputs give"; exit 1; }
	@echo "eco-edits: $(ECO_EDITS) is up to date"

# The patched layout netlist, and a copy for the proof in which each spare
# flop carries the name of the register that it took over, because the
# equivalence checker pairs registers by name. The proof of the planted
# change takes under half a minute and a refutation under two, so the budget
# of five minutes leaves room on a loaded machine.
ECO_NETLIST := $(ECO_BUILD)/cxl_llr_metal.v
ECO_PROOF_DIR ?= $(ECO_BUILD)/proof
ECO_EQUIV_BUDGET ?= 300

eco-netlist: $(ECO_EDITS) scripts/eco_apply.py
	$(ECO_LAYOUT_FILES)
	mkdir -p $(ECO_BUILD)
	$(ECO_APPLY) --edits $(ECO_EDITS) -o $(ECO_NETLIST)

eco-equiv: $(ECO_EDITS) scripts/eco_apply.py $(ECO_SRC)/design.json $(ECO_SYNTH_DIR)/cxl_llr.v
	$(ECO_LAYOUT_FILES)
	mkdir -p $(ECO_PROOF_DIR)
	$(ECO_APPLY) --edits $(ECO_EDITS) --register-names -o $(ECO_PROOF_DIR)/cxl_llr_metal.v
	EQ_BUDGET_S=$(ECO_EQUIV_BUDGET) $(EQUIV) $(ECO_PROOF_DIR)/cxl_llr_metal.v $(ECO_PROOF_DIR)/equiv \
	  $(ECO_SRC)/design.json $(ECO_SYNTH_DIR)/stages > $(ECO_PROOF_DIR)/equiv.log 2>&1 \
	  || { tail -n 8 $(ECO_PROOF_DIR)/equiv.log; exit 1; }
	tail -n 1 $(ECO_PROOF_DIR)/equiv.log

# Metal-only ECO on the final layout of the base variant: the edit file's
# connections, with the touched nets routed among the held wiring of all
# others, as the final layout of a variant of its own. The edit file holds
# lines 'net NAME', 'connect INST PIN NET' and 'disconnect INST PIN', with
# the names of the DEF. The stage reads the start's flow settings and never
# starts the base variant's flow.

ECO_START := $(ECO_START_DIR)/6_final.odb
ECO_START_VARS := $(FLOW_DIR)/objects/asap7/cxl_llr/base/vars.sh
ECO_RESULTS := $(FLOW_DIR)/results/asap7/cxl_llr/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_DIR)/logs/asap7/cxl_llr/$(ECO_VARIANT)
ECO_WORK := $(FLOW_DIR)/objects/asap7/cxl_llr/$(ECO_VARIANT)/held_routing
ECO_TOUCHED := $(ECO_WORK)/touched.txt
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)

IN_ECO = test -f $(ECO_START_VARS) || { echo "eco: no $(ECO_START_VARS)"; exit 1; }; \
  source $(ECO_START_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts ECO_DIR=$(CURDIR)/$(ECO_WORK) \
  ECO_TOUCHED=$(CURDIR)/$(ECO_TOUCHED) &&

.PHONY: eco-layout eco-wires-check

$(FLOW_DIR)/stamps/$(ECO_VARIANT)/eco_layout.hash: FORCE
	@$(STAMP) $@ CORE_CLK_PERIOD=$(FLOW_PERIOD) $(ECO_EDITS) flow/eco_apply.tcl flow/eco_route.tcl flow/eco_finish.tcl $(HELD_ROUTE_SCRIPT) \
	  scripts/eco_def.py flow/final_prepare.tcl

# Edits, held wiring, routing of the touched nets and the splice
$(ECO_WORK)/spliced.def: $(FLOW_DIR)/stamps/$(ECO_VARIANT)/eco_layout.hash $(ECO_START)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(ECO_LOGS)
	$(IN_ECO) ECO_START_DB=$(CURDIR)/$(ECO_START) ECO_EDITS=$(abspath $(ECO_EDITS)) \
	  ECO_PATCHED_DEF=$(CURDIR)/$(ECO_WORK)/patched.def $(ROUTER) flow/eco_apply.tcl \
	  > $(ECO_LOGS)/eco_apply.log 2>&1 || { tail -n 5 $(ECO_LOGS)/eco_apply.log; exit 1; }
	grep '^eco_apply' $(ECO_LOGS)/eco_apply.log
	$(IN_ECO) python3 scripts/eco_def.py hold $(ECO_WORK)/patched.def $(ECO_TOUCHED) --lef $$TECH_LEF \
	  -o $(ECO_WORK)/hold.def
	$(IN_ECO) ECO_HOLD_DEF=$(CURDIR)/$(ECO_WORK)/hold.def ECO_ROUTED_DEF=$(CURDIR)/$(ECO_WORK)/routed.def \
	  HELD_ROUTE_SCRIPT=$(CURDIR)/$(HELD_ROUTE_SCRIPT) $(ROUTER) flow/eco_route.tcl \
	  > $(ECO_LOGS)/eco_route.log 2>&1 || { tail -n 5 $(ECO_LOGS)/eco_route.log; exit 1; }
	grep '^eco_route' $(ECO_LOGS)/eco_route.log
	python3 scripts/eco_def.py splice $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def $(ECO_TOUCHED) -o $@

# The filled database of the variant and the start's constraints; the
# flow's final report and GDS read nothing else.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/spliced.def
	mkdir -p $(ECO_RESULTS)
	$(IN_ECO) ECO_SPLICED_DEF=$(CURDIR)/$< ECO_FILL_DB=$(CURDIR)/$@ $(ROUTER) flow/eco_finish.tcl \
	  > $(ECO_LOGS)/eco_finish.log 2>&1 || { tail -n 5 $(ECO_LOGS)/eco_finish.log; exit 1; }
	grep '^eco_finish' $(ECO_LOGS)/eco_finish.log
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

# The variant's flow settings, for the reports; they are those of the base
# variant with the variant's own folders.
ECO_VARS := $(FLOW_DIR)/objects/asap7/cxl_llr/$(ECO_VARIANT)/vars.sh

$(ECO_VARS): $(ECO_START_VARS) $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) vars

eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_VARS)
	$(MAKE) --no-print-directory eco-wires-check

# Setup at SS and hold at FF at the D pins that the edit file reconnects, at
# the period of either grade, with the flow's extraction. ECO_TIMING_VARIANT
# base gives the same pins before the edit.
ECO_TIMING_VARIANT ?= $(ECO_VARIANT)
ECO_TIMING_DIR = $(ECO_BUILD)/timing/$(ECO_TIMING_VARIANT)
ECO_TIMING_VARS = $(FLOW_DIR)/objects/asap7/cxl_llr/$(ECO_TIMING_VARIANT)/vars.sh

.PHONY: eco-pin-timing
eco-pin-timing: $(ECO_EDITS) scripts/eco_pin_timing.tcl
	test -f $(ECO_TIMING_VARS) || { echo "eco-pin-timing: no $(ECO_TIMING_VARS)"; exit 1; }
	for period in 800 888.9; do \
	  mkdir -p $(ECO_TIMING_DIR)/$$period; \
	  for check in setup:slow hold:fast; do \
	    (source $(ECO_TIMING_VARS) && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && CORE_CLK_PERIOD=$$period \
	      ECO_EDITS=$(CURDIR)/$(ECO_EDITS) ECO_CHECK=$${check%%:*} ECO_TIMING_DIR=$(CURDIR)/$(ECO_TIMING_DIR)/$$period \
	      REPORT_STAGE=6_final REPORT_MODE=func REPORT_CORNER=$${check#*:} REPORT_PARASITICS=extraction \
	      REPORT_SDC=$(CURDIR)/$(FLOW_SDC) $(ROUTER) scripts/eco_pin_timing.tcl) \
	      > $(ECO_TIMING_DIR)/$$period/$${check%%:*}.log 2>&1 || { tail -n 5 $(ECO_TIMING_DIR)/$$period/$${check%%:*}.log; exit 1; }; \
	    cat $(ECO_TIMING_DIR)/$$period/6_final_$${check#*:}_$${check%%:*}.txt; \
	  done; \
	done

# Every net outside the touched list keeps its wiring and connections, and
# the cells, ports and supply nets stay as they were.
ECO_WIRES_CHECK = python3 scripts/eco_def.py compare $(ECO_START_DIR)/6_final.def

eco-wires-check:
	$(ECO_WIRES_CHECK) $(ECO_RESULTS)/6_final.def $(ECO_TOUCHED)

# Self-tests of the metal-only flow, each on a bad input made from a good
# one: the layout check rejects a result with one segment of an untouched
# net moved, the stage an edit file that names a verb, instance, pin or net
# that does not exist, eco-edits an expected file gone stale, and the proof
# an edit file with one connection dropped.

.PHONY: eco-selftest eco-edits-selftest eco-equiv-selftest eco-checks

# the instance and net come from the start
ECO_SELFTEST := $(ECO_WORK)/selftest
ECO_SELFTEST_INST = $(shell awk '/^COMPONENTS / { found = 1 } found && $$3 ~ /^INVx1_/ { print $$2; exit }' $(ECO_START_DIR)/6_final.def)
ECO_SELFTEST_NET = $(shell awk '/^NETS / { found = 1; next } found { print $$2; exit }' $(ECO_START_DIR)/6_final.def)
ECO_APPLY_ON = $(IN_ECO) ECO_START_DB=$(CURDIR)/$(ECO_START) ECO_EDITS=$(CURDIR)/$(ECO_SELFTEST)/$(1).eco \
  ECO_PATCHED_DEF=$(CURDIR)/$(ECO_SELFTEST)/$(1).def ECO_TOUCHED=$(CURDIR)/$(ECO_SELFTEST)/$(1).txt \
  $(ROUTER) flow/eco_apply.tcl > $(ECO_SELFTEST)/$(1).log 2>&1
EXPECT_ECO_ERROR = printf '%s\n' '$(2)' > $(ECO_SELFTEST)/$(1).eco && ! ($(call ECO_APPLY_ON,$(1))) && \
  grep 'eco_apply: .*line 1: .*$(3)' $(ECO_SELFTEST)/$(1).log

eco-selftest:
	mkdir -p $(ECO_SELFTEST)
	awk 'FNR == NR { touched[$$1] = 1; next } /^    - / { net = $$2 } \
	  !moved && !touched[net] && /^      NEW M2 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { $$5 += 54; moved = 1; print "      " $$0; next } \
	  { print }' $(ECO_TOUCHED) $(ECO_RESULTS)/6_final.def > $(ECO_SELFTEST)/moved.def
	! $(ECO_WIRES_CHECK) $(ECO_SELFTEST)/moved.def $(ECO_TOUCHED) > $(ECO_SELFTEST)/moved.log 2>&1
	grep 'FAIL .*wiring changed, and it is not a touched net' $(ECO_SELFTEST)/moved.log
	$(call EXPECT_ECO_ERROR,verb,move $(ECO_SELFTEST_INST) A $(ECO_SELFTEST_NET),cannot parse)
	$(call EXPECT_ECO_ERROR,inst,connect no_such_cell A $(ECO_SELFTEST_NET),no instance no_such_cell)
	$(call EXPECT_ECO_ERROR,pin,connect $(ECO_SELFTEST_INST) Q $(ECO_SELFTEST_NET),has no pin Q)
	$(call EXPECT_ECO_ERROR,net,connect $(ECO_SELFTEST_INST) A no_such_net,no net no_such_net)
	@echo "eco-selftest: every bad input rejected"

ECO_EDITS_SELFTEST := build/eco/selftest

# one edit moved to another pin
eco-edits-selftest: $(ECO_BUILD)/edits.eco
	mkdir -p $(ECO_EDITS_SELFTEST)
	sed '0,/^connect \(\S*\) A /s//connect \1 B /' $(ECO_EXPECTED) > $(ECO_EDITS_SELFTEST)/stale.eco
	! cmp -s $(ECO_EXPECTED) $(ECO_EDITS_SELFTEST)/stale.eco
	! $(MAKE) --no-print-directory eco-edits ECO_EDITS=$(ECO_EDITS_SELFTEST)/stale.eco > $(ECO_EDITS_SELFTEST)/stale.log 2>&1
	grep -q 'is not the file that the present inputs give' $(ECO_EDITS_SELFTEST)/stale.log
	@echo "eco-edits-selftest: a stale edit file is rejected"

# The dropped connection is the hold term of TX_CADENCE beats[3], so the
# register clears in the first cycle after reset and the transmitter stops,
# which the lanes show within a few cycles. We find it by its net, the
# register's own output, because the order of the terms follows the patched
# synthesis. A lost write term shows only after a bus write, which the proof
# does not reach within its budget. Only a counterexample (exit 1) passes: a
# proof that ends without an answer (exit 2) proves nothing about the check.
eco-equiv-selftest: $(ECO_CASE_SRC)/design.json $(ECO_CASE_SYNTH_DIR)/cxl_llr.v scripts/eco_drop.py
	$(ECO_LAYOUT_FILES)
	mkdir -p $(ECO_EDITS_SELFTEST)
	python3 scripts/eco_drop.py --edits $(ECO_EXPECTED) --netlist $(ECO_LAYOUT)/6_final.v $(addprefix --lib ,$(ECO_LIBS)) \
	  --register 'registers.cfg_tx_beats[3]' -o $(ECO_EDITS_SELFTEST)/dropped.eco
	! cmp -s $(ECO_EXPECTED) $(ECO_EDITS_SELFTEST)/dropped.eco
	! $(MAKE) --no-print-directory eco-equiv ECO_EDITS=$(ECO_EDITS_SELFTEST)/dropped.eco \
	  ECO_PROOF_DIR=$(ECO_EDITS_SELFTEST)/dropped > $(ECO_EDITS_SELFTEST)/dropped.log 2>&1
	grep -E 'equivalence of .*: exit 1$$' $(ECO_EDITS_SELFTEST)/dropped.log
	@echo "eco-equiv-selftest: an edit file with a dropped connection is refuted"

# The metal-only flow's checks on the base layout, for make signoff
ECO_CHECKS := eco-edits eco-equiv eco-layout eco-selftest eco-edits-selftest eco-equiv-selftest

eco-checks:
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco-checks: $$check failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Timing and power at the period of either grade

.PHONY: grade-activity grade-report grade-selftest

# Setup endpoints by unit and path class, hold, the TX pin window, power and
# utilization of a saved stage of FLOW_VARIANT at SS, FF and TT, with the
# core_clk period GRADE_AT (ps, the flow's period unless told). The endpoints
# are the failing ones, or those under GRADE_SLACK_MAX ps. Power takes the
# activity of the workload run on the stage's netlist at that period. Neither
# target starts the flow, so the base layout is measured at either grade with
# GRADE_STAGE=6_final.
GRADE_STAGE ?= 5_1_grt
GRADE_AT ?= $(FLOW_PERIOD)
GRADE_ACTIVITY = build/grade/$(FLOW_VARIANT)_$(GRADE_AT)/activity
GRADE_DIR = build/grade/$(FLOW_VARIANT)_$(GRADE_AT)$(if $(GRADE_SLACK_MAX),_under$(GRADE_SLACK_MAX))
GRADE_NETLIST = $(RESULTS)/$(GRADE_STAGE).v
GRADE_PARASITICS = $(if $(filter 5_1_grt,$(GRADE_STAGE)),global_routing,$(if $(filter 6_final,$(GRADE_STAGE)),extraction,placement))
GRADE_PERIOD_NS = $(shell awk 'BEGIN { print $(GRADE_AT) / 1000 }')
GRADE_BENCH_FILES := $(call MEASURE_DESIGN," ".join,["bench"]["files"])
GRADE_SAIF = $(GRADE_ACTIVITY)/workload_$(GRADE_STAGE).saif
GRADE_TABLE = python3 scripts/grade_table.py $(GRADE_DIR) --stage $(GRADE_STAGE)

grade-activity: $(CELL_MODELS)
	test -f $(GRADE_NETLIST) || { echo "grade-activity: no netlist $(GRADE_NETLIST)"; exit 1; }
	mkdir -p $(GRADE_ACTIVITY)
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
	  --x-initial unique --x-assign unique -j $(TOOL_THREADS) --Mdir $(GRADE_ACTIVITY)/model \
	  --top-module grade_activity_tb -f $(CELL_MODELS) $(MACRO_MODELS) $(filter %_pkg.sv,$(RTL_FILES)) \
	  $(GRADE_NETLIST) $(GRADE_BENCH_FILES) tests/grade_activity_tb.sv > $(GRADE_ACTIVITY)/model.log 2>&1 \
	  || { tail -n 20 $(GRADE_ACTIVITY)/model.log; exit 1; }
	$(GRADE_ACTIVITY)/model/Vgrade_activity_tb +test=workload +period_ns=$(GRADE_PERIOD_NS) +saif=$(GRADE_SAIF) \
	  > $(GRADE_ACTIVITY)/workload_$(GRADE_STAGE).log 2>&1 || { tail -n 20 $(GRADE_ACTIVITY)/workload_$(GRADE_STAGE).log; exit 1; }
	grep -x 'BENCH PASS' $(GRADE_ACTIVITY)/workload_$(GRADE_STAGE).log && ! grep -q 'BENCH FAIL' $(GRADE_ACTIVITY)/workload_$(GRADE_STAGE).log

grade-report:
	mkdir -p $(GRADE_DIR)
	for corner in slow fast typical; do \
	  saif=$$([ $$corner = typical ] && [ -f $(GRADE_SAIF) ] && echo $(GRADE_SAIF) || true); \
	  $(IN_FLOW) CORE_CLK_PERIOD=$(GRADE_AT) TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" GRADE_DIR=$(GRADE_DIR) \
	    GRADE_SAIF=$$saif GRADE_SAIF_SCOPE=grade_activity_tb/bench/dut REPORT_STAGE=$(GRADE_STAGE) REPORT_MODE=func \
	    REPORT_CORNER=$$corner REPORT_PARASITICS=$(GRADE_PARASITICS) REPORT_SDC=$(CURDIR)/$(FLOW_SDC) \
	    $(ROUTER) scripts/grade_paths.tcl > $(GRADE_DIR)/$(GRADE_STAGE)_$$corner.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/$(GRADE_STAGE)_$$corner.log; exit 1; }; \
	done
	test -f $(GRADE_SAIF) || echo "grade-report: no $(GRADE_SAIF) from make grade-activity, so no power"
	CHECK_DB=$(RESULTS)/$(GRADE_STAGE).odb $(ROUTER) scripts/design_figures.tcl > $(GRADE_DIR)/figures_$(GRADE_STAGE).log 2>&1 || true
	grep -E '^(PASS|FAIL)' $(GRADE_DIR)/figures_$(GRADE_STAGE).log
	$(GRADE_TABLE) --run $(FLOW_VARIANT)-$(GRADE_AT)-$(GRADE_STAGE) > $(GRADE_DIR)/tables_$(GRADE_STAGE).rst
	cat $(GRADE_DIR)/tables_$(GRADE_STAGE).rst

# The tables must refuse an endpoint list shorter than its summary says, and
# a missing one.
grade-selftest:
	mkdir -p $(GRADE_DIR)/selftest
	sed 's/^setup_listed [0-9]*/setup_listed 999999/' $(GRADE_DIR)/summary_$(GRADE_STAGE)_slow.txt \
	  > $(GRADE_DIR)/selftest/summary_$(GRADE_STAGE)_slow.txt
	cp $(GRADE_DIR)/setup_$(GRADE_STAGE)_slow.tsv $(GRADE_DIR)/selftest/
	! python3 scripts/grade_table.py $(GRADE_DIR)/selftest --stage $(GRADE_STAGE) --run selftest > $(GRADE_DIR)/selftest/short.log
	grep -q '^FAIL grade_table: .* endpoints, the summary 999999' $(GRADE_DIR)/selftest/short.log
	rm $(GRADE_DIR)/selftest/setup_$(GRADE_STAGE)_slow.tsv
	! python3 scripts/grade_table.py $(GRADE_DIR)/selftest --stage $(GRADE_STAGE) --run selftest > $(GRADE_DIR)/selftest/missing.log
	grep -q '^FAIL grade_table: no file' $(GRADE_DIR)/selftest/missing.log
	@echo "grade-selftest: both bad inputs rejected"

# Hand-written mutants of the transmit cadence, TX_CADENCE and the bridge's
# decode, each applied to a copy of the sources and run through the bench
# runs that reach them at one core period. Every mutant must fail a run or
# hang, and the copy without one must pass them all. RTL_MUTANT_RTL takes
# another RTL folder.
RTL_MUTANTS_DIR := build/rtl_mutants
RTL_MUTANT_SRC := $(RTL_MUTANTS_DIR)/src
RTL_MUTANT_RTL ?= rtl
RTL_MUTANT_CASES ?= tests/cases/cadence_mutants.txt
RTL_MUTANT_PERIOD ?= 0.8889
RTL_MUTANT_RUNS := cxl_llr_tb:+test=registers cxl_llr_tb:+test=resets cxl_llr_tb:+test=crc cxl_llr_tb:+test=workload \
  cxl_llr_scan_tb:+seed=1

.PHONY: rtl-mutants
rtl-mutants: $(CELL_MODELS)
	rm -rf $(RTL_MUTANT_SRC)
	mkdir -p $(RTL_MUTANT_SRC)
	cp -r $(RTL_MUTANT_RTL) model tb $(RTL_MUTANT_SRC)/
	python3 scripts/eco_design.py design.json --prefix $(RTL_MUTANT_SRC) -o $(RTL_MUTANT_SRC)/design.json
	python3 scripts/eco_mutants.py --source $(RTL_MUTANT_SRC) --config signoff/cxl_llr.toml --cases $(RTL_MUTANT_CASES) \
	  --work $(RTL_MUTANTS_DIR)/$(RTL_MUTANT_PERIOD) --verilate "$(SIM_SIGNOFF)" --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) \
	  --period $(RTL_MUTANT_PERIOD) $(addprefix --run ,$(RTL_MUTANT_RUNS))
	mkdir -p $(PACKER_MUTANT_PROOF)
	@failed=0; \
	python3 scripts/mutant_proof.py --release $(RTL_MUTANT_SRC)/rtl --cases $(PACKER_MUTANT_CASES) --list $(PACKER_EQUIVALENT) \
	  --work $(PACKER_MUTANT_PROOF) --jobs $(TOOL_THREADS) > $(PACKER_MUTANT_PROOF)/proof.log 2>&1 || failed=1; \
	cat $(PACKER_MUTANT_PROOF)/proof.log; \
	python3 scripts/eco_mutants.py --source $(RTL_MUTANT_SRC) --config signoff/cxl_llr.toml --cases $(PACKER_MUTANT_CASES) \
	  --work $(RTL_MUTANTS_DIR)/packer_$(RTL_MUTANT_PERIOD) --verilate "$(SIM_SIGNOFF)" --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) \
	  --period $(RTL_MUTANT_PERIOD) $(addprefix --run ,$(PACKER_MUTANT_RUNS)) \
	  $(addprefix --directed ,$(call DIRECTED_BENCHES,$(RTL_MUTANT_SRC)/)) \
	  --equivalent $(PACKER_EQUIVALENT) --proofs $(PACKER_MUTANT_PROOF)/proof.log || failed=1; \
	mkdir -p $(BOUNDARY_MUTANT_PROOF); \
	python3 scripts/mutant_proof.py --release $(RTL_MUTANT_SRC)/rtl --cases $(BOUNDARY_MUTANT_CASES) --list $(BOUNDARY_EQUIVALENT) \
	  --work $(BOUNDARY_MUTANT_PROOF) --jobs $(TOOL_THREADS) > $(BOUNDARY_MUTANT_PROOF)/proof.log 2>&1 || failed=1; \
	cat $(BOUNDARY_MUTANT_PROOF)/proof.log; \
	python3 scripts/eco_mutants.py --source $(RTL_MUTANT_SRC) --config signoff/cxl_llr.toml --cases $(BOUNDARY_MUTANT_CASES) \
	  --work $(RTL_MUTANTS_DIR)/boundary_$(RTL_MUTANT_PERIOD) --verilate "$(SIM_SIGNOFF)" --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) \
	  --period $(RTL_MUTANT_PERIOD) $(addprefix --run ,$(BOUNDARY_MUTANT_RUNS)) \
	  $(addprefix --directed ,$(call BOUNDARY_MUTANT_BENCHES,$(RTL_MUTANT_SRC)/)) \
	  --equivalent $(BOUNDARY_EQUIVALENT) --proofs $(BOUNDARY_MUTANT_PROOF)/proof.log || failed=1; \
	test $$failed -eq 0

# Release 2.0 packer changes: the parity registers of the 64x21 word and the
# packer's copy of link_run. Their hand-written mutants run with rtl-mutants,
# through the locked runs that replay flits, inject parity, reset and bring the
# link up, and through the directed benches. A mutant that no run can catch is
# listed in tests/proof/equivalent_mutants.txt with the registers it changes,
# and the sequential proof of the same make run must show it equal to this
# release at every output. The list also holds a mutant the proof must refute.
PACKER_MUTANT_CASES := tests/cases/packer_mutants.txt
PACKER_MUTANT_RUNS := cxl_llr_tb:+test=crc cxl_llr_tb:+test=registers cxl_llr_tb:+test=resets cxl_llr_tb:+test=init \
  cxl_llr_tb:+test=workload cxl_llr_tb:+test=backpressure packer_replay_tb: packer_link_tb:
PACKER_EQUIVALENT := tests/proof/equivalent_mutants.txt
PACKER_MUTANT_PROOF := $(RTL_MUTANTS_DIR)/proof

# Release 2.0.2 mutants: each term of the response-boundary fix removed,
# inverted or taken a cycle late, and the two flush rules of release 2.0.1
# each removed. The response bench comes first, so
# that it is the run that catches a mutant of the fix. The cases file, the
# runs and the benches can be given on the command line.
BOUNDARY_MUTANT_CASES ?= tests/cases/boundary_mutants.txt
BOUNDARY_MUTANT_RUNS ?= rsp_boundary_tb: init_lines_tb: link_fall_inject_tb: packer_link_tb: \
  $(foreach change,$(BOUNDARY_CHANGES),link_sweep_tb:+change=$(change)) \
  cxl_llr_tb:+test=init cxl_llr_tb:+test=resets cxl_llr_tb:+test=workload
BOUNDARY_MUTANT_BENCHES ?= $(call DIRECTED_BENCHES,$(1)) \
  rsp_boundary_tb=$(call DIRECTED_HARNESS,$(1)),tests/rsp_boundary_tb.sv \
  link_sweep_tb=$(call DIRECTED_HARNESS,$(1)),tests/link_sweep_tb.sv
BOUNDARY_EQUIVALENT ?= tests/proof/boundary_equivalent.txt
BOUNDARY_MUTANT_PROOF := $(RTL_MUTANTS_DIR)/boundary_proof

# The sequential proofs of release 2.0's packer group against release 1.3
# (make rtl-proofs) and of the response-boundary fix against release 2.0
# (make boundary-proof) hold the sequence controller in the group. Its RUN
# hold and restart rule changed in release 2.0.3, so both proofs run at
# commit 1a03a2e (tag v2.0.2), where they passed; scripts/rtl_proof.py,
# scripts/boundary_proof.py and tests/proof/packer_proof.sv stay for that.
# The packer's file is that of release 2.0.2, and the mutant proofs of
# make rtl-mutants take the group of this release, with the request port's
# flag as a free input.

# Directed benches on the real block with the locked bench's partner,
# transaction-layer model and register master. packer_replay_tb replays flits
# written in back-to-back cycles and injects parity errors while a replay holds
# an offered flit. packer_link_tb holds responses in the packer while the link
# goes down and up and while core_reset starts. link_fall_inject_tb restarts
# the link behind a full window with a parity injection armed, which must land
# on the first flit of the next RUN. init_lines_tb has every answer to the
# reads that a restart cancels taken inside INIT and the next reads answered
# in RUN. $(call DIRECTED_BENCHES,PREFIX)
# takes the locked bench files from PREFIX, for the mutants' copies.
DIRECTED_HARNESS = $(1)tb/cxl_llr_tb_pkg.sv,$(1)model/cxl_llr_ref.sv,$(1)tb/cxl_llr_partner.sv,$(1)tb/cxl_llr_tl_model.sv,$(1)tb/cxl_llr_ahb_master.sv
DIRECTED_BENCHES = packer_replay_tb=$(call DIRECTED_HARNESS,$(1)),tests/packer_replay_tb.sv \
  packer_link_tb=$(call DIRECTED_HARNESS,$(1)),tests/packer_link_tb.sv \
  link_fall_inject_tb=$(call DIRECTED_HARNESS,$(1)),tests/link_fall_inject_tb.sv \
  init_lines_tb=$(call DIRECTED_HARNESS,$(1)),tests/init_lines_tb.sv
DIRECTED_PERIODS := 0.8889 0.800
DIRECTED_DIR := build/directed
DIRECTED = python3 scripts/directed_benches.py --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) --build-jobs $(TOOL_THREADS) \
  $(addprefix --period ,$(DIRECTED_PERIODS))

# every directed bench at both periods in both simulators, for make signoff
.PHONY: directed-benches packer-replay-bench
directed-benches: $(CELL_MODELS)
	mkdir -p $(DIRECTED_DIR)
	@$(DIRECTED) $(BENCH_SIMULATORS) $(addprefix --bench ,$(call DIRECTED_BENCHES,)) --work $(DIRECTED_DIR) \
	  > $(DIRECTED_DIR)/check.log 2>&1; status=$$?; cat $(DIRECTED_DIR)/check.log; exit $$status

# the parity bench alone, in sign-off's simulator
packer-replay-bench: $(CELL_MODELS)
	mkdir -p build/packer_replay
	@$(DIRECTED) --simulator signoff='$(SIM_SIGNOFF)' --bench $(word 1,$(call DIRECTED_BENCHES,)) --work build/packer_replay \
	  > build/packer_replay/check.log 2>&1; status=$$?; cat build/packer_replay/check.log; exit $$status

# Response beats and the other link-state ports at the boundaries of the link
# state, at both periods in both simulators. rsp_boundary_tb offers beats in
# the last three INIT cycles and the first three RUN cycles. link_sweep_tb
# takes the three cycles on each side of every change of link state, two runs
# for each change in BOUNDARY_CHANGES: one with response beats, and one
# (+part=link) with the host's damaged flits, retry requests and acks and
# with reads offered on tl_req. A ~ in a run stands for the space between its
# plusargs. On the RTL of release 2.0, whose layout judged a response beat by
# the link state two or three cycles after its take, rsp_boundary_tb must
# show that defect: a pass-through header taken in one of the last INIT
# cycles reaches the host. The defect check passes only when every run ends
# with BENCH FAIL after that line. BOUNDARY_DESIGN and BOUNDARY_DEFECT_DESIGN
# pick other sources.
BOUNDARY_DIR := build/boundary
BOUNDARY_DESIGN ?= design.json
BOUNDARY_DEFECT_DESIGN ?= $(REL20_SRC)/design.json
BOUNDARY_CASE = rsp_boundary_tb=$(call DIRECTED_HARNESS,),tests/rsp_boundary_tb.sv
BOUNDARY_SWEEP = link_sweep_tb=$(call DIRECTED_HARNESS,),tests/link_sweep_tb.sv
BOUNDARY_BENCHES = $(BOUNDARY_CASE) $(BOUNDARY_SWEEP)
BOUNDARY_CHANGES := to_run_echo to_run_arrival to_init reset_start reset_end
BOUNDARY_RUNS = $(foreach change,$(BOUNDARY_CHANGES),link_sweep_tb=+change=$(change) link_sweep_tb=+change=$(change)~+part=link)
BOUNDARY_DEFECT_LINE := pass-through slot [0-9a-f]+ taken in cycle [0-9]+ \(boundary [0-9]+, position -[123]\) reached the host

.PHONY: boundary-benches boundary-defect
boundary-benches: $(CELL_MODELS)
	mkdir -p $(BOUNDARY_DIR)/benches
	@status=0; $(DIRECTED) $(BENCH_SIMULATORS) --design $(BOUNDARY_DESIGN) $(addprefix --bench ,$(BOUNDARY_BENCHES)) \
	  $(foreach run,$(BOUNDARY_RUNS),--plusargs '$(subst ~, ,$(run))') --work $(BOUNDARY_DIR)/benches > $(BOUNDARY_DIR)/benches/check.log 2>&1 || status=$$?; \
	cat $(BOUNDARY_DIR)/benches/check.log; exit $$status

boundary-defect: $(CELL_MODELS) $(REL20_SRC)/design.json
	mkdir -p $(BOUNDARY_DIR)/defect
	@status=0; $(DIRECTED) $(BENCH_SIMULATORS) --design $(BOUNDARY_DEFECT_DESIGN) --bench $(BOUNDARY_CASE) \
	  --expect-fail '$(BOUNDARY_DEFECT_LINE)' --work $(BOUNDARY_DIR)/defect > $(BOUNDARY_DIR)/defect/check.log 2>&1 || status=$$?; \
	cat $(BOUNDARY_DIR)/defect/check.log; exit $$status

# Each check of the boundary benches must fail on a bad input of its own
# (tests/cases/boundary_selftest.toml): a one-line mutant of the RTL,
# in the one run that reaches the check, in sign-off's simulator at one
# period. A case passes when its run ends with BENCH FAIL after the check's
# own error line, and every run that the cases use must pass unmutated.
BOUNDARY_SELFTEST_CASES := tests/cases/boundary_selftest.toml
BOUNDARY_SELFTEST_PERIOD := 0.8889
# A mutant that judges every flit good keeps the sweep's event rounds going to
# their limit before the bad-verdict rounds reach the check, about two
# minutes on a loaded machine.
BOUNDARY_SELFTEST_TIMEOUT := 600

.PHONY: boundary-benches-selftest
boundary-benches-selftest: $(CELL_MODELS)
	rm -rf $(BOUNDARY_DIR)/selftest
	mkdir -p $(BOUNDARY_DIR)/selftest
	@status=0; python3 scripts/bench_selftest.py --cases $(BOUNDARY_SELFTEST_CASES) --source . \
	  $(addprefix --bench ,$(BOUNDARY_BENCHES)) --simulator '$(SIM_SIGNOFF)' --period $(BOUNDARY_SELFTEST_PERIOD) \
	  --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) --timeout $(BOUNDARY_SELFTEST_TIMEOUT) \
	  --work $(BOUNDARY_DIR)/selftest > $(BOUNDARY_DIR)/selftest/check.log 2>&1 || status=$$?; \
	cat $(BOUNDARY_DIR)/selftest/check.log; exit $$status

# Benches of the receive side and the verdict port, one for each defect of
# release 2.0.2 that release 2.0.3 mends, at both periods in both
# simulators. verdict_fall_tb takes the link down with verdicts owed and a
# beat waiting at the port, align_malformed_tb runs the alignment hunt and
# the count of failures while locked with malformed flits of a good CRC,
# partner_restart_tb restarts the partner in RUN with every kind of init
# flit, and eb_threshold_tb stalls the request path under line-rate traffic
# at every threshold near the top of EB_THRESHOLD. On the RTL of release
# 2.0.2 every run of each bench must end with BENCH FAIL after the line that
# shows its defect (make receive-defects). A ~ in a run stands for the space
# between its plusargs.
RECEIVE_DIR := build/receive
RECEIVE_BENCH = $(1)=$(call DIRECTED_HARNESS,),tests/$(1).sv
RECEIVE_BENCH_NAMES := verdict_fall_tb align_malformed_tb partner_restart_tb eb_threshold_tb
RECEIVE_RUNS_verdict_fall_tb := +case=stall +case=sweep +case=meet +case=full
RECEIVE_RUNS_align_malformed_tb := +case=hunt~+start=power~+offset=4 +case=hunt~+start=power~+offset=52 \
  +case=hunt~+start=core~+offset=4 +case=hunt~+start=core~+offset=52 +case=locked
RECEIVE_RUNS_partner_restart_tb := +case=restart_after +case=restart_before +case=wrong_ack_after +case=wrong_ack_before \
  +case=controls
RECEIVE_RUNS_eb_threshold_tb := +thresholds=63 +thresholds=62 +thresholds=61 +thresholds=60 +thresholds=58,48,40,20,0

# The runs that show each defect on the RTL of release 2.0.2, and the line
# that shows it. The control runs of the last two benches pass there.
RECEIVE_DEFECT_RUNS_verdict_fall_tb = $(RECEIVE_RUNS_verdict_fall_tb)
RECEIVE_DEFECT_RUNS_align_malformed_tb = $(RECEIVE_RUNS_align_malformed_tb)
RECEIVE_DEFECT_RUNS_partner_restart_tb = $(filter-out +case=controls,$(RECEIVE_RUNS_partner_restart_tb))
RECEIVE_DEFECT_RUNS_eb_threshold_tb = $(filter-out +thresholds=58%,$(RECEIVE_RUNS_eb_threshold_tb))
RECEIVE_DEFECT_verdict_fall_tb := good verdict for flit [0-9]+ of the old RUN in cycle [0-9]+
RECEIVE_DEFECT_align_malformed_tb := no new hunt:
RECEIVE_DEFECT_partner_restart_tb := tl_link_up still 1 in cycle [0-9]+, [0-9]+ cycles after the init flit of a new exchange
RECEIVE_DEFECT_eb_threshold_tb := CRC_ERRORS reads [1-9][0-9]* with no flit damaged on the link
RECEIVE_PLUSARGS = $(foreach run,$(RECEIVE_RUNS_$(1)),--plusargs '$(1)=$(subst ~, ,$(run))')
RECEIVE_DEFECT_PLUSARGS = $(foreach run,$(RECEIVE_DEFECT_RUNS_$(1)),--plusargs '$(1)=$(subst ~, ,$(run))')

.PHONY: receive-benches receive-defects
receive-benches: $(CELL_MODELS)
	mkdir -p $(RECEIVE_DIR)/benches
	@status=0; $(DIRECTED) $(BENCH_SIMULATORS) $(foreach bench,$(RECEIVE_BENCH_NAMES),--bench $(call RECEIVE_BENCH,$(bench))) \
	  $(foreach bench,$(RECEIVE_BENCH_NAMES),$(call RECEIVE_PLUSARGS,$(bench))) \
	  --work $(RECEIVE_DIR)/benches > $(RECEIVE_DIR)/benches/check.log 2>&1 || status=$$?; \
	cat $(RECEIVE_DIR)/benches/check.log; exit $$status

receive-defects: $(CELL_MODELS) $(REL202_SRC)/design.json
	mkdir -p $(RECEIVE_DIR)/defects
	@status=0; \
	$(foreach bench,$(RECEIVE_BENCH_NAMES),\
	  $(DIRECTED) $(BENCH_SIMULATORS) --design $(REL202_SRC)/design.json --bench $(call RECEIVE_BENCH,$(bench)) \
	    $(call RECEIVE_DEFECT_PLUSARGS,$(bench)) --expect-fail '$(RECEIVE_DEFECT_$(bench))' \
	    --work $(RECEIVE_DIR)/defects/$(bench) > $(RECEIVE_DIR)/defects/$(bench).log 2>&1 || status=1; \
	  cat $(RECEIVE_DIR)/defects/$(bench).log;) \
	exit $$status

# Each check of these benches that the RTL of release 2.0.2 does not already
# trip must fail on a one-line mutant of its own (tests/cases/*_selftest.toml
# of each bench), in sign-off's simulator at one period, as for the boundary
# benches.
RECEIVE_SELFTEST_CASES = $(wildcard $(foreach bench,$(RECEIVE_BENCH_NAMES),tests/cases/$(bench:_tb=)_selftest.toml))

.PHONY: receive-benches-selftest
receive-benches-selftest: $(CELL_MODELS)
	rm -rf $(RECEIVE_DIR)/selftest
	mkdir -p $(RECEIVE_DIR)/selftest
	@status=0; \
	for cases in $(RECEIVE_SELFTEST_CASES); do \
	  name=$$(basename $$cases .toml); \
	  python3 scripts/bench_selftest.py --cases $$cases --source . \
	    $(foreach bench,$(RECEIVE_BENCH_NAMES),--bench $(call RECEIVE_BENCH,$(bench))) --simulator '$(SIM_SIGNOFF)' \
	    --period $(BOUNDARY_SELFTEST_PERIOD) --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) --timeout $(BOUNDARY_SELFTEST_TIMEOUT) \
	    --work $(RECEIVE_DIR)/selftest/$$name > $(RECEIVE_DIR)/selftest/$$name.log 2>&1 || status=1; \
	  cat $(RECEIVE_DIR)/selftest/$$name.log; \
	done; \
	test -n "$(RECEIVE_SELFTEST_CASES)" || { echo "FAIL receive-benches-selftest: no cases file"; status=1; }; \
	exit $$status

# The line rule over every message opcode (tests/line_opcode_tb.sv), at both
# periods in both simulators: the host's pass-through headers of every opcode
# in every slot, each followed by a header, must all be accepted, and a data
# chunk after a header of any opcode but MemWr and MemData must fail its
# flit. Each check of the bench fails on a one-line mutant of its own
# (tests/cases/line_opcode_selftest.toml), in sign-off's simulator at one
# period, as for the boundary benches.
LINE_DIR := build/line
LINE_BENCH = line_opcode_tb=$(call DIRECTED_HARNESS,),tests/line_opcode_tb.sv
LINE_RUNS := +case=headers +case=chunks
LINE_SELFTEST_CASES := tests/cases/line_opcode_selftest.toml

.PHONY: line-benches line-benches-selftest
line-benches: $(CELL_MODELS)
	mkdir -p $(LINE_DIR)/benches
	@status=0; $(DIRECTED) $(BENCH_SIMULATORS) --bench $(LINE_BENCH) $(foreach run,$(LINE_RUNS),--plusargs 'line_opcode_tb=$(run)') \
	  --work $(LINE_DIR)/benches > $(LINE_DIR)/benches/check.log 2>&1 || status=$$?; \
	cat $(LINE_DIR)/benches/check.log; exit $$status

line-benches-selftest: $(CELL_MODELS)
	rm -rf $(LINE_DIR)/selftest
	mkdir -p $(LINE_DIR)/selftest
	@status=0; python3 scripts/bench_selftest.py --cases $(LINE_SELFTEST_CASES) --source . --bench $(LINE_BENCH) \
	  --simulator '$(SIM_SIGNOFF)' --period $(BOUNDARY_SELFTEST_PERIOD) --cells $(CELL_MODELS) --jobs $(TOOL_THREADS) \
	  --timeout $(BOUNDARY_SELFTEST_TIMEOUT) --work $(LINE_DIR)/selftest > $(LINE_DIR)/selftest/check.log 2>&1 || status=$$?; \
	cat $(LINE_DIR)/selftest/check.log; exit $$status

# A gate-level run needs a simulator that takes the kit's flop models as
# flops: tests/gate_sim_tb.sv shifts a value through six of them, on clocks
# behind buffers and a clock gate, and each must move one stage an edge. The
# self-test puts a flop with a blocking assignment in one stage, which lets the
# value run ahead and must fail. GATE_SIM_SIMULATOR takes Verilator's options.
GATE_SIM_SIMULATOR ?= $(SIM_VERILATE)
GATE_SIM_DIR := build/gate_sim
GATE_SIM = $(GATE_SIM_SIMULATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module gate_sim_tb -f $(CELL_MODELS) tests/gate_sim_tb.sv
GATE_SIM_RUN = rm -rf $(GATE_SIM_DIR)/$(1) && mkdir -p $(GATE_SIM_DIR)/$(1) && \
  { $(GATE_SIM) $(2) --Mdir $(GATE_SIM_DIR)/$(1)/model > $(GATE_SIM_DIR)/$(1)/build.log 2>&1 \
    || { tail -n 20 $(GATE_SIM_DIR)/$(1)/build.log; echo "FAIL $(1): no model built"; exit 1; }; } && \
  { $(GATE_SIM_DIR)/$(1)/model/Vgate_sim_tb > $(GATE_SIM_DIR)/$(1)/run.log 2>&1; cat $(GATE_SIM_DIR)/$(1)/run.log; }

.PHONY: gate-sim-check gate-sim-check-selftest
gate-sim-check: $(CELL_MODELS)
	@$(call GATE_SIM_RUN,check,)
	@grep -q '^GATE SIM PASS' $(GATE_SIM_DIR)/check/run.log && ! grep -q 'GATE SIM FAIL' $(GATE_SIM_DIR)/check/run.log \
	  || { echo "FAIL gate-sim-check: the simulator does not take the kit's flop models as flops"; exit 1; }

gate-sim-check-selftest: $(CELL_MODELS)
	@$(call GATE_SIM_RUN,selftest,+define+RACING_STAGE)
	@grep -q '^GATE SIM FAIL' $(GATE_SIM_DIR)/selftest/run.log && ! grep -q 'GATE SIM PASS' $(GATE_SIM_DIR)/selftest/run.log \
	  || { echo "FAIL gate-sim-check-selftest: the racing stage was not seen"; exit 1; }
	@echo "gate-sim-check-selftest: the racing stage rejected"

# The same benches on the final netlist, at both periods: the boundary case,
# init_lines_tb and the sweep must pass. The netlist takes the kit's cell
# models and the package of the RTL. It runs in the simulator of our
# gate-level runs, which make gate-sim-check holds to the kit's flop models;
# sign-off's simulator fails that check.
BOUNDARY_NETLIST_DIR := build/boundary/netlists
BOUNDARY_NETLIST_BENCHES = $(BOUNDARY_CASE) $(BOUNDARY_SWEEP) init_lines_tb=$(call DIRECTED_HARNESS,),tests/init_lines_tb.sv
BOUNDARY_NETLIST_DESIGN = python3 -c 'import json, sys; json.dump({"files": sys.argv[2:]}, open(sys.argv[1], "w"))'

.PHONY: boundary-netlists
boundary-netlists: $(CELL_MODELS) gate-sim-check
	mkdir -p $(BOUNDARY_NETLIST_DIR)
	$(BOUNDARY_NETLIST_DESIGN) $(BOUNDARY_NETLIST_DIR)/final.json $(filter %_pkg.sv,$(RTL_FILES)) $(RESULTS)/6_final.v
	@status=0; \
	$(DIRECTED) --simulator simulator='$(GATE_SIM_SIMULATOR)' --design $(BOUNDARY_NETLIST_DIR)/final.json \
	  $(addprefix --bench ,$(BOUNDARY_NETLIST_BENCHES)) $(foreach run,$(BOUNDARY_RUNS),--plusargs '$(subst ~, ,$(run))') \
	  --work $(BOUNDARY_NETLIST_DIR)/final > $(BOUNDARY_NETLIST_DIR)/final.log 2>&1 || status=1; \
	cat $(BOUNDARY_NETLIST_DIR)/final.log; \
	exit $$status

# The packer's copy of link_run must come out of synthesis as a flop of its
# own beside the sequence controller's. The self-test renames the copy in a
# copy of the netlist, as if synthesis had merged it, and must see the check fail.
LINK_RUN_NETLIST ?= $(SYNTH_NETLIST)
LINK_RUN_FLOP = '^\s+S?DFF\S*\s+\\$(1)\.link_run\$$'

.PHONY: link-run-copy link-run-copy-selftest
link-run-copy:
	@test -s $(LINK_RUN_NETLIST) || { echo "FAIL link-run-copy: no netlist $(LINK_RUN_NETLIST)"; exit 1; }
	@copies=$$(grep -cE $(call LINK_RUN_FLOP,packer) $(LINK_RUN_NETLIST) || true); \
	original=$$(grep -cE $(call LINK_RUN_FLOP,seq_controller) $(LINK_RUN_NETLIST) || true); \
	if [ "$$copies" = 1 ] && [ "$$original" = 1 ]; then \
	  echo "PASS link-run-copy: packer.link_run and seq_controller.link_run are one flop each in $(LINK_RUN_NETLIST)"; \
	else \
	  echo "FAIL link-run-copy: $$copies flops packer.link_run and $$original seq_controller.link_run in $(LINK_RUN_NETLIST)"; exit 1; \
	fi

link-run-copy-selftest:
	mkdir -p build/checks/link_run_copy
	sed 's/\\packer\.link_run\$$/\\packer.merged_link_run$$/' $(SYNTH_NETLIST) > build/checks/link_run_copy/merged.v
	! $(MAKE) --no-print-directory link-run-copy LINK_RUN_NETLIST=build/checks/link_run_copy/merged.v
	@echo "link-run-copy-selftest: the netlist without the copy rejected"

# Static drop with the flow's own solver, to set beside sign-off's ir check.
# DROP_MODE flow takes the final report's inputs (default activity, the SS
# supply); signoff takes the instance power of a sign-off run, the macro
# power of the limits file and the typical supply; logic is the same with
# the macros at zero. Sources are the M9 pins in every mode, as in sign-off.
DROP_MODE ?= signoff
DROP_RESULTS ?= $(RESULTS)
DROP_NAME ?= $(FLOW_VARIANT)
DROP_SIGNOFF ?= build/signoff/cxl_llr
DROP_LIMITS ?= signoff/cxl_llr.limits.toml
DROP_SUPPLY ?= 0.7
DROP_SCALE_MV ?= 20
DROP_OUT := build/drop/$(DROP_NAME)_$(DROP_MODE)

.PHONY: drop rail-vias rail-vias-selftest
drop:
	test -f $(DROP_RESULTS)/6_final.odb -a -f $(DROP_RESULTS)/6_final.spef -a -f $(FLOW_VARS)
	rm -rf $(DROP_OUT)
	mkdir -p $(DROP_OUT)
	$(if $(filter flow,$(DROP_MODE)),,python3 scripts/drop_power.py $(DROP_SIGNOFF)/power/instances.tsv $(DROP_LIMITS) \
	  $(DROP_OUT)/power.tsv $(if $(filter logic,$(DROP_MODE)),--logic-only) | tee $(DROP_OUT)/power.txt)
	($(IN_FLOW) volts=$(if $(filter flow,$(DROP_MODE)),$$VOLTAGE,$(DROP_SUPPLY)) && echo $$volts > $(DROP_OUT)/volts.txt && \
	  RESULTS_DIR=$(DROP_RESULTS) DROP_FLOW_DIR=flow DROP_OUT=$(DROP_OUT) DROP_VOLTS=$$volts \
	  DROP_POWER=$(if $(filter flow,$(DROP_MODE)),,$(DROP_OUT)/power.tsv) $(ROUTER) scripts/static_drop.tcl) \
	  > $(DROP_OUT)/drop.log 2>&1 || { tail -n 5 $(DROP_OUT)/drop.log; exit 1; }
	python3 scripts/drop_report.py $(DROP_OUT) --volts $$(cat $(DROP_OUT)/volts.txt) --full-scale-mv $(DROP_SCALE_MV) \
	  --title "$(DROP_NAME) $(DROP_MODE) "

# Every M2 rail must reach a strap within two strap pitches (5.4 um apart per
# net). A macro's grid halo that ends on a rail leaves that rail unfed.
RAIL_DB ?= $(RESULTS)/6_final.odb
RAIL_DIR := build/checks/rail_vias

rail-vias:
	mkdir -p $(RAIL_DIR)
	RAIL_DB=$(RAIL_DB) RAIL_STRAP_PITCH=5.4 RAIL_REPORT=$(RAIL_DIR)/report.txt $(ROUTER) scripts/check_rail_vias.tcl \
	  > $(RAIL_DIR)/check.log 2>&1 || { grep -E '^FAIL' $(RAIL_DIR)/check.log || tail -n 5 $(RAIL_DIR)/check.log; exit 1; }
	grep -E '^(PASS|VDD|VSS)' $(RAIL_DIR)/check.log

# The check must reject a layout whose rails lost vias and a missing layout
RAIL_BAD_DB ?= build/flow/results/asap7/cxl_llr/r13/6_final.odb

rail-vias-selftest:
	test -f $(RAIL_BAD_DB)
	mkdir -p $(RAIL_DIR)
	! $(MAKE) --no-print-directory rail-vias RAIL_DB=$(RAIL_BAD_DB) > $(RAIL_DIR)_bad.log 2>&1
	grep -q '^FAIL VSS rail y 65.880' $(RAIL_DIR)_bad.log
	! $(MAKE) --no-print-directory rail-vias RAIL_DB=$(RAIL_DIR)/missing.odb > $(RAIL_DIR)_missing.log 2>&1
	@echo "rail-vias-selftest: both bad inputs rejected"

# Layout files of this build against those of another build of the same
# layout (LAYOUT_REFERENCE, a build folder): the final DEF, netlist, SPEF of
# every corner and abstract by checksum, and the GDS as a layout. The table
# goes beside the build.
LAYOUT_REFERENCE ?=
LAYOUT_COMPARE_DIR := build/checks/layout_compare
LAYOUT_COMPARE = $(PYTHON_EXE) scripts/layout_compare.py

.PHONY: layout-compare layout-compare-selftest
layout-compare:
	@test -n "$(LAYOUT_REFERENCE)" || { echo "FAIL layout-compare: no LAYOUT_REFERENCE"; exit 1; }
	mkdir -p $(LAYOUT_COMPARE_DIR)
	$(LAYOUT_COMPARE) --build build --reference $(LAYOUT_REFERENCE) --reference-name "$(LAYOUT_REFERENCE)" \
	  -o $(LAYOUT_COMPARE_DIR)/checksums.csv

# The comparison must refuse a copy of this build with one name in the DEF
# renamed and one shape of the GDS moved by 1 nm, and one without its netlist.
LAYOUT_BAD := $(LAYOUT_COMPARE_DIR)/bad
LAYOUT_FILES := flow/results/asap7/cxl_llr/base views/base signoff/cxl_llr/parasitics signoff/cxl_llr_1250/parasitics

layout-compare-selftest:
	rm -rf $(LAYOUT_BAD)
	for folder in $(LAYOUT_FILES); do mkdir -p $(LAYOUT_BAD)/$$folder; cp build/$$folder/*.{def,v,spef,lef,gds} $(LAYOUT_BAD)/$$folder/ 2>/dev/null || true; done
	sed -i '0,/^    - \(\S*\) /s//    - \1_renamed /' $(LAYOUT_BAD)/flow/results/asap7/cxl_llr/base/6_final.def
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  shape = next(s for index in layout.layer_indexes() for s in top.shapes(index).each() if s.is_box() or s.is_polygon()); \
	  shape.transform(db.Trans(1, 0)); layout.write(sys.argv[1])' $(LAYOUT_BAD)/flow/results/asap7/cxl_llr/base/6_final.gds
	! $(LAYOUT_COMPARE) --build $(LAYOUT_BAD) --reference build > $(LAYOUT_BAD).log
	grep -q '^FAIL layout_compare: final DEF differs' $(LAYOUT_BAD).log
	grep -q '^FAIL layout_compare: GDS layouts differ in 2 places' $(LAYOUT_BAD).log
	rm $(LAYOUT_BAD)/flow/results/asap7/cxl_llr/base/6_final.v
	! $(LAYOUT_COMPARE) --build $(LAYOUT_BAD) --reference build > $(LAYOUT_BAD)_missing.log
	grep -q '^FAIL layout_compare: final netlist: no file' $(LAYOUT_BAD)_missing.log
	@echo "layout-compare-selftest: every bad input rejected"

# Further draws of the sign-off deck on the final layout, each with its own
# seed and folder, DRC_PARALLEL at a time, and the map of the windows that
# the draws and the default one (DRC_DEFAULT, the drc folder of a whole run)
# checked.
DRC_SEEDS ?= 1 2 3
DRC_PARALLEL ?= 3
DRC_DRAWS_DIR := build/signoff/drc_draws
DRC_DEFAULT ?= build/signoff/cxl_llr/drc

.PHONY: drc-draws drc-windows drc-windows-selftest
drc-draws:
	mkdir -p $(DRC_DRAWS_DIR)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I SEED sh -c \
	  '$(SIGNOFF) run signoff/cxl_llr.toml --only drc --seed SEED -j 1 --out $(DRC_DRAWS_DIR)/seed_SEED \
	    > $(DRC_DRAWS_DIR)/seed_SEED.log 2>&1; tail -n 1 $(DRC_DRAWS_DIR)/seed_SEED.log | sed "s/^/seed SEED: /"'
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py default=$(DRC_DEFAULT) \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DRAWS_DIR)/seed_$(seed)/drc) | tee $(DRC_DRAWS_DIR)/windows.txt

# The map must refuse a draw folder without windows
drc-windows-selftest:
	mkdir -p $(DRC_DRAWS_DIR)/empty
	! $(PYTHON_EXE) scripts/drc_windows.py empty=$(DRC_DRAWS_DIR)/empty > $(DRC_DRAWS_DIR)/empty.log 2>&1
	grep -q '^FAIL drc_windows: no window GDS' $(DRC_DRAWS_DIR)/empty.log
	@echo "drc-windows-selftest: a draw without windows rejected"
