Power grid without a strap layer above the rails
================================================

The first grid had M1/M2 rails, an M8/M9 mesh and stacked vias from M2 to M9.
The grid builder stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.9610) - (231.1200, 6.7590) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 8.3610) - (231.1200, 12.1590) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channels were the rows between M8 straps over the whole core width. The
builder looks for a strap layer that crosses the rails right above them, and
M8 runs the same way as M2. Neither narrower stacks nor a second grid for M8
helped, and an M8 strap in the macro grid alone brought the same error. A
grid with M9 alone passed, but left no horizontal layer to join the macros'
M5 straps to M9.

We added thin M5 straps at the mesh pitch to the core grid: the rails reach
M5 through stacked vias, M5 reaches M8, and M8 reaches M9. The macro grid's
M5 straps join the same M8 straps.

.. list-table::
   :header-rows: 1

   * - grid
     - builder
     - check_power_grid (VDD, VSS)
   * - rails, M8/M9, stacks M2 to M9
     - PDN-0179
     - not run
   * - rails, M9, stacks M2 to M9, macro M5/M6
     - passes
     - fails: the 64x21, EB1 and the tracker cut off
   * - rails, M5, M8/M9, macro M5
     - passes
     - passes

The M5 straps take about 3% of the M5 tracks. Static drop was not run; it is
judged at sign-off with the macro powers of the limits file.
