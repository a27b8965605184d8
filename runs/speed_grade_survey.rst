Speed grade survey, 1.25 GHz
============================

The second speed grade runs core_clk and the forwarded tx_clk at 0.800 ns on the
outline, pins and macros of release 1.3. rx_clk, hclk and scan_clk keep their
periods, and the tl_* budget stays 0.360 ns. We measured how far the design is
from that grade in two ways. The release 1.3 base layout, which the flow builds
for 0.8889 ns, went through the whole sign-off of the grade. A trial layout was
synthesized, placed and clock-tree built for 0.800 ns from the same RTL and taken
to global routing, to see what a layout made for the grade gains.

Both grades read the same functional constraints. ``CORE_CLK_PERIOD`` in the
environment sets the core_clk period in ps (888.9 by default), and the setup
uncertainty of core_clk and tx_clk (3% of the period, rounded) and the crossing
and reset bounds (one core period) follow it. ``signoff/cxl_llr_1250.toml`` sets it
to 800 in both modes, reads ``design_1250.json`` (core_clk at 0.800 ns, so that
the bench, throughput and power run at that period), and shares everything else
with ``signoff/cxl_llr.toml`` through ``signoff/cxl_llr_implementation.toml``.

.. list-table:: What changes with the grade
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.25 GHz
   * - core_clk and tx_clk period
     - 888.9 ps
     - 800 ps
   * - their setup uncertainty
     - 27 ps
     - 24 ps
   * - crossing and raw reset bounds
     - 888.9 ps
     - 800 ps
   * - TX data minus tx_clk at the pins
     - -286 to +67 ps
     - -242 to +26 ps
   * - transmit cadence
     - 8 of 9
     - 4 of 5
   * - throughput, per 1000 core cycles
     - at least 410 flits
     - at least 369 flits
   * - logic power at TT
     - at most 27.5 mW
     - at most 30.6 mW

The TX window is the PHY's 350 ps setup and 150 ps hold taken from half a
period, less the setup uncertainty on one side and the 8 ps hold uncertainty on
the other. It shrinks from 353 to 268 ps but keeps its centre near -108 ps, so
the tx_clk delay line sized for the first grade still suits the second.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - layout
   * - grade-1250
     - ``signoff run signoff/cxl_llr_1250.toml --out build/signoff/grade_1250``
     - base, release 1.3: first on a build of commit 9aa902e, then on the build of run release-13 (commit 49b7d19), whose final netlist and DEF are the same files (sha256 56e00906865bc18d and 22207401865d5aa5); both runs gave the figures below
   * - trial800
     - ``make THREADS=4 grade-trial``, then ``make FLOW_VARIANT=trial800 CORE_CLK_PERIOD=800 grade-activity grade-report`` (also with ``GRADE_SLACK_MAX=60``)
     - trial800 to global routing, built at commit 91fd5a8, whose RTL, flow and constraints are those of 9aa902e
   * - base-800, base-888.9
     - ``make FLOW_VARIANT=base GRADE_STAGE=5_1_grt grade-report`` and the same with ``GRADE_STAGE=6_final``, each with and without ``CORE_CLK_PERIOD=800``, after ``grade-activity`` for power
     - base, release 1.3
   * - sdc-888
     - ``signoff run signoff/cxl_llr.toml --only sdc,constrained,exceptions --out build/signoff/sdc``
     - base, the first release 1.3 build (commit 1368d56)

``make grade-report`` times a saved stage in one session a corner, with the
stage's own parasitics (global-route estimates at 5_1_grt, our extraction at
6_final), and sorts the setup endpoints by unit and path class
(``scripts/grade_paths.tcl``, ``scripts/grade_table.py``). The unit is the RTL
instance under the top (request_port, rx_crc and so on, without a ``u_``
prefix). Gates lose their hierarchy in synthesis, so a path counts under
its endpoint's unit, or its startpoint's at an output. Power comes from the
workload run on the stage's netlist at the grade's period, recorded as SAIF by
the simulator.

Sign-off of release 1.3 at 1.25 GHz
-----------------------------------

.. code-block:: text

   SIGNOFF FAIL cxl_llr_1250 (not signed off): 31 passed; failed: record; not applicable: antenna, levels
   error run: runs/signoff.csv has no row for cxl_llr_1250: run once with --record, and commit it

Every check of the grade passed on the release 1.3 layout (run grade-1250). The
one failure is the record, since ``runs/signoff.csv`` has no row for
cxl_llr_1250 yet. We do not record it, because the grade is not released in
1.3: ``tb/pending`` lists ``cxl_llr_1250:record`` as its one open item, so that
with the pending list in place the verdict is SIGNOFF OPEN. The grade is closed
in release 2.0. The margin is thin, though. The layout was built for 0.8889 ns
and meets 0.800 ns at SS by 4.9 ps.

.. list-table:: Release 1.3 base layout at 0.800 ns (run grade-1250)
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - setup, func, SS / TT / FF
     - no negative slack
     - +4.9 / +80.3 / +60.9 ps
   * - hold, func, SS / TT / FF
     - no negative slack
     - +22.8 / +14.1 / +8.0 ps
   * - hold, shift, SS / TT / FF
     - no negative slack
     - +17.9 / +10.3 / +4.8 ps
   * - receive / transmit throughput, workload
     - at least 369 flits per 1000 core cycles
     - 376.5 / 376.5
   * - verdict to retry request
     - 8 core cycles
     - 7 at most
   * - power, workload at TT
     - none (estimate)
     - 84.9 mW, 59.9 in the macros
   * - logic power (power_mw less macro_power_mw)
     - at most 30.6 mW
     - 25.0 mW
   * - static IR drop
     - 3%
     - 2.54% (17.8 mV)
   * - bench, gate-level runs, mutants, coverage
     - as at 1.125 GHz
     - 18 of 18, 24 of 24, 2 of 2, 3 of 3 items passed

The five worst setup paths at SS end in the first stage of the two CRC trees,
four in rx_crc and one in tx_crc. The worst runs from
``flit_assembler.flit_data[149]`` to ``rx_crc.stage_low_sum[8]`` (+4.9 ps), and
the one in tx_crc from ``tx_select.sel_message[193]`` to
``tx_crc.stage_low_sum[12]`` (+9.9 ps). The bridge's crossing from
``ahb_slave.access_write`` to ``registers.retries[15]`` follows at +30.4 ps
against its bound of one core period.

Trial layout at 0.800 ns
------------------------

Synthesis at 800 ps chose more LVT cells (14.1% against 7.5% of the cells at
0.8889 ns) and 0.7% more cell area. After global routing the trial has no
failing setup endpoint at any corner, and its worst slack at SS is 50 ps better
than that of the base layout timed at the same period and stage.

.. list-table:: Setup and hold of both layouts, at 0.800 ns unless stated (ps; runs trial800, base-800, base-888.9, grade-1250)
   :header-rows: 1

   * - layout and stage
     - parasitics
     - setup SS wns / tns / failing
     - setup FF
     - hold FF (func)
   * - base at 0.8889 ns, 5_1_grt
     - global route
     - +60.9 / 0 / 0
     - +96.7
     - +3.6
   * - base at 0.8889 ns, 6_final
     - our extraction
     - +81.8 / 0 / 0
     - +94.2
     - +5.5
   * - base, 5_1_grt
     - global route
     - -25.0 / -167.3 / 19
     - +55.3
     - +3.6
   * - base, 6_final
     - our extraction
     - -4.1 / -4.1 / 1
     - +52.8
     - +5.5
   * - base, 6_final
     - sign-off
     - +4.9 / 0 / 0
     - +60.9
     - +8.0
   * - trial, 5_1_grt
     - global route
     - +24.8 / 0 / 0
     - +54.9
     - +7.1

On the base layout the step from global route to the routed and repaired layout
gained 21 ps at SS at either period, and sign-off's extraction read 9 ps better
than ours. If the trial gains the same when routed, it would sign off near
+55 ps at SS. That is an estimate, since the trial was not routed.

.. list-table:: Failing setup endpoints of the base layout at 0.800 ns, 5_1_grt at SS (run base-800)
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - depth of worst
     - worst path
   * - tx_crc
     - 8
     - -25.0
     - 11
     - ``tx_select.sel_message[204]`` to ``tx_crc.stage_low_sum[14]``
   * - packer
     - 1
     - -12.1
     - 19
     - ``seq_controller.link_run`` to ``packer.tl_rsp_ready``
   * - rx_crc
     - 6
     - -11.9
     - 11
     - ``flit_assembler.flit_data[149]`` to ``rx_crc.stage_low_sum[8]``
   * - replay_buffer
     - 2
     - -8.5
     - 8
     - ``packer.pack_slot[1].format[1]`` to the write data of ``replay_buffer.ram.id_parity`` (64x21)
   * - tracker
     - 2
     - -2.0
     - 17
     - ``tracker.take_store[2].index[2]`` to ``tracker.offer_index[0][3]``

By class these are 17 register-to-register endpoints and 2 at macro pins. No
input, output or crossing path failed. Routed, only the rx_crc endpoint stayed
below zero in our extraction (-4.1 ps), and none in sign-off's.

The trial has nothing below zero, so the table below lists its endpoints under
60 ps at SS instead, with the worst path of each unit and its depth in cells,
buffers and inverters included.

.. list-table:: Trial setup endpoints under 60 ps, 5_1_grt at SS (run trial800)
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - depth
     - class
     - worst path
   * - replay_buffer
     - 3
     - +24.8
     - 11
     - macro
     - ``replay_buffer.ram.high_slots`` read data to ``replay_parity_error``
   * - elastic_buffer
     - 6
     - +25.5
     - 9
     - register
     - ``rx_path_reset_sync`` to ``write_pointer_sync.first_stage[4]``
   * - seq_controller
     - 4
     - +25.9
     - 17
     - register
     - ``tx_next_seq[0]`` to ``replay_active``
   * - rx_crc
     - 25
     - +28.5
     - 11
     - register
     - ``flit_assembler.flit_data[437]`` to ``stage_high_sum[11]``
   * - request_port
     - 11
     - +30.8
     - 5
     - output (1), input (2), register (8)
     - ``tl_req_valid`` register to its pin
   * - tx_crc
     - 12
     - +33.0
     - 11
     - register
     - ``tx_select.sel_message[267]`` to ``stage_high_sum[3]``
   * - slot_unpacker
     - 12
     - +35.2
     - 12
     - register
     - ``core_reset_sync`` to ``owed[2]``
   * - packer
     - 5
     - +37.4
     - 19
     - register (3), input (2)
     - ``seq_controller.link_run`` to ``tl_rsp_ready``
   * - tracker
     - 21
     - +38.9
     - 11
     - register
     - ``flit_assembler.flit_data[23]`` to the enable of the ``take_store[2]`` clock gate
   * - registers
     - 2
     - +51.8
     - 21
     - crossing
     - ``ahb_slave.access_index[0]`` to ``replays[15]``, bound of one core period

By class that is 91 register-to-register endpoints (worst +25.5 ps), 4 inputs
(+43.7), 1 output (+30.8), 3 macro pins (+24.8) and 2 crossings (+51.8).

.. list-table:: TX pins at 0.800 ns against the window of -242 to +26 ps (ps; runs trial800, base-800)
   :header-rows: 1

   * - layout
     - late data minus late tx_clk, SS
     - early data minus early tx_clk, FF
     - worst TX setup slack
     - worst TX hold slack
   * - base, 6_final
     - -143.9 to -132.2
     - -53.9 to -47.3
     - +52.8 (FF)
     - +59.8 (SS)
   * - trial, 5_1_grt
     - -154.3 to -142.2
     - -58.6 to -50.7
     - +54.9 (FF)
     - +49.2 (SS)

Both sit well inside the window at both corners, and the pins' own checks, with
derates and uncertainty, keep about 50 ps on either side.

.. list-table:: Size and power (runs trial800, base-800, grade-1250)
   :header-rows: 1

   * - figure
     - base
     - trial
   * - cells after synthesis, LVT / SLVT share
     - 38,944, 7.5% / 1.2%
     - 39,345, 14.1% / 2.8%
   * - cells at 5_1_grt, cell area
     - 46,697, 8,227.6 um2
     - 47,147, 8,283.7 um2
   * - utilization at 5_1_grt, limit 52.0%
     - 50.9%
     - 51.1%
   * - SLVT share at 5_1_grt, limit 28%
     - 2.8%
     - 4.5%
   * - logic power at TT at 5_1_grt, our activity (sequential, combinational, clock)
     - 32.3 mW (11.7, 15.2, 5.4)
     - 32.8 mW (11.8, 15.5, 5.5)
   * - logic power at TT at 6_final, our activity and extraction
     - 32.0 mW (11.7, 15.1, 5.2)
     - not routed
   * - logic power at TT, sign-off
     - 25.0 mW (11.6, 8.3, 5.1)
     - not run

On the routed base layout our own power reads combinational power 6.8 mW above
sign-off's, while the sequential and clock parts agree within 2%. We did not
find the cause, so we compare the two layouts only by our own method and at the
same stage. The trial takes 0.5 mW (1.5%) more, which would put it near 25.5 mW
in sign-off against the goal of 30.6.

The cause was later found in our SAIF, which left out every gate and net with a
name from synthesis (``runs/power_methods.rst``). With it fixed, the routed base
layout reads 25.4 mW (11.7, 8.5, 5.2) at 0.800 ns. The global-route figures
above were not measured again.

Causes and release 2.0
----------------------

No path needs another cycle of latency. The trial meets 0.800 ns at global route
with every class at least 24.8 ps clear, and the base layout, built for the
slower clock, already passes sign-off. What 2.0 should change is where the
margin goes, class by class.

Register to register. The worst are the first stages of the receive and
transmit CRC (11 cells, mostly XOR2 and full adders used as three-input XOR),
the tracker's free-entry search behind the take registers (17 cells), and the
sequence controller's replay decision (17 cells). On the base layout the tx_crc
path also lost 60 ps to clock skew. Its launch bank, behind the tx_select
message gate, is clocked 60 ps after the capture bank behind the tx_crc stage
gate, through buffers of the same depth that carry more load. Synthesis at the grade's period and LVT sizing closed all of them in
the trial. For 2.0 we would build for 0.800 ns and let the tree builder balance
the gated message banks against the CRC stage registers. If more margin is
wanted, the tracker can keep its next free entries in registers (precomputed a
cycle ahead from the valid bits and the takes of that cycle), which keeps the
cycle behaviour.

Macro pins. The 64x21 beside the replay RAMs is clocked level with the registers
(one level), and its parity input carries an 83 ps hold delay cell for the
macro's 50 ps hold time. On the base layout the parity of the packed header
reached its write data 8.5 ps late at global route. Its read side, the parity
check of the 64x256 read data, is the trial's worst path (+24.8 ps). The parity
written can be computed from the slot fields a cycle earlier and registered
beside them, which takes the XOR tree off the cycle that also carries the delay
cell. The read check can stay, since it already
meets with margin.

Inputs and outputs. The tl_* budget stays 360 ps at both grades, so it now takes
45% of the period in place of 40%. The tl_req_valid output keeps 30.8 ps in the
trial, from a register with nothing behind it but the pin's repeaters, so that
budget needs placement (the port registers above their pins, as now) and no RTL
change. The packer's tl_rsp_ready takes link_run from the sequence controller
across the block (19 cells). A copy of link_run in the packer, loaded from the
same next state, would shorten it without changing a cycle.

Synchronized resets. rx_path_reset and core_reset each fan out from one
synchronizer to all the flops they clear, and their paths to the pointer synchronizers and
the unpacker are among the trial's closest (+25.5 and +35.2 ps). Duplicating the
last synchronizer stage per unit keeps the release timing exact and splits the
fan-out.

Crossings. The bridge's held-access paths from hclk registers to the core
registers are bounded by one core period and keep +30.4 ps in sign-off and
+51.8 ps in the trial. They need no change.

TX pins and hold. The TX pins keep about 50 ps on both sides at 0.800 ns, and
hold at FF is as thin as at the first grade (+8.0 ps func, +4.8 ps shift in
sign-off), so neither sets the grade.

Not run
-------

The trial was not detail-routed, extracted or signed off, and its shift mode
was not timed (``make grade-report`` times the functional mode alone). Its
power rests on global-route parasitics and our own activity, whose combinational
part reads high against sign-off. Equivalence, scan and our own checks were not
run on the trial. ``make signoff`` as a whole was not run for the base
configuration on this build. Of it we ran the base layout's build, views and
placed files, and the constraint checks of ``signoff/cxl_llr.toml`` at the
default period (run sdc-888: sdc, constrained and exceptions passed, with
crossing bounds of 0.8889 ns). A first sign-off of the grade with the bench of
release 1.2.1 failed every bench-driven check, because that bench never writes
TX_CADENCE and the transmitter stays stopped. Its figures are not used here.
