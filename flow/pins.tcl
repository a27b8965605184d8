# Pin placement from the order files in flow/pins

proc read_pin_order { path } {
  set names {}
  set file [open $path r]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $file
  return $names
}

proc nearest_track { block layer_name position } {
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set index [lsearch -integer -sorted -bisect $tracks $position]
  if { $index < 0 } {
    return [lindex $tracks 0]
  }
  set below [lindex $tracks $index]
  set above [lindex $tracks [expr { min($index + 1, [llength $tracks] - 1) }]]
  return [expr { $position - $below <= $above - $position ? $below : $above }]
}

# Pins go over the whole edge at an even pitch, alternately on M5 and M7, so
# that neighbours on one layer stand two pitches apart.
proc place_edge_pins { edge names } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set corner_margin [expr { round(1.0 * $units) }]
  set start [expr { [$die xMin] + $corner_margin }]
  set span [expr { [$die dx] - 2 * $corner_margin }]
  set pitch [expr { double($span) / [llength $names] }]
  set y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
  set layers {M5 M7}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % 2 }]]
    set x [nearest_track $block $layer [expr { round($start + ($index + 0.5) * $pitch) }]]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, pitch [format %.3f [expr { $pitch / $units }]] um"
}

set pin_dir [file join [file dirname [info script]] pins]
set south_pins [read_pin_order [file join $pin_dir south.txt]]
set north_pins [read_pin_order [file join $pin_dir north.txt]]

# every port exactly once
set listed [concat $south_pins $north_pins]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    lappend ports [$bterm getName]
  }
}
set missing [lmap port $ports { expr { [lsearch -exact $listed $port] < 0 ? $port : [continue] } }]
set unknown [lmap name $listed { expr { [lsearch -exact $ports $name] < 0 ? $name : [continue] } }]
if { [llength $missing] || [llength $unknown] || [llength [lsort -unique $listed]] != [llength $listed] } {
  error "pin order files do not match the ports: missing {[lrange $missing 0 9]}, unknown {[lrange $unknown 0 9]}"
}

place_edge_pins south $south_pins
place_edge_pins north $north_pins
