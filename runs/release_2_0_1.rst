Release 2.0.1
=============

Release 2.0.1 closes the verification of release 2.0 on its layout. The RTL,
constraints, flow scripts and flow settings are those of v2.0, and the layout
files of the release run equal those of a clean rebuild of v2.0 (Layout below).
Run release-20 had passed sign-off and ``--release`` at both grades, but
``make signoff`` ended with exit 2 for three checks of our own: the sequential
proof could not be read (a fault of our script, which passed when run again),
5 of the 12 packer mutants survived the locked bench, and the metal-only flow's
proof self-test ended undecided. This release mends the checks and the
benches, adds the four-state runs of the whole bench, draws the sign-off deck
over the die, and traces the hold buffers at the tl_* inputs.

The sign-off, run release-201, was made from a clean checkout of commit
1877103 with build/ a link to an empty folder and the flow at its
pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 1877103
    ln -s /var/cache/.../rel201/build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release_cxl_llr
    signoff run signoff/cxl_llr_1250.toml --release --out build/signoff/release_cxl_llr_1250
    make layout-compare LAYOUT_REFERENCE=/var/cache/.../v20re/build

The reference of the last line is a clean rebuild of the tag v2.0 (commit
cd59468): ``make gds views`` at eight threads, then ``signoff run
signoff/NAME.toml --only parasitics --out build/signoff/NAME`` for each
configuration, which writes the SPEF of every corner.

A first try of the release run (release-201a, same commit) was stopped after
the kernel ended the 1.25 GHz sign-off for want of memory, while four draws of
the deck and a mutant run shared the machine. Nothing of it is used here.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cxl_llr_1250: 31 passed; not applicable: antenna, levels, record
   sdc-periods: 9 of 9 PASS; self-test: every bad input rejected
   PASS compare_models: 84210 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 767.4 ps, within 800.0 ps
   PASS compare_models: 81333 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 524.8 ps, within 800.0 ps
   own-checks: 9 passed, 0 failed
   eco-checks: 6 passed, 0 failed
   bench_both: all 14 runs pass in both simulators    (design.json, 0.8889 ns)
   bench_both: all 14 runs pass in both simulators    (design_1250.json, 0.800 ns)
   xstate_bench: all 14 runs pass in two and four states, no output unknown    (0.8889 ns)
   xstate_bench: all 14 runs pass in two and four states, no output unknown    (0.800 ns)
   xstate-bench-selftest: the unknown exchange number and the planted unknown rejected
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes
   mutant_proof: 4 of 4 passed
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes
   directed_benches: 8 of 8 runs passed
   rtl_proof: 8 of 8 passed
   PASS link-run-copy: packer.link_run and seq_controller.link_run are one flop each in build/synth/cxl_llr.v
   link-run-copy-selftest: the netlist without the copy rejected
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels      (--release)
   SIGNOFF PASS cxl_llr_1250: 32 passed; not applicable: antenna, levels      (--release)
   layout_compare: 13 of 13 equal    (against the clean rebuild of v2.0)

``make signoff`` took 73 minutes and ended with exit 0. Every figure of
both sign-off reports equals that of run release-20, to the last digit, so
``runs/signoff.csv`` was written again with the same values. The sequential
proof against release 1.3 passed its bounded check of 12 cycles (245 s) and
induction of depth 2 (119 s) and refuted its six wrong versions. Two of these
are link_run_copy_late and link_run_copy_without_reset, which that proof
refutes on its assertion that the packer's link_run equals the sequence
controller's, a register and not an output. The mutant proof below asserts
only the outputs and the macro pins, and finds link_run_copy_without_reset
equal there. The test command (``make test``, as CI runs it) passed 7 of 7 on
clean clones of commit 4aa75a1 (11 minutes) and of the documents commit
a1d3d4f (7 minutes).

Packer mutants
--------------

``make rtl-mutants`` now runs the packer mutants through the six locked runs
and then two directed benches, and passes: 9 of the 12 are caught and 3 are
proven equivalent at every output by a sequential proof in the same run (run
record on the packer mutants of release 2.0.1).

.. list-table::
   :header-rows: 1

   * - mutant
     - release-20
     - release-201
   * - sequence_parity_from_present
     - survived
     - caught by the directed parity bench
   * - link_run_copy_late
     - survived
     - caught by the directed link bench (tl_rsp_ready low in the second
       cycle of INIT)
   * - link_run_copy_without_reset, link_run_copy_held_in_reset
     - survived
     - equivalent: the packer's link_run differs only in the first cycle or two
       after a reset cycle, when tl_rsp_ready is 1 either way and the pack
       stage is empty
   * - sequence_parity_reset_high
     - survived
     - equivalent: the parity is wrong only in the cycle after a reset or a
       restart, when no flit is committed and the 64x21 is not written
   * - the other seven
     - caught by crc or registers
     - the same

The directed parity bench had failed rounds 7 to 9 because each round started
its CONTROL write a fixed number of cycles after the retry request, and the
write reached the block after the replay had ended. Each round now holds the
host's acknowledges until 40 flits are open, so the replay is long, and
starts the write on the replay reads that a monitor in the block counts. It
passes 10 of 10 rounds at both periods in both simulators. The link bench holds
responses in the packer through 16 host restarts and 6 core resets and checks
tl_rsp_ready, the flush and every commit in each cycle, with the flits against
the reference model. ``make signoff`` runs both at both periods in both
simulators (``make directed-benches``).

The metal-only flow's self-test
-------------------------------

The self-test dropped the first connection under the header of TX_CADENCE
beats[3] in the edit file. On the 1.3 layout that was the hold term, whose loss
clears the register a cycle after reset. On the 2.0 layout the patched
synthesis ordered the terms of the cell differently, and the first was the
write data, whose loss shows only after a bus write through the bridge's
synchronizers, deeper than the equivalence checker reached in 300 or 900 s. The
self-test now drops the hold term found by its net, the register's own output
(``scripts/eco_drop.py``), and the checker refutes it in about 50 s. The 40
registers without a partner are on the RTL side (bits of tx_crc's stage message
and tx_gearbox's current word that both syntheses remove as unused) and appear
in every run, refuted or proven. Synthesis of the patched copy runs at 800 ps
with the base's settings, and every register keeps its base name (run record on
the metal-only flow's self-test of release 2.0.1).

Four-state runs
---------------

``make xstate-bench`` runs all 14 runs of each grade in the simulator's
four-state mode, every register starting unknown but the exchange number, which
a wrapper starts from the run's seed because the specification gives it no
reset. All 28 gave the verdict of the two-state run, with no output unknown
after its domain's reset (run record on the four-state bench). Left unknown,
the exchange number stops the link at init, which the self-test shows.

Deck windows
------------

The default draw of the deck and 30 draws with ``--seed``, each with its own
output folder, ran on the release 2.0 layout, which the release run rebuilt
(equal by checksum, the GDS the same layout). Every draw passed with no violation. Together they checked
228 of the 276 windows. The 48 windows never drawn are listed in the run
record on the deck windows of the release 2.0 layout, with the map of how often
each window was drawn: 23 lie for more than half over a macro, 16 on the die's
edge and 9 inside the core. The markers in the rules that stock blocks also
break (about 29,000 a draw) are not judged by sign-off and are counted there
by rule.

Hold buffers at the tl_* inputs
-------------------------------

The 740 hold buffers at the tl_* inputs (396 in release 1.3) serve the packer's
response buffer. Synthesis at 800 ps left their cones as they were. The rest
of the core_clk tree came about 8 ps earlier at FF while the response buffer
kept its clock, so the capture edge moved away from the mean arrival that the
input budget counts from. On the global routes, where hold is repaired, the gap
looked 14 ps larger than on the routed layout, and the routed paths keep a
median of 45.6 ps of hold slack at FF (22.2 ps in 1.3). Clocking the response
buffer 14 ps earlier on the estimate would save about 270 to 340 buffers, and
repairing these inputs only after routing about 170 to 250 more; neither was
tried (run record on the hold buffers at the transaction-layer inputs).

Layout
------

The layout files of run release-201 were held to those of the clean rebuild
of v2.0 (run v20-rebuild) by ``make layout-compare``. The final DEF, the final
netlist, the flow's SPEF, the SPEF of each view corner (SS and FF), the
sign-off SPEF of each corner (SS, TT and FF) of both configurations and the
LEF are equal by SHA-256. The sign-off SPEF files are compared without their
``*DATE`` header line, which holds the time of the run. Sign-off extracts once
with one set of RC rules for all corners, so its three files are the same. The
GDS files differ in their time stamps only, and compare as the same layout,
cell by cell and shape by shape (282 cells, 735,905 instances in the top
cell). The build of run release-20 gave the same 13 results against the same
rebuild. ``runs/layout_checksums_2_0_1.csv`` holds every checksum of both
builds.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), both builds
   * - final DEF
     - 0e45e178b4e90cf6
   * - final netlist
     - a52e874601cebf69
   * - flow SPEF and view SPEF FF
     - 1223afca7c03c7bd
   * - view SPEF SS
     - 3e49552411c7c6cc
   * - sign-off SPEF SS, TT, FF of both configurations (date line left out)
     - 69c95b27b6331e1d
   * - LEF
     - 01abeaa524ac3800
   * - GDS
     - 13e5a67a3fed8f36 (release-201) and 59a23ec4ebac9808 (rebuild), the same layout

The self-test of the comparison rejected a copy of the build with one name in
the DEF changed and one shape of the GDS moved by 1 nm (the DEF differs, the
layouts differ in 2 places), and one without its netlist.

Documents
---------

The README's open items and the verdict excerpts of the 1.3 and 2.0 records no
longer name the team's tools, whose lines as printed are under ``tools/logs``.
The record of release 2.0 and the record of its clock and reset trees describe
the late clocks of three more registers (run final-2, +52.1 ps at SS at
1.25 GHz in its timing slice) as a change that was not kept, without a commit.
The README says which of our checks failed in run release-20.

What was not checked
--------------------

* The deck checked 228 of the 276 windows in 31 draws, and 48 were never
  drawn (run record on the deck windows). ASAP7 has no LVS deck and no antenna rules.
* The hold-buffer target of release 1.1 is missed on count and area (1,948
  buffers, 126.1 um2), and 15 gcell edges are over at global route, as in
  release 2.0. This release changes no layout, so neither moved.
* By reading the RTL, a response beat that the packer takes in the last two
  cycles of INIT can be kept into RUN, where *cxl_llr interface* drops every beat
  taken outside RUN. No bench offers such a beat and the case was not run. It is
  also why the INIT to RUN part of the link bench cannot tell
  link_run_copy_late from the release.
* Removing only the ``!flush`` term of tx_new_commit, or only the ``!link_run``
  term of the packer's flush, passes the link bench. These edits were tried as
  bad inputs of the bench's rules, are not in the mutant list, and were not
  proven equivalent.
* The proofs of the three equivalent mutants cover the packer group with free
  inputs, not the whole block, and assume equal at cycle 1 the registers that a
  reset cycle leaves unknown, as ``make rtl-proofs`` does.
* The four-state runs report unknowns at the outputs only, and tried four start
  values of the exchange number. An unknown condition of an ``if`` takes one
  branch in RTL simulation, which can hide an unknown. No netlist was run in
  four states by us.
* The metal-only flow's self-test drops the hold term of beats[3] alone. The
  write-data term that it dropped before was not tried with a larger budget.
* No dynamic drop, no timing with the parent, no test patterns. The flow's own
  static drop reads higher than sign-off's at the macros.
