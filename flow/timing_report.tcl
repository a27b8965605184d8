# Setup and hold by clock of a saved stage, in one mode at one corner

source [file join [file dirname [info script]] report_session.tcl]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

proc value_or_zero { values key } {
  return [expr { [dict exists $values $key] ? [dict get $values $key] : 0 }]
}

set table [open $::env(REPORTS_DIR)/${stage}_timing_${mode}_$corner.txt w]
puts $table "$stage, $mode mode, $corner corner, $::env(REPORT_PARASITICS) parasitics (ps)"
puts $table ""
puts $table "check  clock           wns        tns  failing"
foreach {check delay} {setup max hold min} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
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
  foreach clock [lsort [dict keys $worst]] {
    puts $table [format "%-6s %-10s %9.1f %10.1f %8d" $check $clock [dict get $worst $clock] \
      [value_or_zero $total $clock] [value_or_zero $failing $clock]]
  }
}
close $table
puts "timing report: $::env(REPORTS_DIR)/${stage}_timing_${mode}_$corner.txt"
