# Metal-only ECO: the touched nets routed among the held wiring

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)
set block [ord::get_db_block]

proc held_boxes { block } {
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

# Only the touched nets are regular nets
set list [open $::env(ECO_TOUCHED) r]
set touched [lsort [regexp -all -inline {\S+} [read $list]]]
close $list
set regular [list]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    lappend regular [$net getName]
  }
}
if { [lsort $regular] != $touched } {
  error "eco_route: the regular nets are not the touched nets: [lsort $regular]"
}
set cells_before [llength [$block getInsts]]
set boxes_before [held_boxes $block]

source $::env(FASTROUTE_TCL)
global_route -verbose

# Detailed routing and its antenna cure come with the tool settings.
source $::env(HELD_ROUTE_SCRIPT)
route_touched_nets $::env(ECO_DIR)/route_drc.rpt

# Checks
set report [open $::env(ECO_DIR)/route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "eco_route: $violations violations left after detailed routing, see route_drc.rpt"
}
if { [llength [$block getInsts]] != $cells_before } {
  error "eco_route: detailed routing changed the cells ($cells_before before, [llength [$block getInsts]] after)"
}
if { [held_boxes $block] != $boxes_before } {
  error "eco_route: the held wiring changed ($boxes_before boxes before, [held_boxes $block] after)"
}
set antenna_nets [list]
foreach net_name $touched {
  if { [check_antennas -net $net_name] > 0 } {
    lappend antenna_nets $net_name
  }
}
if { [llength $antenna_nets] > 0 } {
  error "eco_route: antenna violations on $antenna_nets"
}
puts "eco_route: [llength $touched] touched nets routed, no violations, no antenna violations"

write_def $::env(ECO_ROUTED_DEF)
