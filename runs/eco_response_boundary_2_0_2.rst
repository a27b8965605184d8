Response-port fix of 2.0.2 in metal
===================================

Release 2.0.2 makes the response-port fix (``eco/response_boundary_rtl.patch``)
on the routed 2.0 layout, from its spare cells. The patch changes only the D
inputs of the four slot-valid bits of the response buffer
(``packer.buffer_entry[0..1].beat[11]`` and ``beat[12]``), which become
``valid && (link_run || kind || opcode == MemData)`` for their slot. Both
entries of a slot share one D. The metal-only flow takes the fix as its second
change beside the planted TX_CADENCE case:

.. code-block:: text

   make eco202-source eco202-synth      patched copy and its synthesis (build/eco202)
   make eco202-edits                    eco/response_boundary_metal.eco is up to date
   make eco202-equiv                    proof against the patched RTL
   make eco202-layout                   variant eco202, routed among the held wires
   make eco-pin-timing ECO_CHANGE=eco202   setup at SS and hold at FF at the four D pins

All runs were made on a build of this branch whose base layout equals the 2.0
build by checksum (``6_final.def`` 0e45e178b4e90cf6), at ``THREADS=8``.

Choice of spares
----------------

We first took the spares of the packer's clusters, as planned. The cone finder
then needs two OAI21 and two NAND2 gates, one pair for each slot, and put them
all in ``spare_packer_2``, about 50 um west of the registers. The registers, the
decode gates that feed them and the input buffers of ``tl_rsp`` all sit in the
south-east corner (x 172 to 225 um, y 3 to 13 um), so every new path crosses that
distance twice. The sequence controller's clusters lie about 100 um away, which
is worse. Setup at the four D pins on the routed variant, by the flow's
extraction at SS, was far short:

.. list-table:: Setup at SS and hold at FF at the slot-valid D pins (ps, flow extraction)
   :header-rows: 1

   * - layout
     - setup at 0.800 ns
     - setup at 0.8889 ns
     - hold at FF
   * - base (release 2.0)
     - +144.9 to +154.8
     - +230.8 to +240.7
     - +37.2 to +38.1
   * - packer spares, the patched decode reused
     - -391.1 to -170.4
     - -305.2 to -84.5
     - +54.8 to +90.8
   * - ``spare_request_2``, decode reused
     - -48.8 to -44.9
     - +37.1 to +41.0
     - +6.5 to +54.4
   * - ``spare_request_2``, taps ahead of the hold buffers
     - -25.4 to -19.3
     - +60.5 to +66.6
     - +7.2 to +17.6
   * - ``spare_request_2`` and ``_1``, decode rebuilt (committed)
     - +7.2 to +9.1
     - +93.1 to +95.0
     - +14.2 to +18.4

Two things cost the time. The wires from the packer's spares loaded the hold
buffers of the tl_rsp inputs (an HB3xp67 took 249 ps to drive 17 fF), and the
edit reused the OR5 decode of the MemData bit, whose inputs sit behind those hold
buffers (``_56008_`` arrives at 906 ps at SS before any new load). We therefore
took the request port's two clusters beside the buffer (``spare_request_2`` at
18 to 30 um from the registers, then ``spare_request_1``), and gave the cone
finder three options, set for this change only in the Makefile:

* ``--skip-driver 'HB*'``: a signal is tapped from a net that a hold buffer
  drives, or from a port net, only where it has no other net. A signal whose
  every net lies behind a hold buffer is not taken from the layout, and its cone
  is rebuilt from the patched synthesis down to earlier nets. This rebuilds the
  opcode decode from the tl_rsp input buffers.
* ``--d-weight 4``: the wire of a new net that ends on a D counts four times, so
  the two gates that drive the registers stay in ``spare_request_2`` and the two
  OAI21 of the link_run term go to ``spare_request_1``.
* An AOI22 or OAI22 whose terms share an input is mapped to an OAI21 or AOI21.

None of these changes the planted case: ``make eco-edits`` still finds
``tests/cases/eco_cadence.eco`` up to date, and ``make eco-checks`` passed 6 of 6.

Edits
-----

The edit file has 16 gates (4 NAND2, 4 NOR2, 4 INV, 4 OAI21), eight for each
slot, and no flop. It reconnects the four D pins and touches 36 nets, which the
layout stage routed with no violation and no antenna violation. The wiring
check found every other net as it was:

.. code-block:: text

   spare cells needed: INV 4, NAND2 4, NOR2 4, OAI21 4, SDFH 0
   eco_route: 36 touched nets routed, no violations, no antenna violations
   eco_wires: 48801 nets at the start, 48817 in the result, 36 touched (36 with new wiring), 0 others changed

.. list-table:: Spares used (distance to the nearer register of the slot)
   :header-rows: 1

   * - slot
     - gates in ``spare_request_2``
     - gate in ``spare_request_1``
     - distance
   * - 0 (``beat[11]``)
     - nand2_0, nand2_2, nor2_0, nor2_3, inv_1, inv_3, oai21_1 (drives D)
     - oai21_1
     - 28 to 30 um, 39 um
   * - 1 (``beat[12]``)
     - nand2_1, nand2_3, nor2_1, nor2_2, inv_0, inv_2, oai21_0 (drives D)
     - oai21_0
     - 18 to 19 um, 49 um

The old D nets (``net5662``, ``net6331``) keep their drivers, the last hold
buffers of the slot-valid inputs, which now drive nothing.

Proof
-----

``make eco202-equiv`` proves the patched layout netlist equal to the patched RTL
with exit 0: 2,251 compare points, checker 10.3 s of wall time, the whole target
21 s, within the budget of 300 s. As a bad input we proved the unedited 2.0
layout netlist against the patched RTL. It ended without an answer at the full
300 s (exit 2), so the target failed as it must, but with no counterexample. The
difference needs a non-MemData beat taken in the last cycles of INIT, which the
checker did not reach.

Sign-off
--------

Both configurations (``signoff/cxl_llr_eco202.toml`` and
``signoff/cxl_llr_eco202_1250.toml``) were run whole with ``--record``, one
after the other, on variant ``eco202``. The LEF of the variant equals
``views/cxl_llr.lef`` byte for byte. Its timing models differ from the
committed ones of the base layout in about 30,000 lines, with three lookup
templates fewer, so the change's configurations hold only the LEF.

.. list-table:: Sign-off figures against the release 2.0.1 runs on the base layout
   :header-rows: 1

   * - figure
     - cxl_llr (base)
     - cxl_llr_eco202
     - cxl_llr_1250 (base)
     - cxl_llr_eco202_1250
   * - verdict
     - PASS
     - PASS, 31 passed
     - PASS
     - PASS, 31 passed
   * - setup slack at SS (ps)
     - 98.8
     - 98.2
     - 36.5
     - 12.3
   * - hold slack at FF (ps)
     - 4.2
     - 4.2
     - 4.2
     - 4.2
   * - logic power (mW, goal 27.5 / 30.6)
     - 24.75
     - 24.77
     - 25.79
     - 25.80
   * - rx and tx flits per 1000 cycles (goal 410 / 369)
     - 418.2
     - 418.2
     - 376.5
     - 376.5
   * - wire length (um)
     - 508,504
     - 509,024
     - 508,504
     - 509,024
   * - synthesis cells (files.synth)
     - 39,248
     - 39,212
     - 39,248
     - 39,212

Both ended with SIGNOFF PASS (31 passed; antenna, levels and record not
applicable, record because the rows were written). The figures differ from the
base in setup slack, wire length (+520 um), synthesis cells (the patched
synthesis has 36 fewer) and, by less than 0.1%, in power. Bench, throughput,
hold, area and the timed endpoints are the same.

At 1.125 GHz the worst setup is now at SS, +98.2 ps at the response port, where
the base layout's +98.8 ps was at FF on the TX pins (+122.4 ps at SS). At
1.25 GHz the worst setup path is no longer the register bridge but the
response port. Sign-off reads +12.3 ps at ``packer.buffer_entry[*].beat[1]``,
the MemData bit of slot 1, which the edit does not change. Its input buffer
``input1082`` now also drives two spare inputs, which slows the hold buffer
behind it (+58 ps on the base layout by the flow's extraction). The edited pins
read +13.0 ps (``beat[12]``) and +19.0 ps (``beat[11]``). Hold at FF is the
4.2 ps of the base layout, on a path the edit does not touch. The new pins read
+14 to +18 ps by the flow's extraction.

Open
----

* Setup at SS at the 1.25 GHz grade is +12.3 ps, short of the +25 ps asked for.
  The nearest spare cluster lies 18 um from the slot-1 registers and 30 um from
  the slot-0 ones, and the opcode decode arrives behind the hold padding of the
  tl_rsp inputs. More margin would need spares nearer the south-east corner.
* The timing models of variant ``eco202`` are not committed. The hand-off of
  2.0.2 must decide whether the integration takes new models.
* The unedited layout was not refuted within the budget. No refutation of a
  damaged edit file of this change was tried.
* The directed bench and sweep of the fix are not in these runs yet. They go in
  ``signoff/cxl_llr_eco202_layout.toml``, which only the change's
  configurations include.
