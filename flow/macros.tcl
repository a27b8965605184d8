# Macro placement, pin-side zones and the south strip

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $units }]
set core_y0 [expr { double([$core yMin]) / $units }]
set core_x1 [expr { double([$core xMax]) / $units }]
set core_y1 [expr { double([$core yMax]) / $units }]
set core_width [expr { $core_x1 - $core_x0 }]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count { names count master_name } {
  if { [llength $names] != $count } {
    error "macros: expected $count of $master_name, found [llength $names]"
  }
}

proc pin_x { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr { 0.5 * ([$box xMin] + [$box xMax]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Snap to the site and row grid of the core, so that halos and row cuts line up
proc snap { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

# Distance in um from the middle of a macro's pin column to the nearest M5
# track. The M4 pins are 0.024 um wide at the M4 pitch, and where an M5 track
# crosses them the router reaches for them from above and breaks the M4
# end-of-line rules against the neighbouring pins.
proc pin_track_distance { name x orientation } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[$block findInst $name] getMaster]
  set width [expr { double([$master getWidth]) / $units }]
  set pin_x [expr { $orientation == "MY" ? $x + $width - 0.012 : $x + 0.012 }]
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M5]] getGridX]
  set origin [expr { double([lindex $tracks 0]) / $units }]
  set pitch [expr { double([lindex $tracks 1] - [lindex $tracks 0]) / $units }]
  set phase [expr { fmod($pin_x - $origin, $pitch) }]
  return [expr { min($phase, $pitch - $phase) }]
}

proc put_macro { name x y orientation } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [expr { double([$site getWidth]) / $units }]
  set x [snap $x [expr { double([$core xMin]) / $units }] $site_width]

  # Step by whole sites, inwards from the core edge, until the pins lie
  # halfway between M5 tracks or near it.
  set width [expr { double([[[$block findInst $name] getMaster] getWidth]) / $units }]
  set direction [expr { $x + $width + 8 * $site_width > double([$core xMax]) / $units ? -1 : 1 }]
  for { set step 0 } { $step < 8 } { incr step } {
    if { [pin_track_distance $name $x $orientation] >= 0.018 } {
      break
    }
    set x [expr { $x + $direction * $site_width }]
  }
  # Every eighth row (2.16 um) also lies on the M4 track grid (0.048 um),
  # where the macros' M4 pins must sit to be reached by the router.
  set y [snap $y [expr { double([$core yMin]) / $units }] [expr { 8 * double([$site getHeight]) / $units }]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts "macro: $name [[$inst getMaster] getName] at [format {%.3f %.3f} $x $y] $orientation"
}

set eb_rams [macros_of fakeregfile_64x64]
set replay_rams [macros_of fakeram7_64x256]
set replay_side [macros_of fakeram7_64x21]
set tracker [macros_of fakeregfile_128x64]
expect_count $eb_rams 4 fakeregfile_64x64
expect_count $replay_rams 2 fakeram7_64x256
expect_count $replay_side 1 fakeram7_64x21
expect_count $tracker 1 fakeregfile_128x64

# Every pin of these macros is on the west edge in R0. MY turns the pins to
# the east, and nothing is rotated.

# South strip of port registers, then the elastic buffers. Each register file
# starts at the west end of its lane pair's pins and faces east over them.
set south_strip 10.8
set eb_bottom [expr { $core_y0 + $south_strip + 5.4 }]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set lane [expr { 2 * $pair }]
  set x [expr { max($core_x0, [pin_x "rx_lane$lane\[0\]"] - 1.0) }]
  put_macro [lindex $eb_rams $pair] $x $eb_bottom MY
}

# Replay RAMs along the north edge, pins facing each other across the channel
set channel_width 30.0
set channel_centre [expr { $core_x0 + 0.42 * $core_width }]
set replay_width 33.25
set replay_height 46.8
set replay_bottom [expr { $core_y1 - $replay_height }]
put_macro [lindex $replay_rams 0] [expr { $channel_centre - 0.5 * $channel_width - $replay_width }] $replay_bottom MY
put_macro [lindex $replay_rams 1] [expr { $channel_centre + 0.5 * $channel_width }] $replay_bottom R0

# The 64x21 sits at the south mouth of the channel, its pins towards the
# channel's centre line.
set side_width 5.51
set side_height 11.2
put_macro [lindex $replay_side 0] $channel_centre [expr { $replay_bottom - 1.08 - $side_height }] R0

# Tracker flush with the east edge, pins west towards the unpacker and packer
set tracker_width 8.36
set tracker_height 33.6
set tracker_bottom [expr { $core_y0 + 0.45 * ($core_y1 - $core_y0) - 0.5 * $tracker_height }]
put_macro [lindex $tracker 0] [expr { $core_x1 - $tracker_width }] $tracker_bottom R0

# no two macros closer than the rows' keep-out
set boxes {}
foreach name [concat $eb_rams $replay_rams $replay_side $tracker] {
  set box [[$block findInst $name] getBBox]
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      error "macros: $name overlaps $other_name; the core is too small for this floorplan"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs and pin-side zones. Cells may fill only part of a zone, so that
# about five hold buffers per macro input find room next to the pins after
# the clock tree. The tracker also gets a clear routing gap along its pins.
# All of these steer global placement only: the blockages are soft, and the
# density caps are dropped before legalization (flow/legalize.tcl).
set zone_width 6.48
set zone_density 60
set tracker_gap 2.16
set row_keepout $::env(MACRO_ROWS_HALO_X)

proc pin_edge_x { inst } {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if { [$inst getOrient] == "MY" } {
    return [list east [expr { double([$box xMax]) / $units }]]
  }
  return [list west [expr { double([$box xMin]) / $units }]]
}

foreach name [concat $eb_rams $replay_rams $replay_side $tracker] {
  set inst [$block findInst $name]
  set box [$inst getBBox]

  # keep-out, as the rows that the taps step cuts
  create_blockage -soft -region [list \
    [expr { max($core_x0, double([$box xMin]) / $units - $row_keepout) }] \
    [expr { max($core_y0, double([$box yMin]) / $units - $row_keepout) }] \
    [expr { min($core_x1, double([$box xMax]) / $units + $row_keepout) }] \
    [expr { min($core_y1, double([$box yMax]) / $units + $row_keepout) }]]

  set y0 [expr { double([$box yMin]) / $units }]
  set y1 [expr { double([$box yMax]) / $units }]
  lassign [pin_edge_x $inst] side edge
  set gap [expr { $name == [lindex $tracker 0] ? $tracker_gap : 0.0 }]
  set sign [expr { $side == "east" ? 1 : -1 }]
  set gap_edge [expr { $edge + $sign * ($row_keepout + $gap) }]
  set zone_edge [expr { $gap_edge + $sign * $zone_width }]
  if { $gap > 0 } {
    create_blockage -soft -region [list [expr { min($edge, $gap_edge) }] $y0 [expr { max($edge, $gap_edge) }] $y1]
  }
  create_blockage -region [list [expr { min($gap_edge, $zone_edge) }] $y0 \
    [expr { max($gap_edge, $zone_edge) }] $y1] -max_density $zone_density
}

# The flit assembler gathers the read data of all four register files east
# of the row. Cells that the placer puts in the gap west of the last one,
# beyond the pin zone of the third, send their nets back and forth over it,
# where M6 is the only horizontal layer. The gap is capped low.
set gap_density 20
set third [[$block findInst [lindex $eb_rams 2]] getBBox]
set last [[$block findInst [lindex $eb_rams 3]] getBBox]
create_blockage -region [list \
  [expr { double([$third xMax]) / $units + $row_keepout + $zone_width }] [expr { double([$last yMin]) / $units }] \
  [expr { double([$last xMin]) / $units - $row_keepout }] [expr { double([$last yMax]) / $units }]] \
  -max_density $gap_density

# The lane and transaction buses all converge on the south strip, so its cell
# density is capped to leave room for their wires.
set strip_density 60
create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr { $core_y0 + $south_strip }]] \
  -max_density $strip_density

# The port registers and their repeaters are kept in the strip, where the
# placer draws each to its own pin.
source [file join [file dirname [info script]] port_registers.tcl]
set strip_cells [south_strip_cells]
set strip_region [odb::dbRegion_create $block south_strip]
odb::dbBox_create $strip_region [$core xMin] [$core yMin] [$core xMax] \
  [expr { [$core yMin] + round($south_strip * $units) }]
foreach inst $strip_cells {
  $strip_region addInst $inst
}
puts "macros: [llength $strip_cells] port registers and repeaters kept in the south strip"
