# Timing model and parasitics of the final layout at one corner

# Only this corner's libraries are loaded. With both corners in one session
# the fast model gets the slow clock-to-output, which hides hold misses at the
# top.
set corner $::env(VIEWS_CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)

# Extraction as in the final report. The platform's rules hold one model
# only, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cxl_llr_$corner.spef
read_spef $views/cxl_llr_$corner.spef

# The port budgets follow the clock arrivals of this layout, so the
# constraints are read once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set model $views/cxl_llr_$corner.lib
write_timing_model -library_name cxl_llr_$corner $model

# our own first line in place of the writer's comment
set file [open $model]
set text [read $file]
close $file
regsub {^(/\*[^\n]*\*/\n)*} $text "/* written by make views (flow/views_timing.tcl), $corner corner */\n" text
set file [open $model w]
puts -nonewline $file $text
close $file
