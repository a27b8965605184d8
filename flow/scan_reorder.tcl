# Scan chains stitched again along the built clock tree, before timing repair

set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Buffers and inverter pairs that repair put into a net are looked through.
# In this library every cell with one input and one output is one of them.
proc is_transparent { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc next_scan_flop { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $inst
    }
    if { [is_transparent $inst] } {
      set output [output_of $inst]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set found [next_scan_flop [$output getNet]]
        if { $found != "NULL" } {
          return $found
        }
      }
    }
  }
  return NULL
}

# The scan load of a TX launch flop sits behind a buffer of its own, on a
# kept net. The next flop of the chain stays behind that buffer.
proc scan_source { flop } {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match tx_launch_scan_buffer* [[$iterm getInst] getName]] } {
      return [[output_of [$iterm getInst]] getNet]
    }
  }
  return $net
}

# Old chains

set chains {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [set flop [next_scan_flop $net]] != "NULL" } {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan: chain $chain has no flops"
  }
  lappend chains $flops
}

# Units of one flop, or of a synchronizer's two stages, which stay together
proc chain_units { flops } {
  set units {}
  set count [llength $flops]
  for { set index 0 } { $index < $count } { incr index } {
    set flop [lindex $flops $index]
    set name [$flop getName]
    set members [list $flop]
    if { [string match *first_stage* $name] } {
      set second [lindex $flops [expr { $index + 1 }]]
      if { $second == "" || [$second getName] != [string map {first_stage second_stage} $name] } {
        error "scan: $name is not followed by its second stage"
      }
      lappend members $second
      incr index
    }
    lappend units [list [[[$flop findITerm CLK] getNet] getName] $index $members]
  }
  return $units
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# New order

# Every chain keeps its flops, its first net and its last flop. The other
# flops are grouped by the net that clocks them, so that shift-mode hold
# repair has few links between leaves to pad. The groups follow each other by
# the mean position of their flops in the old chain, which keeps its way from
# scan_in to scan_out, and within a group each next flop is the nearest one
# left. The last flop stays last, with its clock group just before it,
# because its way to scan_out may share repeaters with functional loads.
proc reorder { flops start } {
  set units [chain_units $flops]
  set last_unit [lindex $units end]
  set last_leaf [lindex $last_unit 0]
  set groups [dict create]
  set positions [dict create]
  foreach unit [lrange $units 0 end-1] {
    lassign $unit leaf index members
    dict lappend groups $leaf $members
    dict lappend positions $leaf $index
  }
  set leaves {}
  dict for {leaf indices} $positions {
    set key [expr { $leaf == $last_leaf ? 1e9 : double([tcl::mathop::+ {*}$indices]) / [llength $indices] }]
    lappend leaves [list $leaf $key]
  }
  set order {}
  set here $start
  foreach entry [lsort -real -index 1 $leaves] {
    set left [dict get $groups [lindex $entry 0]]
    while { [llength $left] } {
      set best 0
      set best_distance {}
      for { set index 0 } { $index < [llength $left] } { incr index } {
        set step [distance $here [[lindex $left $index 0] getLocation]]
        if { $best_distance == {} || $step < $best_distance } {
          set best $index
          set best_distance $step
        }
      }
      set members [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$members
      set here [[lindex $members end] getLocation]
    }
  }
  lappend order {*}[lindex $last_unit 2]
  return $order
}

proc leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { $previous != "" && $leaf != $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# The TX launch flops are dont_touch, which is lifted for the move only, as
# clock_prepare.tcl does for the tx_clk inverter.
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept_inst
  $net setDoNotTouch $kept_net
}

# Stitching

set changes_before 0
set changes_after 0
set emptied {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set flops [lindex $chains $chain]
  set input_net [[[lindex $flops 0] findITerm SI] getNet]

  set start [[lindex $flops 0] getLocation]
  set order [reorder $flops $start]
  incr changes_before [leaf_changes $flops]
  incr changes_after [leaf_changes $order]

  foreach flop $flops {
    set si [$flop findITerm SI]
    set old_net [$si getNet]
    set driver [driver_of $old_net]
    if { $driver != "NULL" && [is_transparent [$driver getInst]] } {
      lappend emptied [[$driver getInst] getName]
    }
  }
  set previous $input_net
  foreach flop $order {
    reconnect [$flop findITerm SI] $previous
    set previous [scan_source $flop]
  }
  puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Repeaters that served only the old scan links
set removed 0
while { [llength $emptied] } {
  set emptied [lassign $emptied name]
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst isDoNotTouch] } {
    continue
  }
  set output_net [[output_of $inst] getNet]
  if { $output_net != "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]) } {
    continue
  }
  set input_net [[input_of $inst] getNet]
  odb::dbInst_destroy $inst
  if { $output_net != "NULL" } {
    odb::dbNet_destroy $output_net
  }
  incr removed
  if { $input_net == "NULL" } {
    continue
  }
  set driver [driver_of $input_net]
  if { $driver != "NULL" && [is_transparent [$driver getInst]] } {
    lappend emptied [[$driver getInst] getName]
  }
}
puts "scan: leaf changes along the chains $changes_before before and $changes_after after, $removed scan repeaters removed"

source [file join [file dirname [info script]] clock_finish.tcl]
