# Files, views, faults and frozen interface of the base layout

[files]
synth = "build/synth/cxl_llr.v"
def = "build/flow/results/asap7/cxl_llr/$variant/6_final.def"
gds = "build/flow/results/asap7/cxl_llr/$variant/6_final.gds"

# Hand-off views of the base layout (make views-commit)
[[rebuilt]]
committed = "views/cxl_llr.lef"
built = "build/views/$variant/cxl_llr.lef"

[[rebuilt]]
committed = "views/cxl_llr_*.lib"
built = "build/views/$variant/cxl_llr_*.lib"

# Each of our own checks must reject a bad input. The own-* targets of the
# Makefile run one check on the built files, and the fault-* targets plant
# the bad input.
[[fault]]
name = "clock_report_before_clock_tree"
build = "make --no-print-directory fault-before-clock-tree"
command = "make --no-print-directory THREADS=4 own-clock"
says = "FAIL clock_report: no clock tree"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.odb", "build/flow/results/asap7/cxl_llr/$variant/6_final.odb",
         "build/flow/results/asap7/cxl_llr/$variant/6_final.spef", "build/flow/objects/asap7/cxl_llr/$variant/vars.sh"]

[[fault]]
name = "design_figures_all_slvt"
build = "make --no-print-directory THREADS=4 fault-slvt"
command = "make --no-print-directory THREADS=4 own-figures"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.odb"]

[[fault]]
name = "scan_chains_garbled_report"
build = "make --no-print-directory fault-garbled-chain"
command = "make --no-print-directory own-chains"
says = "cannot parse 'scan: chain 7 has"
needs = ["build/flow/logs/asap7/cxl_llr/$variant/3_1_place_gp_skip_io.log"]

[[fault]]
name = "scan_shift_cut_chain"
build = "make --no-print-directory fault-cut-chain"
command = "make --no-print-directory own-scan-shift"
says = "chains failed"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.v", "build/flow/logs/asap7/cxl_llr/$variant/3_1_place_gp_skip_io.log",
         "build/checks/models/*"]

[[fault]]
name = "xcheck_floating_link_up"
build = "make --no-print-directory fault-floating-link-up"
command = "make --no-print-directory own-xcheck"
says = "tl_link_up unknown"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.v", "build/checks/models/*"]

[[fault]]
name = "floorplan_rotated_tracker"
build = "make --no-print-directory fault-rotated-tracker"
command = "make --no-print-directory THREADS=4 own-floorplan"
says = "FAIL macro orientation"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.def", "build/flow/results/asap7/cxl_llr/$variant/3_3_place_gp.def",
         "build/flow/objects/asap7/cxl_llr/$variant/vars.sh"]

[[fault]]
name = "floorplan_signals_on_supply_layer"
build = "make --no-print-directory fault-supply-layers"
command = "make --no-print-directory THREADS=4 own-floorplan"
says = "FAIL routing layers"
needs = ["build/flow/results/asap7/cxl_llr/$variant/3_place.def", "build/flow/results/asap7/cxl_llr/$variant/3_3_place_gp.def",
         "build/flow/objects/asap7/cxl_llr/$variant/vars.sh"]

# The interface of release 1.0 stays as it was, so that integration can take
# the new layout in its place. The start holds that layout's outline, rows,
# macros and pins (make frozen-start); the check reads it as a netlist and
# refuses one without cells, so the macros come along.
[frozen]
start = "signoff/cxl_llr_1_0_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in replacement for release 1.0: same die, core, ports, pin shapes and pin order"
