# cxl_llr scan shift mode (ps, fF)

# Shift mode: scan_mode high makes every root mux pass scan_clk and bypasses
# the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan_en high shifts every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
# tx_clk forwards the inverted scan_clk in this mode, and nothing captures it.
create_generated_clock -name tx_scan_clk -source [get_ports scan_clk] -divide_by 1 -invert [get_ports tx_clk]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram and fakeregfile views are typical only, so they get twice the
# derate of the kit cells.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# pin environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {tl_* tx_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" ahb_*]

# tester, against the mean register arrival
source /opt/signoff/sdc.tcl

set scan_reference [at_mean_arrival scan_clk]
set clock_ports [get_ports {core_clk rx_clk hclk scan_clk}]
set mode_ports [get_ports {scan_mode scan_en}]
set tester_inputs [get_ports -filter "direction == input" *]
set tester_inputs [delete_from_list $tester_inputs [concat $clock_ports $mode_ports]]
set tester_outputs [delete_from_list [all_outputs] [get_ports tx_clk]]
set_input_delay {*}$scan_reference -max 2000 $tester_inputs
set_input_delay {*}$scan_reference -min 0 $tester_inputs
set_output_delay {*}$scan_reference -max 2000 $tester_outputs
set_output_delay {*}$scan_reference -min 0 $tester_outputs
