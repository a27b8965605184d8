# Settling time left to the first stage of each synchronizer, at one corner

source [file join [file dirname [info script]] .. flow report_session.tcl]

set failures 0

proc fail { message } {
  global failures
  puts "FAIL settling_time: $message"
  incr failures
}

proc stop { message } {
  puts "FAIL settling_time: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

switch -- $corner {
  slow { set corner_name SS }
  fast { set corner_name FF }
  default { stop "corner $corner is neither slow nor fast" }
}

# Synchronizer list

set list_file [setting SETTLING_LIST]
set report_dir [setting SETTLING_DIR]
if { ![file readable $list_file] } {
  stop "no synchronizer list $list_file"
}
set synchronizers {}
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line instance kind clock bits
  if { [llength $line] != 4 || $kind ni {data reset} || ![string is integer -strict $bits] || $bits < 1 } {
    stop "cannot parse '$line' in $list_file"
  }
  if { $kind == "reset" && $bits != 1 } {
    stop "$instance is a reset synchronizer of $bits bits in $list_file"
  }
  lappend synchronizers [list $instance $kind $clock $bits]
}
close $handle
if { [llength $synchronizers] == 0 } {
  stop "$list_file lists no synchronizer"
}

# Registers by their RTL name. Synthesis appends the register type to each
# name ($_DFF_P_ and the like), and we take it off again.
set registers [dict create]
foreach cell [all_registers -cells] {
  regsub {\$[^.]*$} [get_full_name $cell] {} name
  dict lappend registers $name $cell
}

proc rise_edge { clock } {
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

proc pin_named { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] == $name } {
      return $pin
    }
  }
  return ""
}

proc clock_pin { cell } {
  set pins [get_pins -of_objects $cell -filter "is_clock"]
  if { [llength $pins] != 1 } {
    return ""
  }
  return $pins
}

proc clock_name { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return "none"
  }
  return [get_name $clocks]
}

proc pin_time { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] } {
    stop "no $property at [get_full_name $pin] ('$value')"
  }
  return [expr { $value - [rise_edge [get_property $pin clocks]] }]
}

# The first stages of one synchronizer, as the suffix of each ("" or an
# index) with the name of its second stage
proc first_stages { instance kind } {
  if { $kind == "reset" } {
    set prefix "$instance.stages\[0\]"
    set second "$instance.stages\[1\]"
  } else {
    set prefix "$instance.first_stage"
    set second "$instance.second_stage"
  }
  set found {}
  dict for {name cells} $::registers {
    if { ![string equal -length [string length $prefix] $prefix $name] } {
      continue
    }
    set suffix [string range $name [string length $prefix] end]
    if { $suffix != "" && ($kind == "reset" || ![regexp {^\[[0-9]+\]$} $suffix]) } {
      continue
    }
    foreach cell $cells {
      lappend found [list $suffix $cell "$second$suffix"]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Uncertainty, reconvergence credit and setup time of one path, as the
# timer's report gives them
proc check_terms { from to } {
  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -digits 3
  }
  set terms [dict create uncertainty 0.0 crpr 0.0]
  if { [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value] } {
    dict set terms uncertainty [expr { -$value }]
  }
  if { [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value] } {
    dict set terms crpr $value
  }
  if { ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> value] } {
    return ""
  }
  dict set terms setup [expr { -$value }]
  return $terms
}

# Each first stage against its second stage. The window is the period less
# clock-to-output, wire and logic, and setup, plus the skew between the two
# clock pins with the reconvergence credit; the slack is the window less the
# setup uncertainty.

set rows {}
set summary {}
set first_stage_count 0
foreach entry $synchronizers {
  lassign $entry instance kind clock bits
  set stages [first_stages $instance $kind]
  set suffixes [lmap stage $stages { lindex $stage 0 }]
  if { $bits == 1 } {
    set expected [list ""]
  } else {
    set expected {}
    for { set bit 0 } { $bit < $bits } { incr bit } {
      lappend expected "\[$bit\]"
    }
  }
  if { [llength $stages] != $bits } {
    fail "$instance: [llength $stages] first stages found, $bits expected"
    continue
  }
  if { [lsort $suffixes] != [lsort $expected] } {
    fail "$instance: first stages [join $suffixes {, }] found, [join $expected {, }] expected"
    continue
  }
  incr first_stage_count $bits

  set worst ""
  foreach stage $stages {
    lassign $stage suffix first second_name
    set first_name [get_full_name $first]
    if { ![dict exists $registers $second_name] || [llength [dict get $registers $second_name]] != 1 } {
      fail "$first_name: no single second stage $second_name"
      continue
    }
    set second [dict get $registers $second_name]
    set launch_pin [clock_pin $first]
    set capture_pin [clock_pin $second]
    set data_pin [pin_named $second D]
    if { $launch_pin == "" || $capture_pin == "" || $data_pin == "" } {
      fail "$first_name: no clock pin on either stage, or no D on the second"
      continue
    }
    set clocks [list [clock_name $launch_pin] [clock_name $capture_pin]]
    if { $clocks != [list $clock $clock] } {
      fail "$first_name: stages clocked by [join $clocks { and }], $clock expected"
      continue
    }

    set path [find_timing_paths -path_delay max -from $first -to $data_pin]
    set terms [check_terms $first $data_pin]
    if { [llength $path] != 1 || $terms == "" } {
      fail "$first_name: no setup path to [get_full_name $data_pin]"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set launch [pin_time $launch_pin arrival_max_rise]
    set capture [pin_time $capture_pin arrival_min_rise]
    set output [get_property [lindex [get_property $path points] 0] arrival]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    dict with terms {}

    set clock_to_output [expr { $output - $launch }]
    set wire [expr { $arrival - $output }]
    set skew [expr { $capture - $launch + $crpr }]
    set window [expr { $period - $setup - $clock_to_output - $wire + $skew }]
    if { abs($period + $capture - $uncertainty + $crpr - $setup - $required) > 0.01 } {
      fail "$first_name: the report's terms do not give the required time [format %.3f $required]"
      continue
    }
    set row [list $first_name $clock $period $clock_to_output $wire $setup $skew $slack $window]
    lappend rows $row
    if { $worst == "" || $window < [lindex $worst end] } {
      set worst $row
    }
  }
  if { $worst != "" } {
    lappend summary [list $instance $clock $bits {*}[lrange $worst 2 end]]
  }
}

# Tables

set core_period [get_property [get_clocks core_clk] period]
set columns "%8s %10s %7s %7s %7s %8s %8s"
set values "%8.1f %10.1f %7.1f %7.1f %7.1f %8.1f %8.1f"
set table [open [file join $report_dir settling_$corner_name.txt] w]
puts $table [format "Settling time of the synchronizer first stages, %s corner, core_clk at %.1f ps (ps)" \
  $corner_name $core_period]
puts $table ""
puts $table [format "%-34s %-9s %4s $columns" synchronizer clock bits period clock-to-q wire setup skew slack window]
foreach row $summary {
  puts $table [format "%-34s %-9s %4d $values" {*}$row]
}
puts $table ""
puts $table "Every first stage"
puts $table ""
puts $table [format "%-60s %-9s $columns" "first stage" clock period clock-to-q wire setup skew slack window]
foreach row $rows {
  puts $table [format "%-60s %-9s $values" {*}$row]
}
close $table

foreach row $summary {
  puts [format "settling_time: %-34s %-9s %d bits, worst window %.1f ps, slack %.1f ps" \
    [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row end] [lindex $row end-1]]
}
if { $failures > 0 } {
  puts "settling_time: $failures failed at $corner_name"
  exit 1
}
puts "settling_time: [llength $summary] synchronizers, $first_stage_count first stages at $corner_name,\
  core_clk at [format %.1f $core_period] ps"
