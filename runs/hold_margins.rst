Hold margins by endpoint class
==============================

The signoff-5 layout holds 9,002 hold buffers (743.2 um2), 15% of its cells,
and ends at 55.3% utilization against 52 +- 2. Repair pads hold with one
margin of 25 ps for every endpoint, once after the clock tree and again on
the global routes (Layout, Timing repair). We measured which endpoints the
buffers serve, and how much hold slack each class of endpoint loses between
the global-route estimate and extraction, so that each class can get a
margin of its own.

Method
------

Repair names its buffers ``holdN``. The tree stage inserted 8,196 of them and
the global route 806 more (the route log reports 800), and ``5_1_grt.odb`` and
``6_final.odb`` hold the same 9,002. Every endpoint therefore has the same
name in both databases and all of them were matched. Each buffer is followed
forward through other hold buffers, and through any other gate, to the pins
that it leads to:

.. list-table::
   :header-rows: 1

   * - class
     - pins
   * - SI within a leaf
     - SI pins whose launching flop, found back through buffers and inverters,
       hangs on the same clock net as the capturing flop
   * - SI between leaves
     - all other SI pins
   * - D, transaction layer
     - D pins in the fanout of a ``tl_*`` input
   * - D, other
     - all other D pins
   * - macro inputs
     - input pins of the fakeram7 and fakeregfile instances
   * - output ports
     - every output port, the TX lanes, ``tl_*`` and ``scan_out`` included
   * - other checks
     - clock gate enables and asynchronous set pins

A buffer that leads to pins of more than one class is counted once, in the
row of several classes. Slack comes from one session per stage, mode and
corner, with the FF libraries, the global-route estimate on ``5_1_grt.odb``
and the flow's SPEF on ``6_final.odb``. The loss of an endpoint is its slack
on the estimate minus its slack after extraction. The timer also lists the
1,104 CON pins of the full adders as endpoints. They carry no check and are
left out.

.. code-block:: text

   make hold-classes THREADS=4
   make hold-classes THREADS=4 HOLD_STAGE=4_cts HOLD_DIR=build/hold_classes/4_cts

The tables are in ``build/hold_classes/hold_classes.txt``, with the slack of
every endpoint, the worst paths from the ``tl_*`` inputs and the macro clock
arrivals beside them. The five sessions of a run take about 20 s in total.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
   * - SI within a leaf
     - 3,082
     - 225.1
   * - SI between leaves
     - 297
     - 23.5
   * - D, transaction layer
     - 327
     - 26.9
   * - D, other
     - 2,866
     - 263.3
   * - macro inputs
     - 1,465
     - 127.4
   * - output ports
     - 114
     - 9.2
   * - other checks
     - 3
     - 0.3
   * - several classes
     - 848
     - 67.7
   * - total
     - 9,002
     - 743.2

Every buffer of several classes reaches a D pin. Most sit at a flop output
ahead of both its functional loads and the SI pin of the next flop in the
chain (360 with D and SI pins alone, 329 more with a macro or a port as
well), and 159 reach D pins and a macro or a port. Of the masters, 6,017 are BUFx2 RVT, 2,981 BUFx4 RVT
and 4 BUFx2 SLVT.

Loss after routing
------------------

Repair leaves every endpoint at the margin or above on the estimate, so the
loss that a margin must cover is the one at endpoints that sit near it. The
columns "near" take the endpoints below 50 ps on the estimate. The largest
losses overall fall on long links with 100 ps or more in hand, such as
``lane_capture.lanes[96]/SI`` (150.3 ps before, 104.7 ps after, in shift).
Losses and slacks are in ps, at FF.

.. list-table:: Mode func
   :header-rows: 1

   * - class
     - endpoints
     - loss min / median / max
     - near
     - near, max loss
     - final slack min / median
   * - SI within a leaf
     - 11,558
     - -7.1 / 0.0 / 8.8
     - 11,298
     - 8.4
     - 23.2 / 33.8
   * - SI between leaves
     - 598
     - -11.6 / 0.1 / 34.1
     - 581
     - 9.5
     - 18.8 / 33.0
   * - D, transaction layer
     - 860
     - -6.7 / 2.8 / 16.8
     - 765
     - 16.8
     - 12.3 / 32.8
   * - D, other
     - 11,287
     - -11.9 / 0.3 / 20.5
     - 5,928
     - 9.5
     - 19.0 / 48.6
   * - macro inputs
     - 819
     - -11.8 / 0.8 / 13.5
     - 764
     - 11.5
     - 21.4 / 35.5
   * - output ports
     - 603
     - -11.6 / -2.8 / 21.3
     - 101
     - -2.2
     - 41.8 / 86.1
   * - other checks
     - 14
     - -1.5 / 5.3 / 15.4
     - 0
     - none
     - 133.7 / 155.4

.. list-table:: Mode shift
   :header-rows: 1

   * - class
     - endpoints
     - loss min / median / max
     - near
     - near, max loss
     - final slack min / median
   * - SI within a leaf
     - 11,558
     - -7.1 / 0.0 / 8.8
     - 11,298
     - 8.4
     - 23.2 / 33.8
   * - SI between leaves
     - 598
     - -11.6 / 0.1 / 45.6
     - 580
     - 9.0
     - 16.6 / 33.0
   * - D, transaction layer
     - 860
     - -10.1 / 0.9 / 13.5
     - 797
     - 13.5
     - 10.0 / 30.6
   * - D, other
     - 11,287
     - -19.3 / 0.4 / 20.5
     - 5,913
     - 8.5
     - 23.5 / 48.7
   * - macro inputs
     - 819
     - -11.8 / 0.8 / 13.5
     - 764
     - 11.5
     - 21.4 / 35.5
   * - output ports
     - 603
     - -21.3 / 2.0 / 20.5
     - 295
     - 5.9
     - 26.4 / 52.0
   * - other checks
     - 26
     - -2.2 / 5.4 / 17.7
     - 2
     - -1.7
     - 28.9 / 134.3

A scan link within one leaf loses at most 8.4 ps near the margin, and half
of them lose nothing, since both ends share the leaf and the wire is short.
The transaction-layer inputs lose the most. On the worst of them,
``tl_rsp_data[197]`` to ``packer.buffer[210]/D`` in func, 12.3 of the 16.8 ps
is the AO32x1 in front of the flop, whose output net the global route prices
at 46.3 ps and extraction at 34.0 ps. The rest is the clock. The register
that the input delay refers to (the one nearest the mean arrival) arrives
17.4 ps earlier after extraction and the capturing flop 13.2 ps earlier.

Margins
-------

For each class we take the worst loss near the margin in either mode and
add a guard of 3 ps, rounded up to a whole ps. The guard is about what our
sessions and sign-off disagree on at the worst endpoint (12.3 and 10.0 ps
here in func and shift, 15.3 and 12.3 ps in sign-off). A class with such a margin keeps at least 3 ps after
extraction at every endpoint that repair brings to the margin.

.. list-table::
   :header-rows: 1

   * - class
     - worst loss near the margin
     - worst loss overall
     - margin on the global routes
   * - SI within a leaf
     - 8.4
     - 8.8
     - 12
   * - SI between leaves
     - 9.5
     - 45.6
     - 13
   * - D, transaction layer
     - 16.8
     - 16.8
     - 20
   * - D, other
     - 9.5
     - 20.5
     - 13
   * - macro inputs
     - 11.5
     - 13.5
     - 15
   * - output ports
     - 5.9
     - 21.3
     - 9
   * - other checks
     - none
     - 17.7
     - 25, unchanged

Every class comes out below the present 25 ps. The scan links within one
leaf, which hold a third of the buffers, would need 12 ps, and at FF such a
link was read at about 19 ps without any buffer (Scan reorder after the clock
tree, What remains). Whether most of those 3,082 buffers then go away was
not measured.

The repair after the tree works on placement estimates. Measured from
``4_cts.odb`` to the final layout, the worst loss near the margin was 10.8 ps
on scan links within a leaf, 20.0 ps between leaves, 27.4 ps on the
transaction-layer inputs, 23.7 ps on other D pins and 15.0 ps on the macros.
These figures also hold the 806 buffers and the sizing of the repair on the
global routes, so they are no clean loss. The margins above are meant for
that second repair, which catches what the first one leaves.

Transaction-layer inputs
------------------------

The ten worst hold paths from the ``tl_*`` inputs at FF in func, after
extraction. The input delay is 0 ps against the reference register
``flit_assembler.flit_data[271]``, whose clock arrives at 131.4 ps (early).
The capture clock is the late arrival at the flop.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - capture clock (ps)
   * - tl_rsp_data[197]
     - packer.buffer[479]/D
     - 12.3
     - 154.4
   * - tl_rsp_data[237]
     - packer.buffer[250]/D
     - 14.3
     - 155.1
   * - tl_rsp_data[234]
     - packer.buffer[247]/D
     - 14.5
     - 154.9
   * - tl_rsp_data[122]
     - packer.buffer[135]/D
     - 15.5
     - 153.9
   * - tl_rsp_data[247]
     - packer.buffer[260]/D
     - 16.0
     - 154.4
   * - tl_rsp_data[67]
     - packer.buffer[349]/D
     - 16.1
     - 154.1
   * - tl_rsp_data[87]
     - packer.buffer[369]/D
     - 17.6
     - 154.1
   * - tl_rsp_data[103]
     - packer.buffer[385]/D
     - 17.7
     - 154.8
   * - tl_rsp_data[197]
     - packer.buffer[210]/D
     - 18.1
     - 154.3
   * - tl_rsp_data[177]
     - packer.buffer[190]/D
     - 18.1
     - 153.1

Every one of them lands in the packer, 22 to 24 ps after the reference
register in clock arrival. On the global-route estimate the same reference
arrived at 148.8 ps and the worst of these paths had 25.8 ps.

Macro clocks
------------

Clock arrival at the macro clock pins after extraction, against the mean
arrival of the registers of the same clock, taken midway between the early
and the late edge as the port budgets count it (ps).

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - SS
     - SS offset
     - FF
     - FF offset
   * - elastic_buffer.lane_pair[0].ram.ram/rclk
     - core_clk
     - 235.5
     - -2.1
     - 143.1
     - -2.2
   * - elastic_buffer.lane_pair[1].ram.ram/rclk
     - core_clk
     - 232.0
     - -5.6
     - 139.3
     - -5.9
   * - elastic_buffer.lane_pair[2].ram.ram/rclk
     - core_clk
     - 234.2
     - -3.3
     - 142.7
     - -2.5
   * - elastic_buffer.lane_pair[3].ram.ram/rclk
     - core_clk
     - 236.6
     - -1.0
     - 143.5
     - -1.7
   * - replay_buffer.ram.high_slots/clk
     - core_clk
     - 241.3
     - +3.7
     - 145.4
     - +0.1
   * - replay_buffer.ram.id_parity/clk
     - core_clk
     - 236.9
     - -0.7
     - 143.7
     - -1.5
   * - replay_buffer.ram.low_slots/clk
     - core_clk
     - 239.6
     - +2.0
     - 143.5
     - -1.7
   * - tracker.records.regfile/rclk
     - core_clk
     - 251.1
     - +13.5
     - 153.1
     - +7.9
   * - tracker.records.regfile/wclk
     - core_clk
     - 250.4
     - +12.8
     - 152.5
     - +7.3
   * - elastic_buffer.lane_pair[0].ram.ram/wclk
     - rx_clk
     - 157.4
     - +57.8
     - 91.9
     - +33.1
   * - elastic_buffer.lane_pair[1].ram.ram/wclk
     - rx_clk
     - 151.5
     - +51.9
     - 88.3
     - +29.5
   * - elastic_buffer.lane_pair[2].ram.ram/wclk
     - rx_clk
     - 148.4
     - +48.8
     - 85.1
     - +26.3
   * - elastic_buffer.lane_pair[3].ram.ram/wclk
     - rx_clk
     - 153.7
     - +54.1
     - 90.6
     - +31.8

The eight macros have 13 clock pins. The core_clk pins sit within 6 ps of
the register mean, but the tracker is 8 to 14 ps late. The elastic-buffer
write clocks hang behind a lane leaf and arrive 26 to 58 ps after the mean
of the rx_clk registers.

Not measured
------------

The margins were not tried in a layout, and the number of buffers that they
save is not known, since the slacks were read with every buffer in place.
The flow takes one hold margin for the whole design, so a margin by class
needs a change to repair or to the constraints, which was not made. The
loss was measured at FF only and on this one layout. Our sessions read the
flow's SPEF, not sign-off's extraction, and find the worst hold 2 to 3 ps
lower than sign-off did. The 50 ps bound of "near the margin" is our choice.
An endpoint above it lost up to 45.6 ps and still kept 104.7 ps.
