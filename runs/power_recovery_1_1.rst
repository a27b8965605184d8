Power and area recovery, release 1.1
====================================

Release 1.0 spent 30.49 mW of logic power on the sustained workload at TT, 14.78
mW of it in 12,168 registers of which only 5,528 sat behind its 14 clock gates,
and filled 53.0% of the core against the specification's 52% (run record *Power
and area baseline of release 1.0*). Release 1.1 gates the register banks that
the baseline showed clocked while their enable was low, and lets synthesis drop
their hold multiplexers, in the same outline and with the same pins. The figures
below are from sign-off's per-instance power of run release-11 and from ``make
gating-table``, ``make power-table`` and ``make repair-nets`` on that build.

Clock gating
------------

Each bank named in the baseline's gating table got a clock gate through the
wrapper, opened by the enable that the RTL already computed; the commit of each
names its row. The bench, mutants, coverage, equivalence of the synthesized
netlist and the four-state run passed after each.

.. list-table::
   :header-rows: 1

   * - row
     - registers
     - gates
     - enable high on the workload
     - synthesized area (um2)
   * - tracker.queue_record, tracker.queue_index
     - 852
     - 12, one per slot
     - 0.017 per slot
     - 7,093.0 to 6,920.2
   * - tracker.entry_seq
     - 640
     - 80, one per entry
     - 0.003 per entry
     - 6,920.2 to 6,869.0
   * - tracker.taking_record, tracker.taking_index
     - 221
     - 3, one per take
     - 0.14 / 0.05 / 0.01
     - 6,869.0 to 6,872.2
   * - packer.buffer
     - 538
     - 2, one per entry
     - 0.30 each
     - 7,093.0 to 6,994.4
   * - packer.lookup_beat
     - 269
     - 1
     - 0.60
     - 6,994.4 to 6,912.3
   * - packer.pack_stage_slots
     - 261
     - 1
     - 0.71
     - 6,912.3 to 6,880.9
   * - packer.open_slots
     - 260
     - 2
     - 0.60 / 0.20
     - 6,880.9 to 6,876.1
   * - packer.pack_slots
     - 390
     - 3, one per slot
     - 0.40 each
     - 6,876.1 to 6,855.5
   * - tx_gearbox.current_flit
     - 512
     - 2
     - 0.42
     - 7,093.0 to 7,044.6
   * - flit_assembler.partial (words 7 to 15)
     - 288
     - 1
     - 0.47
     - 7,044.6 to 7,013.4
   * - request_port.tl_req_data and the port's other registers
     - 288
     - 5
     - 1.00
     - 7,013.4 to 6,908.7
   * - request_port.verdict_queue_seq
     - 72
     - 1
     - 0.40
     - 6,908.7 to 6,908.8

The area column is each unit's series from 7,093.0 um2; all together the
synthesized area is 6,614 um2 (38,801 cells by our count, 38,793 by sign-off's). The port registers of the request
port are open in every cycle of the workload, since tl_req_ready never falls
there. Their gates save no clock power on it, but they take out 288 hold
multiplexers and put tl_req_ready on five gate enables in place of 288
multiplexer selects, the fanout that carried release 1.0's worst setup path
(+34.8 ps, tl_req_ready to tl_req_data[106]). The pack stage is open 71% of the
workload's cycles, 84 to 97% on the other runs; it is kept for its 261
multiplexers.

Left on the free clock: the tracker's per-entry flags (five registers an entry,
six events to OR into an enable, and no multiplexer to remove), the request
port's pushed beat (its value reaches the port whenever the port is free, push or
not), tx_gearbox.beat_data (loaded every cycle), and banks of under 12 registers.

.. list-table:: Registers behind clock gates
   :header-rows: 1

   * - 
     - release-1
     - release-11
   * - clock gates
     - 14
     - 127
   * - registers behind a gate
     - 5,528 of 12,168
     - 9,831 of 12,168
   * - enable registers without a gate
     - 4,366
     - 284

Power
-----

.. list-table:: Logic power by cell class on the workload at TT (mW)
   :header-rows: 1

   * - class
     - release-1
     - release-11
   * - registers
     - 14.78
     - 11.05
   * - clock-tree buffers
     - 5.18
     - 4.76
   * - clock gates
     - 0.02
     - 0.13
   * - logic
     - 5.43
     - 4.87
   * - repair buffers
     - 3.31 (3,398 cells)
     - 2.07 (2,260 cells)
   * - hold buffers
     - 0.96 (2,687 cells)
     - 0.37 (1,951 cells)
   * - port and scan buffers
     - 0.82
     - 0.78
   * - logic power (power_mw less macro_power_mw)
     - 30.49
     - 24.02

The goal of at most 27.5 mW is met with 3.5 mW to spare. The registers save
3.7 mW, most of it in the tracker (5.01 to 2.08 mW for the whole unit), the
packer and the transmit gearbox. The repair buffers fell by 1.24 mW, since the
hold multiplexers' select nets, which fanned out to whole banks, are gone.

Repair buffers
--------------

The largest groups of release 1.0's repair buffers drove the enables of ungated
banks: 309 between tx_gearbox.current_flit and beat_data, and the selects into
the current flit and the replay queue. After gating, the largest group is 153
buffers on the request port's data into the port registers (tl_req_bank), then
130 behind tx_gearbox.remaining to beat_data and 126 on the tracker's queue
records. tl_req_ready now drives five gate enables and appears in no group of the
top twenty. The worst setup path at SS is now tl_rsp_data[130] into the packer's
response buffer at +72.3 ps (release 1.0: tl_req_ready at +34.8 ps); tl_req_ready
is worst only at TT and FF, at +204.8 and +271.2 ps.

Area
----

Synthesis dropped 479 um2 of cells (7,093.0 to 6,614.3 um2) while the register count
stayed at 12,168. The layout holds 8,178.3 um2 of cells, against 8,762.2 um2 in
release 1.0, and fills 50.7% of the same core by our design figures (53.0% in
release 1.0), under the 52.0% ceiling.

Not measured: power at SS or FF, and glitch power, since the workload's activity
comes from a run without cell delays. The macro power is the typical views'
estimate, as in release 1.0.
