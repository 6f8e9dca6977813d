=================================
Read-lane inputs in shift mode
=================================

Sign-off on final-5 (signoff-3) missed hold in shift mode on the read-lane
inputs, at FF and TT, while every other shift path and every functional
path passed:

.. code-block:: text

   hold/shift/TT: -0.000831 ns (at least 0), rx_data1[50] to u_rx_lane1.rise_capture[50]$_DFF_P_/D; 7 of 25341 endpoints miss
   hold/shift/FF: -0.004098 ns (at least 0), rx_data1[50] to u_rx_lane1.rise_capture[50]$_DFF_P_/D; 31 of 25341 endpoints miss

Cause
=====

In shift mode the tester drives the lane pins at the shift rate, so the
constraints give them the scan ports' budget of 0 to 400 ps from the mean
register arrival of their lane clock. In operation they carry the pin
window, valid from 170 ps after each rx_clk edge. The flow times one view,
the functional mode with scan_en free, in which the earliest data reach the
capture flops 170 ps after the edge. Hold repair therefore never saw the
shift budget of these inputs, and whether they passed depended on where the
capture flops sat in their lane tree. final-3 passed by 3.4 ps at FF, final-5
missed by 4.1 ps.

The same path on final-5 with the final SPEF, in the flow's view and with
the shift budget added (FF):

.. code-block:: text

   functional view   rx_data1[50] to u_rx_lane1.fall_capture[50]   input external delay 170.0   slack  +92.8
   shift budget      rx_data1[50] to u_rx_lane1.rise_capture[50]   input external delay   0.0
                     from the reference register at 64.5 ps, capture clock at 67.1 ps          slack   -4.7

Fix
===

Global routing now ends with a second session, flow/shift_hold.tcl, which
reads the sign-off constraints of shift mode and repairs hold on the paths
from the lane pins with the flow's 10 ps hold margin. Every other shift path
has the same hold check in the functional view with scan_en free, where it
was repaired with the functional setup in sight, so the session puts a hold
exception on every other startpoint for the repair and lifts it afterwards
to report the whole shift view. Hold repair in this view does not see
functional setup. The delay it adds is about 10 ps at FF and 20 ps at SS on
lane inputs whose functional setup had 135.5 ps to spare (lane table,
final-5).

The session was first tried on the global route of final-5 (run grt-5): 95
lane endpoints were under the margin, worst +0.3 ps, and 95 delay cells took
them to +9.9 ps. On the same path the global-route estimate read +0.4 ps
where the extraction of final-5 read -4.7 ps, so the 10 ps margin leaves
about 5 ps after extraction.

In the second closing run (grt-6) the session found 114 lane endpoints
under the margin, worst -7.8 ps, and added 114 delay cells:

.. code-block:: text

   shift hold: 114 lane endpoints below the 10 ps margin
     u_rx_lane1.rise_capture[2]$_DFF_P_/D                  -7.8 ps
       final |       0 |     114 |            0 |    +0.1% |  10.317 |   0.000 | u_rx_lane0.rise_capture[20]$_DFF_P_/D
   shift hold: 0 lane endpoints below the margin after repair
   worst slack min 10.0

Before and after
================

.. table:: Read-lane inputs in shift mode, final-5 against final-6

   ====================================  ===============================  ===============================
   Figure                                final-5 (signoff-3)              final-6 (signoff-5)
   ====================================  ===============================  ===============================
   lane input hold, shift, FF            -4.1 ps, 31 endpoints miss       +3.2 ps (rx_data0[57])
   lane input hold, shift, TT            -0.8 ps, 7 endpoints miss        +12.6 ps (rx_data0[57])
   lane input hold, shift, SS            passes                           +20.4 ps (rx_data0[57])
   worst hold, shift, FF                 -4.1 ps                          +2.4 ps, a core path that is
                                                                          also the functional worst
   delay cells from this repair          none                             114
   read-lane setup margin, SS            +135.5 ps                        +67.0 ps (lane 1, device 9)
   read-lane hold margin, SS             +56.0 ps                         +64.3 ps
   ====================================  ===============================  ===============================

The read-lane margins are those of the lane table, beyond the ±170 ps pin
window, in functional mode.

The worst lane input at FF, rx_data0[57], got no delay cell. Its global-route
estimate was above the 10 ps margin, and the extraction read +3.2 ps, so the
gap on these paths was at least 6.8 ps in this run against 5.1 ps on
rx_data1[50] in final-5. The margin is left at 10 ps, the same as for every
other hold repair in the flow. In the run that followed from the same flow
(final-7, signoff-7), rx_data0[57] kept +1.7 ps at FF, the worst hold slack
of that run outside the transmit window.

The delay cells cost the read lanes 68.5 ps of their functional setup margin
at SS, more than the 10 to 20 ps that the hold margin asked for, because
repair takes the slowest delay cells at SS. The lanes keep 67.0 ps beyond the
pin window. A repair that chose its delay cells for the FF need with the SS
cost in view was not tried.
