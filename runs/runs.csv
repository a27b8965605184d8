run,stage reached,cells,core (um),utilization (%),core_clk wns (ps),rx_clk wns (ps),hclk wns (ps),tx_clk wns (ps),tns (ps),hold (ps),overflow (gcell edges / tracks),drc,record
synth-1,synthesis (TRACKER_DEPTH 128),48660,,,-206.3 (estimate),,,,,,,,tracker_depth.rst
synth-2,synthesis (TRACKER_DEPTH 80),43363,,,,,,,,,,,tracker_depth.rst
floorplan-1,macro placement,49803,228.96 x 114.48,,,,,,,,,,
floorplan-2,power grid (failed),49803,228.96 x 114.48,,,,,,,,,,pdn_channels.rst
place-1,global placement,49803,228.96 x 114.48,51.6,36.7,299.5,673.4,108.0,0,,13 / 13,,
place-2,legalization (failed),49803,228.96 x 114.48,51.7,,,,,,,,,legalize_blockages.rst
place-3,legalized placement,53527,232.74 x 116.37,51.6,34.0,264.4,693.9,108.4,0,25.7,62 / 66,,first_placement.rst
cts-1,clock tree,59547,228.42 x 114.21,51.6,21.9,310.4,668.7,95.7,0,-90.4,,,clock_trees.rst
cts-2,clock tree,61642,228.42 x 114.21,,-7.4,152.3,660.7,89.1,-7.4,15.0,,,clock_trees.rst
cts-3,clock tree,60599,228.42 x 114.21,,17.5,152.5,627.4,135.3,0,12.8,,,clock_trees.rst
grt-1,global route (failed: pin access),60599,228.42 x 114.21,,,,,,,,,,macro_pin_access.rst
grt-2,global route,62019,228.42 x 114.21,,24.9,176.0,516.1,129.6,0,0.1,70 / 73,,global_route_overflow.rst
grt-3,global route,62019,228.42 x 114.21,,24.3,175.9,512.4,130.1,0,1.5,27 / 27,,global_route_overflow.rst
route-1,final layout,57295,228.42 x 114.21,,75.6,143.7,679.9,109.6,0,2.3,29 / 29,0,supply_beside_macros.rst
route-2,detailed route (failed),,223.56 x 111.78,,,,,,,,25 / 25,282,macro_pin_access.rst
route-3,final layout,62312,223.56 x 111.78,,62.2,138.3,,132.4,0,10.8,21 / 21,0,supply_beside_macros.rst
signoff-1,sign-off (failed),,223.56 x 111.78,,,,,,,-0.7,,197,first_signoff.rst
signoff-2,sign-off (failed),61166,223.56 x 111.78,55.8,22.8,270.4,673.7,131.8,0,19.6,15 / 15,0,first_signoff.rst
signoff-3,sign-off (passed),61843,223.56 x 111.78,56.0,29.3,185.9,647.8,129.2,0,17.8,13 / 13,0,first_signoff.rst
route-4,final layout (TX lane 3 over),62238,223.56 x 111.78,,25.1,143.9,684.0,103.4,0,6.4,16 / 16,0,first_signoff.rst
signoff-4,sign-off (passed),62202,223.56 x 111.78,56.2,25.1,143.6,683.7,124.7,0,7.9,16 / 16,0,first_signoff.rst
reorder-1,sign-off (failed: functional loads moved with the scan_out end),58925,223.56 x 111.78,55.1,,,,,,,,,scan_reorder.rst
reorder-2,sign-off (passed all but the record),59011,223.56 x 111.78,55.3,46.1,141.8,610.3,124.6,0,10.0,23 / 23,0,scan_reorder.rst
signoff-5,sign-off (passed; the reorder in the base flow),59011,223.56 x 111.78,55.3,52.0,141.8,610.3,124.6,0,12.3,23 / 23,0,scan_reorder.rst
hold-1,final layout (hold margin 10 ps and the routed repair stage),54741,223.56 x 111.78,53.8,37.2 (flow extraction; all clocks),,,,0,4.6,15 / 15,0,hold_closure.rst
hold-2,final layout (macros clocked from upper tree levels),54409,223.56 x 111.78,53.8,26.8 (flow extraction; all clocks),,,,0,10.0,,0,hold_closure.rst
hold-3,final layout (scan_clk feed of the rx_clk root),52489,223.56 x 111.78,53.1,33.7 (flow extraction; all clocks),,,,0,6.6,14 / 14,0,hold_closure.rst
hold-4,final layout (macro buffers beside their level; shift-mode balance),52898,223.56 x 111.78,53.2,32.6 (flow extraction; all clocks),,,,0,7.3,16 / 16,0,hold_closure.rst
hold-5,detailed route (failed: 3 violations at the east replay RAM corner),,223.56 x 111.78,,,,,,,,17 / 17,3,hold_closure.rst
grt-4,final layout (stacks of three cut rows),52499,223.56 x 111.78,53.0,28.3 (flow extraction; all clocks),,,,0,4.6,12 / 12,0,hold_closure.rst
grt-5,final layout (macro straps at 4.32 um),,223.56 x 111.78,,,,,,,,14 / 14,0,hold_closure.rst
grt-6,final layout (gap west of the fourth register file capped),52184,223.56 x 111.78,53.0,73.2 (flow extraction; all clocks),,,,0,5.5,7 / 7,0,hold_closure.rst
grt-7,sign-off (failed: static drop 9.39% and the record),52305,223.56 x 111.78,53.0,29.9,,,,0,5.6,3 / 3,0,hold_closure.rst
grt-8,global route (replay pin zones at 45%; reverted),,223.56 x 111.78,,,,,,,,9 / 9,,hold_closure.rst
grt-9,drop only (failed: 5.08% at the 64x21),,223.56 x 111.78,,39.8 (flow extraction; all clocks),,,,0,8.3,7 / 7,0,hold_closure.rst
grt-10,final layout (grid and 64x21 as before; drop 2.29%),52427,223.56 x 111.78,53.0,27.1 (flow extraction; all clocks),,,,0,9.2,13 / 13,0,hold_closure.rst
signoff-6,sign-off (failed: stale committed views and the fault entries' inputs),52427,223.56 x 111.78,53.0,34.8,,,,0,9.0,13 / 13,0,hold_closure.rst
release-1,sign-off passed (commit 8c9a772; --release passed),52427,223.56 x 111.78,53.0,34.8,,,,0,9.0,13 / 13,0,release_1_0.rst
drc-draws-1,deck on seeds 1 to 8 of the release layout (187 of 276 windows with the default draw),,,,,,,,,,,0,drc_windows.rst
hold-11,final layout (1.0 netlist; file clocks from the root; delay cells),,223.56 x 111.78,52.5,72.7 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-12,final layout (1.0 netlist; no scan_clk delay at the rx_clk root),,223.56 x 111.78,52.4,36.7 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-13,final layout (tracker gated; outline of 1.0),,223.56 x 111.78,51.6,47.2 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-14,final layout (one shared register-file buffer),,223.56 x 111.78,51.7,,,,,0,,,,hold_buffers_1_1.rst
hold-15,final layout (register-file buffers beside the trunk),,223.56 x 111.78,51.5,46.0 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-16,final layout (skew bound 25 ps),,223.56 x 111.78,51.6,34.6 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-17,final layout (all gated; early tl clock nodes),,223.56 x 111.78,50.7,27.4 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-18,final layout (tree repair after the tree; undone),,223.56 x 111.78,50.8,68.1 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-19,final layout (hold margin 0 ps on the global routes),45879,223.56 x 111.78,50.7,68.2 (flow extraction),,,,0,8.0 (flow extraction),5 / 5,,hold_buffers_1_1.rst
hold-20,final layout (response-buffer gates one level up),,223.56 x 111.78,50.8,65.3 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
hold-21,final layout (response-buffer gates two levels up; port registers 62 ps from the mean),,223.56 x 111.78,50.7,49.6 (flow extraction),,,,0,,,,hold_buffers_1_1.rst
signoff-7,sign-off (failed: floorplan check's utilization band on the frozen outline),45879,223.56 x 111.78,50.7,72.3,,,,0,7.0,5 / 5,0,power_recovery_1_1.rst
release-11,sign-off passed (commit 9973d99; --release passed),45879,223.56 x 111.78,50.7,72.3,,,,0,7.0,5 / 5,0,release_1_1.rst
signoff-8,sign-off (failed: rebuilt; Liberty views of release 1.1 committed),46745,223.56 x 111.78,51.0,68.5,,,,0,5.1,4 / 4,0,release_1_2.rst
release-12,sign-off passed (commit 562e85d; --release passed),46745,223.56 x 111.78,51.0,68.5,,,,0,5.1,4 / 4,0,release_1_2.rst
eco-1,metal-only change on the layout of release 1.2 (sign-off of cxl_llr_eco failed: rebuilt and record; views and figures not yet committed),46745,223.56 x 111.78,51.0,67.1,,,,0,5.3,,0,release_1_2_1.rst
release-121,sign-off passed for cxl_llr and cxl_llr_eco (commit 43907ee; --release passed on both),46745,223.56 x 111.78,51.0,67.1,,,,0,5.3,4 / 4,0,release_1_2_1.rst
signoff-9,sign-off of the first layout of the 1.3 RTL (failed: electrical; rx_rst_n without a port buffer),46825,223.56 x 111.78,50.9,80.0,,,,0,2.9,,,release_1_3.rst
signoff-10,sign-off (failed: record; figures of release 1.2 recorded),46825,223.56 x 111.78,50.9,90.8,,,,0,4.8,10 / 10,0,release_1_3.rst
release-13,sign-off passed (commit 49b7d19; --release passed),46825,223.56 x 111.78,50.9,90.8,,,,0,4.8,10 / 10,0,release_1_3.rst
grade-1250,sign-off of cxl_llr_1250 on the release 1.3 layout at 0.800 ns (failed: record only),46825,223.56 x 111.78,50.9,4.9,,,,0,4.8,10 / 10,0,speed_grade_survey.rst
trial800,trial layout at 0.800 ns to global route (no detailed routing),,223.56 x 111.78,51.1,24.8 (global route estimate),,,,0,7.1 (global route estimate),,,speed_grade_survey.rst
drop-1,sign-off ir/frozen/grid/routing/drc/slack passed (macro grid halo of 0.945 um below the macros),46833,223.56 x 111.78,,38.9,,,,0,8.6,,0,static_drop.rst
drop-ctl,layout to GDS with the release 1.3 grid at four threads (control for drop-1; no sign-off),46825,223.56 x 111.78,,82.4 (flow after routing),,,,0,,,,static_drop.rst
drop-2,sign-off 1.25 GHz ir/frozen/grid/routing/slack and 1.125 GHz ir/slack passed (layout at 800 ps with the macro grid halo of 0.945 um below the macros),47444,223.56 x 111.78,,23.8 (1.25 GHz),,,,0,4.3,,,static_drop.rst
flow-800,final layout at 0.800 ns (commit 1deeb8f),47186,223.56 x 111.78,51.1,28.2 (flow extraction),377.5,499.7,100.6,0,7.2 (flow extraction),7 / 7,0,clock_and_resets_2_0.rst
resets-1,final layout (reset trees left to repair),47168,223.56 x 111.78,,15.2 (flow extraction),421.1,485.9,96.3,0,6.9 (flow extraction),,0,clock_and_resets_2_0.rst
skew-1,final layout (reset trees left to repair; CRC first stages clocked late),47102,223.56 x 111.78,,41.8 (flow extraction),408.7,500.2,95.6,0,6.5 (flow extraction),7 / 7,0,clock_and_resets_2_0.rst
trees-1,final layout (reset trees kept; CRC first stages clocked late),47041,223.56 x 111.78,51.1,48.9 (flow extraction),404.3,531.4,98.4,0,4.0 (flow extraction),7 / 7,0,clock_and_resets_2_0.rst
final-1,final layout (commit 672f518; reset trees kept; CRC first stages clocked late),47055,223.56 x 111.78,,26.4 (flow extraction),403.7,531.1,96.8,0,3.7 (flow extraction),18 / 19,0,clock_and_resets_2_0.rst
final-2,final layout (three more registers clocked late; not kept),47041,223.56 x 111.78,51.1,44.8 (flow extraction),395.4,481.5,95.7,0,4.8 (flow extraction),5 / 5,0,clock_and_resets_2_0.rst
t1250-final2,sign-off slice of cxl_llr_1250 (--only timing) on final-2,47041,223.56 x 111.78,51.1,52.1,,,,0,6.4,5 / 5,,clock_and_resets_2_0.rst
t1125-final2,sign-off slice of cxl_llr (--only timing) on final-2,47041,223.56 x 111.78,51.1,138.0,,,,0,6.4,5 / 5,,clock_and_resets_2_0.rst
signoff-11,sign-off of cxl_llr_1250 on the first layout built at 800 ps (commit f98235a; failed: faults as its inputs were not built; record open),47186,223.56 x 111.78,51.1,30.5,,,,0,7.0,21 / 21,0,release_2_0.rst
el1250-c and el1125-c,sign-off slices electrical and slack of both grades (commit 60cdc17),47193,223.56 x 111.78,51.3,36.5 (1.25 GHz); 98.8 (1.125 GHz),,,,0,4.2,15 / 16,,clock_and_resets_2_0.rst
release-20a,first release run of 2.0 (commit 61ba8ad; stopped after sign-off's electrical check failed on the reset tree's root net),,223.56 x 111.78,,,,,,,,,,release_2_0.rst
release-20-1125,sign-off passed for cxl_llr at 1.125 GHz (commit 3f92444; --release passed),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,15 / 16,0,release_2_0.rst
release-20-1250,sign-off passed for cxl_llr_1250 at 1.25 GHz on the same build (commit 3f92444; --release passed),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,15 / 16,0,release_2_0.rst
hold-trace-1,hold buffers by class on the release 2.0 layout (analysis only),,,,,,,,,22.5 (tl_* at FF),,,hold_buffers_2_0.rst
hold-trace-2,hold buffers by class on the release 1.3 layout (analysis only),,,,,,,,,5.5 (tl_* at FF),,,hold_buffers_2_0.rst
hold-trace-3,tl_* hold paths of both releases after extraction (analysis only),,,,,,,,,25.0 / 7.1 (tl_* at FF),,,hold_buffers_2_0.rst
hold-trace-4,tl_* hold paths of both releases on the global routes (analysis only),,,,,,,,,,,,hold_buffers_2_0.rst
hold-trace-5,tl_* cones after synthesis and each repair stage (analysis only),,,,,,,,,,,,hold_buffers_2_0.rst
v20-rebuild,clean rebuild of tag v2.0 (commit cd59468): layout with its views and sign-off extraction,47193,223.56 x 111.78,,,,,,,,,,release_2_0_1.rst
drc-draws-20,30 further draws of the sign-off deck on the release 2.0 layout (seeds 1 to 30),,223.56 x 111.78,,,,,,,,,0,drc_windows_2_0.rst
release-201a,first release run of 2.0.1 (commit 1877103; stopped after the 1.25 GHz sign-off was ended for want of memory),,223.56 x 111.78,,,,,,,,,,release_2_0_1.rst
release-201-1125,sign-off passed for cxl_llr at 1.125 GHz (commit 1877103; the layout of v2.0; --release passed),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,15 / 16,0,release_2_0_1.rst
release-201-1250,sign-off passed for cxl_llr_1250 at 1.25 GHz on the same build (commit 1877103; --release passed),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,15 / 16,0,release_2_0_1.rst
eco202-1250,sign-off passed for cxl_llr_eco202_1250 at 1.25 GHz on variant eco202 (commit c4a8abd; 16 spare gates on the 2.0 layout),47193,223.56 x 111.78,51.3,12.3,,,,0,4.2,,0,eco_response_boundary_2_0_2.rst
eco202-1125,sign-off passed for cxl_llr_eco202 at 1.125 GHz on the same build (commit ff228b2),47193,223.56 x 111.78,51.3,98.2,,,,0,4.2,,0,eco_response_boundary_2_0_2.rst
eco202-5-pins,fifth response-port edit routed as variant eco202 (commit 6fa4e5a; 15 spare gates in spare_request_2; make eco-pin-timing at 0.800 ns by the flow's extraction),47193,223.56 x 111.78,51.3,38.6 (SS; worst tapped path; D pins +65.4 to +96.2),,,,,15.3,,0,eco_response_boundary_2_0_2.rst
eco202-5-timing,sign-off --only timing for cxl_llr_eco202_1250 on the fifth edit (commit 6fa4e5a),47193,223.56 x 111.78,51.3,36.5 (SS; response port +40.0),,,,0,4.2,,,eco_response_boundary_2_0_2.rst
eco202-5-1250,sign-off passed for cxl_llr_eco202_1250 at 1.25 GHz on the fifth edit (commit 6fa4e5a),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,,0,eco_response_boundary_2_0_2.rst
release-202a,first release run of 2.0.2 (commit da0575f; all four sign-off runs passed; stopped after bench-both and the four-state runs of the change found an empty design path),,223.56 x 111.78,,,,,,,,,,release_2_0_2.rst
release-202-1125,sign-off passed for cxl_llr at 1.125 GHz (commit b8bf811; the layout of v2.0; --release passed; make signoff exit 2 for a self-test time-out),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,15 / 16,0,release_2_0_2.rst
release-202-1250,sign-off passed for cxl_llr_1250 at 1.25 GHz on the same build (commit b8bf811; --release passed),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,15 / 16,0,release_2_0_2.rst
release-202-eco202-1125,sign-off passed for cxl_llr_eco202 at 1.125 GHz on variant eco202 of the same build (commit b8bf811; 14 spare cells; --release passed),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,,0,release_2_0_2.rst
release-202-eco202-1250,sign-off passed for cxl_llr_eco202_1250 at 1.25 GHz on variant eco202 of the same build (commit b8bf811; --release passed),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,,0,release_2_0_2.rst
release-202b,release run of 2.0.2 (commit dbdcc97; stopped: the routing check of cxl_llr and cxl_llr_1250 ran past its time-out with the two runs side by side near the memory's limit),,223.56 x 111.78,,,,,,,,,,release_2_0_2.rst
release-202c-1125,sign-off passed for cxl_llr at 1.125 GHz (commit c49cd38; the layout of v2.0; make signoff exit 0; --release passed),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,15 / 16,0,release_2_0_2.rst
release-202c-1250,sign-off passed for cxl_llr_1250 at 1.25 GHz on the same build (commit c49cd38; --release passed),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,15 / 16,0,release_2_0_2.rst
release-202c-eco202-1125,sign-off passed for cxl_llr_eco202 at 1.125 GHz on variant eco202 of the same build (commit c49cd38; 14 spare cells; --release passed; tag v2.0.2),47193,223.56 x 111.78,51.3,122.4 (SS; 98.8 at FF at the TX pins),,,,0,4.2,,0,release_2_0_2.rst
release-202c-eco202-1250,sign-off passed for cxl_llr_eco202_1250 at 1.25 GHz on variant eco202 of the same build (commit c49cd38; --release passed; tag v2.0.2),47193,223.56 x 111.78,51.3,36.5,,,,0,4.2,,0,release_2_0_2.rst
gate-202,boundary case; sweep and init_lines_tb on the final netlists in the team's simulator (netlists equal to those of release-202c; 24 of 24 runs on the edited netlist; defect seen on the 2.0 netlist),,,,,,,,,,,,release_2_0_2.rst
trial-1,layout of the tree of tag v2.0.2 with the response-port patch; sign-off timing at 1.25 GHz only,47032,223.56 x 111.78,,29.4 (SS; flow 26.8),,,,0,,,,layout_2_0_3.rst
trial-2,layout with the request port's flush and RUN hold (commit 0207338); sign-off timing at 1.25 GHz only,,223.56 x 111.78,,39.6 (SS; flow 35.5),,,,0,,,,layout_2_0_3.rst
trial-3,layout of the repaired RTL (commit 619b137); sign-off timing at 1.25 GHz only,,223.56 x 111.78,,23.3 (SS; flow 22.8; replay parity path),,,,0,,,,layout_2_0_3.rst
trial-4,trial-3 with the replay parity flop clocked late (the change of commit 0b58b9b); sign-off timing at 1.25 GHz only,47369,223.56 x 111.78,51.3,44.8 (SS; flow 36.9),,,,0,,,,layout_2_0_3.rst
release-203-1125,sign-off of cxl_llr at 1.125 GHz (commit 2b4e1f2; SIGNOFF OPEN on the locked overflow run; --release fails on it),47369,223.56 x 111.78,51.3,130.7 (SS; 101.3 at FF),,,,0,6.2,14 / 14,0,release_2_0_3.rst
release-203-1250,sign-off of cxl_llr_1250 at 1.25 GHz on the same build (commit 2b4e1f2; SIGNOFF OPEN on the same run),47369,223.56 x 111.78,51.3,44.8,,,,0,6.2,14 / 14,0,release_2_0_3.rst
gate-203,boundary case; sweep and init_lines_tb on the final netlist in the team's simulator (netlist equal to that of release-203; 24 of 24 runs),,,,,,,,,,,,release_2_0_3.rst
drc-draws-203,one further draw of the sign-off deck on the release 2.0.3 layout (seed 1; 96 of 276 windows with the default draw),,223.56 x 111.78,,,,,,,,,0,release_2_0_3.rst
ovf-204,the locked bench's overflow run on the RTL of release 2.0.2 (4 of 4 fail with the refused flit's line) and of release 2.0.3 (4 of 4 pass); both periods; both simulators,,,,,,,,,,,,release_2_0_4.rst
release-204-1125,sign-off of cxl_llr at 1.125 GHz (commit 0a4c0b1; SIGNOFF PASS; --release PASS),47369,223.56 x 111.78,51.3,130.7 (SS; 101.3 at FF),,,,0,6.2,14 / 14,0,release_2_0_4.rst
release-204-1250,sign-off of cxl_llr_1250 at 1.25 GHz on the same build (commit 0a4c0b1; SIGNOFF PASS; --release PASS),47369,223.56 x 111.78,51.3,44.8,,,,0,6.2,14 / 14,0,release_2_0_4.rst
layout-205,build of tag v2.0.4 with sign-off parasitics of both grades; the build of run release-205 equal to it (13 of 13 files by checksum; GDS the same layout),,,,,,,,,,,,release_2_0_5.rst
release-205-1125,sign-off of cxl_llr at 1.125 GHz (commit 476407f; SIGNOFF PASS; --release PASS; line-rule bench 8 of 8 runs and 11 of 11 self-test cases),47369,223.56 x 111.78,51.3,130.7 (SS; 101.3 at FF),,,,0,6.2,14 / 14,0,release_2_0_5.rst
release-205-1250,sign-off of cxl_llr_1250 at 1.25 GHz on the same build (commit 476407f; SIGNOFF PASS; --release PASS),47369,223.56 x 111.78,51.3,44.8,,,,0,6.2,14 / 14,0,release_2_0_5.rst
