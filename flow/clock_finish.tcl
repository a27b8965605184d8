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

# Macro clock pins onto the register tree

# Each macro that clock_prepare.tcl took off gets a buffer of its own,
# driven by the net above the leaf buffer of the nearest flop. It is then
# clocked with the flops around it. A clock pin of a macro loads as much as
# 40 flops, so it never hangs on a leaf itself.
set core_root [[[$block findInst core_clock_mux.mux] findITerm Y] getNet]
set register_pins [tree_register_pins $core_root]
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_by_macro $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
set index 0
dict for {inst_name iterms} $pins_by_macro {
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
  set leaf [[[$best getNet] getFirstOutput] getInst]
  set parent [input_net_of $leaf]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] macro_clock_$index]
  set net [odb::dbNet_create $block macro_clock_${index}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  puts "clocks: $inst_name on macro_clock_$index, beside leaf [$leaf getName]"
  incr index
}
detailed_placement

# Constraints with the built tree

# The port budgets follow the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

# Timing repair

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
