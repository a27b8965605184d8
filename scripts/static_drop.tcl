# Static drop of VDD and VSS with the flow's own solver on a final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(DROP_FLOW_DIR)/final_prepare.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set out $::env(DROP_OUT)
set volts $::env(DROP_VOLTS)
set table $::env(DROP_POWER)

# Sign-off's inputs: its power for each instance, and its sheet resistance
# of 0.401 ohm/sq on M8 and M9 in place of the extraction rules' values. The
# layer values are in kohm per um at the minimum width of 0.04 um.
if { $table != "" } {
  set_layer_rc -layer M8 -resistance [expr { 0.401 / 0.04 / 1000 }]
  set_layer_rc -layer M9 -resistance [expr { 0.401 / 0.04 / 1000 }]

  set watts [dict create]
  set fp [open $table]
  while { [gets $fp line] >= 0 } {
    lassign [split $line "\t"] name power
    dict set watts $name $power
  }
  close $fp

  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [dict exists $watts $name] } {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    } else {
      lappend missing $name
    }
  }
  if { $missing != {} } {
    error "static drop: [llength $missing] instances have no power, [lindex $missing 0] first"
  }
}

foreach {net supply} [list VDD $volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -voltage_file $out/$net.csv -error_file $out/$net.grid.rpt
}
