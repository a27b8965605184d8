# Scan chain stitching by location, and the scan_en buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# The flow skips its own first placement when every pin is fixed, and ours
# are, so a rough one here gives the flops their places.
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    incr cells
    if { [$inst isPlaced] } {
      incr placed
    }
  }
}
if { $placed < $cells / 2 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY) -overflow 0.3
}

# Spare flops are in place before stitching, so that they join the chains
source [file join [file dirname [info script]] spares.tcl]

# Clock domains. A flop's clock is traced back through buffers, inverters and
# clock gates to the scan clock mux at the root, or to a port, and named
# after the functional clock port that feeds it.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc port_of { net } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc clock_source { net } {
  global clock_source_of
  set start [$net getName]
  if { [info exists clock_source_of($start)] } {
    return $clock_source_of($start)
  }
  set source ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set port [port_of $net]
    if { $port != "" } {
      set source $port
      break
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    set ports {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
        set port [port_of [$iterm getNet]]
        if { $port != "" } {
          lappend ports $port
        }
      }
    }
    if { [lsearch -exact $ports scan_clk] >= 0 } {
      set source [lindex [lsearch -all -inline -not -regexp $ports {^scan_}] 0]
      break
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set clock_source_of($start) $source
  return $source
}

set chain_of_clock {rx_clk 0 hclk 1 core_clk 2}
set core_chains 14

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Each synchronizer's first stage is followed in its chain by its own second
# stage, so that a chain never ends on a first stage and the first stage's
# output goes nowhere else.
set units_by_clock [dict create]
foreach inst $flops {
  set name [$inst getName]
  if { [string match *second_stage* $name] } {
    set first [$block findInst [string map {second_stage first_stage} $name]]
    if { $first != "NULL" && [string match SDF* [[$first getMaster] getName]] } {
      continue
    }
  }
  set members [list $inst]
  if { [string match *first_stage* $name] } {
    set second [$block findInst [string map {first_stage second_stage} $name]]
    if { $second == "NULL" } {
      error "scan: no second stage for $name"
    }
    lappend members $second
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chain_of_clock $clock] } {
    error "scan: $name is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend units_by_clock $clock [list $x $y $members]
}

# A chain goes down the west half of its area and back up the east half, in
# bands of 20 rows, so both of its ends lie near the scan pins on the north
# edge.
set ::scan_band [expr { round(5.4 * $units) }]

proc bands { units descending } {
  set band $::scan_band
  set by_band [dict create]
  foreach unit $units {
    dict lappend by_band [expr { [lindex $unit 1] / $band }] $unit
  }
  set order {}
  set west_first 1
  foreach key [lsort -integer {*}[expr { $descending ? "-decreasing" : "-increasing" }] [dict keys $by_band]] {
    set sorted [lsort -integer -index 0 {*}[expr { $west_first ? "-increasing" : "-decreasing" }] [dict get $by_band $key]]
    lappend order {*}$sorted
    set west_first [expr { !$west_first }]
  }
  return $order
}

proc u_order { units } {
  set sorted [lsort -integer -index 0 $units]
  set half [expr { [llength $sorted] / 2 }]
  set order [concat [bands [lrange $sorted 0 [expr { $half - 1 }]] 1] [bands [lrange $sorted $half end] 0]]
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

set chains [dict create]
foreach clock [dict keys $units_by_clock] {
  set units [dict get $units_by_clock $clock]
  set first_chain [dict get $chain_of_clock $clock]
  if { $clock != "core_clk" } {
    dict set chains $first_chain [u_order $units]
    continue
  }
  # core_clk flops are cut into columns of equal count, west to east
  set sorted [lsort -integer -index 0 $units]
  set count [llength $sorted]
  for { set column 0 } { $column < $core_chains } { incr column } {
    set from [expr { $column * $count / $core_chains }]
    set to [expr { ($column + 1) * $count / $core_chains - 1 }]
    dict set chains [expr { $first_chain + $column }] [u_order [lrange $sorted $from $to]]
  }
}

proc output_net { inst } {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

# The RTL ties scan_out low, through a buffer or straight from a tie cell
proc drive_scan_out { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set driver [net_driver $old_net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $inputs] == 1 && [llength [$old_net getITerms]] == 1 } {
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $net
      return
    }
  }
  $bterm disconnect
  $bterm connect $net
}

foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
if { [dict size $chains] != 16 } {
  error "scan: [dict size $chains] chains stitched, 16 expected"
}

# Tie cells and buffers that the old scan_out ties left with no load. Spare
# buffers have none either, and stay.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match TIE* $master] && ![string match BUF* $master] || [string match spare_* [$inst getName]] } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $inst
  }
}

# scan_en tree: leaf buffers for about 24 enables each, taken in chain order
# so that each leaf serves neighbours, and one level of trunk buffers above.
set leaf_size 24
set trunk_size 16
set vt [lindex [split [[[lindex $flops 0] getMaster] getName] _] end]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_$vt]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_$vt]
set root_net [[$block findBTerm scan_en] getNet]

set enables {}
foreach chain [lsort -integer [dict keys $chains]] {
  foreach inst [dict get $chains $chain] {
    lappend enables [$inst findITerm SE]
  }
}
set gates {}
foreach iterm [$root_net getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gates $iterm
  }
}

proc add_buffer { master name loads input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  set x 0
  set y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set leaves {}
for { set index 0 } { $index < [llength $enables] } { incr index $leaf_size } {
  set loads [lrange $enables $index [expr { $index + $leaf_size - 1 }]]
  lappend leaves [[add_buffer $leaf_master "scan_enable_leaf_[llength $leaves]" $loads $root_net] findITerm A]
}

# The clock gates lie far apart and their test enables load more than a
# flop's, so each gate gets a leaf of its own.
foreach gate $gates {
  lappend leaves [[add_buffer $leaf_master "scan_enable_leaf_[llength $leaves]" [list $gate] $root_net] findITerm A]
}
set trunks {}
for { set index 0 } { $index < [llength $leaves] } { incr index $trunk_size } {
  set loads [lrange $leaves $index [expr { $index + $trunk_size - 1 }]]
  lappend trunks [add_buffer $trunk_master "scan_enable_trunk_[llength $trunks]" $loads $root_net]
}

# Repair would take the tree apart and buffer the enable net its own way
foreach buffer [concat $trunks [lmap leaf $leaves { $leaf getInst }]] {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
global_connect
puts "scan: scan_en drives [llength $trunks] trunk buffers, [llength $leaves] leaf buffers, [llength $enables] flop enables and [llength $gates] clock gates"
