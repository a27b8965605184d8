Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by ``make lane-report`` on the routed layout of run release-1 (commit 8c9a772)
with its extracted parasitics, one corner loaded per session. The receive tables
give the arrival of rx_clk at each lane's capture registers (lane 0 includes
rx_valid), and the transmit tables give, for each lane's pins, the data arrival
minus the tx_clk arrival at its own pin. The PHY's window for the latter is -286
to +67 ps. The limits of our clock report are 15 ps within a receive lane and 40 ps
across the lane means, and 30 and 60 ps for the transmit lanes. Every lane is
within them at both corners.

Lane 0's capture spread fell from 12.3 ps in the tables of run signoff-5 to 6.0 ps
here. Those tables were made with placement estimates, where these read the
extracted wires. The transmit lanes sit about 10 ps earlier against tx_clk than
they did then, and the spread within a lane grew from 10.6 to 15.7 ps at most, half
the limit.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    103.2    109.2    104.8      6.0
   1             32     98.9     99.7     99.2      0.8
   2             32     99.2    100.5    100.2      1.3
   3             32     96.0     96.8     96.4      0.8
   4             32     96.8     99.6     97.8      2.8
   5             32     97.9     99.0     98.5      1.1
   6             32    101.8    102.7    102.5      0.9
   7             32    101.1    102.5    101.6      1.4

   lane means 96.4 to 104.8, spread 8.4

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 508.9 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -138.8   -123.1   -131.5     15.7
   1             32   -138.1   -129.0   -134.2      9.1
   2             32   -139.7   -129.2   -134.6     10.5
   3             32   -141.2   -131.2   -137.0     10.0
   4             32   -137.5   -125.5   -133.3     11.9
   5             32   -138.4   -128.9   -134.2      9.5
   6             32   -138.4   -124.5   -132.4     13.9
   7             32   -138.1   -131.0   -134.1      7.2

   lane means -137.0 to -131.5, spread 5.5

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     60.3     66.0     62.1      5.7
   1             32     58.5     59.4     58.9      0.9
   2             32     57.8     59.3     58.9      1.5
   3             32     55.5     56.4     56.0      0.8
   4             32     55.1     58.0     56.2      2.9
   5             32     57.4     58.7     58.0      1.2
   6             32     60.4     61.3     61.1      1.0
   7             32     60.6     62.2     61.2      1.5

   lane means 56.0 to 62.1, spread 6.2

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 276.5 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -58.7    -49.8    -53.8      8.9
   1             32    -56.8    -53.0    -55.1      3.8
   2             32    -58.1    -53.4    -56.0      4.7
   3             32    -59.9    -55.6    -58.2      4.3
   4             32    -57.8    -52.6    -56.1      5.2
   5             32    -57.3    -52.9    -55.5      4.4
   6             32    -56.7    -50.2    -54.0      6.5
   7             32    -55.8    -52.9    -54.3      2.9

   lane means -58.2 to -53.8, spread 4.4
