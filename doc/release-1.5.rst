===========
Release 1.5
===========

Release 1.5 of ROTANEV-CSE is the sixth hand-off of the block to chip
integration, and replaces release 1.4. It keeps the RTL, the constraints
and the layout of release 1.4 (final-18) and adds the trim ECO, which moves
118 cells between threshold-voltage flavours of the same footprint and
pins. Its design database is trim-19: ``make trim`` made it from final-18
with the swap lists of commit 6c19d68. The sign-off command ran on it with
``--record`` (signoff-19), the own checks of ``make signoff`` after it, and
``make release-views`` wrote the views (views-19). The release is the
commit tagged ``v1.5``, on which .ci/run passed. Between 6c19d68 and the
release commit only documents, run records, the sign-off record, the
pending list, comments of the sign-off configuration and the make rule
that copies the run-time views into build/trim changed; ``make trim`` at
6c19d68 wrote trim-19's database, DEF and netlist to the byte.

Changes from release 1.4
========================

- core_clk skew at SS is 73.9 ps over all 9,557 sinks (clock report),
  within the specification's 80 ps, where final-18 read 84.8 ps. Seven
  core_clk buffers move from SLVT to LVT and delay the earliest sinks: the
  write checker's shadow SRAMs and the registers behind the fault
  injector's and command monitor's clock gates. The latest sinks stay at
  335.5 ps.
- Transmit hold is -13.8 ps at SS and met at TT and FF, within the -14.5
  ps listed for the window's miss, where final-18 read -17.8 ps at SS and
  -1.8 ps at TT. Device buffer 2 of each lane, which clocks the forwarded
  clock's falling flop, moves to SLVT, and 109 launch cells of 96 data pins
  move to LVT. Transmit setup is -7.5, -3.1 and -1.9 ps at SS, TT and FF,
  within the -8.0, -3.8 and -2.5 ps listed for the miss.
- No cell moves and no wire changes. The pins, the outline, the placement,
  the netlist's connections, the scan chains and the power grid are those
  of release 1.4; the netlists, the GDS and the timing views differ only in
  the masters of the 118 cells.

Sign-off verdict
================

The block is not signed off. The sign-off run on trim-19 (signoff-19) ends
SIGNOFF OPEN with 28 checks passed and only the transmit window's slack
items open, each under its row in the pending list: the frozen layout
against final-18 and the ECO's goals (no cell added, removed or moved, no
net rerouted, the transmit figures within the listed ones), equivalence of
the final netlist to synthesis (12,542 of 12,542 registers), gate-level
simulation of all twelve runs on the synthesized and the final netlist,
the bench (18 of 18), mutants (29 of 30 and 19 of 20), coverage (97.9% of
lines, 95.8% of branches), DRC, LVS, IR drop, the clocks and every other
slack item among them. The run wrote its figures to the sign-off record.
Every own check of ``make signoff`` passes on trim-19: the clock report at
SS and FF, the scan shift simulation through all 16 chains with capture,
the cell report (SLVT 4.01%), the reset simulation, the lane table, the
pointer delay (p 140.0 and 168.6 ps, 8.969 cycles at worst) and the hold
report. The views passed their check (views-19). ``make release-signoff``
ran the sign-off command and the own checks again at commit 92cf7a0
(release-19), with the same results and 29 checks passed, the record
against signoff-19 among them.

.. table:: Open items of release 1.5 (trim-19)

   =====================================  ==============================================  ==============================
   Item                                   Figure                                          Limit
   =====================================  ==============================================  ==============================
   transmit window, setup                 -7.5 ps SS, -3.1 ps TT, -1.9 ps FF              within ±40 ps of tx_clk
   transmit window, hold                  -13.8 ps SS, TT and FF met                      within ±40 ps of tx_clk
   =====================================  ==============================================  ==============================

The transmit window is the miss of releases 1.2 to 1.4, with five attempts
to close it in the run records. The trim centres each pin in the window
and closes none of it. Two mutants of the draw survive and change no
reachable output, as the run records reason.

Release run
===========

``make trim`` took 1 min 37 s with the GDS. The sign-off run took about
30 min and ran beside the own checks and ``make release-views``. The
first scan shift simulation timed out at its 600 s limit in that load; run
again beside CI, it passed in 565 s.
