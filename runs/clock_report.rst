=======================
Clock report parasitics
=======================

The clock report (scripts/clock_report.tcl, ``make clock-report``) checks
the specification's clock targets on the final database, one corner a
session. When it extracted parasitics itself, in a session that reads the
routed database back, it gave clock arrivals 30 to 83 ps earlier than with
the final stage's SPEF, and both read lanes came out alike to 0.1 ps. Since
final-5 it has read that SPEF instead. The runs below find the cause on
final-7 and compare the report's figures with those of signoff-7.

Runs
====

Every run is on final-7 (6_final.odb and 6_final.spef of commit 4a159c4,
copied to a build folder of its own), with one thread a session.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - What was run
     - Parasitics
   * - clock-7x
     - the clock report of commit 4a159c4 without SPEF, at SS and FF, and
       the changed report without SPEF at SS
     - extract_parasitics in the report's session
   * - clock-7
     - the clock report as changed here, at SS and FF
     - the final stage's SPEF
   * - clock-7e
     - the changed report without SPEF, at SS
     - extraction in the session, written out and read back
   * - clock-7d
     - the changed report with a SPEF that lacks one clock net, at SS
     - tests/cases/spef_drop_net.py on the final stage's SPEF
   * - diag-7
     - an SS session that extracts as clock-7x does, then reports the
       annotation and a few clock nets, writes the extraction out with
       write_spef and reads it back
     - both, in that order
   * - defs-7
     - sessions at SS and FF that measure the sinks of each clock by the
       report's and sign-off's methods, with and without the constraints'
       derates
     - the final stage's SPEF

Cause
=====

OpenROAD's extract_parasitics writes its RC network into the database and
hands nothing to the timer, which takes parasitics only from read_spef or
from estimate_parasitics. The measurement session called extract_parasitics
and then timed the design, so every net was timed with its pin capacitance
alone and no wire. The final stage writes the SPEF and reads it back, and so
does sign-off, which is why their figures agree. In diag-7, right after the
extraction:

.. code-block:: text

   [INFO RCX-0045] Extract 54903 nets, 669841 rsegs, 669841 caps, 1036624 ccs
   Found 55168 unannotated drivers.
   Found 0 partially unannotated drivers.
   Net core_clk
    Pin capacitance: 3.5408-4.6926
    Wire capacitance: 0.0000

and after write_spef and read_spef of the same session's extraction:

.. code-block:: text

   Found 277 unannotated drivers.
   Found 0 partially unannotated drivers.
   Net core_clk
    Pin capacitance: 3.5408-4.6926
    Wire capacitance: 6.8541

The 277 drivers that stay unannotated drive no routed wire: 265 clock load
cells, eight read-data outputs of the mark table macros and four command
inputs.

The extraction itself does not differ. The SPEF written in diag-7 equals the
final stage's 6_final.spef and signoff-7's own SS.spef in every line but the
date. The database that is read back holds what extraction needs, including
the via resistances (V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7
8.2 ohm, the values that sign-off sets before its own extraction), and the
RC that extraction writes into it matches the SPEF, as these two clock nets
show:

.. table:: Clock nets in diag-7, SS

   ============================================  ===================  ===================  ==================
   Net                                           Database after       Timer after          Timer after
                                                 extraction           extraction           read_spef
   ============================================  ===================  ===================  ==================
   core_clk (port to the two root buffers)       5.58 fF + 1.27 fF    wire 0.0000 fF       wire 6.8541 fF
                                                 coupling, 1,345 ohm
   rx_clk0 (port to the lane's two roots)        4.17 fF + 2.52 fF    wire 0.0000 fF       wire 6.6949 fF
                                                 coupling, 1,050 ohm
   ============================================  ===================  ===================  ==================

The latest core_clk sink (u_cmd_monitor.entry[21].write_fields[8]) arrived
at 229.0 ps with the constraints' derates after the extraction alone, and at
319.5 ps once the same extraction was read back. Without wires the two read
lanes, whose trees are built by one loop from the same cells, time alike,
and the clock report on final-5 gave the same 154.5 to 221.8 ps for core_clk
as final-7 does here, although its routes differ.

.. table:: Report's figures on final-7 by source of parasitics (ps)

   ========  ======  ==========================  ==========================  ==============
   Clock     Corner  clock-7x (extraction)       clock-7 (SPEF)              Latest sink
                     insertion, skew             insertion, skew             short by
   ========  ======  ==========================  ==========================  ==============
   core_clk  SS      154.5 to 221.8, 67.3        242.9 to 304.3, 61.4        82.5
   rx_clk0   SS      35.5 to 87.8, 4.4           60.3 to 136.8, 16.0         49.0
   rx_clk1   SS      35.5 to 87.8, 4.3           57.4 to 132.2, 13.9         44.4
   core_clk  FF      95.8 to 139.1, 43.2         155.6 to 208.3, 52.8        69.2
   rx_clk0   FF      21.1 to 53.8, 0.5           35.5 to 86.4, 16.1          32.6
   rx_clk1   FF      21.1 to 53.8, 0.5           33.8 to 83.8, 11.9          30.0
   ========  ======  ==========================  ==========================  ==============

Fix
===

The measurement session, which the clock report and the lane table share,
now writes its own extraction out and reads it back, and both tools stop
when any driver of a routed net lacks parasitics in the timer. The recipes
keep reading the final stage's SPEF, which is the extraction that sign-off
times, to the byte, and the one that the hand-off views carry.

Without SPEF the report now extracts, reads the extraction back and gives
the figures of the SPEF (run clock-7e, SS):

.. code-block:: text

   clock report: 6_final.odb at SS, parasitics extracted from the routed wires, 54891 routed nets annotated
   core_clk SS  insertion 242.9 to 304.3 ps (limit 350) over 9246 sinks, skew 61.4 ps (limit 80) over 9246 sinks  pass
   rx_clk0  SS  insertion  60.3 to 136.8 ps (limit 150) over 1448 sinks, skew 16.0 ps (limit 30) over 160 sinks  pass

``make clock-report-bad`` (in ``make checks-bad``) gives the report a copy of
the SPEF without the first leaf net of the core_clk tree
(tests/cases/spef_drop_net.py), which it must refuse (clock-7d, SS):

.. code-block:: text

   ERROR: clock report: 1 of 54891 routed nets have no parasitics, first: clknet_leaf_0_core_clk

The target check still fails a miss: with the core_clk skew limit tightened to
60 ps through CORE_CLK_SKEW_PS, clock-7 at SS ends

.. code-block:: text

   core_clk SS  insertion 242.9 to 304.3 ps (limit 350) over 9246 sinks, skew 61.4 ps (limit 60) over 9246 sinks  FAIL
   ERROR: clock report: 1 clocks miss their targets at SS

Comparison with sign-off
========================

Sign-off reads its own extraction (equal to the final stage's SPEF), times
each mode and corner in a session of its own with the constraints' 5%
derates, and takes each register's latency midway between the early and the
late arrival of its active edge. It leaves out clock gates and macros. Its
clock_arrival figures are the mean of those latencies over a clock's sinks,
clock_latency_ns is the largest of them, and clock_skew_ns is the largest
spread of the latencies of one clock over every clock, mode and corner. The
limits bound neither figure. The clock report takes the late arrival
without derates at each sink's active edge, with the SRAM macros on core_clk
as sinks, and reports the latest sink as insertion and the spread as skew
(across the 160 capture flops for each rx_clk).

defs-7 measured the same sinks both ways on final-7 with the same
parasitics. Sign-off's method reproduces signoff-7's figures exactly.

.. table:: core_clk and rx_clk0 on final-7 at SS by method (ps)

   ==============================================  =====  ========  ========  ========  ===============
   Method                                          Sinks  core_clk  core_clk  core_clk  rx_clk0 spread,
                                                          latest    mean      spread    all 1448 sinks
   ==============================================  =====  ========  ========  ========  ===============
   clock report: late, no derates, macros in       9246   304.3     284.5     61.4      76.6
   late, no derates, macros out                    9235   304.3     284.5     61.4      76.6
   midway early and late, no derates               9235   297.9     278.4     61.7      71.9
   midway early and late, 5% derates (sign-off)    9235   298.2     278.7     61.7      72.1
   signoff-7, report.json                          9235             278.7               72.1
   ==============================================  =====  ========  ========  ========  ===============

signoff-7 gives clock_latency_ns 0.2787 (clock_arrival_core_clk_func_SS_ns)
and clock_skew_ns 0.0721, which is rx_clk0 at SS. At FF its core_clk mean is
184.9 ps and its core_clk spread 50.9 ps, against the report's 208.3 and
52.8 ps. The differences in insertion are made up as follows:

.. table:: core_clk insertion, report against sign-off on final-7 (ps)

   =================================================  =====  =====
   Step                                               SS     FF
   =================================================  =====  =====
   latest sink against the mean of all sinks          19.8   20.0
   late arrival against midway between early, late    6.1    3.6
   the constraints' 5% derates, early and late        -0.3   -0.2
   the 11 macros (inside the flops' range)            0.0    0.0
   report's insertion against sign-off's mean         25.6   23.4
   =================================================  =====  =====

The early and the late arrival differ even without derates, because the
timer takes the early one with the smaller pin capacitances of the Liberty
ranges and the late one with the larger. At the latest core_clk sink
the early path reads 10.45 fF on the core_clk port net against 11.54 fF and
58.00 ps through the leaf buffer against 63.68 ps, and arrives 17.5 ps
earlier (286.8 against 304.3 ps).

Sign-off's clock_skew_ns of 72.1 ps is not a core_clk figure. It is the
spread of rx_clk0 over all its sinks, the FIFO entries and the pointer and
synchroniser flops included, while the specification bounds the skew across
the lane's 160 capture flops, which the report gives as 16.0 ps. Sign-off's
own core_clk spread (61.7 ps, from its sink list) is within 0.3 ps of the
report's 61.4 ps.

The report's method is the one the targets ask for, so it was not changed.
An insertion limit bounds the latest sink, which a mean hides by 19.8 ps
here, and the late arrival is the side that a maximum bounds. The skew is
the spread of the same late arrivals, and for each rx_clk across its capture
flops, as the specification states it. The macros stay in, since the plan
hangs them on the register tree. The figures of final-7 stand as before:
304.3 and 61.4 ps for core_clk at SS.

Not checked
===========

The runs above were made by hand with the recipes' commands on a copy of
final-7, not through make. The lane table, which shares the measurement
session, was not rerun after the change. TT was not measured, since the
report runs at SS and FF only.
