Hold buffers at the transaction-layer inputs, release 2.0
=========================================================

The response port (tl_rsp_data, tl_rsp_index, tl_rsp_slot_valid,
tl_rsp_slot_kind and tl_rsp_valid, 268 inputs) loads the packer's two-place
response buffer. Each data bit goes through its port buffer straight to the D
pins of both buffer entries, whose clocks come from two clock gates, so most
of the 580 D pins behind the tl_* inputs have no logic in front of them. tl_req_ready feeds the request port through a cone of about 78 cells.
The release 2.0 layout carries 1,948 hold buffers (126.1 um2), and 740 of them
(51.0 um2) sit in these cones, against 396 (27.5 um2) in release 1.3.

In short, synthesis at 800 ps did not change these cones. The response
buffer kept its clock while most other core_clk registers came about 8 ps
earlier at FF, so the mean arrival that the input budget counts from moved
away from the capture edge. On the global-route estimate, where hold is
repaired, the capture edge moved 14 ps away from the mean, and the repair,
which weighs shift mode too, asked for 14 ps more padding per D pin than
extraction needs. After extraction the paths keep a median of 45.6 ps of
hold slack at FF, against 22.2 ps in release 1.3.

Runs
----

Every run reads copies of the release databases (``6_final``, ``5_1_grt``,
``4_cts`` and ``1_synth``, with the flow's SPEF) in ``build/copies`` and changes
no layout. Timing is at FF in func mode unless a table says otherwise, with
the committed constraints read after the parasitics, as sign-off reads them.
The release 1.3 build is timed with the constraints of release 2.0, which
differ from its own only in how the period is given, and the period does not
enter hold.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - what it gives
   * - hold-trace-1
     - ``make hold-classes HOLD_DB=build/copies/rel20/results/6_final.odb HOLD_DIR=build/hold-trace-1``
     - hold buffers by endpoint class, release 2.0
   * - hold-trace-2
     - the same on ``build/copies/b13`` into ``build/hold-trace-2``
     - the same, release 1.3
   * - hold-trace-3
     - ``make hold-trace TRACE_DB=.../6_final.odb`` for each release
     - cones and hold paths of the extracted layouts
   * - hold-trace-4
     - ``make hold-trace TRACE_DB=.../5_1_grt.odb TRACE_VIEW=estimate`` and ``TRACE_VIEW=flow``
     - the same on the global routes, at FF alone and as the repair there sees
       them (both corners and both modes loaded)
   * - hold-trace-5
     - ``make hold-trace TRACE_STEP=cones`` on ``1_synth``, ``4_cts``, ``5_1_grt`` and ``6_final``
     - cones and buffers after synthesis and at each repair stage

All were run with ``THREADS=2``, and each session takes 5 to 15 s. The new
script ``scripts/hold_trace.tcl`` stops with a FAIL line on a missing database,
a missing SPEF, an unknown view or a report that it cannot read. It was seen
to stop on the first three.

Where the buffers sit
---------------------

.. list-table:: Hold buffers in the cones of each input group, final layouts (hold-trace-3, hold-trace-5)
   :header-rows: 1

   * - group
     - ports
     - D pins
     - buffers 1.3
     - area 1.3 (um2)
     - buffers 2.0
     - area 2.0 (um2)
   * - tl_rsp_data
     - 256
     - 516
     - 369
     - 25.6
     - 699
     - 48.2
   * - tl_rsp_index
     - 7
     - 14
     - 9
     - 0.6
     - 28
     - 2.0
   * - tl_rsp_slot_kind
     - 2
     - 8
     - 7
     - 0.5
     - 6
     - 0.4
   * - tl_rsp_slot_valid
     - 2
     - 8
     - 6
     - 0.4
     - 4
     - 0.3
   * - tl_rsp_valid
     - 1
     - 4
     - 3
     - 0.2
     - 1
     - 0.1
   * - tl_req_ready
     - 1
     - 30
     - 0
     - 0
     - 1
     - 0.1
   * - shared by two groups
     -
     -
     - 2
     - 0.1
     - 1
     - 0.1
   * - total
     - 269
     - 580
     - 396
     - 27.5
     - 740
     - 51.0

The totals equal the class "D, transaction-layer inputs" of ``make
hold-classes`` (hold-trace-1 and hold-trace-2), so every one of these buffers
lies between a port and its first register. Most of the rise is on
tl_rsp_data, where the buffers came out as a chain of 2.5 stages on average
in front of each D pin, against 1.2 in release 1.3.

.. list-table:: Buffers in the tl_* cones after each stage (hold-trace-5)
   :header-rows: 1

   * - stage
     - release 1.3
     - release 2.0
   * - after the clock tree (setup repair)
     - 22
     - 86
   * - after repair on the global routes
     - 378
     - 740
   * - final, after repair on the extracted routes
     - 396
     - 740

Nearly all of them come from the repair on the global routes. The repair on
the routed layout added none in 2.0.

The budget at the ports
-----------------------

The specification gives the tl_* ports a budget against the mean clock
arrival, and the limits file holds it as follows:

.. code-block:: text

   # transaction layer, which abuts the block
   [[timing.port]]
   name = "tl_*"
   modes = ["func"]
   input_ns = [0.0, 0.360]
   output_ns = [0.0, 0.360]
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

With no ``against`` entry, the budget counts from the mean clock arrival at
the registers. The limits also fix the hold uncertainty of core_clk at 8 ps
(``uncertainty_ns = [0.008, 0.027]``). The functional constraints set it up
so:

.. code-block:: text

   set_clock_uncertainty -hold 8 [all_clocks]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05
   set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

   set core_reference [at_mean_arrival core_clk]
   set tl_inputs [get_ports -filter "direction == input" tl_*]
   set_input_delay {*}$core_reference -max 360 $tl_inputs
   set_input_delay {*}$core_reference -min 0 $tl_inputs

``at_mean_arrival`` names, as ``-reference_pin``, the register whose clock
arrival (midway between its early and late edge) lies nearest the mean, so
the input changes 0 ps after that register's early edge. The shift-mode
constraints time the same inputs against the mean of scan_clk
(``set_input_delay {*}$scan_reference -min 0 $tester_inputs``). Each session
picks its own reference register. For release 2.0 sign-off took
``request_port.entry_store[3].slot_index[13]``, our extracted session
``request_port.entry_store[7].data[143]``, and the flow's repair on the global
routes ``tx_gearbox.queue[1080]`` in func and ``request_port.beat_judged[6]``
in shift.

The hold requirement at FF
--------------------------

A path from a port passes when the data delay from the reference register's
early clock edge covers the gap to the capture register's late edge, the
8 ps of uncertainty and the flop's hold time. The worst path of release 2.0
after extraction (hold-trace-3):

.. code-block:: text

   2.237  149.096 ^ request_port.entry_store[7].data[143]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.000  149.096 v input external delay
   7.795  156.891 v tl_rsp_data[231] (in)
  57.291  214.181 v input962/Y (HB2xp67_ASAP7_75t_R)
   0.106  214.288 v packer.buffer_entry[0].beat[244]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   4.193  177.836 ^ packer.buffer_entry[0].beat[244]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.000  185.836   clock uncertainty
   0.000  185.836   clock reconvergence pessimism
   3.483  189.319   library hold time
           24.969   slack (MET)

The two clock paths share the tree down to ``clkbuf_2_0_0_core_root_clock``,
which the early edge passes at 50.1 ps and the late one at 58.4 ps. No
reconvergence credit is given, since the launch edge belongs to another
register, so the derates act on the shared trunk as on the rest.

.. list-table:: Hold terms of the tl_rsp_data paths, means over 516 D pins, extracted, FF (ps, hold-trace-3)
   :header-rows: 1

   * - term
     - release 1.3
     - release 2.0
   * - mean register arrival of core_clk
     - 170.0
     - 162.2
   * - reference register, early edge
     - 156.3
     - 149.1
   * - capture register, late edge
     - 177.8
     - 176.7
   * - clock gap (late capture over early reference)
     - 21.5
     - 27.6
   * - of which the derates
     - 16.7
     - 16.3
   * - uncertainty
     - 8.0
     - 8.0
   * - library hold time
     - 2.5
     - 1.7
   * - data delay without hold buffers
     - 28.8
     - 31.1
   * - padding needed, median / worst
     - 5.6 / 23.4
     - 8.1 / 32.5
   * - delay of the hold buffers
     - 26.7
     - 53.4
   * - slack, median / worst
     - 22.2 / 7.1
     - 45.6 / 25.0

The padding needed is the slack with the hold buffers' own delay taken out.
The derates cost 20.7 ps of slack on the mean path in 2.0 (16.3 ps on the two
clock edges and 4.4 ps on the data path), and the uncertainty 8 ps. Of the
580 D pins, 402 need padding. Without the uncertainty 279 would, without the
derates 52, and without either 16. Sign-off agrees on the outcome: the worst
tl_* hold at FF is +26.1 ps in both configurations of release 2.0 (runs
release-20-1125 and release-20-1250) and +8.1 ps in release 1.3 (release-13).

Between the releases the capture edge stayed where it was and the reference
came 7.2 ps earlier, with the mean. The requirement therefore rose by about
5 ps, and the median need by 2.5 ps, while the padding doubled.

The capture clock
-----------------

Sign-off lists the clock arrival of every core_clk register. By unit, at FF
(ps):

.. list-table:: core_clk register arrivals at FF, sign-off of release-13 and release-20-1125
   :header-rows: 1

   * - registers
     - count
     - 1.3
     - 2.0
   * - all core_clk registers
     - 11,907
     - 171.6
     - 163.5
   * - packer response buffer
     - 538
     - 165.7
     - 166.0
   * - request port
     - 3,137
     - 170.4
     - 161.6
   * - tracker
     - 2,204
     - 169.2
     - 161.3
   * - transmit gearbox
     - 1,955
     - 176.6
     - 163.1
   * - transmit select
     - 532
     - 179.0
     - 164.2
   * - transmit CRC (late by design)
     - 553
     - 175.8
     - 179.3

The tree of release 2.0 is tighter in the middle (10% to 90% of the
registers between 160.0 and 166.6 ps, against 166.5 and 178.0) and earlier as
a whole, but the response buffer behind its two clock gates kept its arrival.
It sat 5.9 ps before the mean in 1.3 and sits 2.5 ps after it now. We did not
trace which change of the tree moved the other units. The capture flops are
the same in both releases (SDFHx1 RVT on 511 of the 516 data pins in 1.3,
508 in 2.0).

On the global routes, where the repair works, the estimate puts the response
buffer further from the mean than extraction does:

.. list-table:: tl_rsp_data on the global routes, means over 516 D pins (ps, hold-trace-4)
   :header-rows: 1

   * - term
     - 1.3 estimate
     - 2.0 estimate
     - 2.0 as the repair sees it
   * - mean register arrival
     - 191.3
     - 178.7
     - 196.6 (scan_clk, shift mode)
   * - capture late edge after the mean
     - 9.5
     - 23.3
     - 26.1
   * - clock gap
     - 24.6
     - 37.4
     - 42.4
   * - padding needed, median / worst
     - 8.7 / 27.5
     - 19.1 / 45.2
     - 24.1 / 50.3

With both corners and both modes loaded, the worst tl_* hold path of every
one of the 580 D pins in release 2.0 is in shift mode, against func mode for
every D pin of release 1.3. Per D pin, the repair's view asked for 13.9 ps
more padding than extraction needs in release 2.0 (8.8 ps at FF in func
alone), and 0.9 ps more in release 1.3. The repair log shows the same picture
before any buffer went in. The worst hold on the global routes was -61.3 ps at
``packer.buffer_entry[1].beat[22]`` in 2.0. In 1.3 it was -52.6 ps at an
elastic-buffer synchronizer, and after the first 61 buffers the worst was
-27.6 ps at ``packer.buffer_entry[0].beat[168]``.

Synthesis at 800 ps
-------------------

The netlists of both releases hold the same cones (hold-trace-5):

.. list-table:: Cones from the tl_* inputs to the first registers after synthesis
   :header-rows: 1

   * - group
     - logic cells 1.3 / 2.0
     - depth 1.3 / 2.0
     - capture flops, both releases
   * - tl_rsp_data
     - 6 / 6
     - 3 / 3
     - 516 DFFHQNx1 RVT
   * - tl_rsp_index
     - 0 / 0
     - 0 / 0
     - 14 DFFHQNx1 RVT
   * - tl_rsp_slot_kind, tl_rsp_slot_valid
     - 10 / 10
     - 3 / 3
     - 16 DFFHQNx1 RVT
   * - tl_rsp_valid
     - 9 / 9
     - 4 / 4
     - 4 D pins and 2 other sequential pins
   * - tl_req_ready
     - 74 / 71
     - 10 / 10
     - 30, of which 4 SLVT in 2.0

Only the cone of tl_req_ready changed, and it keeps over 16 ps without
padding. After placement the response buffer stands further from the ports
(67.8 um on average against 53.7 um), and the data delay without hold buffers
grew by 2.3 ps, which helps hold. The port buffers are alike (262 BUFx2 and
124 delay cells of 516 paths in 2.0, 292 and 126 in 1.3). The earlier reading
that synthesis at 800 ps made the input cones faster does not hold.

Fixes for a later release
-------------------------

The estimates count buffers from the padding that each D pin needs, one
chain a port and more where one entry needs more than the other, at 22 ps a
buffer. Counted so, the repair's own view gives 419 for release 2.0 and 182
for release 1.3, while the repair placed 740 and 378, so the figures below are
scaled by 1.8 to 2.1. Each buffer here takes 0.069 um2.

.. list-table::
   :header-rows: 1

   * - change
     - tl_* buffers (estimate)
     - gain
     - cost
   * - clock the response buffer 14 ps earlier on the estimate (back to its
       place in 1.3), one tree level up for its two gates or a skew buffer
     - 400 to 470
     - 270 to 340 buffers, 19 to 23 um2
     - hold of the look-up beat behind it worsens by as much (84 buffers for
       one level in release 1.1, run hold-20), and sign-off's clock check keeps
       the port registers near the mean
   * - repair the tl_* inputs on extracted routes only (3 ps margin), leaving
       them out of the repair on the global routes
     - 490 to 570
     - 170 to 250 buffers, 12 to 17 um2
     - about 500 buffers inserted after detailed routing, with their routing
       risk and run time, and a flow-only exception that sign-off never reads
   * - both of the above, the buffer 8 ps earlier after extraction
     - 330 to 390
     - 350 to 410 buffers, 24 to 28 um2
     - as both
   * - a hold margin of -14 ps on the global routes for the whole design
     - about 400 at these inputs
     - not measured for the other classes
     - the repair on the routed layout must catch what the estimate misses in
       every class
   * - register the inputs at the ports
     - a few tens
     - most of the 740
     - one more cycle on the response path (RTL, bench and model change), 269
       flops of 0.36 um2 each (98 um2 against 51 um2 of buffers)
   * - restructure the input cones
     - no change
     - none
     - the data bits have no logic to restructure
   * - drop the derates or the uncertainty
     - 52 or 279 D pins left to pad
     - not open to us
     - both are sign-off rules and locked limits

The first row removes the cause, and the second the over-padding of the
estimate. Neither was tried in a layout.

Not checked
-----------

No layout was built, and every estimate above comes from the timing of the
existing layouts with the hold buffers in place. Removing a buffer also frees
its wire, which our need figures leave in, so they somewhat overstate the
padding needed. Our sessions read the flow's SPEF, not sign-off's extraction,
and find the worst tl_* hold 1 ps lower than sign-off (25.0 against 26.1 ps).
The repair's view is our reconstruction from its constraints and settings on
the database after repair. We did not find why the repair pads these inputs
about twice as deep as its own view needs in both releases, nor which change
of the clock tree brought the other units earlier. Shift-mode hold after
extraction was read only in hold-trace-1 (tl_* worst +24.8 ps in 2.0).
