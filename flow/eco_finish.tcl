# Metal-only ECO: the spliced layout as the filled database of its variant

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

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
