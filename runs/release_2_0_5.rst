Release 2.0.5
=============

Release 2.0.5 signs off the RTL and layout of release 2.0.3, unchanged, at both
grades, and adds a directed bench of the line rule over every message opcode,
``tests/line_opcode_tb.sv`` (design review, row 64). The host of the locked
bench sends MemRd, MemWr and one pass-through opcode (14), so a header compare
that opened a line for a header of opcode 10 passed every test of CI. The new
bench's host sends every pass-through opcode in every slot, each followed by a
header, and a data chunk after a header of every opcode but MemWr and MemData
in every slot, and judges the verdicts, CRC_ERRORS, RETRIES_SENT and STATUS at
the ports. It is an extra bench of both configurations, ``make line-benches``
runs it at both periods in both simulators in ``make test`` and ``make
signoff``, and ``make line-benches-selftest`` shows each of its checks failing
on a one-line mutant of its own.

The run, release-205, was made from a clean checkout of commit 476407f with
build/ a link to an empty folder, the flow at its pinned eight threads and six
threads for our own checks::

    git clone ... cxl_llr && cd cxl_llr && git checkout 476407f
    ln -s /var/cache/.../rel205/build build
    make THREADS=8 TOOL_THREADS=6 signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml -D variant=base --release --out build/signoff/release_NAME    (each of the two)

The two ``--release`` runs started when ``make signoff`` had finished its own
sign-off runs, one at a time, beside the rest of it, and the reference build of
run layout-205 and its parasitic extraction ran beside it too, so ``make
signoff`` took 134 minutes, against 91 in run release-204.

The tag v2.0.5 stands on the last commit of the release's documents. The commits
between 476407f and it change documents only (this record, the README, the design
review, the integration notes and ``runs/runs.csv``); ``make signoff`` is as it
ran. CI (``.ci/run`` on a clean clone, empty HOME) passed on the first commit of
the documents, 3a57430, which holds all of 476407f: 13 passed, 0 failed, in 17
minutes 28 seconds (``make test`` now runs the line-rule bench and its
self-test as well).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record            (19 min)
   SIGNOFF PASS cxl_llr_1250: 31 passed; not applicable: antenna, levels, record       (18 min)
   sdc-periods: 9 of 9 PASS (final SDC, sign-off SDC of both grades at SS, TT, FF, hand-off SDC of both); self-test: every bad input rejected
   PASS compare_models: 81561 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 766.1 ps, within 800.0 ps
   PASS compare_models: 81502 lines compared, 0 differ by rounding alone, 2 in minimum_period, minimum_period up to 515.2 ps, within 800.0 ps
   views-grades-selftest: the changed model rejected
   own-checks: 9 passed, 0 failed     (clock report and settling time at 888.9 and 800 ps, design figures, scan shift, xcheck, spare table, rail vias)
   flat_timing: 6 of 6 PASS (slow 888.9 ps setup +122.8, slow 800 ps setup +36.9, hold +4.9 at fast); self-test: both bad inputs rejected
   eco-checks: 6 passed, 0 failed     (the planted change on this layout)
   config-include-check: both bench scripts list the benches of both included files and the configuration's own
   bench_both: all 42 runs pass in both simulators     (1.125 GHz)
   bench_both: all 42 runs pass in both simulators     (1.25 GHz)
   bench-both-selftest: the split run, the missing test and a passing open run rejected
   xstate_bench: all 42 runs pass in two and four states, no output unknown     (each grade)
   xstate-bench-selftest: the unknown exchange number, the planted unknown and a passing open run rejected
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes                          (cadence and bridge)
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes      (packer; mutant_proof 4 of 4)
   eco_mutants: 6 of 7 mutants caught, 1 proven equivalent, the unmutated copy passes       (response-port fix and flush rules; mutant_proof 2 of 2)
   directed_benches: 16 of 16 runs passed          (four directed benches)
   directed_benches: 44 of 44 runs passed          (boundary case and sweep)
   directed_benches: 4 of 4 runs passed            (boundary case on the RTL of 2.0, defect seen in every run)
   bench_selftest: 11 of 11 cases failed with their own line, 6 of 6 control runs passed, 347 s     (boundary benches)
   directed_benches: 76 of 76 runs passed          (receive-side benches)
   directed_benches: 16 / 20 / 16 / 16 of 16 / 20 / 16 / 16 runs passed     (receive-side benches on the RTL of 2.0.2, each defect seen in every run)
   bench_selftest: 9 of 9, 16 of 16, 11 of 11 and 3 of 3 cases failed with their own line, every control run passed     (receive-side benches)
   directed_benches: 8 of 8 runs passed            (line-rule bench)
   bench_selftest: 11 of 11 cases failed with their own line, 2 of 2 control runs passed, 164 s     (line-rule bench)
   PASS link-run-copy; self-test: the netlist without the copy rejected
   make signoff: exit 0, 134 minutes
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels                    (--release, 22 min)
   SIGNOFF PASS cxl_llr_1250: 32 passed; not applicable: antenna, levels               (--release, 18 min)

Both configurations are signed off, with nothing on the pending list, and the
``--release`` runs, which allow nothing open and compare the figures with
``runs/signoff.csv`` (``record``, 20 of 20 items), pass too. The lock check
passed in every run (3 of 3 items: no locked file missing or changed, no pending
row).

Every sign-off figure of run release-205 equals that of run release-204 at the
same grade, but the time of the RTL simulation, and ``runs/signoff.csv`` is
unchanged by ``--record``: setup in func at SS / TT / FF +130.7 / +122.0 /
+101.3 ps at 1.125 GHz and +44.8 / +80.5 / +59.8 ps at 1.25 GHz, hold +6.2 ps,
logic power 24.6 and 25.6 mW, static drop 2.29% and 2.54%. Coverage is 99.4% of
lines and 99.0% of branches, and mutants 93.3% of all and 95.0% in control
logic, by the locked bench alone (99.4%, 99.3%, 96.7% and 100% with the extra
benches, the new one among them); the one survivor is that of release 2.0.3
(bit 5 of the elastic buffer's next read pointer held at 1 in its Gray code),
listed in the README.

The line-rule bench
-------------------

.. code-block:: text

   make line-benches (run release-205)
   PASS directed_benches line_opcode_tb +case=headers in verilator at 0.8889 ns / 0.800 ns
   PASS directed_benches line_opcode_tb +case=chunks in verilator at 0.8889 ns / 0.800 ns
   PASS directed_benches line_opcode_tb +case=headers in simulator at 0.8889 ns / 0.800 ns
   PASS directed_benches line_opcode_tb +case=chunks in simulator at 0.8889 ns / 0.800 ns
   directed_benches: 8 of 8 runs passed
     headers: 39 pass-through headers in 13 flits, then a write and a read: 15 verdicts, 0 bad
     chunks: 42 flits with a chunk after a header that opens no line, 42 bad verdicts

   make line-benches-selftest (run release-205; Verilator, 0.8889 ns)
   opcode_ten_opens_a_line      +case=headers  30 bad verdicts for flits that keep the line rule
   opcode_ten_takes_a_chunk     +case=chunks   opcode 10 in slot 1, a chunk after it: flit 32 was judged good
   protocol_flit_restarts_the_link  +case=headers  2 verdicts for 15 flits
   third_slot_never_offered     +case=headers  15 messages did not reach the transaction layer
   no_verdict                   +case=chunks   opcode 0 in slot 1, a chunk after it: flit 0 got no verdict
   restore_leaves_a_line_open   +case=chunks   opcode 0 in slot 1, a chunk after it: the replay of flit 0 was not judged good
   crc_errors_never_count       +case=chunks   CRC_ERRORS reads 0, 42 malformed flits sent
   retries_never_count          +case=chunks   RETRIES_SENT reads 0, 42 malformed flits sent
   crc_error_bit_never_set      +case=chunks   STATUS reads 00000005, crc_error 1 expected
   link_error_on_crc_error      +case=chunks   STATUS reads 00000905 with link_error set
   tracker_count_read_high      +case=chunks   tracker count at the end: register 018 reads 00000001, 00000000 expected
   bench_selftest: 11 of 11 cases failed with their own line, 2 of 2 control runs passed, 164 s

The first two self-test cases are the reported fault, applied as written to
``rtl/cxl_llr_slot_unpacker.sv``: the compare of a header's opcode with MemWr
reads bits 2 to 0 only, so a header of opcode 10 opens a line. In
``+case=headers`` the header of opcode 10 in slot 2 of the third flit leaves
chunks owed, the next header makes the flit malformed, and its replay fails
again and again; in ``+case=chunks`` the flit with a chunk after a header of
opcode 10 in slot 1 is judged good, and the locked transaction-layer model
reports the chunk with no line open.

Layout against release 2.0.4
----------------------------

Run layout-205 built tag v2.0.4 (commit 3662e5f) from a clean checkout with
build/ empty (``make THREADS=8 gds views``, and sign-off's parasitics of both
grades) and held the build of run release-205 to it:

.. code-block:: text

   make layout-compare LAYOUT_REFERENCE=<build of tag v2.0.4>
   PASS layout_compare: final DEF equal, sha256 78da14fec42f7fcb
   PASS layout_compare: final netlist equal, sha256 4bf31d9cd5f3ab45
   PASS layout_compare: flow SPEF equal, sha256 8ed7ff2472b92f52
   PASS layout_compare: abstract equal, sha256 01abeaa524ac3800
   PASS layout_compare: view SPEF SS equal, sha256 c31629eb00a7de0b
   PASS layout_compare: view SPEF FF equal, sha256 8ed7ff2472b92f52
   PASS layout_compare: sign-off SPEF SS / TT / FF (cxl_llr) equal, sha256 95e46f560d6d8795
   PASS layout_compare: sign-off SPEF SS / TT / FF (cxl_llr_1250) equal, sha256 95e46f560d6d8795
   PASS layout_compare: GDS the same layout, 284 cells, 740053 instances in the top cell (the files differ in their time stamps)
   layout_compare: 13 of 13 equal

Other runs
----------

* The checks of the new bench before the release run, on a working tree with
  the files of commit 476407f: ``make bench`` (sign-off's lock, design, bench,
  coverage and mutant checks: PASS, 99.4% / 99.3% and 96.7% / 100% with the
  extra benches), ``make bench-both`` at both grades (42 of 42 runs each),
  ``make xstate-bench`` (42 of 42 at each grade) and ``make line-benches
  line-benches-selftest`` (8 of 8 runs, 11 of 11 cases). The release run
  repeated each of them.

What was not run
----------------

* Nothing of release 2.0.3's design changed, so the runs of its record that
  ``make signoff`` does not repeat stand for this release as they ran there:
  the boundary runs on the final netlist (gate-203), the protocol models
  (model-203) and the one further draw of the sign-off deck (drc-203).
* The sequential proofs against releases 1.3 and 2.0 (``make rtl-proofs``,
  ``make boundary-proof``) passed at commit 1a03a2e and were not run here.
* The line-rule bench did not run on the netlists: sign-off's gate-level runs
  take the locked bench alone, and ``make boundary-netlists`` does not list it.
  Its self-test cases ran at 0.8889 ns in Verilator only.
* No dynamic drop, no timing with the parent, no test patterns.
