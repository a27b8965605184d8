# Setup or hold slack at the D pins of the registers that a metal-only edit file
# reconnects, and on every path through the nets that it taps

source [file join [file dirname [info script]] .. flow report_session.tcl]

set edits [open $::env(ECO_EDITS) r]
set pins [list]
set new_nets [dict create]
set tapped [list]
foreach line [split [read $edits] "\n"] {
  if { [regexp {^net\s+(\S+)} $line -> net] } {
    dict set new_nets $net 1
  } elseif { [regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)} $line -> inst pin net] } {
    if { $pin == "D" && ![string match spare_* $inst] } {
      lappend pins $inst/D
    } elseif { ![dict exists $new_nets $net] && [lsearch -exact $tapped $net] < 0 } {
      lappend tapped $net
    }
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

# Tapped nets: the worst path through each, and the worst one that ends
# elsewhere than on an edited pin, which the new load slows.
foreach net $tapped {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if { $driver == "" } {
    set driver [get_ports -quiet $net]
  }
  if { $driver == "" } {
    error "eco_pin_timing: tapped net $net has no driver"
  }
  set paths [find_timing_paths -through $driver -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "eco_pin_timing: no $::env(ECO_CHECK) path through $net"
  }
  set existing ""
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if { [lsearch -exact $pins $end] < 0 } {
      set existing $path
      break
    }
  }
  set worst [lindex $paths 0]
  puts -nonewline $table [format "tapped %-35s %8.1f ps  to %s" $net [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  if { $existing == "" } {
    puts $table ", no other endpoint"
  } else {
    puts $table [format ", other endpoints %8.1f ps  to %s" [get_property $existing slack] \
      [get_full_name [get_property $existing endpoint]]]
    report_checks -through $driver -to [get_property $existing endpoint] -path_delay $delay \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1
  }
}
close $table
puts "eco_pin_timing: $::env(ECO_TIMING_DIR)/${stage}_${corner}_$::env(ECO_CHECK).txt"
