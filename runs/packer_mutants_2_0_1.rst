Packer mutants for release 2.0.1
================================

In run release-20, 5 of the 12 hand-written mutants of the release 2.0 packer
changes survived the locked bench, so ``make rtl-mutants`` failed. The survivors
were sequence_parity_from_present, sequence_parity_reset_high and the three
link_run copy mutants (late, without reset, held in reset). The RTL is that of
v2.0. We added tests and a proof, and nothing under ``rtl/``, ``tb/`` or
``model/`` changed.

Directed parity bench
---------------------

``tests/packer_replay_tb.sv`` failed injection rounds 6 to 9 at 0.8889 ns (the
run record of the 2.0 packer says 7 to 9) and 7 to 9 at 0.800 ns. Each round
started the CONTROL write ``4 * round`` cycles after the host's retry request. The
replay lasted about 13 ns and the write took about 10 ns to reach the block, so
from round 6 on the write landed after the replay had ended. Each round now
freezes the host's acknowledges until 40 flits are unacknowledged and then
damages one. The retry request carries the frozen number, so the block replays
all 40 or more flits. The bench then waits on the monitor bound into the block,
first for a replay that holds an offered flit and then for ``2 * round`` replay
reads, and starts the write there. It also checks that every injection, not
just one, was armed while the replay held the packer.

The block, partner, transaction-layer model and register master of the bench
moved to ``tests/directed_harness.svh``, which the new bench shares.

Link state changes and reset
----------------------------

``tests/packer_link_tb.sv`` holds responses in the packer while the link
changes state. The transaction layer holds its answers for 150 cycles and then
lets them go at once, so the port buffer fills and the packer holds an offered
flit behind the link. The bench runs three parts:

* 8 host restarts (RUN to INIT), each a few cycles further into the burst;
* 8 restarts in which the answers to the cancelled reads are held and let go
  late in INIT, so that their beats are in the packer when the link comes up;
* 6 core resets (core_rst_n low for 12 to 18.5 ns), each started in RUN while
  the packer holds responses.

In every cycle the bench checks the port rules below. The partner hands every
flit it takes to the reference model, which checks each slot against the
responses taken while ``tl_link_up`` was 1, so nothing held at a link fall or a
reset reaches the host. The bench fails if the link never fell with the
packer full, a reset never started with it full, or the link never came up
with beats in the packer.

.. list-table:: Cycle rules of packer_link_tb
   :header-rows: 1

   * - after a cycle outside RUN and outside core reset
     - rule
   * - tl_rsp_ready
     - is 1
   * - pack_valid (packer)
     - is 0, so the packer's flush has taken effect
   * - tx_new_commit
     - only in RUN and never while tx_flush is 1 (checked in every cycle)

The first cycle of INIT is left open, because ``tl_rsp_ready`` of that cycle
comes from the last cycle of RUN. link_run_copy_late breaks the first rule: its
copy of link_run falls a cycle late, so ``tl_rsp_ready`` stays low in the
second cycle of INIT when the port buffer is full.

.. list-table:: make directed-benches (both simulators, both periods)
   :header-rows: 1

   * - bench
     - simulator
     - 0.8889 ns
     - 0.800 ns
   * - packer_replay_tb
     - Verilator
     - PASS, 10 of 10 injections held, 668 replay reads
     - PASS, 10 of 10, 663 replay reads
   * - packer_replay_tb
     - team's simulator
     - PASS, 10 of 10, 672 replay reads
     - PASS, 10 of 10, 661 replay reads
   * - packer_link_tb
     - Verilator
     - PASS, 4 of 16 falls and 3 of 6 resets with the packer full,
       13 of 22 rises with beats in it
     - PASS, 6 of 16, 4 of 6, 13 of 22
   * - packer_link_tb
     - team's simulator
     - PASS, 6 of 16, 1 of 6, 14 of 22
     - PASS, 5 of 16, 4 of 6, 13 of 22

Each run takes about half a second, and the whole target took 53 s with
``TOOL_THREADS=3``.

Mutants proven equivalent
-------------------------

Three mutants change no output, so no test can catch them. We show this with a
sequential proof (``scripts/mutant_proof.py``, miter
``tests/proof/mutant_proof.sv``). It sets the mutant's copy of the packer group
(sequence controller, packer, transmit select, replay buffer) beside the same
group built from ``rtl/``, cuts out the macros as ``make rtl-proofs`` does, and
gives both copies the same free read data. Cycle 0 is a reset cycle and scan_en
stays low. From cycle 1 every output of the group must be equal, and so must
the macro enable and write pins, the address whenever the macro is enabled and
the whole 533-bit write word whenever it writes. Each register of the release
group is paired by name and asserted equal, except the ones that
``tests/proof/equivalent_mutants.txt`` names for the mutant. Registers that
differ only in the two cycles after a reset cycle are marked ``@after_reset``
and asserted equal outside those cycles. As in ``make rtl-proofs``, the
registers that a reset cycle leaves unknown are assumed equal at cycle 1. The
proof is k-induction of depth 3 with Yices (base case and step).

* link_run_copy_without_reset and link_run_copy_held_in_reset differ in the
  packer's link_run only in the first cycle or two after a reset cycle.
  ``tl_rsp_ready`` is then computed with the replay and window flags just
  reset and at most one beat in the buffer, so it is 1 either way. The pack
  stage, the open flit and the offered flit are empty, so the flush has nothing
  to clear. The pack stage registers (``pack_stage_two``, ``_slots``,
  ``_formats``) load a different value in the next cycle, but only while the
  stage is empty, and they load again before it fills.
* sequence_parity_reset_high gives the parity of ``T`` the wrong value only in
  the cycle after a reset or a restart. In that cycle the link is not in RUN, so
  no flit is committed and the 64x21 macro is not written.

The same list holds link_run_copy_late with outcome ``refuted``. The proof
runs a bounded check of 16 cycles on it and must find a trace, so the proof is
seen to fail on a mutant that is not equivalent in every run.

``make rtl-mutants`` runs the proof before the packer mutants and passes its
log to ``scripts/eco_mutants.py`` (``--equivalent``, ``--proofs``). A listed
mutant counts as equivalent only if it survives every run and the log of the
same make run has its PASS line. A listed mutant that a run catches is an error
too, since the bench and the proof would then disagree.

.. code-block:: text

   PASS mutant_proof link_run_copy_without_reset: equivalent at every output from reset, 66 registers paired, induction of depth 3, 34 s
   PASS mutant_proof link_run_copy_held_in_reset: equivalent at every output from reset, 66 registers paired, induction of depth 3, 32 s
   PASS mutant_proof sequence_parity_reset_high: equivalent at every output from reset, 69 registers paired, induction of depth 3, 54 s
   PASS mutant_proof link_run_copy_late: refuted in 13 s, asserted in frame 3
   mutant_proof: 4 of 4 passed

Mutant run
----------

``make rtl-mutants TOOL_THREADS=3`` took 26 min 56 s on commit d33143c. The cadence and bridge
mutants were caught as before (33 of 33). The packer mutants ran through the six
locked runs (crc, registers, resets, init, workload, backpressure) and then the
two directed benches, all at 0.8889 ns, and the unmutated copy passed all eight.

.. code-block:: text

   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes
   mutant_proof: 4 of 4 passed
   unmutated                       pass      8 runs pass
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes

.. list-table:: Packer mutants, make rtl-mutants at 0.8889 ns
   :header-rows: 1

   * - mutant
     - release-20
     - now
   * - slot_parity_inverted, parity_on_free_clock, header_parity_without_sequence,
       slot_parities_rotated, run_kept_through_restart
     - caught by crc
     - caught by crc
   * - format_parity_of_slot_one, injection_lost
     - caught by registers
     - caught by registers
   * - sequence_parity_from_present
     - survived
     - caught by packer_replay_tb
   * - link_run_copy_late
     - survived
     - caught by packer_link_tb (tl_rsp_ready low in the second INIT cycle)
   * - link_run_copy_without_reset
     - survived
     - equivalent, mutant_proof (induction of depth 3, 34 s)
   * - link_run_copy_held_in_reset
     - survived
     - equivalent, mutant_proof (induction of depth 3, 32 s)
   * - sequence_parity_reset_high
     - survived
     - equivalent, mutant_proof (induction of depth 3, 54 s)

Checks seen to fail
-------------------

The mutant runs show the benches failing: packer_replay_tb on
sequence_parity_from_present and packer_link_tb on link_run_copy_late (also at
0.800 ns by hand, six errors). The other checks were run once by hand on a bad
input, each with the outcome below.

.. list-table:: Bad inputs
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - packer_replay_tb, every injection armed while the replay held the packer
     - a copy of the bench that waits 300 more cycles before the CONTROL write
     - FAIL, round 0 not armed while a replay held the packer
   * - packer_link_tb, the three cases must happen
     - a copy without bursts and with no host requests
     - FAIL, all three cases missing
   * - packer_link_tb, no offered flit outside RUN
     - the packer's pack_valid cleared by core_reset alone
     - FAIL, the packer offers a flit in the second cycle outside RUN
   * - packer_link_tb, no commit outside RUN or in a flush cycle
     - the same, and tx_new_commit without ``!flush``
     - FAIL, a new flit committed outside RUN
   * - eco_mutants, equivalent mutants
     - an empty proof log for sequence_parity_reset_high
     - FAIL, listed as equivalent and not proven
   * - eco_mutants, equivalent mutants
     - a list naming mutants that the cases file does not have
     - FAIL, names mutants that the cases file does not have
   * - directed_benches.py
     - the design files of the link_run_copy_late copy
     - FAIL, tl_rsp_ready low in the second cycle outside RUN
   * - mutant_proof.py
     - link_run_copy_late, in every run
     - refuted, asserted in frame 3

Removing only the ``!flush`` term of tx_new_commit, or only the ``!link_run``
term of the packer's flush, passed packer_link_tb. The offered flit is already
cleared, and tx_flush never comes without link_run falling, so neither is
seen at the ports in these runs. We did not try to prove them equivalent.

Not checked
-----------

* The INIT to RUN part cannot tell link_run_copy_late from the release. The
  late copy differs there only for beats taken in the last INIT cycles, and in
  INIT the transaction-layer model offers nothing but the answers of cancelled
  reads, which both versions drop. By reading the RTL, a beat that can be kept
  (a completion, say) taken in the last two cycles of INIT would be kept by the
  release, where the spec says that every beat taken outside RUN is dropped.
  No bench offers one, and we have not run that case.
* The equivalence proofs pair the registers that a reset cycle leaves unknown
  and assume them equal at cycle 1, as ``make rtl-proofs`` does. They cover the
  packer group with free inputs, not the whole block.
* A first full run of ``make rtl-mutants`` (28 min 12 s, the same verdicts)
  kept every copy's build folder, about 13 GB for the 46 copies, and with our
  trial builds filled the disk. The runner now removes each copy's builds once
  it is judged, and the run above left 71 MB.
* ``make signoff`` was not run. The directed benches are not yet part of it.
