Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by ``make lane-report`` on the routed layout of run release-13 (commit 49b7d19,
release 1.3) with its extracted parasitics, one corner loaded per session. The
receive tables give the arrival of rx_clk at each lane's capture registers (lane 0
includes rx_valid), and the transmit tables give, for each lane's pins, the data
arrival minus the tx_clk arrival at its own pin. The PHY's window for the latter
is -286 to +67 ps at 1.125 GHz (-242 to +26 ps at 1.25 GHz). The limits of our
clock report are 15 ps within a receive lane and 40 ps across the lane means, and
30 and 60 ps for the transmit lanes. Every lane is within them at both corners.

Release 1.3 is a new layout, so the figures moved against release 1.2.1 (run
release-121): the spread across the receive lane means fell from 8.4 to 7.3 ps at
SS, the transmit spread across lanes from 4.2 to 3.5 ps, and the largest transmit
spread within a lane from 8.3 to 7.4 ps. tx_clk reaches its pin 45.7 ps later
(557.2 against 511.5 ps at SS), because core_clk insertion at SS rose from 277.0
to 308.5 ps in the tree built for the new placement, and the lanes moved with it
to between -143.9 and -132.2 ps at SS, well inside both grades' windows.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    104.0    107.0    105.3      3.0
   1             32    101.8    102.4    102.2      0.6
   2             32    100.8    102.0    101.7      1.2
   3             32     99.5    100.6    100.2      1.1
   4             32     97.4     98.4     97.9      1.0
   5             32     99.2     99.6     99.4      0.5
   6             32    101.5    102.4    102.0      0.9
   7             32    100.9    101.5    101.2      0.6

   lane means 97.9 to 105.3, spread 7.3

.. code-block:: text

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 557.2 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -140.4   -133.9   -137.2      6.5
   1             32   -141.1   -133.7   -137.4      7.4
   2             32   -141.1   -135.4   -138.1      5.7
   3             32   -142.5   -136.1   -139.9      6.3
   4             32   -143.9   -136.6   -139.5      7.2
   5             32   -141.4   -134.6   -138.6      6.8
   6             32   -139.7   -132.2   -136.4      7.4
   7             32   -140.5   -134.1   -137.2      6.4

   lane means -139.9 to -136.4, spread 3.5

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     62.1     65.2     63.5      3.0
   1             32     61.1     61.7     61.5      0.6
   2             32     59.8     61.2     60.8      1.3
   3             32     58.6     59.8     59.3      1.2
   4             32     56.2     57.4     56.8      1.1
   5             32     58.2     58.7     58.5      0.5
   6             32     60.3     61.3     60.9      1.0
   7             32     60.2     60.9     60.6      0.7

   lane means 56.8 to 63.5, spread 6.7

.. code-block:: text

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 309.3 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -59.9    -56.7    -58.6      3.3
   1             32    -60.4    -57.3    -58.9      3.0
   2             32    -61.3    -58.8    -60.0      2.5
   3             32    -63.0    -60.2    -61.9      2.9
   4             32    -63.9    -60.1    -61.5      3.8
   5             32    -61.3    -58.7    -60.2      2.6
   6             32    -60.0    -56.5    -58.4      3.4
   7             32    -60.0    -57.3    -58.5      2.8

   lane means -61.9 to -58.4, spread 3.4
