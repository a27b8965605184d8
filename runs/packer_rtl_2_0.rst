Packer RTL for release 2.0
==========================

Release 2.0 shortens two paths that the speed grade survey found at 0.800 ns.
Both changes keep the cycle behaviour at every port and at every macro pin.

Changes
-------

The 64x21 write word. On the release 1.3 layout timed at 0.800 ns, the path from
``packer.pack_slot[1].format[1]`` to the write data of
``replay_buffer.ram.id_parity`` missed by 8.5 ps at global route. The parity of
each slot was an XOR tree over 128 bits on the write cycle, and the macro input
also carries a hold delay cell. Every word written to the replay buffer is a new
flit from the packer, because replayed flits are only read and idle, retry and
init flits are formed in the gearbox. So the packer now forms the parity of
each offered slot, and of the three slot formats, as the slots load. These bits
sit in the slots' own gated banks, with the same enable (pack_load). The
sequence controller keeps the parity of ``T`` in a register beside ``T``, loaded
from ``T``'s next value. At the write, only the header's two terms are XORed,
and the ID bit, a constant, takes the injected error as before.

The packer's link_run. The path from ``seq_controller.link_run`` to
``packer.tl_rsp_ready`` crossed the block in 19 cells and missed by 12.1 ps on
the 1.3 layout at 0.800 ns (+37.4 ps on the trial). The packer now has its own
link_run register, loaded from the controller's next state and cleared by
core_reset. tl_rsp_ready and the packer's flushes read it.

Proof against release 1.3
-------------------------

``make rtl-proofs`` (``scripts/rtl_proof.py``) takes the release 1.3 units from
git (commit 9f2a4b7, tag v1.3) into ``build/proof``, renames them, and builds a miter of two
groups. Each group holds the sequence controller, packer, transmit select and
replay buffer, the smallest set that contains both the old and the new state.
The macros are cut out. Their input pins are compared, and both copies get the
same free read data in every cycle. Clock gates are read as enables of the flops
behind them, which is exact while scan_en is low. Cycle 0 is a reset cycle, and
scan_en is low throughout. From cycle 1 the claim is:

* every output of the group is equal in every cycle;
* every macro pin is equal in every cycle (enables, address, both 64x256 words
  and the ID bits of the 64x21), and so are the 64x21 parity bits from the first
  write on;
* at every write, the 64x21 parity equals the parity of the data written,
  with the injected error on the ID bit.

Before the first write, the new parity registers, like the slot registers they
cover, hold whatever they powered up with, so the parity pins are compared from
the first write on. The 64 registers of release 1.3 are paired by name and
asserted equal from cycle 1. The 21 of them that a reset cycle leaves unknown
(found by simulating one reset cycle from unknown values) are assumed equal at
cycle 1. The new registers are asserted against the old state: the link_run copy
equals the controller's link_run, the parity of ``T`` equals that of ``T``, and
once a flit has been loaded each slot's parity register equals the parity of its
slot.

.. list-table:: make rtl-proofs
   :header-rows: 1

   * - check
     - engine
     - depth
     - outcome
     - time
   * - bounded check from reset
     - ABC bmc3
     - 12 cycles
     - PASS
     - 236 s
   * - k-induction (base case and step)
     - smtbmc with Yices
     - 2 cycles
     - PASS
     - 130 s

.. code-block:: text

   rtl_proof: 64 registers of v1.3 paired by name, 21 of them left open by a reset cycle
   PASS rtl_proof packer group against v1.3, bounded check: PASS, 12 cycles, 236 s
   PASS rtl_proof packer group against v1.3, induction: PASS, 2 cycles, 130 s

The induction closes the proof, so the bounded check adds nothing to the claim.
It finds the traces that refute the wrong versions below (the first write from
reset comes at cycle 8). With Yices the bounded check took minutes per step
beyond cycle 10, and ABC reached 18 cycles in 815 s.

The equivalence checker was tried first (``tools/README.rst``). It refuted the
whole change at the 64x21 parity pins in the reset frame, because it compares
every macro pin in every cycle. On the link_run copy alone it gave no answer
after 662 s.

Wrong versions
^^^^^^^^^^^^^^

``tests/proof/wrong_versions.txt`` holds six versions that the bounded check
must refute. These are one slot parity inverted, the format parity of slot 1
alone, the parity of ``T`` from its present value (wrong for flits written back
to back), the slot parity on the free clock (wrong while a replay holds the
packer), the link_run copy a cycle late, and the copy without its reset. All six
were refuted, and the whole of ``make rtl-proofs`` took 6 min 24 s:

.. code-block:: text

   PASS rtl_proof wrong version parity_inverted: refuted in 54 s, asserted in frame 7
   PASS rtl_proof wrong version format_parity_of_slot_one: refuted in 54 s, asserted in frame 7
   PASS rtl_proof wrong version sequence_parity_from_present: refuted in 76 s, asserted in frame 8
   PASS rtl_proof wrong version parity_on_free_clock: refuted in 80 s, asserted in frame 8
   PASS rtl_proof wrong version link_run_copy_late: refuted in 6 s, asserted in frame 2
   PASS rtl_proof wrong version link_run_copy_without_reset: refuted in 4 s, asserted in frame 1
   rtl_proof: 8 of 8 passed

Mutants
-------

``tests/cases/packer_mutants.txt`` holds 12 hand-written mutants of the changed
logic, and ``make rtl-mutants`` runs them after the cadence and bridge mutants,
through the runs crc, registers, resets, init, workload and backpressure at
0.8889 ns. The cadence and bridge mutants were all caught (33 of 33). Of the
packer mutants the locked bench catches 7 of 12, so ``make rtl-mutants`` fails
for now.

.. list-table:: Packer mutants (make rtl-mutants, 0.8889 ns)
   :header-rows: 1

   * - mutant
     - verdict
     - note
   * - slot_parity_inverted, parity_on_free_clock, header_parity_without_sequence, slot_parities_rotated, run_kept_through_restart
     - caught by crc
     -
   * - format_parity_of_slot_one, injection_lost
     - caught by registers
     -
   * - sequence_parity_from_present
     - survived
     - no locked run replays flits written back to back. The directed bench
       catches it in its back-to-back rounds (STATUS reads 0x207), but
       rtl-mutants does not run that bench yet.
   * - sequence_parity_reset_high
     - survived, a miss
     - the register takes the parity of ``T``'s next value in every cycle after
       the reset, and no write can come in that first cycle, so no output
       changes
   * - link_run_copy_late, link_run_copy_without_reset, link_run_copy_held_in_reset
     - survived, misses for the bench
     - they differ only in the cycle where the link state changes or a reset
       starts, where no response is in the packer in any locked run. The
       proof refutes the first two as wrong versions.

Bench
-----

.. list-table:: make bench-both, every run in Verilator and in the team's simulator
   :header-rows: 1

   * - configuration
     - runs
     - outcome
   * - signoff/cxl_llr.toml, 0.8889 ns
     - 12 of cxl_llr_tb, 2 of cxl_llr_scan_tb
     - all 14 pass in both
   * - signoff/cxl_llr_1250.toml, 0.800 ns
     - 12 of cxl_llr_tb, 2 of cxl_llr_scan_tb
     - all 14 pass in both

We bound a counting monitor into the block for one pass of the 12 locked runs
in Verilator. No run replays an entry that was written in the cycle after
another write (crc reads back 126 entries, crc with seed 2 reads back 125), and
the one parity injection, in the registers run, is not armed while a replay
holds an offered flit. So we wrote a directed bench of our own,
``tests/packer_replay_tb.sv`` (``make packer-replay-bench``). It drives the real
block with the locked bench's partner, transaction-layer model and register
master. A monitor bound into the block counts the cases, and the bench fails
when either case is missing.

.. list-table:: make packer-replay-bench
   :header-rows: 1

   * - period
     - replay reads of back-to-back entries
     - injections, armed while a replay held a flit
     - parity errors read back
     - outcome
   * - 0.8889 ns
     - 8 of 235
     - 10, 6
     - 6
     - FAIL, injection rounds 7 to 9
   * - 0.800 ns
     - 8 of 209
     - 10, 6
     - 5
     - FAIL, injection rounds 7 to 9

The back-to-back part passes at both periods. The host damages the first two
flits after a held window and then the replayed copy of the second, and
STATUS, the partner's flit checks and the model agree. In the last three
injection rounds the CONTROL write lands after the replay has ended. The
injected flit then reaches the host before the host is told to damage it, so it
is never read back and STATUS shows no parity error. That is a fault of the
bench's timing, which the proof's parity assertion does not share, and it is
still open.

Netlist
-------

.. list-table:: Synthesis at 0.8889 ns (build/synth)
   :header-rows: 1

   * - figure
     - release 1.3 (b13)
     - release 2.0 packer
   * - cells
     - 38,944
     - 38,979
   * - flops
     - 12,207
     - 12,213
   * - cell area
     - 6,618.2 um2
     - 6,641.5 um2
   * - LVT share
     - 7.5%
     - 12.4%

The six new flops are ``packer.link_run``, ``packer.pack_slot[0..2].parity``,
``packer.pack_slot[0].header.format_parity`` and
``seq_controller.tx_next_seq_parity``. ``make link-run-copy`` passes on the new
netlist and fails on the release 1.3 netlist (0 copies). Its self-test renames
the copy in a copy of the netlist and sees the check fail:

.. code-block:: text

   PASS link-run-copy: packer.link_run and seq_controller.link_run are one flop each in build/synth/cxl_llr.v
   FAIL link-run-copy: 0 flops packer.link_run and 1 seq_controller.link_run in /var/cache/cxl_llr/b13/synth/cxl_llr.v

Not run
-------

``make bench`` (sign-off's bench, mutants and coverage) was not run. Neither
were the layout, timing at either period, or the equivalence check of the new
netlist against the RTL, so the two paths have not been timed again. The LVT
share of synthesis rose from 7.5% to 12.4%, and we did not look for the cause.
Synthesis' own estimate has its worst path in the elastic buffer in both
releases.
