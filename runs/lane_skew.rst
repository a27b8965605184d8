Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by our clock report (``make own-checks``) on the routed and extracted layout of run
signoff-4, one corner loaded per session. The receive tables give the arrival of
rx_clk at each lane's capture registers (lane 0 includes rx_valid), and the
transmit tables give, for each lane's pins, the data arrival minus the tx_clk
arrival at its own pin. The PHY's window for the latter is -286 to +67 ps.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    108.2    120.5    109.0     12.3
   1             32    101.1    101.7    101.4      0.6
   2             32    102.6    103.8    103.1      1.2
   3             32     97.4     98.2     97.8      0.8
   4             32     99.0    100.5     99.5      1.5
   5             32     99.2     99.8     99.5      0.6
   6             32    103.7    106.0    104.4      2.3
   7             32    101.8    102.6    102.3      0.8

   lane means 97.8 to 109.0, spread 11.3

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 508.5 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -127.6   -117.7   -122.2      9.9
   1             32   -127.4   -118.9   -123.3      8.5
   2             32   -129.7   -122.7   -125.6      7.0
   3             32   -131.0   -120.8   -127.2     10.2
   4             32   -129.3   -121.5   -125.7      7.9
   5             32   -126.4   -120.9   -123.8      5.5
   6             32   -124.1   -116.0   -120.9      8.1
   7             32   -124.7   -116.1   -121.4      8.6

   lane means -127.2 to -120.9, spread 6.3

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     63.9     75.3     64.7     11.4
   1             32     60.3     61.1     60.7      0.7
   2             32     60.0     61.3     60.6      1.3
   3             32     56.3     57.3     56.8      1.0
   4             32     56.2     57.7     56.7      1.6
   5             32     58.3     59.0     58.7      0.7
   6             32     61.3     63.7     62.1      2.4
   7             32     61.2     62.1     61.7      0.9

   lane means 56.7 to 64.7, spread 7.9

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 277.4 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -55.2    -48.1    -50.3      7.1
   1             32    -52.7    -49.0    -51.1      3.7
   2             32    -54.9    -51.9    -53.1      3.1
   3             32    -56.8    -52.3    -55.1      4.4
   4             32    -55.4    -51.7    -53.7      3.8
   5             32    -52.6    -50.2    -51.6      2.4
   6             32    -50.8    -47.2    -49.4      3.6
   7             32    -50.4    -46.5    -49.1      3.9

   lane means -55.1 to -49.1, spread 6.1
