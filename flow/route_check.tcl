# After detailed routing

# The router writes its database even when violations are left, and the
# later stages would carry them into the GDS. Stop here instead.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if { $violations > 0 } {
  error "route: $violations violations left after detailed routing, see 5_route_drc.rpt"
}
puts "route: no violations left"
