===========
Release 1.1
===========

Release 1.1 of ROTANEV-CSE is the second hand-off of the block to chip
integration, and replaces release 1.0. Its design database is final-7, which
``make signoff`` built from a clean checkout of commit 4a159c4. The release
is commit da45da2, tagged ``v1.1``, on which .ci/run passed in 6 min. No flow
stage input changed between 4a159c4 and the release commit, so
``make signoff`` there runs the same flow. Two runs of that flow placed every
cell alike but did not route alike (see the run records), so a rebuilt
database can differ a little from final-7.

Changes from release 1.0
========================

The RTL, the constraints, the pins and their order are those of release 1.0.
Two flow changes moved the layout:

- The die is the frozen outline, 201.366 x 134.730 um (27,130.0 um²). The
  database of release 1.0 was 0.216 um narrower. Every pin of the north edge
  lies 0.096 um further east, and the west pins and the supply strips are
  where they were.
- The read-lane inputs get hold repair in shift mode. The 114 delay cells that
  this adds cost the read lanes about 68 ps of their functional setup margin
  at SS, which leaves 67.4 ps beyond the pin window, and make the rx_data
  arcs of the Liberty models more optimistic against derated timing (see the
  integration notes).

The hand-off views, the lane table and the figures of the integration notes
are those of final-7.

Sign-off verdict
================

The block is not signed off. signoff-7, the sign-off run of that
``make signoff``, ends SIGNOFF OPEN: every check passes except slack, whose
failing items are the transmit window's, all listed. The own checks pass on
final-7: scan shift through all 16 chains, the four-state reset simulation,
the clock report (core_clk 304.3 ps and 61.4 ps, rx_clk0 136.8 ps and
16.0 ps, rx_clk1 132.2 ps and 13.9 ps, at SS), the cell report (SLVT 3.78%)
and the lane table.

.. table:: Open items of release 1.1 (signoff-7 on final-7)

   ===================================  ==============================================  ==============================
   Item                                 Figure                                          Limit
   ===================================  ==============================================  ==============================
   transmit window, setup               -6.7 ps SS, -2.7 ps TT, -2.7 ps FF              within ±40 ps of tx_clk
   transmit window, hold                -14.4 ps SS, met at TT and FF                   within ±40 ps of tx_clk
   ===================================  ==============================================  ==============================

The transmit window has missed in four attempts, recorded in the run records
with what limits it.

Release run
===========

``make signoff`` from a clean checkout of 4a159c4 took 2 h 15 min of wall time
with a peak of 26.0 GB. ``make views`` on final-7 then built every view and
passed its check in 12 min 18 s, and ``make views-bad`` rejected both broken
inputs. The runs are recorded in the run records (second closing run, and
hand-off views).
