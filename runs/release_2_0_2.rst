Release 2.0.2
=============

Release 2.0.2 corrects the response port at the INIT to RUN boundary on the
metal layers of the release 2.0 layout. The packer of 2.0 decides a beat's fate
at its look-up stage, two or three cycles after the take, so a completion taken
in one of the last cycles of INIT was sent in the new RUN (design review, row
46). The fix clears, while the packer's link_run is 0, the slot-valid bit of every
header slot that is not a MemData as the beat is written into the port buffer.
It is the patch ``eco/response_boundary_rtl.patch`` on a copy of the RTL, made on
the routed 2.0 layout as the edit file ``eco/response_boundary_metal.eco`` (14
spare cells, four D pins, no new flop), and signed off as the variant eco202 by
``signoff/cxl_llr_eco202.toml`` and ``signoff/cxl_llr_eco202_1250.toml``. The RTL,
constraints, flow scripts and settings of release 2.0 are unchanged, so ``make``
still builds the 2.0 layout, which ``signoff/cxl_llr.toml`` and
``signoff/cxl_llr_1250.toml`` sign off again.

The sign-off, run release-202c, was made from a clean checkout of commit c49cd38
with build/ a link to an empty folder, the flow at its pinned eight threads and
six threads for our own checks::

    git clone ... cxl_llr && cd cxl_llr && git checkout c49cd38
    ln -s /var/cache/.../rel202/build build
    make THREADS=8 TOOL_THREADS=6 signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml --release --out build/signoff/release_NAME    (each of the four)
    make layout-compare LAYOUT_REFERENCE=/var/cache/.../rel201/build

``make signoff`` ran its four sign-off runs one after another. The ``--release``
runs started when the last of them had ended, one at a time, beside the rest of
``make signoff`` and after it. The reference of ``make layout-compare`` is the
build of run release-201.

The tag v2.0.2 stands on the commit of this record. The commits between c49cd38
and it add ``make gate-sim-check`` to ``make test``, move ``make
boundary-netlists`` (not part of ``make signoff``) to the team's simulator and
change documents; ``make signoff`` is as it ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record                (12 min)
   SIGNOFF PASS cxl_llr_1250: 31 passed; not applicable: antenna, levels, record           (13 min)
   SIGNOFF PASS cxl_llr_eco202: 31 passed; not applicable: antenna, levels, record         (14 min)
   SIGNOFF PASS cxl_llr_eco202_1250: 31 passed; not applicable: antenna, levels, record    (14 min)
   sdc-periods: 15 of 15 PASS, and 15 of 15 with the views of eco202; self-test: every bad input rejected
   views-grades: PASS for both layouts; self-test: the changed model rejected
   own-checks: 9 passed, 0 failed                     (release 2.0 layout)
   flat_timing: 6 of 6 PASS; self-test: both bad inputs rejected
   own-checks-eco202: 12 passed, 0 failed             (edited layout, both grades)
   eco-checks: 6 passed, 0 failed
   config-include-check: both bench scripts list the benches of both included files and the configuration's own
   bench_both: all 14 runs pass in both simulators    (cxl_llr, cxl_llr_1250)
   bench_both: all 26 runs pass in both simulators    (cxl_llr_eco202, cxl_llr_eco202_1250)
   xstate_bench: all 14 / 14 / 26 / 26 runs pass in two and four states, no output unknown
   xstate-bench-selftest: the unknown exchange number and the planted unknown rejected
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes
   eco_mutants: 6 of 7 mutants caught, 1 proven equivalent, the unmutated copy passes
   directed_benches: 16 of 16 runs passed             (release 2.0 RTL)
   directed_benches: 60 of 60 runs passed             (patched RTL: boundary case, sweep, four directed benches)
   directed_benches: 4 of 4 runs passed               (boundary case on the 2.0 RTL, defect seen in every run)
   bench_selftest: 11 of 11 cases failed with their own line, 6 of 6 control runs passed, 277 s
   rtl_proof: 8 of 8 passed
   boundary_proof: bounded check of 12 cycles PASS in 179 s, induction of depth 3 PASS in 39 s
   boundary_proof_selftest: refuted without the assumption in 16 s, in frame 7
   PASS link-run-copy; self-test: the netlist without the copy rejected
   make signoff: exit 0, 132 minutes
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels                (--release, 17 min)
   SIGNOFF PASS cxl_llr_1250: 32 passed; not applicable: antenna, levels           (--release, 17 min)
   SIGNOFF PASS cxl_llr_eco202: 32 passed; not applicable: antenna, levels         (--release, 16 min)
   SIGNOFF PASS cxl_llr_eco202_1250: 32 passed; not applicable: antenna, levels    (--release, 14 min)
   layout_compare: 13 of 13 equal                      (against the build of run release-201)

Every sign-off figure of run release-202c equals that of run release-202 to its
last digit, but the time of the RTL runs; the tables below give them.

Earlier runs
------------

Three release runs of 2.0.2 came before, each from a clean checkout with build/
empty:

* release-202a (commit da0575f) gave SIGNOFF PASS for all four configurations
  and passed our own checks of both layouts, but the bench runs in both
  simulators and the four-state runs of the change's configurations found an
  empty design path: the Makefile defined their grade list with an immediate
  assignment ahead of the patched copy's folder. It was stopped and the list
  made recursive (commit b8bf811).
* release-202 (commit b8bf811) gave SIGNOFF PASS for all four configurations,
  ``--release`` passed for all four (32 each, 19 to 20 minutes each) and ``make
  layout-compare`` found 13 of 13 files equal, but ``make signoff`` ended with
  exit 2 after 144 minutes: the case of the boundary benches' self-test that
  makes every verdict good gave no line within its 120 s budget (10 of 11
  cases). The mutant keeps the sweep's event rounds going up to their limit,
  which had been raised from 30 to 60, before the bad-verdict rounds reach the
  check, and a ``--release`` run shared the machine. The budget is now 600 s
  (commit 32888db). In the same run our bench scripts left out the scan-mode
  bench of the change's configurations (design review, row 55; commit dbdcc97).
* release-202b (commit dbdcc97) ran the sign-off runs of each layout side by
  side, as ``make signoff`` then did, while a gate-level build and small
  simulations of ours shared the machine. The kernel ended one router process
  for want of memory, and the routing check of both base configurations stopped
  at its time-out of 30 minutes on a part of the die that took 2 minutes in run
  release-201, so both ended SIGNOFF FAIL (routing). The run was stopped, and
  ``make signoff`` now runs the four sign-off runs one after another (commit
  c49cd38, design review, row 57). Nothing of it is used.

Two earlier sign-off runs of the change by hand were ended by the kernel for
want of memory while other sign-off runs shared the machine; nothing of them is
used either.

The change
----------

The edit file reconnects 14 spare cells of ``spare_request_2``, the request
port's cluster beside the port buffer, and the D pins of the four slot-valid
registers (``packer.buffer_entry[0..1].beat[11]`` and ``beat[12]``; both entries
of a slot share one D). It adds no instance. The frozen check of both change
configurations found the base layers, clock tree, ports, pins, pin order and
outline of the 2.0 layout unchanged, and ``make eco202-wires-check`` found every
net outside the 34 touched ones as it was. The LEF equals ``views/cxl_llr.lef``
byte for byte. The equivalence proof of the edited layout netlist against the
patched RTL ended proven (``make eco202-equiv``), within the budget of 300 s.

The plan took spares from the packer's clusters first. There the edited pins
read -391 ps of setup at SS at 0.800 ns, 50 um from the registers, and the
reused opcode decode sat behind the hold buffers of the tl_rsp inputs. The
record on the response-port fix in metal gives each attempt. The edit of this
release rebuilds the decode from the tl_rsp inputs ahead of their hold
buffers in the cluster beside the buffer, and only the packer's link_run
travels. Before the edit was fixed its pins were read at SS at 0.800 ns
(``make eco-pin-timing``, our extraction): +65.4 to +96.2 ps, and at least
+38.6 ps on every path through a tapped net. Hold at FF reads +15.3 to +22.4 ps
at the edited pins.

.. list-table:: Sign-off figures of run release-202c, equal to those of run release-202 (ps, mW)
   :header-rows: 1

   * - figure
     - cxl_llr
     - cxl_llr_eco202
     - cxl_llr_1250
     - cxl_llr_eco202_1250
   * - setup, func, SS / TT / FF
     - +122.4 / +119.2 / +98.8
     - +122.4 / +119.2 / +98.8
     - +36.5 / +77.7 / +57.4
     - +36.5 / +77.7 / +57.4
   * - setup, shift, SS
     - +1,869.3
     - +1,868.1
     - +1,869.3
     - +1,868.1
   * - hold, func and shift, SS / TT / FF
     - +27.2 / +15.6 / +4.2
     - the same
     - the same
     - the same
   * - logic power / power, workload at TT
     - 24.8 / 80.0
     - 24.8 / 80.0
     - 25.8 / 85.8
     - 25.8 / 85.8
   * - receive and transmit flits per 1000 cycles
     - 418.2
     - 418.2
     - 376.5
     - 376.5
   * - static drop, VDD / VSS
     - 2.22% / 2.29%
     - 2.22% / 2.29%
     - 2.46% / 2.54%
     - 2.46% / 2.54%
   * - wire length
     - 508,504 um
     - 508,860 um
     - 508,504 um
     - 508,860 um
   * - cells of the synthesized netlist (files.synth)
     - 39,248
     - 39,212
     - 39,248
     - 39,212

Against the 2.0 layout, the change moves the shift setup at SS by -1.2 ps, the
wire length by +356 um (0.07%) and the core_clk port registers' farthest offset
from -7.0 to -6.3 ps; the synthesis of the patched copy has 36 cells fewer.
Every other sign-off figure is the same to its last digit, and so are the
clock report, the lane tables of both directions at both grades, the design
figures and the flat timing of our own extraction. The worst setup path at
1.25 GHz is again the one of release 2.0, not the edited pins.

Tests of the fix
----------------

rsp_boundary_tb offers pass-through messages and MemData headers to cancelled
and missing tracker entries, with their chunks, in each of the last three INIT
cycles and the first three RUN cycles, and checks tl_rsp_ready in every cycle,
the flits at the host against the locked model, the tracker count and the
protocol-error bit. On the RTL of release 2.0 it fails in every run (``make
boundary-defect``, both periods, both simulators) and passes on the patched RTL, with lines such as::

   BENCH ERROR 216.894 ns: pass-through slot 3e1b3566c1dc778702bc1a6da5ced5d9 taken in cycle 231 (boundary 233, position -2) reached the host, the model drops it

link_sweep_tb sweeps the three cycles on each side of every change of link state
(INIT to RUN by our echo and by the host's flit, RUN to INIT by a new exchange,
the start and the end of core_reset), with response beats in one run and the
host's damaged flits, retry requests, acks and reads in the other. On the RTL
of 2.0 only the INIT to RUN response runs fail, with the same defect; on the
patched RTL all pass. ``make boundary-benches-selftest`` shows each of its
checks failing on a one-line mutant (design review, rows 51 to 53, and the
record on the proof and mutants of the fix).

The sequential proof shows the patched packer group equal to that of release
2.0 at every output and macro pin from reset, while no beat is offered with
tl_link_up low (bounded check of 12 cycles and induction of depth 3); without
that assumption it is refuted after a beat taken in INIT. The five mutants of
the fix are caught, the ``!flush`` term of tx_new_commit is caught by
link_fall_inject_tb, and the ``!link_run`` term of the packer's flush is proven
equal at every output (record on the proof and mutants of the response-boundary
fix).

Gate-level runs (run gate-202)
------------------------------

``make boundary-netlists`` on a build whose final netlists equal those of run
release-202c by checksum (base ``f97e139f...``, eco202 ``80d623e1...``), in the
team's simulator, after ``make gate-sim-check`` passed, in 1 min 46 s::

   PASS directed_benches rsp_boundary_tb in simulator at 0.8889 ns (2.2 s)
   PASS directed_benches link_sweep_tb +change=to_run_arrival in simulator at 0.800 ns (10.7 s)
   PASS directed_benches init_lines_tb in simulator at 0.800 ns (5.6 s)
   directed_benches: 24 of 24 runs passed
   PASS directed_benches rsp_boundary_tb in simulator at 0.8889 ns (2.7 s): 13 expected lines, first: BENCH ERROR 220.220 ns: pass-through slot e98e8fcb57388cc2aa01816843c96589 taken in cycle 237 (boundary 239, position -2)
   directed_benches: 2 of 2 runs passed

The second part is the release 2.0 netlist, where the boundary case must fail
with the defect's line at both periods.

What failed or was not checked
------------------------------

* Runs release-202a, release-202 and release-202b, above.
* ``make boundary-netlists`` (not part of ``make signoff``) runs the boundary
  case, the sweep and init_lines_tb on the final netlists. Built with sign-off's
  simulator after run release-202 it passed 9 of 24 runs on the edited netlist,
  the others stopping early on a flit with a bad CRC or a request beat without a
  valid slot. The cause was the simulator: it updates the kit's flop models at
  the clock edge at once, so a value ran through several flops in one edge
  (design review, row 56; ``tools/README.rst``). Run gate-202, in the team's
  simulator on a build whose final netlists equal those of run release-202c by
  checksum, passed 24 of 24 runs on the edited netlist in under two minutes,
  and the boundary case showed the defect on the release 2.0 netlist at both
  periods. ``make gate-sim-check`` now holds the gate-level simulator to the
  kit's flops, with a self-test, in ``make test``. Sign-off runs the boundary
  benches as extra benches of the patched RTL (coverage and mutants), not on a
  netlist.
* The hand-written mutants run at 0.8889 ns in Verilator only. The proofs cover
  the packer group with free inputs.
* The sweep cannot place the cases that the specification rules out, and does
  not run a request beat offered before the fall of tl_link_up and taken after
  it (design review, row 51).
* The hold buffers, gcell edges over capacity and deck windows of the 2.0 layout
  are unchanged and stay listed in the README.
