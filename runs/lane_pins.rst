Lane pin timing
===============

Written by scripts/lane_table.py from the output of scripts/lane_table.tcl, measured on build/flow/6_final.odb, parasitics read from build/flow/6_final.spef, one corner a session.

.. table:: Read lanes (ps)

   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   Lane  Device  Pins             SS setup  SS hold  SS skew  FF setup  FF hold  FF skew
   ====  ======  ===============  ========  =======  =======  ========  =======  =======
   0     0       rx_data0[15:0]   130.0     68.0     11.1     145.5     99.8     9.7
   0     1       rx_data0[31:16]  75.9      68.0     9.8      119.3     100.5    8.5
   0     2       rx_data0[47:32]  88.8      72.6     12.3     125.1     104.7    11.1
   0     3       rx_data0[63:48]  86.7      64.3     11.0     123.6     97.9     9.4
   0     4       rx_data0[79:64]  87.7      64.7     13.3     123.9     95.7     12.1
   0     all     rx_data0[79:0]   75.9      64.3     14.8     119.3     95.7     14.6
   1     5       rx_data1[15:0]   86.7      103.1    10.6     122.7     117.8    9.1
   1     6       rx_data1[31:16]  86.1      109.2    7.0      122.8     122.9    5.4
   1     7       rx_data1[47:32]  87.3      109.9    8.5      123.3     124.3    6.3
   1     8       rx_data1[63:48]  85.0      109.4    7.9      121.8     123.0    6.1
   1     9       rx_data1[79:64]  67.0      107.6    9.5      111.3     121.4    7.7
   1     all     rx_data1[79:0]   67.0      103.1    13.8     111.3     117.8    11.7
   ====  ======  ===============  ========  =======  =======  ========  =======  =======

.. table:: Transmit lanes (ps)

   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   Lane  Device  Pins             SS setup  SS hold  SS data - clock  FF setup  FF hold  FF data - clock
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============
   0     0       tx_data0[15:0]   -5.8      -12.7    -30.8 to 1.6     -0.7      10.7     -13.2 to 2.4
   0     1       tx_data0[31:16]  -0.5      -12.6    -30.7 to -0.1    -1.6      11.1     -12.7 to 3.3
   0     2       tx_data0[47:32]  -3.9      -13.4    -31.9 to -0.2    1.0       8.9      -15.1 to 0.7
   0     3       tx_data0[63:48]  -4.5      -12.7    -30.8 to 0.4     -1.8      10.6     -13.4 to 3.5
   0     4       tx_data0[79:64]  -4.3      -14.4    -32.5 to 0.3     0.0       10.3     -13.6 to 1.8
   0     all     tx_data0[79:0]   -5.8      -14.4    -32.5 to 1.6     -1.8      8.9      -15.1 to 3.5
   1     5       tx_data1[15:0]   -3.7      -14.0    -32.2 to -0.3    0.8       10.4     -13.6 to 1.1
   1     6       tx_data1[31:16]  0.1       -12.2    -30.3 to -3.1    -2.4      12.0     -12.1 to 4.1
   1     7       tx_data1[47:32]  -5.7      -11.0    -30.3 to 1.6     -0.5      11.7     -13.2 to 2.2
   1     8       tx_data1[63:48]  -5.1      -11.9    -30.0 to 1.0     -2.7      11.2     -12.8 to 4.4
   1     9       tx_data1[79:64]  -6.6      -12.3    -30.5 to 2.4     -1.8      11.5     -12.4 to 3.4
   1     all     tx_data1[79:0]   -6.6      -14.0    -32.2 to 2.4     -2.7      10.4     -13.6 to 4.4
   ====  ======  ===============  ========  =======  ===============  ========  =======  ===============

Setup and hold are the worst slacks of the device's pins, with the derate and
uncertainty of the constraints. Skew is the spread of rx_clk arrival at the
device's 32 capture flops (160 in a lane row), each on its own edge and without
derate. Data - clock is the arrival of each transmit pin less that of its tx_clk
pin on the same edge, earliest to latest over both edges, without derate or
uncertainty and with the shared clock tree credited. The specification allows
30 ps of capture flop skew in a lane and 40 ps either way of data against clock.
