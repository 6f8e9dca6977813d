==================
Second closing run
==================

The second closing run took two flow changes into the main flow: the
floorplan takes the frozen outline (`Outline`_), and global routing ends with
a hold repair of the read-lane inputs in shift mode (`Read-lane inputs in
shift mode`_). ``make signoff`` rebuilt the level from a clean checkout of
commit 9debe61 (runs synth-6 to final-6, sign-off run signoff-5) in 2 h 07 min
01 s of wall time with a peak of 25.5 GB (detailed routing).

.. table:: Stages of the second closing run (machine time of each database)

   =========  ===============================  =========  =====================================================
   Run        Stage                            Minutes    Result
   =========  ===============================  =========  =====================================================
   synth-6    synthesis                        1          50,036 cells
   place-6    floorplan, placement, scan       4          core 199.206 x 132.570 um, utilisation 57.4% placed
   cts-6      clock tree and repair            4          setup +26.4 ps, hold +7.4 ps, 895 hold cells
   grt-6      global route and repair          11         no overflow, setup +24.4 ps, hold +10.0 ps,
                                                          280 hold cells
   grt-6      shift-mode hold of lane inputs   2          114 lane endpoints under the margin, worst -7.8 ps,
                                                          114 delay cells, all at +10.0 ps or more
   route-6    detailed route, 6 iterations     76         0 violations, peak 24.9 GB
   final-6    fill, SPEF, GDS                  3          54,176 placed cells, 9,134.7 um² of cells
   signoff-5  sign-off command                 12         see below
   =========  ===============================  =========  =====================================================

Setup and hold in the flow's rows are the flow's own view (functional mode
with scan_en free, both corners, transmit pins left out), except the
shift-mode row, and the sign-off figures are the command's. The tree stage
added 895 hold cells here against 219 in final-5, from the same scripts on a
placement in the wider core. The hold report below counts what is left in
the final database.

Verdict
=======

signoff-5 ended SIGNOFF FAIL on its record alone. Every other check passed,
and the only failing items were the transmit window's, under their pending
rows:

.. code-block:: text

   record wire_length_um: 5.8011e+05, recorded as 5.6563e+05 (within 1.13e+04)
   SIGNOFF FAIL cse (not signed off): 26 passed; failed: record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The wire length moved by 2.6% with the new placement, past the 2% that the
record allows. signoff-6 judged the same database with ``--record`` (13 min)
and wrote its figures to runs/signoff.csv:

.. code-block:: text

   SIGNOFF OPEN cse (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Before and after
================

.. table:: Sign-off items, final-5 against final-6

   ==============================  ===============================  ===============================
   Item                            final-5 (signoff-3)              final-6 (signoff-5)
   ==============================  ===============================  ===============================
   core setup, SS                  +14.7 ps                         +0.7 ps
   hold, func, FF                  passes                           +2.4 ps
   hold, shift, FF                 -4.1 ps on 31 lane inputs        +2.4 ps (lane inputs +3.2 ps)
   transmit setup, SS / TT / FF    -6.4 / -2.8 / -1.6 ps            -6.6 / -3.0 / -2.7 ps
   transmit hold, SS / TT / FF     -17.7 / -1.6 ps / passes         -14.4 ps / +1.4 / +8.9 ps
   die area                        27,100.9 um², goal missed        27,130.0 um², goal met
   port skew, worst                28.9 ps (rx_clk0)                40.5 ps (core_clk)
   clock-pin slew, TT              47.3 ps                          47.5 ps
   static drop, VDD / VSS          1.19% / 1.12%                    1.20% / 0.97%
   power, TT workload              98.0 mW                          98.2 mW
   placed cells                    53,779                           54,176
   cell area                       9,088.3 um²                      9,134.7 um²
   wire length                     565.6 mm                         580.1 mm
   ==============================  ===============================  ===============================

Core setup at SS kept a positive slack, +0.7 ps, on predictor slice 0 (held
marks to the P3 class register), the paths on which the setup margin was
derived on. It sits well inside the spread of the gap between global route
and extraction (`Core setup`_), so it may go either way in a run whose
placement changes.

Own checks
==========

Every own check passed on final-6: the scan shift simulation through all 16
chains with its capture comparison, the cell report, the four-state reset
simulation (three release orders), the clock report, the lane table
(runs/lane_pins.rst) and the hold report.

.. code-block:: text

   scan_shift: capture PASS, 12212 bits alike with scan_in high and low, 3859 changed by the capture, 137 unknown
   cells PASS: SLVT share 3.78% (at most 28%)
   reset_xcheck: released together, 106 register reads, 55 records, 0 failed samples
   clock report: every clock meets its targets at SS
   clock report: every clock meets its targets at FF
   hold report: 1289 hold cells, 80.5 ps each on average, late at the slow corner
   hold report: 108 links from one clock gate to another, 17 with hold cells, 99 if each chain took its gates in turn

.. table:: Clock report on final-6, parasitics from the final stage's SPEF (ps)

   ========  =================  ===============  =================  ===============
   Clock     SS insertion       SS skew          FF insertion       FF skew
   ========  =================  ===============  =================  ===============
   core_clk  243.3 to 306.6     63.4             155.9 to 210.7     54.8
   rx_clk0   59.3 to 136.2      14.8             34.9 to 86.1       14.6
   rx_clk1   57.2 to 130.9      13.8             33.5 to 82.2       11.7
   ========  =================  ===============  =================  ===============

Every clock meets its targets (core_clk 350 and 80 ps, each rx_clk 150 and
30 ps) at both corners. The hold report counts 1,289 hold cells: 186 on lane
paths (the 114 of the shift-mode repair among them), 260 on macro paths, 307
on core paths, and 536 on scan links, of which 518 lie between leaf buffers
under one clock gate.

Run from the recorded figures
=============================

With the figures of final-6 recorded and the pending rows updated (commit
4a159c4), ``make signoff`` rebuilt the level once more from a clean checkout
(runs synth-7 to final-7, sign-off run signoff-7) in 2 h 15 min 11 s with a
peak of 26.0 GB, while ``make views`` ran on final-6 beside it. It ended:

.. code-block:: text

   SIGNOFF OPEN cse (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every own check passed on final-7 as well. Every stage log up to global
routing matched the run before line for line, and the placed database was
identical, but the tree stage named 91 buffers and their nets with numbers
one apart. The nets then reached detailed routing in another order (9
iterations, 77 min, against 6 in route-6), and the routes and the extracted
figures differ a little:

.. table:: final-6 against final-7

   ==============================  ===============================  ===============================
   Item                            final-6 (signoff-5)              final-7 (signoff-7)
   ==============================  ===============================  ===============================
   core setup, SS                  +0.7 ps                          +5.7 ps
   hold, func, FF                  +2.4 ps                          +5.2 ps
   hold, shift, FF                 +2.4 ps (lane inputs +3.2 ps)    +1.7 ps (lane input rx_data0[57])
   transmit setup, SS / TT / FF    -6.6 / -3.0 / -2.7 ps            -6.7 / -2.7 / -2.7 ps
   transmit hold, SS / TT / FF     -14.4 / +1.4 / +8.9 ps           -14.4 / +1.3 / +9.0 ps
   port skew, worst                40.5 ps (core_clk)               40.9 ps (core_clk)
   clock-pin slew, TT              47.5 ps                          51.7 ps
   core_clk insertion, skew, SS    306.6 ps, 63.4 ps                304.3 ps, 61.4 ps
   rx_clk0 / rx_clk1 insertion,    136.2 / 130.9 ps                 136.8 / 132.2 ps
   SS
   read-lane setup, hold, SS       +67.0 ps, +64.3 ps               +67.4 ps, +62.2 ps
   wire length                     580.1 mm                         580.1 mm
   hold cells                      1,289                            1,289
   ==============================  ===============================  ===============================

The record check passed on every figure. The cause of the numbering was not
traced.

Not run
=======

The ECO stage (flow/eco.tcl) was not applied, since nothing that it repairs
is left.

.. _Outline: outline.rst
.. _Read-lane inputs in shift mode: shift_hold.rst
.. _Core setup: core_setup.rst
