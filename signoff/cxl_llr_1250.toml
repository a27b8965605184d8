include = ["signoff/cxl_llr_1250.limits.toml", "signoff/cxl_llr_implementation.toml", "signoff/cxl_llr_base_layout.toml"]
# design.json with core_clk at 0.800 ns, so that the bench, throughput and power run at that period
design = "design_1250.json"

# the same layout as signoff/cxl_llr.toml
[vars]
variant = "base"

# logic power on the sustained workload at TT, the macros' typical figures
# taken out: 27.5 mW of the 1.125 GHz grade scaled by 1.25/1.125
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 30.6

[[mode]]
name = "func"
sdc = ["constraints/cxl_llr_func.sdc"]
vars = { CORE_CLK_PERIOD = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/cxl_llr_shift.sdc"]
vars = { CORE_CLK_PERIOD = "800" }
