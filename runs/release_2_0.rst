Release 2.0
===========

Release 2.0 is one layout for two speed grades of the core clock. It is built
for a core_clk and tx_clk period of 800 ps and signed off twice on the same
build, by ``signoff/cxl_llr.toml`` at 1.125 GHz with the limits of release 1.0
and by ``signoff/cxl_llr_1250.toml`` at 1.25 GHz. The die, core, ports, pins and
pin order are those of release 1.0, and the LEF is byte for byte that of
release 1.3. The spare cells were placed again in the clusters and mix of
release 1.2, and ``eco/spare_cells.csv`` was written again. The sign-off, run
release-20, was made from a clean checkout of commit 3f92444 with build/ a link
to an empty folder and the flow at its pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 3f92444
    ln -s /var/cache/.../rel20/build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release_cxl_llr
    signoff run signoff/cxl_llr_1250.toml --release --out build/signoff/release_cxl_llr_1250

``make signoff`` logged "synthesis for a core_clk and tx_clk period of 800 ps",
built the layout, ran both configurations side by side and then our own checks,
the metal-only flow's checks, every bench run of both grades in both
simulators, the hand-written mutants, the sequential proof of the packer group
and the count of the link_run copy. ``--release`` ran for both configurations on
the same build. The recorded figures (``runs/signoff.csv``) are those of this
run.

A first try of the same run on commit 61ba8ad failed sign-off's electrical
check at both grades and was stopped: the scan bypass gate of core_reset, an
OAI22x1, drove the six branches of the new reset tree with 0.48 ns of slew at
SS (limit 0.32 ns) and 46.6 fF (limit 46.1 fF). Commit 60cdc17 puts a BUFx16f
beside the gate.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS cxl_llr_1250: 31 passed; not applicable: antenna, levels, record
   sdc-periods: 9 of 9 PASS (final SDC, sign-off SDC of both grades at SS, TT, FF, hand-off SDC of both); self-test: every bad input rejected
   PASS compare_models: 84210 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 767.4 ps, within 800.0 ps
   PASS compare_models: 81333 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 524.8 ps, within 800.0 ps
   own-checks: 9 passed, 0 failed    (clock report and settling time at 888.9 and 800 ps, design figures, scan shift, xcheck, spare table, rail vias)
   eco-checks: 5 passed, 1 failed    (eco-equiv-selftest: the dropped connection undecided, exit 2)
   bench_both: all 14 runs pass in both simulators    (design.json, 0.8889 ns)
   bench_both: all 14 runs pass in both simulators    (design_1250.json, 0.800 ns)
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes    (cadence and bridge)
   FAIL eco_mutants: 5 of the 12 packer mutants survived    (listed below)
   FAIL rtl_proof: yosys could not read the group cxl_llr_packer_group_9f2a4b7
   PASS link-run-copy: packer.link_run and seq_controller.link_run are one flop each in build/synth/cxl_llr.v
   link-run-copy-selftest: the netlist without the copy rejected
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels      (--release)
   SIGNOFF PASS cxl_llr_1250: 32 passed; not applicable: antenna, levels      (--release)

The bench-both lines are those that the present script prints. As printed in
this run they named the two simulators (tools/logs/bench_both.txt).

Both configurations passed sign-off and ``--release`` on the one build. ``make
signoff`` took 54 minutes and ended with exit 2, for three checks of our own.
The sequential proof could not be read, because the Makefile gave the script
the reference commit in place of the tag and the script named the reference
modules after it (a fault of our script, mended in commit af26863). Run again on
the same build after that commit, ``make rtl-proofs`` passed 8 of 8: the bounded
check of 12 cycles (229 s), induction of depth 2 (135 s) and all six wrong
versions refuted.
Five packer mutants survive the locked bench, and the planted change's dropped
connection ended undecided, both listed under What was not checked. The test
command (``make test``, as CI runs it) passed 7 of 7 on a clean clone of commit
7ecded3 in 8 minutes.

Implementation changes
----------------------

The period. The flow's period is a committed setting (``flow/period.mk``,
800 ps), passed to synthesis, every stage and the views, and part of every
stage's stamp, so a new period rebuilds from synthesis and the environment
cannot change it. The functional SDC stops without ``CORE_CLK_PERIOD``, and each
configuration sets its own (888.9 and 800 ps). ``make sdc-periods`` read 800 ps
in the final database's SDC, each grade's period in its sign-off SDC at SS, TT
and FF and in its hand-off SDC, and its self-test rejected an SDC at the other
grade's period, a sign-off SDC held to the other design file and an SDC without
core_clk. The reason is review row 41: with the period only in the environment
a clean build could take either period.

The reset trees (review row 40; survey: rx_path_reset to the pointer
synchronizers at +25.5 ps and core_reset to the unpacker at +35.2 ps on the
trial). Placement repair had chained core_reset through seven levels of small
repeaters. After placement, ``flow/reset_trees.tcl`` takes them out and builds a
tree of two levels by location behind the one last synchronizer stage of
core_reset, rx_path_reset and rx_reset, with a BUFx16f at the root. No stage is
copied. The reset paths rose from +82.8 to +152.5 ps (core_reset) and from +60.0
to +167.5 ps (rx_path_reset) at SS on the trial layouts (run record on the clock
and reset trees), and the locked bench's reset runs pass at both periods.

The CRC first stages. At 800 ps the tree builder clocks the tx_select message
bank only about 10 ps after the tx_crc stage, not the 60 ps of release 1.3, so
the tree needed no change there. Both CRC first stages are now clocked about
30 ps (SS) late on purpose, by one buffer ahead of the tx_crc stage gate and
one on each rx_crc stage leaf. Their sums leave the stage with about 200 ps to
spare, so the setup moves to the XOR trees that feed them (worst tx_crc path
+53.2 to +67.0 ps, rx_crc +40.4 to +58.1 ps on the trial layouts). That useful
skew costs the stage inputs hold (about 26 to 17 ps at FF before repair) and
raises the core_clk skew, within its limit.

The power grid (review row 43). The macro grid's halo ended exactly on the VSS
rail below every macro, and the grid builder left that rail without vias to the
straps across the macro's width. The halo now stops 0.945 um below the macros.
``make rail-vias`` passes on the release layout and fails on that of release
1.3. Sign-off's drop does not move (2.22% and 2.29% at 1.125 GHz, 2.46% and
2.54% at 1.25 GHz), since the 64x21 sets its worst node (run record on the
static drop).

The views. The functional and shift SDC of each grade are written from the
final layout (``cxl_llr_{func,shift}_{1125,1250}.sdc``). The timing models are
written at 800 ps and again at 888.9 ps, and ``make views-grades`` found every
arc the same, with the minimum period of core_clk at 764.4 and 767.4 ps at SS
(the setup uncertainty apart), so one model per corner serves both grades.

RTL changes
-----------

The 64x21 write word (review row 42; survey: ``packer.pack_slot[1].format[1]``
to the 64x21 write data at -8.5 ps on the 1.3 layout at 0.800 ns). The packer
forms each offered slot's parity and that of the three formats as the slots
load, in the slots' own gated banks with their enable. The sequence controller
keeps the parity of the next sequence number beside it, from its next state.
The injected error stays at the write.

The link_run copy (survey: ``seq_controller.link_run`` to ``packer.tl_rsp_ready``
at -12.1 ps, 19 cells). The packer has its own link_run, loaded from the
controller's next state and cleared by core_reset. ``make link-run-copy`` finds
it as a flop of its own in the netlist, and its self-test rejects a netlist
without it.

Both are proven by a sequential proof of the group of units that holds the old
and the new state (sequence controller, packer, transmit select, replay buffer)
against release 1.3, from reset with scan_en low and the macro pins as outputs,
with the stored parity checked against the data at every write (``make
rtl-proofs``: bounded check of 12 cycles and induction of depth 2, six wrong
versions refuted). The team's equivalence checker did not serve there, so open
tools run the proof (run record on the packer's RTL changes).

Worst paths
-----------

.. list-table:: Worst setup at SS, func (run release-20)
   :header-rows: 1

   * - grade
     - slack
     - path
   * - 1.25 GHz
     - +36.5 ps
     - 64x256 read data (``replay_buffer.ram.high_slots``) to ``replay_buffer.replay_parity_error``
   * - 1.25 GHz
     - +49.3 ps
     - ``tracker.take_store[2].index[4]`` to ``tracker.offer_index[1][0]``
   * - 1.25 GHz
     - +49.4 ps
     - ``packer.open_count[0]`` to ``packer.pack_slot[2].parity``
   * - 1.25 GHz
     - +52.2 ps
     - ``rx_crc.crc_ack[1]`` to ``seq_controller.replay_active``
   * - 1.125 GHz
     - +122.4 ps
     - the same paths, 88.9 ps longer period less 3 ps more uncertainty

At FF the worst setup of either grade is at the TX pins (``tx_launch.tx_lane7[13]``,
+57.4 ps at 1.25 GHz and +98.8 ps at 1.125 GHz). The worst hold, +4.2 ps at FF in
both modes, runs from ``packer.pack_slot[2].data[75]`` into the 64x256 write data.
The read-parity path kept its +24.8 ps of the trial at global route in the
survey and reads +36.5 ps routed. The tracker's free-entry search (review row 44)
has +49.3 ps, so its precomputation was not needed.

Size, clocks and power
----------------------

.. list-table:: Release 1.3 and 2.0 (runs release-13 and release-20)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - cells placed, utilization with spares
     - 46,825, 50.9%
     - 47,193, 51.3%
   * - SLVT share
     - 2.8%
     - 2.9%
   * - core_clk skew / insertion, SS
     - 24.2 / 308.5 ps
     - 40.5 / 321.8 ps
   * - rx_clk insertion, SS
     - 117.7 ps
     - 120.2 ps
   * - hold buffers
     - 1,848 (116.3 um2)
     - 1,948 (126.1 um2)
   * - gcell edges over at global route
     - 10
     - 15 (16 tracks)
   * - logic power at TT, 1.125 GHz / 1.25 GHz
     - 24.0 mW / 25.0 mW (run grade-1250)
     - 24.8 mW / 25.8 mW
   * - sequential, combinational, clock power at 1.25 GHz
     - 11.6, 8.3, 5.1 mW (run grade-1250)
     - 11.6, 8.5, 5.7 mW

The hold buffers rose by 100, nearly all at the tl_* inputs of the packer's
response buffer (740 against 396), whose capture clocks are as in release 1.3.
We first took the padding for the data side of faster input cones. The trace
of release 2.0.1 found the cones unchanged: the rest of the core_clk tree
came earlier while the response buffer kept its clock, which moved the mean
arrival that the input budget counts from (run record on the hold buffers at
the transaction-layer inputs). The gcell edges over rose from 10 to 15,
each with free tracks, with the reset-tree, skew and hold buffers added. Runs of
the same flow at 800 ps gave 5 to 10, so the count moves with each new global
route. Both stay listed, as in release 1.3.

Shift-mode hold at FF was timed on the first 0.800 ns route (+7.2 ps in our
extraction) and reads +4.2 ps in sign-off on the release layout.

Our own power estimate now agrees with sign-off's. It had read 6.8 mW more
combinational power on the 1.3 layout because the simulator left every net
whose name starts with an underscore out of the SAIF, and the power session then
guessed their activity from independent inputs (run record on power methods).

.. image:: ../doc/layout.png
   :width: 600
   :alt: routed layout of release 2.0

What was not checked
--------------------

* The deck ran on 56 of the die's 276 windows, with the default draw, and no
  other draw was made. ASAP7 has no LVS deck and no antenna rules.
* The planted change's dropped connection ended undecided (exit 2) within the
  equivalence checker's 300 s budget in this run, where release 1.3 refuted it
  (exit 1), so ``eco-equiv-selftest`` failed. The real edit file was proven
  (exit 0). A second try on the same layout with a budget of 900 s also ended with exit 2. The checker reports 40 registers of the patched copy's synthesis without a partner, so it compared 30 points only in part; the cause was not traced further.
* Five of the twelve hand-written mutants of the packer changes survive the
  locked bench, so ``make rtl-mutants`` failed (listed in the README and in the
  run record on the packer's RTL changes). The directed bench of the 64x21
  parity, which kills one of them, fails three of its ten injection rounds and is
  not part of ``make signoff``.
* The hold-buffer target of release 1.1 is missed on count and area, and 15
  gcell edges are over at global route (see above).
* The late clocks of three more registers (run final-2 of the run record on the
  clock and reset trees, +52.1 ps at SS at 1.25 GHz in its timing slice) came
  after the flow was frozen. That change was not kept and is not in the release.
* The bench was not run in the simulator's four-state mode. The x-check covers
  only the control outputs after reset.
* No dynamic drop, no timing with the parent, no test patterns.
