# Files, views, faults and frozen layers of the metal-only change of release 2.0.2

[files]
synth = "build/eco202/synth/cxl_llr.v"
def = "build/flow/results/asap7/cxl_llr/$variant/6_final.def"
gds = "build/flow/results/asap7/cxl_llr/$variant/6_final.gds"

# The abstract of the change must be that of release 2.0 byte for byte. Its
# timing models differ from the committed ones of the base layout, because
# the new wires change the slews and loads of nearby ports, so only the LEF
# is held here.
[[rebuilt]]
committed = "views/cxl_llr.lef"
built = "build/views/$variant/cxl_llr.lef"

# Benches that only the fixed response port passes belong in this file,
# because cxl_llr_implementation.toml also serves the release 2.0 layout.

# Each of our own checks must reject a bad input. They run on the base
# variant, whose placement, clock tree and scan chains the frozen check
# holds in the change.
[[fault]]
name = "clock_report_before_clock_tree"
build = "make --no-print-directory fault-before-clock-tree"
command = "make --no-print-directory THREADS=4 own-clock"
says = "FAIL clock_report: no clock tree"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.odb", "build/flow/results/asap7/cxl_llr/base/6_final.odb",
         "build/flow/results/asap7/cxl_llr/base/6_final.spef", "build/flow/objects/asap7/cxl_llr/base/vars.sh"]

[[fault]]
name = "design_figures_all_slvt"
build = "make --no-print-directory THREADS=4 fault-slvt"
command = "make --no-print-directory THREADS=4 own-figures"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.odb"]

[[fault]]
name = "scan_chains_garbled_report"
build = "make --no-print-directory fault-garbled-chain"
command = "make --no-print-directory own-chains"
says = "cannot parse 'scan: chain 7 has"
needs = ["build/flow/logs/asap7/cxl_llr/base/3_1_place_gp_skip_io.log"]

[[fault]]
name = "scan_shift_cut_chain"
build = "make --no-print-directory fault-cut-chain"
command = "make --no-print-directory own-scan-shift"
says = "chains failed"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.v", "build/flow/logs/asap7/cxl_llr/base/3_1_place_gp_skip_io.log",
         "build/checks/models/*"]

[[fault]]
name = "xcheck_floating_link_up"
build = "make --no-print-directory fault-floating-link-up"
command = "make --no-print-directory own-xcheck"
says = "tl_link_up unknown"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.v", "build/checks/models/*"]

[[fault]]
name = "floorplan_rotated_tracker"
build = "make --no-print-directory fault-rotated-tracker"
command = "make --no-print-directory THREADS=4 own-floorplan"
says = "FAIL macro orientation"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.def", "build/flow/results/asap7/cxl_llr/base/3_3_place_gp.def",
         "build/flow/objects/asap7/cxl_llr/base/vars.sh"]

[[fault]]
name = "floorplan_signals_on_supply_layer"
build = "make --no-print-directory fault-supply-layers"
command = "make --no-print-directory THREADS=4 own-floorplan"
says = "FAIL routing layers"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.def", "build/flow/results/asap7/cxl_llr/base/3_3_place_gp.def",
         "build/flow/objects/asap7/cxl_llr/base/vars.sh"]

# Metal only on the release 2.0 layout: the same cells in the same places,
# fill included, the same clock tree, and the interface of release 1.0 that
# the base layout keeps
[frozen]
start = "build/flow/results/asap7/cxl_llr/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the response-port fix of release 2.0.2 is made on the metal layers of the release 2.0 layout, from its spare cells"
