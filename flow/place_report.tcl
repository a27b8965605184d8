# Timing and congestion of the placed design, at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
report_tns -digits 3
report_wns -digits 3

# per capture clock, in the library's unit (ps)
proc value_or_zero { values key } {
  return [expr { [dict exists $values $key] ? [dict get $values $key] : 0 }]
}

set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
  if { $path == "" } {
    continue
  }
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock == "" || $clock == "NULL" ? "unclocked" : [get_name $clock] }]
  set slack [get_property $path slack]
  if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
    dict set worst $clock $slack
  }
  if { $slack < 0 } {
    dict incr failing $clock
    dict set total $clock [expr { [value_or_zero $total $clock] + $slack }]
  }
}
set table [open $::env(REPORTS_DIR)/3_place_timing.txt w]
puts $table "clock        wns(ps)    tns(ps)  failing"
foreach clock [lsort [dict keys $worst]] {
  puts $table [format "%-10s %9.1f %10.1f %8d" $clock [dict get $worst $clock] \
    [value_or_zero $total $clock] [value_or_zero $failing $clock]]
}
close $table

check_setup -verbose

# congestion estimate from a global route that is not kept
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
