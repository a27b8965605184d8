# Metal-only ECO: the spliced layout as the filled database of its variant

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

# The DEF reader makes the supply ports ahead of the signal ports. They are
# made again behind them, as in the start, so that the abstract lists the
# ports in the start's order.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set signal [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set shapes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    lappend pins [list [$bpin getPlacementStatus] $shapes]
  }
  odb::dbBTerm_destroy $bterm

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $signal
  if { $special } {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status shapes
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
  }
}

# A DEF holds no global connection rules, and the final report's
# global_connect wants those of the power grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

detailed_route -check_only -output_drc $::env(ECO_DIR)/finish_drc.rpt
set report [open $::env(ECO_DIR)/finish_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "eco_finish: $violations routing violations in the spliced layout, see finish_drc.rpt"
}
puts "eco_finish: no routing violations"

write_db $::env(ECO_FILL_DB)
