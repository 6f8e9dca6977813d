=======
Outline
=======

The limits carry the die of the RTL freeze as a goal, 27,129 to 27,131 um².
final-5 missed it (signoff-3):

.. code-block:: text

   goals  die_area_um2/min: 27101 (at least 27129)

Cause
=====

flow/floorplan.tcl sized the core from the synthesized area at 53%
utilisation and 1.5:1. That reproduced the frozen outline only as long as
the synthesized area stayed where it was at the freeze. The transmit lane
changes after the freeze (the kept rising-edge flop and the balanced launch
cells) moved it, and the core came out four sites (0.216 um) narrower.

Fix
===

The core of the frozen outline, 199.206 x 132.570 um, is now set in
flow/cse/setup.tcl, and the floorplan takes it as given, with a 1.08 um
margin to the die on every side. The floorplan stops if the size is off the
site or row grid. The floorplan check still compares the synthesized area
with the core (53% within half a point).

.. code-block:: text

   outline: cells 7567.4 um2, macros 6413.8 um2, core 199.206 x 132.570 um, 52.94% filled

Before and after
================

.. table:: Outline, final-5 against final-6

   =====================  ===============================  ===============================
   Figure                 final-5 (signoff-3)              final-6 (signoff-5)
   =====================  ===============================  ===============================
   die                    201.150 x 134.730 um             201.366 x 134.730 um
   die area               27,100.9 um², goal missed        27,130.0 um², goal met
   core                   198.990 x 132.570 um             199.206 x 132.570 um
   synthesized fill       53.0%                            52.94%
   placed utilisation     57.4%                            57.4%
   final utilisation      59.3%                            59.4%
   =====================  ===============================  ===============================

The placement in the wider core, with the delay cells of the shift-mode
repair, moved the wire length by 2.6% (565.6 to 580.1 mm), past the 2% that
the record allows, so signoff-5 failed on its record alone. The
figures were recorded again from the same database in signoff-6.
