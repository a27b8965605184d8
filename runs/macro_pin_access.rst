Macro pins off the routing tracks
=================================

The first global route (grt-1) stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for elastic_buffer.lane_pair\[0\].ram.ram/rdata_out[0]
   (fakeregfile_64x64). 1925 pins have none ... 1925 pins of blocks lie on no track of
   their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every macro pin is an M4 rectangle 0.024 um tall at the M4 pitch of
0.048 um, and the macros stood on the row grid (0.27 um), which meets the
M4 grid only every eight rows. ``macros.tcl`` now puts each macro's y on a
multiple of 2.16 um from the core's origin. After that, 0 pins lacked access
and the first detailed route closed with no violation.

A later run (route-2) on a new netlist moved the tracker from x = 222.21 to
217.35 um, and detailed routing stopped with 282 violations, all on M4 at the
tracker's pin edge:

.. code-block:: text

   [WARNING DRT-9910] 282 violations are left after 4 rounds; this layout does not close.
   Metal Spacing M4 148, Lef58EolKeepOut M4 60, Short M4 58, Lef58SpacingEndOfLine M4 14

At 222.21 no M5 track crossed the pin column (the nearest lay 0.018 um from
its middle). At 217.35 one ran 0.006 um from the middle, and the router
reached the pins from above with vias whose M4 ends broke the end-of-line
rules against the neighbouring pins. ``macros.tcl`` now steps each macro by
whole sites until the pin column lies at least 0.018 um from every M5 track.
The routed layouts since have had no violation, and ``route_check.tcl`` stops
the flow if one is left, because the flow writes its database either way.

.. list-table::
   :header-rows: 1

   * - run
     - macro x and y
     - pins without access
     - violations after detailed route
   * - grt-1
     - site and row grid
     - 1925
     - not run
   * - route-1
     - y on 2.16 um
     - 0
     - 0
   * - route-2
     - y on 2.16 um, tracker moved
     - 0
     - 282
   * - route-3
     - y on 2.16 um, x clear of M5 tracks
     - 0
     - 0
