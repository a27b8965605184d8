# Every M2 rail of VDD and VSS must have a via up at most two strap pitches
# apart, and at most one pitch from a free end.

set db_file $::env(RAIL_DB)
set strap_pitch $::env(RAIL_STRAP_PITCH)
set report_file $::env(RAIL_REPORT)

if { [file extension $db_file] == ".def" } {
  foreach lef $::env(RAIL_LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um { value } {
  return [format %.3f [expr { double($value) / $::units }]]
}

set report [open $report_file w]
set failures 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "rail vias: no net $net_name"
  }

  # Rails and the vias that leave M2 upward, by rail centre line
  array unset rails
  array unset vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [$box isVia] } {
        set bottom ""
        foreach via_box [$box getViaBoxes] {
          set layer [$via_box getTechLayer]
          if { [$layer getType] == "ROUTING" && ($bottom == "" || [$layer getRoutingLevel] < [$bottom getRoutingLevel]) } {
            set bottom $layer
          }
        }
        if { $bottom != "" && [$bottom getName] == "M2" } {
          lappend vias($y) [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      } elseif { [[$box getTechLayer] getName] == "M2" && [$box getDY] < [$box getDX] } {
        lappend rails($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set rail_count 0
  set via_count 0
  foreach y [array names rails] {
    set positions [expr { [info exists vias($y)] ? [lsort -integer $vias($y)] : {} }]
    foreach piece $rails($y) {
      lassign $piece x0 x1
      incr rail_count
      set inside {}
      foreach x $positions {
        if { $x >= $x0 && $x <= $x1 } {
          lappend inside $x
        }
      }
      incr via_count [llength $inside]

      # Stretches between vias, and from each end to its nearest via
      set limit [expr { 2 * $strap_pitch * $units }]
      set end_limit [expr { $strap_pitch * $units }]
      set faults {}
      if { [llength $inside] == 0 } {
        lappend faults "no via on [um [expr { $x1 - $x0 }]] um"
      } else {
        if { [lindex $inside 0] - $x0 > $end_limit } {
          lappend faults "[um [expr { [lindex $inside 0] - $x0 }]] um from its west end to a via"
        }
        if { $x1 - [lindex $inside end] > $end_limit } {
          lappend faults "[um [expr { $x1 - [lindex $inside end] }]] um from its east end to a via"
        }
        set previous {}
        foreach x $inside {
          if { $previous != "" && $x - $previous > $limit } {
            lappend faults "[um [expr { $x - $previous }]] um without a via, x [um $previous] to [um $x]"
          }
          set previous $x
        }
      }
      if { $faults == {} } {
        continue
      }
      incr failures
      puts $report "FAIL $net_name rail y [um $y] x [um $x0] to [um $x1]: [join $faults {; }]"
    }
  }
  puts $report "$net_name: $rail_count rail pieces on M2, $via_count vias up"
  if { $rail_count == 0 } {
    incr failures
    puts $report "FAIL $net_name: no rails on M2"
  }
}
close $report

set fp [open $report_file]
puts [read $fp]
close $fp
if { $failures > 0 } {
  puts "FAIL rail vias: $failures rail pieces"
  exit 1
}
puts "PASS rail vias"
