# cxl_llr functional mode (ps, fF)

# Functional mode: scan_mode low makes every root mux pass its functional
# clock and holds the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low keeps the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

# clocks

# The core_clk period of the grade comes from CORE_CLK_PERIOD in the
# environment (888.9 or 800). There is no default, so that no run can time a
# grade at the other's period. The setup uncertainty of core_clk and tx_clk
# and the crossing bounds follow it.
if {![info exists ::env(CORE_CLK_PERIOD)] || ![string is double -strict $::env(CORE_CLK_PERIOD)]} {
    error "cxl_llr_func.sdc: CORE_CLK_PERIOD must give the core_clk period in ps"
}
set core_period $::env(CORE_CLK_PERIOD)
set core_setup_uncertainty [expr {round(0.03 * $core_period)}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {core_clk tx_clk}]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # With ideal clocks the timer misses the inverter and delay line in the
    # tx_clk path, so we stand in their SS delay until the tree is built.
    set_clock_latency 185 [get_clocks tx_clk]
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

# PHY receive, against rx_clk at its pin
set rx_inputs [get_ports {rx_valid rx_lane*}]
set_input_delay -clock rx_clk -max 550 $rx_inputs
set_input_delay -clock rx_clk -min 300 $rx_inputs

# PHY transmit, against the forwarded tx_clk at its pin
set tx_outputs [get_ports {tx_valid tx_lane*}]
set_output_delay -clock tx_clk -max 350 $tx_outputs
set_output_delay -clock tx_clk -min -150 $tx_outputs

# transaction layer and AHB, against the mean register arrival
source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival core_clk]
set tl_inputs [get_ports -filter "direction == input" tl_*]
set tl_outputs [get_ports -filter "direction == output" tl_*]
set_input_delay {*}$core_reference -max 360 $tl_inputs
set_input_delay {*}$core_reference -min 0 $tl_inputs
set_output_delay {*}$core_reference -max 360 $tl_outputs
set_output_delay {*}$core_reference -min 0 $tl_outputs

set hclk_reference [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_reference -max 2000 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 2000 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0 $ahb_outputs

# scan ports, idle here and timed against the clock of their chain
set rx_reference [at_mean_arrival rx_clk]
for {set chain 0} {$chain < 16} {incr chain} {
    set reference [expr {$chain == 0 ? $rx_reference : $chain == 1 ? $hclk_reference : $core_reference}]
    set_input_delay {*}$reference -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings
# The elastic-buffer Gray pointers cross both ways between rx_clk and core_clk
# into two-flop synchronizers. Bound each to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The register bridge crosses hclk and core_clk with request and acknowledge
# toggles into synchronizers, and address and data held until the toggle has
# crossed. Bound each to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The raw resets are asynchronous and reach only the reset synchronizers,
# which assert at once and release on their own clock. Bound them to one core
# period and drop the removal check.
set raw_resets [get_ports {core_rst_n rx_rst_n hresetn}]
set_max_delay $core_period -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets
