Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by ``make lane-report`` on the routed layout of run release-11 (commit 9973d99,
release 1.1) with its extracted parasitics, one corner loaded per session. The
receive tables give the arrival of rx_clk at each lane's capture registers (lane 0
includes rx_valid), and the transmit tables give, for each lane's pins, the data
arrival minus the tx_clk arrival at its own pin. The PHY's window for the latter
is -286 to +67 ps. The limits of our clock report are 15 ps within a receive lane
and 40 ps across the lane means, and 30 and 60 ps for the transmit lanes. Every
lane is within them at both corners.

Against release 1.0 (run release-1) the capture spread of lane 0 fell from 6.0 to
4.2 ps at SS and the transmit spread within a lane from 15.7 to 9.4 ps at most.
The transmit lanes sit about 7 ps later against tx_clk at SS than they did, and
tx_clk itself reaches its pin 26 ps later, since the TX branch hangs on a core_clk
tree whose insertion rose from 270.5 to 310.1 ps at SS with the clock gates of
release 1.1.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    105.6    109.8    106.4      4.2
   1             32    102.1    102.8    102.5      0.7
   2             32    100.9    101.9    101.3      1.0
   3             32     99.4    100.0     99.7      0.6
   4             32     97.7     98.4     98.2      0.7
   5             32     99.7    100.5    100.3      0.8
   6             32    101.4    102.4    101.9      0.9
   7             32    102.3    102.9    102.6      0.5

   lane means 98.2 to 106.4, spread 8.2

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 535.3 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -132.9   -123.5   -126.9      9.4
   1             32   -129.9   -123.3   -126.7      6.7
   2             32   -131.3   -123.9   -127.9      7.4
   3             32   -132.5   -125.9   -129.3      6.5
   4             32   -132.0   -125.5   -129.0      6.5
   5             32   -131.3   -122.9   -127.8      8.4
   6             32   -128.9   -122.1   -125.4      6.8
   7             32   -129.9   -123.5   -126.6      6.4

   lane means -129.3 to -125.4, spread 3.9

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     63.2     67.2     64.1      4.0
   1             32     61.3     62.0     61.8      0.8
   2             32     60.0     61.1     60.5      1.1
   3             32     58.4     59.2     58.8      0.7
   4             32     56.3     57.1     56.8      0.8
   5             32     58.6     59.6     59.3      1.0
   6             32     60.6     61.7     61.1      1.1
   7             32     61.5     62.1     61.8      0.6

   lane means 56.8 to 64.1, spread 7.3

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 288.5 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -55.2    -49.7    -51.1      5.5
   1             32    -52.7    -49.8    -51.2      2.8
   2             32    -53.8    -50.6    -52.4      3.3
   3             32    -55.4    -52.4    -54.1      3.0
   4             32    -55.5    -52.2    -54.0      3.3
   5             32    -54.3    -50.0    -52.2      4.3
   6             32    -51.7    -49.0    -50.5      2.7
   7             32    -52.2    -49.2    -50.7      3.0

   lane means -54.1 to -50.5, spread 3.5
