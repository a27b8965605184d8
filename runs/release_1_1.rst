Release 1.1
===========

Release 1.1 is the layout of commit 9973d99: the RTL of release 1.0 with 113 more
clock gates, the same outline, ports and pins, and a clock tree and hold repair
reworked at the causes of the hold buffers. Its sign-off, run release-11, was
made from a clean checkout with build/ a link to an empty folder, and the flow
at its pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 9973d99
    ln -s /var/cache/.../rel11_build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release
    make THREADS=4 check-floorplan lane-report pin-table
    make THREADS=4 layout-picture readme-picture
    make gating-table power-table repair-nets

``make signoff`` built the layout from the RTL, ran the whole sign-off and then
our own checks on the final layout, in 17 minutes. A development run of the same
commit's layout (signoff-7, on the build that the hold runs used) had failed
only on the fault entries of the floorplan check, whose clean run held the
placed design to the band of 52 +- 2% that sized the outline. The frozen outline
now places at 49.5%, and since commit fa78f6b the check holds 52% as a ceiling. Run
release-11 gave the same figures as that run, figure for figure.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   own-checks: 4 passed, 0 failed      (clock report, design figures, scan shift, xcheck)
   check_floorplan: 0 failed
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels      (--release)

The tag v1.1 stands on a documents commit after 9973d99. ``signoff run
signoff/cxl_llr.toml --release`` on the tree of 3f36174, which differs from v1.1
only in the README and this record, gave SIGNOFF PASS again with the same build
(32 passed), and CI's test command passed 7 of 7 on a clean clone of 3f36174 in
about 10 minutes.

The checks that did not apply: the kit has no antenna rules, no macro is a
hardened block, and a recording run writes its figures without comparing them.
``frozen`` found no change in the ports, pin shapes, pin order and outline
against the start cut from the final layout of 8c9a772. ``rebuilt`` found the
committed LEF and both Liberty views equal to those of the build, and all seven
fault entries were caught. The ``--release`` run applies the release bars
(mutants and coverage counted by the design's own bench alone, and no open item)
and its record check passed all 20 items against ``runs/signoff.csv``.

Timing
------

Worst slack of each kind from sign-off's slack check, with 5% OCV:

.. code-block:: text

   setup/func/SS    0.072323 ns, tl_rsp_data[130] to packer.buffer_entry[0].beat[1]/D
   setup/func/TT    0.20477 ns   (output setup 0.11532 ns)
   setup/func/FF    0.27124 ns   (output setup 0.096341 ns)
   hold/func/SS     0.022916 ns, elastic_buffer.write_pointer_sync.second_stage[5]/QN to first_stage[4]/SI
   hold/func/TT     0.014208 ns
   hold/func/FF     0.007151 ns, request_port.entry_store[6].data[94]/QN to entry_store[5].data[94]/SI
   setup/shift/SS   1.8391 ns,   core_rst_n to elastic_buffer.write_pointer_sync.first_stage[4]/D
   hold/shift/FF    0.006964 ns, tl_rsp_data[181] to packer.buffer_entry[1].beat[194]/D

Clocks (our clock report, extracted, one corner a session):

.. code-block:: text

   PASS core_clk skew: 17.5 ps, limit 80              (FF 12.0)
   PASS core_clk insertion: 310.1 ps, limit 350       (FF 188.0)
   PASS rx_clk insertion: 120.7 ps, limit 150         (FF 73.4)
   PASS rx spread across lanes: 8.2 ps between lane means, limit 40
   PASS tx spread across lanes: 3.9 ps between lane means, limit 60
   PASS core_clk port registers: 1113 registers, farthest -6.8 ps from the mean, limit 40

Sign-off's clock check found the port registers within 6.7 ps of the core_clk
mean (limit 44.4 ps) and a clock slew of 34.4 ps at most at TT (limit 60).

Power, drop and layout
----------------------

.. code-block:: text

   power/total    79.23 mW on the run test=workload, mode func, corner TT
                  (macros 55.2, sequential 11.1, combinational 8.1, clock 4.9, leakage 1.1)
   goals          logic_power_mw 24.023 (at most 27.5); die 26457 um2 (at most 26460);
                  418.4 and 418.2 flits per 1000 cycles
   ir/drop/VDD    2.2224 % (at most 3), 15.6 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   ir/drop/VSS    2.2904 % (at most 3), 16 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   drc/deck       ran 258 rules; 0 violations, 29683 markers in 12 stock rules not judged
   lvs            0 shorts, 0 of 48442 nets open, 0 of 1209 ports lack their label
   routing        0 violations, 0 nets above M7
   mutants        30 of 30, 20 of 20 (own bench alone 96.7% and 95.0%)
   coverage       lines 99.6%, branches 99.0% (own bench alone 99.4% and 98.5%)

The layout has 45,879 placed cells in the core of release 1.0, 223.56 x 111.78
um, at 50.7% utilization, with 2.1% SLVT cells, and 1,951 hold buffers (126.5 um2).
The global route ends with 5 gcell edges one track over, all with free tracks,
and detailed routing is clean. The per-lane tables are in the run record on lane
skew, and the pictures in ``doc/`` were drawn from this layout.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release-1
     - release-11
   * - logic power (mW)
     - 30.49
     - 24.02
   * - total power (mW)
     - 85.61
     - 79.23
   * - synthesized cells
     - 43,621
     - 38,793
   * - placed cells, cell area (um2)
     - 52,427, 8,762.2
     - 45,879, 8,178.3
   * - utilization
     - 53.0%
     - 50.7%
   * - hold buffers (um2)
     - 2,687 (238.5)
     - 1,951 (126.5)
   * - worst setup at SS (ps)
     - +34.8
     - +72.3
   * - worst hold at FF (ps)
     - +9.0
     - +7.0
   * - wire length (um)
     - 511,603
     - 487,875
   * - gcell edges over at global route
     - 13
     - 5

What was not checked
--------------------

* The deck ran on 56 of the 276 windows, with the default draw; no other draw was
  made of this layout.
* The macros are black boxes in DRC and LVS, and their timing and power come from
  typical views only. No device was extracted, since the kit has no LVS deck.
* The drop is static, with ideal sources along every M9 strap. Glitch power is
  left out, since the activity comes from a run without cell delays.
* Equivalence was compared with scan off. Between the RTL and the synthesized
  netlist (sign-off's rtl check), 82 of 38,374 compare points rest on 20,000
  random cycles and not on a proof.
* The clock-gated RTL was checked against the RTL of release 1.0 only by the
  bench, the mutants and coverage; no proof between the two RTL versions was
  made for the whole block.
* Shift was simulated on the final netlist, but no test patterns were made and no
  fault coverage was measured.
* No timing run with the parent was made.
