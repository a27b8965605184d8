# DEF and netlist of a saved stage, for tools that cannot read its database

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
load_design $stage.odb 2_floorplan.sdc

write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
