=====================
First full pass to GDS
=====================

The trial netlist (synth-10, RTL of commit a3d5cf3) was taken from placement
through the clock trees, global and detailed routing, fill and GDS, and the
whole sign-off command was run on the result. The stages ran at eight threads
with the files of commits 255ce0d (placement to routing) and 4ee4a67 (final
stage). Placement repeated place-2 exactly, cell for cell.

Changes before the run
======================

The trial clock tree and global route (cts-2, grt-2) had left four causes,
and each was changed before this run.

.. table:: Changes and their effect

   ============================  ==========================================  ==========================
   Cause                         Change                                      Effect
   ============================  ==========================================  ==========================
   9,600 hold buffers in total   hold repair may use the HB delay cells      4,776 after the tree
                                                                             (8,406 in cts-2), 498 at
                                                                             global route (1,227)
   SS clock insertion misses     clock trees from SLVT buffers               core_clk 359.5 to 311.5 ps,
                                                                             rx_clk0 166.3 to 142.7,
                                                                             rx_clk1 175.2 to 149.8
                                                                             (after the tree)
   scan_in timed at 1 GHz in     ten-period multicycle from scan_in in       proved by the scan check
   functional mode (-263 ps)     functional mode
   cfg_rst_n bound reaching      both resets held released by case           path gone
   cfg_ack in shift (-1.7 ns)    analysis in shift mode
   ============================  ==========================================  ==========================

The scan_in multicycle rests on the scan shift check, which after the shift
applies four functional captures with scan_in held high and then low and
compares the unloaded chains: 12,210 bits alike on the placed netlist and on
the final one. A head flop whose scan enable is tied high makes it fail.

Back-end stages
===============

Global routing left no overflow, with 49.1% of M2 and 48.0% of M3 in use.
Detailed routing converged in seven iterations and 72 minutes, at 25.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27377.
   [INFO DRT-0199]   Number of violations = 5666.
   [INFO DRT-0199]   Number of violations = 4293.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The first final stage stopped on the SPEF:

.. code-block:: text

   [WARNING STA-1648] build/flow/6_final.spef line 3815543, instance
     u_rx_lane0.u_fifo.g_entry\[0\].u_gate.u_icg_buffer_311549:A not found.
   Error: finish.tcl, 49 STA-0510

insert_buffer had named the 64 FIFO entry clock buffers after their flat
clock gate without the escapes on its brackets. The final stage now gives
those instances and their nets the escaped form (128 renamed), and the SPEF
reads cleanly.

.. table:: Flow figures, functional mode (ps)

   ============  =========================  ==========  ===========  ========
   Point         Setup (flow view)          Hold        Cells        Overflow
   ============  =========================  ==========  ===========  ========
   cts-3         -0.1                       +6.3        56,971       `-`
   grt-3         +0.2                       +9.6        57,513       0
   route-3       `-`                        `-`         `-`          0 DRC
   ============  =========================  ==========  ===========  ========

The flow's own view leaves the transmit lanes out of repair and loads both
corners in one session, so its figures are not sign-off figures.

Sign-off run signoff-1
======================

``signoff run signoff/cse.toml --record`` on the final database (commit
4ee4a67) gave SIGNOFF FAIL with 25 checks passed and slack, clocks and
electrical failed. Among the passes are drc (no marker beyond the stock
block's), lvs, routing (no router violation), gatesim on the final netlist,
equiv, rtl, crossings, power (98.2 mW) and ir (1.20%, 8.4 mV). The DRC deck
ran on 59 of the die's 294 windows, and 41,394 markers lie in 17 rules that
stock blocks break too. The kit has no LVS deck, so lvs traced the GDS's metal
and vias to the cells' pins. The macros have no layout and are taken as their
LEF pins, and their power is the specification's estimate.

With every failing item in the pending list, the same database gave SIGNOFF
OPEN (run signoff-2, commit 4900783): 26 checks passed, slack, clocks and
electrical open, and the record check within 2% of signoff-1.

.. code-block:: text

   fail setup/func/SS: -0.009294 ns (at least 0), u_predictor.g_slice[0].u_slice.held_marks[3]$_SDFF_PN0_/QN
        to p3_class[2]$_SDFF_PP0_/D; 6 of 25343 endpoints miss
   fail output_setup/func/SS: -0.01829 ns (at least 0), u_tx_lane0.fall_flop[16]$_DFF_N_/QN to tx_data0[16]
   fail output_hold/func/SS: -0.008453 ns (at least 0), u_tx_lane0.rise_flop[46]$_SDFF_PN0_/QN to tx_data0[46]
   fail output_setup/func/FF: -0.007711 ns (at least 0), u_tx_lane1.rise_flop[47]$_SDFF_PN0_/QN to tx_data1[47]
   fail port_skew/func/SS/rx_clk0: 0.075472 ns (at most 0.05), u_rx_lane0.u_fifo.u_write_sync.d[0]$_SDFF_NN0_/CLK
   fail slew/func/TT: 63.898 ps (at most 60), u_rx_lane0.u_fifo.entries[63]$_DFF_P_/CLK; 26 of 12218 pins over
   fail slew/func/SS: 64 pins over; worst _52020_/A2 0.4645 ns (at most 0.32)

The own clock report on the same database (SPEF of the final stage):

.. table:: Clock trees, final database (ps)

   ==========  ====================  ========  ====================  ========  ===========
   Clock       SS insertion          SS skew   FF insertion          FF skew   Limits
   ==========  ====================  ========  ====================  ========  ===========
   core_clk    252.7 to 316.3        63.6      166.7 to 214.9        48.2      350, 80
   rx_clk0     52.0 to 145.3         12.2      30.7 to 94.5          10.9      150, 30
   rx_clk1     59.6 to 155.4         12.7      37.1 to 101.1         11.1      150, 30
   ==========  ====================  ========  ====================  ========  ===========

rx_clk1 misses its insertion at SS by 5.4 ps. Its latest sinks are FIFO
entries behind the entry clock gate (33 ps), an entry buffer 49 um away
(38 ps, 40 flops) and 13.5 ps of wire. The chain 1 head
(u_rx_lane0.u_fifo.u_write_sync.d[0]) is a port register through scan_in and
is clocked 75 ps before the mean of lane 0's port registers, because it hangs
near the lane's root.

The per-lane pin table (record "Lane pin timing") was written from this
database by scripts/lane_table.tcl.

Transmit window, third attempt
==============================

The cell-level balance of the launch path was tried on copies of the trial
databases (cts-2, grt-2), one corner a session: an XNOR2x2 driving the pin
directly, a complemented rising data flop, and clock flops of SDFHx1 (SLVT)
and SDFLx4 (LVT) to offset the XNOR's inverting and non-inverting arcs. At
global route it moved the worst single-pin sum of setup and hold from -16.5
to -17.7 ps to -4.7 to -9.0 ps at SS, and FF setup from -4.2 to -7.3 ps to
-1.3 to -4.6 ps. The window is still missed, so the change was not taken into
the flow. What limits it at SS on lane 1's rising edge:

.. table:: Window budget, lane 1 rising edge, SS (ps)

   ===================================  ========
   Item                                 Cost
   ===================================  ========
   window after uncertainty             42.0
   5% derate on both paths              25.5
   XNOR2x2 inverting against plain arc  11.3
   device buffers                       8
   clock XNOR                           5
   data flop                            3
   ===================================  ========

Closing it needs about 10 ps more, which only the launch clock can give, for
example one strapped clock net for each lane's launch flops instead of five
device buffers.

ECO on the routed database (eco-1)
==================================

flow/eco.tcl was run twice on the final database. Its repair worked as meant:

.. code-block:: text

   eco: chain 1 head u_rx_lane0.u_fifo.u_write_sync.d\[0\]$_SDFF_NN0_ clocked at 62.3 ps, lane 0 capture mean 105.1 ps
   eco: chain 1 head gets HB3xp67_ASAP7_75t_SL on its clock pin
   [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 234 hold buffers.
   eco: 634 nets to route again

Its detailed route did not converge. In the first attempt the incremental
global route wrote guides for every net (675,156 guides), and the router
reported 1,809,251 markers at 60% of its first iteration, at 30 GB. In the
second the untouched nets lost their guides (17,358 left), and the router
still reported 1,134,518 markers at 30% of the first iteration, on a few nets
near the south edge (net2401, net2445, on M3). Both runs were stopped. The
cause is not found yet, so the misses that the ECO would repair stand in the
pending list with their figures.

A timing-only trial on the final database showed what the read-lane cells
give (SS, no derate, parasitics of the final stage):

.. table:: FIFO entry clock cells, SS (ps)

   ===========================  =====================  ==================
   Gate and buffer              rx_clk1 latest entry   entry clock slew
   ===========================  =====================  ==================
   ICGx4, BUFx12 (built)        155.4                  69.6
   ICGx5, BUFx16f               152.6                  63.8
   ICGx8DC, BUFx24              154.6                  61.2
   ICGx8DC, BUFx16f (ECO)       151.1                  63.4
   ===========================  =====================  ==================

The larger cells alone leave rx_clk1 about 1 ps over its insertion limit. The
gate sits 49 um from the buffers that it drives, so the next step is to place
each entry gate at the middle of its buffers when the tree is built.

Not run
=======

The scan_in multicycle has no check of its own in CI, since the scan check
needs a placed database. The sign-off run after a routed ECO is not run.
