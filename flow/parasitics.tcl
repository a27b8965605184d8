# Wire resistance and capacitance for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. Our trees are routed on M5
# and above (19 ohm/um), so the estimate takes M5.
set_wire_rc -clock -layer M5
