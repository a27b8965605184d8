Proof and mutants of the response-boundary fix for release 2.0.2
================================================================

The fix (``eco/response_boundary_rtl.patch``, built by ``make eco202-source``
into ``build/eco202/src``) clears the slot-valid bit of every header slot that
is not a MemData as a beat is written into the packer's port buffer while the
packer's own link_run is 0. We checked two things. First, the patched packer
group behaves exactly as that of release 2.0 whenever the transaction layer
keeps to the port rule (no beat offered while ``tl_link_up`` is low). Second,
each term of the fix and each of the two flush rules of release 2.0.1 is
caught by a bench or proven to change nothing. Nothing under ``rtl/``,
``tb/`` or ``model/`` changed.

Sequential proof against release 2.0
------------------------------------

``make boundary-proof`` (``scripts/boundary_proof.py``) builds the miter of
``make rtl-mutants`` (``tests/proof/mutant_proof.sv``) with the packer group
of ``rtl/`` on one side and that of the patched copy on the other. The group
is the one of the earlier proofs: sequence controller, packer, transmit select
and replay buffer, which also holds the source of ``tl_link_up`` (the
controller's link_run, an output of the group). The macros are cut out and
both copies read the same free data. Cycle 0 is a reset cycle and scan_en is
low. From cycle 1 every output of the group must be equal, and so must the
macro enable and write pins, the address whenever a macro is enabled and the
whole write word whenever it writes. With ``RSP_IN_RUN_ONLY`` defined, the
miter assumes ``tl_rsp_valid`` low in every cycle in which the group's
link_run is low. All 70 registers are paired by name and asserted equal, and
the ones that a reset cycle leaves unknown are assumed equal at cycle 1.

.. list-table:: make boundary-proof
   :header-rows: 1

   * - part
     - engine
     - depth
     - verdict
     - time
   * - bounded check from reset
     - ABC bmc3
     - 12 cycles
     - PASS
     - 182 s
   * - k-induction (base case and step)
     - smtbmc with Yices
     - 3 cycles
     - PASS
     - 47 s

The two parts run side by side, and the target took 3 min 4 s on the final
commit (3 min 59 s, with 237 and 49 s, on a loaded machine before). A bounded
check of 16 cycles also passed, in 613 s, and we kept 12 as in
``make rtl-proofs``.

``make boundary-proof-selftest`` drops the assumption and the register pairs,
so the claim is on the outputs and macro pins alone, and runs the bounded
check. It must be refuted, and the script reads the trace and fails unless a
beat was taken while ``tl_link_up`` was low, out of reset. It was refuted in
20 s:

.. code-block:: text

   PASS boundary_proof_selftest: the proof without the assumption is refuted in 20 s in frame 7 (assert (release_pins.enable == mutant_pins.enable); assert (release_pins.write == mutant_pins.write); assert (release_pins.data == mutant_pins.data)), after beats taken with tl_link_up low in cycles 2

The beat of cycle 2 carries two headers, neither of them a MemData (opcodes
0 and 9). Release 2.0 keeps them, since link_run is 1 by their look-up, and
the flit that holds them is written to the replay buffer in frame 7, where the
patched copy writes nothing.

Mutants
-------

``tests/cases/boundary_mutants.txt`` holds five mutants of the fix and the two
rule edits of release 2.0.1, each planted on the patched copy.
``make rtl-mutants`` now takes its copy from the patched RTL
(``RTL_MUTANT_RTL``, ``rtl`` for release 2.0) and runs them after the cadence
and packer mutants, through these runs at 0.8889 ns in order:
rsp_boundary_tb, init_lines_tb, link_fall_inject_tb, packer_link_tb, the five
link_sweep_tb changes, and the locked init, resets and workload runs. A mutant
is judged by the first run that fails. The two new benches are port-level.

* ``tests/link_fall_inject_tb.sv`` holds the host's acknowledges until the
  window is full, so nothing is committed while responses wait and the packer
  keeps a flit on offer. A parity injection armed there must stay armed, and
  after a host restart it must land on flit 0 of the next RUN, whose replay
  reports the parity error (8 rounds).
* ``tests/init_lines_tb.sv`` has every answer to the reads that a restart
  cancels taken inside INIT, chunks and all, and the next reads answered in
  RUN (8 rounds).

.. list-table:: Mutants of the patched copy, make rtl-mutants at 0.8889 ns
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - fix_without_link_run
     - ``link_run`` term removed
     - caught by rsp_boundary_tb
   * - fix_without_slot_kind
     - ``tl_rsp_slot_kind`` term removed
     - caught by init_lines_tb (the host sees flit 1 break the line rule)
   * - fix_without_mem_data
     - MemData term removed
     - caught by rsp_boundary_tb
   * - fix_link_run_inverted
     - ``!link_run``
     - caught by rsp_boundary_tb
   * - fix_link_run_late
     - link_run through one more flop
     - caught by rsp_boundary_tb
   * - commit_without_flush
     - ``!flush`` removed from tx_new_commit
     - caught by link_fall_inject_tb (no parity error in any of the 8 rounds)
   * - packer_flush_without_link_run
     - packer's ``flush = tx_flush``
     - equivalent, mutant_proof (70 registers paired, induction of depth 3, 28 s)

fix_without_slot_kind survived all eleven runs of the first full run. It
clears the chunks of a line taken in INIT, so the drop count that the line's
header set is never spent. In every run the first MemData after such a rise
of link_run was another cancelled one, which set the count afresh, as a probe
bound into the packer showed (16 of 16 rises in packer_link_tb, 12 of 12 in
rsp_boundary_tb). init_lines_tb takes the last cancelled line whole inside
INIT and then lets an accepted line come first, whose four chunks the mutant
drops. The MemData term is not redundant with the slot_kind term. Without it
a cancelled MemData taken in INIT loses its valid bit, sets no drop count,
and its chunks reach the host in RUN.

Every mutant of the fix also fails the group proof at the macro pins in
frame 7 when the claim is on the outputs alone, so none of them is equivalent
at the group's boundary.

The rule edits
--------------

The ``!link_run`` term of the packer's flush is redundant. tx_flush is the
registered restart, so it is high in exactly the first cycle in which link_run
is low, and there it clears the pack stage, the open flit and the offered
flit. While link_run stays low nothing is kept at the look-up, so these stay
empty. The mutant proof shows it equal to the patched group at every output
and macro pin from reset. It is listed in ``tests/proof/boundary_equivalent.txt``.

The ``!flush`` term of tx_new_commit is not. In the first INIT cycle the
restart has already cleared the window-full and replay flags, and a flit
offered in the last RUN cycle can still be committed. The mutant writes it to
entry 0 of the replay buffer and loads sel_message while sel_valid stays low.
The first commit of the next RUN overwrites entry 0, so only an armed parity
injection makes it visible at the ports: the injection is spent on the stray
write and the replayed flit 0 reads back good parity. The proof refutes this
mutant in frame 7 (38 s), and the list names it as the case that the proof
must refute.

.. code-block:: text

   PASS mutant_proof packer_flush_without_link_run: equivalent at every output from reset, 70 registers paired, induction of depth 3, 28 s
   PASS mutant_proof commit_without_flush: refuted in 38 s, asserted in frame 7
   mutant_proof: 2 of 2 passed

Runs
----

``make rtl-mutants TOOL_THREADS=6`` passed on the patched copy in 20 min 59 s.

.. code-block:: text

   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes
   mutant_proof: 4 of 4 passed
   eco_mutants: 9 of 12 mutants caught, 3 proven equivalent, the unmutated copy passes
   mutant_proof: 2 of 2 passed
   eco_mutants: 6 of 7 mutants caught, 1 proven equivalent, the unmutated copy passes

The three packer mutants of release 2.0.1 listed as equivalent are still
proven equal on the patched group (28, 31 and 53 s). ``make directed-benches``
passed 16 of 16 runs on release 2.0 (four benches, both periods, both
simulators, 1 min 19 s), and the two new benches passed 8 of 8 runs on the
patched copy.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - make boundary-proof
     - the patched copy with commit_without_flush
     - FAIL, bounded check refuted in frame 7 (36 s)
   * - make boundary-proof-selftest
     - ``rtl/`` as the patched copy
     - FAIL, not refuted in 12 cycles (363 s)
   * - link_fall_inject_tb
     - commit_without_flush
     - FAIL in all 8 rounds
   * - init_lines_tb
     - fix_without_slot_kind
     - FAIL, flit 1 breaks the line rule

Not checked
-----------

* The proofs cover the packer group with free inputs, and they take the
  assumed start of the registers that a reset cycle leaves unknown, as the
  earlier proofs do. The claim of ``make boundary-proof`` holds only under
  the port rule that it assumes.
* The mutants ran at 0.8889 ns in Verilator only. The new benches ran at both
  periods in both simulators.
* ``make boundary-proof`` is not yet part of ``make signoff``.
