# Abstract and netlists of the final layout

source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $views/cxl_llr.lef

# The abstract is committed, so its first line names our make target in place
# of the writer's own comment lines.
set file [open $views/cxl_llr.lef]
set text [read $file]
close $file
regsub {^(#[^\n]*\n)*} $text "# written by make views (flow/views_layout.tcl)\n" text
set file [open $views/cxl_llr.lef w]
puts -nonewline $file $text
close $file

# The physical netlist keeps taps, fill and decap with their supply pins, as
# layout-versus-schematic wants it.
write_verilog -include_pwr_gnd $views/cxl_llr_physical.v
write_verilog -remove_cells [find_physical_only_masters] $views/cxl_llr.v
