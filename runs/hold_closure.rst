Hold buffers and global-route overflow
======================================

The layout of run signoff-5 held 9,002 hold buffers (743 um2) and ended at
55.3% utilization against 52 +- 2, with 18 gcell edges one track over at
global route. The measurement of the hold classes (run record on the hold
margins) showed that no class lost more than 17 ps from the global routes to
extraction, against a repair margin of 25 ps, and that the scan links within
one leaf and the macro inputs held half of the buffers. The runs below took
the causes one at a time. Every run was built with ``THREADS=8`` from
synthesis; setup and hold are the flow's own extracted figures at the end of
the repair stage (``5_4_eco.log``), utilization our design-figures check on
the final database, and the buffers ``make hold-classes``.

Hold
----

hold-1 lowered the hold margin from 25 to 10 ps and added the repair stage on
the routed layout (``flow/eco.tcl``). The within-leaf scan buffers all but
vanished (3,082 to 6) and the repair stage found nothing under its 3 ps
margin. The same run also tried to place each macro clock by timing, trying
every level of the tree; the levels it chose were near the root and several
macros came out later than before, so that attempt was dropped.

hold-2 hung each macro's clock buffer a fixed number of levels above the leaf
of its nearest flop, the buffer standing at the macro. Core_clk skew at SS,
extracted, rose from 14 to 39 ps: the long wires to the macros loaded upper
levels of the tree. Our clock report at first read 95 ps, because it matched
macro names with escaped brackets and counted the register files' clock pins
as registers; that was fixed. The tree was then left to the placement
estimate in own-checks, which is also why the lane tables quoted before this
run were estimates and not extraction.

hold-3 gave scan_clk its own two clock buffers to the rx_clk root. The
repeaters that placement had put on that input still stood where the mux was
before ``clock_prepare.tcl`` moved it to the pin, 100 um away, so in shift mode
every receive register was clocked late and hold repair put seven buffers on
each receive input (1,648 in all). They went away.

hold-4 put each macro buffer beside the driver of its level, so that the
buffer and not the tree drives the long wire, which brought the skew back to
18.7 ps, and added the buffer chains that bring the hclk and rx_clk registers
level with core_clk's in shift mode. The register bridge's crossings had 215
buffers for the 106 ps between the hclk and core_clk trees; they went away.
The macro inputs had more buffers than in hold-3 (1,580), because the repair
after the tree still saw the macros' clock wires on placement estimates.

hold-5 therefore moved all hold repair to the global routes. Detailed routing
then left three end-of-line violations on M4 at the corner of the east
replay RAM's pin edge, and ``route_check.tcl`` stopped the run. The next run
(grt-4, below) routed clean with the same hold repair.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - signoff-5
     - hold-2
     - hold-3
     - hold-4
     - final (grt-10)
   * - SI, within one leaf
     - 3,082
     - 6
     - 6
     - 1
     - 2
   * - SI, between leaves
     - 297
     - 187
     - 184
     - 159
     - 128
   * - D, transaction-layer inputs
     - 327
     - 71
     - 96
     - 302
     - 393
   * - D, other
     - 2,866
     - 2,996
     - 1,057
     - 957
     - 1,131
   * - macro inputs
     - 1,465
     - 1,054
     - 1,069
     - 1,580
     - 972
   * - output ports
     - 114
     - 265
     - 270
     - 54
     - 42
   * - other and several classes
     - 851
     - 52
     - 30
     - 171
     - 19
   * - total
     - 9,002 (743.2 um2)
     - 4,631 (419.1 um2)
     - 2,712 (229.9 um2)
     - 3,224 (271.9 um2)
     - 2,687 (238.5 um2)

Of the 972 macro-input buffers on the final layout, about 840 sit on the
write inputs of the four register files. Their write clock stays behind the
lane leaves, 50 to 58 ps (SS) after the capture registers, because the files
stand 40 um above the lane strip; a buffer fed from the rx_clk trunk instead
arrived only 8 ps sooner on the estimate, and we kept the tree as it was.

The buffers behind the transaction-layer inputs grew to 393 (34 um2). Their
input delay counts from a reference register near the mean arrival, and the
capturing registers in the packer arrive up to 22 ps after it at FF. We did
not try to clock them earlier, and we have not shown that 393 is the least
that those endpoints need. That stays open.

Global route
------------

The overflow of signoff-5 lay in the rows of the M8 straps over the fourth
register file, and at the pin edges of the replay RAMs. Every edge had free
tracks, and detailed routing closed each time with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over after repair
     - static drop (sign-off)
   * - signoff-5
     - none
     - 18
     - 2.29%
   * - grt-4
     - stacks from M5 to M8 with three rows of cuts (six before)
     - 12
     - not run
   * - grt-5
     - and macro straps at 4.32 um (2.16 before)
     - 14
     - not run
   * - grt-6
     - and the gap west of the fourth register file capped at 20%
     - 7
     - not run
   * - grt-7
     - and the 64x21 5.4 um below the replay RAMs (1.08 before)
     - 3
     - 9.39% VDD, 5.46% VSS at the 64x21
   * - grt-8
     - and the replay RAMs' pin zones at 45% (60 before)
     - 9
     - not run
   * - grt-9
     - grt-7 with the macro straps back at 2.16 um
     - 7
     - 5.08% VDD, 3.55% VSS at the 64x21
   * - grt-10
     - grt-6 with the grid and the 64x21 as in signoff-5
     - 13
     - 2.22% VDD, 2.29% VSS

Over the fourth register file the cause was the nets that cross the row. The
flit assembler gathers the read data of all four files east of the row, and
the placer had put part of it into the gap west of the fourth file, so that
its nets ran back and forth over the file on M6, the only horizontal layer
there. The supply stacks in the rows of the M8 straps made it worse. Capping
the gap (grt-6) cleared that place. The rest lies at the pin edges of the
replay RAMs, 521 signal pins each on M4, and beside the 64x21. The corridor
below the replay RAMs brought it to three edges, but the 64x21 then hung
between straps that fed it poorly and its drop broke the 3% limit, and the
thinner stacks added to it. Both were taken back. The final layout keeps the
gap cap alone and has 13 edges, each one track over, against 18; the
overflow stays open.

Not run: the drop of grt-4 alone, which would tell whether the thinner stacks
could stay without the corridor.
