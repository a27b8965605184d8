Release 2.0.3
=============

Release 2.0.3 mends four receive-side defects of release 2.0.2 in the RTL and
lays the block out again from the repaired RTL, with the response-port fix of
release 2.0.2 now in the RTL too (design review, rows 58 to 63; run record on the
layout of release 2.0.3). The outline, ports, pins, pin order and LEF are those
of release 2.0, and the layout is signed off twice on one build, by
``signoff/cxl_llr.toml`` at 1.125 GHz and ``signoff/cxl_llr_1250.toml`` at
1.25 GHz. The metal-only change of release 2.0.2 and its configurations are no
longer built.

The run, release-203, was made from a clean checkout of commit 2b4e1f2 with
build/ a link to an empty folder, the flow at its pinned eight threads and six
threads for our own checks::

    git clone ... cxl_llr && cd cxl_llr && git checkout 2b4e1f2
    ln -s /var/cache/.../rel203/build build
    make THREADS=8 TOOL_THREADS=6 signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml -D variant=base --release --out build/signoff/release_NAME    (each of the two)

The two ``--release`` runs started when ``make signoff`` had finished its own
sign-off runs, one at a time, beside the rest of it. The final DEF and netlist of
the build equal those of the trial layout trial-4 and of our working build by
checksum, and its LEF equals ``views/cxl_llr.lef``.

The tag v2.0.3 stands on the commit of this record. The commits between 2b4e1f2
and it change documents only (this record, the README, the design review, the
integration notes, ``tools/README.rst`` and the recorded figures of
``runs/signoff.csv``); ``make signoff`` is as it ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN cxl_llr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels, record        (15 min)
   SIGNOFF OPEN cxl_llr_1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, levels, record   (14 min)
   sdc-periods: 9 of 9 PASS (final SDC, sign-off SDC of both grades at SS, TT, FF, hand-off SDC of both); self-test: every bad input rejected
   PASS compare_models: 81561 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 766.1 ps, within 800.0 ps
   PASS compare_models: 81502 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 515.2 ps, within 800.0 ps
   views-grades-selftest: the changed model rejected
   own-checks: 9 passed, 0 failed     (clock report and settling time at 888.9 and 800 ps, design figures, scan shift, xcheck, spare table, rail vias)
   flat_timing: 6 of 6 PASS; self-test: both bad inputs rejected
   eco-checks: 6 passed, 0 failed     (the planted change on this layout)
   config-include-check: both bench scripts list the benches of both included files and the configuration's own
   bench_both: 39 runs pass in both simulators, and 1 run listed as open fail in both: cxl_llr_tb test=overflow    (1.125 GHz)
   bench_both: 39 runs pass in both simulators, and 1 run listed as open fail in both: cxl_llr_tb test=overflow    (1.25 GHz)
   bench-both-selftest: the split run, the missing test and a passing open run rejected
   xstate_bench: 39 runs pass in two and four states, no output unknown, and 1 run listed as open fail in both    (each grade)
   xstate-bench-selftest: the unknown exchange number, the planted unknown and a passing open run rejected
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes                          (cadence and bridge)
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes      (packer; mutant_proof 4 of 4)
   eco_mutants: 6 of 7 mutants caught, 1 proven equivalent, the unmutated copy passes       (response-port fix and flush rules; mutant_proof 2 of 2)
   directed_benches: 16 of 16 runs passed          (four directed benches)
   directed_benches: 44 of 44 runs passed          (boundary case and sweep)
   directed_benches: 4 of 4 runs passed            (boundary case on the RTL of 2.0, defect seen in every run)
   bench_selftest: 11 of 11 cases failed with their own line, 6 of 6 control runs passed, 279 s     (boundary benches)
   directed_benches: 76 of 76 runs passed          (receive-side benches)
   directed_benches: 16 / 20 / 16 / 16 of 16 / 20 / 16 / 16 runs passed     (receive-side benches on the RTL of 2.0.2, each defect seen in every run)
   bench_selftest: 9 of 9, 16 of 16, 11 of 11 and 3 of 3 cases failed with their own line, every control run passed     (receive-side benches)
   SIGNOFF PARTIAL cxl_llr_without_overflow: design, coverage and mutants passed     (make coverage-mutants)
   PASS link-run-copy; self-test: the netlist without the copy rejected
   make signoff: exit 0, 93 minutes
   SIGNOFF FAIL cxl_llr (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels          (--release, 13 min)
   SIGNOFF FAIL cxl_llr_1250 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels     (--release, 14 min)

Release 2.0.3 is not signed off. Both configurations end SIGNOFF OPEN, with
every failure on the pending list (``tb/pending``), and ``--release``, which
allows nothing open, fails for the same items. The open items are one run of the
locked bench and the checks that it stops:

.. code-block:: text

   OPEN  bench        17 of 18 items passed
         fail run/test=overflow: BENCH FAIL, after: BENCH ERROR 1150.778 ns: burst 0 from flit 176:
         retry request for 177, 206 expected after the first 64 beats
   OPEN  coverage     error run: run test=overflow of cxl_llr_tb does not pass
   OPEN  mutants      error run: with no mutant on, run test=overflow of cxl_llr_tb does not pass
   OPEN  gatesim      fail synth/test=overflow, fail final/test=overflow

The locked run writes EB_THRESHOLD 63, stalls the request path and sends a burst
of 67 beats, and expects the elastic buffer to keep the first 64 beats, drop the
rest and accept the flits of the kept beats in order. Release 2.0.3 applies at
most 52, so the block refuses the oldest flit of the stalled buffer once the fill
passes 52 and no beat is dropped, and the retry request names that flit (177)
instead of the first flit that lost a beat (206). That is the rule of *cxl_llr
interface*, Receiving, which ``tests/eb_threshold_tb.sv`` checks at
EB_THRESHOLD 63 to 60. The locked run has to change with it. Sign-off's coverage
and mutant checks stop while a run fails, so ``make coverage-mutants`` runs them
on a copy of the configuration whose design file leaves that one run out:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
         note: lines: 99.4% by the design's own bench alone, which is what binds at a release
         note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 8 (all): rtl/cxl_llr_elastic_buffer.sv:22: bit 5 of 'read_pointer + 7'd1' stuck at 1
               in 'binary ^ (binary >> 1)', in the logic of elastic_buffer.read_gray
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

The survivor changes bit 5 of the elastic buffer's next read pointer in its Gray
code, which shifts the write side's view of the read pointer by 32 entries. That
only matters when the buffer is nearly full, and with the applied threshold at
most 52 the fill stays at 58 or below (*cxl_llr plan*, Receive pipeline). The
only run that filled the buffer is the locked overflow run, which the target
leaves out, and no legal input that we know of shows the mutant. It is listed.

Every other check passed. The lock check was not applicable in the run's folder
during ``make signoff`` and passed in the ``--release`` runs. Every sign-off
figure of run release-203 equals that of the same configurations run on our
working build of the same layout before it, but the time of the RTL runs, and
``runs/signoff.csv`` holds them (written by ``--record``).

Other runs
----------

* gate-203: ``make boundary-netlists`` on the final netlist (equal by checksum to
  that of run release-203) in the team's simulator: 24 of 24 runs passed.
* model-203: ``make model`` with the new repeat rule, two threads: link 2,934,419
  states in 51 s, link_two_corruptions 13,782,492 in 263 s, reset 1,654,014 in
  25 s, reset_corruption 13,840,811 in 250 s, power_loss 2,487,713 in 42 s,
  pipeline 517,412 in 125 s; all properties hold. ``make -C model
  counterexamples``: 9 of 9 fail as expected, repeat_by_seq (the old repeat rule)
  with "message of an old session delivered".
* The hold buffers of the layout by class (``make hold-classes``): 2,033
  (131.3 um2), of which 808 at macro inputs and 705 at the tl_* inputs of the
  packer's response buffer.

What was not run
----------------

* The sequential proofs against releases 1.3 and 2.0 (``make rtl-proofs``,
  ``make boundary-proof``) hold the sequence controller, which changed; they
  passed at commit 1a03a2e and were not run here.
* Of the further draws of the sign-off deck (release 2.0 checked 228 of 276
  windows with 30 seeds), one ran on this layout (run drc-203, ``make drc-draws
  DRC_SEEDS=1`` on our working build, equal to the release build by checksum):
  no violation, 27 minutes on one thread, and with the default draw 96 of the
  276 windows checked.
* No dynamic drop, no timing with the parent, no test patterns. The
  receive-side benches were not run on the netlists, and the hand-written
  mutants ran at 0.8889 ns in Verilator only.
