# Scan flop swap

# SDFH has no reset and only QN, so DFFHQN swaps pin for pin, a Q flop gets an
# inverter behind it, and the reset synchronizers' flops (DFFASRHQN) stay as
# they are, outside the chains.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt] } {
    return [list SDFHx${size}_ASAP7_75t_$vt QN]
  }
  if { [regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt] } {
    return [list SDFHx4_ASAP7_75t_$vt Q]
  }
  if { [regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt] } {
    return [list SDFLx${size}_ASAP7_75t_$vt QN]
  }
  if { [regexp {^DFFLQx4_ASAP7_75t_(\w+)$} $master_name -> vt] } {
    return [list SDFLx4_ASAP7_75t_$vt Q]
  }
  return {}
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin == {} } {
    continue
  }
  lassign $twin twin_name output
  set name [$inst getName]
  set vt [lindex [split $twin_name _] end]
  set nets [dict create]
  foreach pin {CLK D} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set output_net [[$inst findITerm $output] getNet]

  $inst rename "${name}_swapped"
  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable

  if { $output == "QN" } {
    if { $output_net != "NULL" } {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    # Q flop: QN feeds an inverter that drives the old Q net
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    if { $output_net != "NULL" } {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $inverted of them with an inverter on Q"

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] } {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan: [llength $left] flops stay out of the chains: [lrange $left 0 7]"
