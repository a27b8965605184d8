# Hold buffers and hold endpoints by class, and the hold lost after routing

proc stop { message } {
  puts "FAIL hold_classes: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

set classes {si_leaf si_across d_tl d_other macro port other}
set class_titles [dict create \
  si_leaf "SI, link within one leaf" \
  si_across "SI, link between leaves" \
  d_tl "D, transaction-layer inputs" \
  d_other "D, other" \
  macro "macro inputs" \
  port "output ports" \
  other "other checks" \
  mixed "several classes" \
  none "no endpoint"]

set output_dir [setting HOLD_DIR]
set final_db [setting HOLD_DB]
set final_stage [file rootname [file tail $final_db]]
set estimate_stage [setting HOLD_STAGE]
set estimate_db [file join [file dirname $final_db] $estimate_stage.odb]
set step [setting HOLD_STEP]

proc value_or { values key default } {
  return [expr { [dict exists $values $key] ? [dict get $values $key] : $default }]
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

proc read_slacks { file } {
  if { ![file exists $file] } {
    stop "no slack file $file"
  }
  set slacks [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [llength $line] != 3 || ![string is double -strict [lindex $line 2]] } {
      stop "cannot parse '$line' in $file"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $slacks
}

# Tables from the sessions' files

if { $step == "tables" } {
  set buffers_file [file join $output_dir buffers_$final_stage.txt]
  if { ![file exists $buffers_file] } {
    stop "no buffer table $buffers_file"
  }
  set table [open [file join $output_dir hold_classes.txt] w]
  puts $table "Hold endpoints by class, $final_stage against $estimate_stage, FF corner (ps)"
  puts $table ""
  set channel [open $buffers_file]
  puts $table [read $channel]
  close $channel

  # Repair keeps every endpoint at the margin or above, so the loss that
  # the margin must cover is the one at endpoints that sit near it on the
  # estimate. Long links with ample slack lose the most and matter least.
  set near_limit 50.0
  puts $table "Near the margin: endpoints below $near_limit ps on $estimate_stage"
  puts $table ""

  foreach mode {func shift} {
    set estimate [read_slacks [file join $output_dir slacks_${estimate_stage}_${mode}_FF.txt]]
    set final [read_slacks [file join $output_dir slacks_${final_stage}_${mode}_FF.txt]]
    set losses [dict create]
    set near_losses [dict create]
    set final_slacks [dict create]
    set worst [dict create]
    set only_final 0
    dict for {pin entry} $final {
      lassign $entry class slack
      dict lappend final_slacks $class $slack
      if { ![dict exists $estimate $pin] } {
        incr only_final
        continue
      }
      set before [lindex [dict get $estimate $pin] 1]
      set loss [expr { $before - $slack }]
      dict lappend losses $class $loss
      dict lappend worst $class [list $loss $before $slack $pin]
      if { $before < $near_limit } {
        dict lappend near_losses $class $loss
      }
    }
    set only_estimate 0
    foreach pin [dict keys $estimate] {
      if { ![dict exists $final $pin] } {
        incr only_estimate
      }
    }
    if { [dict size $losses] == 0 } {
      stop "no endpoint of $final_stage in mode $mode is found in $estimate_stage"
    }

    puts $table "Mode $mode, hold slack lost from $estimate_stage to $final_stage (positive is lost)"
    set layout "%-30s %9s %7s %7s %7s   %6s %7s   %7s %7s"
    puts $table [format $layout "" "" loss loss loss near "near" final final]
    puts $table [format $layout class endpoints "min" median "max" count "max" "min" median]
    foreach class $classes {
      set row [format "%-30s" [dict get $class_titles $class]]
      if { [dict exists $losses $class] } {
        set values [dict get $losses $class]
        append row [format " %9d %7.1f %7.1f %7.1f" [llength $values] \
          [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
      } else {
        append row [format " %9d %7s %7s %7s" 0 - - -]
      }
      if { [dict exists $near_losses $class] } {
        set values [dict get $near_losses $class]
        append row [format "   %6d %7.1f" [llength $values] [tcl::mathfunc::max {*}$values]]
      } else {
        append row [format "   %6d %7s" 0 -]
      }
      if { [dict exists $final_slacks $class] } {
        set values [dict get $final_slacks $class]
        append row [format "   %7.1f %7.1f" [tcl::mathfunc::min {*}$values] [median $values]]
      } else {
        append row [format "   %7s %7s" - -]
      }
      puts $table $row
    }
    puts $table "endpoints timed in $final_stage only: $only_final, in $estimate_stage only: $only_estimate"
    puts $table ""
    puts $table "Largest losses by class: loss, slack on $estimate_stage, slack on $final_stage"
    foreach class $classes {
      if { ![dict exists $worst $class] } {
        continue
      }
      foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $worst $class]] 0 2] {
        lassign $entry loss before slack pin
        puts $table [format "  %-10s %7.1f %7.1f %7.1f  %s" $class $loss $before $slack $pin]
      }
    }
    puts $table ""
  }
  close $table
  puts "hold_classes: [file join $output_dir hold_classes.txt]"
  exit 0
}

# Design at one corner in one mode

set mode [setting HOLD_MODE]
set corner [setting HOLD_CORNER]
switch -- $step {
  estimate {
    set database $estimate_db
    set parasitics [expr { [string match 5_* $estimate_stage] ? "global_routing" : "placement" }]
  }
  final {
    set database $final_db
    set parasitics [file rootname $final_db].spef
    if { ![file exists $parasitics] } {
      stop "no SPEF $parasitics"
    }
  }
  default { stop "HOLD_STEP $step is neither estimate, final nor tables" }
}
if { ![file exists $database] } {
  stop "no database $database"
}
switch -- $corner {
  SS { set libraries [setting SLOW_LIB_FILES] }
  FF { set libraries [setting FAST_LIB_FILES] }
  default { stop "corner $corner is neither SS nor FF" }
}
set stage [file rootname [file tail $database]]
set tag ${stage}_${mode}_$corner

foreach library $libraries {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cxl_llr_$mode.sdc]
source [setting LAYER_PARASITICS_FILE]
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $parasitics }
}

# Netlist queries

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_sequential { inst } {
  return [expr { [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] }]
}

# Hold repair names its buffers holdN, and no other step of the flow uses
# that name.
proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc signal_inputs { inst } {
  return [lmap iterm [$inst getITerms] {
    expr { [$iterm isInputSignal] && [$iterm getNet] != "NULL" ? $iterm : [continue] }
  }]
}

proc signal_outputs { inst } {
  return [lmap iterm [$inst getITerms] {
    expr { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" ? $iterm : [continue] }
  }]
}

proc clock_net { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Launching register of a scan link, back through buffers and inverters.
# A port or a gate of several inputs ends the walk with no register.
proc launch_register { net } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if { [is_sequential $inst] || [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Register D pins behind the tl_* inputs

set tl_fed [dict create]
set nets {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [string match tl_* [$bterm getName]] && [$bterm getNet] != "NULL" } {
    lappend nets [$bterm getNet]
  }
}
set seen [dict create]
while { [llength $nets] } {
  set nets [lassign $nets net]
  if { [dict exists $seen [$net getId]] } {
    continue
  }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_sequential $inst] } {
      if { [is_register $inst] && [[$iterm getMTerm] getName] == "D" } {
        dict set tl_fed [plain [$inst getName]] 1
      }
      continue
    }
    foreach output [signal_outputs $inst] {
      lappend nets [$output getNet]
    }
  }
}

# Class of every timing check pin of the netlist

proc pin_class { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  if { ![is_register $inst] } {
    return other
  }
  switch -- [[$iterm getMTerm] getName] {
    SI {
      set launch [launch_register [$iterm getNet]]
      if { $launch != "" && [clock_net $launch] != "" && [clock_net $launch] == [clock_net $inst] } {
        return si_leaf
      }
      return si_across
    }
    D {
      return [expr { [dict exists $::tl_fed [plain [$inst getName]]] ? "d_tl" : "d_other" }]
    }
  }
  return other
}

set pin_classes [dict create]
set register_count 0
foreach inst [$block getInsts] {
  if { ![is_sequential $inst] } {
    continue
  }
  if { [is_register $inst] } {
    incr register_count
  }
  foreach iterm [signal_inputs $inst] {
    if { [[$iterm getMTerm] getName] == "CLK" } {
      continue
    }
    dict set pin_classes [plain [$inst getName]]/[[$iterm getMTerm] getName] [pin_class $iterm]
  }
}
if { $register_count == 0 } {
  stop "$database has no registers"
}

# Hold buffers by the class of the pins they lead to

# A buffer leads through other hold buffers, and through any other gate in
# the way, to register, clock gate and macro pins and to output ports.
proc buffer_classes { buffer } {
  set found [dict create]
  set pending [list $buffer]
  set visited [dict create]
  while { [llength $pending] } {
    set pending [lassign $pending inst]
    if { [dict exists $visited [$inst getId]] } {
      continue
    }
    dict set visited [$inst getId] 1
    foreach output [signal_outputs $inst] {
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" } {
          dict set found port 1
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [is_sequential $load] } {
          dict set found [dict get $::pin_classes [plain [$load getName]]/[[$iterm getMTerm] getName]] 1
        } else {
          lappend pending $load
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

set buffer_count [dict create]
set buffer_area [dict create]
set mixed [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
  set found [buffer_classes $inst]
  switch -- [llength $found] {
    0 { set class none }
    1 { set class $found }
    default {
      set class mixed
      dict incr mixed [join $found +]
    }
  }
  dict incr buffer_count $class
  dict set buffer_area $class [expr { [value_or $buffer_area $class 0.0] + $area }]
  dict incr masters [$master getName]
}
set hold_buffers [tcl::mathop::+ 0 {*}[dict values $buffer_count]]
if { $hold_buffers == 0 } {
  stop "$database has no hold buffers"
}

set table [open [file join $output_dir buffers_$stage.txt] w]
puts $table "Hold buffers of $stage by the class of the pins they lead to"
puts $table [format "%-30s %8s %10s" class buffers "area um2"]
set total_area 0.0
foreach class [concat $classes mixed none] {
  set area [value_or $buffer_area $class 0.0]
  set total_area [expr { $total_area + $area }]
  puts $table [format "%-30s %8d %10.1f" [dict get $class_titles $class] [value_or $buffer_count $class 0] $area]
}
puts $table [format "%-30s %8d %10.1f" total $hold_buffers $total_area]
puts $table ""
puts $table "Buffers that lead to several classes"
foreach {combination count} [lsort -stride 2 -index 1 -integer -decreasing $mixed] {
  puts $table [format "  %-40s %6d" $combination $count]
}
puts $table ""
puts $table "Masters"
dict for {name count} $masters {
  puts $table [format "  %-30s %6d" $name $count]
}
close $table

# Hold slack of every endpoint

set file [open [file join $output_dir slacks_$tag.txt] w]
# The timer also lists pins inside the loops of the full adders (CON) as
# endpoints. They hold no check and are left out.
set timed 0
set inner 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    continue
  }
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] } {
    set class port
  } elseif { [dict exists $pin_classes $name] } {
    set class [dict get $pin_classes $name]
  } else {
    incr inner
    continue
  }
  puts $file [list $name $class $slack]
  incr timed
}
close $file
if { $timed == 0 } {
  stop "no endpoint of $database has a hold check in mode $mode"
}
puts "hold_classes: $tag, $hold_buffers hold buffers, $timed endpoints with a hold check, $inner pins of gates left out"

# Worst hold paths from the tl_* inputs

set report_file [file join $output_dir tl_paths_$tag.txt]
set table [open $report_file w]
puts $table "Worst hold paths from tl_* inputs, $stage, $mode mode, $corner corner (ps)"
puts $table [format "%-22s %-44s %7s %7s %9s %9s" start end slack "input" reference capture]
puts $table [format "%-22s %-44s %7s %7s %9s %9s" "" "" "" delay clock clock]
set paths [find_timing_paths -from [get_ports -filter "direction == input" tl_*] -path_delay min \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set details {}
foreach path [lrange $paths 0 9] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
  sta::with_output_to_variable text {
    report_checks -path_delay min -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 2
  }
  append details $text
  # The port's arrival is the reference register's clock plus the input
  # delay, which the report gives on one line.
  set input_delay ""
  set capture ""
  foreach line [split $text \n] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s+input external delay} $line -> delay time] } {
      set input_delay $delay
      set reference [expr { $time - $delay }]
    }
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s+(\S+)} $line -> delay time name] && $name == $clock_pin } {
      set capture $time
    }
  }
  if { $input_delay == "" || $capture == "" } {
    stop "cannot read the input delay or the capture clock of the path to $end"
  }
  puts $table [format "%-22s %-44s %7.1f %7.1f %9.1f %9.1f" $start $end [get_property $path slack] \
    $input_delay $reference $capture]
}
puts $table ""
puts $table $details
close $table

# Macro clock pins against the mean register arrival, as the port budgets
# count it (midway between the early and the late edge)

proc clock_of { pin } {
  set clocks [get_property $pin clocks]
  return [expr { [llength $clocks] == 1 ? [get_name $clocks] : "" }]
}

proc arrival { pin } {
  set edge [sta::time_sta_ui [lindex [[get_property $pin clocks] waveform] 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($late + $early) / 2.0 - $edge }]
}

set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set clock [clock_of $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { $clock != "" && ![[$inst getMaster] isBlock] } {
    dict lappend register_arrivals $clock [arrival $pin]
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      if { [clock_of $pin] != "" } {
        lappend macro_pins $pin
      }
    }
  }
}
if { [llength $macro_pins] == 0 } {
  stop "no macro clock pin has a clock"
}
set table [open [file join $output_dir macro_clocks_$tag.txt] w]
puts $table "Macro clock pins against the mean register arrival, $stage, $mode mode, $corner corner (ps)"
puts $table [format "%-44s %-9s %8s %8s %8s" pin clock arrival mean offset]
foreach pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $macro_pins] {
  set clock [clock_of $pin]
  set values [dict get $register_arrivals $clock]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set value [arrival $pin]
  puts $table [format "%-44s %-9s %8.1f %8.1f %+8.1f" [get_full_name $pin] $clock $value $mean [expr { $value - $mean }]]
}
close $table
