Four-state runs of the bench, release 2.0.1
===========================================

The control state of cxl_llr is cleared by its synchronized resets, while
many datapath registers and the macro words have no reset. The one control register that the specification leaves
without a reset is the exchange number of the sequence controller
(``exchange_number[7:0]``), so that the exchange after a core reset never
reuses the number of the one before. Sign-off runs the
bench in two states, where every register starts at 0, so it cannot show an
unknown power-up value reaching an output or a verdict. Our earlier unknown
check (``make xcheck``) watches only the control outputs after reset, with idle
inputs. For release 2.0.1 we ran every run of the locked bench in the
simulator's four-state mode on the RTL, with every register, latch and macro
word unknown at time 0.

How the runs are made
---------------------

``make xstate-bench`` (``scripts/xstate_bench.py``) takes the run list as
``make bench-both`` does. That is the 12 runs of the bench in ``design.json``
and the 2 runs of the scan-mode bench ``cxl_llr_scan_tb`` from the sign-off
configuration, 14 runs at each grade:

.. list-table::
   :header-rows: 1

   * - grade
     - design file
     - configuration
     - core_clk period
   * - 1.125 GHz
     - ``design.json``
     - ``signoff/cxl_llr.toml``
     - 0.8889 ns
   * - 1.25 GHz
     - ``design_1250.json``
     - ``signoff/cxl_llr_1250.toml``
     - 0.800 ns

Each run is built and run in Verilator as sign-off builds it, and again in
four states with ``tests/xstate_tb.sv`` compiled in beside the bench. The RTL,
the bench and the model are unchanged. The wrapper binds two modules into the
RTL.

The first gives the exchange number its start value. It reads the bench's
``+seed`` (1 where none is given), draws from a private copy of it so that the
bench's own random sequence is left alone, and forces the register to the top
byte of the second draw at time 0. It releases the force at once, and the
register counts on from there. The second watches the outputs of the block
for unknown values. It samples on the falling edge of each clock root once
that domain's synchronized reset has been low for two cycles, in normal and
in scan mode alike:

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled
   * - tx_clk, tx_valid, tl_req_valid, tl_verdict_valid, tl_rsp_ready, tl_link_up, scan_out
     - every core_clk cycle
   * - tx_lane0 to tx_lane7
     - while tx_valid is high
   * - tl_req_slot_valid, tl_req_seq, tl_req_last
     - while tl_req_valid is high
   * - tl_req_slot_kind and tl_req_data of a slot
     - while tl_req_valid and that slot's valid bit are high
   * - tl_verdict_good, tl_verdict_seq
     - while tl_verdict_valid is high
   * - ahb_hreadyout, ahb_hresp
     - every hclk cycle

A run passes when both simulations end with BENCH PASS, their verdicts agree,
the start value was set exactly once and no watched output was unknown. A run
whose log lacks the start value or the watch's summary fails.

Results
-------

All 28 runs passed in both simulations, and no watched output was unknown
out of reset in any of them (``build/xstate/CONFIG/table.txt``). The watch
took 3,636 to 26,621 samples of the core clock root and 741 to 10,290 of the
hclk root in each four-state run.

.. list-table:: make xstate-bench, RTL
   :header-rows: 1

   * - run
     - seed
     - exchange number at start
     - 0.8889 ns, two states
     - 0.8889 ns, four states
     - 0.800 ns, two states
     - 0.800 ns, four states
   * - workload
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - crc
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - crc
     - 2
     - 184
     - PASS
     - PASS
     - PASS
     - PASS
   * - backpressure
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - backpressure
     - 3
     - 213
     - PASS
     - PASS
     - PASS
     - PASS
   * - allread
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - duplicates
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - registers
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - resets
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - resets
     - 5
     - 13
     - PASS
     - PASS
     - PASS
     - PASS
   * - init
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - overflow
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - scan-mode bench
     - 1
     - 156
     - PASS
     - PASS
     - PASS
     - PASS
   * - scan-mode bench
     - 2
     - 184
     - PASS
     - PASS
     - PASS
     - PASS

Both grades took 76 s of wall time on four threads, 37 s and 38 s. About 32 s
of each are the two Verilator builds, and a four-state run compiles and runs
in about 1 s.

Unknowns found
--------------

The exchange number is the only unknown that changed a verdict, and it comes
from the specified design. With the force taken out of the wrapper
(``make xstate-bench-selftest``), the init run at 0.8889 ns failed in four
states and passed in two. The unknown number goes out in the block's init
flits and into the compare that confirms the partner's echo
(``rtl/cxl_llr_seq_controller.sv``)::

   assign confirm = got_init && crc_init_flag && crc_ack == exchange_number;

so the link never comes up:

.. code-block:: text

   four-state: BENCH ERROR 2739.401 ns: link did not come up
   four-state: tl_link_up unknown in 37248 samples, first at 69.289 ns
   four-state: tx_lanes unknown in 3144 samples, first at 55.954 ns

In silicon the register powers up at some value, which the bench accepts
whatever it is, so the start value in the wrapper stands for that and is no
fix. No unknown came from a line of the bench or from the simulator's
pessimism, and the wrapper mends nothing else. No unknown from the design
reached a watched output, so no run is left as a miss.

Note that the four-state runs start the exchange count one step behind the
two-state ones. The register advances in the first cycle of a reset, found by
``reset_seen``, which has no reset either. At the first edge that flop is
unknown, the condition is unknown, and the simulator takes the branch without
the advance. In two states ``reset_seen`` starts at 0 and the count advances.
Both are behaviours the hardware can show.

The self-test also plants an unknown on tl_link_up for 4 ns after the link
has come up (``tests/cases/xstate_planted_x.sv``), which the watch reports as
``tl_link_up unknown in 5 samples`` and the run fails.

What was not checked
--------------------

* Registers that stay unknown without reaching a watched output, such as the
  datapath registers that have no reset. Unknown data that the bench compares
  (read data, responses, flits at the partner) fail the run through the
  bench's own checks.
* Data outputs while their valid is low, tl_req_slot_index, and ahb_hrdata
  outside the bench's reads.
* Unknowns hidden by the optimism of RTL simulation, where an unknown
  condition picks one branch of an ``if`` or ``case``, as with ``reset_seen``
  above. The placed and routed netlist runs from unknown only in
  ``make xcheck``, for the control outputs after reset, and the bench was not
  run on a netlist here.
* Start values of the exchange number other than the four that the seeds
  give (156, 184, 213 and 13).
* ``make xstate-bench`` is not yet part of ``make signoff``.
