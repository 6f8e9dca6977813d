Lane pin timing
===============

Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on build/flow/6_final.odb, parasitics read from build/flow/6_final.spef, one corner a session.

.. table:: Read lanes (ps)

   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   Lane  Device  Pins             SS setup  SS hold  SS skew  FF setup  FF hold  FF skew
   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   0     0       rx_data0[15:0]   129.4     65.5     11.6     145.1     98.3     10.5
   0     1       rx_data0[31:16]  75.3      66.8     9.2      118.9     99.9     7.9
   0     2       rx_data0[47:32]  88.9      72.2     12.2     125.2     104.7    11.1
   0     3       rx_data0[63:48]  88.0      63.2     10.9     124.3     97.0     9.4
   0     4       rx_data0[79:64]  88.3      62.2     14.8     124.3     93.3     13.8
   0     all     rx_data0[79:0]   75.3      62.2     16.0     118.9     93.3     16.1
   1     5       rx_data1[15:0]   86.3      102.9    11.0     122.6     117.4    9.4
   1     6       rx_data1[31:16]  84.9      109.1    7.1      122.1     122.7    5.5
   1     7       rx_data1[47:32]  87.2      109.8    8.7      123.4     124.0    6.6
   1     8       rx_data1[63:48]  85.6      109.5    8.1      122.2     122.9    6.3
   1     9       rx_data1[79:64]  67.4      107.4    10.2     111.7     121.1    8.6
   1     all     rx_data1[79:0]   67.4      102.9    13.9     111.7     117.4    11.9
   ====  ======  ===============  ========  =======  =======  ========  =======  =======

.. table:: Transmit lanes (ps)

   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   Lane  Device  Pins             SS setup  SS hold  SS data - clock  FF setup  FF hold  FF data - clock
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   0     0       tx_data0[15:0]   -5.5      -12.7    -30.8 to 1.3     -0.5      10.8     -13.1 to 2.2
   0     1       tx_data0[31:16]  -0.3      -12.7    -30.8 to -0.8    -1.6      11.2     -12.7 to 3.4
   0     2       tx_data0[47:32]  -3.3      -13.6    -32.2 to -0.8    1.2       9.0      -15.0 to 0.4
   0     3       tx_data0[63:48]  -4.1      -12.6    -30.7 to -0.0    -1.7      10.4     -13.5 to 3.4
   0     4       tx_data0[79:64]  -4.2      -14.4    -32.6 to 0.1     -0.1      10.4     -13.5 to 1.9
   0     all     tx_data0[79:0]   -5.5      -14.4    -32.6 to 1.3     -1.7      9.0      -15.0 to 3.4
   1     5       tx_data1[15:0]   -2.9      -14.1    -32.3 to -1.1    0.8       10.3     -13.7 to 1.1
   1     6       tx_data1[31:16]  2.6       -13.8    -32.0 to -3.0    0.8       10.1     -13.8 to 1.1
   1     7       tx_data1[47:32]  -5.1      -11.9    -30.4 to 1.0     0.3       10.7     -13.3 to 1.3
   1     8       tx_data1[63:48]  -4.2      -12.1    -30.4 to 0.2     -2.7      10.4     -13.6 to 4.4
   1     9       tx_data1[79:64]  -6.7      -12.1    -30.2 to 2.5     -1.3      11.5     -12.4 to 2.9
   1     all     tx_data1[79:0]   -6.7      -14.1    -32.3 to 2.5     -2.7      10.1     -13.8 to 4.4
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============

Setup and hold are the worst slacks of the device's pins, with the derate and
uncertainty of the constraints. Skew is the spread of rx_clk arrival at the
device's 32 capture flops (160 in a lane row), each on its own edge and without
derate. Data - clock is the arrival of each transmit pin less that of its tx_clk
pin on the same edge, earliest to latest over both edges, without derate or
uncertainty and with the shared clock tree credited. The specification allows
30 ps of capture flop skew in a lane and 40 ps either way of data against clock.
