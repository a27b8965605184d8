# cxl_llr, ASAP7

export PLATFORM = asap7
export DESIGN_NAME = cxl_llr
export DESIGN_NICKNAME = cxl_llr

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
RAM_LEF_DIR = $(PLATFORM_DIR)/lef
RAM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
RAMS = fakeram7_64x256 fakeram7_64x21 fakeregfile_128x64 fakeregfile_64x64

# Synthesis

# The netlist and constraints come from our own synthesis step, which names
# them on the command line.
export SYNTH_NETLIST_FILES ?=
export SDC_FILE ?=

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(RAM_LEF_DIR)/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(RAM_LIB_DIR)/$(ram).lib)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list with a plain assignment after ours. SDF* is
# left out of it so that repair may size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Floorplan

# CORE_AREA and DIE_AREA, 2:1 at 52%, from the synthesized area
include $(OUTLINE_FILE)

export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)keep_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)legalize.tcl

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
