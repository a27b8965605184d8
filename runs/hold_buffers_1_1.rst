Hold buffers at their cause, release 1.1
========================================

Release 1.0 carried 2,687 hold buffers (238.5 um2). About 840 sat on the write
inputs of the four elastic-buffer register files, whose write clock hung behind
the lane leaf and reached the files 50 to 58 ps (SS) after the capture registers
that launch their data, and 393 sat behind the tl_* inputs. The runs below took
these causes one at a time, first on the netlist of release 1.0 and then on the
clock-gated netlists as they landed. Each was built with ``THREADS=8`` through the
whole flow to the final layout; the buffers and classes come from ``make
hold-classes`` on that layout, utilization from our design figures, and setup
from the flow's own extracted report at SS (``6_final_timing.txt``), not from
sign-off. The flow repeats exactly at a fixed thread count: hold-22 rebuilt the
settings of hold-19 and gave the same layout, buffer for buffer.

Register-file write clock
-------------------------

hold-11 gave each file a buffer of its own beside the rx_clk trunk, fed from the
root, one level ahead of the lane leaves, and let hold repair use the kit's RVT
delay cells HB1 to HB4, which give about twice the delay of BUFx2 for the area.
On the release 1.0 netlist the buffers fell to 1,734 (114.2 um2) and those at the
macro inputs from 972 to 249. Two faults showed up later, on hold-13: the four
buffers loaded the root mux so that the whole rx_clk tree came 30 ps later
(insertion 152 ps at SS, over the 150 ps target), and with the delay cells allowed
in every stage the port buffers came out as HB1xp67, which the TX launch step then
kept at that size. That took the TX pin spread within a lane to 28 ps at SS,
against 30. The delay cells are now allowed only from global routing on.

hold-14 fed all four files from one buffer at the root, which gave 170 to 190 ps
edges at the files. hold-15 hung each file buffer on the trunk net beside the
trunk, at the depth of the lane leaves, with the long wire on its own output.
The rx_clk insertion came back to 118.7 ps, and the files now arrive 10 to 17 ps
after the capture registers at SS, where they were about 50 ps behind in release
1.0. The macro hold time of the files is 50 ps at every corner, so most write
inputs still take one delay cell.

.. code-block:: text

   elastic_buffer.lane_pair[1].ram.ram/wdata_in[40], func, FF, extracted (hold-15)
     lane_capture.lanes[104]/CLK   53.6   (trunk, lane 3 leaf)
     ram/wclk                      78.5   (trunk, rx_clock_buffer1, 20 ps of wire)
     library hold time             50.0
     slack with one HB2           +33.1

Receive inputs in shift mode
----------------------------

In shift mode every input's budget counts from the mean arrival of scan_clk at
the registers. A chain of buffers in front of the scan_clk input of the rx_clk
root, meant to bring the rx_clk registers level with core_clk's, left the lane
capture registers 28 ps behind that mean at FF, so that hold repair put three or
four buffers on each receive input (745 in hold-11). hold-12 took the chain out:
the receive-input buffers fell to 272 and the whole count to 1,288 (77.2 um2) on
the release 1.0 netlist. Only the few pointer and reset crossings between rx_clk
and core_clk registers now need padding in shift mode.

Clock gates and skew
--------------------

With the gated tracker (95 new gates), the tree builder kept core_clk within its
50 ps bound but the skew at SS rose from 18.8 to 31.9 ps, and hold repair padded
the paths across it. hold-16 set the bound to 25 ps: skew 18.7 ps, buffers from
1,481 to 1,299, at 3 ps more insertion. With all 127 gates (hold-17 onwards) the
skew at SS ranges from 17.5 ps to 48 ps depending on what follows the tree; an
attempt to even the built tree out with the router's own tree repair (hold-18)
undid its only round, since it counts the macros' planned offsets as skew.

Transaction-layer inputs
------------------------

The hold budget of a tl_* input counts from one register at the mean arrival,
whose early edge stands against the capturing register's late edge with the full
5% derate on both and no common-path credit, about 19 ps at FF. Behind its two
clock gates the packer's response buffer (538 registers, fed straight from
tl_rsp_*) came out 27 ps after that register at FF, so each of its inputs took two
or three delay cells (1,051 buffers in hold-18). We tried to clock those registers
early:

* hold-17 fed every clock node whose registers mostly take tl_* inputs from one
  level further up. The inputs then needed 304 buffers, but the look-up beat,
  which the buffer feeds through little more than a multiplexer, needed 502.
* hold-20 fed the buffer's two gates and the look-up beat's gate one level up:
  buffers at the inputs 519, at the look-up beat 84, total 1,862 (118.7 um2),
  skew at SS 47.7 ps and the port registers up to 37 ps from the mean, against
  our 40 ps.
* hold-21 went two levels up: 119 at the inputs, but 899 behind them, core_clk
  skew 76 ps at SS and port registers 62 ps from the mean, which fails our clock
  report.

None gave a whole that is both smaller and safe, so the layout keeps the tree as
built (hold-19). The global-route estimate also padded these inputs for 30 to
50 ps that the extracted layout does not need; hold-19 therefore repairs hold on
the global routes to 0 ps and leaves the rest to the repair stage on the routed
layout, which aims at 3 ps on extraction and found nothing left.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - netlist
     - change
     - hold buffers (um2)
     - utilization
     - setup SS (flow)
   * - release-1
     - 1.0
     - none
     - 2,687 (238.5)
     - 53.0%
     - +34.8 (sign-off)
   * - hold-11
     - 1.0
     - file clocks from the root, delay cells
     - 1,734 (114.2)
     - 52.5%
     - +72.7
   * - hold-12
     - 1.0
     - no scan_clk delay at the rx_clk root
     - 1,288 (77.2)
     - 52.4%
     - +36.7
   * - hold-13
     - tracker gated
     - outline fixed at release 1.0
     - 1,698 (101.6)
     - 51.6%
     - +47.2
   * - hold-14
     - tracker gated
     - one shared file buffer at the root
     - 1,866 (122.1)
     - 51.7%
     -
   * - hold-15
     - tracker gated
     - file buffers beside the trunk
     - 1,481 (92.6)
     - 51.5%
     - +46.0
   * - hold-16
     - tracker gated
     - skew bound 25 ps
     - 1,299 (82.5)
     - 51.6%
     - +34.6
   * - hold-17
     - all gated
     - delay cells from global routing on; early tl clock nodes
     - 2,125 (135.6)
     - 50.7%
     - +27.4
   * - hold-18
     - all gated
     - tree repair after the tree (undone)
     - 2,371 (159.4)
     - 50.8%
     - +68.1
   * - hold-19
     - all gated
     - hold margin 0 ps on the global routes
     - 1,951 (126.5)
     - 50.7%
     - +68.2
   * - hold-20
     - all gated
     - response-buffer gates one level up
     - 1,862 (118.7)
     - 50.8%
     - +65.3
   * - hold-21
     - all gated
     - the same, two levels up
     - 2,013 (125.2)
     - 50.7%
     - +49.6

.. list-table:: Hold buffers by class, release 1.0 against the final layout (hold-19)
   :header-rows: 1

   * - class
     - release-1
     - hold-19
   * - SI, link within one leaf
     - 2
     - 0
   * - SI, link between leaves
     - 128
     - 175
   * - D, transaction-layer inputs
     - 393
     - 892
   * - D, other
     - 1,131
     - 332
   * - macro inputs
     - 972
     - 542
   * - output ports
     - 42
     - 1
   * - other and several classes
     - 19
     - 9
   * - total
     - 2,687 (238.5 um2)
     - 1,951 (126.5 um2)

The target of at most 1,300 buffers and 120 um2 was met on the release 1.0
netlist (hold-12) and on the gated tracker (hold-16), and missed with all the
clock gates in: 1,951 buffers and 126.5 um2 after three different attempts at the
largest class (early clock nodes, early gates at one and at two levels) and one
at the skew. The cause is the response buffer behind its gates at the tl_rsp_*
inputs, 892 buffers, and the register-file write inputs, still 10 to 17 ps late
at SS. It stays open in the README.

Not checked: the hold figures here are the flow's own extraction; sign-off's are
in the release record.
