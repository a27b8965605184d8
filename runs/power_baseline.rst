Power and area baseline of release 1.0
======================================

Release 1.0 draws 85.61 mW at TT on the workload by sign-off's estimate, 55.12 mW
of it in the eight macros, which leaves 30.49 mW for the logic (sequential 14.78,
clock 5.20, combinational 10.52, leakage 1.06). Before we change anything to
recover power and area, we measured where the logic power goes, which registers
already sit behind a clock gate, how often every enable is high on the workload,
and which nets the repair and hold buffers serve. The scripts take every input
as an argument, so the same targets will measure the new layout.

Every input below is the build of run release-1 (commit 8c9a772), called ``RC``
here (``/var/cache/.../rc_build``). It was read and never written, and nothing
was rebuilt.

Runs
----

.. code-block:: text

   make gating-table MEASURE_BUILD=$RC                                   23 s
   make power-table MEASURE_BUILD=$RC                                    10 s
   make repair-nets MEASURE_BUILD=$RC                                     8 s
   make hold-classes THREADS=4 HOLD_DIR=build/hold_classes \
     FLOW_VARS=$RC/flow/objects/asap7/cxl_llr/base/vars.sh \
     HOLD_DB=$RC/flow/results/asap7/cxl_llr/base/6_final.odb             14 s
   make measure-selftest MEASURE_BUILD=$RC                               24 s

.. list-table:: Inputs
   :header-rows: 1

   * - input
     - file under ``RC``
     - read by
   * - synthesized netlist
     - ``synth/cxl_llr.v``
     - gating-table
   * - final netlist
     - ``flow/results/asap7/cxl_llr/base/6_final.v``
     - power-table, repair-nets
   * - power per instance, TT, workload
     - ``signoff/cxl_llr/power/instances.tsv``
     - gating-table, power-table, repair-nets
   * - final and global-route databases, SPEF, flow settings
     - ``flow/results/asap7/cxl_llr/base/6_final.odb``, ``5_1_grt.odb``,
       ``6_final.spef``, ``flow/objects/asap7/cxl_llr/base/vars.sh``
     - hold-classes

The cells are read from the platform's TT Liberty (directions, clock pins,
functions, registers and clock gates) and LEF (areas and classes). The tables
are written to ``build/power/`` and ``build/hold_classes/``.

Method
------

``scripts/gating_table.py`` reads the synthesized netlist, whose registers keep
their RTL names. A register is gated when its clock pin leads back to a clock
gate. Its bank is its RTL name without indices, split by gate and clock, so the
eight ``request_port.entry_store`` gates give eight banks. Registers named
``$_DFFE_`` and the like have a hold multiplexer. For each of them the script
copies the cells between the register output and its D pin twice into a
monitor, with the output held at 0 in one copy and at 1 in the other. The
register holds exactly where D follows the held value in both copies, and every
other edge counts as enable high. This is the multiplexer select wherever the
loaded value does not depend on the register itself. In counters, an edge whose
new value equals the old counts as holding, which is an edge a clock gate could
skip. The monitor also counts, per bank, the edges at which any bit changes,
and every bit change at an edge whose measured enable was low. That count was 0
in every bank, which shows that the monitor samples before the edge.

The simulator builds the synthesized netlist with the kit's cell models, the
macro models of the testbench, the testbench itself (unchanged, instantiated by
``tests/power_probe_tb.sv``) and the generated monitor, and runs
``+test=workload +period_ns=0.8889``. The run passed with 9,993 core cycles,
3,980 flits accepted and 418.8 flits per 1000 cycles. The counts cover the whole
run, reset included, as sign-off's activity does.

``scripts/power_table.py`` classes every row of ``instances.tsv`` with the final
netlist. Clock-tree cells are those named ``clkbuf*`` or ``clknet*`` and every
combinational cell that drives a net between a clock port and a clock pin.
Repair buffers are ``rebuffer*``, ``split*``, ``wire*``, ``max_*`` and the 11
``load_slew*`` buffers of the router's slew repair. Scan-enable buffers are the
buffer tree below ``scan_en``. Logic is the rest, the router's ``remap*`` cells
included. A cell named after a unit belongs to it. A cell with a flat name
(``_073168_``, ``rebuffer123``) takes the unit that holds more than half of the
register, clock-gate and macro pins in its fanout, else ``shared``. Where the
fanout ends at output ports alone, the registers behind the cell decide.

``scripts/repair_nets.py`` walks back from every repair and hold buffer through
buffers and inverters of any name to the net at the head of the chain, and
forward through logic to the register banks, macro pins and ports that the
chain feeds. It groups the buffers by that net, and again by the driver's bank
and the bank where most endpoints of each net lie.

Power by class and unit
-----------------------

.. table:: Power by cell class, mW (make power-table, power_table.rst; area in um2 from the LEF)

   ================================  ======  =======  ========  =========  =======  ======  ===================
   class                             cells   area     internal  switching  leakage  total   % of all but macros
   ================================  ======  =======  ========  =========  =======  ======  ===================
   registers                         12168   4446.2   13.120    1.652      0.006    14.779  48.5
   clock gates                       14      4.3      0.017     0.005      0.000    0.022   0.1
   clock-tree buffers and inverters  341     93.3     1.540     3.634      0.002    5.176   17.0
   logic                             31352   3530.9   2.180     3.237      0.012    5.428   17.8
   repair buffers                    3398    253.8    0.385     2.925      0.004    3.313   10.9
   hold buffers                      2687    238.5    0.749     0.210      0.000    0.959   3.1
   port buffers                      1180    89.1     0.221     0.495      0.000    0.716   2.3
   scan-enable buffers               554     66.5     0.000     0.000      0.000    0.000   0.0
   tx_launch scan buffers            257     18.8     0.065     0.033      0.000    0.099   0.3
   tie cells                         476     20.8     0.000     0.000      0.000    0.000   0.0
   macros                            8       4391.1   38.086    0.601      1.031    39.718  -
   fill, tap and decap               78982   11120.1  0.000     0.000      0.000    0.000   0.0
   all but macros                    131409  19882.4  18.277    12.191     0.024    30.493  100.0
   all                               131417  24273.5  56.363    12.792     1.055    70.211  -
   ================================  ======  =======  ========  =========  =======  ======  ===================

The classes other than macros add up to 30.493 mW, sign-off's 30.49. Summed in
sign-off's groups they give its figures:

.. table:: The classes summed as sign-off groups them, mW (make power-table)

   =========================  ======
   group                      power
   =========================  ======
   sequential                 14.779
   clock                      5.198
   combinational              10.516
   leakage of all but macros  0.024
   =========================  ======

Sign-off's leakage of 1.06 mW is almost all in the macros (1.031 mW). The macro
rows of ``instances.tsv`` add up to 39.72 mW against sign-off's macro figure of
55.12 mW. The difference, 15.40 mW, equals the sum of the macro powers that
``signoff/cxl_llr.limits.toml`` gives for the IR-drop check (two 64x256 at 4.0,
the 64x21 at 0.6, the 128x64 at 2.0 and four 64x64 at 1.2). The file's total is
70.21 mW against 85.61 mW for the same reason, and the logic agrees exactly.

.. table:: Power by unit, mW (make power-table)

   ======================  ======  =========  =====  =====  ======  =====  =====  =====  ======  ==============
   unit                    cells   registers  clock  logic  repair  hold   ports  scan   macros  all but macros
   ======================  ======  =========  =====  =====  ======  =====  =====  =====  ======  ==============
   ahb_clock_mux           2       0.000      0.001  0.000  0.000   0.000  0.000  0.000  0.000   0.001
   ahb_reset_sync          4       0.001      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.001
   ahb_slave               336     0.019      0.016  0.000  0.000   0.000  0.000  0.000  0.000   0.035
   bridge_core_reset_sync  6       0.003      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.003
   bridge_hclk_reset_sync  4       0.001      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.001
   core_clock_mux          2       0.000      0.003  0.000  0.000   0.000  0.000  0.000  0.000   0.003
   core_reset_sync         6       0.003      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.003
   elastic_buffer          1718    0.098      0.210  0.255  0.018   0.416  0.000  0.000  23.892  0.998
   flit_assembler          4906    1.387      0.398  0.774  0.463   0.001  0.000  0.002  0.000   3.024
   lane_capture            1617    0.553      0.164  0.000  0.001   0.438  0.095  0.000  0.000   1.252
   packer                  7212    2.919      0.931  0.782  0.867   0.078  0.242  0.000  0.000   5.818
   registers               604     0.156      0.070  0.001  0.001   0.000  0.000  0.000  0.000   0.229
   replay_buffer           1076    0.005      0.081  0.113  0.057   0.018  0.000  0.000  9.630   0.275
   request_port            8118    2.224      0.635  0.810  0.280   0.003  0.182  0.000  0.000   4.134
   rx_clock_mux            2       0.000      0.003  0.000  0.000   0.000  0.000  0.000  0.000   0.003
   rx_crc                  1942    0.157      0.000  0.456  0.070   0.000  0.000  0.000  0.000   0.684
   rx_path_reset_sync      5       0.003      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.003
   rx_reset_sync           7       0.003      0.003  0.000  0.000   0.000  0.000  0.000  0.000   0.005
   seq_controller          677     0.149      0.000  0.069  0.020   0.000  0.000  0.000  0.000   0.238
   slot_unpacker           222     0.066      0.000  0.039  0.004   0.000  0.000  0.000  0.000   0.109
   tracker                 10792   3.010      1.297  0.427  0.273   0.000  0.000  0.000  6.195   5.007
   tx_clock_driver         4       0.000      0.006  0.000  0.000   0.000  0.000  0.000  0.000   0.006
   tx_crc                  2550    0.491      0.138  0.435  0.041   0.000  0.002  0.001  0.000   1.108
   tx_gearbox              7431    2.464      0.713  0.705  1.090   0.002  0.001  0.005  0.000   4.980
   tx_launch               1351    0.564      0.176  0.171  0.030   0.000  0.194  0.091  0.000   1.226
   tx_select               1165    0.501      0.123  0.187  0.000   0.001  0.000  0.000  0.000   0.812
   physical cells          78982   0.000      0.000  0.000  0.000   0.000  0.000  0.000  0.000   0.000
   shared                  676     0.000      0.231  0.205  0.098   0.001  0.000  0.000  0.000   0.535
   total                   131417  14.779     5.198  5.428  3.313   0.959  0.716  0.099  39.718  30.493
   ======================  ======  =========  =====  =====  ======  =====  =====  =====  ======  ==============

Of the 52,435 cells in the final netlist, 12,676 carry their unit in their name,
38,607 took it from their fanout and 1,152 from their fanin (output-port buffers
and their repair chains). 676 cells (0.535 mW) are ``shared``, among them 395
logic cells, 217 repair buffers and the clock-tree buffers near the root of
core_clk (0.23 mW). The 78,982 fill, tap and decap cells of
``instances.tsv`` are not in the netlist and draw nothing.

Clock gates and enables
-----------------------

5,528 of the 12,168 registers (45.4%) sit behind one of the 14 clock gates,
4,366 more have a hold multiplexer and no gate, and 2,274 load on every edge.
Their register power is 3.76, 6.73 and 4.28 mW (sums of the bank table).

.. table:: Registers by unit (make gating-table, gating_table.rst; power from instances.tsv)

   ======================  =========  =====  =======  ===============================  =================
   unit                    registers  gated  gated %  enable registers without a gate  register power mW
   ======================  =========  =====  =======  ===============================  =================
   ahb_reset_sync          2          0      0.0      0                                0.001
   ahb_slave               62         0      0.0      58                               0.019
   bridge_core_reset_sync  2          0      0.0      0                                0.003
   bridge_hclk_reset_sync  2          0      0.0      0                                0.001
   core_reset_sync         2          0      0.0      0                                0.003
   elastic_buffer          64         0      0.0      28                               0.098
   flit_assembler          1073       1056   98.4     6                                1.387
   lane_capture            257        0      0.0      0                                0.553
   packer                  1741       0      0.0      1725                             2.919
   registers               113        0      0.0      59                               0.156
   replay_buffer           4          0      0.0      1                                0.005
   request_port            3137       2304   73.4     377                              2.224
   rx_crc                  95         0      0.0      0                                0.157
   rx_path_reset_sync      2          0      0.0      0                                0.003
   rx_reset_sync           2          0      0.0      0                                0.003
   seq_controller          94         0      0.0      60                               0.149
   slot_unpacker           35         0      0.0      23                               0.066
   tracker                 2204       0      0.0      1492                             3.010
   tx_crc                  553        552    99.8     0                                0.491
   tx_gearbox              1935       1088   56.2     537                              2.464
   tx_launch               257        0      0.0      0                                0.564
   tx_select               532        528    99.2     0                                0.501
   total                   12168      5528   45.4     4366                             14.779
   ======================  =========  =====  =======  ===============================  =================

All 14 gates are on core_clk. The enable is read at the gate's ENA pin at each
rising edge of core_clk (9,993 edges).

.. table:: Clock gates, share of core_clk edges with the enable high (make gating-table)

   =====================================  ==============  =========  ===========  =============  =================
   gate                                   unit            registers  enable high  gate power mW  register power mW
   =====================================  ==============  =========  ===========  =============  =================
   flit_assembler.flit_gate.gate          flit_assembler  544        0.417        0.002          0.589
   flit_assembler.partial_gate.gate       flit_assembler  512        0.887        0.004          0.758
   request_port.entry_store[0].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[1].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[2].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[3].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[4].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[5].gate.gate  request_port    288        0.097        0.001          0.090
   request_port.entry_store[6].gate.gate  request_port    288        0.097        0.001          0.089
   request_port.entry_store[7].gate.gate  request_port    288        0.097        0.001          0.091
   tx_crc.stage_gate.gate                 tx_crc          552        0.399        0.002          0.487
   tx_gearbox.queue_store[0].gate.gate    tx_gearbox      544        0.399        0.002          0.504
   tx_gearbox.queue_store[1].gate.gate    tx_gearbox      544        0.137        0.001          0.208
   tx_select.message_gate.gate            tx_select       528        0.399        0.002          0.494
   =====================================  ==============  =========  ===========  =============  =================

The enable fractions below are of the bank's own clock edges, 9,993 on core_clk,
8,894 on rx_clk and 2,224 on hclk. "Any register" is the share of edges at which
at least one register of the bank loads, and "mean" the share of register-edges.
A bank with an enable for each word (``tracker.entry_seq``, 80 words) has a low
mean and a higher "any". "Any bit changes" is a lower bound of "any register".

.. table:: Enable registers without a clock gate, every bank (make gating-table, banks.csv)

   ===============================  =========  =========================  =================  =========================  ===============  ========
   bank                             registers  enable high, any register  enable high, mean  measured as                any bit changes  power mW
   ===============================  =========  =========================  =================  =========================  ===============  ========
   tracker.queue_record             768        0.137                      0.016              hold multiplexer           0.137            0.973
   tx_gearbox.current_flit          512        0.420                      0.420              hold multiplexer           0.405            0.914
   tracker.entry_seq                640        0.137                      0.002              hold multiplexer           0.137            0.833
   packer.buffer                    538        0.600                      0.300              hold multiplexer           0.600            0.826
   packer.pack_slots                384        0.399                      0.399              hold multiplexer           0.399            0.644
   request_port.tl_req_data         256        1.000                      1.000              hold multiplexer           0.797            0.530
   packer.pack_stage_slots          256        0.711                      0.711              hold multiplexer           0.600            0.480
   packer.lookup_beat               269        0.669                      0.599              hold multiplexer           0.600            0.478
   packer.open_slots                256        0.600                      0.400              hold multiplexer           0.600            0.413
   tracker.queue_index              84         0.137                      0.016              hold multiplexer           0.137            0.107
   request_port.verdict_queue_seq   64         0.398                      0.050              hold multiplexer           0.398            0.084
   registers.access_read_data       32         0.001                      0.001              hold multiplexer           0.000            0.043
   tx_gearbox.remaining             17         ≥ 0.886                    -                  bit changes (lower bound)  0.886            0.028
   registers.cfg_retry_timeout      16         0.003                      0.003              hold multiplexer           0.000            0.022
   seq_controller.retry_timer       16         1.000                      1.000              hold multiplexer           0.000            0.022
   request_port.tl_req_slot_index   14         1.000                      1.000              hold multiplexer           0.251            0.021
   elastic_buffer.read_pointer      7          0.890                      0.255              hold multiplexer           0.887            0.014
   slot_unpacker.arrival            8          0.407                      0.108              hold multiplexer           0.398            0.014
   slot_unpacker.snapshot           9          0.680                      0.359              hold multiplexer           0.676            0.014
   request_port.beat_judged         8          0.534                      0.195              hold multiplexer           0.534            0.013
   request_port.tl_req_seq          8          1.000                      1.000              hold multiplexer           0.399            0.012
   request_port.tl_verdict_seq      8          0.398                      0.398              hold multiplexer           0.398            0.012
   seq_controller.exchange_number   8          0.000                      0.000              hold multiplexer           0.000            0.012
   seq_controller.rx_expected       8          0.401                      0.102              hold multiplexer           0.398            0.012
   seq_controller.tx_oldest_seq     8          0.418                      0.361              hold multiplexer           0.356            0.012
   tx_gearbox.wire_next_seq         8          0.408                      0.408              hold multiplexer           0.399            0.012
   elastic_buffer.write_pointer     7          1.000                      0.286              hold multiplexer           0.997            0.011
   packer.pack_formats              6          0.399                      0.399              hold multiplexer           0.397            0.011
   request_port.verdict_queue_good  8          0.398                      0.050              hold multiplexer           0.000            0.011
   seq_controller.partner_number    8          0.004                      0.004              hold multiplexer           0.000            0.011
   ahb_slave.ahb_hrdata             32         0.003                      0.003              hold multiplexer           0.002            0.010
   elastic_buffer.read_gray         7          0.890                      0.890              hold multiplexer           0.887            0.010
   elastic_buffer.write_gray        7          1.000                      0.997              hold multiplexer           0.997            0.010
   registers.cfg_eb_threshold       6          0.003                      0.003              hold multiplexer           0.000            0.009
   packer.pack_stage_formats        4          0.711                      0.711              hold multiplexer           0.481            0.008
   packer.open_formats              4          0.600                      0.400              hold multiplexer           0.523            0.007
   packer.open_count                2          0.728                      0.503              hold multiplexer           0.601            0.006
   ahb_slave.access_write_data      16         0.000                      0.000              hold multiplexer           0.000            0.005
   registers.cfg_retry_limit        4          0.003                      0.003              hold multiplexer           0.000            0.005
   request_port.offered_tag         3          1.000                      1.000              hold multiplexer           0.398            0.005
   request_port.tl_req_slot_kind    2          1.000                      1.000              hold multiplexer           0.507            0.005
   request_port.tl_req_slot_valid   2          1.000                      1.000              hold multiplexer           0.797            0.005
   seq_controller.retry_count       4          0.418                      0.418              hold multiplexer           0.000            0.005
   slot_unpacker.committed          3          0.407                      0.407              hold multiplexer           0.385            0.005
   slot_unpacker.owed               3          0.407                      0.363              hold multiplexer           0.385            0.005
   flit_assembler.fail_count        3          0.419                      0.419              hold multiplexer           0.000            0.004
   packer.chunks_to_drop            3          0.633                      0.588              hold multiplexer           0.000            0.004
   request_port.offered_read        2          1.000                      1.000              hold multiplexer           0.259            0.004
   request_port.tl_req_last         1          1.000                      1.000              hold multiplexer           0.797            0.003
   packer.pack_stage_valid          1          0.983                      0.983              hold multiplexer           0.130            0.002
   seq_controller.link_run          1          ≥ 0.000                    -                  bit changes (lower bound)  0.000            0.002
   ahb_slave.access_index           4          0.003                      0.003              hold multiplexer           0.003            0.001
   ahb_slave.state                  3          1.000                      0.670              hold multiplexer           0.009            0.001
   flit_assembler.aligned           1          0.004                      0.004              hold multiplexer           0.000            0.001
   flit_assembler.flit_aligned      1          0.417                      0.417              hold multiplexer           0.000            0.001
   flit_assembler.good_seen         1          0.004                      0.004              hold multiplexer           0.000            0.001
   packer.pack_stage_two            1          0.918                      0.918              hold multiplexer           0.005            0.001
   packer.pack_valid                1          0.783                      0.783              hold multiplexer           0.062            0.001
   registers.cfg_inject_parity      1          0.003                      0.003              hold multiplexer           0.000            0.001
   replay_buffer.inject_armed       1          1.000                      1.000              hold multiplexer           0.000            0.001
   request_port.tl_verdict_good     1          0.398                      0.398              hold multiplexer           0.000            0.001
   seq_controller.answer_pending    1          0.418                      0.418              hold multiplexer           0.001            0.001
   seq_controller.confirmed         1          0.003                      0.003              hold multiplexer           0.000            0.001
   seq_controller.discarding        1          0.418                      0.418              hold multiplexer           0.000            0.001
   seq_controller.echo_sent         1          0.004                      0.004              hold multiplexer           0.000            0.001
   seq_controller.init_flag         1          0.003                      0.003              hold multiplexer           0.000            0.001
   seq_controller.partner_heard     1          0.418                      0.418              hold multiplexer           0.000            0.001
   seq_controller.retry_pending     1          0.003                      0.003              hold multiplexer           0.000            0.001
   ahb_slave.access_write           1          0.003                      0.003              hold multiplexer           0.000            0.000
   ahb_slave.held_legal             1          0.003                      0.003              hold multiplexer           0.000            0.000
   ahb_slave.request_toggle         1          0.007                      0.007              hold multiplexer           0.003            0.000
   ===============================  =========  =========================  =================  =========================  ===============  ========

The two banks marked as a lower bound are counters whose logic between output
and D is too large to copy (more than 64 cells), 8 registers of
``tx_gearbox.remaining`` and ``seq_controller.link_run``. Their enable is given
as the share of edges at which a bit changed.

.. table:: Registers without an enable, the 15 banks of most power (make gating-table, banks.csv)

   ========================  =========  ========  ===============  ========
   bank                      registers  clock     any bit changes  power mW
   ========================  =========  ========  ===============  ========
   tx_gearbox.beat_data      256        core_clk  0.993            0.704
   request_port.pushed_data  384        core_clk  0.399            0.664
   lane_capture.lanes        256        rx_clk    1.000            0.552
   tracker.taking_record     192        core_clk  0.399            0.370
   tracker.entry_spec        80         core_clk  0.254            0.110
   tracker.entry_stored      80         core_clk  0.326            0.110
   tracker.entry_cancel      80         core_clk  0.003            0.109
   tracker.entry_delivered   80         core_clk  0.287            0.108
   tracker.entry_valid       80         core_clk  0.306            0.107
   tx_launch.tx_lane1        32         core_clk  0.972            0.071
   tx_launch.tx_lane2        32         core_clk  0.985            0.071
   tx_launch.tx_lane3        32         core_clk  0.987            0.071
   tx_launch.tx_lane5        32         core_clk  0.972            0.071
   tx_launch.tx_lane6        32         core_clk  0.984            0.071
   tx_launch.tx_lane7        32         core_clk  0.987            0.071
   ========================  =========  ========  ===============  ========

The full table, with the 72 gated banks and all 153 banks without an enable, is
``build/power/gating/gating_table.rst`` with ``banks.csv`` beside it.

Repair and hold buffers
-----------------------

The 3,398 repair buffers take 253.8 um2 and 3.313 mW on 1,427 nets, and the
2,687 hold buffers 238.5 um2 and 0.959 mW on 1,092 nets (``make repair-nets``).

.. table:: Repair buffers by driver and far end, top 20 (make repair-nets, repair_nets.rst)

   ===================================  ==================================  ====  =======  ========  ========
   driver                               far end                             nets  buffers  area um2  power mW
   ===================================  ==================================  ====  =======  ========  ========
   register tx_gearbox.current_flit     tx_gearbox.beat_data                138   309      14.29     0.0992
   logic of tracker                     tracker.queue_record                50    201      20.12     0.0292
   register tracker.taking_record       tracker.queue_record                128   195      11.18     0.1039
   register tx_gearbox.remaining        tx_gearbox.beat_data                17    188      18.59     0.1268
   logic of request_port                request_port.tl_req_data            23    183      17.50     0.1910
   logic of tx_gearbox                  tx_gearbox.queue                    4     172      16.08     0.5088
   logic of flit_assembler              flit_assembler.partial              57    164      17.01     0.3815
   logic of request_port                request_port.entry_store.data       9     105      9.27      0.0629
   register flit_assembler.flit_data    rx_crc.stage_high_sum               72    97       5.32      0.0545
   register tx_select.sel_message       tx_crc.stage_low_sum                77    95       4.97      0.0286
   register packer.pack_slots           tx_select.sel_message               78    93       4.58      0.0471
   register packer.pack_stage_slots     packer.open_slots                   54    87       4.08      0.0394
   logic of packer                      packer.open_slots                   58    84       6.55      0.1444
   register seq_controller.verdict_seq  tracker.entry_spec                  8     79       7.86      0.0407
   logic of tx_gearbox                  tx_gearbox.current_flit             2     63       5.42      0.3189
   logic of packer                      packer.pack_slots                   20    62       4.81      0.1616
   port tl_rsp_data                     packer.buffer                       40    56       3.60      0.0364
   register flit_assembler.flit_data    rx_crc.stage_low_sum                39    47       2.70      0.0218
   register tx_select.read_pending      tx_select.sel_message               1     44       4.08      0.0001
   register packer.pack_slots           replay_buffer.ram.high_slots/wd_in  36    43       2.03      0.0217
   ===================================  ==================================  ====  =======  ========  ========

.. table:: Repair buffers by the net they serve, top 20 (make repair-nets)

   ========  ================================  ===========================================================================  =======  ========  ========
   net       driver                            far end (endpoints)                                                          buffers  area um2  power mW
   ========  ================================  ===========================================================================  =======  ========  ========
   net7485   logic remap7914 (tx_gearbox)      tx_gearbox.queue (544), tx_gearbox.queue_store[1].gate.gate/ENA (1)          70       6.84      0.1240
   _014864_  logic _047371_ (tx_gearbox)       tx_gearbox.queue (507), tx_gearbox.queue_store[0].gate.gate/ENA (1)          44       3.85      0.1434
   _012085_  register tx_select.read_pending   tx_select.sel_message (528), tx_select.sel_valid (1), 1 more                 44       4.08      0.0001
   _014881_  logic _047387_ (request_port)     request_port.tl_req_data (256), request_port.tl_req_slot_index (14), 6 more  42       3.63      0.0003
   _015328_  logic _047800_ (shared)           tx_gearbox.beat_data (256), tracker.entry_valid (80), 108 more               41       3.34      0.0001
   net5057   logic remap7147 (tx_gearbox)      tx_gearbox.queue (1088), tx_gearbox.current_flit (330), 14 more              37       3.02      0.1533
   _021480_  logic remap7126 (tx_gearbox)      tx_gearbox.current_flit (512), tx_gearbox.remaining (9), 2 more              32       3.41      0.2133
   net5229   logic remap7149 (tx_gearbox)      tx_gearbox.current_flit (201), tx_gearbox.beat_data (173), 6 more            31       2.01      0.1056
   _026598_  logic remap7240 (packer)          packer.pack_slots (384), packer.pack_formats (6), 2 more                     28       2.48      0.1266
   net1129   register packer.open_count[0]     packer.pack_slots (384), packer.open_slots (256), 5 more                     27       2.67      0.0781
   _014812_  logic _047320_ (flit_assembler)   flit_assembler.partial (512), flit_assembler.fill (5), 4 more                26       2.96      0.1762
   net7142   logic remap7223 (tx_gearbox)      tx_gearbox.queue (356)                                                       21       2.38      0.0880
   _027817_  logic _059852_ (packer)           packer.pack_stage_slots (256), packer.pack_stage_formats (4), 3 more         20       1.98      0.0662
   _001848_  register tx_gearbox.remaining[4]  tx_gearbox.beat_data (256), tx_gearbox.remaining (3)                         19       1.25      0.0080
   _012099_  register packer.read_pointer      packer.lookup_beat (269), tracker.records.regfile/raddr_in (7), 7 more       18       1.69      0.0712
   _029038_  logic _061073_ (packer)           packer.lookup_beat (269), packer.lookup_result (1), 1 more                   17       1.49      0.0537
   _019107_  logic _051575_ (tx_gearbox)       tx_gearbox.beat_data (243), tx_gearbox.cycle_count (4), 2 more               17       1.82      0.0284
   _001845_  register tx_gearbox.remaining[1]  tx_gearbox.beat_data (256), tx_gearbox.remaining (2)                         16       1.24      0.0077
   _005019_  register packer.open_count[1]     packer.pack_slots (384), packer.lookup_beat (269), 17 more                   15       1.53      0.0264
   _018800_  logic _051269_ (request_port)     request_port.tl_req_data (201), request_port.tl_req_slot_index (7), 4 more   15       1.11      0.0139
   ========  ================================  ===========================================================================  =======  ========  ========

Hold buffers form one chain per endpoint, so the table by driver says more than
the one by net. The four elastic-buffer register files take 870 of them on their
write data, and the RX lane inputs 1,065 more in front of ``lane_capture.lanes``.

.. table:: Hold buffers by driver and far end, top 20 (make repair-nets)

   ======================================  ============================================  ====  =======  ========  ========
   driver                                  far end                                       nets  buffers  area um2  power mW
   ======================================  ============================================  ====  =======  ========  ========
   register lane_capture.lanes             elastic_buffer.lane_pair[0].ram.ram/wdata_in  64    227      21.30     0.1009
   register lane_capture.lanes             elastic_buffer.lane_pair[1].ram.ram/wdata_in  64    223      20.92     0.1020
   register lane_capture.lanes             elastic_buffer.lane_pair[3].ram.ram/wdata_in  64    217      20.54     0.1035
   register lane_capture.lanes             elastic_buffer.lane_pair[2].ram.ram/wdata_in  64    203      19.14     0.0912
   port tl_rsp_data                        packer.buffer                                 158   197      18.76     0.0479
   logic of packer                         packer.buffer                                 174   183      14.10     0.0263
   port rx_lane6                           lane_capture.lanes                            32    153      12.61     0.0579
   port rx_lane7                           lane_capture.lanes                            32    139      12.32     0.0578
   port rx_lane0                           lane_capture.lanes                            32    136      12.31     0.0576
   port rx_lane2                           lane_capture.lanes                            32    128      11.96     0.0574
   port rx_lane1                           lane_capture.lanes                            32    128      11.61     0.0547
   port rx_lane4                           lane_capture.lanes                            32    128      11.20     0.0515
   port rx_lane3                           lane_capture.lanes                            32    128      10.85     0.0504
   port rx_lane5                           lane_capture.lanes                            32    125      10.95     0.0512
   register request_port.entry_store.data  request_port.entry_store.data                 47    47       3.43      0.0016
   register ahb_slave.ahb_hrdata           ahb_hrdata                                    25    38       2.77      0.0000
   register packer.pack_slots              replay_buffer.ram.high_slots/wd_in            21    37       3.11      0.0073
   register packer.pack_slots              replay_buffer.ram.low_slots/wd_in             21    34       2.80      0.0080
   register ahb_slave.access_write_data    registers.cfg_retry_timeout                   8     15       1.39      0.0000
   logic of registers                      registers.cfg_retry_timeout                   9     15       1.21      0.0000
   ======================================  ============================================  ====  =======  ========  ========

.. table:: Hold buffers by the net they serve, top 20 (make repair-nets)

   ============  ========================================  ==========================================================================================================  =======  ========  ========
   net           driver                                    far end (endpoints)                                                                                         buffers  area um2  power mW
   ============  ========================================  ==========================================================================================================  =======  ========  ========
   _001164_      register elastic_buffer.write_pointer[3]  elastic_buffer.lane_pair[1].ram.ram/waddr_in (1), elastic_buffer.lane_pair[3].ram.ram/waddr_in (1), 2 more  7        0.60      0.0017
   _001165_      register elastic_buffer.write_pointer[4]  elastic_buffer.lane_pair[1].ram.ram/waddr_in (1), elastic_buffer.lane_pair[2].ram.ram/waddr_in (1), 2 more  7        0.54      0.0007
   rx_lane6[13]  port rx_lane6[13]                         lane_capture.lanes (1)                                                                                      6        0.44      0.0020
   rx_lane6[2]   port rx_lane6[2]                          lane_capture.lanes (1)                                                                                      6        0.44      0.0019
   rx_lane6[8]   port rx_lane6[8]                          lane_capture.lanes (1)                                                                                      6        0.44      0.0019
   rx_lane7[19]  port rx_lane7[19]                         lane_capture.lanes (1)                                                                                      5        0.42      0.0019
   rx_lane6[0]   port rx_lane6[0]                          lane_capture.lanes (1)                                                                                      5        0.39      0.0019
   rx_lane0[14]  port rx_lane0[14]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[20]  port rx_lane6[20]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[15]  port rx_lane6[15]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane0[24]  port rx_lane0[24]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane7[25]  port rx_lane7[25]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane0[29]  port rx_lane0[29]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[9]   port rx_lane6[9]                          lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[6]   port rx_lane6[6]                          lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[17]  port rx_lane6[17]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane7[20]  port rx_lane7[20]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[1]   port rx_lane6[1]                          lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane7[26]  port rx_lane7[26]                         lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   rx_lane6[7]   port rx_lane6[7]                          lane_capture.lanes (1)                                                                                      5        0.39      0.0018
   ============  ========================================  ==========================================================================================================  =======  ========  ========

``make hold-classes`` on the same layout counts the hold buffers by the class of
the pins they reach (``build/hold_classes/hold_classes.txt``):

.. code-block:: text

   class                           buffers   area um2
   SI, link within one leaf              2        0.1
   SI, link between leaves             128        9.9
   D, transaction-layer inputs         393       34.0
   D, other                           1131       99.5
   macro inputs                        972       90.3
   output ports                         42        3.1
   other checks                          1        0.1
   several classes                      18        1.5
   total                              2687      238.5

Its timing sessions found 25,739 endpoints with a hold check in func and 25,751
in shift, and 2,687 hold buffers in both the global-route and the final
database.

Bad inputs
----------

``make measure-selftest`` runs the scripts on bad copies of the inputs and
requires a non-zero exit and a FAIL line that names the fault. All seven were
rejected:

.. code-block:: text

   FAIL power_table: build/power/selftest/cut.tsv:76536: 2 columns, expected 6: 'PHY_EDGE_ROW_283_3_Left_1409	TAPCE'
   FAIL power_table: build/power/selftest/header.tsv lists no instance
   FAIL repair_nets: build/power/selftest/cut.tsv:76536: 2 columns, expected 6: 'PHY_EDGE_ROW_283_3_Left_1409	TAPCE'
   FAIL repair_nets: build/power/selftest/cut.v: ends inside a statement, the file is cut short
   FAIL gating_table: no file build/power/selftest/missing.v
   FAIL gating_table: build/power/selftest/run.log: 8 banks and 0 gates counted, the monitor has 296 and 14
   FAIL gating_table: build/power/selftest/cut.tsv:76536: 2 columns, expected 6: 'PHY_EDGE_ROW_283_3_Left_1409	TAPCE'

``cut.tsv`` is ``instances.tsv`` cut after 4,000,000 bytes, in the middle of a
line, ``header.tsv`` its header alone, ``cut.v`` the first 150,000 lines of the
final netlist and ``run.log`` the first 20 lines of the bench log.

What these figures are not
--------------------------

* Power is sign-off's estimate at TT from its own workload activity, per
  instance. Nothing here was measured at SS or FF.
* The enable fractions come from our run of the workload on the synthesized
  netlist (9,993 core cycles). Sign-off's activity run of the same test on the
  RTL took 10,044 cycles (its bench log), because the two simulators draw the
  bench's random delays differently. The flit rate is the same, 418 per 1000
  cycles.
* The enable of the 9 registers named above is only a lower bound.
* An enable measured at the hold multiplexer is what the netlist needs, not the
  RTL condition. Where the loaded value equals the stored one by the arithmetic
  (counters), the edge counts as holding.
* The unit of a flat-named cell is an attribution by its fanout, not a
  measurement, and 676 cells stay ``shared``.
* The macro power of ``instances.tsv`` is 15.40 mW below sign-off's macro
  figure, as shown above. We did not look into how sign-off forms that figure.
