# A saved stage with the built tree, at one corner, for our reports

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)

switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
}
