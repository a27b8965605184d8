cxl_llr integration notes
=========================

cxl_llr is delivered as a hard block for the controller's top level. It has one
power domain (VDD and VSS), five clocks, three resets and sixteen scan chains. This
note lists what the top level must provide and what it can rely on. The behaviour at
the ports is specified in *cxl_llr interface*, and the clocking and floorplan in
*cxl_llr plan*.

Placement and pins
------------------

The block is 2:1 with its long edge to the south, where the PHY and the transaction
layer abut it. All wide interfaces leave on the south edge, from the west corner:
lanes 0 to 3 (each lane's 32 receive bits, then its 32 transmit bits), rx_clk,
rx_valid, tx_clk, tx_valid, lanes 4 to 7, then tl_req, tl_verdict, tl_link_up and
tl_rsp. The AHB port, core_clk, hclk, the resets and the scan ports are on the north
edge. Pins alternate between M5 and M7. The pin order files of the layout are the
reference for the neighbours' own pin order. Signals route on M1 to M7 inside the
block, and nothing of the top may route over it below M8.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - the top level provides
   * - core_clk
     - 1.125 GHz from the SoC PLL at the north edge; the transaction layer must be on
       the same clock, timed with 0.360 ns of input and output delay at its pins
   * - rx_clk
     - the PHY's forwarded receive clock, 1.0 GHz, asynchronous to core_clk
   * - hclk
     - 250 MHz fabric clock, asynchronous
   * - scan_clk
     - 200 MHz tester clock, used only while scan_mode is 1
   * - tx_clk
     - an output: core_clk inverted and delayed by about 180 ps at SS, forwarded to
       the PHY with the transmit lanes

The transmit lanes meet the PHY's 350 ps setup and 150 ps hold against tx_clk at
the block's pins, so the PHY side must route tx_clk and the lanes matched from our
pins to its own. The receive lanes must arrive from 450 ps before to 300 ps after
each rising edge of rx_clk at our pins.

Resets
------

Each reset is asserted asynchronously and released inside the block through its
own synchronizer. The minimum lengths are 12 ns for core_rst_n and hresetn and 4 ns
for rx_rst_n. The transaction layer must be reset with core_rst_n, because the
tracker forgets every outstanding read. The AHB master must drive IDLE while hresetn
is asserted. An AHB access within three hclk cycles of the release of core_rst_n
ends with ERROR, because the core domain is still leaving reset.

Transaction layer
-----------------

The rules that the transaction layer must keep are given in the interface document
(Transaction-layer ports). In short, requests are speculative until their flit's
verdict, writes are committed only after the good verdict of the flit that holds
their last data chunk, every MemRd is answered exactly once with the tracker index
it carried, the four data chunks of a MemData follow their header directly, and
everything not yet committed is dropped when tl_link_up falls.

Test
----

scan_mode selects scan_clk at the roots of the core, receive and AHB clock trees and
bypasses the reset synchronizers; scan_en shifts the chains and opens every clock
gate. Chain 0 holds the rx_clk registers, chain 1 the hclk registers and chains 2
to 15 the core_clk registers. The scan flops have QN outputs only, so a chain
inverts its data once per flop; the chain lengths come with the layout's scan
report. No chain crosses a clock domain, and none ends on a synchronizer's first
stage.

Power
-----

The block is fed at its M9 straps. The static drop inside the block is held to 3%
of the supply at every rail with the macro powers of the specification, so the top
level's own grid must keep its share of the chip's drop budget to what remains
after the block's 3%.
