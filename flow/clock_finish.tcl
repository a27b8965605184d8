# After the clock tree: macro clock pins, constraints and timing repair

set block [ord::get_db_block]

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flop clock pins of the tree below a root net, through the buffers and
# inverters that the tree builder made. Our own branches (dont_touch), the
# tx_clk delay line and the clock gates are left out.
proc tree_register_pins { root } {
  set pins {}
  set nets [list $root]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^(SDF|DFF)} [$master getName]] } {
        lappend pins $iterm
      } elseif { ![$inst isDoNotTouch] && [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc input_net_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  error "clocks: [$inst getName] has no input"
}

# Constraints with the built tree

# The port budgets follow the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Macro clock pins onto the register tree

# Each macro that clock_prepare.tcl took off gets a buffer of its own, hung
# this many levels of the register tree above the leaf of the nearest flop. One level clocks a macro with the flops around it,
# and each further level takes it about 38 ps at SS ahead of them. The
# levels share each macro's setup slack between its inputs and its outputs,
# and every ps ahead is hold margin at the macro's inputs.
set macro_clock_levels {
  replay_buffer.ram.high_slots 3
  replay_buffer.ram.low_slots 3
  replay_buffer.ram.id_parity 1
  tracker.records.regfile 2
  elastic_buffer.* 3
}

set core_root [[[$block findInst core_clock_mux.mux] findITerm Y] getNet]
set register_pins [tree_register_pins $core_root]
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_by_macro $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
set index 0
dict for {inst_name iterms} $pins_by_macro {
  set levels {}
  foreach {pattern value} $macro_clock_levels {
    if { [string match $pattern [string map {\\ {}} $inst_name]] } {
      set levels $value
      break
    }
  }
  if { $levels == {} } {
    error "clocks: no tree level given for $inst_name"
  }

  lassign [pin_centre [lindex $iterms 0]] x y
  set best {}
  set best_distance {}
  foreach register $register_pins {
    lassign [[$register getInst] getLocation] register_x register_y
    set distance [expr { abs($register_x - $x) + abs($register_y - $y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $register
      set best_distance $distance
    }
  }

  # Up through the tree's buffers, never onto the root net itself
  set source [$best getNet]
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [[$source getFirstOutput] getInst]
    set above [input_net_of $driver]
    if { $above == $core_root || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set source $above
  }

  # The buffer stands beside the driver of its level and takes the long
  # wire to the macro on its own output, so that the registers below that
  # level see only one more input pin.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts "clocks: $inst_name on macro_clock_$index, $level levels above the leaf of the nearest flop ([$source getName])"
  incr index
}
detailed_placement
estimate_parasitics -placement

# Useful skew at the CRC first stages and the replay parity check

# The first stage of either CRC takes an XOR tree of 11 cells from the
# message or flit bank, and hands its sums on with 200 ps and more to spare.
# One buffer ahead of its clock pins clocks it about 30 ps (SS) after the
# bank. On the transmit side that is the CLK pin of the stage gate. The
# receive stage has no gate, so each leaf net gets one buffer for the stage
# registers it clocks. The message is copied into the stage as it is, and
# its hold at FF falls from about 25 ps to 14.
set skew_buffers {}
lappend skew_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins tx_crc.stage_gate.gate/CLK] \
  -buffer_name tx_crc_stage_skew -net_name tx_crc_stage_skew]

set stage_pins [dict create]
foreach cell [get_cells rx_crc.stage_*] {
  if { [get_property $cell is_sequential] } {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    dict lappend stage_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {leaf pins} $stage_pins {
  set master [expr { [llength $pins] > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L" }]
  lappend skew_buffers [insert_buffer -buffer_cell $master -load_pins $pins \
    -buffer_name rx_crc_stage_skew -net_name rx_crc_stage_skew]
}

# The replay parity check takes the 64x21's read data through an XOR tree of
# ten levels into one sticky flop, the worst setup path at 800 ps (+23 ps at
# SS in sign-off). The flop's own output has hundreds of ps to spare and the
# 64x21's clock-to-output keeps its hold far from the limit, so one buffer
# clocks it about 30 ps late as well.
set parity_pins [get_pins -of_objects [get_cells replay_buffer.replay_parity_error*] -filter "is_clock"]
if { [llength $parity_pins] != 1 } {
  error "clocks: [llength $parity_pins] clock pins of replay_buffer.replay_parity_error, one expected"
}
lappend skew_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $parity_pins \
  -buffer_name replay_parity_skew -net_name replay_parity_skew]

foreach buffer $skew_buffers {
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "clocks: [llength $skew_buffers] buffers clock the CRC first stages and the replay parity flop late, one of them at the tx_crc stage gate"
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# scan_clk at the hclk and rx_clk roots

# In shift mode every root passes scan_clk, and the hclk and rx_clk trees are
# far shorter than the core_clk tree. The crossings between the domains,
# false paths in func, become paths of one clock, and hold repair padded
# them for the whole difference. Buffers in front of the scan_clk input of
# the hclk root bring its registers level with the core_clk registers in
# shift mode. The functional clocks do not pass them.
#
# The rx_clk root gets none. Its scan_clk feed from the north edge is about
# as long as the core_clk tree already, and the lane capture registers came
# out 28 ps behind the mean of scan_clk at FF with the delay in place, so
# that hold repair put three or four buffers on each of the 257 receive
# inputs, whose tester budget counts from that mean. Without it only the
# few pointer and reset crossings between rx_clk and core_clk registers
# need padding.
set_mode func
set domain_pins [dict create]
foreach clock {core_clk hclk rx_clk} {
  dict set domain_pins $clock [get_pins -quiet [all_registers -clock $clock -clock_pins] -filter "is_clock"]
  set flops {}
  foreach pin [dict get $domain_pins $clock] {
    if { ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend flops $pin
    }
  }
  dict set domain_pins $clock $flops
}
proc shift_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}
set_mode shift
set scan_delays {}
foreach {clock root} {hclk ahb_clock_mux.mux} {
  set mux [$block findInst $root]
  set scan_pin [$mux findITerm B1]
  $mux setDoNotTouch 0
  set count 0
  while { 1 } {
    estimate_parasitics -placement
    set core_mean [shift_mean_arrival [dict get $domain_pins core_clk]]
    set mean [shift_mean_arrival [dict get $domain_pins $clock]]
    if { $core_mean - $mean < 15.0 || $count == 16 } {
      break
    }
    set above [$scan_pin getNet]
    set kept [$above isDoNotTouch]
    $above setDoNotTouch 0
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${clock}_scan_delay$count]
    set net [odb::dbNet_create $block ${clock}_scan_delay${count}_out]
    $net setSigType CLOCK
    $scan_pin disconnect
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    $scan_pin connect $net
    $above setDoNotTouch $kept
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    lappend scan_delays $buffer
    incr count
  }
  $mux setDoNotTouch 1
  puts [format "clocks: %d buffers ahead of the scan_clk input of %s, %s registers %.1f ps from core_clk's in shift mode" \
    $count $root $clock [expr { $mean - $core_mean }]]
}
foreach buffer $scan_delays {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
set_mode func
detailed_placement
estimate_parasitics -placement

# Timing repair

# Setup only. Hold is repaired on the global routes, whose estimate comes
# within a few ps of extraction, where placement estimates of the long clock
# wires to the macros and the scan_clk roots padded inputs for delays that
# the routed clocks do not have.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
