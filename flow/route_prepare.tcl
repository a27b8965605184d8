# Before global routing

source [file join [file dirname [info script]] modes.tcl]

# Over the macros only M5 to M7 are free, and the nets that cross the
# elastic-buffer row and the replay channel take M6 across them. The
# platform holds back a quarter of every layer for pin access, which M5 to
# M7 need far less of than M2 to M4.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
