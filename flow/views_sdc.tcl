# Constraints of one mode and grade, as the final layout is timed

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
read_spef -corner slow $views/cxl_llr_SS.spef
read_spef -corner fast $views/cxl_llr_FF.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $views/cxl_llr_$::env(VIEWS_MODE)_$::env(VIEWS_GRADE).sdc
