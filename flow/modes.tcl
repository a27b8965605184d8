# Functional and shift constraints with the built tree

# Repair sees both modes at both corners, so that the shift paths between
# domains get their hold buffers too. The first set_mode drops what the
# flow has read, and each mode is read afresh. The shift scenes must exist
# before their constraints are read, because the port budgets are measured
# on them.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func
