Release 1.3
===========

Release 1.3 is the layout of commit 49b7d19: a new base-layer layout, on the die,
core, ports, pins and pin order of release 1.0, of RTL that carries the register
change of release 1.2.1 (STATUS[11] crc_error and the RETRY_LIMIT reset of 4) and
the new register TX_CADENCE, which sets the transmit pattern to M valid beats in
every N core cycles (*cxl_llr interface*, Transmit cadence). The 600 spare cells
were placed again by the same script, in the same 29 clusters and mix as in
release 1.2, and ``eco/spare_cells.csv`` was written again from the new layout.
The sign-off, run release-13, was made from a clean checkout with build/ a link
to an empty folder, and the flow at its pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 49b7d19
    ln -s /var/cache/.../rel13/build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release
    make THREADS=4 hold-classes lane-report

``make signoff`` built the layout from the RTL, ran the whole sign-off of
``signoff/cxl_llr.toml`` and then our own checks of the final layout, the
metal-only flow's checks, every bench run of both grades in Verilator and in the
team's simulator, and the hand-written mutants of the new logic, in 37 minutes.
``--release`` then took 17 minutes on the same build. The recorded figures
(``runs/signoff.csv``) are those of this run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   own-checks: 5 passed, 0 failed     (clock report, design figures, scan shift, xcheck, spare table)
   eco-checks: 6 passed, 0 failed    (edits, equivalence, layout, and the three self-tests)
   bench_both: all 14 runs pass in both simulators    (design.json, 0.8889 ns)
   bench_both: all 14 runs pass in both simulators    (design_1250.json, 0.800 ns)
   eco_mutants: 33 of 33 mutants caught, the unmutated copy passes    (make rtl-mutants)
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels      (--release)

The bench-both lines are those that the present script prints. As printed in
this run they named the two simulators (tools/logs/bench_both.txt).

The tag v1.3 stands on a documents commit after 49b7d19. ``signoff run
signoff/cxl_llr.toml --release`` on the tree of 9a8615f, which differs from it
only in documents, the recorded figures, ``tb/pending`` and one error message of
the mutant script, gave SIGNOFF PASS again with the same build (32 passed). A
first try of that run failed ``faults``: its copies of the project ran out of
disk space under /var/tmp, with every fault ending as "No space left on device";
after old build folders were removed it passed. ``signoff run
signoff/cxl_llr_1250.toml`` on the same tree ended in SIGNOFF OPEN, the record of
that grade being its one open item. CI's test command passed 7 of 7 on a clean
clone of 9a8615f, in 11 minutes.

``frozen`` found no change in the ports, pin shapes, pin order and outline against
the start cut from the final layout of release 1.0. ``rebuilt`` found the
committed LEF and both Liberty views equal to those of the build (the LEF is byte
for byte that of release 1.2.1), and all seven fault entries were caught.
Two development runs came before: signoff-9, on the first layout of the new RTL,
failed the port-buffer item of ``electrical``, because timing repair after the
tree had taken out the input buffer of rx_rst_n (legalization now marks the reset
ports' buffers do-not-touch), and signoff-10, on the development build of the
layout with the new views committed, failed only ``record``, since the recorded
figures were still those of release 1.2.

Timing
------

Worst slack of each kind from sign-off's slack check, with 5% OCV:

.. code-block:: text

   setup/func/SS    0.090814 ns, flit_assembler.flit_data[149] to rx_crc.stage_low_sum[8]/D
   setup/func/TT    0.21513 ns   (output setup 0.1218 ns)
   setup/func/FF    0.27318 ns   (output setup 0.10237 ns)
   hold/func/SS     0.022804 ns, elastic_buffer.write_pointer_sync.second_stage[5] to first_stage[2]/SI
   hold/func/TT     0.014087 ns
   hold/func/FF     0.00803 ns,  the same path
   setup/shift/SS   1.8228 ns,   rx_rst_n to elastic_buffer.write_pointer_sync.first_stage[4]/D
   hold/shift/FF    0.004768 ns, tl_rsp_data[200] to packer.buffer_entry[0].beat[213]/D

The worst functional setup path at SS is now in the receive CRC, at +90.8 ps
against +67.1 ps in release 1.2.1, whose worst path (tl_rsp_data into the packer's
response buffer) has more margin in the new placement. The cadence logic itself
is short: an 8-bit phase with one add or subtract and one compare a cycle.

Clocks (our clock report, extracted, one corner a session):

.. code-block:: text

   PASS core_clk skew: 24.2 ps, limit 80              (FF 21.1)
   PASS core_clk insertion: 308.5 ps, limit 350       (FF 193.7)
   PASS rx_clk insertion: 117.7 ps, limit 150         (FF 71.2)
   PASS rx spread across lanes: 7.3 ps between lane means, limit 40   (within a lane 3.0 at most)
   PASS tx spread across lanes: 3.5 ps between lane means, limit 60   (within a lane 7.4 at most)
   PASS core_clk port registers: 1113 registers, farthest -11.6 ps from the mean, limit 40

Sign-off's clock check found the core_clk port registers within 13.8 ps of their
mean at SS (limit 44.4 ps) and a clock slew of 34.5 ps at most at TT (limit 60).
The per-lane tables are in the run record on lane skew.

Power, drop and layout
----------------------

.. code-block:: text

   power/total    79.18 mW on the run test=workload, mode func, corner TT (1.2.1: 79.39)
   goals          logic_power_mw 24.008 (at most 27.5); die 26457 um2; 418.2 and 418.2 flits
   ir/drop        VDD 2.2237 %, VSS 2.2906 % (at most 3)
   drc/deck       ran 258 rules on 56 of 276 windows; 0 violations, 29917 markers in 15 stock rules not judged
   lvs            0 shorts, 0 of 48874 nets open, 0 of 1209 ports lack their label
   rtl            12152 of 12236 next states proved; 84 compare points on 20000 random cycles, 0 differences

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run release-121)
     - release 1.3 (run release-13)
   * - cells placed
     - 46,745
     - 46,825
   * - cell area (um2)
     - 8,254.7
     - 8,234.9
   * - utilization, spares included
     - 51.0%
     - 50.9%
   * - SLVT share
     - 2.4%
     - 2.8%
   * - wire length (um)
     - 493,493
     - 488,275
   * - scan flops
     - 12,203
     - 12,240
   * - hold buffers (um2)
     - 2,073 (132.0)
     - 1,848 (116.3)
   * - gcell edges over at global route
     - 4
     - 10, one track each, all with free tracks

The RTL adds the TX_CADENCE register (16 flops), the gearbox's phase, copy of M
and gap (24 flops) and one reset synchronizer, and loses the old four-bit cycle
count; the change is lost in the noise of a new placement and tree. The hold
buffers fell by 225, mostly at the tl_* inputs of the packer's response buffer
(396 against 892 in release 1.1), and still miss the count of 1,300, though not
the area of 120 um2 (README, Still open). Detailed routing is clean.

Bench and model against release 1.2.1
-------------------------------------

The release's own tb/ and model/ differ from the patched copy of release 1.2.1
(``make eco-source`` at v1.2.1, which applied ``eco/registers_bench.patch``)
exactly in the changes below, file by file. The macro models and the AHB master,
transaction-layer model and protocol models are unchanged.

.. list-table::
   :header-rows: 1

   * - file
     - lines changed
     - changes
   * - tb/cxl_llr_tb_pkg.sv
     - 1
     - REG_TX_CADENCE at 0x02C
   * - model/cxl_llr_ref.sv
     - 46
     - TX_CADENCE: reset by hresetn alone, legal values, read-back; the phase rule
       of one transmit cycle; the cadence that the PHY's one beat per nanosecond
       gives for a core period
   * - tb/cxl_llr_partner.sv
     - 323
     - the fixed one-in-nine check replaced by the programmed pattern (every course
       that the phase rule and the logged writes allow, a new value only at the
       start of a window, a low cycle first after a core reset or a stop), the
       PHY-rate check (any L cycles carry at most ceil(L x M / N) beats of the
       highest cadence in force, and no cadence above one beat per nanosecond
       unless the bench announced it), and no beat before the first write or while
       stopped
   * - tb/cxl_llr_tb.sv
     - 356
     - TX_CADENCE written from the core period after hresetn and core_rst_n and after
       every hresetn alone; its reset value, legal and illegal writes, bits above 15
       and changes in traffic in the registers run; hresetn in traffic stops the
       transmitter until the next write; every reset and asynchronous input changes
       clear of all clock edges; the ERROR window after core_rst_n checked at hclk
       edges 1, 2 and 3; retry latency over every phase of the N-cycle pattern;
       the unmapped-address check at 0x030
   * - tb/cxl_llr_scan_tb.sv
     - 93
     - TX_CADENCE written after every hresetn, the receive trials reset core_rst_n
       and rx_rst_n alone, the ERROR window after core_rst_n in normal mode and its
       absence in scan mode, and the partner's pattern checks

The bench runs at 0.800 ns (the configuration of the 1.25 GHz grade) needed two
changes in the bench's own stimulus, because the core, rx and hclk clocks then
repeat every five core cycles: the crc run briefly runs M of N+1 after a round
that finds no new phase of the transmit pattern, and the registers run waits a
random time before each round of its duplicate-flit check. Both are in the table
above.

Bench, mutants and coverage
---------------------------

.. code-block:: text

   bench       18 of 18 items (the 12 runs and the scan-mode bench's 2, at 0.8889 ns)
   mutants     30 of 30, 20 of 20 (own bench 96.7% and 95.0%)
   coverage    lines 99.6%, branches 99.5% (own bench 99.6% and 99.2%)
   gatesim     24 of 24 on the synthesized and final netlists

.. list-table:: Figures of the bench at both grades
   :header-rows: 1

   * - figure
     - 0.8889 ns, 8 of 9 (run release-13)
     - 0.800 ns, 4 of 5 (run grade-1250)
   * - receive / transmit flits per 1000 core cycles
     - 418.2 / 418.2 (at least 410)
     - 376.5 / 376.5 (at least 369)
   * - verdict to retry request, core cycles
     - 6 at most (8)
     - 7 at most (8)

The hand-written mutants of ``tests/cases/cadence_mutants.txt`` cover the new
logic: 11 in the gearbox's cadence (phase arithmetic, a restart in mid-window,
the low cycle first, a stop that is ignored, the gap and the compare, reset
values), 11 in TX_CADENCE (legal values, fields, read-back, bits above 15, a reset
by core_rst_n, the reset value, the word index), 3 in the top (the cadence reset
from the wrong pin or the bridge's reset, the gearbox's wiring), 6 in the bridge's
decode (the last index 10 or 12, a strict compare, upper address bits ignored) and
2 in the ERROR window (bypassed, and the scan bypass lost). ``make rtl-mutants``
ran each through the registers, resets, crc and workload runs and the scan-mode
bench, and caught every one; the unmutated copy passed.

Bench runs in both simulators
-----------------------------

``make bench-both`` built every run as sign-off does in Verilator and again in
the team's simulator through its Verilator interface, at both grades. The split
that release 1.2.1 had put down to the simulator was a bench race (run record on
the reset release on an hclk edge), and the bench now changes every asynchronous
input between clock edges. The bench was also run, outside ``make signoff``, in
the team's four-state simulator with registers starting at 0 (its
``--x-initial 0``), where all 26 runs passed; without that option the sequence
controller's exchange number, which has no reset by specification, stays unknown
and the link never starts, so that simulator does not stand in the comparison.

Metal-only flow
---------------

The flow's checks ran on the release 1.3 layout with its planted change
(``tests/cases/eco_cadence.patch``, TX_CADENCE resetting to 8 of 9, 6 spare gates):
the committed edit file matched, the edited netlist was proved equal to the
patched RTL (exit 0), the touched nets routed with every other net held, and each
self-test rejected its bad input with a decided result, the dropped connection
with a counterexample (exit 1). The run record on the metal-only flow's self-tests
gives the details.

What was not checked
--------------------

* The DRC deck ran on 56 of the 276 windows with the default draw.
* 84 of 38,520 compare points of the rtl check rest on random simulation.
* Power and drop are estimates: the macros have typical views only and the
  activity has no glitches.
* The 1.25 GHz grade was judged on this layout but is not signed off (run record
  on the speed grade survey).
