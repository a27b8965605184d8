Reset release on an hclk edge
=============================

The register bridge leaves reset on the hclk side through
``bridge_hclk_reset_sync`` (``rtl/cxl_llr.sv``), a two-flop synchronizer on
``ahb_root_clock`` that hresetn and core_rst_n both assert at once. Its output
falls at the second rising hclk edge that sees both resets high. The registers
run of the bench checks that a write started in the first hclk cycle after
core_rst_n rises still ends with ERROR.

On the patched release 1.2.1 sources (``make eco-source`` at commit 3c9086f) this
run passed in Verilator and failed in the team's simulator, built through its
Verilator interface with the same options (``--binary --timing``, timescale
1ns/1ps, ``+test=registers +period_ns=0.8889``). We ran both on a copy of the
patched sources under ``build/`` with display probes in the reset synchronizer
and in the bench, which print the time of the release, the time of every
rising hclk edge and the state of the two flops. For seed 1, Verilator:

.. code-block:: text

   PROBE 14761.378 ns bench: core_rst_n released, hclk 1, last hclk rise 14761.378 ns
   PROBE 14761.378 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: clock edge, raw_reset_n 0, stages 11 -> 11
   PROBE 14761.378 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: raw_reset_n -> 1
   PROBE 14765.378 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: clock edge, raw_reset_n 1, stages 11 -> 10
   PROBE 14769.378 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: clock edge, raw_reset_n 1, stages 10 -> 00
   BENCH PASS

and the team's simulator:

.. code-block:: text

   PROBE 14757.410 ns bench: core_rst_n released, hclk 1, last hclk rise 14757.410 ns
   PROBE 14757.410 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: raw_reset_n -> 1
   PROBE 14757.410 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: clock edge, raw_reset_n 1, stages 11 -> 10
   PROBE 14761.410 ns cxl_llr_tb.dut.bridge_hclk_reset_sync: clock edge, raw_reset_n 1, stages 10 -> 00
   BENCH ERROR 14785.410 ns: write in the first cycle after core reset ended OKAY, ERROR expected
   BENCH FAIL

The two simulators draw different numbers from the same seed, so the hclk
phase differs by 32 ps, but in both the release falls in the time step of a
rising hclk edge. Verilator runs the synchronizer's clock edge first, so the
first flop sees the release one edge later, while the team's simulator updates
``raw_reset_n`` first. The synchronized reset then falls one hclk cycle
earlier, and the bench's write, which starts at a fixed edge after the
release, is accepted instead of refused. Seeds 2 to 6 gave the same split,
every release on an edge.

The release in question follows ``expect_error`` in ``test_registers``
(accesses while the core domain is in reset), which returns from a rising hclk
edge. SystemVerilog leaves the order of two events in one time step open, so
both simulators are right, and the bench races with the design. ``reset_during_write``
has the same pattern: when the write outlasts the hold time, ``wait
(write_done)`` returns at the edge that ends the transfer. In the resets run
the write had always ended first, and none of the 14 releases of each run fell
on an edge for seeds 1 to 40 in either simulator, so that run passes in both.

The fix belongs in the bench: every asynchronous input must change between
clock edges. A scratch copy that waits for the falling hclk edge before both
releases passed in both simulators. The release 1.3 bench now releases every
reset clear of all clock edges, and ``make bench-both`` on it (merge 1ec6344)
passed all 12 runs of the bench and both runs of the scan-mode bench in both
simulators, at 0.8889 ns (``design.json``) and at 0.800 ns
(``design_1250.json``).

.. list-table::
   :header-rows: 1

   * - run, patched 1.2.1 sources
     - Verilator, as released
     - team's simulator, as released
     - Verilator, release at falling hclk
     - team's simulator, release at falling hclk
   * - registers, seed 1
     - PASS
     - FAIL
     - PASS
     - PASS
   * - registers, seed 2
     - PASS
     - FAIL
     - PASS
     - PASS
   * - resets, seed 1
     - PASS
     - PASS
     - PASS
     - PASS
   * - resets, seed 5
     - PASS
     - PASS
     - PASS
     - PASS

Only these four runs were made with the falling-edge copy. The other runs of
the bench and the scan-mode bench were not repeated on it.
