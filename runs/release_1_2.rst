Release 1.2
===========

Release 1.2 is the layout of commit 562e85d: the RTL, outline, ports and pins of
release 1.1 with 600 spare cells and their 123 tie cells in the base layers, so
that a later fix can be made on metal alone. The spares are planned in *cxl_llr
plan*, section Spare cells, and listed one by one in ``eco/spare_cells.csv``. The
sign-off, run release-12, was made from a clean checkout with build/ a link to an
empty folder, and the flow at its pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 562e85d
    ln -s /var/cache/.../rel12_build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release
    make THREADS=4 check-floorplan lane-report pin-table
    make THREADS=4 layout-picture readme-picture hold-classes

``make signoff`` built the layout from the RTL, ran the whole sign-off and then our
own checks on the final layout, in 17 minutes. A development run of the same
layout (signoff-8, on the build where the spares were first placed) had failed
only on ``rebuilt``, since the committed Liberty views were still those of release
1.1; commit 562e85d renewed them.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 31 passed; not applicable: antenna, levels, record
   own-checks: 4 passed, 0 failed      (clock report, design figures, scan shift, xcheck)
   check_floorplan: 0 failed
   SIGNOFF PASS cxl_llr: 32 passed; not applicable: antenna, levels      (--release)

The tag v1.2 stands on a documents commit after 562e85d. ``signoff run
signoff/cxl_llr.toml --release`` on the tree of aafad60, which differs from v1.2
only in the integration notes and this record, gave SIGNOFF PASS again with the
same build (32 passed), and CI's test command passed 7 of 7 on a clean clone of
the development tree (63cd6aa), which holds the same layout scripts.

``frozen`` found no change in the ports, pin shapes, pin order and outline against
the start cut from the final layout of release 1.0. ``rebuilt`` found the
committed LEF and both Liberty views equal to those of the build, and all seven
fault entries were caught. The floorplan check found the 16 chains with 12,203
scan flops, the 47 spare flops among them, and the scan enable reaching every one.

Timing
------

Worst slack of each kind from sign-off's slack check, with 5% OCV:

.. code-block:: text

   setup/func/SS    0.068509 ns, tl_rsp_data[131] to packer.buffer_entry[0].beat[1]/D
   setup/func/TT    0.21758 ns   (output setup 0.11414 ns)
   setup/func/FF    0.2761 ns    (output setup 0.095639 ns)
   hold/func/SS     0.021812 ns, seq_controller.tx_oldest_seq[0]/QN to tx_oldest_seq[4]/SI
   hold/func/TT     0.013026 ns
   hold/func/FF     0.006873 ns, seq_controller.tx_oldest_seq[0]/QN to tx_oldest_seq[4]/SI
   setup/shift/SS   1.9304 ns,   core_rst_n to tx_gearbox.beat_data[100]/D
   hold/shift/FF    0.005057 ns, tl_rsp_data[237] to packer.buffer_entry[0].beat[250]/D

Clocks (our clock report, extracted, one corner a session):

.. code-block:: text

   PASS core_clk skew: 18.6 ps, limit 80              (FF 15.3)
   PASS core_clk insertion: 277.0 ps, limit 350       (FF 173.0)
   PASS rx_clk insertion: 119.9 ps, limit 150         (FF 72.3)
   PASS rx spread across lanes: 8.4 ps between lane means, limit 40
   PASS tx spread across lanes: 4.2 ps between lane means, limit 60

Sign-off's clock check found the core_clk port registers within 8.0 ps of their
mean (limit 44.4 ps) and a clock slew of 34.1 ps at most at TT (limit 60). The
per-lane tables are in the run record on lane skew.

Power, drop and layout
----------------------

.. code-block:: text

   power/total    79.43 mW on the run test=workload, mode func, corner TT
                  (macros 55.2, sequential 11.1, combinational 8.1, clock 5.0, leakage 1.06)
   goals          logic_power_mw 24.225 (at most 27.5); die 26457 um2 (at most 26460);
                  418.4 and 418.2 flits per 1000 cycles
   ir/drop/VDD    2.223 % (at most 3), 15.6 mV at replay_buffer.ram.id_parity
   ir/drop/VSS    2.2904 % (at most 3), 16 mV at replay_buffer.ram.id_parity
   drc/deck       ran 258 rules; 0 violations, 30089 markers in 12 stock rules not judged
   lvs            0 shorts, 0 of 48755 nets open, 0 of 1209 ports lack their label
   routing        0 violations, 0 nets above M7
   mutants        30 of 30, 20 of 20 (own bench alone 96.7% and 95.0%)
   coverage       lines 99.6%, branches 99.0%

What the spares cost
--------------------

The spares were placed after the first rough placement and fixed there, so the
rest of the flow placed, built the tree and repaired around them. The table holds
the figures of both release runs. The leakage lines are at TT without activity,
from the kit's typical Liberty on each final netlist; the spares' own share is 65
nW, the rest of the rise came with the new placement's repair (1,112 SLVT cells
against 953).

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release-11
     - release-12
   * - placed cells, cell area (um2)
     - 45,879, 8,178.3
     - 46,745, 8,254.7
   * - utilization
     - 50.7%
     - 51.0%
   * - leakage of the logic at TT, without macros (uW)
     - 22.3
     - 23.0
   * - wire length (um)
     - 487,875
     - 493,375
   * - worst setup at SS (ps)
     - +72.3
     - +68.5
   * - worst hold at FF, func / shift (ps)
     - +7.2 / +7.0
     - +6.9 / +5.1
   * - logic power on the workload (mW)
     - 24.02
     - 24.22
   * - hold buffers (um2)
     - 1,951 (126.5)
     - 2,073 (132.0)
   * - gcell edges over at global route
     - 5
     - 4

The spares and their tie cells take 73.9 um2, 0.9% of the cell area of release
1.1. The cell area grew by 76.4 um2, so the spares account for nearly all of it.
The wire length grew by 5,500 um (1.1%), of which the tie nets and the spare
flops' scan and clock links are part, and the rest comes from the new placement.
Setup at SS lost 3.8 ps on a path that the spares do not touch (the response
buffer's first beat), which we take as the spread of a new placement.

What was not checked
--------------------

* The deck ran on 56 of the 276 windows, with the default draw; no other draw was
  made of this layout.
* The macros are black boxes in DRC and LVS, and their timing and power come from
  typical views only. No device was extracted, since the kit has no LVS deck.
* The drop is static, with ideal sources along every M9 strap. Glitch power is
  left out, since the activity comes from a run without cell delays.
* The spare gates have no load, so no check times them; the spare flops are timed
  as scan flops with their D tied low.
* The hold buffers stay over the target of release 1.1 (at most 1,300 and 120
  um2), as listed in the README.
