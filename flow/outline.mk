# Outline of release 1.0, frozen since, so that integration can take later
# layouts in its place. Written by scripts/outline.py from the synthesized
# netlist of commit 8c9a772; make outline-estimate sizes a core for the
# present netlist, for comparison only.
# synthesized cells 7093.0 um2, 12156 flops, scan swap +886.2, repair +4%, buffers +147.1, taps 132.1, macros 4391.1
# core 223.560 x 111.780 um, 51.9% expected
export CORE_AREA = 2.160 2.160 225.720 113.940
export DIE_AREA = 0.000 0.000 227.880 116.100
