# Arrival and slack of every net's driver for the cone finder: at SS the latest
# arrival and worst setup slack, at FF the earliest arrival, and the hold
# requirement at each register's D

source [file join [file dirname [info script]] .. flow report_session.tcl]

proc finite { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e20 }]
}

set check $::env(ECO_CHECK)
set table [open $::env(ECO_ARRIVALS) w]
puts $table "# $check at $corner, core_clk [get_property [get_clocks core_clk] period] ps, $stage of [file tail $::env(RESULTS_DIR)]"
if { $check == "setup" } {
  puts $table "# net, latest arrival and worst setup slack (ps)"
} else {
  puts $table "# net and earliest arrival (ps); 'required PIN PS' for the latest arrival that hold allows at a D"
}
set count 0
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { $driver == "" } {
    set driver [get_ports -quiet [get_full_name $net]]
  }
  if { [llength $driver] != 1 } {
    continue
  }
  if { $check == "setup" } {
    set arrival [get_property $driver arrival_max]
    set slack [get_property $driver slack_max]
    if { [finite $arrival] && [finite $slack] } {
      puts $table "[get_full_name $net] [format %.1f $arrival] [format %.1f $slack]"
      incr count
    }
  } else {
    set arrival [get_property $driver arrival_min]
    if { [finite $arrival] } {
      puts $table "[get_full_name $net] [format %.1f $arrival]"
      incr count
    }
  }
}
if { $check == "hold" } {
  foreach pin [get_pins -hierarchical */D] {
    set arrival [get_property $pin arrival_min]
    set slack [get_property $pin slack_min]
    if { [finite $arrival] && [finite $slack] } {
      puts $table "required [get_full_name $pin] [format %.1f [expr { $arrival - $slack }]]"
    }
  }
}
close $table
puts "eco_arrivals: $count nets in $::env(ECO_ARRIVALS)"
