# Clock arrivals along the CRC paths and the synchronized reset trees of a saved stage

proc stop { message } {
  puts "FAIL clock_paths: $message"
  exit 1
}

foreach name {REPORT_STAGE REPORT_MODE REPORT_CORNER PATHS_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
source [file join [file dirname [info script]] .. flow report_session.tcl]
set block [ord::get_db_block]
set output [open [file join $::env(PATHS_DIR) ${mode}_$corner.txt] w]

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater { master } {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Late clock arrival at a register's clock pin, from the clock's rising edge
proc late_clock { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    return ""
  }
  return [expr { $value - [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 0]] }]
}

proc clock_pin_of { cell } {
  return [get_pins -of_objects $cell -filter "is_clock"]
}

# Cells between a register and its clock root, and the clock gate on the
# way if there is one
proc clock_path { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK CLKN} } {
      set net [$iterm getNet]
    }
  }
  set levels 0
  set gate ""
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [plain [$cell getName]]
    } elseif { ![is_repeater [$cell getMaster]] } {
      break
    }
    incr levels
    set net NULL
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        set net [$iterm getNet]
      }
    }
  }
  return [list $levels $gate]
}

proc worst_slack { delay args } {
  set path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
  if { [llength $path] == 0 } {
    return none
  }
  return [format %.1f [get_property $path slack]]
}

puts $output "$stage, $mode mode, $corner corner, $::env(REPORT_PARASITICS) parasitics (ps)"

# Worst setup paths into the CRC first stages

if { $mode == "func" } {
  foreach {unit pattern} {tx_crc tx_crc.stage_* rx_crc rx_crc.stage_*} {
    set ends [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && !is_clock"]
    if { [llength $ends] == 0 } {
      stop "no endpoint matches $pattern"
    }
    set paths [find_timing_paths -path_delay max -to $ends -group_path_count 8 -endpoint_path_count 1 -sort_by_slack]
    puts $output ""
    puts $output "worst setup paths into $pattern: launch and capture clock arrival (late), levels and gate"
    puts $output [format "%7s %7s %7s %6s  %-40s %-40s" slack launch capture diff start end]
    foreach path $paths {
      set start [get_cells -of_objects [get_property $path startpoint]]
      set end [get_cells -of_objects [get_property $path endpoint]]
      set launch [late_clock [clock_pin_of $start]]
      set capture [late_clock [clock_pin_of $end]]
      lassign [clock_path [get_full_name $start]] launch_levels launch_gate
      lassign [clock_path [get_full_name $end]] capture_levels capture_gate
      puts $output [format "%7.1f %7.1f %7.1f %+6.1f  %-40s %-40s" [get_property $path slack] $launch $capture \
        [expr { $capture - $launch }] [get_full_name $start] [get_full_name $end]]
      puts $output [format "%30s %-40s %-40s" "" "$launch_levels levels, $launch_gate" "$capture_levels levels, $capture_gate"]
    }
  }

  # Clock arrival of whole banks
  puts $output ""
  puts $output "register banks: late clock arrival, worst setup slack into and out of the bank, worst hold slack into it"
  puts $output [format "%-26s %5s %6s %6s %6s %6s %7s %7s %6s  %s" bank count min mean max spread "in" out hold "levels, gate"]
  foreach {bank pattern} {
    tx_select.sel_message tx_select.sel_message*
    tx_crc.stage tx_crc.stage_*
    packer.pack_slot packer.pack_slot*
    flit_assembler.flit_data flit_assembler.flit_data*
    rx_crc.stage rx_crc.stage_*
  } {
    set values {}
    set paths [dict create]
    set registers {}
    foreach cell [get_cells -quiet $pattern] {
      if { [get_property $cell is_sequential] != 1 || [string match ICG* [get_property $cell ref_name]] } {
        continue
      }
      set value [late_clock [clock_pin_of $cell]]
      if { $value == "" } {
        continue
      }
      lappend values $value
      lappend registers $cell
      dict incr paths [join [clock_path [get_full_name $cell]] ", "]
    }
    if { [llength $values] == 0 } {
      stop "no clocked register matches $pattern"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $paths] 0]
    set data_pins [get_pins -of_objects $registers -filter "direction == input && !is_clock"]
    set setup_in [worst_slack max -to $data_pins]
    set setup_out [worst_slack max -from $registers]
    set hold_in [worst_slack min -to $data_pins]
    puts $output [format "%-26s %5d %6.1f %6.1f %6.1f %6.1f %7s %7s %6s  %s (%d kinds)" $bank [llength $values] $low $mean \
      $high [expr { $high - $low }] $setup_in $setup_out $hold_in $common [dict size $paths]]
  }
}

# Synchronized resets: the tree behind each last stage, and its paths

puts $output ""
puts $output "reset trees: last stage, its bypass gate, the repeaters behind it and the worst paths through the gate"
puts $output [format "%-24s %6s %7s %7s %8s %8s  %s" reset sinks buffers levels setup hold "worst setup endpoint"]
foreach sync {core_reset_sync rx_path_reset_sync rx_reset_sync bridge_core_reset_sync cadence_reset_sync
              ahb_reset_sync bridge_hclk_reset_sync} {
  set stage_flop [$block findInst "$sync.stages\\\[1\\\]\$_DFF_PN1_"]
  if { $stage_flop == "NULL" } {
    stop "no last stage of $sync"
  }
  set bypass NULL
  foreach iterm [[output_net $stage_flop] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $stage_flop } {
      set bypass [$iterm getInst]
    }
  }
  if { $bypass == "NULL" } {
    stop "the last stage of $sync drives nothing"
  }
  set buffers 0
  set sinks 0
  set depth 0
  set nets [list [list [output_net $bypass] 0]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_repeater [$inst getMaster]] } {
        incr buffers
        lappend nets [list [output_net $inst] [expr { $level + 1 }]]
      } else {
        incr sinks
        set depth [expr { max($depth, $level) }]
      }
    }
  }
  set through [get_pins -of_objects [get_cells [plain [$bypass getName]]] -filter "direction == output"]
  set setup [find_timing_paths -path_delay max -through $through -group_path_count 1]
  set setup_slack [worst_slack max -through $through]
  set hold_slack [worst_slack min -through $through]
  set end [expr { [llength $setup] ? [get_full_name [get_property $setup endpoint]] : "" }]
  puts $output [format "%-24s %6d %7d %7d %8s %8s  %s" $sync $sinks $buffers $depth $setup_slack $hold_slack $end]
}

close $output
puts "clock_paths: [file join $::env(PATHS_DIR) ${mode}_$corner.txt]"
