# Proves a netlist of cxl_llr equal to the RTL, run from the project root as:
#   tclsh tools/equiv.tcl [netlist] [work folder] [design.json] [synthesis stages]

package require json

set netlist [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth/cxl_llr.v"}]
set work_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/eq"}]
set design_file [expr {[llength $argv] > 2 ? [lindex $argv 2] : "design.json"}]
set stages [expr {[llength $argv] > 3 ? [lindex $argv 3] : "build/synth/stages"}]
set threads [expr {[info exists env(EQ_THREADS)] ? $env(EQ_THREADS) : 4}]
set budget [expr {[info exists env(EQ_BUDGET_S)] ? $env(EQ_BUDGET_S) : 3600}]

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

source [file join [file dirname [info script]] libraries.tcl]

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
file mkdir $work_dir
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $input_dir $work_dir/report.json $work_dir/eqcheck.log
file mkdir $input_dir

# reference from the RTL, without scan_out, which the layout rewires
set reference_options [list --top $top --remove-port scan_out --findings $input_dir/findings.txt]
foreach library [concat $cell_libs $macro_libs] {
    lappend reference_options --lib $library
}
foreach macro $macros {
    lappend reference_options --blackbox $macro
}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach dir [dict get $design inc] {
        lappend reference_options -I $dir
    }
}
exec gatesyn ref {*}$reference_options -o $input_dir/reference.v {*}[dict get $design files] >@ stdout 2>@ stderr

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case),
# any value of the netlist must pass there.
set golden_x free
set channel [open $input_dir/findings.txt]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "reference finding: $line"
        set golden_x dont_care
    }
}
close $channel

# netlist copy with scan_out turned into a plain wire
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {(\n\s*)output\s+\[15:0\]\s+scan_out;} $text {\1wire [15:0] scan_out;} text
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {\(\s*scan_out\s*,} $text "(" text
regsub {,\s*scan_out\s*,} $text "," text
set channel [open $input_dir/netlist.v w]
puts -nonewline $channel $text
close $channel

file copy $stages $input_dir/stages

# job
set channel [open [file join [file dirname [info script]] equiv_job.yaml]]
set template [read $channel]
close $channel
set liberty [join [lmap library [concat $cell_libs $macro_libs] { string cat ' [file normalize $library] ' }] ", "]
set job [string map [list @TOP@ $top @GOLDEN_X@ $golden_x @LIBERTY@ $liberty @THREADS@ $threads @BUDGET@ $budget] $template]
set channel [open $work_dir/job.yaml w]
puts -nonewline $channel $job
close $channel

cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} {
        puts stderr $message
        set code 5
    }
}
puts "equivalence of $netlist: exit $code"
exit $code
