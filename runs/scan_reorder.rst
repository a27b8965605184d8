Scan reorder after the clock tree
=================================

The signed-off layout grew from 51.6% utilization after placement to 56.2% on
the final layout, against a target of 52 +- 2. The growth is hold buffers,
12,491 of them (1,036 um2). The chains are stitched by location after the
rough first placement, long before the tree exists, so two neighbours in a
chain often hang on different clock leaves. In shift mode every tree runs on
scan_clk, and hold repair pads most such links.
Before the reorder, 6,198 of the 12,140 scan links crossed from one leaf to
another. At the tree stage repair stopped at its buffer limit (10,644) with
hold still open, and the global route added 1,844 more.

In the ``reorder`` variant ``flow/scan_reorder.tcl`` runs as the hook after
the tree, and goes on into ``clock_finish.tcl`` once it is done, so repair
runs as before. It walks each chain from its scan_in pin and keeps its flops,
its first net and its last flop. The other flops are grouped by the net that
clocks them. The groups follow each other by the mean position of their
flops in the old chain, and within a group each next flop is the nearest one
left. A synchronizer's first stage keeps its own second stage right behind
it. Every chain keeps its length, so the chain report of the stitching step
still gives the scan shift check the right lengths. Each TX launch flop keeps
its BUFx2 in front of the next SI pin. Repeaters that only served the old
links (59) are removed. The variant is selected in ``config.mk`` and its
placement is the same database as the base (the legalized placement has the
same checksum).

The first attempt also moved the load that leads from the old last flop to
scan_out. On chains 2, 7 and 9 that load is a repeater from placement repair
that also drives functional logic, so functional loads moved to another flop.
Sign-off's workload run on the final netlist caught it:

.. code-block:: text

   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
   BENCH ERROR 251.999 ns: host received slot 144386e3e4576365e52c3f03d8a23222 (format 2),
   144386e3e4576365e52c3f02d8a23222 expected

The last flop of every chain now stays where it was, with its clock group
just before it, and the way to scan_out is never rewired. The fixed netlist
is equivalent to the RTL (scan_en and scan_mode held at 0, 10 s). The broken
one was not put through the equivalence check before sign-off, which would
have found it in seconds.

Results
-------

Both layouts were built with ``THREADS=8``. Hold buffers are counted by the
pins they lead to, through other hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reorder
   * - scan links between leaves, before repair
     - 6,198
     - 582
   * - hold buffers after repair at the tree
     - 10,644 (limit reached)
     - 8,196 (margin met)
   * - hold buffers added at global route
     - 1,844
     - 800
   * - hold buffers on the final layout
     - 12,491 (1,036.0 um2)
     - 9,002 (743.2 um2)
   * - of them on SI pins only
     - 6,249 (493.5 um2)
     - 3,371 (247.8 um2)
   * - of them on SI and other pins
     - 1,722 (133.0 um2)
     - 848 (67.0 um2)
   * - of them on D pins only
     - 2,333 (219.4 um2)
     - 2,580 (237.2 um2)
   * - of them on other pins (macros, ports)
     - 2,187 (190.1 um2)
     - 2,203 (191.1 um2)
   * - cells on the final layout
     - 62,202
     - 59,011
   * - utilization after the tree
     - 55.6%
     - 54.9%
   * - utilization, final (``make design-figures``)
     - 56.2%
     - 55.3%
   * - core_clk setup wns at SS, final (ps)
     - 25.1
     - 46.1
   * - worst hold at FF, final (ps)
     - 7.9 (shift)
     - 10.0 (shift)

The other clocks hardly moved (hclk 610.3 ps, rx_clk 141.8 ps, tx_clk
124.6 ps at SS). The global route overflow was 23 tracks on 23 edges against
25 on the base, and detailed routing left no violation. Our clock check
passed at SS and FF, every figure within about 1 ps of the base (core_clk
skew 14.5 ps at SS, worst TX lane spread 10.6 ps in lane 3). The scan shift check
passed on all 16 chains of the final netlist, and the chain items of the
floorplan check passed on the reordered database after the tree:

.. code-block:: text

   PASS scan chains: 16 chains of 285 62 842 843 843 850 844 843 843 843 843 843 843 843 843 843 flops, 12156 scan flops, 0 faults
   PASS scan enable tree: scan_en drives 33 cells and reaches 12170 enables through buffers

What remains
------------

The reorder takes 3,489 hold buffers (293 um2) and 0.9 points off, which is
not enough for the target. Most of the SI buffers now left sit on links within one leaf
(3,327 of 11,557 such links, 3,592 buffers, nearly all one BUFx2 each). Such
a link has no skew to speak of. At FF it launches with 33 to 36 ps of clock
to QN against 8 ps of uncertainty and 6.5 ps of SI hold time, which leaves
about 19 ps, below the 25 ps margin that repair keeps for the whole design:

.. code-block:: text

   127.3 v ahb_slave.access_index[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     8.0  115.7   clock uncertainty
   -13.6  102.1   clock reconvergence pessimism
     6.5  108.5   library hold time

The margin was set by the worst paths, which lost 12 to 13 ps of hold
between the global route and extraction. A short link within a leaf should
lose far less, but that was not measured. Together with the links between
leaves (261 padded, 293 buffers) the scan pads come to about 1.3 points, and
the D, macro and port pins hold another 1.7. The outline at 52% counts no
hold buffers at all, so even with every scan pad gone the layout would sit
near 54%.

Sign-off
--------

The whole sign-off of the fixed layout (``-D variant=reorder``, 15 minutes)
passed every check of the design and failed only the comparison with the
recorded figures, which belong to the base layout:

.. code-block:: text

   fail cell_area_um2: 9316.1, recorded as 9539.9 (within 191)
   fail setup_slack_ns: 0.05204, recorded as 0.033106 (within 0.0178)
   fail wire_length_um: 5.1445e+05, recorded as 5.0332e+05 (within 1.01e+04)
   SIGNOFF FAIL cxl_llr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The cell area and setup slack moved the right way. The wire length grew by
2.2%, which we take to come from the jumps between clock groups (not
measured). If the reorder is taken into the base, the record must
be renewed with ``--record``. Its main figures:

.. code-block:: text

   setup_slack_func_SS_ns 0.05204     hold_slack_func_FF_ns 0.015262
   setup_slack_shift_SS_ns 1.791547   hold_slack_shift_FF_ns 0.012328
   drop 2.29 %, 16 mV   placed_cells 59011   cell_area_um2 9316.1   utilisation_pct 55.3   power_mw 86.6

The worst hold path at FF is still ``tl_rsp_data[237]`` to
``packer.buffer[250]``, in both modes, and the worst setup path runs from the
replay RAM (``rd_out[197]``) to ``replay_buffer.replay_parity_error``.

Left unchecked: the hold that short links within a leaf lose after routing,
which decides whether a smaller shift margin is safe, and the xcheck of our
own checks, which was not run on this layout. The deck ran on its default
windows only, as in the base runs.

The reorder then became the hook of the base flow. The base layout, rebuilt from
synthesis with it (run signoff-5), gave ``SIGNOFF PASS cxl_llr: 28 passed`` with the
record renewed, setup +52.0 ps at SS and hold +12.3 ps at FF in shift mode, 59,011
placed cells and 55.3% utilization; our clock report passed at SS and FF and the
utilization check still failed. The rest of the growth is in the outline itself,
which budgets no hold buffers: even with every scan pad gone the layout would sit
near 54%. A smaller hold margin in shift mode, and an outline that budgets the hold
buffers of the macro and port pins, are the next attempts.

