Release 2.0.4
=============

Release 2.0.4 signs off the RTL and layout of release 2.0.3, unchanged, at both
grades. What changed is the locked bench and reference model: the overflow run
now follows the elastic-buffer limit of release 2.0.3 (*cxl_llr interface*,
Receiving and Registers), so ``tb/pending`` lists nothing, and what existed only
for the old run is gone (``make coverage-mutants`` and the overflow run in the
Makefile's list of open runs for ``make bench-both`` and ``make xstate-bench``).

The run, release-204, was made from a clean checkout of commit 0a4c0b1 with
build/ a link to an empty folder, the flow at its pinned eight threads and six
threads for our own checks::

    git clone ... cxl_llr && cd cxl_llr && git checkout 0a4c0b1
    ln -s /var/cache/.../rel204/build build
    make THREADS=8 TOOL_THREADS=6 signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml -D variant=base --release --out build/signoff/release_NAME    (each of the two)

The two ``--release`` runs started when ``make signoff`` had finished its own
sign-off runs, one at a time, beside the rest of it. A first start of the run
with ``SIGNOFF_ARGS="--record --release"`` was refused by the sign-off command,
which takes the two options only in separate runs (``SIGNOFF ERROR``), and was
stopped; the run above started again from a new clean checkout.

The tag v2.0.4 stands on the last commit of the release's documents. The commits
between 0a4c0b1 and it change documents only (this record, the README, the design
review, the integration notes and ``runs/runs.csv``); ``make signoff`` is as it
ran. CI (``.ci/run`` on a clean clone, empty HOME) passed on 0a4c0b1 and again on
the documents: 11 passed, 0 failed, in about 10 minutes each.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record            (14 min)
   SIGNOFF PASS cxl_llr_1250: 31 passed; not applicable: antenna, levels, record       (14 min)
   sdc-periods: 9 of 9 PASS (final SDC, sign-off SDC of both grades at SS, TT, FF, hand-off SDC of both); self-test: every bad input rejected
   PASS compare_models: 81561 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 766.1 ps, within 800.0 ps
   PASS compare_models: 81502 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 515.2 ps, within 800.0 ps
   views-grades-selftest: the changed model rejected
   own-checks: 9 passed, 0 failed     (clock report and settling time at 888.9 and 800 ps, design figures, scan shift, xcheck, spare table, rail vias)
   flat_timing: 6 of 6 PASS (slow 888.9 ps setup +122.8, slow 800 ps setup +36.9, hold +4.9 at fast); self-test: both bad inputs rejected
   eco-checks: 6 passed, 0 failed     (the planted change on this layout)
   config-include-check: both bench scripts list the benches of both included files and the configuration's own
   bench_both: all 40 runs pass in both simulators     (1.125 GHz)
   bench_both: all 40 runs pass in both simulators     (1.25 GHz)
   bench-both-selftest: the split run, the missing test and a passing open run rejected
   xstate_bench: all 40 runs pass in two and four states, no output unknown     (each grade)
   xstate-bench-selftest: the unknown exchange number, the planted unknown and a passing open run rejected
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes                          (cadence and bridge)
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes      (packer; mutant_proof 4 of 4)
   eco_mutants: 6 of 7 mutants caught, 1 proven equivalent, the unmutated copy passes       (response-port fix and flush rules; mutant_proof 2 of 2)
   directed_benches: 16 of 16 runs passed          (four directed benches)
   directed_benches: 44 of 44 runs passed          (boundary case and sweep)
   directed_benches: 4 of 4 runs passed            (boundary case on the RTL of 2.0, defect seen in every run)
   bench_selftest: 11 of 11 cases failed with their own line, 6 of 6 control runs passed, 296 s     (boundary benches)
   directed_benches: 76 of 76 runs passed          (receive-side benches)
   directed_benches: 16 / 20 / 16 / 16 of 16 / 20 / 16 / 16 runs passed     (receive-side benches on the RTL of 2.0.2, each defect seen in every run)
   bench_selftest: 9 of 9, 16 of 16, 11 of 11 and 3 of 3 cases failed with their own line, every control run passed     (receive-side benches)
   PASS link-run-copy; self-test: the netlist without the copy rejected
   make signoff: exit 0, 91 minutes
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels                    (--release, 13 min)
   SIGNOFF PASS cxl_llr_1250: 32 passed; not applicable: antenna, levels               (--release, 14 min)

Both configurations are signed off, with nothing on the pending list, and the
``--release`` runs, which allow nothing open and compare the figures with
``runs/signoff.csv`` (``record``, 20 of 20 items), pass too. The lock check
passed in every run (3 of 3 items: no locked file missing or changed, no pending
row).

The overflow run and the checks that it stopped at release 2.0.3:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
         note: lines: 99.4% by the design's own bench alone, which is what binds at a release
         note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: all: 93.3% by the design's own bench alone, which is what binds at a release
         note: survivor 8 (all): rtl/cxl_llr_elastic_buffer.sv:22: bit 5 of 'read_pointer + 7'd1' stuck at 1
               in 'binary ^ (binary >> 1)', in the logic of elastic_buffer.read_gray
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the extra benches of the configurations the figures are 99.4% of lines,
99.3% of branches, 96.7% of all mutants and 100% of those in control logic
(``report.json`` of each grade). The one survivor is that of release 2.0.3: bit 5
of the elastic buffer's next read pointer held at 1 in its Gray code, which
shifts the write side's view of the read pointer by 32 entries and matters only
when the buffer is full. With the applied threshold at most 52 the buffer holds
at most 57 beats (*cxl_llr plan*, Receive pipeline), so no run fills it, the
locked overflow run included, and no legal input that we know of shows the
mutant. It is listed in the README and not proven equivalent.

Every other sign-off figure of run release-204 equals that of run release-203 at
the same grade, but the time of the RTL simulation, and ``runs/signoff.csv`` is
unchanged by ``--record``. The final DEF, netlist, SPEF and LEF equal those of
run release-203 by checksum, and the GDS differs only in its header:

.. code-block:: text

   make layout-compare LAYOUT_REFERENCE=<build of run release-203>
   layout_compare: 13 of 13 equal     (final DEF, netlist, flow SPEF, LEF, view SPEF SS and FF,
                                       sign-off SPEF of both grades at SS, TT, FF)
   PASS layout_compare: GDS the same layout, 284 cells, 740053 instances in the top cell
        (the files differ in their time stamps)

So the layout figures of the records of release 2.0.3, and the lane tables,
timing models and spare table in the tree, are those of the delivered layout. The own checks of the layout (clock
report at both periods, scan shift) gave the same lines as in run release-203.

Other runs
----------

* ovf-204: the locked bench's overflow run alone, at both periods in both
  simulators (``scripts/directed_benches.py`` with the bench's files and
  ``+test=overflow``). On the RTL of release 2.0.2 (commit 64cdb86, as ``make
  receive-defects`` takes it) 4 of 4 runs fail as they must, each with the line
  of the refused flit, for example "burst 0 from flit 176: retry request for 206,
  177 expected" (Verilator, 0.8889 ns). On the RTL of this release 4 of 4 pass.

What was not run
----------------

* Nothing of release 2.0.3's design changed, so the runs of its record that
  ``make signoff`` does not repeat stand for this release as they ran there:
  the boundary runs on the final netlist (gate-203), the protocol models
  (model-203) and the one further draw of the sign-off deck (drc-203).
* The sequential proofs against releases 1.3 and 2.0 (``make rtl-proofs``,
  ``make boundary-proof``) passed at commit 1a03a2e and were not run here.
* No dynamic drop, no timing with the parent, no test patterns. The
  receive-side benches were not run on the netlists, and the hand-written
  mutants ran at 0.8889 ns in Verilator only.
