# Detailed routing of the ECO's touched nets for flow/eco_route.tcl, in laypnr's own options

# The router's antenna cure may add repeaters or diodes, and a metal-only
# ECO adds no cell: bridges alone, and no timing.
proc route_touched_nets { drc_report } {
  detailed_route -output_drc $drc_report -bridge_antennas -no_timing -verbose 1
}
