# Placed design: constraints, macros and supplies, read by scripts/check_place_log

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A forwarded clock ends at its own output port, which is no endpoint to time
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source direction] == "output" } {
      puts "forwarded clock port: [get_full_name $source]"
    }
  }
}
check_setup -verbose

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros placed, fixed, inside the core, unrotated and apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAIL macro $name lies outside the core"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    puts "FAIL macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
         && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      puts "FAIL macro $name overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

if { [catch { check_placement -verbose } message] } {
  puts "FAIL placement is not legal: $message"
}

# every supply pin on its net, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "FAIL supply [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -floorplanning -net $net } message] } {
    puts "FAIL supply $net grid is not connected: $message"
  }
}
puts "supplies: $open_supplies unconnected pins"
puts "check_place: done"
