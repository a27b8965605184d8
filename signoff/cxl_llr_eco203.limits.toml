# cxl_llr limits, from the specification, for a metal-only change of release 2.0.3 at 1.125 GHz
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# signal routing M1 to M7, power straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop is judged with these macro powers
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_64x21 = 0.6
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# PHY receive: data stable 450 ps before to 300 ps after each rx_clk rising edge at the pins
[[timing.port]]
name = ["rx_lane*", "rx_valid"]
modes = ["func"]
input_ns = [0.300, 0.550]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

# PHY transmit: 350 ps setup and 150 ps hold against tx_clk at the pins
[[timing.port]]
name = ["tx_lane*", "tx_valid"]
modes = ["func"]
output_ns = [-0.150, 0.350]
against = "pin"
load_ff = 4

# transaction layer, which abuts the block
[[timing.port]]
name = "tl_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained line-rate workload: a full x8 link at 32 GT/s gives 418 flits per 1000 core cycles
[[goal]]
figure = "bench_rx_flits_per_kcycle"
min = 410

[[goal]]
figure = "bench_tx_flits_per_kcycle"
min = 410

# outline at RTL freeze: 2:1 with the long edge south, the core sized at 52% utilization
# (core 223.56 x 111.78 um, die 227.88 x 116.10 um)
[[goal]]
figure = "die_area_um2"
max = 26460
