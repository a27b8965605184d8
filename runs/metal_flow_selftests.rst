Metal-only flow self-tests
==========================

Since release 1.3 the register change of release 1.2.1 is in the RTL, so the
metal-only flow no longer has a real change to work on. We keep it tried on
every base layout with a change planted for the purpose:
``tests/cases/eco_cadence.patch`` makes TX_CADENCE reset to 8 beats in 9 cycles
in place of 0, which is what a part sold only at 1.125 GHz would want, so that
the transmitter starts after hresetn without a write. It changes the reset
value of three register bits (beats[3], window[0] and window[3]) and adds no
register. ``make eco-checks``, which ``make signoff`` runs after our own checks,
applies the patch to a copy of the RTL, synthesizes it, writes the edits onto
the spare cells, proves them, routes them with every other net held and runs
the self-tests.

The runs below were made on the branch merged with the 1.3 RTL (commit
8f8ce7d), with the base layout rebuilt by ``make THREADS=4 gds`` after the merge
(final netlist 56e00906865bc18d, DEF 22207401865d5aa5, as sha256 prefixes).
The release layout of run release-13 has the same two hashes, and ``make
eco-checks`` passed there too (6 of 6).

Edits
-----

The synthesis of the patched copy has 39,109 cells against 38,944 in the base,
because synthesis regroups logic far from the change, but the cone finder's
random simulation finds every other signal of the patched synthesis in the base
one, and only the D inputs of the three bits are new. Each
D is one AO221 in the patched synthesis (reset, hold and load terms), and each
takes an AOI22 and a NAND2 spare:

.. code-block:: text

   changed registers:
     registers.cfg_tx_beats[3]: D changed, cone of 1 cells (AO221)
     registers.cfg_tx_window[0]: D changed, cone of 1 cells (AO221)
     registers.cfg_tx_window[3]: D changed, cone of 1 cells (AO221)
   spare cells needed: AOI22 3, NAND2 3, SDFH 0
   wire estimate 114.5 um (half-perimeters of new nets and distances to reused nets)

.. list-table:: Spares used
   :header-rows: 1

   * - register bit
     - AOI22x1 (hold and load terms)
     - NAND2x1 (reset term)
   * - cfg_tx_beats[3]
     - spare_registers_0_aoi22_0
     - spare_registers_0_nand2_2
   * - cfg_tx_window[0]
     - spare_registers_1_aoi22_0
     - spare_registers_0_nand2_3
   * - cfg_tx_window[3]
     - spare_replay_0_aoi22_0
     - spare_registers_0_nand2_0

That is 6 of the 600 spare cells. The expected file is
``tests/cases/eco_cadence.eco``. The cone finder now reads a spare table written
from the layout in use (``build/eco/case/spare_cells.csv``), so that it follows
whatever layout it runs on. While this change was made, the committed
``eco/spare_cells.csv`` still followed the release 1.2 layout, whose 723 cells
(600 spares and 123 tie cells) all sit elsewhere in the 1.3 layout; it has since
been written again from the release 1.3 layout.

The layout stage touched 22 nets: the 6 new nets, 4 tie nets that spare inputs
left, 9 nets that gained a spare input as a load, and the old D nets of the three
registers, which keep their driver and lose their load. It routed them in 196 um
of wire with no violation, and the wiring check found every other net as it was:

.. code-block:: text

   eco_route: 22 touched nets routed, no violations, no antenna violations
   eco_wires: 48872 nets at the start, 48878 in the result, 22 touched (22 with new wiring), 0 others changed

Results
-------

Each target was run once on its own from an empty ``build/eco`` and no variant
``eco``, at ``THREADS=4``, and then all six together through ``make eco-checks``
(``6 passed, 0 failed`` in 126 s, with the layout stage up to date).

.. list-table:: Checks on the planted change
   :header-rows: 1

   * - target
     - result
     - time
   * - ``eco-case-synth``
     - patched copy synthesized
     - 20.8 s
   * - ``eco-edits``
     - the expected file is the one that the inputs give
     - 8.4 s
   * - ``eco-equiv``
     - exit 0, the patched layout netlist equals the patched RTL
     - 17.5 s
   * - ``eco-layout``
     - variant ``eco`` written, 22 touched nets, no other net changed
     - 38.5 s

.. list-table:: Self-tests, each on a bad input
   :header-rows: 1

   * - target
     - bad input
     - outcome
     - time
   * - ``eco-edits-selftest``
     - the expected file with its first pin A moved to B
       (``spare_registers_0_nand2_2``)
     - eco-edits fails, the file is not the one the inputs give
     - 22.5 s
   * - ``eco-selftest``
     - one M2 segment of the untouched net ``_00001_`` moved by 54 database
       units
     - ``FAIL _00001_: wiring changed, and it is not a touched net``
     - 9.6 s
   * - ``eco-selftest``
     - edit lines with the verb ``move``, the instance ``no_such_cell``, the pin
       Q of an inverter and the net ``no_such_net``
     - the stage stops on each, at line 1, with its own message
     - (included above)
   * - ``eco-equiv-selftest``
     - ``connect spare_registers_0_aoi22_0 A1 _32400_`` dropped
     - exit 1, a counterexample on ``tx_lane0[2]`` 22 frames from reset
     - 68.1 s
   * - ``eco-equiv-selftest`` with ``ECO_EQUIV_BUDGET=20``
     - the same
     - exit 2, no answer, and the self-test fails as it must
     - 27 s

Lines of the equivalence checker's own logs are kept in
``tools/logs/equivalence.txt``.

A whole ``make THREADS=4 signoff`` on the same build took 19.3 minutes and ended
with ``eco-checks`` at ``6 passed, 0 failed``. The target failed all the same,
for reasons outside this flow. The sign-off of cxl_llr passed 23 checks and
failed bench (none of the 12 runs passed on the new RTL), coverage, mutants,
gatesim, power, ir, goals and record, which read the bench runs or follow from
them, and rebuilt, whose committed ``views/base`` models are those of release
1.2. Our spare-table check found ``eco/spare_cells.csv`` to be that of release
1.2 as well.

The dropped connection
----------------------

In release 1.2.1 the dropped connection was a gate input of the RETRY_LIMIT[3]
cone that matters only when the register is written. A counterexample then needs
a write across the bridge, through the request and acknowledge synchronizers,
and the changed limit must still reach an output, so the checker ran out of its
30 minutes with the register's D open and the target took exit 2 as a rejection.
We first tried the same kind of change on the layout of release 1.2, with
EB_THRESHOLD resetting to 48: dropping the hold term of bit 4 (the register
clears in the first cycle after reset) and the reset term of bit 3 (the power-up
value survives reset) both ended without an answer, at 600 s and 300 s. The
threshold shows only through a bridge read or an elastic buffer more than half
full, which is too deep.

TX_CADENCE drives the transmitter from the first cycle after reset. We drop the
first connection of the beats[3] cone, the hold enable of its AOI22, so the bit
clears in the first cycle after reset, the cadence becomes 0 of 9 and the
transmitter stops at the next start of its pattern, while the RTL keeps sending
init flits. The difference shows on the lanes within a few cycles whatever the
inputs do, and the checker refutes it in about a minute. The self-test passes only
on exit 1.

.. list-table:: Before and after
   :header-rows: 1

   * -
     - release 1.2.1
     - now
   * - change under test
     - the release change, as patches in ``eco/``
     - TX_CADENCE reset of 8 of 9, planted in ``tests/cases``
   * - spares used
     - 16 gates and 1 flop
     - 6 gates
   * - dropped connection
     - exit 2 after 1,800 s, counted as a rejection
     - exit 1 after about 60 s, exit 2 fails
   * - proof of the good edits
     - exit 0
     - exit 0 in 17.5 s
   * - in ``make signoff``
     - sign-off of a second configuration and six own checks on it
     - ``eco-checks``, about 2 to 3 minutes

Not checked
-----------

* The variant ``eco`` is a test layout: we ran no timing, power or sign-off on
  it, only the stage's own routing checks and the wiring check.
* The patched RTL was not simulated. The change is judged by the proof alone.
* The planted change needs no spare flop, so the flop paths of the cone finder
  and of the proof copy (a spare flop named after the register it takes over)
  were last used by release 1.2.1.
