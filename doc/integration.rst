cxl_llr integration notes
=========================

cxl_llr is handed to the controller's top level as a routed flat block in ASAP7,
with one supply (VDD and VSS), five clocks, three resets and sixteen scan chains.
This note gives what the parent must provide around it and what it can rely on.
The behaviour at the ports, and the rules that the transaction layer must keep,
are specified in *cxl_llr interface* (Ports, Transaction-layer ports), and the
budgets at the pins in *cxl_llr plan* (Pin budgets).

Every figure names the run that gave it. Run release-205 signed off release 2.0.5
from a clean checkout of commit 476407f under both configurations, and its final
DEF, netlist, GDS and the views in ``views/`` are what the parent receives. Its
layout is that of release 2.0.3 and 2.0.4: equal by checksum to a new build of
tag v2.0.4 (run layout-205).
The figures of this layout that the parent works with are in Changes in release
2.0.3, Clocks and Scan. Figures that name run release-20 (release 2.0, whose
layout releases 2.0.1 and 2.0.2 kept) or earlier runs are those of the earlier
layouts, kept where the text explains a design choice or compares the releases.

Changes in release 2.0.5
------------------------

None at the pins or in the layout: release 2.0.5 signs off the RTL and layout of
release 2.0.3 at both grades and adds a bench of the line rule over every
message opcode. The block follows the line rule of *cxl_llr interface*
(Messages) for every opcode that the parent's host may send: a header of
MemWr (2) or MemData (8) opens a line of four data chunks, any other header
opens none, and a data chunk with no line open fails its flit.

Changes in release 2.0.4
------------------------

None at the pins or in the layout: release 2.0.4 signs off the RTL and layout of
release 2.0.3 at both grades.

Changes in release 2.0.3
------------------------

Release 2.0.3 is a new layout of the repaired RTL, on the die, core, ports,
pins, pin order and LEF of release 1.0 (the LEF is byte for byte that of
release 2.0), built for 1.25 GHz and judged at both grades in run release-203.
The response-port fix of release 2.0.2 is now in the RTL. The timing models in
``views/`` and the files in ``build/views/base`` are those of the new layout, and
the TX_CADENCE values and the boot order of release 2.0 stand.

At the pins:

* After ``tl_link_up`` falls, every verdict of the old RUN that has not yet
  appeared is bad, and all of them appear within eight cycles. ``tl_link_up``
  rises again only after the last (*cxl_llr interface*, Requests). A request
  beat that was offered when the link fell stays offered until it transfers,
  possibly in the next RUN, and belongs to the old RUN: the transaction layer
  drops its writes and answers its reads.
* In RUN, an init flit with the flag clear, or with an ack other than the block's
  exchange number, starts a new exchange even when its seq equals ``Y``. A
  partner whose exchange number comes up after a power loss equal to that of its
  previous exchange therefore gets the link back.
* EB_THRESHOLD values above 52 act as 52 and read back as written. Software that
  wrote 60 to 63 to put off refusals now sees them from a fill of 52, and a stall
  of any length loses no beat received intact.
* A malformed flit fails the alignment hunt and counts towards the eight
  failures in a row while locked, as a flit with a bad CRC does.

The figures of the new layout that the parent works with (run release-204; of
the sections below, Clocks and Scan give this layout's figures too, while Supply
and static drop, Keep-outs and Power give those of release 2.0):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz
     - 1.25 GHz
   * - core_clk insertion, SS / FF
     - 313.7 / 190.0 ps
     - the same layout
   * - core_clk port registers from their mean, SS / FF
     - +8.3 / +7.1 ps
     - the same layout
   * - rx_clk insertion, SS / FF
     - 117.4 / 70.8 ps
     - the same layout
   * - TX data minus tx_clk at the pins, SS / FF
     - -141.8 to -131.0 / -60.9 to -53.8 ps (window -286 to +67 ps)
     - the same (window -242 to +26 ps)
   * - static drop VDD / VSS, with the grade's macro powers
     - 2.22% / 2.29%
     - 2.46% / 2.54%
   * - power on the workload at TT, in the macros
     - 79.8 mW, 55.2 mW
     - 85.5 mW, 60.0 mW

Changes in release 2.0.2
------------------------

Release 2.0.2 corrects the response port at the INIT to RUN boundary on the
metal layers of release 2.0, from its spare cells. Its layout was signed off at
both grades in run release-202c (tag v2.0.2). The cells, their places, the
clock tree, the ports, the pins and the LEF abstract are those of release 2.0
(the LEF byte for byte), so the parent's floorplan and power grid do not change.

At the pins, only the fate of a response beat taken in the last cycles of INIT
changes. The block now decides it from ``tl_link_up`` as held in the cycle of the
take (*cxl_llr interface*, Link state). In release 2.0 a beat taken in one of the
last two or three cycles of INIT was judged by the link state at the packer's
look-up stage, so a message that needs no tracker look-up (a completion, say) was
sent in the new RUN, after the host had restarted its link layer. A completion
of a write committed just before the link fell can reach the port in INIT, so the
case can occur in operation. Beats taken in RUN, and MemData headers taken
anywhere, are handled as in release 2.0.

The change touches Metal1 to Metal7 and their vias, and no base layer. The
views that serve each grade are:

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - sign-off configuration and design file
     - ``signoff/cxl_llr_eco202.toml``, ``design.json`` of the patched copy
     - ``signoff/cxl_llr_eco202_1250.toml``, ``design_1250.json`` of the patched
       copy
   * - layout, netlist and parasitics
     - ``build/views/eco202``: ``cxl_llr.gds``, ``cxl_llr.v``,
       ``cxl_llr_physical.v``, ``cxl_llr_SS.spef``, ``cxl_llr_FF.spef``
     - the same files
   * - functional and shift constraints
     - ``cxl_llr_func_1125.sdc``, ``cxl_llr_shift_1125.sdc`` in
       ``build/views/eco202``
     - ``cxl_llr_func_1250.sdc``, ``cxl_llr_shift_1250.sdc`` in
       ``build/views/eco202``
   * - timing models (SS, FF)
     - ``views/eco202/cxl_llr_SS.lib``, ``views/eco202/cxl_llr_FF.lib``
     - the same files
   * - abstract
     - ``views/cxl_llr.lef``
     - the same file

At tag v2.0.2, ``make signoff`` builds the views of both layouts, and the timing
models of the edited layout are in ``views/eco202``; release 2.0.3 replaces that
layout. The TX_CADENCE values and the boot order of release 2.0 stand.

Changes in release 2.0
----------------------

Release 2.0 is one layout for two speed grades of the core clock. It is built for
1.25 GHz and signed off at 1.125 GHz and at 1.25 GHz, on the die, core, ports, pins,
pin order and LEF of release 1.0 (the LEF is byte for byte that of release 1.3).
The parent bins parts at either clock without changing its own floorplan. The
boot order of release 1.3 stands, with the TX_CADENCE value of the grade.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - core_clk and tx_clk
     - 0.8889 ns
     - 0.800 ns
   * - sign-off configuration and design file
     - ``signoff/cxl_llr.toml``, ``design.json``
     - ``signoff/cxl_llr_1250.toml``, ``design_1250.json``
   * - TX_CADENCE after reset
     - 0x0908 (8 of 9)
     - 0x0504 (4 of 5)
   * - functional and shift constraints
     - ``cxl_llr_func_1125.sdc``, ``cxl_llr_shift_1125.sdc``
     - ``cxl_llr_func_1250.sdc``, ``cxl_llr_shift_1250.sdc``
   * - timing models (SS, FF)
     - ``views/cxl_llr_SS.lib``, ``views/cxl_llr_FF.lib``
     - the same files
   * - abstract
     - ``views/cxl_llr.lef``
     - the same file
   * - power on the workload at TT, supply current per rail at 0.70 V
     - 80.0 mW, 114 mA (run release-20)
     - 85.8 mW, 123 mA (run release-20)

``make views`` writes every file of the table into ``build/views/base``. The
timing models serve both grades. Written again at 888.9 ps, every arc is the
same to the writer's rounding and only the minimum period of core_clk differs,
by the setup uncertainty
(764.4 ps at SS in the committed model, 767.4 ps written at 888.9 ps, both met at
800 ps), which ``make views-grades`` checks.

Changes in release 1.3
----------------------

Release 1.3 is a new base-layer layout of the same die, core, ports, pins and pin
order as release 1.0 (sign-off's frozen check), built from RTL that carries the
register change of release 1.2.1 and one new register. For the parent the
difference is in software and boot order, not in wiring.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.1
     - release 1.3
   * - STATUS[11], RETRY_LIMIT reset
     - on metal, from spare cells
     - the same behaviour, in the RTL
   * - transmit pattern
     - fixed, 8 valid beats in every 9 core cycles from the end of core reset
     - M of every N core cycles from TX_CADENCE (word 11, 0x02C); 0 after hresetn,
       which keeps ``tx_valid`` and the lanes low
   * - address 0x02C
     - unmapped, ERROR
     - TX_CADENCE

The boot order is:

#. Release hresetn.
#. Release core_rst_n (and rx_rst_n).
#. Wait for at least three rising edges of hclk after core_rst_n rises, since the
   bridge answers ERROR to accesses sampled at the first two (*cxl_llr
   interface*, Registers).
#. Write TX_CADENCE with the value of the grade: 0x0908 (8 of 9) at 1.125 GHz, or
   0x0504 (4 of 5) at 1.25 GHz. Both equal the PHY's 1.0 G beats per second.
#. Start traffic. The link's init exchange begins with the first beats.

A core reset alone keeps TX_CADENCE, so the link restarts after it without a new
write. An hresetn alone returns TX_CADENCE to 0 and stops the transmitter at the
end of its current window, so software must write it again. A cadence faster than
the PHY accepts (M/N above one beat per nanosecond at the core clock in use) is
legal for the block and must be avoided by software.

Only the 1.125 GHz grade was signed off in release 1.3. Release 2.0 signs off both.

Changes in release 1.2.1
------------------------

Release 1.2.1 changes two registers and nothing at the block's edge. The change
is made on the metal layers of release 1.2 from its spare cells, so the pins,
the ports and the LEF abstract in ``views/`` stay those of release 1.2.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.2
     - release 1.2.1
   * - STATUS[11]
     - reads 0, writes ignored
     - crc_error, a sticky bit set by every flit that CRC_ERRORS counts and
       cleared by writing 1, like bits 8 to 10
   * - RETRY_LIMIT
     - resets to 8
     - resets to 4

Software that relied on a retry limit of 8 must now write it after every core
reset.

For the parent, the abstract (``views/cxl_llr.lef``) is byte for byte that of
release 1.2, and the Liberty views are renewed with the rerouted nets. The scan
chains keep their lengths and order. The spare flop that now holds STATUS[11]
has been the 52nd flop of chain 6 since release 1.2, and test patterns must be
made again from the final netlist of run release-121 so that they test the new
logic. Power, drop and clock arrivals are those of release 1.2 within 0.05 mW and
0.1 ps (run release-121).

Changes in release 1.2
----------------------

Release 1.2 takes the place of release 1.1 with nothing changed at its edge: the
die, core, ports, pins and LEF abstract are those of release 1.0, which sign-off's
frozen check confirmed on run release-12. Inside, 600 spare cells and their tie
cells sit in the base layers, so that a later fix can be made on metal alone.
What the parent sees change:

* The 47 spare flops are scan flops in the chains, so the chain lengths changed
  (table in Scan below) and test patterns must be made again from the final
  netlist of run release-12. The spare flops capture 0 in functional mode.
* The Liberty views are renewed. The pin budgets are unchanged, and the clock
  arrivals at the pins moved by a few picoseconds (run record on lane skew).
* Power on the workload is 79.4 mW (79.2 in release 1.1), and the static drop
  the same (2.22% and 2.29%).

Changes from release 1.0
------------------------

Release 1.1 takes the place of release 1.0 with nothing changed at its edge. The
die, the core, the ports and every pin's shape, layer and place are those of
release 1.0, which sign-off's frozen check confirmed on run release-11, and the
LEF abstract in ``views/`` is the same file. What the parent sees change:

* The Liberty views (``views/cxl_llr_SS.lib``, ``views/cxl_llr_FF.lib``) are
  renewed, since the layout inside is new. The pin budgets are unchanged.
* The netlist holds 127 clock gates where release 1.0 had 14. scan_en opens them
  all, so the chains shift as before, with the same 16 lengths and polarities,
  but test patterns must be made again from the new final netlist.
* The power on the workload fell from 85.6 to 79.2 mW, the logic's share from
  30.5 to 24.0 mW. The static drop is the same (2.22% and 2.29%).
* The clock arrivals at the pins moved a few picoseconds (tables below), all
  inside the same budgets.

Outline and pins
----------------

Signal pins lie on the north and south edges only, at the die boundary, and
alternate between M5 (0.024 x 0.084 um) and M7 (0.032 x 0.070 um), so that
neighbours on one layer stand two pitches apart (run release-11). The PHY and the
transaction layer abut the south edge. The AHB port, core_clk, hclk, the resets and
the scan ports leave on the north edge.

The outline and the tables below are generated by ``make pin-table``
(``scripts/pin_table.py``) from the final DEF of run release-11
(``6_final.def`` of the base variant) and must not be edited by hand. The order
files in ``flow/pins/`` are the source of the pin order. The layout places the
pins from them, and ``make pin-table`` fails if the DEF's order differs from
them, so a change of order starts there. A bus is written with its bits in
placement order (``rx_lane3[0..31]`` runs from bit 0 in the west to bit 31 in the
east). On the north edge scan_in and scan_out of each chain stand side by side,
which the order column shows as a step of 2.

.. Generated by make pin-table (scripts/pin_table.py) from build/flow/results/asap7/cxl_llr/base/6_final.def.
   The order comes from flow/pins/south.txt and flow/pins/north.txt. Do not edit.

Die 227.880 x 116.100 um, core 223.560 x 111.780 um at (2.160, 2.160). Signal pins:
1081 on the south edge and 126 on the north edge, counted from 1 at the west corner,
with positions in um from the die's west edge.

======================== ===== ============== ===== ========== ========= ==== ==========
bus                      edge  order          layer first (um) last (um) pins pitch (um)
======================== ===== ============== ===== ========== ========= ==== ==========
rx_lane0[0..31]          south 1..32          M5/M7 1.116      7.568     32   0.208
tx_lane0[0..31]          south 33..64         M5/M7 7.788      14.288    32   0.210
rx_lane1[0..31]          south 65..96         M5/M7 14.460     20.944    32   0.209
tx_lane1[0..31]          south 97..128        M5/M7 21.180     27.664    32   0.209
rx_lane2[0..31]          south 129..160       M5/M7 27.852     34.320    32   0.209
tx_lane2[0..31]          south 161..192       M5/M7 34.524     41.040    32   0.210
rx_lane3[0..31]          south 193..224       M5/M7 41.244     47.696    32   0.208
tx_lane3[0..31]          south 225..256       M5/M7 47.916     54.416    32   0.210
rx_clk                   south 257            M5    54.588     54.588    1
rx_valid                 south 258            M7    54.800     54.800    1
tx_clk                   south 259            M5    55.020     55.020    1
tx_valid                 south 260            M7    55.248     55.248    1
rx_lane4[0..31]          south 261..292       M5/M7 55.452     61.904    32   0.208
tx_lane4[0..31]          south 293..324       M5/M7 62.124     68.624    32   0.210
rx_lane5[0..31]          south 325..356       M5/M7 68.796     75.280    32   0.209
tx_lane5[0..31]          south 357..388       M5/M7 75.468     82.000    32   0.211
rx_lane6[0..31]          south 389..420       M5/M7 82.188     88.656    32   0.209
tx_lane6[0..31]          south 421..452       M5/M7 88.860     95.312    32   0.208
rx_lane7[0..31]          south 453..484       M5/M7 95.532     102.032   32   0.210
tx_lane7[0..31]          south 485..516       M5/M7 102.252    108.688   32   0.208
tl_req_valid             south 517            M5    108.924    108.924   1
tl_req_ready             south 518            M7    109.136    109.136   1
tl_req_data[0..255]      south 519..774       M5/M7 109.356    162.640   256  0.209
tl_req_slot_valid[0..1]  south 775..776       M5/M7 162.828    163.024   2    0.196
tl_req_slot_kind[0..1]   south 777..778       M5/M7 163.260    163.472   2    0.212
tl_req_slot_index[0..13] south 779..792       M5/M7 163.692    166.416   14   0.210
tl_req_seq[0..7]         south 793..800       M5/M7 166.620    168.080   8    0.209
tl_req_last              south 801            M5    168.252    168.252   1
tl_verdict_valid         south 802            M7    168.464    168.464   1
tl_verdict_good          south 803            M5    168.684    168.684   1
tl_verdict_seq[0..7]     south 804..811       M7/M5 168.912    170.364   8    0.207
tl_link_up               south 812            M7    170.576    170.576   1
tl_rsp_valid             south 813            M5    170.796    170.796   1
tl_rsp_ready             south 814            M7    170.960    170.960   1
tl_rsp_data[0..255]      south 815..1070      M5/M7 171.180    224.464   256  0.209
tl_rsp_slot_valid[0..1]  south 1071..1072     M5/M7 224.700    224.912   2    0.212
tl_rsp_slot_kind[0..1]   south 1073..1074     M5/M7 225.084    225.296   2    0.212
tl_rsp_index[0..6]       south 1075..1081     M5/M7 225.516    226.764   7    0.208
ahb_hsel                 north 1              M5    1.884      1.884     1
ahb_hwrite               north 2              M7    3.664      3.664     1
ahb_hready               north 3              M5    5.484      5.484     1
ahb_htrans[0..1]         north 4..5           M7/M5 7.248      9.084     2    1.836
ahb_hsize[0..2]          north 6..8           M7/M5 10.832     14.416    3    1.792
ahb_haddr[0..11]         north 9..20          M5/M7 16.236     35.984    12   1.795
ahb_hwdata[0..31]        north 21..52         M5/M7 37.740     93.328    32   1.793
ahb_hrdata[0..31]        north 53..84         M5/M7 95.100     150.672   32   1.793
ahb_hreadyout            north 85             M5    152.460    152.460   1
ahb_hresp                north 86             M7    154.256    154.256   1
hclk                     north 87             M5    156.060    156.060   1
hresetn                  north 88             M7    157.840    157.840   1
core_clk                 north 89             M5    159.660    159.660   1
core_rst_n               north 90             M7    161.424    161.424   1
rx_rst_n                 north 91             M5    163.260    163.260   1
scan_clk                 north 92             M7    165.008    165.008   1
scan_mode                north 93             M5    166.812    166.812   1
scan_en                  north 94             M7    168.592    168.592   1
scan_in[0..15]           north 95..125 step 2 M5    170.412    224.172   16   3.584
scan_out[0..15]          north 96..126 step 2 M7    172.176    226.000   16   3.588
======================== ===== ============== ===== ========== ========= ==== ==========

Supply pins, positions of the strap centres in um from the die's west and south edges.

=== ====== ===== ====== ========== ========== ========= ========== =========== =========
pin use    layer straps width (um) first (um) last (um) pitch (um) from y (um) to y (um)
=== ====== ===== ====== ========== ========== ========= ========== =========== =========
VDD power  M9    20     1.200      10.260     215.460   10.800     2.151       113.949
VSS ground M9    21     1.200      4.860      220.860   10.800     2.151       113.949
=== ====== ===== ====== ========== ========== ========= ========== =========== =========

Supply and static drop
----------------------

The M9 straps in the supply table are the block's supply pins. They run north to
south over the whole core, VDD and VSS alternating 5.4 um apart, and the block's
M8 straps cross below them at the same pitch (*Layout*, Power grid). The supply is
0.7 V.

The specification allows a static drop of 3% of the supply (21 mV) on each rail.
Sign-off measured the block's own share of it on the release 2.0 layout, at each
speed grade, with the macro powers of that grade:

.. list-table::
   :header-rows: 1

   * - grade
     - rail
     - drop inside the block
     - share of the 3% limit
     - rest of the 21 mV
     - run
   * - 1.125 GHz
     - VDD
     - 15.6 mV (2.22%)
     - 74%
     - 5.4 mV
     - release-20
   * - 1.125 GHz
     - VSS
     - 16.0 mV (2.29%)
     - 76%
     - 5.0 mV
     - release-20
   * - 1.25 GHz
     - VDD
     - 17.2 mV (2.46%)
     - 82%
     - 3.8 mV
     - release-20
   * - 1.25 GHz
     - VSS
     - 17.8 mV (2.54%)
     - 85%
     - 3.2 mV
     - release-20

The worst nodes lie at the replay buffer's 64x21 (98.8, 59.4 um), whose power
sets the figure, so the mended VSS rails below the macros (run record on the
static drop) do not move it. If the 3% is to hold from the parent's supply down
to our cells, the parent's grid may lose no more than the rest at our straps.

The parent must deliver the block's supply current on each rail:

.. list-table::
   :header-rows: 1

   * - grade
     - power at TT
     - current per rail at 0.70 V
     - mean per M9 strap, VDD / VSS
   * - 1.125 GHz
     - 80.0 mW
     - 114 mA
     - 5.8 / 5.5 mA
   * - 1.25 GHz
     - 85.8 mW
     - 123 mA
     - 6.2 / 5.9 mA

The straps over the macros carry more than the mean.

The analysis is static and takes every M9 strap as an ideal source over its whole
length, with the power of the sustained workload at the grade (see Power) placed on the cells
and macros. The parent must therefore feed every strap along its length. A
connection at a few points, or only at the strap ends, was not analysed and will
drop more.

Keep-outs
---------

Signals are routed on M2 to M7 and clocks on M4 to M7, and M5 also carries thin
supply straps. M8 and M9 hold the supply mesh. Sign-off found no wire on M1 and
none above M7 (run release-20). The parent must not route over the block on M1 to
M7. On M8 and M9 it may use the gaps between our straps (4.2 um between
neighbouring straps) for its own signals, as long as its supply still reaches
every M9 strap as described above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - at the pins
   * - core_clk
     - north 89
     - 1.125 GHz or 1.25 GHz, by grade
     - From the SoC PLL. The tl_* ports are timed with 0.360 ns of input and
       output delay against core_clk at our registers' mean arrival, which is
       252.5 ps after the pin at SS, 189.8 ps at TT and 155.3 ps at FF over the
       1,142 port registers (run release-204, sign-off's clock check). The
       transaction layer's registers must see core_clk with the same insertion.
   * - rx_clk
     - south 257
     - 1.0 GHz, asynchronous to core_clk
     - Forwarded by the PHY. The RX lanes and rx_valid must be stable from 450 ps
       before to 300 ps after each rising edge at our pins. rx_clk reaches the
       capture registers 97.3 to 106.7 ps after its pin at SS and 55.9 to 64.8 ps
       at FF (lane tables of the delivered layout).
   * - tx_clk
     - south 259
     - output, at the core_clk frequency
     - Generated from core_clk, inverted and delayed by about 180 ps at SS. It
       rises at its pin 517.2 ps after core_clk falls at its own pin at SS, and
       283.1 ps after at FF (lane tables of the delivered layout).
   * - hclk
     - north 87
     - 250 MHz, asynchronous
     - AHB fabric clock. The ahb_* ports are timed with 2.0 ns of input and output
       delay.
   * - scan_clk
     - north 92
     - 200 MHz
     - Tester clock, used only while scan_mode is 1.

The PHY needs 350 ps of setup and 150 ps of hold against tx_clk at our pins. With
the clock uncertainty this means that the data at the TX pins, minus tx_clk at
its pin, must lie between -286 and +67 ps (*cxl_llr plan*, Pin budgets), or
between -242 and +26 ps at 1.25 GHz. The lanes measured -141.8 to -131.0 ps at SS
and -60.9 to -53.8 ps at FF at either grade (lane tables of the delivered
layout), so the PHY must route tx_clk and the lanes matched from our pins to its
own.

``make lane-report`` writes the per-lane tables of both directions at SS and FF
from the final layout with its extracted parasitics, and they go to the PHY team
with the layout. ``make lane-tables`` writes them at the period of each grade
into ``runs/lane_tables.rst``, which holds those of the delivered layout, the
layout of release 2.0.3.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
     - clears
   * - core_rst_n
     - north 90
     - 12 ns
     - the core, the elastic buffer and the core side of the register bridge
   * - hresetn
     - north 88
     - 12 ns
     - the AHB side and the handshake of the register bridge, and TX_CADENCE
   * - rx_rst_n
     - north 91
     - 4 ns
     - lane capture and the elastic buffer

Each reset is asserted asynchronously and released inside the block through its
own synchronizer (*cxl_llr interface*, Resets). The transaction layer must be
reset with core_rst_n, because the tracker forgets every outstanding read. The AHB
master must drive IDLE while hresetn is asserted, and an access sampled at the
first or second rising hclk edge after core_rst_n rises ends with ERROR. After
hresetn, TX_CADENCE must be written again before the transmitter sends (see the
boot order above).

Scan
----

scan_mode selects scan_clk at the roots of the core, receive and AHB clock trees
and bypasses the reset synchronizers, whose flops stay outside the chains.
scan_en shifts the chains and opens every clock gate. The RTL ties scan_out to 0
and the chains are stitched in the layout, so test patterns must be made from the
final netlist of run release-204, the netlist of the delivered layout.

The chain lengths come from the chain report of the stitching step of run
release-204 (``scripts/scan_chains.py`` reads it from the log of global placement).
The scan flops shift through QN, so a chain of odd length delivers its data
inverted at scan_out. The scan shift check ran every chain on the final netlist of
run release-204 and found the lengths and polarities below.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan_out
   * - 0
     - rx_clk
     - 285
     - inverted
   * - 1
     - hclk
     - 62
     - true
   * - 2, 3, 6 to 15
     - core_clk
     - 850 each
     - true
   * - 4
     - core_clk
     - 857
     - inverted
   * - 5
     - core_clk
     - 851
     - inverted

That is 12,255 scan flops, the 47 spare flops among them. Shift timing at 200 MHz
was signed off on run release-204 with +1,905.4 ps of setup at SS and +6.2 ps of
hold at FF.

Power
-----

Sign-off's power check of run release-20 took the activity of the sustained
workload (bench ``test=workload`` at the grade's period and cadence, 418.2 flits
per 1000 core cycles each way at 1.125 GHz and 376.5 at 1.25 GHz) in mode func at
the typical corner.

.. list-table::
   :header-rows: 1

   * - part
     - 1.125 GHz (mW)
     - 1.25 GHz (mW)
   * - macros
     - 55.3
     - 60.0
   * - sequential cells
     - 11.1
     - 11.6
   * - combinational cells
     - 8.4
     - 8.5
   * - clock network
     - 5.3
     - 5.7
   * - total
     - 80.0
     - 85.8

The macros are the ASAP7 fake RAMs and register files, which have typical Liberty
views only. Their power holds the figures of those views and what the
specification gives them on top at each grade (4.0, 0.6, 2.0 and 1.2 mW for each
64x256, 64x21, 128x64 and 64x64 at 1.125 GHz, scaled by 1.11 at 1.25 GHz). The
total power and the static drop are therefore estimates. The same typical views
stand in at SS and FF, so the timing of every path through a macro is an estimate
too, and so are the macros' clock pin arrivals. The worst setup path at SS at
1.25 GHz (+36.5 ps, run release-20) starts at the 64x256 read data. The activity
comes from a run without cell delays, so glitch power is left out.

What was not checked
--------------------

* The DRC deck checks 56 of the die's 276 windows in each draw. On this layout
  31 draws (the default one of run release-20 and 30 with ``--seed``) checked
  228 windows without a violation, and 48 were never drawn, most of them over
  the macros or on the die's edge (run record on the deck windows of the release
  2.0 layout). The markers in 15 rules that stock blocks break too, about 29,000
  a draw, were not judged.
* The macros are black boxes with their LEF pins only, in DRC and in LVS. ASAP7
  has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and
  no device was extracted.
* The drop is static only, with ideal sources over the whole length of the M9
  straps. No dynamic drop was analysed. The flow's own analysis reads higher
  than sign-off's: 10.0 mV on VDD and 11.5 mV on VSS at SS with its default
  activity, and 24.8 and 26.9 mV with sign-off's power and supply, because its
  solver models the macros and the M5 to M8 stacks more harshly. The run record
  on the static drop compares the two. It also shows that the VSS rail below
  each macro had no via to the straps across the macro's width in release 1.3,
  which the release 2.0 grid mends. Sign-off's figures above are the same with
  either grid.
* Timing is flat at the block's pins, against the budgets of *cxl_llr plan* and
  the drivers and loads that the specification assumes for the neighbours. No
  timing run with the parent has been made. One set of RC rules serves the SS and
  the FF corner.
* ASAP7 has no antenna rules, so nothing was checked for antennas.
* Scan shift was simulated on the final netlist. No test patterns were generated
  and no fault coverage was measured.
