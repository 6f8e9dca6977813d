Lane pin timing
===============

Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on build/flow/6_final.odb, parasitics read from build/flow/6_final.spef, one corner a session.

.. table:: Read lanes (ps)

   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   Lane  Device  Pins             SS setup  SS hold  SS skew  FF setup  FF hold  FF skew
   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   0     0       rx_data0[15:0]   131.5     71.0     7.2      146.5     103.4    5.6
   0     1       rx_data0[31:16]  139.7     66.2     9.9      150.9     99.6     8.0
   0     2       rx_data0[47:32]  141.8     69.1     8.6      150.1     101.5    6.7
   0     3       rx_data0[63:48]  149.1     69.2     8.7      151.7     101.7    6.6
   0     4       rx_data0[79:64]  147.2     64.4     9.3      154.2     97.4     7.6
   0     all     rx_data0[79:0]   131.5     64.4     12.2     146.5     97.4     10.9
   1     5       rx_data1[15:0]   169.1     48.3     7.9      169.9     85.1     6.6
   1     6       rx_data1[31:16]  165.3     48.4     9.2      166.5     85.0     7.9
   1     7       rx_data1[47:32]  164.0     55.4     8.4      164.2     90.3     7.0
   1     8       rx_data1[63:48]  165.4     47.6     11.1     165.1     84.7     9.8
   1     9       rx_data1[79:64]  157.7     49.9     8.9      161.5     86.0     9.1
   1     all     rx_data1[79:0]   157.7     47.6     12.7     161.5     84.7     11.1
   ====  ======  ===============  ========  =======  =======  ========  =======  =======

.. table:: Transmit lanes (ps)

   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   Lane  Device  Pins             SS setup  SS hold  SS data - clock  FF setup  FF hold  FF data - clock
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   0     0       tx_data0[15:0]   -15.8     -5.8     -24.5 to 12.0    -3.7      12.6     -11.4 to 5.6
   0     1       tx_data0[31:16]  -18.3     -1.3     -20.3 to 14.3    -4.8      15.1     -9.4 to 6.6
   0     2       tx_data0[47:32]  -9.4      -8.5     -27.3 to 9.0     -0.3      10.0     -14.1 to 4.3
   0     3       tx_data0[63:48]  -17.2     -7.1     -25.8 to 13.3    -6.0      11.1     -12.9 to 7.8
   0     4       tx_data0[79:64]  -13.8     -7.0     -25.7 to 10.1    -3.0      12.0     -12.0 to 4.9
   0     all     tx_data0[79:0]   -18.3     -8.5     -27.3 to 14.3    -6.0      10.0     -14.1 to 7.8
   1     5       tx_data1[15:0]   -12.7     -4.4     -23.0 to 8.7     -2.6      13.6     -10.4 to 4.6
   1     6       tx_data1[31:16]  -16.5     -2.6     -21.1 to 12.3    -4.9      15.2     -8.7 to 6.5
   1     7       tx_data1[47:32]  -17.5     -2.8     -21.5 to 13.9    -7.7      14.9     -9.1 to 9.5
   1     8       tx_data1[63:48]  -16.9     -3.5     -22.1 to 13.3    -7.4      14.1     -9.9 to 9.2
   1     9       tx_data1[79:64]  -17.4     -1.3     -19.9 to 13.8    -6.6      16.0     -7.9 to 8.4
   1     all     tx_data1[79:0]   -17.5     -4.4     -23.0 to 13.9    -7.7      13.6     -10.4 to 9.5
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============

Setup and hold are the worst slacks of the device's pins, with the derate and
uncertainty of the constraints. Skew is the spread of rx_clk arrival at the
device's 32 capture flops (160 in a lane row), each on its own edge and without
derate. Data - clock is the arrival of each transmit pin less that of its tx_clk
pin on the same edge, earliest to latest over both edges, without derate or
uncertainty and with the shared clock tree credited. The specification allows
30 ps of capture flop skew in a lane and 40 ps either way of data against clock.
