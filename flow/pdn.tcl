# Power grid: M1/M2 rails, M8/M9 mesh, M5 straps over the rails and macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed at the M9 straps, which become the block's supply pins
set mesh_pitch 10.8
set mesh_width 1.2

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The grid builder wants a vertical strap layer right above the rails, and
# fails to close the rows between M8 straps without one. Thin M5 straps
# collect the rails. They stand at half the mesh pitch, because a macro's
# keep-out cuts the straps that cross it, and the row pieces beside the
# macro are then fed from one end. At the mesh pitch the rails beside the
# 64x21 dropped 49 mV. The straps take about 6% of the M5 tracks.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch [expr { $mesh_pitch / 2 }] -offset 1.35
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches wider than the builder's own, which break the V6 and V8
# spacing rules of the kit's deck. A stack from M5 to M8 would span the
# whole 1.2 um of the M8 strap, and its M6 pad would break the deck's
# 0.64 um limit on M6 width (M6.W.2), so six rows of cuts at most.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps join the M4 supply pins of every macro to the M8 mesh
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# The macros sit on even rows and the rows stop 1.08 um (four rows) short of
# them, so a grid halo of 1.08 um ends exactly on the VSS rail below each
# macro, and the builder then drops that rail's vias to the straps across the
# macro's width. The bottom halo stops half a row short of that rail instead.
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE -halo {1.08 0.945 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
