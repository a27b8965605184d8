# Setup or hold slack at the D pins of the registers that a metal-only edit file reconnects

source [file join [file dirname [info script]] .. flow report_session.tcl]

set edits [open $::env(ECO_EDITS) r]
set pins [list]
foreach line [split [read $edits] "\n"] {
  if { [regexp {^connect\s+(\S+)\s+D\s+\S+} $line -> inst] && ![string match spare_* $inst] } {
    lappend pins $inst/D
  }
}
close $edits
if { [llength $pins] == 0 } {
  error "eco_pin_timing: $::env(ECO_EDITS) reconnects no register D pin"
}

set delay [expr { $::env(ECO_CHECK) == "setup" ? "max" : "min" }]
set period [get_property [get_clocks core_clk] period]
set table [open $::env(ECO_TIMING_DIR)/${stage}_${corner}_$::env(ECO_CHECK).txt w]
puts $table "$::env(ECO_CHECK) at $corner, core_clk $period ps, $stage of [file tail $::env(RESULTS_DIR)]"
foreach name $pins {
  set pin [get_pins $name]
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
  if { $path == "" } {
    error "eco_pin_timing: no $::env(ECO_CHECK) path to $name"
  }
  set start [get_full_name [get_property $path startpoint]]
  puts $table [format "%-42s %8.1f ps  from %s" $name [get_property $path slack] $start]
  report_checks -to $pin -path_delay $delay -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
close $table
puts "eco_pin_timing: $::env(ECO_TIMING_DIR)/${stage}_${corner}_$::env(ECO_CHECK).txt"
