First sign-off runs of the routed layout
========================================

Four whole runs of ``make signoff`` were made on the base variant, each on a
layout rebuilt from synthesis with ``THREADS=8``. A run took 15 to 17 minutes
and stayed far below the machine's memory.

The first failed most of the netlist checks at once:

.. code-block:: text

   ERROR: Cannot add cell `\macro_clock_0' because a signal with the same name was
   already created at .../layout/final.v:44961

Our own clock buffers and their output nets had the same names, which the
router takes but a Verilog reader does not. The nets are now named after
their buffer with ``_out``. The same run failed the deck on M6.W.2 (197
markers at the supply stacks, see ``supply_beside_macros.rst``) and hold at
FF by 0.7 ps on three scan links behind the TX launch flops.

The second run passed timing, the deck, LVS and the drop, and failed two
electrical checks of our own making:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst lane_capture.lanes[122]$_DFF_P_/SE 0.3226 ns (at most 0.32)
   fail slew/func/TT: 112.85 ps (at most 60), rx_reset_sync.stages[1]$_DFF_PN1_/CLK; 30 of 12166 pins over

The scan_en leaves had been placed at their loads before global placement,
and the lane registers then moved above their pins, so ``legalize.tcl`` now
puts each leaf back in the middle of its loads. Each clock gate also has a
leaf of its own, since the ICGx4 test enables lay far apart on one leaf and
missed the slew limit at SS. The rx_clk pointer leaf had been put into the
south strip while its 30 loads lay 40 to 60 um away. The rx_clk registers
beyond the lanes now join the strip, with their leaves, and the reset
synchronizer has a leaf of its own. The bench and the gate-level runs of
``test=allread`` failed in this run on the RTL of that hour, which has since
changed, and passed in the third.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
     - third run
   * - slack (setup, hold, both modes, SS TT FF)
     - hold at FF -0.7 ps
     - 45 of 45
     - 45 of 45
   * - electrical
     - 14 test enables over the slew limit
     - 5 test enables over
     - 13 of 13
   * - clocks
     - not run
     - clock pin slew 112.9 ps (limit 60)
     - 16 of 16, slew 35.5 ps
   * - drc
     - M6.W.2, 197 markers
     - passed
     - passed
   * - lvs, routing, grid, ir
     - passed (ir not run)
     - passed, drop 2.29%
     - passed, drop 2.29%
   * - netlist checks (rtl, equiv, structure, crossings, gatesim)
     - errors on the duplicate names
     - passed, except test=allread
     - passed

The third run ended ``SIGNOFF PASS cxl_llr: 28 passed``, with frozen,
antenna, rebuilt, levels, faults and record not applicable. It was made with
``--record``, which wrote ``runs/signoff.csv``. Its main figures:

.. code-block:: text

   setup_slack_func_SS_ns 0.036237    hold_slack_func_FF_ns 0.017885
   setup_slack_shift_SS_ns 1.93368    hold_slack_shift_FF_ns 0.020725
   port_skew/func/SS/core_clk 0.010495 ns (at most 0.044445), 0 of 1146 port registers over
   port_skew/func/SS/rx_clk 0.010359 ns (at most 0.05), 0 of 257 port registers over
   drop/VSS 2.2906 % (at most 3), 16 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   placed_cells 61843   cell_area_um2 9504.1   utilisation_pct 56.0   power_mw 86.3

Our own clock check (``scripts/clock_report.tcl`` on the extracted final
layout) passed at SS and FF: core_clk skew 22.5 ps and insertion 284.9 ps,
rx_clk insertion 119.2 ps, capture spread 4.5 ps in a lane and 9.3 ps across,
TX pin spread 11.2 ps in a lane and 4.4 ps across, port registers within
8.9 ps of their clock's mean. The design-figures check failed on
utilization, 56.0% against 52 +- 2 (51.6% after placement), and 56.2% on the
fourth. The 11,930 hold buffers of the third (968 um2, 3.9 points) account
for all of it. Most sit on scan links
between flops of different clock leaves, and a scan reorder after the tree
would remove them. That is left open in ``signoff/pending``.

The RTL then changed (the answer to a repeated init), and the layout was
rebuilt. On it, our clock check failed one TX lane:

.. code-block:: text

   FAIL tx lane 3 spread: 31.1 ps, limit 30
   tx_lane3[14]: {output1528 BUFx2_ASAP7_75t_L 1} {hold20278 BUFx2_ASAP7_75t_R 0} {_045138_ INVx1_ASAP7_75t_L 1}

Hold repair had put a buffer on 35 TX pins, for shift mode, where the pins
are timed against the mean arrival of scan_clk and the 25 ps margin reached
them. The cells of the TX pins were already dont_touch, and now their nets
are too. The fourth run, on that layout, ended ``SIGNOFF PASS cxl_llr: 28
passed`` and renewed ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_func_SS_ns 0.033106    hold_slack_func_FF_ns 0.013052
   setup_slack_shift_SS_ns 1.820594   hold_slack_shift_FF_ns 0.011421
   drop/VSS 2.2904 % (at most 3), 16 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   placed_cells 62202   cell_area_um2 9539.9   utilisation_pct 56.2   power_mw 86.6

The worst setup path is the hclk to core_clk crossing under its bound of one
core period (``ahb_slave.access_index[1]`` to ``registers.replays[14]``), and
the worst hold path runs from ``tl_rsp_data[221]`` to ``packer.buffer[234]``
at FF. Our clock check passed at both corners on the extracted layout: TX
spread 10.3 ps in a lane at most, core_clk skew 15.6 ps and insertion
266.5 ps, rx_clk insertion 118.9 ps.

Left unchecked: the deck ran on 56 of the die's 276 windows (``--seed``
draws others), the macros are black boxes with their LEF pins only, the drop
was taken with the M9 straps fed whole and with glitch power left out, and
the macros' power is what Liberty and the limits file state.
