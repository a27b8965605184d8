# Read-back of the hand-off views, with the block as a macro in a wrapper

set corner $::env(VIEWS_CORNER)
set lef $::env(VIEWS_LEF)
set model $::env(VIEWS_LIB)
set check_dir $::env(VIEWS_CHECK_DIR)

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# design ports, bit by bit, from the final netlist
set ports {}
set declarations {}
set netlist [open $::env(VIEWS_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*wire\s} $line] } {
    break
  }
  if { ![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line \
      -> direction range msb lsb name] } {
    continue
  }
  lappend declarations [list $direction {*}[string trim $range] $name]
  if { $range eq "" } {
    lappend ports $name
  } else {
    set step [expr { $msb >= $lsb ? -1 : 1 }]
    for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
      lappend ports "$name\[$bit\]"
    }
  }
}
close $netlist
if { [llength $ports] == 0 } {
  fail "no ports found in $::env(VIEWS_NETLIST)"
}
set ports [lsort $ports]

# LEF
read_lef -tech $::env(VIEWS_TECH_LEF)
if { [catch { read_lef -library $lef } message] } {
  fail "$lef does not load: $message"
}
set master [[ord::get_db] findMaster cxl_llr]
if { $master eq "NULL" } {
  fail "$lef has no macro cxl_llr"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
if { $lef_pins ne $ports } {
  fail "$lef has [llength $lef_pins] signal pins, the design [llength $ports] ports"
}
set width [expr { [$master getWidth] / double([[ord::get_db] getDbuPerMicron]) }]
set height [expr { [$master getHeight] / double([[ord::get_db] getDbuPerMicron]) }]
puts [format "read_views: %s: %s %.3f x %.3f um, %d signal pins, as many as the design's ports" \
  $corner [file tail $lef] $width $height [llength $lef_pins]]

# Liberty
if { [catch { read_liberty $model } message] } {
  fail "$model does not load: $message"
}
set cells [get_lib_cells -quiet */cxl_llr]
if { [llength $cells] != 1 } {
  fail "$model has no cell cxl_llr"
}
# Some timers list a bus as a pin of its own beside its bits, so bus names
# are left out of the count.
set pin_names [lmap pin [get_lib_pins -quiet */cxl_llr/*] { get_name $pin }]
set buses {}
foreach name $pin_names {
  if { [regexp {^(.+)\[\d+\]$} $name -> bus] } {
    dict set buses $bus 1
  }
}
set liberty_pins {}
foreach name $pin_names {
  if { $name ni {VDD VSS} && ![dict exists $buses $name] } {
    lappend liberty_pins $name
  }
}
set liberty_pins [lsort $liberty_pins]
if { $liberty_pins ne $ports } {
  fail "$model has [llength $liberty_pins] pins, the design [llength $ports] ports"
}
puts [format "read_views: %s: %s, cell cxl_llr with %d pins, as many as the design's ports" \
  $corner [file tail $model] [llength $liberty_pins]]

# A wrapper with the same ports, each joined to the block's pin of that name
set names [lmap declaration $declarations { lindex $declaration end }]
set wrapper $check_dir/cxl_llr_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module cxl_llr_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $file "  [join $declaration { }];"
}
puts $file "  cxl_llr block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design cxl_llr_wrapper

# Every clock at the same period, with no input slew and no port budgets, so
# that the slack of each path gives one arc of the model. The clocks must be
# propagated, because with ideal clocks the block's own insertion delay is
# taken off every arc.
set period 10000
set clocks {core_clk rx_clk hclk}
foreach clock $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk rx_clk hclk scan_clk}]]
set data_outputs [delete_from_list [all_outputs] [get_ports tx_clk]]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay $data_outputs
}
set_load 4 $data_outputs

# worst arc of each kind
foreach {delay kind} {max setup min hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set side [expr { [string match block/* $endpoint] ? "input" : "output" }]
    set slack [get_property $path slack]
    if { ![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 0] } {
      dict set worst $side [list $slack $path]
    }
  }
  foreach side {input output} {
    if { ![dict exists $worst $side] } {
      fail "$model has no $kind arc at an $side"
    }
    lassign [dict get $worst $side] slack path
    set end [regsub {^block/} [get_full_name [get_property $path endpoint]] {}]
    set value [expr { $kind eq "setup" ? $period - $slack : $side eq "input" ? -$slack : $slack }]
    if { $side eq "input" } {
      puts [format "read_views: %s: largest %s %.1f ps, %s against %s" \
        $corner $kind $value $end [get_name [get_property $path endpoint_clock]]]
    } else {
      set what [expr { $kind eq "setup" ? "longest" : "shortest" }]
      puts [format "read_views: %s: %s clock to output %.1f ps at 4 fF, %s to %s" \
        $corner $what $value [get_name [get_property $path startpoint_clock]] $end]
    }
  }
}
puts "PASS read_views: $corner views load, and their pins match the design"
