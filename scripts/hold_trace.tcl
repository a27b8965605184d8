# Hold paths from the tl_* inputs by port group, with their clock terms

proc stop { message } {
  puts "FAIL hold_trace: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

set output_dir [setting TRACE_DIR]
set database [setting TRACE_DB]
set step [setting TRACE_STEP]
if { ![file exists $database] } {
  stop "no database $database"
}
if { $step ni {timing cones} } {
  stop "TRACE_STEP $step is neither timing nor cones"
}
set tag [setting TRACE_TAG]

# The extracted view times the layout at FF alone, as sign-off does, and
# the estimate view the same on the global routes. The flow view loads both
# corners and both modes on the global routes, as the repair there sees them.
set view [expr { [info exists ::env(TRACE_VIEW)] && $::env(TRACE_VIEW) != "" ? $::env(TRACE_VIEW) : "extracted" }]
switch -- $view {
  extracted - estimate {
    foreach library [setting FAST_LIB_FILES] {
      read_liberty $library
    }
  }
  flow {
    define_corners slow fast
    foreach library [setting SLOW_LIB_FILES] {
      read_liberty -corner slow $library
    }
    foreach library [setting FAST_LIB_FILES] {
      read_liberty -corner fast $library
    }
  }
  default { stop "TRACE_VIEW $view is neither extracted, estimate nor flow" }
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_sequential { inst } {
  return [expr { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] }]
}

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_port_buffer { inst } {
  return [regexp {^input[0-9]+$} [$inst getName]]
}

proc inst_area { inst } {
  set master [$inst getMaster]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($::units * $::units) }]
}

# Port groups: the bus name without its index
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] == "INPUT" && [string match tl_* $name] && [$bterm getNet] != "NULL" } {
    dict lappend groups [regsub {\[[0-9]+\]$} $name ""] $bterm
  }
}
if { [dict size $groups] == 0 } {
  stop "$database has no tl_* inputs"
}

# Forward cone of each port group up to the first sequential pins. The
# level of a cell counts the logic cells from the port, hold buffers and
# the port buffer left out.
proc cone { bterms } {
  set cells [dict create]
  set ends [dict create]
  set pending {}
  foreach bterm $bterms {
    lappend pending [list [$bterm getNet] 0 [$bterm getName]]
  }
  set seen [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending entry]
    lassign $entry net level port
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_sequential $inst] } {
        set pin [plain [$inst getName]]/[[$iterm getMTerm] getName]
        if { ![dict exists $ends $pin] || [lindex [dict get $ends $pin] 0] < $level } {
          dict set ends $pin [list $level $inst $port]
        }
        continue
      }
      set next $level
      if { ![is_hold_buffer $inst] && ![is_port_buffer $inst] } {
        incr next
      }
      set key [$inst getId]
      if { [dict exists $seen $key] && [dict get $seen $key] >= $next } {
        continue
      }
      dict set seen $key $next
      dict set cells $key $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] $next $port]
        }
      }
    }
  }
  return [list $cells $ends]
}

proc count_of { values key } {
  return [expr { [dict exists $values $key] ? [dict get $values $key] : 0 }]
}

# Cones: cells, depth, capture masters, port buffers and hold buffers

set buffer_groups [dict create]
set group_cones [dict create]
foreach group [lsort [dict keys $groups]] {
  lassign [cone [dict get $groups $group]] cells ends
  dict set group_cones $group [list $cells $ends]
  dict for {key inst} $cells {
    if { [is_hold_buffer $inst] } {
      dict lappend buffer_groups $key $group
    }
  }
}

set table [open [file join $output_dir cones_$tag.txt] w]
puts $table "Cones of the tl_* inputs in [file tail $database] up to the first registers"
set layout "%-18s %5s %6s %6s %7s %6s %8s %8s %6s %9s"
puts $table [format $layout group ports logic depth buffers shared "area um2" "D pins" other "dist um"]
set masters_text ""
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $group_cones $group] cells ends
  set logic 0
  set own 0
  set shared 0
  set area 0.0
  set port_masters [dict create]
  set logic_masters [dict create]
  dict for {key inst} $cells {
    if { [is_hold_buffer $inst] } {
      if { [llength [dict get $buffer_groups $key]] > 1 } {
        incr shared
      } else {
        incr own
        set area [expr { $area + [inst_area $inst] }]
      }
    } elseif { [is_port_buffer $inst] } {
      dict incr port_masters [[$inst getMaster] getName]
    } else {
      incr logic
      dict incr logic_masters [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
    }
  }
  set depth 0
  set d_pins 0
  set other 0
  set capture_masters [dict create]
  set distance 0.0
  set placed 0
  foreach {pin entry} $ends {
    lassign $entry level inst port
    set depth [expr { max($depth, $level) }]
    if { [is_register $inst] && [string match */D $pin] } {
      incr d_pins
      dict incr capture_masters [[$inst getMaster] getName]
      if { [$inst isPlaced] } {
        set box [[$block findBTerm $port] getBBox]
        lassign [$inst getLocation] x y
        set distance [expr { $distance + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($units) }]
        incr placed
      }
    } else {
      incr other
    }
  }
  set mean_distance [expr { $placed ? [format %.1f [expr { $distance / $placed }]] : "-" }]
  puts $table [format "%-18s %5d %6d %6d %7d %6d %8.1f %8d %6d %9s" $group [llength [dict get $groups $group]] \
    $logic $depth $own $shared $area $d_pins $other $mean_distance]
  append masters_text "$group\n  capture: [lsort -stride 2 $capture_masters]\n  port buffers: [lsort -stride 2 $port_masters]\n"
  append masters_text "  logic: [lsort -stride 2 -index 1 -integer -decreasing $logic_masters]\n"
}
puts $table ""
puts $table "Masters by group"
puts $table $masters_text
close $table
puts "hold_trace: [file join $output_dir cones_$tag.txt]"
if { $step == "cones" } {
  exit 0
}

# Timing at FF in func mode on the extracted layout. The constraints are
# read after the parasitics, as sign-off reads them, so that the reference
# register of the port budgets is chosen on the extracted clock tree.

set ::clock_tree_built 1
source [setting LAYER_PARASITICS_FILE]
if { $view == "extracted" } {
  set parasitics [file rootname $database].spef
  if { ![file exists $parasitics] } {
    stop "no SPEF $parasitics"
  }
  read_spef $parasitics
  read_sdc [file join [file dirname [info script]] .. constraints cxl_llr_func.sdc]
  set mean [mean_clock_arrival core_clk]
} elseif { $view == "estimate" } {
  estimate_parasitics -global_routing
  read_sdc [file join [file dirname [info script]] .. constraints cxl_llr_func.sdc]
  estimate_parasitics -global_routing
  set mean [mean_clock_arrival core_clk]
} else {
  source [file join [file dirname [info script]] .. flow modes.tcl]
  estimate_parasitics -global_routing
  set mean [mean_clock_arrival core_clk fast]
}
if { ![string is double -strict $mean] || $mean <= 0.0 } {
  stop "no mean arrival of core_clk"
}

# One path from a tl_* port to the pin, read off the report: reference
# clock (early), the data stages, capture clock (late), uncertainty,
# library hold time and slack.
proc path_terms { ports pin } {
  sta::with_output_to_variable text {
    report_checks -path_delay min -from $ports -to [get_pins $pin] -format full_clock_expanded -digits 3
  }
  if { [string match "*No paths found*" $text] } {
    return {}
  }

  # With several modes loaded the report holds a path for each: keep the
  # one with the least slack.
  set worst {}
  set blocks [lrange [split [string map [list "Startpoint:" \u0001Startpoint:] $text] \u0001] 1 end]
  foreach block $blocks {
    set terms [block_terms $block $pin]
    dict set terms report $block
    if { $worst == {} || [dict get $terms slack] < [dict get $worst slack] } {
      set worst $terms
    }
  }
  if { $worst == {} } {
    stop "no path to $pin in the report"
  }
  return $worst
}

proc block_terms { text pin } {
  set terms [dict create hold_delay 0.0 hold_stages 0 port_delay 0.0 logic_delay 0.0 port_master - mode func]
  set section launch
  set last ""
  foreach line [split $text \n] {
    if { [regexp {^\s*Startpoint: (\S+)} $line -> start] } {
      dict set terms start $start
    }
    if { [regexp {^\s*Mode: (\S+)} $line -> mode] } {
      dict set terms mode $mode
    }
    if { $section == "data" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] } {
      dict set terms arrival $time
      set section capture
      set last ""
      continue
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] } {
      dict set terms slack $slack
      continue
    }
    if { ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> delay time rest] } {
      continue
    }
    switch -- $section {
      launch {
        if { [string match "*input external delay" $rest] } {
          dict set terms reference [lindex $last 1]
          dict set terms input_delay $delay
          set section data
        }
      }
      data {
        if { [regexp {^[v^] (\S+)/\S+ \((\S+)\)} $rest -> inst master] } {
          if { [regexp {^hold[0-9]+$} $inst] } {
            dict set terms hold_delay [expr { [dict get $terms hold_delay] + $delay }]
            dict incr terms hold_stages
          } elseif { [regexp {^input[0-9]+$} $inst] } {
            dict set terms port_delay $delay
            dict set terms port_master $master
          } else {
            dict set terms logic_delay [expr { [dict get $terms logic_delay] + $delay }]
          }
        } elseif { [regexp {^[v^] \S+ \(in\)} $rest] } {
          dict set terms port_wire $delay
        }
      }
      capture {
        if { [string match "*clock uncertainty" $rest] } {
          dict set terms capture [lindex $last 1]
          dict set terms uncertainty $delay
        } elseif { [string match "*library hold time" $rest] } {
          dict set terms library_hold $delay
        }
      }
    }
    set last [list $delay $time]
  }
  foreach key {start reference capture uncertainty library_hold slack arrival} {
    if { ![dict exists $terms $key] } {
      stop "cannot read the $key of the path to $pin"
    }
  }
  return $terms
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    return 0.0
  }
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

proc mean_of { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Every D pin of a tl cone, timed with the derates of the constraints and
# again with none. The second pass leaves the reference register as chosen.
set tl_ports [get_ports -filter "direction == input" tl_*]
set endpoints {}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $group_cones $group] cells ends
  foreach {pin entry} $ends {
    if { [string match */D $pin] && [is_register [lindex $entry 1]] } {
      lappend endpoints [list $group $pin]
    }
  }
}
set derated [dict create]
set timed {}
set untimed 0
foreach entry $endpoints {
  lassign $entry group pin
  set terms [path_terms $tl_ports $pin]
  if { $terms == {} } {
    incr untimed
    continue
  }
  dict set derated $pin $terms
  lappend timed $entry
}
if { [llength $timed] == 0 } {
  stop "no D pin behind a tl_* input has a hold check"
}
set endpoints $timed
# Worst path of each group as reported
set worst_paths [dict create]
foreach entry $endpoints {
  lassign $entry group pin
  set terms [dict get $derated $pin]
  if { ![dict exists $worst_paths $group] || [dict get $terms slack] < [dict get $worst_paths $group slack] } {
    dict set worst_paths $group $terms
  }
}
set reports [open [file join $output_dir paths_$tag.txt] w]
foreach group [lsort [dict keys $worst_paths]] {
  puts $reports "Worst hold path of $group"
  puts $reports [dict get $worst_paths $group report]
}
close $reports

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [dict create]
foreach entry $endpoints {
  lassign $entry group pin
  set terms [path_terms $tl_ports $pin]
  if { $terms == {} } {
    stop "the path to $pin is lost without derates"
  }
  dict set nominal $pin $terms
}

set detail [open [file join $output_dir endpoints_$tag.tsv] w]
puts $detail [join {group pin start mode slack reference capture uncertainty library_hold port_master port_delay hold_stages
  hold_delay logic_delay slack_nominal reference_nominal capture_nominal} \t]
foreach entry $endpoints {
  lassign $entry group pin
  set terms [dict get $derated $pin]
  set plain_terms [dict get $nominal $pin]
  set row [list $group $pin]
  foreach key {start mode slack reference capture uncertainty library_hold port_master port_delay hold_stages hold_delay logic_delay} {
    lappend row [dict get $terms $key]
  }
  foreach key {slack reference capture} {
    lappend row [dict get $plain_terms $key]
  }
  puts $detail [join $row \t]
}
close $detail

# Summary by group. The clock gap is the late capture edge over the early
# reference edge. Of it, the derate share is what the derates add on both
# edges. The need is the slack with the hold buffers' own delay taken out,
# so a negative need is the padding that the path must have.
set table [open [file join $output_dir groups_$tag.txt] w]
puts $table "Hold paths from the tl_* inputs, [file tail $database], $view view, worst hold path at FF (ps)"
puts $table "core_clk mean register arrival [format %.1f $mean]"
puts $table ""
set layout "%-18s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s"
puts $table [format $layout group D slack slack ref capture gap derate uncert lib hold data need need]
puts $table [format $layout "" pins min median early late "" share "" hold delay "no hold" median min]
set all_needs {}
foreach group [lsort [dict keys $groups]] {
  set slacks {}
  set references {}
  set captures {}
  set gaps {}
  set derate_shares {}
  set uncertainties {}
  set holds {}
  set hold_delays {}
  set data {}
  set needs {}
  foreach entry $endpoints {
    lassign $entry entry_group pin
    if { $entry_group != $group } {
      continue
    }
    set terms [dict get $derated $pin]
    set plain_terms [dict get $nominal $pin]
    lappend slacks [dict get $terms slack]
    lappend references [dict get $terms reference]
    lappend captures [dict get $terms capture]
    set gap [expr { [dict get $terms capture] - [dict get $terms reference] }]
    set plain_gap [expr { [dict get $plain_terms capture] - [dict get $plain_terms reference] }]
    lappend gaps $gap
    lappend derate_shares [expr { [dict get $plain_terms slack] - [dict get $terms slack] }]
    lappend uncertainties [dict get $terms uncertainty]
    lappend holds [dict get $terms library_hold]
    lappend hold_delays [dict get $terms hold_delay]
    lappend data [expr { [dict get $terms arrival] - [dict get $terms reference] - [dict get $terms hold_delay] }]
    set need [expr { [dict get $terms slack] - [dict get $terms hold_delay] }]
    lappend needs $need
    lappend all_needs [list $group $pin $need [dict get $terms hold_stages] [dict get $terms hold_delay] \
      [expr { [dict get $plain_terms slack] - [dict get $terms slack] }] [dict get $terms uncertainty]]
  }
  if { [llength $slacks] == 0 } {
    puts $table [format "%-18s %6d" $group 0]
    continue
  }
  puts $table [format "%-18s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $group [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [median $slacks] [mean_of $references] [mean_of $captures] [mean_of $gaps] \
    [mean_of $derate_shares] [mean_of $uncertainties] [mean_of $holds] [mean_of $hold_delays] [mean_of $data] \
    [median $needs] [tcl::mathfunc::min {*}$needs]]
}
puts $table ""
puts $table "Columns are means over the D pins unless named. data is the port-to-D delay without the hold buffers."
puts $table "D pins in the cones without a hold check from a tl_* input: $untimed"
puts $table ""

# Endpoints that would need no padding if a term were dropped
set total [llength $all_needs]
set padded 0
set no_uncertainty 0
set no_derate 0
set neither 0
foreach entry $all_needs {
  lassign $entry group pin need stages hold_delay derate_share uncertainty
  if { $need < 0 } {
    incr padded
  }
  if { $need + $uncertainty < 0 } {
    incr no_uncertainty
  }
  if { $need + $derate_share < 0 } {
    incr no_derate
  }
  if { $need + $derate_share + $uncertainty < 0 } {
    incr neither
  }
}
puts $table "D pins that need padding (need below 0): $padded of $total"
puts $table "  without the hold uncertainty: $no_uncertainty"
puts $table "  without the derates: $no_derate"
puts $table "  without either: $neither"
puts $table ""
puts $table "Need by step of the capture clock (D pins below 0 if the capture edge came earlier by the step)"
foreach step {0 5 10 15 20 25 30} {
  set count 0
  foreach entry $all_needs {
    if { [lindex $entry 2] + $step < 0 } {
      incr count
    }
  }
  puts $table [format "  %3d ps: %5d" $step $count]
}
close $table
puts "hold_trace: $tag, [llength $endpoints] D pins, [file join $output_dir groups_$tag.txt]"
