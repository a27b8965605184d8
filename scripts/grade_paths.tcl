# Setup endpoints by unit and path class, hold, TX pin window and power of a saved stage at one corner

source [file join [file dirname [info script]] .. flow report_session.tcl]

set out_dir $::env(GRADE_DIR)
file mkdir $out_dir
set tag ${stage}_$corner
set period [get_property [get_clocks core_clk] period]
set raw_resets {core_rst_n rx_rst_n hresetn}

# The unit is the RTL instance under the top, the first part of a register
# or macro name. Gates lose their hierarchy in synthesis, so a path is
# charged to the unit of its endpoint, or of its startpoint at an output.
proc unit_of { pin } {
  if { [get_property $pin is_port] } {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [lindex [split $cell .] 0]
}

proc is_macro_pin { pin } {
  if { [get_property $pin is_port] } {
    return 0
  }
  return [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
}

proc path_class { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if { [get_property $start is_port] } {
    if { [get_full_name $start] in $::raw_resets } {
      return crossing
    }
    return input
  }
  if { [get_property $end is_port] } {
    return output
  }
  if { [is_macro_pin $start] || [is_macro_pin $end] } {
    return macro
  }
  if { $start_clock != "" && $end_clock != "" && [get_name $start_clock] != [get_name $end_clock] } {
    return crossing
  }
  return register
}

# Cells between launch and capture, buffers and inverters included
proc logic_depth { path } {
  set start [get_property $path startpoint]
  set start_cell [expr { [get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]] }]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
      continue
    }
    if { [get_full_name [get_cells -of_objects $pin]] != $start_cell } {
      incr depth
    }
  }
  return $depth
}

proc worst_slack { delay } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc clock_name { clock } {
  return [expr { $clock == "" ? "none" : [get_name $clock] }]
}

# Setup endpoints under GRADE_SLACK_MAX (ps, 0 for the failing ones alone)

set slack_max [expr { [info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0 }]
set table [open $out_dir/setup_$tag.tsv w]
puts $table "endpoint\tstartpoint\tlaunch\tcapture\tclass\tunit\tdepth\tslack_ps"
set worst_by_unit [dict create]
set listed 0
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  set slack [get_property $path slack]
  if { $slack >= $slack_max } {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $path]
  set unit [unit_of $end]
  if { $unit == "" } {
    set unit [unit_of $start]
  }
  if { $unit == "" } {
    set unit ports
  }
  puts $table [join [list [get_full_name $end] [get_full_name $start] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
    $class $unit [logic_depth $path] [format %.1f $slack]] \t]
  incr listed
  if { $slack < 0 } {
    incr failing
    set total [expr { $total + $slack }]
  }
  if { ![dict exists $worst_by_unit $unit] || $slack < [lindex [dict get $worst_by_unit $unit] 1] } {
    dict set worst_by_unit $unit [list $end $slack]
  }
}
close $table

set summary [open $out_dir/summary_$tag.txt w]
puts $summary [format "period %.1f" $period]
puts $summary [format "setup_wns %.1f" [worst_slack max]]
puts $summary [format "setup_tns %.1f" $total]
puts $summary "setup_failing $failing"
puts $summary "setup_listed $listed under $slack_max"

# The worst path of each listed unit, in full

set paths_file $out_dir/worst_paths_$tag.txt
set channel [open $paths_file w]
close $channel
dict for {unit worst} $worst_by_unit {
  set end [lindex $worst 0]
  set channel [open $paths_file a]
  puts $channel "unit $unit"
  close $channel
  report_checks -path_delay max -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
}

# Hold

set hold_failing 0
set hold_total 0.0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  if { $slack < 0 } {
    incr hold_failing
    set hold_total [expr { $hold_total + $slack }]
  }
}
puts $summary [format "hold_wns %.1f" [worst_slack min]]
puts $summary [format "hold_tns %.1f" $hold_total]
puts $summary "hold_failing $hold_failing"

# TX pin window: data arrival minus tx_clk arrival at the pins, both counted
# from their own rising edge, late with late and early with early, and the
# slack of the pins' own checks

set clock_port [get_ports tx_clk]
set tx_ports [get_ports {tx_valid tx_lane*}]
set tx_edge [expr { $period / 2.0 }]
set clock_late [expr { [get_property $clock_port arrival_max_rise] - $tx_edge }]
set clock_early [expr { [get_property $clock_port arrival_min_rise] - $tx_edge }]
set late_values {}
set early_values {}
foreach port $tx_ports {
  set late [expr { max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) }]
  set early [expr { min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall]) }]
  lappend late_values [expr { $late - $clock_late }]
  lappend early_values [expr { $early - $clock_early }]
}
puts $summary [format "tx_clock_late %.1f" $clock_late]
puts $summary [format "tx_clock_early %.1f" $clock_early]
puts $summary [format "tx_late_minus_clock %.1f %.1f" [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]
puts $summary [format "tx_early_minus_clock %.1f %.1f" [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]
puts $summary [format "tx_window_limit %.1f %.1f" [expr { -$tx_edge + 150 + 8 }] \
  [expr { $tx_edge - 350 - round(0.03 * $period) }]]
foreach {name delay} {setup max hold min} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -to $tx_ports -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  puts $summary [format "tx_${name}_slack %.1f" $worst]
}

# Power, with the workload's activity where a SAIF file is given

if { [info exists ::env(GRADE_SAIF)] && $::env(GRADE_SAIF) != "" } {
  read_saif -scope $::env(GRADE_SAIF_SCOPE) $::env(GRADE_SAIF)

  # Pins the SAIF misses get activity propagated through their cones, which
  # overstates XOR trees by far, so a power figure needs 95% of the pins
  # annotated, as sign-off does.
  set annotation_file $out_dir/activity_$tag.txt
  report_activity_annotation > $annotation_file
  set channel [open $annotation_file]
  set pins 0
  set unannotated ""
  foreach line [split [read $channel] \n] {
    if { [regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count] } {
      incr pins $count
      if { $source == "unannotated" } {
        set unannotated $count
      }
    }
  }
  close $channel
  if { $pins == 0 || $unannotated == "" } {
    puts "FAIL grade_paths: no pin counts in $annotation_file"
    exit 1
  }
  set annotated_pct [expr { 100.0 * ($pins - $unannotated) / $pins }]
  puts $summary [format "activity_annotated_pct %.1f" $annotated_pct]
  if { $annotated_pct < 95.0 } {
    close $summary
    puts [format "FAIL grade_paths: the SAIF annotates %.1f%% of %d pins, below 95%%" $annotated_pct $pins]
    exit 1
  }
  report_power -digits 6 > $out_dir/power_$tag.txt
}
close $summary
puts "grade_paths: $out_dir/summary_$tag.txt"
