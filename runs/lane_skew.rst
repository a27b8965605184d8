Per-lane skew of the signed layout
==================================

These tables are the hand-off report of the lane timing for both directions, made
by our clock report (``make own-checks``) on the routed and extracted layout of run
signoff-5, one corner loaded per session. The receive tables give the arrival of
rx_clk at each lane's capture registers (lane 0 includes rx_valid), and the
transmit tables give, for each lane's pins, the data arrival minus the tx_clk
arrival at its own pin. The PHY's window for the latter is -286 to +67 ps.

Slow corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, SS corner (ps)

   lane   registers      min      max     mean   spread
   0             33    108.2    120.5    109.1     12.3
   1             32    101.1    101.7    101.4      0.6
   2             32    102.7    103.9    103.1      1.3
   3             32     97.4     98.2     97.8      0.9
   4             32     98.8    100.5     99.5      1.7
   5             32     99.2     99.8     99.5      0.6
   6             32    103.7    105.8    104.5      2.1
   7             32    101.8    102.7    102.3      0.9

   lane means 97.8 to 109.1, spread 11.2

   tx lanes, data arrival minus tx_clk arrival at the pins, SS corner (ps)
   tx_clk at its pin 508.5 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33   -127.3   -117.7   -122.3      9.6
   1             32   -127.5   -118.9   -123.4      8.7
   2             32   -129.7   -123.4   -125.7      6.4
   3             32   -130.5   -119.9   -127.1     10.6
   4             32   -129.3   -122.3   -125.5      7.0
   5             32   -126.2   -119.5   -123.4      6.6
   6             32   -124.1   -115.8   -120.8      8.2
   7             32   -124.3   -115.0   -121.6      9.2

   lane means -127.1 to -120.8, spread 6.2

Fast corner
-----------

.. code-block:: text

   rx_clk at the lane capture registers, FF corner (ps)

   lane   registers      min      max     mean   spread
   0             33     63.8     75.3     64.7     11.4
   1             32     60.4     61.0     60.7      0.6
   2             32     60.1     61.4     60.6      1.3
   3             32     56.3     57.2     56.8      1.0
   4             32     56.0     57.8     56.8      1.8
   5             32     58.3     59.0     58.7      0.7
   6             32     61.3     63.5     62.1      2.2
   7             32     61.1     62.2     61.7      1.0

   lane means 56.8 to 64.7, spread 8.0

   tx lanes, data arrival minus tx_clk arrival at the pins, FF corner (ps)
   tx_clk at its pin 277.4 ps after its rising edge

   lane        pins      min      max     mean   spread
   0             33    -55.1    -48.1    -50.4      7.0
   1             32    -52.9    -49.0    -51.1      3.9
   2             32    -54.9    -52.2    -53.2      2.8
   3             32    -56.6    -51.9    -55.1      4.8
   4             32    -55.4    -52.0    -53.6      3.4
   5             32    -52.6    -49.7    -51.5      3.0
   6             32    -50.8    -47.0    -49.4      3.8
   7             32    -50.4    -46.0    -49.1      4.4

   lane means -55.1 to -49.1, spread 5.9
