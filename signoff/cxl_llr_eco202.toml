include = ["signoff/cxl_llr_eco202.limits.toml", "signoff/cxl_llr_implementation.toml", "signoff/cxl_llr_eco202_layout.toml"]
# the patched copy of the RTL (make eco202-source), with the trunk's bench and model
design = "build/eco202/src/design.json"

# the layout's flow variant, as in make FLOW_VARIANT=...
[vars]
variant = "eco202"

# logic power on the sustained workload at TT, the macros' typical figures
# taken out (release 1.0: 30.5 mW)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.5

[[mode]]
name = "func"
sdc = ["constraints/cxl_llr_func.sdc"]
vars = { CORE_CLK_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/cxl_llr_shift.sdc"]
vars = { CORE_CLK_PERIOD = "888.9" }
