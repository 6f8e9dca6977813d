===========
Release 1.2
===========

Release 1.2 of ROTANEV-CSE is the third hand-off of the block to chip
integration, and replaces release 1.1. Its design database is final-9, which
``make signoff`` built from a clean checkout of commit e245f65, with the
views of run views-9. The release is commit c1e7f6b, tagged ``v1.2``, on
which .ci/run passed in 8 min. No flow stage input changed between e245f65
and the release commit, so ``make signoff`` there runs the same flow, and
that flow now writes the same design from the same inputs (see the run
records, repeatable flow runs).

Changes from release 1.1
========================

The RTL, the constraints, the floorplan, the trees, the pins and their order
are those of release 1.1.

- The flow repeats. The transmit-lane clock script and the scan stitching
  script visited database objects in the order of their addresses, so two
  runs numbered the feedback buffers of the transmit lanes differently and
  routed the nets in another order. Both now take the objects in name order.
  The global router's pin access data still lands in the database in an
  order that follows thread timing, and only the database's bytes differ.
- The SDC views read without the sign-off command's helper and without any
  variable from their reader. Port delays are given against the reference
  register that the routed block provides, and every reason of the
  constraints is kept.
- The Liberty models carry the constraints' derates, late values in
  ``cse_MODE_CORNER.lib`` and early values in ``cse_MODE_CORNER_early.lib``,
  and give tx_clk0 and tx_clk1 arcs from core_clk for both edges.
- The netlist for timing and simulation, ``cse.v``, leaves out fillers and
  taps. ``cse_lvs.v`` keeps every cell for LVS.
- The clock report reads back its own extraction and stops on a routed net
  without parasitics. Its figures agree with the SPEF's, and its difference
  from sign-off's clock figures is explained in the run records.
- Every stage reads FLOW_DIR, and the floorplan check refuses a database from
  another build folder.
- The pending rows quote the release run, as the README does.

Against release 1.1 the rebuilt design reads 1.3 ps worse in transmit setup
and 0.1 ps worse in transmit hold at SS, and 4.1 ps worse in core setup, with
38 fewer hold cells (signoff-9 against signoff-7).

Sign-off verdict
================

The block is not signed off. signoff-9, the sign-off run of that
``make signoff``, ends SIGNOFF OPEN: every check passes except slack, whose
failing items are the transmit window's, all listed. The own checks pass on
final-9: scan shift through all 16 chains, the four-state reset simulation,
the clock report (core_clk 309.9 ps and 59.4 ps, rx_clk0 138.4 ps and
12.9 ps, rx_clk1 132.2 ps and 14.1 ps, at SS), the cell report (SLVT 3.80%),
the lane table and the hold report. The views passed their check (views-9).

.. table:: Open items of release 1.2 (signoff-9 on final-9)

   ===================================  ==============================================  ==============================
   Item                                 Figure                                          Limit
   ===================================  ==============================================  ==============================
   transmit window, setup               -8.0 ps SS, -3.8 ps TT, -2.5 ps FF              within ±40 ps of tx_clk
   transmit window, hold                -14.5 ps SS, met at TT and FF                   within ±40 ps of tx_clk
   ===================================  ==============================================  ==============================

The transmit window has missed in four attempts, recorded in the run records
with what limits it. Mutant 27 of the default draw changes no output, and
the sign-off command proves that under a limit of 20 s of processor time
that the proof nearly uses. A busy machine can cut the proof off, and the
mutants check then reads 29 of 30, still above its bar of 26. The project
cannot change that limit.

Release run
===========

``make signoff`` from a clean checkout of e245f65 took 2 h 20 min of wall
time with a peak of 25.5 GB, and ``make views`` on its database then took
18 min 35 s. A second clean checkout of the same commit (repeat-9) built the
same design at every stage, and its sign-off run read the same figures, with
one exception: it counted mutant 27 as proved equivalent (30 of 30).
