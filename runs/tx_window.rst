===================================
Transmit window, fourth attempt
===================================

The transmit pins missed their window against tx_clk0 and tx_clk1 in the
sign-off run of final-3 (signoff-2): output setup -18.3 ps at SS, -10.8 ps at
TT and -7.7 ps at FF, output hold -8.5 ps at SS. This record covers a fourth
attempt, which hangs every launch flop of a lane on one wide clock net and
takes the balanced launch cells of the third attempt into the flow. It was run
from synthesis to global route in a build folder of its own, at three
threads, and measured with scripts/lane_table.tcl and OpenSTA one corner a
session, on global-route parasitics.

Cause
=====

Sign-off credits the clock path that data and forwarded clock share. In
signoff-2 the common pin of every worst transmit path is the lane buffer
output, and the reconvergence credit equals the two arrivals there:

.. code-block:: text

   0.7672 v tx_lane_buffer0/Y (BUFx24_ASAP7_75t_L)        data, fall_flop[16]
   0.7349 v tx_lane_buffer0/Y (BUFx24_ASAP7_75t_L)        clock, fall_flop[80]
   0.0323    clock reconvergence pessimism

The flop-launched forwarded clock is therefore credited like any other
clock, and no tool row is needed. What is left is derated apart, about 150 ps
of device buffer, flop, XOR and port buffer on each side.

.. table:: Worst transmit paths of signoff-2, after the lane buffer (ps)

   ===========================  ============  ============  ============  ============
   Item                         SS setup      SS hold       FF setup      FF hold
   ===========================  ============  ============  ============  ============
   pin                          tx_data0[16]  tx_data0[46]  tx_data1[47]  tx_data0[45]
   edge                         fall          rise          rise          rise
   window side                  10.0          32.0          10.0          32.0
   5% derate, both paths        14.0          13.2          8.2           7.9
   device buffers and wires     3.2           6.7           6.6           5.1
   flops                        7.4           1.1           -0.7          -0.6
   XOR arcs                     11.2          10.7          7.4           5.6
   port buffers                 -7.5          8.7           -3.9          4.1
   slack                        -18.3         -8.5          -7.7          10.0
   ===========================  ============  ============  ============  ============

Rows other than the derate are the nominal delay of the data path less that
of the clock path (for hold, the clock less the data), so each row takes that
much from its side of the window. The clock's rising edge in signoff-2 comes
from helper_flop[80], because synthesis merged the clock's rising flop with
its identical helper, and that flop also drives the falling flop.

Fix
===

The RTL keeps the transmit lane's rising-edge flops (a keep attribute on
their process), so the clock's rising flop and its helper stay apart. The
balanced cells of the third attempt are set when the lanes are placed
(flow/cse/tx_lanes.tcl): an XNOR2x2 at each pin, the rising data flop holding
its complement behind an INVx1 at D, and SDFHx1 (SLVT) and SDFLx4 (LVT) for the
clock's flops, with the clock's rising flop on the XNOR's B input. The port
buffers stay, since sign-off asks for a buffer at every digital port.

The trial then hung the 162 launch flops of a lane on one net, tx_lane_clkL,
driven by one BUFx24 beside the lane's clock pin, with no device buffers. The
net carried a non-default rule, tx_lane_strap, created and assigned in the
tree stage. The trial ran twice, the second time with a wider rule and with
the flow's repair settings of that time (27 ps setup margin, nets repaired
before and after timing repair).

The strap missed (see Results), so it was not taken into the flow. The flow
keeps the lane buffer with one buffer for each device, and takes the RTL
change and the balanced cells above. Their figures after detailed routing are
in the closing run's record.

Results
=======

.. table:: Worst transmit slack of both lanes (ps)

   ==========================  =================  =================  =================  =================
   Database                    SS setup           SS hold            FF setup           FF hold
   ==========================  =================  =================  =================  =================
   final-3, signoff-2          -18.3              -8.5               -7.7               10.0
   grt, strap 2x on M4 to M7   -49.3              -28.0              -51.3              -4.0
   grt, strap 4x on M2 to M7   -13.8              -16.6              -14.5              6.7
   ==========================  =================  =================  =================  =================

The first route put the whole strap on M1 to M3 (57, 73 and 128 um of guides
in lane 0). The router gives the clock layers only to clock nets that drive
no register, so the strap, which ends on flop clock pins, is routed as a
signal net, and the rule on M4 to M7 had nothing to act on. The far flops of a
lane were then clocked 45 ps after the tx_clk flops at SS:

.. code-block:: text

   124.8   81.0   47.8  261.7 ^ tx_lane_buffer0/Y (BUFx24_ASAP7_75t_SL)
          206.7   66.8  328.6 ^ u_tx_lane0.rise_flop[73]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
          100.8   21.9  251.4 ^ u_tx_lane0.rise_flop[80]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)

The rule now sets four times the default width on M2 to M7. The second route
overflowed nowhere, and the strap spread at SS fell to about 13 ps (7.5 to
10.5 ps of wire to the tx_clk flops, 21 to 24 ps to the far data flops). The
window is still missed at both corners, and against signoff-2 SS hold and FF
setup are worse. The worst paths of the second route (OpenSTA, SS, one corner
a session, rows as in the first table):

.. table:: Worst transmit paths, second global route, SS (ps)

   ===========================  ==============  ==============  ==============  ==============
   Item                         L1 rise setup   L1 rise hold    L1 fall setup   L1 fall hold
   ===========================  ==============  ==============  ==============  ==============
   pin                          tx_data1[79]    tx_data1[33]    tx_data1[77]    tx_data1[32]
   window side                  10.0            32.0            10.0            32.0
   5% derate, both paths        12.7            11.5            13.3            12.1
   strap wires                  12.5            3.1             12.1            2.6
   flops                        -5.3            9.4             -9.8            14.6
   XNOR arcs                    10.4            8.6             9.5             9.5
   port buffers                 -6.6            9.7             -7.3            9.9
   slack                        -13.8           -10.4           -7.8            -16.6
   ===========================  ==============  ==============  ==============  ==============

The sum of setup and hold on an edge is -18.5 to -24.4 ps at SS and -2.5 to
-7.8 ps at FF, so centring cannot close the window. The clock's slow flops and
its BUFx2 port buffer put the clock late on hold at SS (24 ps on the falling
edge), while the strap makes the far data late on setup, and the XNOR still
differs by about 9 ps between its arcs at a port buffer's load. The strap also
leaves 66 to 110 ps of slew at the launch flops' clock pins at SS, from one
BUFx24 driving 100 fF.

The lane table (scripts/lane_table.tcl) on the second database gives the same
worst figures:

.. code-block:: text

   lane table: build/flow/5_1_grt.odb at SS, parasitics estimated from global routing
   tx lane 0 all       setup   -9.0 ps  hold  -16.4 ps  data against clock  -36.4 to    6.6 ps
   tx lane 1 all       setup  -13.8 ps  hold  -16.6 ps  data against clock  -36.5 to   11.1 ps
   lane table: build/flow/5_1_grt.odb at FF, parasitics estimated from global routing
   tx lane 0 all       setup   -9.7 ps  hold    8.1 ps  data against clock  -16.3 to   11.5 ps
   tx lane 1 all       setup  -14.5 ps  hold    6.7 ps  data against clock  -17.4 to   15.8 ps

A single leaf net cannot be both short in wire delay and sharp in slew over
the 49 um of a lane on M2 and M3. Putting the strap on upper layers would need
a trunk routed before the router runs, which was not tried.

Not checked
===========

Detailed routing, extraction and sign-off were not run on these databases, so
every figure here rests on global-route estimates, which scale the strap's
resistance by its width but not its capacitance. The strap's clock-pin slew
was not held against the specification's limit at TT (60 ps), which it likely
exceeds. The testbench passed on the changed RTL (17 of 17 items). Other
clock-flop and port-buffer choices were not measured on the second database.

The equivalence check, run on the second global-route database against its
own synthesis, first stopped while reading the netlist:

.. code-block:: text

   ERROR: Cannot add cell `\u_tx_lane0.rise_flop[0]$_SDFF_PN0__complement' because a
   signal with the same name was already created

The inverter and its output net had the same name. The net is now named
with the suffix _complemented. With the nets of that database renamed so, the
check passed (12,227 of 12,227 registers' next states proved equal), so the
complemented rising flops are accepted. The lane placement was not run again
after the rename, and the check against the RTL was not run.

Closing run
===========

The closing run took the kept rising flop and the balanced launch cells,
with the lane buffer and its device buffers as before (flow/cse/tx_clock.tcl),
to sign-off (final-5, signoff-3). The window is still missed at every corner,
and the worst side has moved from setup to hold at SS:

.. table:: Worst transmit slack, sign-off (ps)

   ==========  ==============  ==============
   Figure      signoff-2       signoff-3
   ==========  ==============  ==============
   setup, SS   -18.3           -6.4
   hold, SS    -8.5            -17.7
   setup, TT   -10.8           -2.8
   hold, TT    passes          -1.6
   setup, FF   -7.7            -1.6
   hold, FF    +10.0           +4.5
   ==========  ==============  ==============

The lane table on final-5 puts the data of lane 0 from 35.8 ps before to
2.3 ps after its clock at SS, without derate (runs/lane_pins.rst). The window
leaves 42 ps, and the derate of both paths takes about 25 ps of it at SS. The
worst setup and hold slacks at SS add to -24.1 ps, so centring alone cannot
close it. This is the fourth attempt that missed. The item stays in
the pending list with these figures. What limits it is the 5% derate on the
launch path after the lane buffer (about 25 ps at SS), the XNOR's arc
asymmetry (about 9 to 11 ps) and the device buffers and wires (3 to 7 ps).

Second closing run
==================

The second closing run (final-6, signoff-5) changed nothing in the transmit
lanes. The wider core and the new placement moved the figures by a few
picoseconds:

.. table:: Worst transmit slack, sign-off (ps)

   ==========  ==============  ==============
   Figure      signoff-3       signoff-5
   ==========  ==============  ==============
   setup, SS   -6.4            -6.6
   hold, SS    -17.7           -14.4
   setup, TT   -2.8            -3.0
   hold, TT    -1.6            +1.4
   setup, FF   -1.6            -2.7
   hold, FF    +4.5            +8.9
   ==========  ==============  ==============

The worst setup and hold slacks at SS now add to -21.0 ps, so centring alone
still cannot close the window, and the limits above stand.
