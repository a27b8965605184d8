# Routed layout: hold, setup, slew and capacitance repair on extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

# Hold repair may take the RVT delay cells, as on the global routes.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# Fillers give way to the new buffers and are laid again at the end.
remove_fillers

# Extracted timing of both modes at both corners
proc report_extracted { label } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "eco $label:"
  report_check_types -scenes {slow fast shift_slow shift_fast} -max_delay -min_delay -max_slew -max_capacitance -digits 1
}
report_extracted before

# The repair itself is the router's own step; its script comes with the
# tool settings.
source $::env(ROUTED_REPAIR_SCRIPT)
repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)

report_extracted after

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The repair must leave a clean route.
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "eco: $violations routing violations left, see 5_4_eco_drc.rpt"
}
puts "eco: no routing violations"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
