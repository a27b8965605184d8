Clock tree and resets at 0.800 ns
=================================

The first build of release 2.0 at a core_clk and tx_clk period of 0.800 ns
(run flow-800, the same layout as the first build of main at that period) met
every target, with +28.2 ps of setup at SS in our extraction and +30.5 ps in
sign-off at 1.25 GHz. We looked at the three things that the survey of
release 1.3 pointed to: the clock arrival at the transmit CRC and its launch
bank, the fan-out of the synchronized resets, and the hold buffers and
global-route overflow that the new period brings. Two changes came out of
it. Each large synchronized reset now has a buffer tree built by location,
and the first stages of both CRCs and three single registers at the end of
the closest paths are clocked one buffer late. Together they took the worst
setup path at SS from +28.2 to +44.8 ps in our extraction and from +30.5 to
+52.1 ps in sign-off at 1.25 GHz (run final-2).

Runs
----

Every run is ``make THREADS=4 cts route finish gds`` on our own build, with
the timing and clock reports of ``make cts`` and ``make route``.
``make clock-paths`` gave the CRC and reset figures below, ``make
hold-classes`` the hold buffers, ``make lane-report`` the pin windows and
``make design-figures`` the size. The sign-off slices are ``env -u
CORE_CLK_PERIOD signoff run CONFIG --only timing --out build/signoff/NAME``,
with ``-D variant=NAME`` where the layout is a variant.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - sign-off slices
   * - flow-800
     - commit 1deeb8f, unchanged (the same timing reports as the first build
       of main at 0.800 ns)
     - t1250_base, and t1125_before on a copy of its final files
   * - resets-1
     - reset trees built after placement, their cells and nets left to repair
     - none
   * - skew-1
     - resets-1 with the CRC first stages clocked late
     - t1250_skew1
   * - trees-1
     - skew-1 with the reset trees' nets kept (variant ``tree``), whose new
       cells joined the supply nets only at the routed repair
     - t1250_tree, t1125_tree
   * - final-1
     - commit 672f518: trees-1 with the new cells on the supply nets at once
     - t1250_final
   * - final-2
     - final-1 with three more registers clocked late (not kept)
     - t1250_final2, t1125_final2

Clock tree at the CRC first stages
----------------------------------

On the 1.3 layout the launch bank of the first tx_crc stage (the message
registers behind the tx_select message gate) was clocked 60 ps after its
capture bank. On the 0.800 ns layout the tree builder already balances the
two within about 10 ps, and the flit bank against the rx_crc stage within
about 3 ps. The message bank and the tx_crc stage are both seven levels
deep, their gates included:

.. code-block:: text

   flow-800, 5_1_grt, SS                          slack  launch capture   diff
   sel_message[267] -> tx_crc.stage_high_sum[3]    33.0   349.8   339.3  -10.6
   flit_data[437] -> rx_crc.stage_high_sum[11]     28.5   333.3   334.7   +1.4

The balance left little to gain, but the banks around the XOR trees did.
Setup into the message and flit banks had 166 and 102 ps to spare at global
route, and setup out of the two CRC stages 204 and 295 ps, against the 33
and 28.5 ps of the XOR trees between them. So we clocked the CRC stages
late. After the tree, ``clock_finish.tcl`` puts a BUFx4 ahead of the clock pin
of the tx_crc stage gate, and on each of the ten leaf nets that clock rx_crc
stage registers a buffer of their own (BUFx8 for more than six registers,
else BUFx4). Clocking the banks earlier would serve as well, but one level
of the tree above the message gate is 50 ps at SS, more than the 25 ps of
hold that the direct copy of the message into the stage had at FF.

With the reset trees in place (final-1) the closest paths were the replay
parity check behind the read data of the 64x21 (+26.4 ps) and the sequence
controller's window-full and replay decisions behind the oldest sequence
number (+27.5 and +28.6 ps). All three end in a single register with over
100 ps to spare behind it, and they were among the closest in flow-800 and in
the survey's trial as well. In final-2 each of them gets the same buffer on
its clock pin.

.. list-table:: Late clocks, 6_final at SS in our extraction (ps), bank arrivals as the mean of the late edge
   :header-rows: 1

   * - figure
     - flow-800
     - final-2
   * - tx_select.sel_message / tx_crc stage
     - 308.4 / 302.5
     - 288.2 / 319.1
   * - worst sel_message to tx_crc stage path
     - +53.2
     - +63.9
   * - flit_assembler.flit_data / rx_crc stage
     - 305.3 / 305.7
     - 278.9 / 312.1
   * - worst flit_data to rx_crc stage path
     - +40.4
     - +51.4
   * - worst path into replay_parity_error
     - +28.2
     - +73.6
   * - worst paths into tx_window_full / replay_active
     - +33.2 (replay_active)
     - +65.2 / +68.3
   * - worst hold, message into stage / flit into stage, FF
     - +25.5 / +26.8
     - +16.7 / +17.0
   * - stage D and scan pins behind a hold buffer, tx_crc / rx_crc
     - 20 / 1
     - 49 / 34

That is about 31 ps of useful skew at SS (17 to 21 ps at FF) for the 16 sums
of either CRC, spent on the paths from sel_message and flit_data into
``stage_low_sum`` and ``stage_high_sum``, and one buffer's worth on the three
single registers. The CRC paths gained 11 ps each, not the whole skew. Repair
sizes every cell for slack and area, and we did not check which cells took
the rest. The other useful skew in the tree is the one the plan designs for
the macros (replay RAMs and elastic-buffer read clocks three levels ahead,
the tracker two), which we left as it was. The packer's slot bank launches
into the message bank 7 ps early, which neither helps nor hurts.

Synchronized resets
-------------------

Each synchronized reset leaves its last synchronizer stage through the scan
bypass gate (an AO32), and repair had buffered the three large ones as
chains of inverters and small RVT buffers. core_reset reached its 649 loads
through up to seven repeaters with edges near 100 ps, and rx_path_reset its
pointer synchronizers through a BUFx4 and an INVx2 with 120 and 87 ps edges
(185 ps for the two):

.. code-block:: text

   flow-800, 5_1_grt, SS, rx_path_reset_sync.stages[1] -> write_pointer_sync.first_stage[4]
     15   28.6  119.7  102.4  633.8 ^ rebuffer2708/Y (BUFx4_ASAP7_75t_R)
     20   12.0   87.0   84.9  718.7 v rebuffer2710/Y (INVx2_ASAP7_75t_R)
                                  25.5   slack (MET)

``reset_trees.tcl`` now replaces those repeaters before legalization by a
tree built by location (flow README, Reset trees): leaves of up to 20 loads
and, where there are more than 8 leaves, branches of up to 8, with an
inverting top level for the loads that take the reset inverted. No stage or
gate is copied, and the placed netlist of final-2 is equivalent to the RTL
(``make equiv-place``, exit 0).

In resets-1 the tree's nets were left to repair, which chained the buffers
again for area (five deep by global routing, from our two) while keeping the
slack. From trees-1 on the nets are kept and repair only sizes the cells.
The placement check (``make check-place``) then found the new cells' supply
pins open on trees-1, and final-1 connects them as they are made.

.. list-table:: Reset trees, 6_final in our extraction (ps), levels as repeaters between the gate and the deepest load
   :header-rows: 1

   * - reset
     - run
     - loads
     - repeaters
     - levels
     - setup SS func
     - hold FF func
     - hold FF shift
   * - core_reset
     - flow-800
     - 649
     - 44
     - 7
     - +82.8
     - +59.3
     - +142.9
   * - core_reset
     - final-2
     - 647
     - 43
     - 2
     - +152.5
     - +116.8
     - +187.6
   * - rx_path_reset
     - flow-800
     - 54
     - 4
     - 3
     - +60.0
     - +93.0
     - +182.9
   * - rx_path_reset
     - final-2
     - 54
     - 3
     - 1
     - +167.5
     - +92.2
     - +172.5
   * - rx_reset
     - flow-800
     - 29
     - 2
     - 2
     - +506.1
     - +79.7
     - +246.6
   * - rx_reset
     - final-2
     - 29
     - 2
     - 1
     - +482.6
     - +86.6
     - +224.8

.. list-table:: Worst setup / hold through each reset's bypass gate, all modes and corners, 6_final in our extraction (ps)
   :header-rows: 1

   * - mode, corner
     - core_reset flow-800
     - core_reset final-2
     - rx_path_reset flow-800
     - rx_path_reset final-2
     - rx_reset flow-800
     - rx_reset final-2
   * - func, SS
     - +82.8 / +122.6
     - +152.5 / +228.9
     - +60.0 / +208.5
     - +167.5 / +219.2
     - +506.1 / +189.8
     - +482.6 / +203.7
   * - func, FF
     - +427.1 / +59.3
     - +421.7 / +116.8
     - +444.4 / +93.0
     - +491.1 / +92.2
     - +747.4 / +79.7
     - +734.2 / +86.6
   * - shift, SS
     - +1849.8 / +315.4
     - +1990.7 / +385.3
     - +1733.9 / +405.4
     - +1918.4 / +372.9
     - +1882.1 / +499.5
     - +1939.3 / +456.4
   * - shift, FF
     - +2356.6 / +142.9
     - +2383.2 / +187.6
     - +2323.6 / +182.9
     - +2400.9 / +172.5
     - +2365.1 / +246.6
     - +2392.0 / +224.8

At global route, where the survey found them, the worst reset paths went from
+35.2 to +88.8 ps (core_reset) and from +25.5 to +159.9 ps (rx_path_reset).
Repair rebuilds a few gates behind core_reset differently in each run, hence
649 and 647 loads. In shift mode the resets come from the pins through the
bypass gate, and their worst setup there is 1,918 ps or more. The other four
synchronized resets drive 19 gates or fewer and keep the one buffer or none
that repair gives them.

Before and after
----------------

.. list-table:: Our reports (ps), 6_final in our extraction
   :header-rows: 1

   * - figure
     - flow-800
     - final-2
   * - setup func SS / FF, core_clk
     - +28.2 / +221.8
     - +44.8 / +216.4
   * - hold func SS / FF
     - +22.3 / +7.2
     - +22.8 / +7.1
   * - hold shift SS / FF
     - +22.3 / +7.2
     - +22.8 / +4.8
   * - core_clk skew / insertion, SS
     - 18.9 / 311.4
     - 54.9 / 326.0
   * - rx_clk insertion, SS
     - 118.4
     - 118.2
   * - core_clk port registers from their mean, SS / FF (our budget 30)
     - -9.6 / -8.4
     - -12.2 / -10.1
   * - cells, utilization, SLVT share
     - 47,186, 51.1%, 4.5%
     - 47,041, 51.1%, 4.0%

The worst paths of final-2 at SS are the tracker's ``offer_ready[0]`` to
``offer_index[1][0]`` and ``offer_index[2][0]`` (+44.8 and +45.1 ps). Those of
flow-800 were the replay RAM read to ``replay_parity_error`` (+28.2 ps),
``tx_next_seq[0]`` to ``replay_active`` (+33.2 ps) and the rx_crc first stage
(+40.4 ps).

.. list-table:: Worst setup of core_clk at SS, and hold at FF, run by run (ps)
   :header-rows: 1

   * - run
     - 4_cts
     - 5_1_grt
     - 6_final
     - hold FF func / shift, 6_final
   * - flow-800
     - +26.9
     - +24.8
     - +28.2
     - +7.2 / +7.2
   * - resets-1
     - +29.4
     - +5.4
     - +15.2
     - +8.7 / +6.9
   * - skew-1
     - +26.6
     - +22.7
     - +41.8
     - +6.9 / +6.5
   * - trees-1
     - +26.9
     - +38.6
     - +48.9
     - +8.6 / +4.0
   * - final-1
     - +26.9
     - +21.2
     - +26.4
     - +8.5 / +3.7
   * - final-2
     - +26.9
     - +31.6
     - +44.8
     - +7.1 / +4.8

The runs carry the noise of a new global route. trees-1 and final-1 have the
same placement and the same tree (their 4_cts reports are equal), and differ
only in when the reset trees' cells join the supply nets. Yet the repair on
the global routes ended 17 ps apart, and the routed layouts 22 ps apart. The
repair also moves cells off the supply rails that sag most, which sees those
connections, but we did not find which step took the difference. resets-1
shows the same thing at the tl_rsp inputs. Its hold repair put an HB3 and
two HB1 on ``tl_rsp_slot_kind[1]`` and an HB1 at the register, where
flow-800 had two HB1 and an HB2, so that the input kept at least +34 ps of
hold at FF in either mode and only +5.4 ps of setup at SS on the global
routes. The capture clock against the input's reference pin moved by 6 ps
between the two runs and the padding by 32 ps. So a gain of 10 or 20 ps from
one run to the next says little. The late clocks of final-2 are meant for
paths that were among the closest in every run.

Sign-off
--------

.. list-table:: Sign-off slices (ps)
   :header-rows: 1

   * - figure
     - t1250_base (flow-800)
     - t1250_final2 (final-2)
     - t1125_before (flow-800)
     - t1125_final2 (final-2)
   * - setup func SS / TT / FF
     - +30.5 / +79.0 / +58.9
     - +52.1 / +77.0 / +57.7
     - +116.4 / +120.5 / +100.4
     - +138.0 / +118.5 / +99.2
   * - hold func SS / TT / FF
     - +21.9 / +13.6 / +7.0
     - +21.5 / +13.7 / +6.4
     - +21.9 / +13.6 / +7.0
     - +21.5 / +13.7 / +6.4
   * - hold shift SS / TT / FF
     - +21.9 / +13.6 / +7.0
     - +21.5 / +13.7 / +6.4
     - +21.9 / +13.6 / +7.0
     - +21.5 / +13.7 / +6.4

.. list-table:: Sign-off slices of the runs in between, 1.25 GHz (ps)
   :header-rows: 1

   * - figure
     - t1250_skew1
     - t1250_tree
     - t1250_final (final-1)
   * - setup func SS
     - +50.0
     - +50.0
     - +29.5
   * - hold func FF / shift FF
     - +6.1 / +6.1
     - +7.0 / +7.0
     - +6.5 / +6.4

Each slice passed all eight checks of ``--only timing`` (parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc). At FF the
worst setup is a TX pin against tx_clk, not a register path, and at
1.125 GHz that is also the worst setup of the grade. The worst hold is the
same path in both modes, on final-2 a scan link into a late rx_crc stage
register (``crc_malformed`` to ``stage_kind[1]``, +6.4 ps). At 1.25 GHz
final-2 keeps +52.1 ps at SS against the goal of +25, and sign-off reads it
7.3 ps better than our extraction (2.3 ps on flow-800, 9 ps on release 1.3).
t1125_tree gave +135.9 ps of setup at SS and +7.0 ps of hold.

TX pins and lanes
-----------------

.. list-table:: make lane-report, 6_final (ps)
   :header-rows: 1

   * - figure
     - flow-800
     - final-2
     - limit
   * - TX data minus tx_clk, SS
     - -146.6 to -133.3
     - -138.1 to -127.9
     - -242 to +26 (1.25 GHz), -286 to +67 (1.125 GHz)
   * - TX data minus tx_clk, FF
     - -62.6 to -54.3
     - -59.1 to -52.5
     - the same
   * - TX spread in a lane / across lanes, SS
     - 9.4 / 3.8
     - 8.5 / 3.9
     - 30 / 60
   * - rx spread in a lane / across lanes, SS
     - 3.0 / 7.5
     - 3.1 / 7.8
     - 15 / 40

The report at ``CHECK_PERIOD=888.9`` gives the same differences, so the pins
sit inside both windows. Neither change touches the TX branch.

Hold buffers and global-route overflow
--------------------------------------

.. list-table:: Hold buffers on 6_final (make hold-classes) and gcell edges over their adjusted capacity after the last global route
   :header-rows: 1

   * - figure
     - release 1.3 (release-13)
     - flow-800
     - final-2
   * - hold buffers (um2)
     - 1,848 (116.3)
     - 1,925 (123.1)
     - 1,861 (120.4)
   * - of these at tl_* inputs
     - 396
     - 704
     - 619
   * - at macro inputs
     - 745
     - 591
     - 708
   * - on scan links between leaves
     - 295
     - 333
     - 230
   * - at other D pins
     - 369
     - 261
     - 282
   * - at output ports
     - 32
     - 27
     - 0
   * - gcell edges over at global route (tracks)
     - 10 (10)
     - 7 (7)
     - 5 (5)

Every edge over is one track over with free tracks, and the first pass of
the route had 17, 12 and 10. Against release 1.3 the hold buffers rose by 77
at 0.800 ns, and by 13 on final-2. Nearly all of the rise is at the
transaction-layer inputs (+308 on flow-800, +223 on final-2), while the
macro inputs and the other D pins went down on flow-800. The
capture registers there are clocked as they were (the packer's response
buffer 5.6 ps before the core_clk mean at FF in 1.3, 3.6 ps in flow-800), so
we took the extra padding for the data side of faster input cones. A later
trace found the cones unchanged and the cause in the clock arrival of the
other registers (run record on the hold buffers at the transaction-layer
inputs). The late clocks of
final-2 put hold buffers on about 60 more D and scan pins of the CRC stages,
and the macro inputs took 117 more than in flow-800, which we did not trace
either. No timing was given up for the hold buffers.

Not run
-------

No whole sign-off was run, only the timing slices above. Of our own checks we
ran the placement and floorplan checks, the clock and lane reports at both
periods, the design figures, the hold classes and the equivalence of the
placed netlist, all on final-2. The routed netlist was not proved equal to
the RTL, scan shift and the unknown-output run were not run on the new
layout, the views were not written again, and the bench was not run. The
placement seed was not varied, so each run's figures carry the noise shown
above.

In release 2.0
--------------

The release layout keeps the reset trees and the late clocks of the CRC first
stages (commit 672f518), and leaves out the late clocks of the three single
registers of final-2, which came after the release's flow was frozen. That
change was not kept, and no commit of the repository holds it. Its whole sign-off then failed the electrical check on the root net of
core_reset's tree: the scan bypass gate, an OAI22x1, drove the six branch cells
across the core with 0.48 ns of slew at SS against 0.32 ns and 46.6 fF against
46.1 fF. A BUFx16f beside the gate now drives the branches
(``flow/reset_trees.tcl``). Sign-off's electrical and slack checks then passed
at both grades, with +36.5 ps of setup at SS at 1.25 GHz, +98.8 ps at
1.125 GHz and +4.2 ps of hold at FF (runs el1250-c and el1125-c, commit
60cdc17). The release record gives the figures of the released layout.
