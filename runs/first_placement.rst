First placement of the whole design
===================================

The netlist of 53,527 cells (12,763 flops, 8,100 um2 of cells) was placed
through global placement, repair and legalization, with 16 chains stitched
and the scan_en tree built. The core came out at 232.74 x 116.37 um at 51.6%
utilization. The flow from the netlist to the legalized placement took about
a minute on four threads, the equivalence check 13 s, sign-off's early run
200 s and the floorplan check two minutes.

Timing at the slow corner, with ideal clocks, the SDC's 5% derates and its
uncertainty, after placement estimates:

.. code-block:: text

   clock        wns(ps)    tns(ps)  failing
   core_clk        34.0        0.0        0
   hclk           693.9        0.0        0
   rx_clk         264.4        0.0        0
   tx_clk         108.4        0.0        0

The worst hold slack was 25.7 ps, before the clock tree. A global route that
is not kept found 62 gcell edges over their adjusted capacity by 66 tracks in
all, each with free tracks left. The first such route, on the netlist before
it (49,803 cells), found 13 edges.

.. list-table::
   :header-rows: 1

   * - figure
     - first global placement
     - this run
   * - cells
     - 49,803
     - 53,527
   * - core_clk wns (ps)
     - 36.7
     - 34.0
   * - congested gcell edges
     - 13
     - 62

The floorplan check, its self-test, the placement check, sign-off's early run
(constraints and taps) and the equivalence of the placed netlist with the RTL
passed. Cells gather in clusters at the target density of 0.60, which leaves
open patches in the south-west and along the middle. Nothing was routed, so DRC, static
drop and timing with a clock tree are still unchecked. The routing estimate
ignores the clock nets' fanout (12,423 sinks on core_clk before the tree).
