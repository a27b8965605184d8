Metal-only flow self-test on the release 2.0 layout
===================================================

``make eco-equiv-selftest`` drops one connection from the edit file of the
planted TX_CADENCE change and passes only if the equivalence checker refutes the
result (exit 1). On the release 2.0 layout it ended without an answer (exit 2)
at budgets of 300 s and 900 s, where release 1.3 had a counterexample in about a
minute. The runs below were made on a build of this branch (``make THREADS=4
gds``) whose final netlist, DEF and SDC equal those of the 2.0 build by sha256
(``a52e874601cebf69``, ``0e45e178b4e90cf6``, ``3d27213e7e1bc037``). Its GDS
differs only in the date fields of the library and structure headers. The RTL,
constraints, flow and settings were not changed.

Cause
-----

The self-test dropped the first ``connect`` line under the beats[3] header. The
cone finder writes the AOI22's inputs in the order of the AO221 that the
patched synthesis made for the bit, so what comes first depends on that
synthesis. In release 1.3 the first input was the hold enable (``A1 _32400_``,
with ``A2`` from the register's own QN), and dropping it cleared the bit one
cycle after reset. In release 2.0 the first input is the write data
(``A1 _30892_``, the inverted QN of ``ahb_slave.access_write_data[3]``) and the
hold term sits on B1 and B2. With the data pin left on the spare's tie, the bit
differs from the RTL only after a legal TX_CADENCE write with bit 3 set, which
must come across the bridge and its request and acknowledge synchronizers. The
checker's one open point was that register (``_9853_[3]@1``, the golden's
``registers.cfg_tx_beats``). This is the same depth that left the dropped
connection of release 1.2.1 undecided.

The registers without a partner are not the cause. The 40 on the golden side
are ``tx_crc.stage_message[31:24]`` and ``tx_gearbox.current_low[31:0]``, which
both syntheses remove as unused (their register ladders are identical), and no
output rests on them. The 47 on the candidate side are the spare flops. The
checker names the same registers when it refutes the hold-term drop, and the
proof of the good edits compares all 2,251 points. The patched copy is
synthesized at the layout's period, since its log reads "the clock of 800 ps is
met with 2 ps to spare". Its 12,213 registers carry exactly the names of the
base synthesis.

Fix
---

``scripts/eco_drop.py`` picks the connection by its net. It takes the register
whose D the block reconnects, follows its outputs through inverters and
buffers in the layout netlist, and drops the one edit of the block that
connects such a net. It stops with an error if there is not exactly one.
``eco-equiv-selftest`` uses it in place of the first-line rule. On the 2.0 edit
file it drops ``connect spare_bridge_0_aoi22_0 B2 _31278_``. On the 1.3 layout
and edit file it picks ``A2 _32406_``, the other input of the same hold term.
The expected edit file, both syntheses and the budget (``ECO_EQUIV_BUDGET``
300 s) are unchanged.

.. code-block:: text

   eco_drop: build/eco/selftest/dropped.eco without line 16 of tests/cases/eco_cadence.eco (connect spare_bridge_0_aoi22_0 B2 _31278_)
   equivalence of build/eco/selftest/dropped/cxl_llr_metal.v: exit 1
   eco-equiv-selftest: an edit file with a dropped connection is refuted
   6 passed, 0 failed

The report of the refuted run reads "the designs differ at tx_lane0[2] in
frame 22". Given an edit file that lacks the hold connection, the script exits 1
("0 edits of registers.cfg_tx_beats[3] connect the output of
registers.cfg_tx_beats[3]$_DFFE_PP_, not one"), as it does for a register that
has no edits. The checker's own lines are in ``tools/logs/equivalence.txt``.

Results
-------

.. list-table:: Before and after, budget 300 s
   :header-rows: 1

   * - target
     - before
     - after
   * - ``eco-equiv`` (planted change)
     - exit 0, 13.2 s
     - exit 0, checker 8.3 s
   * - dropped connection
     - ``A1 _30892_`` (write data)
     - ``B2 _31278_`` (hold)
   * - ``eco-equiv-selftest``
     - exit 2 after the full 300 s, target fails in 306 s
     - exit 1, checker 49.9 s, target passes in 55 s
   * - ``eco-checks``
     - 5 passed, 1 failed
     - 6 passed, 0 failed in 142 s

``eco-edits`` found ``tests/cases/eco_cadence.eco`` up to date, and
``eco-layout`` routed 22 touched nets with no violation and no other net
changed.

Not checked
-----------

* We did not try whether the write-term drop is refuted at any budget. No budget
  was raised.
* Only the beats[3] drop was run. The window bits were only checked to give one
  hold connection each.
* No sign-off, timing or power was run on the variant ``eco``, and the patched
  RTL was not simulated.
