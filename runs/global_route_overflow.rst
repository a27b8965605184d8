Global route over the elastic-buffer row
========================================

With the platform's adjustment of 0.25 on every layer, the global route
(grt-2) ended with edges over their adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 92 gcell edges exceed the adjusted capacity by 100 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (80.9, 66.1) (83.2, 68.4) um: 105% of what detailed routing can fill

Nearly all were horizontal, on M6, in two places: over the elastic-buffer
register files (x 80 to 92 um, y 20 to 40 um), and at the corner of the west
replay RAM by the channel. Over a macro only M5 to M7 are free, and in the
gcell rows of the M8 straps the supply stacks from M5 to M8 leave M6 one to
three tracks. The nets that cross the macro row then crowd the rows between.
M5 to M7 need far less room for pin access than M2 to M4, so the route now
holds back 0.15 of them and keeps 0.25 on M2 to M4 (``route_prepare.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - adjustment M2-M4 / M5-M7
     - edges over adjusted capacity (tracks)
     - edges short of real tracks
   * - grt-2
     - 0.25 / 0.25
     - 70 (73) after repair
     - 0
   * - grt-3
     - 0.25 / 0.15
     - 27 (27)
     - 0
   * - final layout
     - 0.25 / 0.15
     - 18 (18)
     - 0

The router leaves the rest, each edge one track over, because every one of
them has free tracks, and the detailed route closed with no violation. The
remaining edges lie in the capacity-one gcells over the register files,
where only a change of the supply stacks or of the nets across the row
would free a track.
