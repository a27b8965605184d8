# Before legalization

# The density caps of the pin-side zones and the south strip steer global
# placement only. Legalization would count every tap under them as
# misplaced, so they are removed here.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "legalize: $removed density caps removed"

# South strip

# Port buffering came after the floorplan, so its buffers join the strip
# here. The lane registers and their repeaters are then put right above
# their own pins, which evens out the wires to the PHY pins within a lane.
# Legalization takes them to the nearest free sites.
source [file join [file dirname [info script]] port_registers.tcl]
set block [ord::get_db_block]
set region [$block findRegion south_strip]
set joined 0
foreach inst [south_strip_cells] {
  if { [$inst getRegion] == "NULL" } {
    $region addInst $inst
    incr joined
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_bottom [[$block getCoreArea] yMin]
set moved 0
set index 0
foreach entry [south_port_cells] {
  lassign $entry port registers repeaters
  if { ![regexp {^(rx|tx)_(lane\d|valid)} $port] } {
    continue
  }
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set offsets [concat [lmap inst $repeaters { expr { $index % 2 } }] [lmap inst $registers { expr { 2 + $index % 6 } }]]
  foreach inst [concat $repeaters $registers] offset $offsets {
    $inst setLocation [expr { $pin_x - [[$inst getMaster] getWidth] / 2 }] \
      [expr { $strip_bottom + $offset * $row_height }]
    incr moved
  }
  incr index
}
puts "legalize: $joined port buffers joined the south strip, $moved lane cells put above their pins"

# Reset port buffers
# Timing repair after the tree may take a reset port's own buffer out, and the
# pin then meets a synchronizer's gate directly, which sign-off refuses. The
# cells that the reset pins drive here are their port buffers, kept as they are.
set kept 0
foreach port {core_rst_n rx_rst_n hresetn} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
    incr kept
  }
}
puts "legalize: $kept reset port buffers kept"

# The scan_en leaves were placed at their loads before global placement, and
# the lane registers have just moved. Each leaf and trunk goes back to the
# middle of its loads, or the far enables miss the slew limit.
proc load_centre { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

foreach pattern {scan_enable_leaf_* scan_enable_trunk_*} {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      $inst setLocation {*}[load_centre $inst]
    }
  }
}

# Synchronized reset trees
source [file join [file dirname [info script]] reset_trees.tcl]
