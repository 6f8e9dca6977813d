Lane pin timing
===============

Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on build/flow/6_final.odb, parasitics read from build/flow/6_final.spef, 54845 routed nets annotated, one corner a session.

.. table:: Read lanes (ps)

   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   Lane  Device  Pins             SS setup  SS hold  SS skew  FF setup  FF hold  FF skew
   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   0     0       rx_data0[15:0]   80.5      66.1     11.5     120.4     98.7     10.5
   0     1       rx_data0[31:16]  73.7      66.3     9.9      116.8     100.2    8.9
   0     2       rx_data0[47:32]  90.9      71.1     12.1     125.7     102.9    11.3
   0     3       rx_data0[63:48]  86.3      68.3     11.1     122.5     101.6    10.1
   0     4       rx_data0[79:64]  85.8      62.9     7.2      121.8     97.9     6.2
   0     all     rx_data0[79:0]   73.7      62.9     12.9     116.8     97.9     12.2
   1     5       rx_data1[15:0]   89.1      100.2    11.3     124.5     114.8    9.7
   1     6       rx_data1[31:16]  87.6      106.6    7.8      124.0     120.5    6.3
   1     7       rx_data1[47:32]  86.9      107.8    7.9      123.0     122.4    5.7
   1     8       rx_data1[63:48]  87.4      66.4     9.3      123.3     99.8     7.6
   1     9       rx_data1[79:64]  85.9      70.9     10.0     122.8     102.8    8.3
   1     all     rx_data1[79:0]   85.9      66.4     14.1     122.8     99.8     12.4
   ====  ======  ===============  ========  =======  =======  ========  =======  =======

.. table:: Transmit lanes (ps)

   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   Lane  Device  Pins             SS setup  SS hold  SS data - clock  FF setup  FF hold  FF data - clock
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   0     0       tx_data0[15:0]   -5.2      -12.8    -30.9 to 1.1     -0.5      10.8     -13.1 to 2.2
   0     1       tx_data0[31:16]  -0.8      -12.6    -30.7 to -0.8    -2.1      11.2     -12.7 to 3.7
   0     2       tx_data0[47:32]  -1.1      -14.1    -32.6 to -2.9    -1.7      8.7      -15.4 to 3.4
   0     3       tx_data0[63:48]  -4.5      -12.1    -30.3 to 0.3     -2.5      10.2     -13.8 to 4.2
   0     4       tx_data0[79:64]  -3.5      -14.5    -32.7 to -0.6    -0.2      10.3     -13.6 to 2.0
   0     all     tx_data0[79:0]   -5.2      -14.5    -32.7 to 1.1     -2.5      8.7      -15.4 to 4.2
   1     5       tx_data1[15:0]   -3.5      -12.8    -31.0 to -0.5    -1.0      10.2     -13.9 to 2.8
   1     6       tx_data1[31:16]  2.3       -14.0    -32.2 to -2.6    0.9       10.3     -13.7 to 1.0
   1     7       tx_data1[47:32]  -6.0      -12.2    -30.5 to 1.9     -0.6      11.6     -13.2 to 2.4
   1     8       tx_data1[63:48]  -4.5      -13.0    -31.2 to 0.5     -0.4      11.1     -12.9 to 2.2
   1     9       tx_data1[79:64]  -8.0      -12.1    -30.3 to 3.8     -2.1      12.2     -11.7 to 3.6
   1     all     tx_data1[79:0]   -8.0      -14.0    -32.2 to 3.8     -2.1      10.2     -13.9 to 3.6
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============

Setup and hold are the worst slacks of the device's pins, with the derate and
uncertainty of the constraints. Skew is the spread of rx_clk arrival at the
device's 32 capture flops (160 in a lane row), each on its own edge and without
derate. Data - clock is the arrival of each transmit pin less that of its tx_clk
pin on the same edge, earliest to latest over both edges, without derate or
uncertainty and with the shared clock tree credited. The specification allows
30 ps of capture flop skew in a lane and 40 ps either way of data against clock.
