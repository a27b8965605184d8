Static drop: the flow's analysis beside sign-off's, and the VSS rails below the macros
======================================================================================

The integration notes of release 1.3 quoted the flow's own static drop as VSS
24.9 mV (3.95%) and VDD 11.0 mV, against 2.29% and 2.22% from sign-off. Those
figures come from the final report of run signoff-5 (SS, 0.63 V, 51.6 mW of
the default activity), a layout that is no longer kept. We compared the two
analyses on the release 1.3 layout (run release-13) and on a rebuild with
a mended grid (run drop-1), and then on the layout built at 800 ps with the
mended grid (run drop-2).

The two analyses
----------------

Both feed each net over its M9 pin shapes, and both solve the grid as the
layout database holds it. Their inputs differ:

.. list-table::
   :header-rows: 1

   * - input
     - final report of the flow
     - sign-off (ir)
   * - power
     - default activity at SS (41.6 mW, 17.6 of it in the macros)
     - the sustained workload at TT, 63.8 mW, plus 15.4 mW for the macros
       from the limits file (79.2 mW)
   * - supply
     - 0.63 V
     - 0.70 V
   * - M8 and M9
     - 0.336 and 0.356 ohm/sq (extraction rules)
     - 0.401 ohm/sq

``make drop`` runs the flow's solver on a final layout. With ``DROP_MODE=flow``
it repeats the final report, and with ``DROP_MODE=signoff`` it takes the
instance power of a sign-off run with the limits file's macro power, 0.70 V and
0.401 ohm/sq on M8 and M9, so that only the solver differs.
``DROP_MODE=logic`` does the same with the macros at zero.

Release 1.3 layout:

.. list-table::
   :header-rows: 1

   * - analysis
     - power (mW)
     - VDD
     - VSS
     - worst place
   * - final report of the flow (``DROP_MODE=flow``)
     - 41.6
     - 10.0 mV (1.59%)
     - 11.5 mV (1.82%)
     - VDD the 64x21, VSS an XOR of the receive CRC at (103.4, 62.6)
   * - flow's solver, sign-off's inputs (``DROP_MODE=signoff``)
     - 79.2
     - 24.8 mV (3.54%)
     - 26.9 mV (3.85%)
     - VDD the 128x64, VSS the register file of EB1
   * - sign-off ir, 1.125 GHz
     - 79.2
     - 15.6 mV (2.22%)
     - 16.0 mV (2.29%)
     - the 64x21 (98.8, 59.4) on both
   * - sign-off ir, 1.25 GHz
     - 84.9
     - 17.2 mV (2.46%)
     - 17.8 mV (2.54%)
     - the 64x21 on both
   * - flow's solver, logic alone (``DROP_MODE=logic``)
     - 24.0
     - 9.3 mV (1.32%)
     - 15.4 mV (2.20%)
     - VDD the south strip (56.4, 2.4), VSS the row below the west 64x256
       (60.4, 65.9)

With the same inputs the flow's solver reads about 1.6 times sign-off's drop.
The gap lies at the macros. We wrote out both networks and found that the
flow's solver spreads a macro's current evenly over its M4 pin nodes and
leaves them apart, where OpenROAD ties them to one node. It also counts about
half the cuts in each stack from M5 to M8. With the macros alone the flow's
solver gave 24.8 and 26.9 mV and OpenROAD 15.5 and 16.0 mV. With the logic
alone the two were closer, 9.3 against 8.4 mV on VDD and 15.4 against 11.7 mV
on VSS. The OpenROAD figures come from scratch sessions on sign-off's copy
of the database with the same inputs, which were not kept. The details are in
``tools/README.rst``.

The final report's VSS figure sits at a single XOR2x2 of the receive CRC
(``_41479_``) that the default activity gives 50 uW, ninety times its 0.56 uW
on the workload. A VDD strap on M5 runs right over it, and the nearest VSS
strap is 2.7 um away. On the workload that node drops 3.2 mV. The 3.95% of
signoff-5 came from the same report and the same default activity. Its place
was not recorded, but route-1's worst VSS node lay at the same spot east of
the 64x21 (run record on the supply beside the macros).

The cause of the asymmetry
--------------------------

The grid of release 1.3 holds much the same metal on both nets. VSS has one
strap more on M8 and M9 because the mesh starts and ends with VSS.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD straps
     - VSS straps
     - VDD via cuts
     - VSS via cuts
   * - M1/M2 rails, V1
     - 578
     - 575
     - 1,022,706
     - 1,030,281
   * - M5, V2 to V4
     - 104
     - 109
     - 51,719
     - 53,492
   * - M8, V5 to V7
     - 10
     - 11
     - 9,180
     - 10,440
   * - M9, V8
     - 20
     - 21
     - 22,000
     - 25,410

The difference lies below the macros. The macros sit on even rows, and the rows
stop four rows (1.08 um) short of each macro. The row edge below a macro is
therefore always a VSS rail. The macro grid's halo was 1.08 um as well, so it
ended exactly on that rail, and the grid builder kept every M5 strap off it.
The rail was fed only where it left the macro's shadow. The grid builder
warned about all eight macros in the floorplan log of release 1.3
(``tools/logs/layout.txt``).
No VDD rail lies on such an edge. ``make rail-vias`` finds the same rails in
the final database of release 1.3:

.. list-table::
   :header-rows: 1

   * - macro
     - VSS rail
     - stretch without a via up
   * - 64x256 (west)
     - y 65.88
     - 37.8 um
   * - 64x256 (east)
     - y 65.88
     - 43.2 um
   * - 64x21
     - y 52.92
     - 16.2 um
   * - 64x64 of EB1, EB2, EB3
     - y 16.20
     - 16.2 um each
   * - 64x64 of EB0
     - y 16.20
     - 12.2 um from the rail's west end
   * - 128x64
     - y 33.48
     - 11.6 um from the rail's east end

In the map of VSS with the logic alone, the rail below the west 64x256 is the
red line. Each tile of 0.54 um shows its worst pin, from green at 0 to red at
12 mV (``make drop DROP_MODE=logic DROP_SCALE_MV=12``, drawn by
``scripts/drop_report.py``).

.. image:: static_drop_vss_release13.png

The workload's 79 mW puts most of the current into the macros, and sign-off's
worst node is then the 64x21 itself on both nets. That hid the rails.

Each macro is fed through the M8 straps that cross it, which alternate between
the nets 5.4 um apart. That gives the nets different shares at a small macro,
as counted in the final database of drop-1:

.. list-table::
   :header-rows: 1

   * - macro
     - M8 straps crossing, VDD / VSS
     - M7-M8 vias, VDD / VSS
   * - 64x64 (each)
     - 3 / 2
     - 12 / 8
   * - 64x21
     - 2 / 1
     - 4 / 3
   * - 64x256 (each)
     - 4 / 5
     - 60 / 80
   * - 128x64
     - 3 / 3
     - 12 / 12

This is why the register files' VSS reads above their VDD in the flow's solver.
It follows from where the macros stand against the mesh, which is tied to the
frozen M9 pins, and we left it as it is.

The fix
-------

``flow/pdn.tcl`` now gives the macro grid a halo of 0.945 um below each macro
and 1.08 um on the other sides. The rows, taps and placement keep their
1.08 um. The straps now reach the rail on the row edge, with two to seven vias
up under each macro, and the grid builder no longer warns. The M8 and M9
straps and the pins are unchanged.

Run drop-1 is the whole flow to GDS with this grid (``make THREADS=4 gds``,
3 min 24 s). We then ran sign-off's ir, frozen, grid and routing checks, its
ir check of the 1.25 GHz grade, and its drc and slack checks:

.. list-table::
   :header-rows: 1

   * - analysis
     - release 1.3 VDD
     - release 1.3 VSS
     - drop-1 VDD
     - drop-1 VSS
   * - final report of the flow
     - 10.0 mV (1.59%)
     - 11.5 mV (1.82%)
     - 10.0 mV (1.59%)
     - 12.5 mV (1.98%)
   * - flow's solver, sign-off's inputs
     - 24.8 mV (3.54%)
     - 26.9 mV (3.85%)
     - 24.8 mV (3.54%)
     - 26.9 mV (3.85%)
   * - flow's solver, logic alone
     - 9.3 mV
     - 15.4 mV
     - 9.1 mV
     - 6.9 mV
   * - sign-off ir, 1.125 GHz
     - 15.6 mV (2.22%)
     - 16.0 mV (2.29%)
     - 15.6 mV (2.22%)
     - 16.0 mV (2.29%)
   * - sign-off ir, 1.25 GHz
     - 17.2 mV (2.46%)
     - 17.8 mV (2.54%)
     - 17.2 mV (2.46%)
     - 17.8 mV (2.54%)
   * - ``make rail-vias``
     - 5 rail pieces fail
     -
     - passes
     -

The VSS drop of the logic falls by more than half and is now below VDD's:

.. image:: static_drop_vss_drop1.png

Sign-off's figure does not move, because its worst node is the 64x21 on both
nets. The frozen check passed (ports, pins, pin order and outline unchanged),
as did grid, routing (no router violation) and the deck on its 56 windows.
The final report's VSS figure rose by 1 mV at the same XOR. The grid only
gained metal there. The rebuild has 8 cells more than release 1.3 (46,833
placed), and its default activity comes to 42.1 mW against 41.6 mW.

Timing moved as well. Setup at SS fell from +90.8 ps (release-13) to
+38.9 ps, and hold at FF is +8.6 ps. The worst path now runs
inside the tracker's logic at (185, 79) um, far from any macro edge. A control
build with the release 1.3 grid at the same four threads (run drop-ctl)
reproduced release 1.3 exactly, with +82.4 ps after routing in the flow
against +27.1 ps for drop-1. Global placement and resizing are identical in
drop-1, but the legalizer placed 27,660 of the 47,812 instances differently,
which suggests that it steers cells away from the new vias on the rails. A
second build with the top halo at 0.945 um as well changed the grid only above
the 128x64, where there are no rows, and came out the same to the picosecond.
So we have one sample, and the loss may be chance of that one legalization or
a cost of the grid.

The layout built at 800 ps
--------------------------

Once the layout was built for the 1.25 GHz grade (``flow/period.mk``), we
built it again with the mended grid (run drop-2, ``make THREADS=4 gds``, 2 min
52 s). The first 0.800 ns layout, with the old grid, fails ``make rail-vias``
on the same five rail pieces. Its sign-off run of the 1.25 GHz grade gives the
figures before the fix:

.. list-table::
   :header-rows: 1

   * - analysis
     - first 0.800 ns layout VDD
     - first 0.800 ns layout VSS
     - drop-2 VDD
     - drop-2 VSS
   * - final report of the flow
     - 11.0 mV (1.75%)
     - 14.2 mV (2.26%)
     - 11.0 mV (1.75%)
     - 11.5 mV (1.82%)
   * - flow's solver, sign-off's inputs at 1.25 GHz
     - 27.5 mV (3.93%)
     - 28.7 mV (4.11%)
     - 27.5 mV (3.93%)
     - 28.7 mV (4.10%)
   * - flow's solver, logic alone at 1.25 GHz
     - 9.3 mV
     - 10.3 mV
     - 9.2 mV
     - 7.2 mV
   * - sign-off ir, 1.25 GHz
     - 17.2 mV (2.46%)
     - 17.8 mV (2.54%)
     - 17.2 mV (2.46%)
     - 17.8 mV (2.54%)
   * - sign-off ir, 1.125 GHz
     - not run
     - not run
     - 15.6 mV (2.22%)
     - 16.0 mV (2.29%)

In drop-2, sign-off's frozen, grid, routing, ir and slack checks passed at
1.25 GHz, and ir and slack at 1.125 GHz. Setup at SS is +23.8 ps at 1.25 GHz
(+30.5 ps on the first 0.800 ns layout) and +102.6 ps at 1.125 GHz, and hold
is +4.3 ps (+7.0 ps). The loss here is 6.7 ps, against 52 ps on drop-1. On
both layouts the worst setup path runs from a replay RAM's read data into the
replay parity check (the west 64x256 before, the 64x21 now). The block draws
85.0 and 79.3 mW at the two grades.

Supply current
--------------

At 0.70 V (TT), each rail carries the block's power over the supply:

.. list-table::
   :header-rows: 1

   * - grade
     - power
     - current per rail
     - per M9 strap, VDD (20) / VSS (21)
     - run
   * - 1.125 GHz
     - 79.2 mW
     - 113 mA
     - 5.7 / 5.4 mA
     - release-13
   * - 1.25 GHz
     - 84.9 mW
     - 121 mA
     - 6.1 / 5.8 mA
     - grade-1250

The per-strap figures are averages, and the straps over the macros carry more.
The layout of drop-1 draws 79.4 and 85.1 mW at the two grades.

What was not run
----------------

* The signoff-5 layout was not rebuilt, so its 3.95% was not analysed again.
* On drop-1, sign-off ran ir, frozen, grid, routing, drc and slack only, at
  1.125 GHz. On drop-2 it ran frozen, grid, routing, ir and slack at 1.25 GHz
  and ir and slack at 1.125 GHz. The deck, LVS, clocks, power, equivalence,
  the own checks and the other checks were not run on drop-2.
* Whether the setup loss (52 ps on drop-1, 6.7 ps on drop-2) comes from the
  grid or from the legalization's chance is open.
* Current per strap and current density were not checked. ASAP7 has no
  current limits.
* Dynamic drop was not analysed.
