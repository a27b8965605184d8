Tracker depth from the first synthesis
======================================

The tracker depth is the one parameter of the plan that moves the size of the
block, and it was set from the first synthesis of the complete RTL. At 128
entries synthesis gave 48,660 cells (12,113 flops, 7,605 um2 of cells), and the
first legalized placement of that netlist held about 60,000 cells with taps, port
buffers and repair. At 80 entries synthesis gives 43,363 cells (12,141 flops with
the clock gates added in between, 7,078 um2), the nearest of the accepted depths
to the planned 50,000 placed cells, so the RTL default is 80.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - flops
     - cell area (um2)
   * - 128 (first synthesis)
     - 48,660
     - 12,113
     - 7,605
   * - 128 (with clock gates)
     - 47,474
     - 12,765
     - 7,579
   * - 80
     - 43,363
     - 12,141
     - 7,078

The placed design of depth 80 still came out above the plan at 62,202 cells,
because hold repair added about 12,500 buffers on scan links (see the first
sign-off record). Without them it would hold about 49,700.
