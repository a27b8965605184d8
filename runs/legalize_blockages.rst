Legalization under placement blockages
======================================

Global placement took the keep-outs, the pin-side zones and the south strip
as placement blockages, hard ones around the macros and density caps
elsewhere. Legalization then failed its own check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1302).
    PHY_EDGE_ROW_249_3_Right_4
    TAP_TAPCELL_ROW_0_2330
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Every one of the 1302 cells was a fixed tap or end cap under a blockage. With
the density caps removed the count fell to 125, and the legalizer named the
rest:

.. code-block:: text

   [WARNING DPL-9532] 125 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_168_1_Right_1081. Make the blockage -soft, or leave these cells out of it.

The keep-outs and the tracker's routing gap are now soft blockages, which
steer global placement and leave legalization alone, and ``flow/legalize.tcl``
removes the density caps before legalization. The rows are still cut at the
keep-outs, so no cell can be legalized into one.

.. list-table::
   :header-rows: 1

   * - blockages at legalization
     - cells reported
   * - hard keep-outs and gap, density caps
     - 1302
   * - hard keep-outs and gap
     - 125
   * - soft keep-outs and gap
     - 0

The floorplan check reads the density caps from the DEF of global placement,
and everything else from the legalized DEF.
