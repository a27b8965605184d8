Release 1.0
===========

Release 1.0 is the layout of commit 8c9a772. Its sign-off, run release-1, was made
from a clean checkout with build/ a link to an empty folder, and the flow at its
pinned eight threads::

    git clone ... cxl_llr && cd cxl_llr && git checkout 8c9a772
    ln -s /var/cache/.../rc_build build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/cxl_llr.toml --release --out build/signoff/release
    make check-floorplan lane-report pin-table layout-picture readme-picture

``make signoff`` built the layout from the RTL (synthesis, flow and views took
about 3 minutes), ran the whole sign-off (about 15 minutes) and then our own
checks on the final layout (the run took 18 minutes in all). The renewed
``runs/signoff.csv`` equals the committed one, figure for figure.

The tag v1.0 stands on the commit that adds this record. It differs from 8c9a772
only in documents, run records, the two pictures and the script that maps the
deck's windows, none of which the flow or
sign-off reads.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cxl_llr: 30 passed; not applicable: frozen, antenna, levels, record
   own-checks: 4 passed, 0 failed      (clock report, design figures, scan shift, xcheck)
   check_floorplan: 0 failed
   SIGNOFF PASS cxl_llr: 31 passed; not applicable: frozen, antenna, levels      (--release)

The four checks that did not apply: the configuration freezes nothing, the kit
has no antenna rules, no macro is a hardened block, and a recording run writes
its figures without comparing them. ``rebuilt`` found the committed LEF and both
Liberty views equal to those of the build, and all seven fault entries were
caught with the final layout as their clean input. The ``--release`` run applies
the release bars (mutants and coverage counted by the design's own bench alone,
and no open item) and holds the 17 figures of ``runs/signoff.csv`` to this build,
all within their tolerance.

Timing
------

Worst slack of each kind from sign-off's slack check, with 5% OCV at SS:

.. code-block:: text

   setup/func/SS    0.034791 ns, tl_req_ready to request_port.tl_req_data[106]/D
   setup/func/TT    0.17235 ns   (output setup 0.11537 ns)
   setup/func/FF    0.24202 ns   (output setup 0.096791 ns)
   hold/func/SS     0.026504 ns, ahb_slave.access_index[1]/QN to ahb_slave.access_index[0]/SI
   hold/func/TT     0.016484 ns
   hold/func/FF     0.008991 ns, the same scan link
   setup/shift/SS   1.9469 ns,   core_rst_n to registers.cfg_retry_timeout[7]/D
   setup/shift/TT   2.2315 ns
   setup/shift/FF   2.3809 ns
   hold/shift/SS    0.020478 ns, ahb_hwdata[15] to ahb_slave.access_write_data[15]/D
   hold/shift/TT    0.015273 ns
   hold/shift/FF    0.008991 ns, the same scan link as in func

Clocks (our clock report, extracted, one corner a session):

.. code-block:: text

   PASS core_clk skew: 18.8 ps, limit 80              (FF 16.3)
   PASS core_clk insertion: 270.5 ps, limit 350       (FF 169.2)
   PASS rx_clk insertion: 119.2 ps, limit 150         (FF 71.7)
   PASS rx spread across lanes: 8.4 ps between lane means, limit 40
   PASS tx spread across lanes: 5.5 ps between lane means, limit 60

Power, drop and layout
----------------------

.. code-block:: text

   power/total    85.61 mW on the run test=workload, mode func, corner TT
                  (macros 55.1, sequential 14.8, combinational 10.5, clock 5.2, leakage 1.1)
   ir/drop/VDD    2.2244 % (at most 3), 15.6 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   ir/drop/VSS    2.2904 % (at most 3), 16 mV at replay_buffer.ram.id_parity (98.821, 59.424)
   drc/deck       ran 258 rules; 0 violations, 28932 markers in 13 stock rules not judged
   lvs            0 shorts, 0 of 55134 nets open, 0 of 1209 ports lack their label
   routing        0 violations, 0 nets above M7
   goals          die 26457 um2 (at most 26460), 418.4 and 418.2 flits per 1000 cycles

The layout has 52,427 placed cells in a core of 223.56 x 111.78 um at 53.0%
utilization, with 2.1% SLVT cells. The per-lane tables are in the run record on
lane skew, and the pictures in ``doc/`` were drawn from this layout.

What was not checked
--------------------

* The deck ran on 56 of the 276 windows in this run. Eight more draws of the
  same layout found no violation, and 89 windows were never checked (run record
  on deck windows).
* The macros are black boxes in DRC and LVS, and their timing and power come from
  typical views only. No device was extracted, since the kit has no LVS deck.
* The drop is static, with ideal sources along every M9 strap. Glitch power is
  left out, since the activity comes from a run without cell delays.
* Equivalence was compared with scan off. Between the RTL and the synthesized
  netlist (sign-off's rtl check), 81 of 38,374 compare points rest on 20,000
  random cycles and not on a proof.
* Shift was simulated on the final netlist, but no test patterns were made and no
  fault coverage was measured.
* No timing run with the parent was made.
