Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by ``make lane-report`` on the routed layout of run release-121 (commit 43907ee,
release 1.2.1) with its extracted parasitics, one corner loaded per session. The
receive tables give the arrival of rx_clk at each lane's capture registers (lane 0
includes rx_valid), and the transmit tables give, for each lane's pins, the data
arrival minus the tx_clk arrival at its own pin. The PHY's window for the latter
is -286 to +67 ps. The limits of our clock report are 15 ps within a receive lane
and 40 ps across the lane means, and 30 and 60 ps for the transmit lanes. Every
lane is within them at both corners.

The tables were measured again on the patched layout of release 1.2.1 and are
equal, figure for figure, to those of release 1.2 (run release-12), since the
metal-only change held the clock nets and every lane's wires. Against release 1.1
(run release-11) the spare cells of release 1.2 had moved them by a few
picoseconds only: the capture spread of lane 0 fell from 4.2 to 3.9 ps at SS, the
spread across the receive lane means rose from 8.2 to 8.4 ps, the transmit spread
within a lane fell from 9.4 to 8.3 ps at most, and tx_clk reaches its pin 23.8 ps
earlier (511.5 against 535.3 ps at SS), since core_clk insertion at SS fell from
310.1 to 277.0 ps in the tree built for the new placement.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    105.4    109.3    106.9      3.9
   1             32    102.1    103.0    102.6      0.8
   2             32    101.1    101.7    101.4      0.7
   3             32     99.9    100.7    100.3      0.7
   4             32     98.1     98.7     98.5      0.6
   5             32    100.0    101.5    100.9      1.5
   6             32    101.7    102.5    102.1      0.8
   7             32    102.9    103.7    103.5      0.8

   lane means 98.5 to 106.9, spread 8.4

.. code-block:: text

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 511.5 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -131.3   -125.3   -128.6      6.0
   1             32   -132.3   -125.4   -128.8      7.0
   2             32   -132.9   -126.0   -129.8      6.9
   3             32   -133.8   -127.0   -130.4      6.8
   4             32   -133.0   -126.8   -130.1      6.2
   5             32   -131.3   -125.3   -128.7      6.0
   6             32   -130.5   -122.2   -126.9      8.3
   7             32   -129.2   -122.7   -126.2      6.5

   lane means -130.4 to -126.2, spread 4.2

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     62.7     66.3     64.4      3.6
   1             32     61.1     62.0     61.6      0.9
   2             32     59.9     60.7     60.3      0.8
   3             32     58.6     59.4     59.0      0.8
   4             32     56.3     57.1     56.8      0.7
   5             32     58.5     60.2     59.6      1.7
   6             32     60.6     61.5     61.1      0.9
   7             32     61.8     62.7     62.4      0.9

   lane means 56.8 to 64.4, spread 7.5

.. code-block:: text

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 281.4 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -55.3    -51.4    -52.7      3.9
   1             32    -54.8    -51.5    -52.9      3.4
   2             32    -55.7    -52.5    -54.3      3.2
   3             32    -57.1    -54.0    -55.5      3.1
   4             32    -56.4    -53.8    -55.2      2.6
   5             32    -54.4    -52.1    -53.4      2.3
   6             32    -53.2    -49.6    -51.7      3.5
   7             32    -52.5    -49.3    -51.0      3.2

   lane means -55.5 to -51.0, spread 4.6
