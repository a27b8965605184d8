# Utilization and SLVT share of a placed or routed database

proc stop { message } {
  puts "FAIL design_figures: $message"
  exit 1
}

if { ![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) == "" } {
  stop "CHECK_DB is not set"
}
set database $::env(CHECK_DB)
if { ![file exists $database] } {
  stop "no database $database"
}
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($units * $units) }]
if { $core_area <= 0 } {
  stop "$database has no core area"
}

# Area and Vt by kind of instance

set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set vt_count [dict create LVT 0 RVT 0 SLVT 0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    dict set area macros [expr { [dict get $area macros] + $size }]
    continue
  }
  if { [$master isFiller] || [string match CORE_SPACER [$master getType]] || [string match DECAP* $name] || [string match FILL* $name] } {
    dict set area fill [expr { [dict get $area fill] + $size }]
    continue
  }
  if { [string match TAPCELL* $name] || [string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] } {
    dict set area taps [expr { [dict get $area taps] + $size }]
    continue
  }
  dict set area cells [expr { [dict get $area cells] + $size }]
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] } {
    stop "cell [$inst getName] of master $name has no Vt in its name"
  }
  dict incr vt_count [dict get {SL SLVT L LVT R RVT} $tag]
}
if { $unplaced > 0 } {
  stop "$unplaced instances of $database are not placed"
}
set cell_count [tcl::mathop::+ {*}[dict values $vt_count]]
if { $cell_count == 0 } {
  stop "$database has no standard cells"
}

puts [format "design_figures: %s, core %.1f um2" $database $core_area]
puts [format "%-8s %10s %8s" part "area um2" "% core"]
foreach part {cells taps macros fill} {
  set value [dict get $area $part]
  puts [format "%-8s %10.1f %8.1f" $part $value [expr { 100.0 * $value / $core_area }]]
}
puts [format "%-8s %10s %8s" Vt cells "% cells"]
foreach vt {LVT RVT SLVT} {
  set count [dict get $vt_count $vt]
  puts [format "%-8s %10d %8.1f" $vt $count [expr { 100.0 * $count / $cell_count }]]
}

# Utilization is at most the specification's 52% at every stage, so the
# clock tree and repair must fit in what placement left. The outline is
# frozen since release 1.0, so there is no lower bound.

set failures 0
set utilization [expr { 100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area }]
set slvt_share [expr { 100.0 * [dict get $vt_count SLVT] / $cell_count }]

if { $utilization <= 52.0 } {
  puts [format "PASS utilization: %.1f%% (cells, taps and macros over the core), limit 52.0" $utilization]
} else {
  puts [format "FAIL utilization: %.1f%% (cells, taps and macros over the core), limit 52.0" $utilization]
  incr failures
}
if { $slvt_share <= 28.0 } {
  puts [format "PASS SLVT share: %.1f%% of %d cells, limit 28" $slvt_share $cell_count]
} else {
  puts [format "FAIL SLVT share: %.1f%% of %d cells, limit 28" $slvt_share $cell_count]
  incr failures
}
if { $failures > 0 } {
  exit 1
}
