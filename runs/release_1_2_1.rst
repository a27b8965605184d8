Release 1.2.1
=============

Release 1.2.1 adds STATUS[11] crc_error and the RETRY_LIMIT reset of 4 to release
1.2, on the metal layers alone. The RTL, bench and model of release 1.2 stay in
rtl/, tb/ and model/; the change is the patches in eco/ (``registers_rtl.patch``
and ``registers_bench.patch``), which ``make eco-source`` applies to a copy, and
the edit file ``eco/registers_metal.eco``, which ``make eco-layout`` applies to
the final layout of release 1.2 as make rebuilds it. Its sign-off, run release-121,
was made from a clean checkout of commit 43907ee with build/ a link to an empty
folder, the flow at its pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 43907ee
    ln -s /var/cache/.../rel121_build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release
    signoff run signoff/cxl_llr_eco.toml --release --out build/signoff/release_eco
    make THREADS=4 check-floorplan pin-table
    make THREADS=4 FLOW_VARIANT=eco lane-report
    make THREADS=4 layout-picture readme-picture eco-selftest spare-table-selftest

``make signoff`` rebuilt release 1.2 from its RTL, ran its sign-off
(``signoff/cxl_llr.toml``) and our own checks on it, then synthesized the patched
copy, applied the edit file to the rebuilt layout, routed the touched nets, and
ran the change's sign-off (``signoff/cxl_llr_eco.toml``, on the variant eco) and
our own checks on the patched layout, in 34 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   own-checks: 5 passed, 0 failed      (clock report, design figures, scan shift, xcheck, spare table)
   SIGNOFF PASS cxl_llr_eco: 31 passed; not applicable: antenna, levels, record
   own-checks-eco: 6 passed, 0 failed  (clock report, design figures, scan shift, xcheck,
                                        edit file, untouched wiring)
   check_floorplan: 0 failed
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels          (--release)
   SIGNOFF PASS cxl_llr_eco: 32 passed; not applicable: antenna, levels      (--release)

The tag v1.2.1 stands on a documents commit after 43907ee, which also holds two
make changes that leave both layouts alone (the pictures' variant and the edit
file's self-test). ``--release`` on both configurations on the tree of cc89661,
with the same build, gave SIGNOFF PASS again (32 passed each), and CI's test
command passed 7 of 7 on a clean clone of cc89661.

The change's configuration includes the locked limits for it, reads the patched
copy's design and bench (the twelve runs of release 1.1, with the new checks in
them), the netlist synthesized from the patched copy, and the final DEF and GDS
of the variant eco. Its ``equiv`` check proved the patched layout's 12,197
registers and 588 outputs equal to that netlist, and ``rtl`` proved them against
the patched RTL (84 of 38,405 compare points rest on random runs, with no
difference). Its seven fault entries read the patched layout, and all were caught.

The frozen check
----------------

The start is the final layout of release 1.2 as this run rebuilt it
(``build/flow/results/asap7/cxl_llr/base/6_final.def``), and the keep list is
base_layers, clock_tree, ports, pins, pin_order and outline:

.. code-block:: text

   frozen base_layers   0 changes        cells_added 0, cells_removed 0
   frozen clock_tree    0 changes        cells_resized 0, cells_moved 0
   frozen ports, pins, pin_order, outline   0 changes
   nets_rerouted        51

``make eco-wires-check`` compared the nets of both DEFs and found the same 51
touched nets with new wiring and no other net changed (48,753 nets at the start,
48,769 in the result). Its self-test and that of the edit parser rejected every
bad input (``make eco-selftest``).

Spares used and left
--------------------

The change takes 16 spare gates and one spare flop, all in the clusters by the
register file and the replay buffer's control:

.. list-table::
   :header-rows: 1

   * - cell
     - spares
     - used
     - left
   * - SDFHx1
     - 47
     - 1 (spare_replay_0_sdfh_0, now registers.crc_error_seen)
     - 46
   * - NAND2x1
     - 94
     - 6
     - 88
   * - NOR2x1
     - 94
     - 4
     - 90
   * - AOI21x1, OAI21x1
     - 47 each
     - 1 and 3
     - 46 and 44
   * - AOI22x1, OAI22x1
     - 18 each
     - 0 and 2
     - 18 and 16
   * - XOR2x1, XNOR2x1
     - 29 and 18
     - none
     - 29 and 18
   * - INVx1, BUFx2
     - 94 and 47
     - none
     - 94 and 47
   * - HB1xp67, HB2xp67
     - 29 and 18
     - none
     - 29 and 18

That is 17 of the 600 spare cells. By register, the edit file (written by
``scripts/eco_cones.py`` from the two synthesized netlists) builds:

.. list-table::
   :header-rows: 1

   * - register
     - cone in the patched synthesis
     - spare cells
   * - registers.access_read_data[11]
     - AO32, OA332, OAI21, OR3
     - 2 NAND2, 3 NOR2, 2 OAI21, OAI22
   * - registers.cfg_retry_limit[2]
     - AO221
     - AOI21, NAND2
   * - registers.cfg_retry_limit[3]
     - AO32
     - NAND2, OAI22
   * - registers.crc_error_seen (new)
     - AO331, INV
     - the spare flop, 2 NAND2, OAI21, NOR2

Synthesis grouped the read multiplexer of bit 11 anew, so its cone takes 8 gates
where the old D plus the new term would have taken about 3. The generator reuses
every signal that the release synthesis already has, and maps only the rest.

Nets touched
------------

The 51 touched nets are 16 new nets (``eco_registers_*``), the 10 tie nets that
spare inputs left (``spare_registers_0_tie_0_low``, ``_tie_3_low``,
``spare_registers_1_tie_0_low`` to ``_tie_2_low``, ``spare_registers_2_tie_0_low``,
``_tie_2_low``, ``spare_replay_0_tie_0_low``, ``_tie_1_low``, ``_tie_3_low``), the
spare flop's scan output ``spare_replay_0_sdfh_0_scan_out``, which keeps its link
in chain 6 and gains the new loads, the old D nets of the three changed registers
(``_31631_``, ``_31721_``, ``_31723_``; the gates behind the first and last stay
in place without a load), and 21 nets that gained a spare input as a load
(``_24705_``, ``_13191_``, ``_07833_``, ``_31569_``, ``_07817_``, ``_31566_``,
``_07801_``, ``_31628_``, ``_31655_``, ``net2750``, ``_07719_``, ``_31716_``,
``_31678_``, ``net4300``, ``net3430``, ``net5687``, ``_07759_``, ``_12111_``,
``_31702_``, ``_24706_``, ``net3405``). Each touched net was routed anew among the
held wiring of all others, 118 um of wire more in all (493,375 to 493,493 um).

Timing, clocks and lanes
------------------------

.. code-block:: text

   setup/func/SS    0.067092 ns, tl_rsp_data[131] to packer.buffer_entry[0].beat[1]/D   (1.2: 0.068509)
   setup/func/TT    output setup 0.11414 ns                                            (the same)
   setup/func/FF    output setup 0.095639 ns                                           (the same)
   hold/func/SS     0.021812 ns   hold/func/TT 0.013026 ns   hold/func/FF 0.006873 ns  (the same)
   setup/shift/SS   1.8946 ns, core_rst_n to registers.cfg_retry_limit[2]/D           (1.2: 1.9304)
   hold/shift/FF    0.005313 ns, tl_rsp_data[237] to packer.buffer_entry[0].beat[250]/D (1.2: 0.005057)

The new paths leave wide margins. In the flow's own extracted timing of the
patched layout (no derate), the D pins of the four registers have at least 372.7
ps of setup at SS and 41.3 ps of hold at FF, so no spare delay cell was needed.

Our clock report and lane report, measured again on the patched layout, give the
figures of release 1.2 exactly: core_clk skew 18.6 and 15.3 ps, insertion 277.0
and 173.0 ps, rx_clk insertion 119.9 and 72.3 ps, receive spread across lanes 8.4
and 7.5 ps, transmit spread across lanes 4.2 and 4.6 ps (SS and FF), with the
core_clk port registers within 8.1 ps of their mean. The per-lane tables are in
the run record on lane skew. Sign-off's clock check found a clock slew of 34.1 ps
at most at TT.

Power, drop and layout
----------------------

.. code-block:: text

   power/total    79.39 mW on the run test=workload, mode func, corner TT (1.2: 79.43)
   goals          logic_power_mw 24.187 (at most 27.5); die 26457 um2; 418.4 and 418.2 flits
   ir/drop        VDD 2.223 %, VSS 2.2904 % (at most 3)
   drc/deck       ran 258 rules; 0 violations, 30117 markers in 12 stock rules not judged
   lvs            0 shorts, 0 of 48771 nets open, 0 of 1209 ports lack their label
   mutants        30 of 30, 20 of 20 on the patched copy
   coverage       lines 99.6%, branches 99.2% on the patched copy

On the development build, with the same patches and edit file (commits d59cebc
and cc89661), ``make eco-mutants`` caught all 18 hand-written mutants of the
changed register logic with the patched bench, and ``make eco-equiv`` proved the
patched layout netlist equal to the patched RTL (exit 0). The
abstract (views/cxl_llr.lef) is byte for byte that of release 1.2. The Liberty
views were written again from the patched layout; most of their tables moved in
the last digit, and sign-off's rebuilt check, with its tolerance, finds two SS
entries apart from release 1.2 (scan_in[8] constraints, -61.34 against -62.02 ps,
in a development run of the same layout). ``views/base/`` keeps the views of
release 1.2 for its configuration. The pictures in ``doc/`` were drawn again from the
patched layout and came out the same as those of release 1.2.

What was not checked
--------------------

* The set of a new crc_error winning over a clear in the same cycle is shown only
  in the scan-mode bench, since the two clock crossings in front of it have no
  stated latency in functional mode.
* The deck ran on 56 of the 276 windows with the default draw.
* The macros are black boxes in DRC and LVS, with typical views only.
* ``make eco-edits-selftest`` shows a stale edit file rejected; its equivalence
  run on an edit file with one connection dropped ends without an answer (exit 2)
  rather than with a counterexample, which the target takes as a rejection.
* The hold buffers and the global-route overflow stay as listed in the README.
