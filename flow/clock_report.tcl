# Clock tree figures of a saved stage at one corner

source [file join [file dirname [info script]] report_session.tcl]

# Clock arrival at a register pin, midway between the early and the late
# edge as the port budgets count it
proc mid_arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}

proc spread { values } {
  set values [lsort -real $values]
  return [expr { [lindex $values end] - [lindex $values 0] }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set report [open $::env(REPORTS_DIR)/${stage}_clocks_$corner.txt w]
puts $report "$stage, $corner corner, $::env(REPORT_PARASITICS) parasitics (ps)"
puts $report ""

# Insertion and skew

set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}

puts $report [format "%-10s %6s %8s %8s %8s %8s %9s" clock pins min mean max skew insertion]
set means [dict create]
foreach clock {core_clk rx_clk hclk} {
  set arrivals {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    if { [dict exists $macros [get_full_name [get_property $pin instance]]] } {
      continue
    }
    lappend arrivals [mid_arrival $pin]
    lappend late [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  dict set means $clock [mean $arrivals]
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock [llength $arrivals] \
    [lindex $sorted 0] [dict get $means $clock] [lindex $sorted end] [spread $arrivals] \
    [lindex [lsort -real $late] end]]
}
puts $report ""

# rx_clk capture registers by lane

puts $report "rx_clk capture    lane  min      max      spread"
set all_lanes {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set arrivals {}
  for { set bit [expr { 32 * $lane }] } { $bit < 32 * ($lane + 1) } { incr bit } {
    lappend arrivals [mid_arrival [get_pins "lane_capture.lanes\\\[$bit\\\]\$_DFF_P_/CLK"]]
  }
  lappend all_lanes {*}$arrivals
  set sorted [lsort -real $arrivals]
  puts $report [format "                  %4d %8.1f %8.1f %8.1f" $lane [lindex $sorted 0] [lindex $sorted end] [spread $arrivals]]
}
puts $report [format "                  all %8.1f %8.1f %8.1f" [lindex [lsort -real $all_lanes] 0] \
  [lindex [lsort -real $all_lanes] end] [spread $all_lanes]]
puts $report ""

# TX pin arrival against tx_clk at its pin

# Data minus the rising tx_clk edge at the pins, both from the same core_clk
# edge: the late data edge against the late clock edge.
set clock_edge [get_property [get_ports tx_clk] arrival_max_rise]
puts $report [format "TX pins against tx_clk (rising edge at the pin %.1f)" $clock_edge]
puts $report "                  lane  min      max      spread"
set all_tx {}
foreach lane {0 1 2 3 4 5 6 7} {
  set offsets {}
  foreach port [get_ports "tx_lane$lane\[*\]"] {
    lappend offsets [expr { max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) - $clock_edge }]
  }
  lappend all_tx {*}$offsets
  set sorted [lsort -real $offsets]
  puts $report [format "                  %4d %8.1f %8.1f %8.1f" $lane [lindex $sorted 0] [lindex $sorted end] [spread $offsets]]
}
puts $report [format "                  all %8.1f %8.1f %8.1f" [lindex [lsort -real $all_tx] 0] \
  [lindex [lsort -real $all_tx] end] [spread $all_tx]]
puts $report ""

# Port registers against their clock's mean

puts $report "port registers    clock      count  worst offset from the mean"
foreach {clock pattern} {core_clk tx_launch.* core_clk request_port.tl_* rx_clk lane_capture.*} {
  set worst 0
  set count 0
  foreach pin [get_pins -of_objects [get_cells $pattern -filter "ref_name !~ ICG*"] -filter "is_clock == 1"] {
    set offset [expr { [mid_arrival $pin] - [dict get $means $clock] }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
    }
    incr count
  }
  puts $report [format "%-17s %-10s %5d %8.1f" $pattern $clock $count $worst]
}
puts $report ""

# Threshold voltage mix

set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  incr cells
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
puts $report "cells $cells"
dict for {vt count} $counts {
  puts $report [format "%-5s %6d %5.1f%%" $vt $count [expr { 100.0 * $count / $cells }]]
}
close $report
puts "clock report: $::env(REPORTS_DIR)/${stage}_clocks_$corner.txt"
