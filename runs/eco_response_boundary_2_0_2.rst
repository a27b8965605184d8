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
   make eco-pin-timing ECO_CHANGE=eco202   setup at SS and hold at FF at the four D pins and
                                        on every path through the tapped nets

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

.. list-table:: Setup at SS and hold at FF at the slot-valid D pins, and the worst path through a tapped net (ps, flow extraction)
   :header-rows: 1

   * - layout
     - setup at 0.800 ns
     - setup at 0.8889 ns
     - hold at FF
     - worst tapped path at 0.800 ns
   * - base (release 2.0)
     - +144.9 to +154.8
     - +230.8 to +240.7
     - +37.2 to +38.1
     - +58.3, ``tl_rsp_data[129]`` to ``buffer_entry[0].beat[1]``
   * - 1: packer spares, the patched decode reused
     - -391.1 to -170.4
     - -305.2 to -84.5
     - +54.8 to +90.8
     - not measured
   * - 2: ``spare_request_2``, decode reused
     - -48.8 to -44.9
     - +37.1 to +41.0
     - +6.5 to +54.4
     - not measured
   * - 3: ``spare_request_2``, taps ahead of the hold buffers
     - -25.4 to -19.3
     - +60.5 to +66.6
     - +7.2 to +17.6
     - not measured
   * - 4: ``spare_request_2`` and ``_1``, decode rebuilt
     - +7.2 to +9.1
     - +93.1 to +95.0
     - +14.2 to +18.4
     - +10.7, ``tl_rsp_slot_valid[1]`` to ``buffer_entry[0].beat[1]``
   * - 5: ``spare_request_2`` alone, rebuilt for timing (committed)
     - +65.4 to +96.2
     - +151.3 to +182.1
     - +15.3 to +22.4
     - +38.6, ``tl_rsp_data[129]`` to ``buffer_entry[1].beat[1]``

The tapped paths of the fourth layout were measured after its sign-off, once
``eco-pin-timing`` reported them. Those of the base row are the same existing
paths through the nets that the fifth layout taps.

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

Timing-driven rebuild
---------------------

The fourth layout passed sign-off at 1.25 GHz with +12.3 ps, short of the +25 ps
that 2.0.2 asks for, and its worst path was not an edited pin. It was the
MemData bit of slot 1, which starts at the same input buffer as the slot-valid
term:

.. code-block:: text

   3   16.6917    0.1359    0.0745    0.7254 ^ input1082/Y (BUFx2_ASAP7_75t_R)
   2    1.9703    0.0588    0.1339    0.8594 ^ hold5855/Y (HB3xp67_ASAP7_75t_R)
   ...
                                        0.0123   slack (MET)   packer.buffer_entry[1].beat[1]

The two OAI21 of the link_run term sat in ``spare_request_1``, 39 to 49 um away,
and took taps of ``slot_valid`` and ``slot_kind``. Those long wires loaded
``input1082`` with 16.7 fF, where the flow's extraction gives 6.4 fF on the base
layout. The edited pins themselves read +13.0 and +19.0 ps, because the opcode
decode was five gates deep.

The fifth layout keeps every gate that takes a tl_rsp tap in
``spare_request_2`` and builds the logic around the arrival times of the base
layout. ``make eco202-edits`` now first writes the latest arrival and the setup
slack of every net at SS, and the earliest arrival at FF with the hold
requirement of each D (``scripts/eco_arrivals.tcl``, 0.800 ns, flow
extraction). The cone finder takes these options for this change:

* ``--restructure``: a cone of up to 12 leaves is rebuilt from its truth table,
  its latest input at the last gate. For slot 1 the latest input is data bit 1
  (``net848``, 828 ps), so the new D is ``OAI21(d1, g, f)`` with
  ``f = !(valid & (link_run | kind))`` and ``g`` the rest of the MemData cube.
  Data bit 1 passes one gate and link_run is deepest.
* ``--arrivals``: every node is mapped for the earliest output, with the gate
  count breaking ties.
* ``--late-after 600 --late-weight 4 --early-weight 0.25``: the wires of
  signals that arrive after 600 ps (the tl_rsp inputs) count four times in the
  placement and those of link_run a quarter.
* ``--join-inputs``: a spare OAI22 or AOI22 can take an OAI21 with two inputs
  joined, so the four OAI21 of both slots fit in the one cluster.
* ``--tap-slack 100``: a signal is tapped only on a net with 100 ps of setup
  slack or more, where it has one. The first trial of this layout tapped
  link_run on its first inverter (``net2041``), and the 44 um wire to the
  cluster slowed ``packer.tl_rsp_ready`` from +78.8 to +29.1 ps. It now taps
  ``net2042``, after the second inverter, which has +173 ps.
* ``--hold-arrivals``: where the earliest arrival at a new D, counted with
  short gate delays and without wires, comes before what hold allows, a spare
  HB1 goes on the earliest input of the D gate. Without it the valid term of
  slot 1 passed two gates only and read +2.6 ps of hold at FF.

The planted case takes none of these options and is unchanged
(``make eco-checks`` 6 of 6 on this layout).

Edits
-----

The edit file has 15 gates and no flop: 3 INV, 4 NAND2, 2 NOR2, 4 OAI21 (two of
them on an OAI22 and an AOI22 with joined inputs) and one HB1, all in
``spare_request_2``. The link_run inverter serves both slots. The file
reconnects the four D pins and touches 34 nets, which the layout stage routed
with no violation and no antenna violation. The wiring check found every other
net as it was:

.. code-block:: text

   spare cells needed: HB1 1, INV 3, NAND2 4, NOR2 2, OAI21 4, SDFH 0
   eco_route: 34 touched nets routed, no violations, no antenna violations
   eco_wires: 48801 nets at the start, 48815 in the result, 34 touched (34 with new wiring), 0 others changed

.. list-table:: Spares used, all in ``spare_request_2`` (distance to the registers of the slot)
   :header-rows: 1

   * - slot
     - gates
     - distance
   * - 0 (``beat[11]``)
     - inv_0, nand2_0, nor2_1, nand2_3, aoi22_0 (OAI21), oai21_0 (drives D), inv_3 (link_run, shared)
     - 28 to 30 um
   * - 1 (``beat[12]``)
     - inv_2, nand2_1, nor2_3, nand2_2, oai22_0 (OAI21), hb1_0, oai21_1 (drives D)
     - 18 to 19 um

Each tl_rsp net is tapped once, by one or two gates side by side in the cluster.
The slot-1 D is ``OAI21(tl_rsp_data[129], g, HB1(f))``, and the MemData cube
``g`` is ``NAND2(data[131], NOR2(data[128], NAND2(valid, INV(data[130]))))``.

The old D nets (``net5662``, ``net6331``) keep their drivers, the last hold
buffers of the slot-valid inputs, which now drive nothing.

Proof
-----

``make eco202-equiv`` proves the patched layout netlist equal to the patched RTL
with exit 0: 2,251 compare points, checker 7.8 s of wall time (10.3 s for the
fourth layout), within the budget of 300 s. As a bad input we proved the unedited 2.0
layout netlist against the patched RTL. It ended without an answer at the full
300 s (exit 2), so the target failed as it must, but with no counterexample. The
difference needs a non-MemData beat taken in the last cycles of INIT, which the
checker did not reach.

Sign-off
--------

Both configurations (``signoff/cxl_llr_eco202.toml`` and
``signoff/cxl_llr_eco202_1250.toml``) were run whole with ``--record`` and
``-j 8``, one after the other, on variant ``eco202``, first on the fourth layout
and again on the fifth. The LEF of each variant equals ``views/cxl_llr.lef``
byte for byte. Their timing models differ from the committed ones of the base
layout, so the change's configurations hold only the LEF. Before the whole runs
of the fifth layout, ``--only timing`` at 1.25 GHz
(``build/signoff/eco2_timing``) gave the same slacks as the whole run below.

.. list-table:: Sign-off figures against the release 2.0.1 runs on the base layout
   :header-rows: 1

   * - figure
     - cxl_llr (base)
     - cxl_llr_eco202, 4th
     - cxl_llr_eco202, 5th
     - cxl_llr_1250 (base)
     - cxl_llr_eco202_1250, 4th
     - cxl_llr_eco202_1250, 5th
   * - verdict
     - PASS
     - PASS, 31 passed
     - PASS, 31 passed (run release-202)
     - PASS
     - PASS, 31 passed
     - PASS, 31 passed
   * - setup slack at SS (ps)
     - 122.4
     - 98.2
     - 122.4
     - 36.5
     - 12.3
     - 36.5
   * - setup slack at TT and FF (ps)
     - 119.2, 98.8
     - not kept
     - 119.2, 98.8
     - 77.7, 57.4
     - not kept
     - 77.7, 57.4
   * - hold slack at FF (ps)
     - 4.2
     - 4.2
     - 4.2
     - 4.2
     - 4.2
     - 4.2
   * - logic power (mW, goal 27.5 / 30.6)
     - 24.75
     - 24.77
     - 24.76
     - 25.79
     - 25.80
     - 25.79
   * - rx and tx flits per 1000 cycles (goal 410 / 369)
     - 418.2
     - 418.2
     - 418.2
     - 376.5
     - 376.5
     - 376.5
   * - wire length (um)
     - 508,504
     - 509,024
     - 508,860
     - 508,504
     - 509,024
     - 508,860
   * - synthesis cells (files.synth)
     - 39,248
     - 39,212
     - 39,212
     - 39,248
     - 39,212
     - 39,212

The runs of the fifth layout ended with SIGNOFF PASS, 31 passed, and antenna,
levels and record not applicable, record because the rows were written. The
worst setup path at 1.25 GHz is again that of the base layout, from the replay
RAM to ``replay_buffer.replay_parity_error`` at +36.5 ps. Against the base
run only wire length (+356 um), logic power (+0.04%) and the synthesis cells
of the patched copy differ. The response port reads at SS and 1.25 GHz, by sign-off:

.. list-table:: Response-port paths at SS and 0.800 ns, and hold at FF (ps, sign-off)
   :header-rows: 1

   * - endpoint
     - 4th layout
     - 5th layout
     - from
   * - ``buffer_entry[*].beat[1]`` (MemData of slot 1, tapped)
     - +12.3
     - +40.0
     - ``tl_rsp_data[129]``
   * - ``buffer_entry[*].beat[0]`` (MemData of slot 0, tapped)
     - not in the report
     - +45.0
     - ``tl_rsp_slot_kind[0]``
   * - ``buffer_entry[*].beat[12]`` (slot-valid 1, edited)
     - +13.0
     - +63.5
     - ``tl_rsp_data[128]``
   * - ``buffer_entry[*].beat[11]`` (slot-valid 0, edited)
     - +19.0
     - +97.0
     - ``tl_rsp_data[2]``
   * - hold at the edited pins
     - not in the report
     - +20.9 to +23.0
     - ``tl_rsp_slot_valid[0]``, ``tl_rsp_data[130]``

Sign-off reads the worst tapped path 1.4 ps above the flow's +38.6 ps and the
edited pins within 3.5 ps of it. ``input1082`` now drives 11.4 fF with a 94 ps
slew, where it drove 16.7 fF before.

Open
----

* The response port no longer limits the 1.25 GHz grade. Its worst path, the
  MemData bit of slot 1, has 3.5 ps more than the design's worst path.
* The timing models of variant ``eco202`` were committed later in
  ``views/eco202`` and are held by the change's configurations (run
  release-202).
* The unedited layout was not refuted within the budget. No refutation of a
  damaged edit file of this change was tried. The cone finder checks each
  rebuilt cone against the patched one by its truth table, and rejected a
  rebuild with one term dropped, but that check is no part of ``make``.
* The hold estimate of the cone finder leaves out wires and reads short
  (slot 0 without a hold buffer: estimate +3 ps, flow +15.3 ps). It was only
  seen to add the one buffer that the flow's extraction showed was needed.
* The directed bench and sweep of the fix were not in these runs. They were
  added to ``signoff/cxl_llr_eco202_layout.toml`` afterwards and ran in run
  release-202.
