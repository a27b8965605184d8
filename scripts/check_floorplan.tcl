# Floorplan and scan check of a placed DEF against our targets and the flow's settings

set utilization_limit 52.0
set aspect_target 2.0
set macro_keepout $::env(MACRO_ROWS_HALO_X)
set pin_dir [file join [file dirname [info script]] .. flow pins]
set limits_file [file join [file dirname [info script]] .. signoff cxl_llr.limits.toml]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc report { ok item message } {
  global failures
  if { $ok } {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc area_of { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# Outline and utilization

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr { $core_width / $core_height }]
report [expr { abs($aspect - $aspect_target) < 0.01 * $aspect_target }] outline \
  [format "core %.2f x %.2f um, aspect %.3f, long edge south" $core_width $core_height $aspect]

set macros {}
set used 0.0
foreach inst [$block getInsts] {
  set used [expr { $used + [area_of [$inst getMaster]] }]
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set utilization [expr { 100.0 * $used / ($core_width * $core_height) }]
# The outline is frozen since release 1.0, so the specification's 52% is a
# ceiling and no lower bound applies.
report [expr { $utilization <= $utilization_limit }] utilization \
  [format "%.1f%% of the core (cells, taps and macros), limit %.1f" $utilization $utilization_limit]

# Macro orientation and pin edges. In R0 every pin of these macros is on the
# west edge, so the orientation tells which way the pins face.

proc pin_side { inst } {
  return [expr { [$inst getOrient] in {MY R180} ? "east" : "west" }]
}

proc box_of { inst } {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set by_master [dict create]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  report [expr { $orient in {R0 MX MY R180} }] "macro orientation" "$name $orient"
  lassign [box_of $inst] x0 y0 x1 y1
  set facing_edge [expr { [pin_side $inst] == "east" ? [lindex $core_box 2] - $x1 : $x0 - [lindex $core_box 0] }]
  report [expr { $facing_edge > 5.0 }] "macro pin edge" \
    [format "%s faces %s with %.1f um to the core edge" $name [pin_side $inst] $facing_edge]
  dict lappend by_master [[$inst getMaster] getName] $inst
}

set replay [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } \
  [dict get $by_master fakeram7_64x256]]
lassign $replay west_ram east_ram
report [expr { [pin_side $west_ram] == "east" && [pin_side $east_ram] == "west" }] "replay channel" \
  "[$west_ram getName] and [$east_ram getName] face each other"
set channel_x0 [lindex [box_of $west_ram] 2]
set channel_x1 [lindex [box_of $east_ram] 0]
set channel_floor [expr { min([lindex [box_of $west_ram] 1], [lindex [box_of $east_ram] 1]) }]
set side_ram [lindex [dict get $by_master fakeram7_64x21] 0]
lassign [box_of $side_ram] x0 y0 x1 y1
set pin_x [expr { [pin_side $side_ram] == "east" ? $x1 : $x0 }]
set centre [expr { 0.5 * ($channel_x0 + $channel_x1) }]
report [expr { $x0 >= $channel_x0 && $x1 <= $channel_x1 && $y1 <= $channel_floor && $channel_floor - $y1 < 5.0
               && abs($pin_x - $centre) < abs(($x0 + $x1 - $pin_x) - $centre) }] "channel mouth" \
  [format "%s at x %.1f to %.1f below the channel %.1f to %.1f, pins toward its centre" \
    [$side_ram getName] $x0 $x1 $channel_x0 $channel_x1]

# Keep-outs: no row and no cell within the keep-out of a macro, and a
# density cap along every pin edge. The caps steer global placement only, so
# they are read from the DEF of that stage.

set guide [open $::env(GUIDE_DEF) r]
set guide_text [read $guide]
close $guide
regexp {UNITS DISTANCE MICRONS (\d+)} $guide_text -> guide_units
set density_caps {}
foreach {-> density x0 y0 x1 y1} [regexp -all -inline \
    {PLACEMENT \+ PARTIAL ([\d.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $guide_text] {
  lappend density_caps [lmap value [list $x0 $y0 $x1 $y1] { expr { double($value) / $guide_units } }]
}

set keepout_faults {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set halo [list [expr { $x0 - $macro_keepout + 0.01 }] [expr { $y0 - $macro_keepout + 0.01 }] \
    [expr { $x1 + $macro_keepout - 0.01 }] [expr { $y1 + $macro_keepout - 0.01 }]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [microns [$box xMin]] < [lindex $halo 2] && [microns [$box xMax]] > [lindex $halo 0]
         && [microns [$box yMin]] < [lindex $halo 3] && [microns [$box yMax]] > [lindex $halo 1] } {
      lappend keepout_faults "row [$row getName] at [$inst getName]"
    }
  }
  set side [pin_side $inst]
  set zone_found 0
  foreach cap $density_caps {
    lassign $cap bx0 by0 bx1 by1
    if { $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01
         && (($side == "east" && abs($bx0 - $x1) < 4.0) || ($side == "west" && abs($bx1 - $x0) < 4.0)) } {
      set zone_found 1
    }
  }
  if { !$zone_found } {
    lappend keepout_faults "no hold-buffer zone along the pins of [$inst getName]"
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  lassign [box_of $inst] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if { $cx0 < $x1 + $macro_keepout - 0.01 && $cx1 > $x0 - $macro_keepout + 0.01
         && $cy0 < $y1 + $macro_keepout - 0.01 && $cy1 > $y0 - $macro_keepout + 0.01 } {
      lappend keepout_faults "cell [$inst getName] at [$macro getName]"
    }
  }
}
report [expr { [llength $keepout_faults] == 0 }] "macro keep-outs" \
  "[format %.2f $macro_keepout] um around [llength $macros] macros, [llength $keepout_faults] faults [lrange $keepout_faults 0 4]"

# Pin sides and order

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

foreach edge {south north} {
  set names [read_pin_order [file join $pin_dir $edge.txt]]
  set edge_y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
  set faults {}
  set previous_x -1
  set previous_layer ""
  set xs {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      lappend faults "$name missing"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [$box yMin] != $edge_y && [$box yMax] != $edge_y } {
      lappend faults "$name off the $edge edge"
    }
    if { $x <= $previous_x } {
      lappend faults "$name out of order"
    }
    if { $layer ni {M5 M7} || $layer == $previous_layer } {
      lappend faults "$name on $layer"
    }
    set previous_x $x
    set previous_layer $layer
    lappend xs $x
  }
  set spread [expr { [llength $xs] ? [microns [expr { [lindex $xs end] - [lindex $xs 0] }]] / [microns [$die dx]] : 0 }]
  if { $spread < 0.95 } {
    lappend faults [format "pins cover %.0f%% of the edge" [expr { 100 * $spread }]]
  }
  report [expr { [llength $faults] == 0 }] "pins $edge" \
    "[llength $names] pins in order on M5 and M7, [llength $faults] faults [lrange $faults 0 4]"
}

# Routing layers: the flow's signal layers and the grid against the limits

set limits [open $limits_file r]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
if { [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level } {
  lappend layer_faults "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) above $top_layer"
}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { $type in {POWER GROUND} && [[$box getTechLayer] getName] != $top_supply_layer } {
        lappend layer_faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
      if { $type ni {POWER GROUND} && $level > $top_level } {
        lappend layer_faults "pin [$bterm getName] above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    set stripes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getWireShapeType] == "STRIPE" } {
          dict incr stripes [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer {M8 M9} {
      if { ![dict exists $stripes $layer] } {
        lappend layer_faults "[$net getName] has no $layer straps"
      }
    }
    foreach layer {M6 M7} {
      if { [dict exists $stripes $layer] } {
        lappend layer_faults "[$net getName] has straps on the signal layer $layer"
      }
    }
  }
}
report [expr { [llength $layer_faults] == 0 }] "routing layers" \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (limit $top_layer), supply pins on $top_supply_layer, [llength $layer_faults] faults [lrange $layer_faults 0 4]"

# Scan chains: walk each chain from scan_in to scan_out through SI pins and
# the flops' QN, and trace every flop's clock to its functional clock port.

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL" }]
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

proc ports_behind { net } {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set driver [driver_of $net]
  if { $ports == {} && $driver != "NULL" && [is_transparent [$driver getInst]] } {
    set ports [ports_behind [[single_input [$driver getInst]] getNet]]
  }
  return $ports
}

proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set ports {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend ports {*}[ports_behind [$iterm getNet]]
      }
    }
    if { "scan_clk" in $ports } {
      return [lindex [lsearch -all -inline -not -regexp $ports {^scan_}] 0]
    }
    set input [single_input $inst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_transparent $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ports_through_buffers { net } {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_transparent $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend ports {*}[ports_through_buffers [$output getNet]]
        }
      }
    }
  }
  return $ports
}

set expected_clock [dict create 0 rx_clk 1 hclk]
for { set chain 2 } { $chain < 16 } { incr chain } {
  dict set expected_clock $chain core_clk
}
set chained [dict create]
set chain_faults {}
set lengths {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set last ""
  set ended 0
  while { $count <= 100000 } {
    if { "scan_out\[$chain\]" in [ports_through_buffers $net] } {
      set ended 1
      break
    }
    set next ""
    foreach load [loads_through_buffers $net] {
      if { [[$load getMTerm] getName] == "SI" } {
        set next [$load getInst]
      }
    }
    if { $next == "" } {
      break
    }
    set name [$next getName]
    if { [dict exists $chained $name] } {
      lappend chain_faults "$name twice"
      break
    }
    dict set chained $name $chain
    set clock [clock_port [[$next findITerm CLK] getNet]]
    if { $clock != [dict get $expected_clock $chain] } {
      lappend chain_faults "$name on $clock in chain $chain"
    }
    if { [string match *first_stage* $last] && [string map {first_stage second_stage} $last] != $name } {
      lappend chain_faults "first stage $last followed by $name"
    }
    set last $name
    set net [[$next findITerm QN] getNet]
    incr count
  }
  if { !$ended } {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if { [string match *first_stage* $last] } {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $count
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $chained [$inst getName]] } {
      lappend chain_faults "[$inst getName] in no chain"
    }
  }
}
report [expr { [llength $chain_faults] == 0 }] "scan chains" \
  "16 chains of $lengths flops, $scan_flops scan flops, [llength $chain_faults] faults [lrange $chain_faults 0 4]"

set enable_net [[$block findBTerm scan_en] getNet]
set enables [loads_through_buffers $enable_net]
set direct [llength [$enable_net getITerms]]
set scan_enables [llength [lmap load $enables { expr { [[$load getMTerm] getName] == "SE" ? $load : [continue] } }]]
report [expr { $direct <= 40 && $scan_enables >= $scan_flops }] "scan enable tree" \
  "scan_en drives $direct cells and reaches [llength $enables] enables through buffers"

puts "check_floorplan: $failures failed"
if { $failures } {
  exit 1
}
