Lane pin timing
===============

Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on build/trim/6_final.odb, parasitics read from build/trim/6_final.spef, 56623 routed nets annotated, one corner a session.

.. table:: Read lanes (ps)

   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   Lane  Device  Pins             SS setup  SS hold  SS skew  FF setup  FF hold  FF skew
   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   0     0       rx_data0[15:0]   97.0      60.1     10.2     131.3     96.0     8.6
   0     1       rx_data0[31:16]  79.7      70.8     10.4     122.1     103.6    9.8
   0     2       rx_data0[47:32]  90.5      57.8     8.5      124.8     95.0     8.4
   0     3       rx_data0[63:48]  89.0      60.6     10.2     123.6     97.0     8.5
   0     4       rx_data0[79:64]  154.9     65.8     6.7      159.1     100.0    5.7
   0     all     rx_data0[79:0]   79.7      57.8     12.6     122.1     95.0     11.8
   1     5       rx_data1[15:0]   89.1      106.6    6.5      125.9     120.7    4.9
   1     6       rx_data1[31:16]  83.5      106.3    7.9      122.6     121.0    6.2
   1     7       rx_data1[47:32]  80.8      112.6    7.2      120.6     126.7    5.6
   1     8       rx_data1[63:48]  84.2      105.2    12.2     121.5     119.4    9.8
   1     9       rx_data1[79:64]  68.4      109.6    11.5     114.0     121.9    9.9
   1     all     rx_data1[79:0]   68.4      105.2    12.2     114.0     119.4    10.3
   ====  ======  ===============  ========  =======  =======  ========  =======  =======

.. table:: Transmit lanes (ps)

   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   Lane  Device  Pins             SS setup  SS hold  SS data - clock  FF setup  FF hold  FF data - clock
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   0     0       tx_data0[15:0]   -6.1      -13.2    -31.4 to 1.6     -1.6      9.3      -14.5 to 3.3
   0     1       tx_data0[31:16]  -2.3      -8.5     -28.2 to -2.0    0.5       9.3      -14.6 to 1.3
   0     2       tx_data0[47:32]  -6.5      -11.7    -31.4 to 2.0     -0.9      8.3      -15.5 to 2.8
   0     3       tx_data0[63:48]  -6.3      -13.0    -31.2 to 1.8     -0.6      9.7      -14.1 to 2.3
   0     4       tx_data0[79:64]  -5.5      -12.3    -30.5 to 1.1     -1.0      9.1      -14.7 to 2.7
   0     all     tx_data0[79:0]   -6.5      -13.2    -31.4 to 2.0     -1.6      8.3      -15.5 to 3.3
   1     5       tx_data1[15:0]   -5.9      -12.0    -30.0 to 1.4     -1.9      9.9      -13.8 to 3.6
   1     6       tx_data1[31:16]  -7.0      -9.1     -29.2 to 5.9     -1.6      10.8     -13.4 to 3.2
   1     7       tx_data1[47:32]  -7.5      -13.8    -32.0 to 2.9     0.2       9.2      -14.5 to 3.3
   1     8       tx_data1[63:48]  -5.2      -12.6    -30.7 to 0.7     -0.7      8.5      -15.3 to 2.4
   1     9       tx_data1[79:64]  -6.0      -13.5    -31.7 to 1.5     -1.9      9.6      -14.1 to 3.5
   1     all     tx_data1[79:0]   -7.5      -13.8    -32.0 to 5.9     -1.9      8.5      -15.3 to 3.6
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============

Setup and hold are the worst slacks of the device's pins, with the derate and
uncertainty of the constraints. Skew is the spread of rx_clk arrival at the
device's 32 capture flops (160 in a lane row), each on its own edge and without
derate. Data - clock is the arrival of each transmit pin less that of its tx_clk
pin on the same edge, earliest to latest over both edges, without derate or
uncertainty and with the shared clock tree credited. The specification allows
30 ps of capture flop skew in a lane and 40 ps either way of data against clock.
