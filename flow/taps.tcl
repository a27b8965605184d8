# Well taps and end caps

set tap_master $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short row pieces beside the macros can be left without a tap. Every site
# must lie within 30 um of a tap in its own row, so such pieces get a tap at
# their middle.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr { round(28.0 * $units) }]
set master [[ord::get_db] findMaster $tap_master]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tap_master } {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set covered {}
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach {x0 x1} [dict get $taps_by_row [$box yMin]] {
      lappend covered [list [expr { $x0 - $reach }] [expr { $x1 + $reach }]]
    }
  }
  set from [$box xMin]
  set gaps {}
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if { $x0 > $from } {
      lappend gaps [list $from [expr { min($x0, [$box xMax]) }]]
    }
    set from [expr { max($from, $x1) }]
  }
  if { $from < [$box xMax] } {
    lappend gaps [list $from [$box xMax]]
  }
  foreach gap $gaps {
    lassign $gap x0 x1
    if { $x1 <= $x0 } {
      continue
    }
    set x [expr { [$box xMin] + (($x0 + $x1) / 2 - [$box xMin]) / $site_width * $site_width }]
    set tap [odb::dbInst_create $block $master "TAP_ROW_[$row getName]_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $added added in row pieces that tapcell left without one"
