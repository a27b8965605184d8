cxl_llr interface
=================

cxl_llr is the link layer of one x8 CXL port. This document gives what is seen at
its pins and registers: the flit and beat formats, the retry protocol as the link
partner sees it, the transaction-layer handshakes, the register map and the
behaviour around resets. It is written so that a testbench and a reference model
can be built from it without the RTL. Timing budgets at the pins are in the plan.

Ports
-----

All ports are active high unless the name ends in ``_n``. Buses are little endian
(bit 0 is the least significant).

.. list-table:: PHY receive (rx_clk domain, south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - rx_clk
     - in
     - 1
     - forwarded receive clock, 1.0 GHz
   * - rx_valid
     - in
     - 1
     - the lanes carry a beat in this cycle
   * - rx_lane0 .. rx_lane7
     - in
     - 32 each
     - receive lanes, sampled on the rising edge of rx_clk

.. list-table:: PHY transmit (core_clk domain, south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - tx_clk
     - out
     - 1
     - forwarded transmit clock, core_clk inverted and delayed
   * - tx_valid
     - out
     - 1
     - the lanes carry a beat; high in M of every N core cycles, as TX_CADENCE sets
   * - tx_lane0 .. tx_lane7
     - out
     - 32 each
     - transmit lanes, launched on the rising edge of core_clk

.. list-table:: Transaction layer (core_clk domain, south edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - tl_req_valid
     - out
     - 1
     - a request beat is offered
   * - tl_req_ready
     - in
     - 1
     - the transaction layer takes the beat
   * - tl_req_data
     - out
     - 256
     - slot A in [127:0], slot B in [255:128]
   * - tl_req_slot_valid
     - out
     - 2
     - bit 0 for slot A, bit 1 for slot B
   * - tl_req_slot_kind
     - out
     - 2
     - per slot: 0 message header, 1 data chunk
   * - tl_req_slot_index
     - out
     - 14
     - tracker index of a read header, slot A in [6:0], slot B in [13:7]
   * - tl_req_seq
     - out
     - 8
     - sequence number of the flit that carried the beat
   * - tl_req_last
     - out
     - 1
     - last request beat of that flit
   * - tl_verdict_valid
     - out
     - 1
     - a flit verdict (no back-pressure)
   * - tl_verdict_good
     - out
     - 1
     - 1: the flit is accepted, 0: the flit failed
   * - tl_verdict_seq
     - out
     - 8
     - sequence number of the judged flit
   * - tl_rsp_valid
     - in
     - 1
     - a response beat is offered
   * - tl_rsp_ready
     - out
     - 1
     - the block takes the beat
   * - tl_rsp_data
     - in
     - 256
     - slot A in [127:0], slot B in [255:128]
   * - tl_rsp_slot_valid
     - in
     - 2
     - bit 0 for slot A, bit 1 for slot B
   * - tl_rsp_slot_kind
     - in
     - 2
     - per slot: 0 message header, 1 data chunk
   * - tl_rsp_index
     - in
     - 7
     - tracker index of the read-data header in this beat
   * - tl_link_up
     - out
     - 1
     - the link has finished its init exchange and carries protocol flits

.. list-table:: Registers, clocks, resets and test (north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - hclk, hresetn
     - in
     - 1
     - AHB clock (250 MHz) and its active-low reset
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - AHB-Lite select, write and bus ready
   * - ahb_haddr
     - in
     - 12
     - byte address in the 4 KB register window
   * - ahb_htrans
     - in
     - 2
     - AHB transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ahb_hsize
     - in
     - 3
     - transfer size; only 2 (word) is legal
   * - ahb_hwdata
     - in
     - 32
     - write data, in the data phase
   * - ahb_hrdata
     - out
     - 32
     - read data
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1
     - AHB-Lite slave ready and response (0 OKAY, 1 ERROR)
   * - core_clk, core_rst_n
     - in
     - 1
     - core clock (1.125 GHz or 1.25 GHz, by speed grade) and its reset
   * - rx_rst_n
     - in
     - 1
     - reset of the rx_clk domain
   * - scan_clk, scan_mode, scan_en
     - in
     - 1
     - scan shift clock, scan mode (selects scan_clk at every clock root), shift enable
   * - scan_in, scan_out
     - in, out
     - 16
     - one bit per scan chain; scan_out is 0 in the RTL and the chains are stitched in the layout

Beats and lanes
---------------

A beat is 32 bytes. Byte ``j`` of a beat travels on lane ``j mod 8`` in byte
position ``j div 8`` of that lane, so lane ``L`` carries bytes ``L``, ``L+8``,
``L+16`` and ``L+24`` in its bits [7:0], [15:8], [23:16] and [31:24]. Inside the
block a beat is the 256-bit vector whose bits ``[8j+7:8j]`` hold byte ``j``.

Flits are sent back to back as a byte stream: byte ``k`` of flit ``n`` is stream
byte ``68n + k``, and valid beat ``m`` carries stream bytes ``32m`` to
``32m + 31``. Beats with the valid bit low carry nothing and are skipped, so a
flit simply continues in the next valid beat. Seventeen beats hold eight flits,
and a flit starts at one of the eight 4-byte offsets of a beat.

The receiver accepts any pattern of ``rx_valid``. The transmitter sends beats at
the cadence that TX_CADENCE sets (see Transmit cadence).

Transmit cadence
^^^^^^^^^^^^^^^^

The PHY takes one beat per nanosecond, which is 8 beats in 9 cycles of a
1.125 GHz core clock and 4 in 5 at 1.25 GHz. TX_CADENCE holds the number of beats
M and the window N, and the transmitter sends exactly M beats in every N core
cycles. It keeps a phase P, with 0 <= P < N. In each core cycle ``tx_valid`` is high
when P + M >= N, and P becomes P + M - N. Otherwise ``tx_valid`` is low, the
lanes are zero and P becomes P + M. P starts at 0, so the low cycles lead and the
beats are spread as evenly as the ratio allows:

.. list-table::
   :header-rows: 1

   * - M of N
     - cycles 0 to N - 1 of a window (L low, H beat)
   * - 8 of 9
     - L H H H H H H H H
   * - 4 of 5
     - L H H H H
   * - 5 of 9
     - L H L H L H L H H
   * - N of N
     - H in every cycle

Any L consecutive cycles then hold at most ceil(L x M / N) beats. A flit continues
in the next beat after a low cycle, as on receive.

In every cycle in which P is 0 the pattern starts again, with the M and N that
TX_CADENCE holds in that cycle. A new value therefore takes effect at the next
start of the pattern, at most N cycles after it is written, and a window is never
cut short. Because every window begins with its low cycles, the beat rate across
a change never exceeds the higher of the two cadences. With TX_CADENCE at 0 the
transmitter is stopped: ``tx_valid`` and the lanes stay low, no flit, retry request
or init flit leaves, and the register is looked at again in every cycle, so a
write of a legal value starts the pattern (a low cycle first, as always) within a
few core cycles of the write reaching the core domain. The link layer's timers
keep running while the transmitter is stopped. The retry timer restarts only when a
request leaves, so while the transmitter is stopped at most one repeat waits,
counted as one attempt.

After core_rst_n the pattern starts with P = 0 in the first core cycle out of
reset. TX_CADENCE itself is reset by hresetn alone and keeps its value through
core_rst_n, because the bridge can write nothing while the core domain is in reset
and the transmitter starts sending init flits as soon as that reset ends. After
hresetn it reads 0, so no beat leaves the block until software has written the
cadence of the grade.

Flit format
-----------

A flit is 68 bytes, held as a 544-bit vector ``F`` whose bits ``[8k+7:8k]`` are
byte ``k``.

.. list-table::
   :header-rows: 1

   * - bytes
     - bits of F
     - field
   * - 0 to 1
     - [15:0]
     - protocol ID: 16'hA5C3 for a protocol flit, 16'h5A3C for a link-control flit
   * - 2 to 17
     - [143:16]
     - slot 0, the flit header
   * - 18 to 33
     - [271:144]
     - slot 1
   * - 34 to 49
     - [399:272]
     - slot 2
   * - 50 to 65
     - [527:400]
     - slot 3
   * - 66 to 67
     - [543:528]
     - CRC-16 over bytes 0 to 65

Every slot is a 128-bit vector ``S`` whose bits ``[8j+7:8j]`` are byte ``j`` of the
slot. The flit header (slot 0) holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - [7:0]
     - seq
     - sequence number (protocol flit), number that follows the last protocol flit sent, 0 after INIT (idle), 0 (retry request), the sender's exchange number (init)
   * - [15:8]
     - ack
     - the sender's expected sequence number (protocol, idle, retry request); the partner's exchange number if the flag is set, else 0 (init)
   * - [17:16]
     - kind
     - link-control flits: 0 idle, 1 retry request, 2 init; protocol flits: 0
   * - [18]
     - init flag
     - init flits only: the sender has received an init flit in this exchange, whose number is in ack
   * - [23:19]
     - reserved
     - 0
   * - [25:24], [27:26], [29:28]
     - format of slots 1, 2 and 3
     - 0 empty, 1 message header, 2 data chunk, 3 reserved
   * - [127:30]
     - reserved
     - 0

A flit is malformed if its protocol ID is neither value, if a link-control flit
has kind 3 or a slot that is not empty, if a protocol flit has kind other than 0
or a slot format of 3, or if its slot formats break the line rule below. A
malformed flit is handled exactly as a flit with a bad CRC. Reserved bits are not
checked.

CRC
---

The CRC uses the polynomial x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 + x + 1
(0x1F053), a start value of 16'hFFFF, no final inversion, and takes the bytes in
order from byte 0, each byte from its bit 0. In pseudo-code:

.. code-block:: text

   crc = 16'hFFFF
   for k in 0 .. 65
     for b in 0 .. 7
       feedback = crc[15] ^ byte[k][b]
       crc = (crc << 1) & 16'hFFFF
       if feedback: crc = crc ^ 16'hF053
   byte 66 = crc[7:0], byte 67 = crc[15:8]

Test values: 66 zero bytes give 16'hC942. An idle flit with seq 0 and ack 0 has CRC
16'hBA8F; seq 5 and ack 8'h21 give 16'hDCC0. A retry request with ack 8'h21 has
16'h4258, and an init flit with exchange number 0, the flag set and ack 0 16'h72A0. The protocol flit with seq 7,
ack 3, slot formats (1, 2, 2), slot 1 = 128'h0123456789ABCDEF_FEDCBA9876543210,
slot 2 all ones and slot 3 = 128'h55 is, as a 544-bit hex number:

.. code-block:: text

   133d00000000000000000000000000000055ffffffffffffffffffffffffffffffff
   0123456789abcdeffedcba987654321000000000000000000000000029000307a5c3

Messages
--------

A message header slot ``H`` starts with a 4-bit opcode in ``H[3:0]``, a 16-bit host
tag in ``H[19:4]`` and four bits of metadata in ``H[23:20]``. The other bits
(address, and whatever the transaction layer defines) pass through the block
unchanged.

.. list-table::
   :header-rows: 1

   * - opcode
     - direction
     - message
     - data chunks that follow
   * - 1
     - host to device
     - MemRd, a 64-byte read; logged in the tracker
     - 0
   * - 2
     - host to device
     - MemWr, a 64-byte write
     - 4
   * - 8
     - device to host
     - MemData, the data of a read
     - 4
   * - 9
     - device to host
     - Cmp, a write completion
     - 0
   * - other
     - either
     - credit returns and other messages, passed through
     - 0

Line rule: the four data chunks of a line follow their header directly in slot
order, in the same flit and the following flits, with no header between them. A
data chunk with no line open, or a header while chunks are still owed, makes the
flit malformed. The count of chunks owed is carried from flit to flit and is
restored, on a failure, to its value after the last accepted flit.

The tracker keeps ``H[63:0]`` of every MemRd. On transmit, the block writes
``H[23:4]`` of a MemData header (tag and metadata) from the tracker entry that
``tl_rsp_index`` names, and passes the rest of the header unchanged.

Retry protocol
--------------

Link state
^^^^^^^^^^

After the core domain leaves reset the link is in INIT and sends init flits. In
RUN it sends protocol flits, retry requests and idle flits. ``tl_link_up`` is 1 in
RUN only.

The init exchange works as follows. Each end has an 8-bit exchange number ``X``
that it advances every time it enters INIT, after a reset included; the register
has no reset, so an exchange after a core reset never reuses the number of the one
before. After a power loss it comes up with any value, that of the previous
exchange included. In INIT the block sends init flits with seq = ``X``. Once it
has received a good init flit, it keeps the partner's number from the latest good
init flit as ``Y`` and sends its init flits with the flag set and ack = ``Y``;
before that, the flag is clear and ack is 0. An init flit with the flag set and
ack equal to our ``X`` confirms the exchange: the partner has seen this exchange,
not an older one. The block enters RUN when the exchange is confirmed and an init
flit with the flag set and ack equal to the current ``Y`` has started on the wire,
or when the exchange is confirmed and a good idle or protocol flit arrives (the
partner is already in RUN, which it reaches only after seeing our echo). That idle
or protocol flit is dropped, not judged. The block does not enter RUN before the
last verdict of the previous RUN has appeared on ``tl_verdict`` (see Requests),
and an entry that falls due earlier waits: a confirmation or echo seen meanwhile
is kept, and an idle or protocol flit that would have started RUN is dropped like
any other flit in INIT, so the next one starts it. In INIT every other flit (bad
CRC, malformed, retry request, idle or protocol flit before confirmation) is
ignored, and no ack is applied.

In RUN, a good init flit whose seq equals ``Y``, with the flag set and ack equal to
``X``, repeats the exchange that has finished. Until the first good idle, protocol
flit or retry request from the partner has arrived in this RUN, the block answers
each such repeat with one init flit (seq ``X``, flag set, ack ``Y``) in place of
its next idle flit, because the partner may still be in INIT after losing our
echo; after that first flit, repeats are ignored. Without the answer, one
corrupted echo leaves the partner in INIT for good, since it must ignore our idle
flits until it is confirmed.

Every other good init flit in RUN means that the partner has started a new
exchange: the block enters INIT, takes that seq as ``Y`` and answers with the flag
set. A partner sends the flag-0 init flits of an exchange before any flit that can
confirm it, so a flag-0 init flit that arrives in RUN belongs to a new exchange,
even when its seq equals ``Y``. That happens when the partner loses power and its
number comes up equal to that of its previous exchange.

The ack of an init flit is never applied. On entering RUN both ends number from 0: the next transmit number, the expected number and the
oldest unacknowledged number are all 0, and the discard state and any pending retry
request are cleared.

The exchange numbers matter when a core reset of one end meets init flits still on
the wire from the exchange before. Without them, such a flit with its flag set made
the reset end believe that the partner had seen its new exchange, so it entered RUN
numbering from 0 while the partner stayed in its old numbering.

On entering INIT (after reset or from RUN) the block:

* frees every replay entry,
* drops every request beat that has not been offered, and gives a bad verdict
  to every flit presented in the old RUN whose verdict has not yet appeared (see
  Requests),
* cancels every live tracker entry (see below), and
* while not in RUN, accepts and drops every response beat on ``tl_rsp``.

The fate of a response beat is set by ``tl_link_up`` as it is held during the
cycle in which the beat is taken, before the clock edge that ends that cycle. For
example, a completion taken in the last cycle with ``tl_link_up`` at 0 is dropped,
although the link is in RUN by the time its slot would be packed, and one taken in
the first cycle with ``tl_link_up`` at 1 is sent. A MemData header taken outside
RUN is still looked up in the tracker, so that a cancelled entry is freed and a
missing one sets the protocol-error bit, and it is dropped with its four data
chunks. A slot taken in RUN and still in the block when ``tl_link_up`` falls is
dropped too.

When ``tl_link_up`` falls, the transaction layer must drop every request it holds
that is not committed, because the block drops the request beats it has not yet
offered. A verdict shown in the first cycle with ``tl_link_up`` at 0 was given in
RUN after every beat of its flit had transferred, and it counts.

Sequence numbers and acknowledges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Protocol flits are numbered modulo 256. The 64 unacknowledged flits that a
transmitter may hold are below half the modulus, so an idle up to a whole window
ahead of ``E`` still reads as newer. The receiver keeps the expected number
``E``. Comparisons are modulo 256: a number ``s`` is older than ``E`` if
``(E - s) mod 256`` lies in 1 to 128, and newer if ``(s - E) mod 256`` lies in 1 to
127.

Acknowledges are cumulative. Every idle flit, retry request and protocol flit
carries ``E`` in its ack field as it stood when the flit was formed: an idle flit or
retry request at the gearbox, a protocol flit at its CRC stage. A protocol flit
that waits behind others, or while the transmitter is stopped, can therefore carry
a lower ack than a flit sent before it. The partner ignores such an ack, since it
is older than ``U``. The ack field of every flit with a good CRC that is not
malformed is applied in RUN, whatever else happens to that flit (an out-of-order
flit, a refused flit, a flit received while discarding): the transmitter frees
every replay entry older than the ack. An ack that names a number outside the
range from the oldest unacknowledged number ``U`` to the next transmit number
``T`` is ignored.

Receiving
^^^^^^^^^

Each received flit is judged in arrival order, after its CRC. A flit that is
presented to the transaction layer (below) gets exactly one verdict on the verdict
port, in arrival order. A protocol flit is accepted when its CRC is good, it is not
malformed, it was presented, its number equals ``E``, and the link is in RUN;
``E`` then advances by one and the block leaves the discard state if it was in it.
In RUN the other cases are:

.. list-table::
   :header-rows: 1

   * - flit
     - action
   * - bad CRC, malformed, or received while the receiver is not aligned
     - failure
   * - protocol flit, number older than ``E``
     - dropped silently (a duplicate of an accepted flit); ack applied
   * - protocol flit, number equal to ``E`` but not presented (refused)
     - failure, which does not count towards the link error
   * - protocol flit, number newer than ``E``
     - failure
   * - idle with seq equal to ``E``
     - ack applied; leaves the discard state
   * - idle with seq older than ``E``
     - ack applied; nothing else (an idle sent during a replay, behind flits
       that we had already accepted)
   * - idle with seq newer than ``E``
     - failure
   * - retry request
     - ack applied; replay from the ack (below)
   * - init, seq equal to ``Y``, flag set and ack equal to ``X``
     - answered with one init flit until the partner's first good idle, protocol
       flit or retry request in this RUN (repeats that arrive before the answer
       has started share it), ignored after that
   * - any other init
     - enter INIT (the partner has started a new exchange)

A presented flit that is not accepted gets a bad verdict. On a failure the
receiver enters the discard state if it is not already in it, and in that case
sends one retry request whose ack field is ``E`` as the request is formed. A
failure while a retry request is still waiting to leave shares that request. While
discarding, further failures send nothing. A retry timer, restarted by each retry
request, sends the request again when it expires while the receiver is still
discarding. Each such repeat counts one attempt; when the count reaches
RETRY_LIMIT the link-error bit is set (the block keeps retrying). The count is
cleared when the receiver leaves the discard state, and a failure caused by a
refusal clears it too.

The slot unpacker forwards requests before the verdict. It keeps a next-arrival
number ``A``, equal to ``E`` whenever no presented flit is waiting for its verdict.
A protocol flit is presented when the receiver is aligned, the link is in RUN, the
flit's sequence field (unchecked at that point) equals ``A``, and its requests can
be taken; ``A`` then advances by one. On the bad verdict of a presented flit,
``A`` returns to ``E``, and no flit is presented until every flit presented before
that verdict has had its own. The failure of a flit that was not presented leaves
``A`` alone, because ``A`` never moved past it (a corrupted idle followed at once by
flit ``E`` must not cost flit ``E+1``). A flit that is not presented sends nothing
to the transaction layer. A flit with number ``A`` whose requests cannot be taken
is refused.

Requests can be taken unless the flit holds a MemRd and the tracker has no free
entry for it, or the request path is stalled (below) and the elastic buffer is
above its fill threshold, EB_THRESHOLD or 52, whichever is lower. Below the
threshold a stalled request path simply stops the reading of the elastic buffer,
so a short stall of ``tl_req_ready`` costs no retry. The limit of 52 keeps the
buffer from overflowing, so a stall of any length loses no beat received intact
(*cxl_llr plan*, Receive pipeline).

Transmitting and replay
^^^^^^^^^^^^^^^^^^^^^^^

A new protocol flit takes the next transmit number ``T``, is stored in the replay
buffer at entry ``T mod 64``, and ``T`` advances. At most 64 flits are
unacknowledged; the packer waits when the buffer is full. When a retry request
with ack ``R`` is received in RUN, the transmitter frees the entries older than
``R`` and sends again, in order, every flit from ``R`` to ``T - 1``, each with the
current ack and a new CRC. New flits wait until the replay has been sent. A retry
request received during a replay restarts it from its own ack. A retry request
whose ack lies outside the range from ``U`` to ``T`` is ignored. Idle flits fill
every flit time that has nothing else to send. An idle carries the number that
follows the last protocol flit put on the wire (a replayed one included), so it
never names a flit that is still on its way.

An answer to a repeated init flit (see Link state) also takes the place of an idle
flit, after any pending retry request.

A retry request is sent in place of the next idle flit that has not started, so its
first beat leaves at most 8 core cycles after the failure is judged, while the
transmitter is sending idle flits at a cadence of 8 of 9 or 4 of 5. It takes
precedence over protocol flits that have not started.

Transaction-layer ports
-----------------------

Requests
^^^^^^^^

``tl_req`` is a valid/ready port: a beat transfers in a cycle in which both are 1,
and once valid is 1 the beat and its sideband stay unchanged until it transfers.
Each presented flit gives at most two beats: slots 1 and 2 as slots A and B of the
first beat, and slot 3 as slot A of the second. A beat is sent only if one of its
slots is valid (a slot is valid when its format is not empty), so a flit with no
message slots gives no beat, and ``tl_req_last`` marks the last beat of each flit.
The slot index of a MemRd header names the tracker entry that the response must
quote in ``tl_rsp_index``.

Requests are speculative until their flit's verdict. The verdict port gives every
presented flit's verdict in order, never ahead of that flit's last request beat.
The transaction layer may start reads at once. It must commit a MemWr only after
the good verdict of the flit that holds the line's last data chunk, and must drop
every request of a flit with a bad verdict. A bad verdict for flit ``N`` implies
bad verdicts for every later presented flit until the next good one, because the
receiver accepts only in order. A beat once offered stays until it transfers,
so a failure drops only the beats of failed flits that have not yet been offered.
A read counts as delivered from the cycle its beat is first offered. Such a beat
can transfer after its flit's bad verdict; the transaction layer then drops its
writes and still answers its reads, whose responses the block drops.

When the link enters INIT, every verdict of the old RUN that has not yet appeared
is bad, good or not as judged. With F the first cycle in which ``tl_link_up`` is 0,
these verdicts appear in order, at most one a cycle, in cycles F + 1 to F + 8, and
they wait for no request beat. None appears after ``tl_link_up`` has risen again,
so every verdict seen while ``tl_link_up`` is 1 belongs to the present RUN.

A beat offered before ``tl_link_up`` falls stays on the port unchanged until it
transfers, which can be after ``tl_link_up`` has risen again. It keeps its old
``tl_req_seq``, and no other beat is offered before it. It belongs to the old RUN:
its flit's verdict is bad and can appear before the transfer, so the transaction
layer drops its writes and answers its reads, whose responses the block drops.

Responses
^^^^^^^^^

``tl_rsp`` is a valid/ready port with the same slot layout. The block packs the
valid slots into flits in arrival order, three to a flit (slot B of a beat may
start the next flit). A flit is closed when its three slots are full or when no
beat is offered in the cycle after its last slot, so a lone response does not wait
for more traffic. A beat holds at most one MemData header, and ``tl_rsp_index``
names its tracker entry. The four data chunks of a MemData follow its header
directly.

The tracker decides what happens to a MemData:

.. list-table::
   :header-rows: 1

   * - entry named by tl_rsp_index
     - outcome
   * - valid, accepted (its flit had a good verdict)
     - sent with the entry's tag and metadata; the entry is freed
   * - valid, still speculative, or its record not yet stored
     - the beat waits (``tl_rsp_ready`` low) until the verdict is judged inside
       the block (cycle 5 of the plan's receive pipeline), which can be before
       ``tl_verdict`` shows it while the flit's request beats are stalled
   * - valid, cancelled
     - the header and its four data chunks are dropped; the entry is freed
   * - not valid
     - the header and its chunks are dropped, and the protocol-error bit is set

Other messages pass without a tracker look-up. ``tl_rsp_ready`` is also low while
the replay buffer is full or a replay is being sent, and is 1 outside RUN, where
every beat is dropped.

Tracker entries
^^^^^^^^^^^^^^^

The tracker has 80 entries, indices 0 to 79. A MemRd gets a tracker entry when its
flit is presented. The entry is speculative
until the flit's verdict. A good verdict makes it accepted. A bad verdict, or entry
into INIT, cancels every speculative entry whose read was delivered (offered) on
``tl_req`` and frees every one whose read was not; entry into INIT also cancels every accepted
entry. A cancelled entry stays allocated until its response arrives, because the
transaction layer may still answer it, and is then freed with the response dropped.
The transaction layer must answer every MemRd it received, exactly once.

Concurrent events
^^^^^^^^^^^^^^^^^

* Two MemRd headers in one request beat get two different entries.
* A response to an entry arriving in the cycle in which its verdict is judged
  waits one cycle and is then handled by the new state.
* A read first offered in the same cycle as its flit's bad verdict counts as
  delivered: its entry is cancelled, not freed.
* The order in which the block offers request beats and verdicts of different
  flits is fixed (arrival order); the order of responses is the transaction
  layer's.

Registers
---------

The register port is an AHB-Lite slave for 32-bit accesses. Each access takes one
wait state or more, because it crosses into the core domain. An access with
``ahb_hsize`` other than 2, an address not a multiple of 4, an unmapped address
(0x030 and above),
or any access while the core domain is in reset, ends with a two-cycle ERROR
response and has no effect. The core domain counts as in reset until the release
of core_rst_n has passed the bridge's synchronizer. Counting the rising edges of
hclk after core_rst_n rises from 1, an access whose address phase is sampled at
edge 1 or 2 ends with ERROR, and one sampled at edge 3 or later is served. An
access in progress when core_rst_n is asserted also ends with ERROR. A TX_CADENCE
write among them may already have taken effect, so software writes TX_CADENCE
again after such an ERROR. Writes to read-only bits are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x434C4C52
     - block identifier
   * - 0x004
     - CONTROL
     - [0]
     - RW
     - 0
     - inject a parity error: the next flit written to the replay buffer gets its ID parity bit inverted; clears itself
   * - 0x008
     - STATUS
     - [0] link_up, [1] discarding, [2] aligned
     - RO
     - 0
     - live link state
   * -
     -
     - [8] link_error, [9] replay_parity_error, [10] protocol_error
     - W1C
     - 0
     - sticky error bits, cleared by writing 1
   * -
     -
     - [11] crc_error
     - W1C
     - 0
     - sticky error bit, set by every flit that CRC_ERRORS counts, even at
       saturation, and cleared by writing 1 (from release 1.2.1)
   * - 0x00C
     - RETRY_TIMEOUT
     - [15:0]
     - RW
     - 512
     - retry timer in core cycles (values under 64 act as 64)
   * - 0x010
     - RETRY_LIMIT
     - [3:0]
     - RW
     - 4 from release 1.2.1, 8 up to release 1.2
     - repeats of a retry request before link_error is set (0 acts as 1)
   * - 0x014
     - EB_THRESHOLD
     - [5:0]
     - RW
     - 40
     - elastic-buffer fill above which a stalled flit is refused; values above 52
       act as 52 and read back as written
   * - 0x018
     - TRACKER_COUNT
     - [7:0]
     - RO
     - 0
     - allocated tracker entries
   * - 0x01C
     - CRC_ERRORS
     - [15:0]
     - RO, write clears
     - 0
     - flits judged while aligned, in INIT and in RUN, with a bad CRC or
       malformed, saturating. Flits cut while hunting are not counted
   * - 0x020
     - RETRIES_SENT
     - [15:0]
     - RO, write clears
     - 0
     - retry requests sent, saturating
   * - 0x024
     - REPLAYS
     - [15:0]
     - RO, write clears
     - 0
     - retry requests received in RUN whose ack is not ``T``, saturating
   * - 0x028
     - SEQ_STATE
     - [7:0] E, [15:8] T, [23:16] oldest unacknowledged
     - RO
     - 0
     - sequence state
   * - 0x02C
     - TX_CADENCE
     - [7:0] M, [15:8] N
     - RW
     - 0, by hresetn only (from release 1.3)
     - transmit cadence: M beats in every N core cycles (see Transmit cadence);
       0 stops the transmitter. Legal values are 0 and 1 <= M <= N. A write of any
       other value is ignored and ends OKAY. Up to release 1.2.1 the address was
       unmapped and the cadence was fixed at 8 of 9

An error in the same cycle as a write of 1 to its sticky bit leaves the bit set,
so no error is lost to a clear. An event in the cycle of a write that clears its
counter is counted after the clear.

A replay read whose parity does not match sets replay_parity_error; the flit is
still sent, with a new CRC, so the error is left to the register reader.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
synchronously inside the block. The minimum lengths are 12 ns for core_rst_n and
hresetn, which reach the hclk side of the register bridge, and 4 ns for rx_rst_n.
The transaction layer is reset with core_rst_n.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rx_rst_n
     - lane capture and the elastic buffer (both sides) are cleared; the assembler
       hunts for alignment again, the flits lost meanwhile fail and cost one retry
       request; nothing else changes
   * - core_rst_n
     - all core state but TX_CADENCE, the elastic buffer and the core side of the
       register bridge are cleared; the link restarts with the init exchange; AHB accesses end
       with ERROR until the reset has ended
   * - hresetn
     - the AHB side and the handshake of the register bridge are cleared; an access
       in progress is dropped, although a write whose data phase had begun may still
       take effect; TX_CADENCE returns to 0, so the transmitter stops at the next
       start of its pattern until software writes the cadence again; the other
       registers keep their values

The first cycle after a reset ends is the cycle that begins at the first rising
edge of the domain's clock after the reset pin rises, and the rules below count
edges from there. They hold when the pin rises between edges, as the minimum
lengths assume; a rise within a synchronizer's setup and hold window of an edge may
be counted from the next edge.

While a domain is in reset, no port behind it accepts or offers a transfer:
``tl_req_valid``, ``tl_verdict_valid``, ``tl_rsp_ready``, ``tl_link_up``,
``tx_valid`` and the lanes are 0 from the first core_clk edge after core_rst_n
falls until it is released, and ``ahb_hreadyout`` is 1 with OKAY from the first
hclk edge of an hresetn assertion while the master drives IDLE, as AHB-Lite
requires of a master in reset. An access in the first
cycle after hresetn rises is held until the block's own release and then served.
An access in the first cycle after core_rst_n or rx_rst_n rises is served as the
rules above say: after core_rst_n, accesses sampled at the first and second hclk
edges end with ERROR (see Registers).

Scan mode
---------

Scan mode is for the tester. With scan_mode at 1, the clock mux at the root of
each of the three clock trees (core_clk, rx_clk and hclk) selects scan_clk, so
every flop, register file and clock gate of the block runs on the rising edge of
scan_clk. tx_clk then follows scan_clk inverted and delayed, as it follows core_clk
in normal operation, and the rx lanes are sampled on the rising edge of scan_clk.
core_clk, rx_clk and hclk are ignored in scan mode, and scan_clk is ignored with
scan_mode at 0. The muxes are not glitch free, so scan_mode is changed only while
the clocks are stopped low and the resets are asserted.

scan_en selects between shift and capture. With scan_en at 1 the flops shift along
16 chains from scan_in to scan_out and every clock gate is held open. Chain 0
holds the rx_clk registers, chain 1 the hclk registers and chains 2 to 15 the
core_clk registers. The chains are stitched in the layout, so in the RTL scan_in
has no load, scan_en reaches only the test enables of the clock gates, and
scan_out is 0. With scan_en at 0 the block works as in normal operation, with
its three domains on one clock: register accesses, link traffic and the
transaction ports behave as the sections above describe.

The reset synchronizers are bypassed in scan mode, because the tester drives the
resets as data. Each internal reset follows its pins at once. A domain is reset
at every rising edge of scan_clk at which one of the pins that reach it (see
Resets) is low, and the first edge with those pins high is its first edge out of
reset. That is two scan_clk cycles sooner than in normal operation, where a
release passes the two flops of a synchronizer. For example, an AHB access in the
first cycle after hresetn or core_rst_n rises is served like any other, and an
rx beat at the first edge after rx_rst_n rises is taken. The minimum lengths of
Resets count three or four cycles of the slowest clock that each reset reaches,
so in scan mode every reset pin is held low for at least four rising edges of
scan_clk.
