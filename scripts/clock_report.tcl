# Clock tree and lane timing figures of a database at one corner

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

proc stop { message } {
  puts "FAIL clock_report: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

# Design at the chosen corner

set database [setting CHECK_DB]
set corner [setting CHECK_CORNER]
set report_dir [setting CHECK_REPORTS]
if { ![file exists $database] } {
  stop "no database $database"
}

# The macros have typical Liberty only, so they are read at both corners.
switch -- $corner {
  SS { set libraries [setting LIB_FILES] }
  FF { set libraries [concat [setting BC_NLDM_LIB_FILES] [setting ADDITIONAL_LIBS]] }
  default { stop "corner $corner is neither SS nor FF" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints cxl_llr_func.sdc]
source [setting PLATFORM_DIR]/setRC.tcl
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# The database escapes the brackets of a name, the timer does not.
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}

proc is_macro { cell } {
  return [dict exists $::macro_names [get_full_name $cell]]
}

# Register arrivals are taken midway between the early and the late edge, as
# the port budgets count them, and insertion from the late edge alone. Both
# count from the clock's own rising edge.
proc rise_edge { clock } {
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

proc clock_of { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    return ""
  }
  return [get_name $clocks]
}

proc pin_time { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] } {
    stop "no $property at [get_full_name $pin] ('$value')"
  }
  return [expr { $value - [rise_edge [get_property $pin clocks]] }]
}

proc arrival { pin } {
  return [expr { ([pin_time $pin arrival_max_rise] + [pin_time $pin arrival_min_rise]) / 2.0 }]
}

proc late_arrival { pin } {
  return [pin_time $pin arrival_max_rise]
}

proc clock_pin { cell } {
  set pins [get_pins -of_objects $cell -filter "is_clock"]
  if { [llength $pins] != 1 } {
    stop "[get_full_name $cell] has [llength $pins] clock pins"
  }
  return $pins
}

proc by_name { objects } {
  return [lsort -unique -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $objects]
}

proc summary { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list $low $high $mean [expr { $high - $low }]]
}

# Register clock pins by clock

set register_arrivals [dict create]
set macro_pins {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clock [clock_of $pin]
  if { $clock == "" } {
    incr unclocked
    continue
  }
  if { [is_macro [get_cells -of_objects $pin]] } {
    continue
  }
  dict lappend register_arrivals $clock [list $pin [arrival $pin] [late_arrival $pin]]
}
foreach name [dict keys $macro_names] {
  lappend macro_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock"]
}
foreach clock {core_clk rx_clk hclk} {
  if { ![dict exists $register_arrivals $clock] } {
    stop "no register is clocked by $clock"
  }
}
set register_count [tcl::mathop::+ {*}[lmap entries [dict values $register_arrivals] { llength $entries }]]
puts "clock_report: $database at $corner, $register_count registers, [llength $macro_pins] macro clock pins"
if { $unclocked > 0 } {
  puts "clock_report: $unclocked register clock pins have no clock and are left out"
}

# Before the tree every register of a clock hangs on the one net behind its
# root mux, and the arrivals would be ideal ones.
foreach clock [dict keys $register_arrivals] {
  set on_net [dict create]
  foreach entry [dict get $register_arrivals $clock] {
    dict incr on_net [get_full_name [get_nets -of_objects [lindex $entry 0]]]
  }
  set largest [tcl::mathfunc::max {*}[dict values $on_net]]
  set count [llength [dict get $register_arrivals $clock]]
  if { $largest > $count / 2 } {
    stop "no clock tree in $database: $largest of the $count $clock registers share one clock net"
  }
}

# Skew and insertion

set clock_mean [dict create]
foreach clock [lsort [dict keys $register_arrivals]] {
  set entries [dict get $register_arrivals $clock]
  lassign [summary [lmap entry $entries { lindex $entry 1 }]] low high mean spread
  set insertion [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
  dict set clock_mean $clock $mean
  dict set clock_figures $clock [list $insertion $spread]
  puts [format "%-9s %5d registers, arrival %6.1f to %6.1f ps, mean %6.1f ps, late insertion %6.1f ps" \
    $clock [llength $entries] $low $high $mean $insertion]
}

lassign [dict get $clock_figures core_clk] insertion skew
report [expr { $skew <= 80.0 }] "core_clk skew" [format "%.1f ps, limit 80" $skew]
report [expr { $insertion <= 350.0 }] "core_clk insertion" [format "%.1f ps, limit 350" $insertion]
lassign [dict get $clock_figures rx_clk] insertion skew
report [expr { $insertion <= 150.0 }] "rx_clk insertion" [format "%.1f ps, limit 150" $insertion]

puts "macro clock pins, not in the skew:"
foreach pin [by_name $macro_pins] {
  set clock [clock_of $pin]
  if { ![dict exists $clock_mean $clock] } {
    puts "  [get_full_name $pin] has no register clock"
    continue
  }
  set value [arrival $pin]
  puts [format "  %-48s %-9s %6.1f ps, %+6.1f from the register mean" \
    [get_full_name $pin] $clock $value [expr { $value - [dict get $clock_mean $clock] }]]
}

# Receive lanes. The capture registers of lane L are those fed by rx_lane L,
# and lane 0 also holds the rx_valid register.

# Clock gates whose enable comes from a port are endpoints too, but they sit
# upstream of their registers on purpose and are no port registers.
proc is_clock_gate { cell } {
  return [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]
}

# A metal-only change can leave a buffer that drives nothing, which the
# fanout search also returns as an endpoint. Such a cell has no clock pin and
# is counted apart.
set dead_ends {}

proc registers_from { ports } {
  global dead_ends
  set cells {}
  foreach cell [get_fanout -from $ports -endpoints_only -only_cells] {
    if { [get_full_name $cell] == "" || [is_macro $cell] || [is_clock_gate $cell] } {
      continue
    }
    if { [llength [get_pins -of_objects $cell -filter "is_clock"]] == 0
         && [llength [get_pins -of_objects $cell -filter "direction == output"]] > 0 } {
      lappend dead_ends [get_full_name $cell]
      continue
    }
    lappend cells $cell
  }
  return $cells
}

set table [open [file join $report_dir clock_${corner}_rx_lanes.txt] w]
puts $table "rx_clk at the lane capture registers, $corner corner (ps)"
puts $table ""
puts $table [format "%-6s %9s %8s %8s %8s %8s" lane registers min max mean spread]
set lane_means {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set ports [get_ports "rx_lane$lane\[*\]"]
  if { $lane == 0 } {
    lappend ports [get_ports rx_valid]
  }
  set values {}
  foreach cell [registers_from $ports] {
    set pin [clock_pin $cell]
    if { [clock_of $pin] != "rx_clk" } {
      stop "[get_full_name $cell] captures rx_lane$lane on [clock_of $pin], not rx_clk"
    }
    lappend values [arrival $pin]
  }
  set expected [expr { $lane == 0 ? 33 : 32 }]
  if { [llength $values] != $expected } {
    stop "rx_lane$lane has [llength $values] capture registers, $expected expected"
  }
  lassign [summary $values] low high mean spread
  lappend lane_means $mean
  puts $table [format "%-6d %9d %8.1f %8.1f %8.1f %8.1f" $lane [llength $values] $low $high $mean $spread]
  report [expr { $spread <= 15.0 }] "rx lane $lane spread" [format "%.1f ps, limit 15" $spread]
}
lassign [summary $lane_means] low high mean spread
puts $table ""
puts $table [format "lane means %.1f to %.1f, spread %.1f" $low $high $spread]
close $table
report [expr { $spread <= 40.0 }] "rx spread across lanes" [format "%.1f ps between lane means, limit 40" $spread]

# Transmit lanes, as the late data arrival at each pin minus the late tx_clk
# arrival at its own pin. tx_valid goes with lane 0, as rx_valid does.

set tx_clock [get_clocks tx_clk]
set tx_clock_port [get_ports tx_clk]
set tx_clock_arrival [get_property $tx_clock_port arrival_max_rise]
if { ![string is double -strict $tx_clock_arrival] } {
  stop "no tx_clk arrival at its pin"
}
set tx_clock_arrival [expr { $tx_clock_arrival - [rise_edge $tx_clock] }]
puts [format "tx_clk at its pin: %.1f ps after its rising edge" $tx_clock_arrival]

set table [open [file join $report_dir clock_${corner}_tx_lanes.txt] w]
puts $table "tx lanes, data arrival minus tx_clk arrival at the pins, $corner corner (ps)"
puts $table [format "tx_clk at its pin %.1f ps after its rising edge" $tx_clock_arrival]
puts $table ""
puts $table [format "%-6s %9s %8s %8s %8s %8s" lane pins min max mean spread]
set lane_means {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set ports [get_ports "tx_lane$lane\[*\]"]
  if { $lane == 0 } {
    lappend ports [get_ports tx_valid]
  }
  set expected [expr { $lane == 0 ? 33 : 32 }]
  if { [llength $ports] != $expected } {
    stop "tx_lane$lane has [llength $ports] pins, $expected expected"
  }
  set values {}
  foreach port $ports {
    set rise [get_property $port arrival_max_rise]
    set fall [get_property $port arrival_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
      stop "no data arrival at [get_full_name $port]"
    }
    lappend values [expr { max($rise, $fall) - $tx_clock_arrival }]
  }
  lassign [summary $values] low high mean spread
  lappend lane_means $mean
  puts $table [format "%-6d %9d %8.1f %8.1f %8.1f %8.1f" $lane [llength $values] $low $high $mean $spread]
  report [expr { $spread <= 30.0 }] "tx lane $lane spread" [format "%.1f ps, limit 30" $spread]
}
lassign [summary $lane_means] low high mean spread
puts $table ""
puts $table [format "lane means %.1f to %.1f, spread %.1f" $low $high $spread]
close $table
report [expr { $spread <= 60.0 }] "tx spread across lanes" [format "%.1f ps between lane means, limit 60" $spread]

# Port registers of the south strip against their clock's mean

set inputs [get_ports -filter "direction == input" {tl_* rx_valid rx_lane*}]
set outputs [get_ports -filter "direction == output" {tl_* tx_valid tx_lane*}]
set port_registers [registers_from $inputs]
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  if { [get_full_name $cell] != "" && ![is_macro $cell] } {
    lappend port_registers $cell
  }
}
set port_registers [by_name $port_registers]
set dead_ends [lsort -unique $dead_ends]
if { [llength $dead_ends] > 0 } {
  puts "clock_report: [llength $dead_ends] cells behind the ports drive nothing and are no port registers: [join $dead_ends {, }]"
}
if { [llength $port_registers] == 0 } {
  stop "no register has a path to or from the south strip ports"
}

# Our own budget around the register mean: 30 ps for core_clk, so that
# sign-off's 5% of the 0.800 ns period (40 ps) keeps a margin, 40 ps for the
# other clocks.
proc port_budget { clock } {
  return [expr { $clock eq "core_clk" ? 30.0 : 40.0 }]
}

set worst [dict create]
set far {}
foreach cell $port_registers {
  set pin [clock_pin $cell]
  set clock [clock_of $pin]
  if { ![dict exists $clock_mean $clock] } {
    stop "port register [get_full_name $cell] has no register clock"
  }
  set offset [expr { [arrival $pin] - [dict get $clock_mean $clock] }]
  if { ![dict exists $worst $clock] || abs($offset) > abs([dict get $worst $clock]) } {
    dict set worst $clock $offset
  }
  dict incr port_count $clock
  if { abs($offset) > [port_budget $clock] } {
    lappend far [format "  %-60s %-9s %+6.1f ps" [get_full_name $pin] $clock $offset]
  }
}
foreach clock [lsort [dict keys $worst]] {
  set offset [dict get $worst $clock]
  set budget [port_budget $clock]
  report [expr { abs($offset) <= $budget }] "$clock port registers" \
    [format "%d registers, farthest %+.1f ps from the mean, limit %.0f" [dict get $port_count $clock] $offset $budget]
}
foreach line [lrange $far 0 19] {
  puts $line
}
if { [llength $far] > 20 } {
  puts "  and [expr { [llength $far] - 20 }] more"
}

if { $failures > 0 } {
  puts "clock_report: $failures failed at $corner"
  exit 1
}
puts "clock_report: all passed at $corner"
