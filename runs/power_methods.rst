Our power estimate against sign-off's
=====================================

The speed grade survey found our own power on the routed 1.3 layout 6.8 mW above
sign-off's in the combinational part, while the sequential and clock parts agreed
within 2%. The cause is the SAIF file of ``make grade-activity``. The simulator
leaves every signal whose name begins with an underscore out of its trace unless
it is built with ``--trace-underscore``, and synthesis gives such names to most
gates and nets (``_40314_``, ``_00001_``). The SAIF therefore held no activity for
26,390 of the 46,825 instances and 40,108 nets. The power session propagated
activity into those pins from their annotated inputs, treating the inputs as
independent, which overstates reconvergent XOR trees such as the CRC stages by
a factor of ten. With the option added, every pin is annotated and our
combinational figure comes within 0.2 mW of sign-off's. The remainder is
parasitics.

How the two methods compare
---------------------------

Both run the bench's workload (``+test=workload``, seed 1) on the final netlist,
with zero-delay cell models, from time 0 to the end of the run (about 10,000 core
cycles), and take power at TT with the SDC's loads and drivers. Sign-off counts a
transition only once simulation time has moved on, so it counts no glitches, and
it fails the check when fewer than 95% of the pins are annotated. Its own run of
the 1.3 layout at 0.8889 ns annotated all 204,703 pins (``power/unannotated.txt``
is empty). The two differences left are the simulator (sign-off builds the bench
with Verilator, we with our own simulator in Verilator's options, so the random
traffic differs slightly) and the parasitics (sign-off extracts with its own via
resistances, we with the flow's settings).

.. list-table:: The two methods
   :header-rows: 1

   * - item
     - sign-off
     - ``make grade-activity grade-report``
   * - netlist
     - final (6_final)
     - the stage's own (here 6_final)
   * - scope
     - ``cxl_llr_tb.dut``
     - ``grade_activity_tb/bench/dut``
   * - duration at 0.8889 ns
     - 8,925.4 ns, 10,040 core cycles
     - 8,909.4 ns, 10,011 core cycles
   * - pins annotated
     - 204,703 of 204,703
     - 80,616 of 205,910 before the fix (39.2%), all after it
   * - parasitics
     - its own extraction (``parasitics/TT.spef``)
     - our extraction in the session
   * - libraries
     - TT NLDM, RVT, LVT and SLVT
     - the same

What we tried
-------------

Every try below is one power session on the release 1.3 final layout (final
netlist and DEF as in run release-13, sha256 56e00906865bc18d and
22207401865d5aa5) at 0.8889 ns and TT. Each changes one input against the
first row, and each took about 5 s. The sign-off row is the power check of a
sign-off run of ``signoff/cxl_llr.toml`` on the same layout.

.. list-table:: Logic power at 0.8889 ns, TT (mW)
   :header-rows: 1

   * - try
     - sequential
     - combinational
     - clock
     - logic
   * - sign-off
     - 11.10
     - 8.11
     - 4.80
     - 24.01
   * - ours, as the survey ran it
     - 11.19
     - 14.93
     - 4.88
     - 31.00
   * - ours with sign-off's SPEF
     - 11.11
     - 14.64
     - 4.79
     - 30.54
   * - sign-off's activity in our session
     - 11.18
     - 8.30
     - 4.88
     - 24.37
   * - sign-off's activity and SPEF in our session
     - 11.10
     - 8.11
     - 4.80
     - 24.01
   * - ours, fixed SAIF (``make grade-report``)
     - 11.19
     - 8.33
     - 4.88
     - 24.40
   * - ours, fixed SAIF with sign-off's SPEF
     - 11.11
     - 8.13
     - 4.79
     - 24.03

Sign-off's SPEF took 0.3 mW off our combinational figure, and sign-off's
activity took 6.6 mW. With both, our session gives sign-off's figures to the
last digit, so the libraries, the constraints and the power engine agree, and
the whole gap was activity. Sign-off's activity was applied from its
``activity/activity.tcl`` (transitions per second, scaled to the library's
picoseconds).

The propagated densities show where the power went. Over the 25,262 gate
outputs with generated names, the session had propagated 2.2 times the toggles
that the fixed SAIF records. For XOR2 and XNOR2 the factor was 12 and 10.

.. list-table:: Toggle density at gate outputs with generated names, before and after the fix (toggles per ns, summed)
   :header-rows: 1

   * - cell
     - outputs
     - propagated
     - from the SAIF
   * - XOR2
     - 1,508
     - 3,090
     - 253
   * - XNOR2
     - 806
     - 1,526
     - 146
   * - AO32
     - 4,373
     - 1,260
     - 919
   * - all
     - 25,262
     - 10,604
     - 4,834

Our extraction gives the sequential, combinational and clock parts 0.08, 0.20
and 0.09 mW more than sign-off's SPEF. We did not look into that difference.

The fix
-------

``make grade-activity`` now builds the bench with ``--trace-underscore``.
``scripts/grade_paths.tcl`` writes the annotation counts beside the power report
(``activity_STAGE_CORNER.txt``), puts the annotated share into the summary, and
fails when it is below 95%, the bar that sign-off sets. On the old SAIF it
stops:

.. code-block:: text

   Annotated 81169 pin activities.
   FAIL grade_paths: the SAIF annotates 39.2% of 205910 pins, below 95%

With the fixed SAIF the summary reads ``activity_annotated_pct 100.0``.

.. list-table:: Logic power of the 1.3 layout at 0.800 ns, TT (mW)
   :header-rows: 1

   * - run
     - sequential
     - combinational
     - clock
     - logic
   * - base-800 of the survey, before the fix
     - 11.7
     - 15.1
     - 5.2
     - 32.0
   * - ``make FLOW_VARIANT=base GRADE_STAGE=6_final CORE_CLK_PERIOD=800 grade-activity grade-report``, after it
     - 11.69
     - 8.52
     - 5.22
     - 25.43
   * - sign-off, run grade-1250
     - 11.6
     - 8.3
     - 5.1
     - 25.0

Our logic power now reads 0.4 mW (1.7%) above sign-off's at 0.800 ns, and by
the tries above most of that is our extraction. The new build of the bench took
2 min 50 s and its workload run passed (376.5 receive and 376.4 transmit flits
per 1000 core cycles).

Macro power differs as well (39.8 mW ours against 55.2 mW in sign-off at
0.8889 ns), but not by method. Sign-off adds the ``macro_mw`` of the limits file
to each macro (8 + 0.6 + 2.0 + 4.8 = 15.4 mW), which our report leaves out. Its
per-instance table gives the macros 39.8 mW before that, as ours does.

Not run
-------

The global-route figures of the survey (32.3 mW for the base layout and 32.8 mW
for the trial at 5_1_grt) came from the same faulty SAIF and were not measured
again. The trial layout is not in this build. Its 0.5 mW over the base layout
compared like with like and may still hold, but its absolute figure does not.
We ran no sign-off here. The sign-off figures at 0.8889 ns come from an earlier
sign-off run of the same layout, and those at 0.800 ns from run grade-1250 of the
survey. The difference between our extraction and sign-off's was not
investigated. Glitch power is left out by both methods and was not estimated.
