Clock trees of core_clk, rx_clk and the TX branch
=================================================

The first tree (cts-1) was built on the placement of the day, with the tree
builder on core_clk and hclk and our own trees for rx_clk and the TX launch
registers. It met setup, but missed three of the clock targets and all of
shift-mode hold:

.. code-block:: text

   clock        pins      min     mean      max     skew insertion
   core_clk    12420    271.3    284.1    324.9     53.6     350.5
   rx_clk        287    124.6    134.0    159.8     35.3     173.9
                     4   -564.5   -534.2     30.4      (TX lane 4 spread)
   hold   scan_clk       -90.4   -14676.1      354

Each miss had its own cause. The tree builder put a BUFx16f between each
clock port and its scan mux (22 ps), and copied the hclk mux seven times in
SLVT. The muxes are now LVT, dont_touch and alone at their roots, and the
port nets are dont_touch. The rx_clk scan mux had been placed near the north
edge, next to scan_clk, and now stands at the rx_clk pin. The SRAM clock
pins load 25 fF each, as much as 40 flops, and where they hung on a register
leaf they slowed it by 20 to 30 ps (the 350 ps of insertion) and took the
elastic-buffer write clocks to a slew of 126 ps. Each macro now has a buffer
of its own beside the leaf of the nearest flop. In shift mode every tree
runs on scan_clk, so the paths between domains that func mode drops are
timed, and repair had never seen that mode. Repair now sees both modes at
both corners.

The TX spread first grew when the lane registers were put above their pins
(52.7 ps in lane 4). The clock at the launch flops was even within 0.5 ps,
but each launch flop's QN also drove the next flop of its scan chain, some
tens of microns off. That load now sits behind a BUFx2 of its own, and the
launch flops and their repeaters are LVT and dont_touch.

The 14 clock gates came in as ICGx1 RVT. As ICGx4 LVT they took 32 ps off
the insertion at global route, where the gated branches set it.

.. list-table::
   :header-rows: 1

   * - figure (SS, after the tree)
     - cts-1
     - cts-3
     - target
   * - core_clk skew, mid arrival (ps)
     - 53.6
     - 23.8
     - 80
   * - core_clk insertion, late (ps)
     - 350.5
     - 305.2
     - 350
   * - rx_clk insertion, late (ps)
     - 173.9
     - 132.3
     - 150
   * - rx capture spread in a lane / across (ps)
     - 12.5 / 35.0
     - 7.8 / 13.3
     - 15 / 40
   * - TX pin spread in a lane / across (ps)
     - 30.4 / 31.3
     - 8.1 / 5.9
     - 30 / 60
   * - worst shift hold at FF (ps)
     - -90.4
     - 12.8
     - 0

The figures of cts-3 are those of ``scripts/clock_report.tcl``, which passed
at SS and FF. Setup was met throughout (core_clk +17.5 ps at SS after
repair). The hold repair took 10,500 buffers at a margin of 25 ps, four in
five of them on scan links, because consecutive flops of a chain often sit on
different leaves.
