# Files, views, faults and frozen layers of the metal-only change of release 2.0.2

[files]
synth = "build/eco202/synth/cxl_llr.v"
def = "build/flow/results/asap7/cxl_llr/$variant/6_final.def"
gds = "build/flow/results/asap7/cxl_llr/$variant/6_final.gds"

# The abstract of the change is that of release 2.0 byte for byte. Its
# timing models are its own (views/eco202), since the new wires change the
# loads and slews at some ports.
[[rebuilt]]
committed = "views/cxl_llr.lef"
built = "build/views/$variant/cxl_llr.lef"

[[rebuilt]]
committed = "views/eco202/cxl_llr_*.lib"
built = "build/views/$variant/cxl_llr_*.lib"

# Benches of the response-port fix, kept out of cxl_llr_implementation.toml
# because that also serves the release 2.0 layout. Only the fixed port passes
# the response beats at the INIT to RUN boundary and the sweep of every change
# of link state (one run for the responses and one for the host's flits, acks
# and retries at each change). Every cancelled line answered inside INIT shows
# a fix that lets a data chunk through in place of its header.
[[extra_bench]]
top = "rsp_boundary_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/rsp_boundary_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[extra_bench]]
top = "init_lines_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/init_lines_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[extra_bench]]
top = "link_sweep_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/link_sweep_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+change=to_run_echo", "+change=to_run_echo +part=link", "+change=to_run_arrival",
            "+change=to_run_arrival +part=link", "+change=to_init", "+change=to_init +part=link",
            "+change=reset_start", "+change=reset_start +part=link", "+change=reset_end", "+change=reset_end +part=link"]

# Each of our own checks must reject a bad input. The clock report, design
# figures, scan shift and unknown-output run read the edited layout (variant
# eco202). The chain report and the floorplan check read the base variant's
# placement, which the frozen check holds in the change.
[[fault]]
name = "clock_report_before_clock_tree"
build = "make --no-print-directory FLOW_VARIANT=eco202 FAULT_PLACED_DB=build/flow/results/asap7/cxl_llr/base/3_place.odb fault-before-clock-tree"
command = "make --no-print-directory THREADS=4 FLOW_VARIANT=eco202 own-clock"
says = "FAIL clock_report: no clock tree"
needs = ["build/flow/results/asap7/cxl_llr/base/3_place.odb", "build/flow/results/asap7/cxl_llr/eco202/6_final.odb",
         "build/flow/results/asap7/cxl_llr/eco202/6_final.spef", "build/flow/objects/asap7/cxl_llr/eco202/vars.sh"]

[[fault]]
name = "design_figures_all_slvt"
build = "make --no-print-directory THREADS=4 FLOW_VARIANT=eco202 OWN_FIGURES_DB=build/flow/results/asap7/cxl_llr/eco202/6_final.odb fault-slvt"
command = "make --no-print-directory THREADS=4 FLOW_VARIANT=eco202 OWN_FIGURES_DB=build/flow/results/asap7/cxl_llr/eco202/6_final.odb own-figures"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/cxl_llr/eco202/6_final.odb"]

[[fault]]
name = "scan_chains_garbled_report"
build = "make --no-print-directory fault-garbled-chain"
command = "make --no-print-directory own-chains"
says = "cannot parse 'scan: chain 7 has"
needs = ["build/flow/logs/asap7/cxl_llr/base/3_1_place_gp_skip_io.log"]

[[fault]]
name = "scan_shift_cut_chain"
build = "make --no-print-directory FLOW_VARIANT=eco202 OWN_NETLIST=build/flow/results/asap7/cxl_llr/eco202/6_final.v fault-cut-chain"
command = "make --no-print-directory FLOW_VARIANT=eco202 OWN_NETLIST=build/flow/results/asap7/cxl_llr/eco202/6_final.v CHAIN_LOG=build/flow/logs/asap7/cxl_llr/base/3_1_place_gp_skip_io.log own-scan-shift"
says = "chains failed"
needs = ["build/flow/results/asap7/cxl_llr/eco202/6_final.v", "build/flow/logs/asap7/cxl_llr/base/3_1_place_gp_skip_io.log",
         "build/checks/models/*"]

[[fault]]
name = "xcheck_floating_link_up"
build = "make --no-print-directory FLOW_VARIANT=eco202 OWN_NETLIST=build/flow/results/asap7/cxl_llr/eco202/6_final.v fault-floating-link-up"
command = "make --no-print-directory FLOW_VARIANT=eco202 OWN_NETLIST=build/flow/results/asap7/cxl_llr/eco202/6_final.v own-xcheck"
says = "tl_link_up unknown"
needs = ["build/flow/results/asap7/cxl_llr/eco202/6_final.v", "build/checks/models/*"]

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
