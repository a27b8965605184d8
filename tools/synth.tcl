# cxl_llr synthesis at the ASAP7 slow corner, run as: gatesyn tools/synth.tcl [design.json] [out folder]

set design_file [expr {[llength $argv] > 0 ? [lindex $argv 0] : "design.json"}]
set out_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# Small JSON reader, enough for design.json: objects become dicts, arrays lists.
proc json_value {tokens position_name} {
    upvar 1 $position_name position
    set token [lindex $tokens $position]
    incr position
    if {$token eq "\{"} {
        set object [dict create]
        while {[lindex $tokens $position] ne "\}"} {
            set key [json_value $tokens position]
            incr position
            dict set object $key [json_value $tokens position]
            if {[lindex $tokens $position] eq ","} { incr position }
        }
        incr position
        return $object
    }
    if {$token eq "\["} {
        set items {}
        while {[lindex $tokens $position] ne "\]"} {
            lappend items [json_value $tokens position]
            if {[lindex $tokens $position] eq ","} { incr position }
        }
        incr position
        return $items
    }
    if {[string index $token 0] eq "\""} {
        return [subst -nocommands -novariables [string range $token 1 end-1]]
    }
    return $token
}

# design description
set channel [open $design_file]
set text [read $channel]
close $channel
set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[-0-9.eE+]+|true|false|null|[\[\]{}:,]} $text]
set position 0
set design [json_value $tokens position]
set top [dict get $design top]
set rtl_files [dict get $design files]
set include_dirs {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    set include_dirs [dict get $design inc]
}

file mkdir $out_dir
set_thread_count $threads

# libraries
source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# DFFHQx4 and DFFLQx4 have no scan twin, so the layout could not swap them.
# Clock gates come only from the RTL, and the weak xp and x1p cells are kept
# out as the platform does.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# design
set rtl_options {}
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach macro $macros {
    lappend rtl_options -blackbox $macro
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

# Registers keep their names and polarity so that the equivalence and RTL
# checks can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/cxl_llr_func.sdc

# Synthesis aims 5% beyond the sign-off derate, to leave room for what
# placement and the clock tree lose. This is not part of the SDC.
set_timing_derate -late 1.10

# Cells placed by hand in the wrappers (clock gates, clock muxes, the tx_clk
# inverter and delay line) stay as written, always-enabled gates included.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# cell count: total, flops, threshold flavours and area
set counts [dict create cells 0 macros 0 flops 0 LVT 0 RVT 0 SLVT 0]
set flavour {L LVT R RVT SL SLVT}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {$master in $macros} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr counts [dict get $flavour $tag]
    }
}
set standard_cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
set channel [open $out_dir/cell_count.txt w]
foreach name {cells macros flops} {
    puts $channel "$name [dict get $counts $name]"
}
foreach vt {LVT RVT SLVT} {
    puts $channel [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $standard_cells}]]
}
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
close $channel
