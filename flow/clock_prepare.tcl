# Before the clock tree: macro clock pins, rx_clk tree and TX subtree

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc output_net_of { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "clocks: $inst_name drives nothing"
}

proc centre_of { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# A clock buffer of our own. Each is marked dont_touch at the end, once it is
# wired, so that the tree builder and repair keep it as built.
proc add_clock_buffer { master_name name input_net loads location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend ::own_clock_buffers $buffer
  return $buffer
}

proc port_location { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]
}

# Clock roots

# The scan muxes stay single LVT cells at the roots. Placement repair may
# have made them SLVT, and the tree builder would copy them. Their output
# nets take the names of the RTL.
foreach root {core ahb rx} {
  set mux [$block findInst ${root}_clock_mux.mux]
  $mux swapMaster [$db findMaster AO22x2_ASAP7_75t_L]
  $mux setDoNotTouch 1
  [output_net_of ${root}_clock_mux.mux] rename ${root}_root_clock
}

# The clock gates are instantiated as RVT x1, and each drives a subtree of
# several hundred flops. LVT x4 takes about a tree level's delay off the
# gated branches, which set the insertion of the whole tree.
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    incr gates
  }
}
puts "clocks: $gates clock gates in LVT x4"

# The tree builder would put a buffer between each clock port and its mux,
# which stands at the pin.
foreach port {core_clk rx_clk hclk} {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
set core_root [$block findNet core_root_clock]
set rx_root [$block findNet rx_root_clock]
set ::own_clock_buffers {}

# Macro clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They are hung on the register tree afterwards
# (clock_finish.tcl).
set ::macro_clock_pins {}
foreach iterm [$core_root getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clocks: [llength $::macro_clock_pins] macro clock pins taken off core_clk for the tree"

# Sinks by lane

set capture [dict create]
set launch [dict create]
set rx_others {}
foreach iterm [$rx_root getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set name [plain_name [$iterm getInst]]
  if { [regexp {^lane_capture\.lanes\[(\d+)\]} $name -> bit] } {
    dict lappend capture [expr { $bit / 32 }] $iterm
  } elseif { [string match lane_capture.beat_valid* $name] } {
    dict lappend capture 0 $iterm
  } else {
    lappend rx_others $iterm
  }
}
set tx_valid_pin {}
foreach iterm [$core_root getITerms] {
  set name [plain_name [$iterm getInst]]
  if { [regexp {^tx_launch\.tx_lane(\d)\[} $name -> lane] } {
    dict lappend launch $lane $iterm
  } elseif { [string match tx_launch.tx_valid* $name] } {
    set tx_valid_pin $iterm
  }
}
if { [dict size $capture] != 8 || [dict size $launch] != 8 || $tx_valid_pin == {} } {
  error "clocks: expected eight capture lanes, eight launch lanes and tx_valid"
}

# rx_clk tree

# The scan mux stands at the rx_clk pin, and one trunk buffer beside it drives
# a leaf buffer per lane along the strip, with the rx_valid register on lane
# 0. The pointer logic and the reset synchronizer get leaves of their own.
#
# The write clock of each elastic-buffer register file has a buffer of its
# own beside the trunk. The files stand about 40 um behind the lane strip,
# and a buffer behind the lane leaf clocked them some 55 ps after the
# capture registers at SS, so that every write input needed hold buffers.
# Beside the trunk, the buffer is at the depth of the lane leaves and drives
# the long wire to its file itself. Fed from the root instead, the four
# loaded the root mux so that the whole tree came 30 ps later, and one
# buffer for all four left 180 ps edges at the files.
set rx_pin [port_location rx_clk]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name {rx_clock_mux.mux rx_clock_mux.select_inverter} offset {0 1} {
  set inst [$block findInst $name]
  $inst setLocation [expr { [lindex $rx_pin 0] - round(0.6 * $units) }] \
    [expr { [[$block getCoreArea] yMin] + $offset * $row_height }]
  $inst setPlacementStatus PLACED
}

# scan_clk to the rx_clk root

# The mux has just moved to the south edge, and the repeaters that placement
# repair gave its scan_clk input still stand where it was, with a long weak
# wire behind them. In shift mode that clocked every receive register late,
# and hold repair padded the receive inputs for it. Two clock buffers from
# the scan_clk input buffer take their place.
set scan_source [[[$block findInst core_clock_mux.mux] findITerm B1] getNet]
set rx_mux [$block findInst rx_clock_mux.mux]
set scan_load [$rx_mux findITerm B1]
set net [$scan_load getNet]
$rx_mux setDoNotTouch 0
$scan_load disconnect
# A repeater that still drives other loads stays for them.
while { $net != $scan_source && [llength [$net getITerms]] == 1 } {
  set repeater [[$net getFirstOutput] getInst]
  if { ![regexp {^(BUF|INV)} [[$repeater getMaster] getName]] } {
    error "clocks: scan_clk reaches the rx_clk root through [$repeater getName], which is no repeater"
  }
  set above [[$repeater findITerm A] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  set net $above
}
set scan_start [$scan_source getFirstOutput]
lassign [[$scan_start getInst] getLocation] start_x start_y
set scan_buffer [add_clock_buffer BUFx12f_ASAP7_75t_L scan_clock_rx0 $scan_source {} [list $start_x $start_y]]
set middle [list [expr { ($start_x + [lindex $rx_pin 0]) / 2 }] [expr { ($start_y + [[$block getCoreArea] yMin]) / 2 }]]
add_clock_buffer BUFx12f_ASAP7_75t_L scan_clock_rx1 [[$scan_buffer findITerm Y] getNet] [list $scan_load] $middle
$rx_mux setDoNotTouch 1

set rx_trunk [add_clock_buffer BUFx16f_ASAP7_75t_L rx_clock_trunk $rx_root {} \
  [list [lindex $rx_pin 0] [expr { [[$block getCoreArea] yMin] + 2 * $row_height }]]]
set rx_trunk_net [[$rx_trunk findITerm Y] getNet]
foreach iterm [$rx_root getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] != $rx_trunk } {
    $iterm disconnect
  }
}

set rx_control {}
set eb_write_clock {}
foreach iterm $rx_others {
  set name [plain_name [$iterm getInst]]
  if { [regexp {^elastic_buffer\.lane_pair\[(\d)\]} $name -> pair] } {
    dict set eb_write_clock [expr { 2 * $pair }] $iterm
  } else {
    lappend rx_control $iterm
  }
}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set loads [dict get $capture $lane]
  add_clock_buffer BUFx12f_ASAP7_75t_L rx_clock_lane$lane $rx_trunk_net $loads [centre_of $loads]
}
set trunk_location [$rx_trunk getLocation]
dict for {lane iterm} $eb_write_clock {
  add_clock_buffer BUFx16f_ASAP7_75t_L rx_clock_buffer[expr { $lane / 2 }] $rx_trunk_net [list $iterm] \
    [list [lindex $trunk_location 0] [expr { [lindex $trunk_location 1] + $row_height }]]
}

# The reset synchronizer and the pointer logic get a leaf each, because one
# leaf for both missed the 60 ps slew limit at the far end.
set rx_reset [lmap iterm $rx_control { expr { [string match rx_reset_sync* [plain_name [$iterm getInst]]] ? $iterm : [continue] } }]
set rx_pointers [lmap iterm $rx_control { expr { [lsearch -exact $rx_reset $iterm] < 0 ? $iterm : [continue] } }]
add_clock_buffer BUFx12f_ASAP7_75t_L rx_clock_control $rx_trunk_net $rx_pointers [centre_of $rx_pointers]
add_clock_buffer BUFx4_ASAP7_75t_L rx_clock_reset $rx_trunk_net $rx_reset [centre_of $rx_reset]

puts "clocks: rx_clk tree of one trunk, 8 lane leaves, 4 register-file buffers, and leaves for [llength $rx_pointers] pointer and [llength $rx_reset] reset registers"

# TX subtree of core_clk

# The launch registers and the tx_clk inverter share one branch of core_clk
# down to its last buffer, so that reconvergence credit covers all but the
# leaf against the inverter and delay line. The tree builder sees the
# branch as one sink with its own insertion delay and balances it with the
# rest.
set tx_pin [port_location tx_clk]
set tx_branch [add_clock_buffer BUFx16f_ASAP7_75t_L tx_clock_branch $core_root {} \
  [list [lindex $tx_pin 0] [expr { [[$block getCoreArea] yMin] + 3 * $row_height }]]]
set tx_branch_net [[$tx_branch findITerm Y] getNet]
set inverter [$block findInst tx_clock_driver.inverter]
$inverter setDoNotTouch 0
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $tx_branch_net
$inverter setDoNotTouch 1

for { set lane 0 } { $lane < 8 } { incr lane } {
  set loads [dict get $launch $lane]
  set location [centre_of $loads]
  # tx_valid sits between lanes 3 and 4, and goes with lane 3
  if { $lane == 3 } {
    lappend loads $tx_valid_pin
  }
  add_clock_buffer BUFx12f_ASAP7_75t_L tx_clock_lane$lane $tx_branch_net $loads $location
}
puts "clocks: TX branch of 8 lane leaves and the tx_clk inverter"

# TX launch cells

# The pin arrival spread within a lane follows the launch flops and the
# repeaters behind them, so all are taken to LVT at their present size and
# kept from repair. Each launch flop's QN also feeds the next flop of its
# scan chain, which may lie far off after placement, so that load goes
# behind a small buffer of its own.
source [file join [file dirname [info script]] port_registers.tcl]
set launch_cells 0
set scan_buffers 0
set kept_launch_cells {}
foreach entry [south_port_cells] {
  lassign $entry port registers repeaters
  if { ![regexp {^tx_(lane\d|valid)} $port] } {
    continue
  }
  foreach inst [concat $registers $repeaters] {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {_ASAP7_75t_L} lvt_name
    $inst swapMaster [$db findMaster $lvt_name]
    incr launch_cells
  }
  foreach register $registers {
    set output [[$register findITerm QN] getNet]
    set chain_loads [lmap iterm [$output getITerms] \
      { expr { [$iterm isInputSignal] && [lsearch -exact $repeaters [$iterm getInst]] < 0 ? $iterm : [continue] } }]
    if { [llength $chain_loads] } {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] tx_launch_scan_buffer$scan_buffers]
      set net [odb::dbNet_create $block tx_launch_scan_buffer${scan_buffers}_out]
      foreach iterm $chain_loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
      [$block findRegion south_strip] addInst $buffer
      incr scan_buffers
    }
  }
  lappend kept_launch_cells {*}$registers {*}$repeaters
}
# Their nets are kept too. In shift mode the pins are timed against the
# mean arrival of scan_clk, and hold repair would otherwise pad some of
# them with a buffer that the other pins of the lane lack.
foreach inst $kept_launch_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "clocks: $launch_cells TX launch cells in LVT and kept, $scan_buffers scan loads behind buffers"

# Our clock cells join their registers in the south strip. The scan_clk feed
# of the rx_clk root stays outside.
set strip [$block findRegion south_strip]
foreach inst [concat $::own_clock_buffers [list [$block findInst rx_clock_mux.mux] [$block findInst rx_clock_mux.select_inverter]]] {
  if { ![string match scan_clock_rx* [$inst getName]] } {
    $strip addInst $inst
  }
}

$rx_root setDoNotTouch 1
foreach buffer $::own_clock_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
