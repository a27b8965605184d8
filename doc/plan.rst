cxl_llr plan
============

cxl_llr is the whole link layer of the single CXL port of our x8 memory-expander
controller. It receives 68-byte flits from the PHY at 32 GT/s, checks their CRC,
hands the requests they carry to the transaction layer before the check has
finished, and cancels them if the flit turns out bad. It packs the transaction
layer's responses into flits, keeps every flit until the host acknowledges it, and
replays from any flit that the host asks for again. The block is one flat level in
ASAP7 at 1.125 GHz, about 50,000 placed cells and eight SRAM macros. There are no
hardened partitions, so the sign-off timing of the level is its flat timing.

What is seen at the pins and registers (flit format, CRC, protocol rules,
transaction-layer handshakes, register map, resets) is specified in the interface
document, *cxl_llr interface*. This plan covers how the block is built.

Rates
-----

An x8 link at 32 GT/s moves 256 bits per nanosecond, one 32-byte beat per rx_clk
cycle at 1.0 GHz. That is 0.470 flits per ns, or 418 flits per 1000 core cycles
(one flit every 2.39 core cycles). The transmitter sends a valid beat in M of every
N core cycles, as software sets it in TX_CADENCE. At 1.125 GHz that is 8 of 9,
exactly 256 bits per ns; at 1.25 GHz it is 4 of 5, which gives 376 flits per 1000
core cycles each way.

The internal datapath (assembler, receive CRC, replay buffer, transmit select and
CRC) takes a new flit in any core cycle. The transaction ports carry two slots a
beat, so a flit's three message slots take two cycles; 0.5 flits a cycle is above
the link's 0.418. The tracker macro takes one write a cycle, which covers 2.4 reads
a flit at line rate. A stream of flits that are all reads (three a flit, 1.25
writes a cycle) therefore backs up into the write queue and then the elastic
buffer, and above the buffer's fill threshold the block refuses flits. That stream
is a stress case, not the workload.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - lane capture
     - cxl_llr_lane_capture
     - rx_clk
     - registers the eight lanes and rx_valid at the pins and forms 256-bit beats
   * - elastic buffer
     - cxl_llr_elastic_buffer
     - rx_clk, core_clk
     - four 64x64 two-clock register files, one per lane pair; Gray pointers cross both ways
   * - flit assembler
     - cxl_llr_flit_assembler
     - core_clk
     - cuts 68-byte flits from beats and hunts for flit alignment
   * - receive CRC
     - cxl_llr_rx_crc
     - core_clk
     - CRC-16 over 66 bytes in two pipeline stages, and the format checks
   * - slot unpacker
     - cxl_llr_slot_unpacker
     - core_clk
     - decides whether a flit is presented, decodes slots, allocates tracker entries, keeps the line state
   * - request port
     - cxl_llr_request_port
     - core_clk
     - request beat queue, verdict ordering and the tl_req and tl_verdict registers
   * - tracker
     - cxl_llr_tracker
     - core_clk
     - 128x64 record macro, write queue, per-entry valid, speculative, cancel, delivered, stored and sequence
   * - sequence controller
     - cxl_llr_seq_controller
     - core_clk
     - verdicts, link state, expected number, acknowledges, transmit and replay numbers, retry timer and counter
   * - packer
     - cxl_llr_packer
     - core_clk
     - packs response slots into flits, looks up and frees tracker entries
   * - replay buffer
     - cxl_llr_replay_buffer
     - core_clk
     - two 64x256 and one 64x21 single-port macros, parity
   * - transmit select
     - cxl_llr_tx_select
     - core_clk
     - chooses a replayed or a new flit and writes new flits to the replay buffer
   * - transmit CRC
     - cxl_llr_tx_crc
     - core_clk
     - fills in the acknowledge and computes the CRC of every flit sent
   * - gearbox
     - cxl_llr_tx_gearbox
     - core_clk
     - cuts flits into beats, makes idle, retry and init flits, sends beats at the programmed cadence
   * - transmit launch
     - cxl_llr_tx_launch
     - core_clk
     - output registers at the lanes and tx_valid
   * - register bridge
     - cxl_llr_ahb_slave, cxl_llr_registers
     - hclk, core_clk
     - AHB-Lite slave, toggle handshake, control and status registers

Wrappers keep every macro and special cell apart from the logic:
cxl_llr_eb_ram (fakeregfile_64x64), cxl_llr_tracker_ram (fakeregfile_128x64),
the replay buffer's cxl_llr_replay_ram (fakeram7_64x256 and fakeram7_64x21),
cxl_llr_clock_gate (ICG with its test enable on scan_en), cxl_llr_clock_mux (scan
clock selection at each root), cxl_llr_tx_clock (the tx_clk inverter and delay),
cxl_llr_sync (two-flop synchronizer) and cxl_llr_reset_sync (asynchronous assertion,
synchronous release, bypassed by scan_mode).

Receive pipeline
----------------

Cycle 0 is the elastic-buffer read of a flit's last beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - assembler and CRC
     - unpacker, tracker, port
   * - 0
     - read address at the register files
     -
   * - 1
     - beat joins the partial flit; flit register loaded
     -
   * - 2
     - CRC stage 1 (partial sums of the 528 message bits)
     - header decode, presentation decision, tracker indices chosen
   * - 3
     - CRC stage 2, compare, format checks
     - request beats enter the queue, tracker flops set, records enter the write queue
   * - 4
     - verdict: accept or fail, expected number, acknowledge, discard state
     - beats may leave on tl_req
   * - 5
     - verdict register; tracker flops updated (speculative cleared or cancelled)
     -
   * - 6
     - verdict waits behind its flit's last beat
     - cancel register
   * - 7
     - tl_verdict at the port
     -

That is the budget of 7 core cycles from the read of a flit's last beat to its
verdict and cancel at the transaction port, while the transaction layer is ready:
read (1), assemble (1), CRC (2), verdict and tracker update (1), cancel register
(1), port register (1).

Presentation uses the next-arrival number ``A`` of the interface document. The
unpacker advances ``A`` as it presents flits and sets it back to ``E`` when the
sequence controller reports a failure. Flits that were presented after the failing
one (at most three are in flight between cycle 2 and cycle 4) reach the verdict
stage with numbers other than ``E`` and fail in turn, so they get bad verdicts and
their tracker entries are swept again.

A flit is presented only if the request port also has a free place for its
verdict. The port holds the verdicts of eight flits between presentation and the
pins, and flits with no message slots would otherwise pile up verdicts without
bound behind a stalled transaction layer.

The assembler reads the elastic buffer while the unpacker reports room for the
flits in flight plus one more, or while the buffer holds more than EB_THRESHOLD
entries (at most 52). A flit that reaches the unpacker without room is refused. The
room counts two request beats and three write-queue records for every flit between
cycle 0 and cycle 3.

The limit of 52 comes from the lag of the fill count. The count sees a read at
once, but a write only after the write pointer's two synchronizer flops, the fill
register and one more cycle when the first flop resolves late. Those four core
cycles (3.56 ns at 1.125 GHz, 3.2 ns at 1.25 GHz) hold at most four beats, so a
stalled assembler that stops reading at a count of T can leave T + 4 beats in the
buffer. The write side sees reads through its own two flops, up to 3 ns late, and
can count T + 7. It drops a beat that finds 64, so T must stay at or below 56. A
sweep of the pointer logic over every clock phase gives T + 5 as the exact worst
case and 58 as the last safe value, and we apply at most 52. Without the limit,
EB_THRESHOLD of 60 to 63 let a long stall overflow the buffer and break flits that
had arrived intact.

Alignment
^^^^^^^^^

The assembler does not know where flits start after a reset of the receive path. It
cuts a trial flit at some 4-byte position and waits for its CRC. On a failure it
moves the next start 4 bytes further, so it reaches the true boundary within 17
trials (a flit holds 17 four-byte words). Each trial waits for its CRC result
before the next cut, about five core cycles, so the hunt takes at most about 85
core cycles. Two good flits in a row lock it, and eight failures in a row while
locked start the hunt again with the eighth failure's CRC result. The flit after it
may already have been cut at the old position, and is then judged as usual. A
malformed flit is a failure here, as it is in the verdict, even with a good CRC.
That matters for repeated flits: a cut of a stream of identical init or idle flits
made 4k bytes late can pass the CRC (16 of the 65,536 seq and ack pairs of an init
flit do, for example seq 161 and ack 134 at 40 bytes), and only its missing
protocol ID rejects it.
Flits cut while hunting are marked unaligned: they are never presented and count
as failures, which gives the one retry request that a receive-path reset costs.

Tracker
^^^^^^^

TRACKER_DEPTH (80 to 128) sets the number of entries with flops; the macro stays
128x64. It is 80 in this implementation. The first synthesis at 128 gave 48,660
cells, and the placed design about 60,000 with taps, port buffers and repair; at
80 synthesis gives 43,363, the nearest to the planned 50,000 placed cells. Eighty
entries still cover line-rate reads at 100 ns of memory latency, because the read
rate is set by the data that goes back. Each read returns five slots, and the link
carries 1.25 slots a cycle, so at most 0.25 reads a cycle are sustained. At 100 ns
(113 cycles) that is 28 reads in flight, plus about 20 cycles in our own pipelines
on either side, so about 35 entries are live.

Each entry has flops for valid, speculative, cancel, delivered (its read has
left on tl_req), stored (its record is in the macro) and the 8-bit sequence number
of its flit. The free entries are found by three priority encoders over the valid
bits, so one flit can allocate three entries in one cycle.

The macro has one write port, so records go through a write queue of flops. The
assembler's room check reserves three records for every flit in flight, and the
queue is deep enough for the reads of every flit between the elastic-buffer read and
the unpacker: four flits, twelve records. A verdict compares all entry sequence
numbers in parallel: a good one clears the speculative bit of its own flit's
entries, a bad one cancels every speculative entry that was delivered and frees the
rest. Because speculation follows the flit and not the time, the 8-bit numbers may
wrap without harm.

The packer looks an entry up one cycle ahead: it reads the flops and the macro, and
uses both in the next cycle. It holds a response while the entry is speculative or
its record is still in the queue.

Transmit pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - packer 0
     - response beat registered; tracker look-up issued
   * - packer 1
     - tracker state and record back; tag and metadata written into the MemData header
   * - packer 2
     - slots packed into the open flit; a full or closed flit is offered
   * - select
     - replay read or new flit chosen; a new flit takes number ``T`` and is written to the replay buffer
   * - CRC 1, CRC 2
     - acknowledge filled in, CRC computed in two stages
   * - gearbox
     - flit queued behind the one on the wire; idle, retry and init flits formed here
   * - launch
     - beat registered at the pins

A replay read takes one more cycle (the macro read) than a new flit. The select
stage issues a flit only when the gearbox has a credit for it, so nothing between
the select and the gearbox ever stalls.

The packer keeps its own copy of link_run. It is loaded from the sequence
controller's next state and cleared by core_reset like the controller's register,
so it holds the same value in every cycle, and tl_rsp_ready and the packer's
flushes start from a register beside them instead of one across the block.
Synthesis keeps the two registers apart, and ``make link-run-copy`` counts both in
the netlist.

Replay buffer parity
^^^^^^^^^^^^^^^^^^^^

The replay buffer stores a flit's four message slots in the two 64x256 macros and
its ID with five parity bits in the 64x21: one bit for each 128-bit slot (the
header is slot 0) and one for the ID. Only new flits are written, and every new
flit comes from the packer, so the slot parity is formed ahead of the write.

.. list-table::
   :header-rows: 1

   * - parity bit
     - covers
     - formed
   * - 0
     - header: ``T`` and the three slot formats
     - XOR at the write of two registers: the parity of ``T``, which the sequence
       controller loads beside ``T`` from its next value, and the parity of the
       formats, loaded with the offered slots
   * - 1 to 3
     - slots 1 to 3
     - registers loaded with the offered slots
   * - 4
     - the ID (a constant)
     - at the write, where CONTROL bit 0 inverts it once

The packer's parity registers sit in the gated banks of the offered slots and load
with them (pack_load), so they describe the flit on offer in every cycle. That
matters in two cases. A flit offered in the cycle after another has taken ``T``
gets the parity of ``T + 1``, because the controller's register follows ``T``'s
next value. A flit that waits while a replay runs keeps its parity, however the
open slots behind it change. A replay read compares all five bits with the data
read and reports a mismatch in STATUS.

Retry latency
^^^^^^^^^^^^^

A retry request has a fixed body, and only its acknowledge byte varies, so its CRC
is a constant plus an 8-input XOR matrix. It therefore enters at the gearbox in
place of an idle flit that has not started: schedule (1), gearbox (1), launch (1),
and up to 3 cycles for the end of a flit already on the wire, 6 cycles in all, or
7 when a low cycle of the transmit cadence falls inside that wait, against the
budget of 8 from the verdict to the first beat. The bench measured 6 at most with
a cadence of 8 of 9 and 7 at most with 4 of 5 (runs release-13 and grade-1250).
Idle and init flits are formed the same way.

Replay round trip
^^^^^^^^^^^^^^^^^

With 64 replay entries and one flit every 2.39 cycles, the buffer covers 153 core
cycles (136 ns) of unacknowledged traffic. Our share of an acknowledge's round trip
is about 45 cycles for both ends: transmit pipeline 6, wait for a flit boundary 3,
and pins to verdict 12 including the pointer synchronizers, each way. That leaves
about 96 ns for the two PHYs and the channel, both ways.

Sequence controller
-------------------

The sequence loop (expected number ``E``, oldest unacknowledged number ``U``, replay
pointer ``P``, next transmit number ``T``) updates in one cycle at the verdict
stage. The controller also runs the INIT and RUN states, the discard state, the
retry timer and the retry counter of the interface document. The gearbox keeps the
number that follows the last protocol flit it has put on the wire, and idle flits
carry that number, so an idle never overtakes a numbered flit still in the
pipeline.

Interfaces between units
------------------------

These are the signals that cross between groups of units. All are in core_clk
unless stated, and active high.

.. list-table:: Elastic buffer to assembler
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - eb_rd_en
     - assembler
     - pop the head entry; only while eb_not_empty
   * - eb_rd_data[255:0]
     - elastic buffer
     - the entry popped in the previous cycle
   * - eb_not_empty, eb_fill[6:0]
     - elastic buffer
     - entries readable, from the synchronized write pointer (registered)
   * - rx_path_reset
     - reset synchronizer
     - the core side of the elastic buffer is in reset (either rx_rst_n or core_rst_n); the assembler drops its partial flit and hunts again

.. list-table:: Assembler and CRC to unpacker and sequence controller
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - flit_valid, flit_data[543:0], flit_aligned
     - assembler (cycle 2)
     - a flit, and whether it was cut while locked
   * - rx_room
     - unpacker
     - room for every flit in flight plus one
   * - crc_valid, crc_good, crc_malformed
     - receive CRC (cycle 4)
     - CRC result and format checks of the flit that was at cycle 2 two cycles before
   * - crc_repeat
     - receive CRC (cycle 4)
     - the flit is an init flit with seq ``Y``, the flag set and ack ``X``, compared in
       cycle 3
   * - up_valid, up_presented, up_refused, up_line_error
     - unpacker (cycle 4)
     - presentation result of the same flit, aligned with crc_valid; crc_malformed
       and the line error also reach the assembler's hunt

.. list-table:: Sequence controller to receive units
   :header-rows: 1

   * - signal
     - meaning
   * - link_run
     - the link is in RUN
   * - rx_expected[7:0]
     - ``E``
   * - verdict_valid, verdict_good, verdict_seq[7:0]
     - the verdict of a presented flit (cycle 5); a good one commits that flit's
       line state, a bad one returns ``A`` to ``E`` and the line state to its
       committed value
   * - init_enter
     - the link enters INIT: flush the request queue with bad verdicts, cancel the tracker

.. list-table:: Tracker and packer
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - trk_lookup_valid, trk_lookup_index[6:0]
     - packer
     - look an entry up (cycle p)
   * - trk_entry_valid, trk_entry_spec, trk_entry_cancel, trk_entry_stored, trk_record[63:0]
     - tracker
     - state and record of that entry (cycle p+1)
   * - trk_free_valid, trk_free_index[6:0]
     - packer
     - free the entry (its response was sent or dropped)

.. list-table:: Sequence controller and transmit units
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - rx_expected[7:0]
     - sequence controller
     - ack field of every flit formed now
   * - link_run
     - sequence controller
     - link state
   * - exchange_number[7:0], partner_number[7:0], init_flag
     - sequence controller
     - seq (``X``), ack (``Y``) and flag of our init flits
   * - init_flag_sent, init_sent_ack[7:0]
     - gearbox
     - an init flit with the flag set has started on the wire, and the ack it carried,
       which counts as our echo only while it equals ``Y``; in RUN it is the answer
       to a repeated init
   * - retry_pending, retry_sent
     - controller, gearbox
     - a retry request is wanted; the gearbox has started one
   * - answer_pending
     - sequence controller
     - a repeated init is to be answered with an init flit in place of the next idle,
       until init_flag_sent
   * - tx_next_seq[7:0], tx_new_commit
     - controller, select
     - ``T``; a new flit has taken it
   * - tx_window_full
     - sequence controller
     - 64 flits are unacknowledged
   * - replay_active, replay_seq[7:0], replay_issue
     - controller, select
     - a replay is running at ``P``; the select stage has issued entry ``P``
   * - tx_flush
     - sequence controller
     - entering INIT: the packer and the transmit pipeline drop their flits
   * - replay_parity_error
     - replay buffer
     - a replay read failed its parity check (to the registers)

.. list-table:: Registers to the core units
   :header-rows: 1

   * - signal
     - meaning
   * - cfg_retry_timeout[15:0], cfg_retry_limit[3:0], cfg_eb_threshold[5:0]
     - register values
   * - cfg_inject_parity, inject_parity_done
     - CONTROL bit 0, and the replay buffer's report that it has been used
   * - status inputs
     - link_run, discarding, aligned, and one-cycle events for link error, parity error, protocol error, CRC error, retry sent and replay started; tracker count, ``E``, ``T``, ``U``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - core_clk
     - SoC PLL, north edge
     - 0.8889 ns
     - main clock
   * - rx_clk
     - PHY, forwarded, south edge among the lanes
     - 1.0 ns
     - asynchronous to core_clk
   * - tx_clk
     - output, generated from core_clk, inverted
     - 0.8889 ns
     - forwarded with the transmit beats and tx_valid
   * - hclk
     - fabric, north edge
     - 4.0 ns
     - asynchronous
   * - scan_clk
     - tester, north edge
     - 5.0 ns
     - scan shift only

Modes are func and shift. In shift, scan_mode selects scan_clk at a clock mux at the
root of the core, rx and hclk trees, and scan_en shifts every chain. Clock gates have
their test enable on scan_en. There are 16 chains: chain 0 holds the rx_clk
registers, chain 1 the hclk registers, chains 2 to 15 the core_clk registers, so no
chain crosses a domain. Scan flops (SDFH) have no reset, so all logic uses
synchronous reset. Only the reset synchronizers assert asynchronously; they sit
outside the chains and scan_mode bypasses them.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - synchronized reset
     - from
     - clock
     - clears
   * - core_reset
     - core_rst_n
     - core_clk
     - every core unit and the registers
   * - rx_reset
     - rx_rst_n and core_rst_n
     - rx_clk
     - lane capture and the write side of the elastic buffer
   * - rx_path_reset
     - rx_rst_n and core_rst_n
     - core_clk
     - the read side of the elastic buffer and the assembler's alignment
   * - ahb_reset
     - hresetn
     - hclk
     - the AHB-Lite state machine
   * - bridge_hclk_reset, bridge_core_reset
     - hresetn and core_rst_n
     - hclk, core_clk
     - both halves of the bridge handshake, as one unit
   * - cadence_reset
     - hresetn
     - core_clk
     - TX_CADENCE alone

The elastic buffer and the bridge handshake are reset as units while either of their
domains is in reset, with both toggles and all pointers at zero, so a reset of one
side alone can never make a phantom transfer. While bridge_hclk_reset is asserted
and ahb_reset is not, the AHB side answers every access with ERROR, which also ends
an access that was waiting when core_rst_n arrived.

Each synchronized reset leaves its synchronizer from one last stage, and that one
flop drives every register it clears. For core_reset, rx_path_reset and rx_reset
the layout splits that fan-out after placement into a buffered tree of two
levels, with the loads clustered by place, about 20 to a leaf buffer and 8 leaves
to a branch (``flow/reset_trees.tcl``). No synchronizer stage is copied, since
copies could resolve a metastable first stage in different cycles, and every unit
leaves reset at the same edge.

The minimum reset lengths in the interface document come from the slowest clock
each reset reaches: core_rst_n and hresetn reach the hclk half of the bridge, and
three hclk cycles (12 ns) let its synchronizer and handshake clear even if the
assertion lands just after an edge. rx_rst_n reaches rx_clk and core_clk, and four
rx_clk cycles (4 ns) do the same there.

TX_CADENCE sits in the core domain beside the other registers, because the
gearbox reads it in every cycle, but it must survive a core reset, since software
cannot write it before that reset has ended. It therefore has a synchronizer of
its own from hresetn. The gearbox keeps a copy of M and N and a phase, and takes a
new value only when the phase returns to 0, so a write never cuts a window short.
The register is written through the bridge like the others, so it adds no
crossing.

Crossings are the elastic buffer's Gray pointers (synchronizers), the bridge's
request and acknowledge toggles with their held address and data, and the resets.
The elastic buffer's data crosses inside its register files, which are written in
rx_clk and read in core_clk only after the synchronized pointer says the entry is
full.

A first stage that samples its input as it changes can go metastable, and it has
until the second stage's setup time at the next edge of the same clock to settle.
That settling time is the period less the first stage's clock-to-output, the wire
and gate to the second stage (the synchronous reset in the data synchronizers, an
inverter in the reset synchronizers) and the second stage's setup, plus the skew
between the two clock pins after the reconvergence credit. It is timed as the
setup path between the two stages, with the derates of the constraints, so the
window is that path's slack plus the setup uncertainty. ``make settling-report``
measures it on the final layout with our extraction, at SS and FF, with core_clk
at ``CHECK_PERIOD``, and fails if the netlist does not hold exactly the first
stages that ``scripts/synchronizers.txt`` lists for each synchronizer.

The table gives the worst bit of each synchronizer on the release 2.0 layout
(run release-20). The layout is the same at both grades, so every core_clk window
is 88.9 ps shorter at 1.25 GHz, and the rx_clk and hclk windows do not change. The
shortest is that of the elastic buffer's write pointer, 604.9 ps at SS at
1.25 GHz.

.. list-table:: Settling time left to the first stage (ps), make settling-report in run release-20
   :header-rows: 1

   * - synchronizer
     - clock
     - bits
     - SS, 1.125 GHz
     - SS, 1.25 GHz
     - FF, 1.125 GHz
     - FF, 1.25 GHz
   * - elastic_buffer.write_pointer_sync
     - core_clk
     - 7
     - 693.8
     - 604.9
     - 793.2
     - 704.3
   * - elastic_buffer.read_pointer_sync
     - rx_clk
     - 7
     - 835.2
     - 835.2
     - 922.3
     - 922.3
   * - registers.request_sync
     - core_clk
     - 1
     - 727.3
     - 638.4
     - 812.0
     - 723.1
   * - ahb_slave.acknowledge_sync
     - hclk
     - 1
     - 3848.6
     - 3848.6
     - 3929.5
     - 3929.5
   * - core_reset_sync
     - core_clk
     - 1
     - 764.7
     - 675.8
     - 831.8
     - 742.9
   * - rx_reset_sync
     - rx_clk
     - 1
     - 863.0
     - 863.0
     - 939.2
     - 939.2
   * - rx_path_reset_sync
     - core_clk
     - 1
     - 755.8
     - 666.9
     - 828.6
     - 739.7
   * - ahb_reset_sync
     - hclk
     - 1
     - 3863.4
     - 3863.4
     - 3939.7
     - 3939.7
   * - bridge_hclk_reset_sync
     - hclk
     - 1
     - 3857.6
     - 3857.6
     - 3936.6
     - 3936.6
   * - bridge_core_reset_sync
     - core_clk
     - 1
     - 754.1
     - 665.2
     - 827.9
     - 739.0
   * - cadence_reset_sync
     - core_clk
     - 1
     - 755.0
     - 666.1
     - 828.3
     - 739.4

Pin budgets
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pins
   * - RX lanes and rx_valid
     - input delay 0.300 to 0.550 ns against rx_clk at its pin
   * - TX lanes and tx_valid
     - output delay -0.150 to 0.350 ns against tx_clk at its pin
   * - tl_*
     - 0.360 ns input and output delay, core_clk at the mean register arrival
   * - ahb_*
     - 2.0 ns input and output delay, hclk

At the RX pins the capture flop keeps 300 ps minus the rx_clk insertion on the hold
side. With the 150 ps insertion target, 5% OCV on the capture clock and 8 ps of
uncertainty, about 134 ps of hold remains. At the TX pins, data launched on a rising
core_clk edge meets tx_clk's rising edge half a period later, 444 ps on. The PHY
needs 350 ps before that edge and 150 ps after the previous one, so data minus
clock at the pins must lie between -286 ps and +67 ps. An undelayed inverted clock
sits near +74 ps at SS, because the data carries a scan flop's clock-to-output
(91 ps) and the clock only an inverter, so the setup side fails. A delay of about
180 ps at SS in the tx_clk path puts the edge near -106 ps at SS and -44 ps at FF,
inside the window at both corners.

Speed grades
------------

One layout serves two grades of the core clock, so that the parent can bin parts
at 1.125 or 1.25 GHz on the same outline and pins. From release 2.0 the layout is
built for the faster grade. The flow's period (``flow/period.mk``, 800 ps for
core_clk and tx_clk) goes to synthesis, to every stage and to the views, and it is
part of every stage's stamp, so a new period rebuilds from synthesis and no build
takes another period from the environment. The functional constraints read the
period from ``CORE_CLK_PERIOD`` (ps) and stop with an error when it is not set.
Each sign-off configuration sets its own, 888.9 ps in ``signoff/cxl_llr.toml`` and
800 ps in ``signoff/cxl_llr_1250.toml``, and the crossing bounds and the setup
uncertainty follow it.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz
     - 1.25 GHz
   * - core_clk and tx_clk period, setup uncertainty
     - 0.8889 ns, 27 ps
     - 0.800 ns, 24 ps
   * - rx_clk, hclk, scan_clk
     - 1.0, 4.0, 5.0 ns
     - the same
   * - tl_* input and output delay
     - 0.360 ns
     - 0.360 ns
   * - TX data minus tx_clk at the pins
     - -286 to +67 ps
     - -242 to +26 ps
   * - TX_CADENCE
     - 8 of 9
     - 4 of 5
   * - throughput each way on the workload, per 1000 core cycles
     - at least 410
     - at least 369 (the same 461 M flits/s)
   * - logic power on the workload at TT
     - at most 27.5 mW
     - at most 30.6 mW
   * - macro powers for the static drop (64x256, 64x21, 128x64, 64x64)
     - 4.0, 0.6, 2.0, 1.2 mW
     - 4.44, 0.67, 2.22, 1.33 mW

The TX window narrows because the data still leaves on a rising core_clk edge and
the PHY's setup and hold stay 350 and 150 ps, while the half period shrinks from
444 to 400 ps. The cycle bounds (7 from the last beat's read to the verdict, 8 from
the verdict to the retry request) stay in cycles, which are shorter at 1.25 GHz.
Skew, insertion, spread, SLVT, drop, layers and outline are the same at both
grades. How far release 1.3 was from the faster grade is in the run record on the
speed grade survey.

A layout that meets 800 ps meets 888.9 ps with the longer period to spare, so
``make signoff`` signs off the one build under both configurations. It also
checks that the final database's constraints carry 800 ps and that each grade's
sign-off timed core_clk at the period of its own design file (``make
sdc-periods``). The hand-off views hold the functional and shift constraints of
each grade and one timing model per corner. The model is written again at
888.9 ps, and every arc comes out the same. Only the minimum period differs, by
the setup uncertainty, and it is met at 800 ps (``make views-grades``).

Floorplan
---------

The outline is 2:1 with the long edge south, sized at 52% utilization (standard
cells, taps and macros over the core, measured by our own check after placement).
The derivation of the core from the synthesized area, the pin pitches, the macro
places and keep-outs, the taps and the power grid are in the document
*Floorplan and placement*, which the flow keeps beside its scripts.

.. code-block:: text

   north: ahb_*, hclk, hresetn, core_clk, core_rst_n, rx_rst_n, scan_*
   +----------------------------------------------------------------------------+
   | bridge | 64x256 (MY) | channel: select, CRC | 64x256 |  packer     |       |
   |        |             |        64x21         |        |  tracker    | 128x64|
   | EB0 EB1 EB2 EB3   assembler, RX CRC, unpacker, request port         |       |
   | lane capture and TX launch strip    | tl_req regs | verdict | tl_rsp regs   |
   +----------------------------------------------------------------------------+
   south: lanes 0-3, rx_clk, rx_valid, tx_clk, tx_valid, lanes 4-7, tl_req, tl_verdict, tl_link_up, tl_rsp

Received data runs west to east through the southern half and transmitted data
east to west through the northern half. Each elastic-buffer register file sits
right behind the lane pair it stores, with its pins toward the lanes. The two
64x256 RAMs face each other across a channel that holds the transmit select and
CRC, and the 64x21 sits at the channel's south mouth. The tracker stands on the
east edge between the unpacker and the packer, with a clear routing gap along its
pin edge. Every macro keeps its pins (all on one edge, M4) toward the logic it
serves, macros are flipped but never rotated, and each keeps room for about five
hold buffers per input. The south strip holds the port registers and their
repeaters, placed above their own pins.

Clock trees
-----------

core_clk enters at the north through its scan mux and is built with LVT buffers,
a skew bound, and M5 clock wiring. rx_clk has its own tree: the scan mux at the
pin, a trunk along the lane strip, and one leaf buffer for each lane's capture
registers, which keeps the spread within a lane to a few picoseconds. The transmit
launch registers and the tx_clk inverter and delay share one subtree of core_clk
that branches late, so the forwarded clock and the lanes see nearly the same
insertion. The measured figures of each run are in the run records.

The macros are taken off core_clk before the tree is built, because the tree
builder would give them a tree of their own, clocked well before the registers.
Afterwards each macro gets a buffer of its own, hung a set number of levels above
the leaf of the nearest flop. One level clocks a macro with the registers around it,
and each further level brings it about 38 ps (SS) earlier. An early macro clock
gives the macro's outputs that much more setup time and its inputs that much less,
and each picosecond of it is hold margin at the inputs, where every macro asks for
50 ps of hold at every corner. The levels share each macro's setup slack between
its inputs and outputs. The slack figures below are those of the layout before the
offsets (signoff-5, SS, extracted).

.. list-table:: Designed macro clock arrival
   :header-rows: 1

   * - macro
     - input / output setup slack at the same arrival as the registers
     - levels
     - intended offset from the mean register arrival (SS)
   * - replay RAMs (two 64x256)
     - 196 ps / 49 ps
     - 3
     - about -60 ps
   * - elastic-buffer register files, read clock
     - 320 ps / 130 ps
     - 3
     - about -60 ps
   * - tracker 128x64
     - 120 ps / 318 ps
     - 2
     - about -25 ps
   * - 64x21 beside the replay RAMs
     - 75 ps / 123 ps
     - 1
     - 0 ps

The buffer stands beside the driver of its level and drives the long wire to the
macro itself, so the registers below that level see one more input pin and no more
wire. Our clock report prints each macro's measured offset.

Each elastic-buffer register file takes its write clock from a buffer of its
own that stands beside the rx_clk trunk and hangs on the trunk net, at the depth
of the lane leaves. The buffer drives the 40 um wire to its file itself. Behind
the lane leaf, as in release 1.0, the files were clocked about 55 ps (SS) after
the capture registers and every write input carried hold buffers. Fed from the
root, the four buffers loaded the root mux so that the whole rx_clk tree came
30 ps later, over its insertion target.

In shift mode every root passes scan_clk. The scan_clk pin is at the north edge
and the rx_clk root at the south. The rx_clk root gets scan_clk through two clock
buffers of its own, since the repeaters that placement gave that input stand where
the mux was before it moved to the pin. The hclk tree is much shorter than the
core_clk tree, and the crossings between the domains, false paths in func, become
paths of one clock in shift. A short chain of buffers in front of the scan_clk
input of the hclk root brings its registers level with the core_clk registers in
shift mode, so that hold repair does not pad every crossing for the difference.
The rx_clk root gets no such chain: its scan_clk feed from the north edge is
already about as long as the core_clk tree, and with the chain in place the lane
capture registers came out behind the mean of scan_clk, from which the tester's
input budget counts, so that every receive input needed hold buffers. The
functional clocks do not pass through either.

Clock gating
------------

Register banks that hold their value in most cycles sit behind clock gates
(cxl_llr_clock_gate), each opened by the enable that the logic already computes,
so that their registers lose the hold multiplexer in front of each bit and stop
toggling their clock pins while the bank is idle. scan_en opens every gate in
shift mode. A bank whose registers have a synchronous reset stays on the free
clock. The gates are swapped to LVT x4 before the tree is built, and the tree
builder balances the gated branches against the free ones within 25 ps.

.. list-table:: Clock gates
   :header-rows: 1

   * - unit
     - gates
     - banks behind them
   * - tracker
     - 95
     - record queue (one gate per slot), sequence numbers (one per entry), the registered take (one per take)
   * - packer
     - 9
     - response buffer (one per entry), look-up beat, pack stage, open slots, offered slots
   * - request port
     - 14
     - beat store (one per entry, from release 1.0), port registers (five), verdict queue
   * - transmit gearbox
     - 4
     - replay queue (from release 1.0), current flit (two)
   * - flit assembler
     - 3
     - flit and partial words (from release 1.0), high partial words
   * - transmit select, transmit CRC
     - 2
     - message registers (from release 1.0)

The measured share of cycles that each enable is high on the sustained workload,
and the power of each bank, are in the run record *Power and area recovery*.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a small fix can be
made on the metal layers alone, on wafers held before metal. Spares come in
clusters. A control cluster holds the cells that a few registers and their
next-state and read logic need, and a datapath cluster about half of that.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - cell
     - control cluster
     - datapath cluster
   * - SDFHx1 scan flop, on the core clock
     - 2
     - 1
   * - NAND2x1, NOR2x1
     - 4 each
     - 2 each
   * - AOI21x1, OAI21x1
     - 2 each
     - 1 each
   * - AOI22x1, OAI22x1
     - 1 each
     - none
   * - XOR2x1, XNOR2x1
     - 1 each
     - XOR2x1 only
   * - INVx1
     - 4
     - 2
   * - BUFx2
     - 2
     - 1
   * - HB1xp67, HB2xp67 hold delay cells
     - 1 each
     - HB1xp67 only
   * - TIELOx1 tie cells, one for every ten inputs
     - 5
     - 3

All spare cells are RVT. Most clusters sit where control logic and the registers
that software sees are placed, and fewer in the wide datapaths:

.. list-table:: Clusters by unit
   :header-rows: 1

   * - unit
     - clusters
     - kind
   * - register file (registers), register bridge (ahb_slave)
     - 4 and 1
     - control
   * - sequence controller
     - 3
     - control
   * - tracker control (without the record file)
     - 3
     - control
   * - request port, packer
     - 3 each
     - control
   * - replay buffer control
     - 1
     - control
   * - flit assembler, transmit gearbox
     - 2 each
     - datapath
   * - RX CRC, TX CRC, elastic buffer, lane capture, slot unpacker, transmit select, TX launch
     - 1 each
     - datapath

That is 18 control and 11 datapath clusters, 600 spare cells and 123 tie cells
with 73.9 um2 together, about 0.9% of the standard-cell area of release 1.1
(8,157 um2).

The clusters are placed by flow/spares.tcl after the first rough placement and
before the scan chains are stitched. A unit's flops are cut into shares of equal
count from west to east, one share for each cluster, and each cluster takes the
free sites nearest to the median flop of its share, outside the south strip, the
macros' keep-outs and the blockages. Spare cells are fixed there (FIRM), so later
steps place, legalize and repair around them.

Spare flops are scan flops on the core clock ahead of every clock gate, so the
tree builder gives them a leaf and the chains take them in, and a metal-only fix
that uses one needs no change of the clock tree and keeps full scan. Their D
input is tied low. Every input of a spare gate is tied low, and the gates and tie
cells are marked do-not-touch so that repair neither sizes nor removes them.
eco/spare_cells.csv lists every spare with its cell and place, written from the
final layout by scripts/spare_table.py (make spare-table).

Release 1.2.1 made its register change from 16 spare gates and one spare flop
of the register-file and replay clusters, on the layout of release 1.2. Release
1.3 takes that change into the RTL and places all 600 spares again on its own
layout. The metal-only flow stays ready for the next change: its checks run on
every release layout with a small planted register change
(``tests/cases/eco_cadence.patch``) and the edit file it must give.
