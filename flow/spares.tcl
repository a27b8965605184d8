# Spare cells for metal-only changes

# Clusters sit among the flops of the units that they serve, most of them in
# the control logic and the registers that software sees. A cluster is placed
# near the median flop of its share of the unit, the unit cut into shares of
# equal flop count from west to east. Spare cells are fixed (FIRM) where they
# are put, so that placement, legalization and repair leave them there.

# The flow sources its hooks inside a procedure, so what the procedures
# below share is global.
global spare_rows spare_ties spare_vt spare_tie_fanout
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# cell mix of one cluster
set control_mix {
  SDFHx1 2 NAND2x1 4 NOR2x1 4 AOI21x1 2 OAI21x1 2 AOI22x1 1 OAI22x1 1
  XOR2x1 1 XNOR2x1 1 INVx1 4 BUFx2 2 HB1xp67 1 HB2xp67 1
}
set datapath_mix {
  SDFHx1 1 NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 INVx1 2 BUFx2 1 HB1xp67 1
}

# unit, its flops, flops left out, clusters, mix
set spare_groups {
  {registers  registers.*      {}                    4 control}
  {bridge     ahb_slave.*      {}                    1 control}
  {sequence   seq_controller.* {}                    3 control}
  {tracker    tracker.*        tracker.records.*     3 control}
  {request    request_port.*   {}                    3 control}
  {packer     packer.*         {}                    3 control}
  {replay     replay_buffer.*  replay_buffer.ram.*   1 control}
  {assembler  flit_assembler.* {}                    2 datapath}
  {gearbox    tx_gearbox.*     {}                    2 datapath}
  {tx_crc     tx_crc.*         {}                    1 datapath}
  {rx_crc     rx_crc.*         {}                    1 datapath}
  {elastic    elastic_buffer.* {}                    1 datapath}
  {lanes      lane_capture.*   {}                    1 datapath}
  {unpacker   slot_unpacker.*  {}                    1 datapath}
  {select     tx_select.*      {}                    1 datapath}
  {launch     tx_launch.*      {}                    1 datapath}
}
set spare_vt R
set spare_tie_fanout 10

# Spare flops take the clock of the register file's flops, the core clock
# ahead of every gate, and the scan enable of the other scan flops.
set reference [$block findInst {registers.acknowledge_toggle$_DFF_P_}]
if { $reference == "NULL" } {
  error "spares: no registers.acknowledge_toggle flop to take the core clock from"
}
set core_clock_net [[$reference findITerm CLK] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Free sites: every row with the intervals that fixed cells and macros,
# blockages (the macros' keep-outs among them) and the south strip take
set taken {}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box [[$block findRegion south_strip] getBoundaries] {
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set intervals {}
  foreach area $taken {
    lassign $area x0 y0 x1 y1
    if { $y0 < [$box yMax] && $y1 > [$box yMin] } {
      lappend intervals [list $x0 $x1]
    }
  }
  lappend spare_rows [list $row [$box yMin] $intervals]
}

proc row_free { intervals x0 x1 } {
  foreach interval $intervals {
    if { $x0 < [lindex $interval 1] && $x1 > [lindex $interval 0] } {
      return 0
    }
  }
  return 1
}

# Nearest free sites to a point, searched over the rows within 60 of it
proc place_spare { inst target_x target_y } {
  global spare_rows
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  set index 0
  foreach entry $spare_rows {
    lassign $entry row y intervals
    set dy [expr { abs($y - $target_y) }]
    if { $dy > 60 * [[$row getSite] getHeight] || $dy >= $best_cost } {
      incr index
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set sites [$row getSiteCount]
    set center [expr { round(double($target_x - $origin) / $site) }]
    for { set step 0 } { $step < $sites } { incr step } {
      if { $dy + $step * $site >= $best_cost } {
        break
      }
      foreach column [list [expr { $center - $step }] [expr { $center + $step }]] {
        set x [expr { $origin + $column * $site }]
        if { $column < 0 || $x + $width > [[$row getBBox] xMax] } {
          continue
        }
        if { [row_free $intervals $x [expr { $x + $width }]] } {
          set cost [expr { $dy + abs($x - $target_x) }]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best [list $index $x]
          }
        }
      }
    }
    incr index
  }
  if { $best == {} } {
    error "spares: no free sites near [$inst getName]"
  }
  lassign $best index x
  lassign [lindex $spare_rows $index] row y intervals
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend intervals [list $x [expr { $x + $width }]]
  lset spare_rows $index 2 $intervals
}

# Tie cells, one for every few inputs, each next to the inputs it ties
proc tie_input { iterm cluster } {
  global spare_ties spare_vt spare_tie_fanout
  set block [ord::get_db_block]
  if { ![dict exists $spare_ties $cluster] || [lindex [dict get $spare_ties $cluster] 1] >= $spare_tie_fanout } {
    set count [expr { [dict exists $spare_ties $cluster] ? [lindex [dict get $spare_ties $cluster] 2] + 1 : 0 }]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt] "${cluster}_tie_$count"]
    set net [odb::dbNet_create $block "${cluster}_tie_${count}_low"]
    [$tie findITerm L] connect $net
    lassign [[$iterm getInst] getLocation] x y
    place_spare $tie $x $y
    dict set spare_ties $cluster [list $net 0 $count]
  }
  lassign [dict get $spare_ties $cluster] net fanout count
  $iterm connect $net
  dict set spare_ties $cluster [list $net [expr { $fanout + 1 }] $count]
}

# Clusters
set spare_ties [dict create]
set spare_count 0
set spare_area 0
foreach group $spare_groups {
  lassign $group unit pattern excluded clusters mix_name
  set mix [set ${mix_name}_mix]

  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string match $pattern $name] && ($excluded == {} || ![string match $excluded $name])
         && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y]
    }
  }
  if { [llength $flops] < $clusters } {
    error "spares: unit $unit has [llength $flops] flops for $clusters clusters"
  }
  set flops [lsort -integer -index 0 $flops]

  for { set number 0 } { $number < $clusters } { incr number } {
    set share [lrange $flops [expr { $number * [llength $flops] / $clusters }] \
      [expr { ($number + 1) * [llength $flops] / $clusters - 1 }]]
    set middle [expr { [llength $share] / 2 }]
    set target_x [lindex [lsort -integer -index 0 $share] $middle 0]
    set target_y [lindex [lsort -integer -index 1 $share] $middle 1]
    set cluster "spare_${unit}_$number"

    foreach {cell count} $mix {
      set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
      if { $master == "NULL" } {
        error "spares: no master ${cell}_ASAP7_75t_$spare_vt"
      }
      for { set index 0 } { $index < $count } { incr index } {
        set name "${cluster}_[string tolower [regsub {x[0-9p]+$} $cell {}]]_$index"
        set inst [odb::dbInst_create $block $master $name]
        place_spare $inst $target_x $target_y
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $core_clock_net }
            SE { $iterm connect $scan_enable_net }
            SI { }
            default { tie_input $iterm $cluster }
          }
        }
        if { ![$master isSequential] } {
          $inst setDoNotTouch 1
        }
        incr spare_count
        set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
      }
    }
  }
}

# Tie cells and their nets stay as they are, like the gates they tie
set tie_count 0
foreach inst [$block getInsts] {
  if { [string match spare_*_tie_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm L] getNet] setDoNotTouch 1
    set master [$inst getMaster]
    set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
    incr tie_count
  }
}
puts [format "spares: %d cells and %d tie cells, %.1f um2" $spare_count $tie_count \
  [expr { double($spare_area) / $units / $units }]]
