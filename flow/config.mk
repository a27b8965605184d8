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

# Timing at both corners. The macros have typical views only, which stand in
# at either.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)parasitics.tcl

# The platform sets this list with a plain assignment after ours. SDF* is
# left out of it so that repair may size the scan flops. The platform's bar
# on the weak xp cells is kept. Hold repair, from global routing on, may also
# take the RVT delay cells HB1 to HB4 (HOLD_DELAY_CELLS=1, set by our
# Makefile for that stage), which give about twice the delay of BUFx2 for the
# area. Earlier stages must not, or the port buffers come out as delay cells.
XP_CELLS = A*xp* HAxp5* I*xp* M*xp* N*xp* O*xp* X*xp*
DELAY_CELLS = HB*_ASAP7_75t_L HB*_ASAP7_75t_SL $(if $(filter 1,$(HOLD_DELAY_CELLS)),,HB*_ASAP7_75t_R)
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) $(DELAY_CELLS) \
  ICG* DFFHQx4*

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

# Clock tree

# The chains are stitched again along the built tree before repair, so that
# consecutive flops share a leaf; the hook goes on into clock_finish.tcl.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)scan_reorder.tcl

export SKIP_CTS_REPAIR_TIMING = 1

# The flow drops SDC_FILE before the tree, and the port budgets need the
# constraints read again once the tree is built.
export CLOCK_TREE_SDC_FILE := $(SDC_FILE)
export SHIFT_SDC_FILE := $(dir $(SDC_FILE))cxl_llr_shift.sdc

CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 -no_gate_clones

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 0

# Repair of the routed layout on extracted wires (flow/eco.tcl)
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3

# Routing

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)route_check.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final_prepare.tcl
