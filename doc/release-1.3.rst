===========
Release 1.3
===========

Release 1.3 of ROTANEV-CSE is the fourth hand-off of the block to chip
integration, and replaces release 1.2. It adds one-shot fault descriptors
(DESC_STAGE0 bit 26, ``once``), made as an ECO on the routed database of
release 1.2. Its design database is eco-13, which ``make signoff`` built from
a clean checkout of commit e6e47fb as one command: it rebuilt release 1.2's
database from the frozen RTL and scripts (final-12), applied the ECO script
to it (eco-13), and ran the sign-off command and the own checks on both. The
views are those of run eco-views-13. The release is the commit
tagged ``v1.3``, on which .ci/run passed. Between e6e47fb and the
release commit only documents and run records changed.

Changes from release 1.2
========================

- One-shot fault descriptors. A descriptor committed with ``once`` and
  ``enable`` set matches exactly one read command, the first that it matches
  after its commit, and then clears its own enable. The register, the match
  and commit rules and the order rules are in *ROTANEV-CSE interface*
  (Fault descriptors, One-shot descriptors and reads) and *ROTANEV-CSE
  specification*.
- The frozen RTL, model, bench and flow are those of release 1.2. The change
  is a patch that make applies to a copy of them, and a script on the routed
  database of release 1.2. It adds 272 cells in free sites, eleven new scan
  flops on existing clock-tree leaves and 37 buffers at the drivers of
  release nets that take new loads, keeps every release cell in place and
  at its size, and routes again only the nets that it touched and those that
  the router moved beside them.
- Two core_clk scan chains change: chain 10 grows from 840 to 850 flops and
  chain 11 from 839 to 840, whose scan_out is no longer inverted. The pins,
  the outline, the power grid and the constraints are unchanged (see the
  integration notes, Release 1.3: one-shot descriptors).

Sign-off verdict
================

The block is not signed off. The release configuration's sign-off on
final-12 (signoff-12) ends SIGNOFF OPEN on the transmit window's slack items
only, as in release 1.2, and its recorded figures equal release 1.2's. The
ECO's own configuration on eco-13 ends SIGNOFF OPEN with 27 checks passed:
equivalence of the ECO's netlist to the patched RTL synthesised again, the
frozen items against release 1.2's database, gate-level simulation of the
new tests on the ECO's final netlist (24 of 24), the bench (18 of 18),
mutants of the new logic (30 of 30 and 20 of 20), coverage, LVS, DRC, IR
drop and the clocks among them. Its recorded figures equal those of eco-12,
the ECO run that made the record. The own checks pass on eco-13: the
netlist check against the patched copy (22 next states proved, 12,231
registers compared), scan shift through all 16 chains with capture, the
cell report (SLVT 3.78%), the reset simulation and the hold report. The
views passed their check (eco-views-13).

.. table:: Open items of release 1.3 (eco-13)

   =====================================  ==============================================  ==============================
   Item                                   Figure                                          Limit or goal
   =====================================  ==============================================  ==============================
   transmit window, setup                 -8.0 ps SS, -3.8 ps TT, -2.5 ps FF              within ±40 ps of tx_clk
   transmit window, hold                  -14.5 ps SS, met at TT and FF                   within ±40 ps of tx_clk
   nets rerouted (the ECO's own goal)     1,140                                           at most 600
   items as good as release 1.2           thirteen met items 0.004 to 0.41 ps worse       none worse (the ECO's own aim)
   =====================================  ==============================================  ==============================

The transmit window is release 1.2's miss, with its four attempts in the run
records. The ECO's goal of rerouted nets is missed because the router's
repair iterations move about 575 release nets beside the 565 nets that go
to it without wires. The largest of the thirteen worse items is functional
hold at FF, +6.108 ps against +6.517 ps, on a release path whose wires the
router moved. Mutant 27 of the default draw needs a proof under the sign-off
command's limit of processor time, as in release 1.2.

Release run
===========

``make signoff`` from a clean checkout of e6e47fb took 3 h 11 min of wall
time with a peak of 25.8 GB, and ``make eco-views`` on its ECO database
then took 14 min 44 s. The release database took 1 h 40 min of it, the
ECO's detailed route 56 min in two attempts (the first stops by itself at
an access point error, DRT-1231, after 10 min, and the second routes that
pin's net again). final-12 wrote the DEF and netlist of final-10, and eco-13
those of eco-12; their SPEF files differ only in the date line.
