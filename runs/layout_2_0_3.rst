Layout of release 2.0.3
=======================

Release 2.0.3 lays the block out again from the repaired RTL, with the flow,
settings, floorplan, pins and period (800 ps) of release 2.0. The RTL changes
are small: the response-port fix of release 2.0.2 (four slot-valid D inputs),
the request port's flush of the old RUN's verdicts with a flag into the sequence
controller's RUN entry, the repeat compare registered in the receive CRC, the
malformed and line-error terms in the assembler's hunt, and the limit of 52 on
the applied EB_THRESHOLD. The risk was the 1.25 GHz grade, which release 2.0
met with +36.5 ps at SS against the 25 ps it needs, so each step was laid out
on its own and timed by sign-off at 1.25 GHz (``signoff run
signoff/cxl_llr_1250.toml --only timing``). The flow takes about seven minutes
to GDS at eight threads.

.. list-table:: Worst setup of core_clk at SS at 0.800 ns (ps)
   :header-rows: 1

   * - run
     - RTL
     - flow's 6_final report
     - sign-off
     - worst path in sign-off
   * - trial-1
     - release 2.0 with the response-port fix
     - +26.8
     - +29.4
     - 64x21 read (``high_slots``) to ``replay_parity_error``
   * - trial-2
     - and the request port's flush and RUN hold
     - +35.5
     - +39.6
     - 64x21 read (``low_slots``) to ``replay_parity_error``
   * - trial-3
     - and the other three mends
     - +22.8
     - +23.3
     - 64x21 read (``id_parity``) to ``replay_parity_error``
   * - trial-4, release-203
     - the same, the parity flop clocked late
     - +36.9
     - +44.8
     - tracker ``take_store`` to ``offer_index``

None of the changes touches the worst path of trials 1 to 3. It starts at the
clock pin of the 64x21 (its clock-to-output is 240 ps at SS) and runs through
the parity XOR tree of a 128-bit slot, ten levels, an OR3 and an OA211 into
the sticky flop ``replay_buffer.replay_parity_error``. Its slack moves by
±8 ps with each new placement, which is what took trial-3 below 25 ps:

.. code-block:: text

   0.2844 ^ replay_buffer.ram.id_parity/clk (fakeram7_64x21)
   0.5242 v replay_buffer.ram.id_parity/rd_out[19] (fakeram7_64x21)
   0.5681 v _67341_/Y (XOR2x2_ASAP7_75t_R)      ... nine more XOR2
   0.9881 v replay_buffer.replay_parity_error$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.0305 ^ replay_buffer.replay_parity_error$_DFF_P_/CLK
            0.0233   slack (MET)

The flop's own output only sets the sticky STATUS bit, with hundreds of ps to
spare, and the 64x21's clock-to-output keeps hold at its D far from the limit.
So ``flow/clock_finish.tcl`` puts one BUFx4 ahead of its clock pin, as it does
for the CRC first stages, which clocks it about 30 ps late at SS. In trial-4 the
path moved out of the first five, the worst is in the tracker's offer logic
(+44.8 ps). Trial-4 and the build of run release-203 are the same layout (final DEF and
netlist equal by checksum).

Figures of the release layout (run release-203) against release 2.0 (run
release-20):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.0.3
   * - setup func at SS, 1.125 / 1.25 GHz
     - +122.4 / +36.5 ps
     - +130.7 / +44.8 ps
   * - hold, worst of func and shift, FF
     - +4.2 ps
     - +6.2 ps
   * - cells, utilization, SLVT share
     - 47,193, 51.3%, 2.9%
     - 47,369, 51.3%, 4.1%
   * - hold buffers
     - 1,948 (126.1 um2)
     - 2,033 (131.3 um2)
   * - gcell edges over at global route
     - 15 (16 tracks)
     - 14 (14 tracks)
   * - logic power, 1.125 / 1.25 GHz
     - 24.8 / 25.8 mW
     - 24.6 / 25.6 mW
   * - static drop VSS, 1.125 / 1.25 GHz
     - 2.29% / 2.54%
     - 2.29% / 2.54%

The trial layouts were built in a scratch checkout: trial-1 from the tree of
tag v2.0.2 with ``eco/response_boundary_rtl.patch`` applied, trials 2 and 3
from commits 0207338 and 619b137, and trial-4 from 619b137 with the clock
script's change that commit 0b58b9b made. Their sign-off runs checked timing
only.
