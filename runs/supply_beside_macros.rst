Supply drop beside the macros, and the M6 pads of the supply stacks
===================================================================

The first routed layout (route-1) closed, but the flow's own static analysis
at SS (50.7 mW, the flow's default activity) found VSS far over the 3% limit:

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 4.93e-02 V
   Percentage drop  : 7.83 %

The worst node sat at (103.1, 62.1) um, on the rails of the row piece east
of the 64x21 at the channel mouth. The M5 strap of VSS that would have fed
that piece crosses the 64x21, so its keep-out cut the strap, and the piece
took its current from the next VSS strap 8.7 um away. Over those 8.7 um the
0.018 um rails dropped 38 mV under the dense CRC logic there. The VDD strap
at that place was not cut, and VDD dropped 22 mV. The core's M5 straps now
stand at half the mesh pitch (5.4 um), so that no row piece beside a macro is
far from a strap of either net.

The first sign-off run on that grid then failed the deck:

.. code-block:: text

   fail rule/M6.W.2: 197 of 'Max. vertical width of M6 : 640nm' at (203.31, 91.26) ...

Every marker was at a crossing of an M5 strap with an M8 strap. The stack
from M5 to M8 filled the 1.2 um of the M8 strap, and so did its M6 pad. The
stacks now have six rows of cuts at most, in the core grid and in the macro
grids, and the deck passed.

.. list-table::
   :header-rows: 1

   * - run
     - M5 strap pitch, cuts M5-M8
     - VDD drop (flow, SS)
     - VSS drop (flow, SS)
     - M6.W.2 markers
   * - route-1
     - 10.8 um, full strap
     - 3.48%
     - 7.83%
     - not run
   * - route-3
     - 5.4 um, full strap
     - 1.31%
     - 3.82%
     - 197 (of 56 windows)
   * - final
     - 5.4 um, six rows
     - 1.60%
     - 3.23%
     - 0

Sign-off judges the drop with its own workload power at the typical corner
and the macro powers of the limits file, and passes it. The flow's own
figure still puts VSS at 3.23% at SS, at the same row pieces beside the
64x21, which is the first place to look if the power grows.
