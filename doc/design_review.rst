Design review
=============

The plan was reviewed before design work by readers who had only the requirements
and the plan, and who worked concrete cases through it. A second reading of the
plan added rows 16 to 19, writing the specification added rows 20 to 22, the
protocol models added rows 23 to 28, and the mutant check added row 29. Each
row gives the failing case, the fix that went into the specification, and the test
or run that covers it. Bench runs are named by their plusargs (``test=crc``); the
protocol models are those of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Reads in slots 1 to 3 at line rate need 1.26 tracker writes a cycle, two of
       them in one beat, but the tracker macro has one write port and the request
       port carried one tracker index.
     - A write queue of tracker records in flops in front of the macro, sized for
       every flit between the elastic-buffer read and the unpacker; the assembler
       waits while it lacks room for a whole flit; one tracker index per slot on
       tl_req.
     - ``test=allread``: no retry until the tracker fills, every read answered once.
   * - 2
     - serious
     - A write whose header is in flit N and last chunks in N+1 could be committed
       on N's good verdict; N+1 then fails and corrupt data is written.
     - A write is committed only after the good verdict of the flit that holds its
       last data chunk.
     - ``test=duplicates``: the second half of a line in a corrupted flit; the
       transaction-layer model asserts no early commit.
   * - 3
     - serious
     - tx_valid low one cycle in nine contradicted a rule of no hole inside a flit:
       16 of every 17 holes fall inside a flit.
     - Holes fall where the pattern puts them and a flit continues in the next valid
       beat; the same on receive with rx_valid.
     - The bench's transmit monitor reassembles flits across holes and asserts the
       one-in-nine pattern in every run.
   * - 4
     - serious
     - With idle flits back to back, a verdict just after an idle was scheduled
       waited 3 cycles for the next slot and needed 6 more, 9 cycles against the
       bound of 8.
     - The retry request has a precomputed CRC (only its acknowledge byte varies),
       enters at the gearbox and replaces an idle flit that has not started: 6
       cycles at most.
     - ``test=crc``: verdict to first retry beat at most 8 cycles, with failures in
       every phase of the nine-cycle pattern.
   * - 5
     - minor
     - The transaction ports move a flit every two cycles, and a single cycle of
       tl_req_ready low failed a flit and cost a 150-cycle replay.
     - Rates stated per port; a ready stall stops the elastic-buffer read, and only
       above a fill threshold is a flit refused and retried.
     - ``test=backpressure``: no retry below the threshold, retries and no loss above it.
   * - 6
     - serious
     - A corrupted idle flit on a quiet link: the retry request names a number the
       host never sends, the timer repeats it, and the counter declares a link error.
     - Idle flits carry the next number; a good idle with the expected number ends
       the discard state.
     - Message model; ``test=duplicates`` corrupts an idle on a quiet link and checks
       that no link error is set.
   * - 7
     - serious
     - The unpacker's state was saved at a good verdict that already included the
       next flit's read; a failure of that flit left the read uncancelled and the
       host got two responses for one tag.
     - Speculation follows flits: a line-state snapshot per flit in flight, a
       speculative bit per tracker entry cleared only by its own flit's verdict, a
       failure cancels every speculative entry, and the packer holds responses of
       speculative entries.
     - Pipeline model; ``test=duplicates`` fails the flit right after a good one
       with a transaction layer that answers in one cycle.
   * - 8
     - serious
     - A read still queued behind a low tl_req_ready when its flit failed: the entry
       was cancelled but never delivered, so no response would ever free it.
     - Entries of failed reads that never reached the port are freed at once; only
       delivered ones wait for their response.
     - ``test=backpressure``: ready low and failures together, tracker occupancy
       back to zero at the end.
   * - 9
     - serious
     - The bridge's request and acknowledge toggles reset to zero in their own
       domains, so a reset of one side alone made a phantom access or repeated the
       last one.
     - Superseded by row 19: the handshake of both sides is reset as one unit.
     - ``test=resets``: each reset alone during and between AHB accesses, registers
       checked after.
   * - 10
     - serious
     - rx_rst_n or core_rst_n alone in mid-stream: beats were dropped until a next
       stream that never comes on a back-to-back link, and after a core reset the
       sequence numbers disagreed with the host's.
     - Alignment is found from the CRC; an rx reset costs a realignment and a retry;
       a core reset is followed by an init exchange that restarts both ends at 0.
     - ``test=resets``: each reset alone in mid-stream, no request lost or
       duplicated after an rx reset, init exchange after a core reset.
   * - 11
     - minor
     - The acknowledge round trip assumed a 5-stage transmit pipeline; with 6 stages
       and the waits for a flit boundary ours is about 45 cycles, not 42.
     - About 96 ns are left for both PHYs and the channel.
     - Derivation in the plan (Replay round trip); ``test=workload`` prints the
       acknowledge latency with a zero-delay partner.
   * - 12
     - minor
     - RVT clock cells give about 183 ps of rx_clk and 380 ps of core_clk insertion
       at SS, over both targets; the RX hold margin with OCV is 134 ps, not 140.
     - LVT clock cells; the rx_clk scan mux sits at the pin.
     - The clock-tree run and the project's skew and insertion report.
   * - 13
     - minor
     - An undelayed inverted tx_clk sits at +74 ps (scan flop clock-to-output
       91 ps), past the +67 ps setup edge.
     - About 180 ps of delay at SS in the tx_clk path: -106 ps at SS, -44 ps at FF.
     - Sign-off timing of the TX ports at SS and FF, and the TX pin-spread report.
   * - 14
     - minor
     - The 64x21 faced the pinless side of a 64x256 or the tracker's pins, and could
       cover about 70 of the tracker's pins.
     - The 64x21 at the channel's south mouth facing into it; a clear routing gap
       along the tracker's pin edge.
     - The floorplan check in CI (macro orientation and pin edge).
   * - 15
     - minor
     - Sign-off holds port registers within 44 ps of their clock's mean, while the
       plan bounded the 800 south-strip registers only by the 80 ps global skew.
     - The port registers get their own budget of 40 ps around their mean.
     - The project's skew report and sign-off's clocks check.
   * - 16
     - serious
     - A needless retry (a corrupted idle) leads the host to replay flits that were
       already accepted; their requests were forwarded before the verdict, and no
       verdict was defined for a good flit with an old number.
     - The unpacker presents only the flit whose number equals the next-arrival
       number, which returns to the expected number on a failure. Older numbers
       are dropped with no verdict, cancel or retry request.
     - Message model; ``test=duplicates``: the host replays accepted flits and no
       request reaches the transaction layer twice.
   * - 17
     - serious
     - Reads outstanding across an init exchange (or a core reset) answered new
       requests that reused the host tag or the tracker index with old data.
     - Entering INIT cancels every live tracker entry, which is freed only by its
       response; responses are dropped outside RUN; tl_link_up tells the
       transaction layer; the transaction layer is reset with core_rst_n.
     - ``test=init``: the host restarts with reads outstanding and reuses their tags.
   * - 18
     - serious
     - With the replay buffer and tracker full, a refused flit that carried the
       acknowledge needed to make room was treated as a CRC failure and its ack
       ignored, so the link stalled into a link error; two discarding ends could
       also drop each other's retry requests.
     - The ack and retry fields of every flit with a good CRC are applied, refused
       and discarded flits included; refusals do not count towards the link error.
     - Message model; ``test=allread`` with the replay buffer full.
   * - 19
     - serious
     - With both bridge domains in reset, each toggle loaded the other's
       synchronized value, a ring with no constant that could circulate a 1 and
       make accesses when the core side left reset first.
     - Both halves of the handshake are reset to zero as one unit while either
       domain is in reset; the AHB side answers ERROR meanwhile.
     - ``test=resets``: resets together from a random start state.
   * - 20
     - serious
     - An idle formed at the gearbox with the next transmit number could overtake a
       numbered flit still in the CRC stages; the partner then judged the idle as a
       number mismatch and retried.
     - An idle carries the number that follows the last protocol flit put on the
       wire.
     - ``test=workload`` (mixed traffic with idle gaps, no retry expected).
   * - 21
     - minor
     - The plan tried eight 4-byte offsets to find flit alignment, but relative to
       the stream a flit can start at 17 four-byte positions.
     - The hunt moves the trial start 4 bytes further after each failure and
       reaches the boundary within 17 trials.
     - ``test=resets``: rx_rst_n alone at many phases of the stream.
   * - 22
     - minor
     - A tl_req beat offered and then withdrawn when its flit failed would break the
       valid/ready rule.
     - A beat once offered stays until it transfers; only beats not yet offered are
       dropped on a failure.
     - The transaction-layer model asserts the valid/ready rule in every run.
   * - 23
     - serious
     - An idle sent during a replay carried the next transmit number, or the number
       after the last flit on the wire; after a replay of flits that the receiver
       had already accepted, either reads as a mismatch and costs a second, needless
       retry request.
     - An idle carries the number after the last protocol flit sent, and an idle
       older than the expected number only applies its ack.
     - Message model (link and link_two_corruptions); ``test=crc`` replays with
       idle gaps.
   * - 24
     - serious
     - A core reset of one end while init flits of the finished exchange were on
       the wire: a stale init with its flag set told the reset end that the partner
       had seen its new exchange, so it entered RUN numbering from 0 while the
       partner stayed in its old numbering, and acks freed flits never delivered.
       Dropping everything in flight after the reset does not help, because the
       partner's next init still refers to the old exchange.
     - Init flits carry the sender's exchange number and echo the partner's; only
       an echo of our current number confirms the exchange. The number has no
       reset, so an exchange never reuses the one before.
     - Message model with one reset of either end; ``test=init`` with a stale
       init held back across a core reset.
   * - 25
     - minor
     - With a replay window of half the sequence modulus or more, an idle a whole
       window ahead reads as older, is ignored, and the link stops.
     - The window (64) stays below half the modulus (128); stated in the interface.
     - Message model run at modulus 4 and window 2 (the failing case).
   * - 26
     - serious
     - With tl_req_ready low, flits with no message slots were still presented,
       and their verdicts queued without bound behind a beat that could not leave.
     - Presentation also needs a free place in the verdict queue (eight flits).
     - Pipeline model; ``test=backpressure`` with empty protocol flits behind a stall.
   * - 27
     - minor
     - Open cases of the init exchange (flits in INIT, the flit that completes the
       exchange, the ack of an init flit, discard state on entry to RUN) had no
       stated outcome.
     - Stated in the interface: all are ignored, the completing flit is dropped,
       init acks are never applied, and entry to RUN clears the discard state and
       any pending retry request.
     - Message model; ``test=init``.
   * - 28
     - serious
     - With exchange numbers, an end that received the partner's echo before
       sending its own sent one echo and entered RUN; when that echo was
       corrupted, the partner stayed in INIT ignoring our idles, and we ignored its
       repeated inits, so the link never came up.
     - Until the partner's first good idle, protocol flit or retry request in this
       RUN, each repeated init is answered with one echo in place of an idle.
     - Message model (run lost_echo fails without the answer); ``test=init`` with
       the block's echo dropped.
   * - 29
     - minor
     - No bench run filled the elastic buffer, so a full detection that let the
       write side overwrite unread beats went unseen.
     - None in the specification, which drops a beat that finds the buffer full.
       The reference model now predicts which flit of an overfilling burst fails.
     - ``test=overflow`` as first written: 67 beats into a stalled receiver with
       EB_THRESHOLD at 63, and the retry request named the first flit past the 64
       kept beats. It passed, and failed with the overwriting buffer. The limit of
       row 61 keeps the buffer from filling, and the run now checks that limit
       (row 62).

Spare cells and the metal-only change
-------------------------------------

The plan of releases 1.2 (spare cells in the base layers) and 1.2.1 (the register
change on metal only) was reviewed against the requirements, the released project
and the sign-off command's notes, for steps, checks and tools that cannot all hold
at once. It added rows 30 to 34, and the plan was changed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 30
     - serious
     - Editing rtl/, the model and the bench in place for the register change would
       leave make unable to rebuild the base layout of 1.2 except from a committed
       netlist.
     - The base keeps the released RTL, bench and model. The change is a set of
       patches in eco/ that make applies to a copy (make eco-source), with its own
       sign-off configuration, cxl_llr_eco, which holds the same limits, a frozen
       table and its own goals.
     - The clean-checkout ``make signoff`` of release 1.2.1, which rebuilds the base
       and then the change; sign-off's lock check with tb/ and model/ unchanged.
   * - 31
     - serious
     - Signing off the base variant, whose final layout is also the frozen start,
       compares a layout with itself, and switching the variant alone would place
       and route anew.
     - The change is judged by its own configuration on its own variant (eco),
       whose files come only from the ECO stage on the base database. Its fault
       entries, clock report and lane report read that variant.
     - The cxl_llr_eco sign-off of run release-121: the frozen figures and the nets
       that the patch touched.
   * - 32
     - serious
     - Done asks for SIGNOFF PASS and a passing ``--release`` while rows may stay
       open, which cannot both hold.
     - A run with any open row is not signed off, and the README says so.
     - The release records, which quote the verdict lines.
   * - 33
     - serious
     - Spare flops added after the chains are stitched either fail the floorplan
       check (scan flops in no chain) or change the chain lengths under the shift
       test, and plain flops would keep the new status bit out of scan.
     - Spare flops are scan flops, placed before the chains are stitched, so they
       sit in the chains. The change rewires their D input only.
     - Scan-shift simulation and the floorplan check on both layouts.
   * - 34
     - serious
     - Incremental routing also moves neighbouring wires and the clock trunks, so
       the untouched nets, clocks included, would not keep their wires and the
       clock and lane figures could move.
     - Every untouched net is held as special wiring while the touched nets are
       routed in a scratch session, and their wiring is spliced into the patched
       layout. The frozen check's nets_rerouted is quoted, and the clock and lane
       figures are measured again.
     - Frozen figures of the cxl_llr_eco run, ``make eco-wires-check``, and the clock
       and lane reports on the patched layout.

The plan of releases 1.3 (the register change in the base layers, a programmable
transmit cadence, and a bench without reset races) and 2.0 (the 1.25 GHz grade)
was reviewed against the requirements, the project as released in 1.2.1 and the
sign-off command's notes, for steps, locks and checks that cannot all hold at once
and for function that silently assumes 1.125 GHz. It added rows 35 to 39, and the
plan was changed as each fix says.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 35
     - serious
     - A cadence register cleared by core_rst_n comes back as 8 of 9 after every
       core reset, and the transmitter sends init flits at once, before software
       can write anything, since the bridge answers ERROR while the core is in
       reset. At 0.800 ns every power-up and every core reset alone would send
       beats at 1.11 G/s into a PHY that takes 1.0 G/s.
     - TX_CADENCE is reset by hresetn alone, through its own synchronizer on the
       core clock, and kept through core_rst_n. After hresetn it reads 0, which holds
       ``tx_valid`` and the lanes low until software writes the grade's cadence.
     - The partner's pattern and rate checks in every bench run at 0.8889 and
       0.800 ns, across power-up and each reset alone (``test=resets``,
       ``test=init``, ``test=registers``); sign-off runs release-13 and grade-1250.
   * - 36
     - serious
     - Release 1.3 changes the bench and model, which were locked as released, so
       every 1.3 run would fail the lock, and the faster grade had no locked limits
       and no pending row.
     - For 1.3 the lock holds the limits of both grades and the macro models only,
       with pending rows for cxl_llr and cxl_llr_1250. The 1.3 bench and model are
       locked before 2.0 starts.
     - Sign-off's lock check in runs release-13 and grade-1250.
   * - 37
     - serious
     - The functional constraints bound every crossing (pointers, toggles, raw
       resets) at a fixed 888.9 ps. At 0.800 ns a Gray pointer steps every 800 ps,
       and two steps could be in flight at a synchronizer without sign-off seeing
       it.
     - The functional constraints take the core_clk period from one variable, and
       the crossing bounds and the 3% setup uncertainty follow it.
     - Sign-off's sdc and slack checks of both configurations, with the bounds read
       back from the constraints as read (runs release-13 and grade-1250).
   * - 38
     - serious
     - Sign-off passes the bench its core period from the design file's first
       clock, so both grades would be simulated, and the faster grade's throughput
       and power judged, at 0.8889 ns.
     - Each grade has its own design file with the same twelve runs, and the bench
       picks the cadence it writes from the period.
     - The bench figures of run grade-1250 at 0.800 ns.
   * - 39
     - moderate
     - Once the 1.2.1 change is in the RTL, the metal-only flow's self-tests lose
       their inputs (the edit file, the patches, the eco variant), and a check that
       cannot run fails.
     - A small planted register change of the flow's own under tests/cases/, with
       the edit file it must give, runs the self-tests on the 1.3 layout.
     - The metal-only flow's self-tests in run release-13.

The same reading noted three minor points without a failing case. The worst setup
path of release 1.2.1 (tl_rsp_data into the packer's response buffer, +67.1 ps at
SS) would be about 19 ps short at 0.800 ns: the survey timed release 1.3 at that
period (run grade-1250), where the worst path is in the receive CRC at +4.9 ps. A
utilization of 51.0% leaves about 250 um2 for sizing and duplicated registers:
release 1.3 is at 50.9% with the new logic (run release-13). TX_CADENCE at word 11
moves the bridge's last mapped index: the bench's unmapped-address case is at
0x030 and the hand-written mutants of the decode (last index 10 or 12) are caught.

The section of the plan on 2.0 after the survey of release 1.3 was reviewed in the
same way, for changes that the locked bench cannot see and for settings that a
clean build could take from somewhere else. It added rows 40 to 45, and the plan
was changed as each fix says. Run release-20 is the sign-off of release 2.0 from a
clean checkout, under both configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 40
     - serious
     - Copying the last stage of a reset synchronizer per unit lets each copy
       resolve a metastable first stage on its own, so one unit can leave reset
       a cycle before another. No bench models that, and a copied stage cannot
       be shown safe.
     - The fan-out of the synchronized resets is split by a buffered tree from
       the one last stage, built after placement. No synchronizer stage is
       copied.
     - The locked bench's reset runs at both periods (make bench-both in run
       release-20). The reset trees' fan-out and their timing in both modes in
       the run record on the clock and reset trees of release 2.0. The plan's
       section on clocks, resets and modes.
   * - 41
     - serious
     - The implementation period lived only in the environment, the SDC had a
       default of 888.9 ps and no stamp held the period, so a clean build could
       take another period or reuse a netlist made at it, and one hand-off SDC
       fitted one grade only.
     - The period is a committed flow setting (800 ps), passed to synthesis,
       every stage and the views, and part of every stage's stamp. Each sign-off
       configuration sets its own period, and the functional SDC stops without
       one. The views hold the constraints of each grade.
     - The log of run release-20 names the period at synthesis, and make
       sdc-periods reads 800 ps in the final database's SDC and each grade's
       period in its sign-off SDC and hand-off SDC, with a self-test.
   * - 42
     - serious
     - A slot-0 parity computed a cycle early from the slot fields stores wrong
       parity for back-to-back flits, since the sequence number advances at the
       edge that loads the next flit. A parity register enabled apart from its
       slots covers values they never took while a replay holds the packer.
     - Only the packer's own fields are computed a cycle early, in the slot
       registers' gated banks with their enable. The sequence number's parity
       comes from its next state, and the injected error stays at the write.
     - The sequential proof of the packer group against release 1.3, with the
       stored parity checked at every write (make rtl-proofs). The directed bench
       of the 64x21 parity passes the back-to-back replays and all ten of its
       injection rounds at both periods in both simulators (make
       directed-benches in run release-201; three rounds failed in release 2.0
       for a fault of the bench's timing).
   * - 43
     - serious
     - The flow's own static drop read VSS at 3.95% against sign-off's 2.3%,
       unexplained, and the faster grade draws more current.
     - Both analyses run with the same power, supply and sources. The cause is a
       grid fault: a macro grid halo that ended on the VSS rail below every macro
       left that rail without vias to the straps. The halo now stops short of
       the rail, inside the frozen pins.
     - The run record on the static drop (runs drop-1 and drop-2), make
       rail-vias in our own checks, and sign-off's drop check at both grades in
       run release-20.
   * - 44
     - moderate
     - Precomputing the tracker's free entries from the valid bits and the takes
       alone offers an entry freed by a response, a sweep or the late store a
       cycle later than release 1.3 does.
     - Used only if the other changes leave the margin short. They did not, so
       the tracker is unchanged.
     - Setup at SS at 1.25 GHz in run release-20, at least +25 ps without the
       change.
   * - 45
     - serious
     - An equivalence check that pairs registers one for one leaves the new and
       moved state unmatched, so every proof of the RTL changes ends undecided.
     - Each change is proven by a sequential proof (bounded steps and induction)
       of the group of units that holds the old and the new state, against
       release 1.3, from reset with scan_mode low and the macro pins as outputs.
       The team's equivalence checker did not serve there, so open tools run it.
     - make rtl-proofs on the build of run release-20, run again after a fault
       of our script (bounded check, induction and six wrong versions
       refuted), and again in run release-201. The hand-written mutants of make
       rtl-mutants in run release-201: 9 of the 12 packer mutants caught by the
       locked and directed benches, and 3 proven equal to the release at every
       output by a sequential proof in the same run (run record on the packer
       mutants of release 2.0.1).

The response port's boundary and its metal-only fix
---------------------------------------------------

Reading the packer for the mutants of release 2.0.1 showed that a response beat
taken in the last cycles of INIT is judged in RUN (row 46). The plan's section on
release 2.0.2, which fixes it on the metal layers of release 2.0, was reviewed
against the requirements, the plan, the packer and sequence-controller
RTL, the interface, the reference model, the spare table and the metal-only flow,
for ways in which the fix, or making it from spare cells, breaks something at the
state and reset boundaries or against the budgets. That gave rows 47 to 49, and
the plan was changed as each fix says. The work itself added rows 50 to 54, and
the release runs rows 55 to 57. Run release-202c is the sign-off of release
2.0.2 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 46
     - serious
     - The packer of release 2.0 decides a beat's fate at its look-up stage,
       from its copy of link_run two or three cycles after the take. A
       completion taken in one of the last INIT cycles is therefore sent in the
       new RUN, although the host has restarted and the transaction layer was
       told to drop what it held.
     - Release 2.0.2, on metal: while the packer's link_run is 0, the
       slot-valid bit of every header slot that is not a MemData is cleared as
       the beat is written into the port buffer. The interface states the rule
       in cycles (*cxl_llr interface*, Link state). The base layout keeps the
       defect and lists it.
     - rsp_boundary_tb fails on the RTL of 2.0 in every run (make
       boundary-defect) and passes on the patched RTL (make boundary-benches,
       and as an extra bench of cxl_llr_eco202 and cxl_llr_eco202_1250). The
       edited netlist is proven equal to the patched RTL; the bench's own
       gate-level run (make boundary-netlists) fails and is listed.
   * - 47
     - serious
     - A first plan added a taken-in-RUN bit to each port-buffer entry and to
       the look-up stage. Those banks run on gated clocks, while every spare
       flop sits on an ungated core_clk leaf, so the metal-only flow would find
       no spare clocked the same way.
     - No new state: the link state at the take acts on D pins that release
       2.0 already has.
     - make eco202-edits maps every cone onto spare gates, with no flop.
   * - 48
     - serious
     - Acting through keep would change the look-up gate's enable and 131 D
       pins of the pack stage, about 262 gates against the 72 spare gates of
       the packer's clusters.
     - Only the slot-valid bits of the port buffer change (four D pins). keep,
       pop, the clock-gate enables and the slot bank stay as in 2.0. A MemData
       taken outside RUN is still looked up, so a cancelled entry is freed and
       a missing one sets the protocol-error bit.
     - rsp_boundary_tb and the sweep on the patched RTL, and the proof of the
       edited netlist against it. The edit file takes 14 spare cells (row 50).
   * - 49
     - moderate
     - A change at pack_stage_valid's next state would sit on the packer's
       tightest cone at 1.25 GHz.
     - The change is made at the port buffer's inputs, and the setup of the
       edited pins is read at SS at 0.800 ns before the edit is fixed.
     - make eco-pin-timing (run record on the response-port fix in metal) and
       sign-off of cxl_llr_eco202_1250.
   * - 50
     - serious
     - On the packer's spare clusters, about 50 um from the port buffer, the
       edited pins read -391 ps of setup at SS at 0.800 ns. The new wires also
       loaded the hold buffers and input buffers of tl_rsp, so an untouched
       path (the MemData bit of slot 1) fell to +12.3 ps at sign-off.
     - The gates come from the request port's clusters beside the buffer, the
       opcode decode is built again from the tl_rsp inputs ahead of their hold
       buffers, and the gates that take those inputs sit nearest to them, so
       that only link_run travels.
     - make eco-pin-timing on every edited pin and every tapped net, and
       setup at SS at 1.25 GHz in runs release-202 and release-202c.
   * - 51
     - moderate
     - The sweep of every change of link state (INIT to RUN both ways, RUN to
       INIT by a new exchange, the start and end of core_reset) found no other
       defect. Some positions cannot occur: no ack is applied in INIT, no
       response beat is taken in the first cycles after core_reset while the
       reset synchronizer holds tl_rsp_ready low, and a read cannot be offered
       one cycle before its flit's bad verdict. A request beat offered before
       the link falls and taken after it can get a good verdict for a flit
       whose later beat was dropped, which the interface allows (the
       transaction layer drops every uncommitted request when tl_link_up
       falls) but the locked transaction-layer model cannot follow.
     - No change. The bench avoids the last case and says so.
     - link_sweep_tb, ten runs at both periods in both simulators, on the RTL
       of 2.0 (only the INIT to RUN response runs fail, with row 46) and on the
       patched RTL.
   * - 52
     - moderate
     - A fix without its slot-kind term leaves a stale chunk count after the
       last line taken in INIT and drops the chunks of the first line in RUN.
       rsp_boundary_tb and packer_link_tb missed it, because the next MemData
       in every round was another cancelled one.
     - init_lines_tb has every cancelled line answered inside INIT, so that the
       first MemData in RUN is an accepted one.
     - make rtl-mutants on the patched copy: the five mutants of the fix
       caught, the !flush term of tx_new_commit caught by link_fall_inject_tb,
       the !link_run term of the packer's flush proven equal at every output.
   * - 53
     - minor
     - A mutant that sets the protocol-error bit only for a MemData looked up
       in RUN passes rsp_boundary_tb, since each of its rounds also takes a
       missing-entry MemData in RUN.
     - Listed. The sweep's to_init and reset_end response runs catch it.
     - make boundary-benches-selftest.
   * - 54
     - minor
     - The metal change leaves the last hold buffers of the old slot-valid
       inputs driving nothing, and our clock report stopped on them as port
       registers without a clock pin.
     - The report lists such cells apart and goes on.
     - make own-checks-eco202.
   * - 55
     - moderate
     - Our bench scripts read a configuration's included files so that the
       second file's extra benches replaced the first's, where sign-off adds
       them up. make bench-both and the four-state runs of the change's
       configurations left out the scan-mode bench (24 runs of 26) in run
       release-202.
     - The bench scripts share one reader that adds up the tables of arrays
       of every included file.
     - make config-include-check (a configuration with two included files,
       in make test and make signoff; it failed on the old reading); both
       scan-mode runs pass at both grades in both simulators and in four
       states.
   * - 56
     - moderate
     - Sign-off's simulator updates the kit's flop models at the clock edge
       at once, so at gate level a value runs through several flops in one
       edge. make boundary-netlists, built with it, failed 15 of 24 runs on
       the edited netlist with flits of bad CRC, which was taken for a
       fault of the harness.
     - Gate-level runs of our own take the team's simulator, and
       tests/gate_sim_tb.sv holds the simulator to six kit flops on buffered
       and gated clocks.
     - make gate-sim-check and its self-test (a racing stage rejected), in
       make test; make boundary-netlists 24 of 24 on the edited netlist, the
       defect seen on the release 2.0 netlist (run gate-202).
   * - 57
     - moderate
     - Two sign-off runs side by side came near the machine's 47 GB. In run
       release-202b, with other work beside them, one process was ended by
       the kernel and the routing check of both base configurations stopped
       at its time-out, so both failed.
     - make signoff runs the four sign-off runs one after another, and the
       release runs of --release one at a time.
     - Run release-202c: each sign-off run took 12 to 14 minutes alone, the
       four 52 minutes, and the --release runs 14 to 17 minutes each beside
       the rest of make signoff.

Four receive-side defects of release 2.0.2
------------------------------------------

Four defects of the released design were reported, each with its input cycle
by cycle and its cause. Release 2.0.3 mends each in the RTL and lays the block
out again from the repaired RTL, with the response-port fix of release 2.0.2
now in the RTL as well. Each defect has a bench of its own that fails on the RTL
of release 2.0.2 and passes on the mended one (rows 58 to 61). The work added
rows 62 and 63.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 58
     - serious
     - On an INIT entry the request port emptied its beat queue but kept the
       old RUN's verdict queue, tags and flit count, and released each stored
       verdict once no beat of its flit was left. A flit whose beats were
       dropped at the entry got a good verdict after the fall, and, with a beat
       waiting at the port, after the next rise, where its number named a flit
       of the new RUN.
     - From the entry every verdict of the old RUN that has not appeared is
       bad and waits for no beat; all appear in cycles F + 1 to F + 8 after
       the fall, and the sequence controller holds the RUN entry until the
       last is out. The beat held at the port stays offered and belongs to the
       old RUN (*cxl_llr interface*, Requests).
     - tests/verdict_fall_tb.sv (stall, sweep, meet, full): 16 of 16 runs
       fail on release 2.0.2 with a good verdict of the old RUN, and pass on
       2.0.3; its self-test (9 mutants).
   * - 59
     - serious
     - The assembler's hunt took the CRC result alone, so a malformed flit with
       a good CRC locked it. For 16 of the 65,536 pairs of exchange numbers a
       copy of the partner's repeated init flit cut 4k bytes late passes the
       CRC-16 (161/134 at 40 bytes), the hunt locked there, every flit was
       malformed and the link never came up. Nine malformed flits in RUN did
       not start a new hunt.
     - The hunt and the count of failures while locked take the flit's whole
       judgement: good CRC, not malformed, no line error.
     - tests/align_malformed_tb.sv: the hunt at every 4-byte phase after
       power-up and after a core reset, and nine malformed against nine
       bad-CRC flits in RUN; all runs fail on release 2.0.2 (no new hunt) and
       pass on 2.0.3; its self-test (16 mutants).
   * - 60
     - serious
     - In RUN an init flit repeated the finished exchange whenever its seq
       equalled Y. A partner that lost power and came up with the number of
       its previous exchange (one restart in 256) sent flag-0 init flits with
       that seq, which the block ignored as repeats, and the link stayed down
       until the block was reset.
     - A repeat must have seq Y, the flag set and ack X; every other good init
       flit in RUN starts a new exchange. The compare is registered a cycle
       early in the receive CRC. The message model has the new rule, a power
       loss that may reuse the number, and the old rule as a counterexample.
     - tests/partner_restart_tb.sv: four restart cases fail on release 2.0.2
       (tl_link_up still 1) and pass on 2.0.3, the controls pass on both; its
       self-test (11 mutants). make model: power_loss passes, repeat_by_seq
       fails as expected.
   * - 61
     - moderate
     - The fill count that the assembler compares with EB_THRESHOLD runs
       about four beats behind the true fill, and the write side drops a beat
       that finds 64 entries. With EB_THRESHOLD of 60 to 63 a long stall of
       the request path overflowed the buffer and broke flits that had arrived
       intact (8 to 41 CRC errors a stall).
     - The threshold that the assembler applies stops at 52; the register
       reads back what was written. The plan derives the limit from the lag.
     - tests/eb_threshold_tb.sv: thresholds 63 to 60 fail on release 2.0.2
       (CRC_ERRORS counts) and pass on 2.0.3, lower values pass on both; its
       self-test (3 mutants).
   * - 62
     - moderate
     - The locked bench's overflow run wrote EB_THRESHOLD 63 and expected a
       stalled buffer to keep 64 beats and drop the rest, which row 61 rules
       out. It failed on 2.0.3, and sign-off's coverage and mutant checks stop
       while a run of the bench fails.
     - The locked run now follows the rule: once the fill passes 52 the
       buffer is read again, the burst's first flit takes the last free
       verdict place, the second is refused and named by the retry request, no
       beat is lost, and EB_THRESHOLD reads back 63 (reference model:
       stalled_retry_ack).
     - make bench and sign-off at both grades (run release-204: the run
       passes, coverage and mutants measured in full). On the RTL of release
       2.0.2 it fails in 4 of 4 runs, both periods in both simulators, with a
       retry request for a later flit (run ovf-204).
   * - 63
     - minor
     - The first layout of the repaired RTL timed the 64x21's read through the
       parity XOR tree into replay_parity_error at +23.3 ps at SS at 1.25 GHz,
       short of the grade's 25 ps; the RTL changes did not touch that path.
     - One buffer clocks the parity flop about 30 ps late, as the CRC first
       stages are; its own output has hundreds of ps to spare.
     - Sign-off slack at both grades (worst path then in the tracker).

A one-line fault of the line rule
---------------------------------

A one-line fault of the slot unpacker was reported that passed every test of
CI: the header compare that opens a line read three bits of the opcode for
MemWr, so any header whose opcode ends in 3'b010 opened a line. Release 2.0.5
adds the test that shows it at the ports and changes no RTL (row 64).

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 32 20

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 64
     - moderate
     - The host in the locked bench sends MemRd, MemWr and one pass-through
       opcode (14), so no test sent a header of opcode 10. With the fault, a
       header of opcode 10 opens a line: a header after it makes a good flit
       malformed, and a data chunk after it is taken into a line where the
       specification (*cxl_llr interface*, Messages) has the flit fail.
     - None in the RTL, which follows the specification. A directed bench,
       tests/line_opcode_tb.sv, sends every pass-through opcode in every slot
       followed by a header, and a data chunk after a header of every opcode
       that opens no line, in every slot, and checks the verdicts, CRC_ERRORS,
       RETRIES_SENT and STATUS at the ports.
     - make line-benches (both periods, both simulators) in make test and make
       signoff, and sign-off's bench, coverage and mutant checks as an extra
       bench; the fault is the first two cases of make line-benches-selftest,
       and both runs fail on it (run release-205: 30 bad verdicts in
       +case=headers, and in +case=chunks the flit with a chunk after opcode
       10 judged good).
