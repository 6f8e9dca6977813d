===========
Release 1.4
===========

Release 1.4 of ROTANEV-CSE is the fifth hand-off of the block to chip
integration, and replaces release 1.3. It is a new layout of the RTL, which
now carries the one-shot fault descriptors that release 1.3 made by ECO,
with three repairs. Its design database is final-18: ``make final`` built it
from the sources of commit 807269f, taking synthesis and placement from
final-17, whose inputs are the same by content, and running the clock tree,
routing and the final stage again. The sign-off command ran on it with
``--record`` (signoff-18), the own checks of ``make signoff`` after it, and
``make views`` wrote the views (views-18). The release is the commit tagged
``v1.4``, on which .ci/run passed. Between 807269f and the release commit
only documents, run records, the sign-off record and the pending list
changed.

Changes from release 1.3
========================

- A register transfer open when core_rst_n falls is carried out once after
  the core leaves reset and acknowledged once, and the bridge never starts
  a transfer from a request that it has acknowledged. A core reset within
  the setup and hold window of the cfg_clk edge that raises cfg_ack may be
  seen after that edge, and the transfer is then acknowledged there, having
  been carried out once before the reset (*ROTANEV-CSE interface*, Resets).
- A write that falls before a write that a read displaced is kept and
  checked, and EVENTS.collisions counts only the displacing read
  (*ROTANEV-CSE interface*, Order rules).
- The constraints bound the lane write pointers' path into the read side,
  so the read-to-transmit latency is at most 8.8 cycles plus p, where p is
  at most 0.2 cycle (*ROTANEV-CSE specification*, Latency budget).
- The one-shot descriptors of release 1.3 are part of the RTL, with the
  same behaviour at the ports.
- The documents state the behaviour at the ports where they were wrong or
  silent: the transmit pins during core reset, the DESC_STAGE0 reserved
  bits, LOG_LEVEL and record offers, LANE_CTRL and LANE_STATUS timing,
  collision counting and precedence, tx_clk after core reset, shadow
  captures at core reset, and cfg_req after cfg_ack.
- The pins, the outline, the keep-outs and the power grid are unchanged.
  Every cell is placed anew, so the scan chains, the netlists and the views
  change (see the integration notes, Release 1.4: new layout).

Sign-off verdict
================

The block is not signed off. The sign-off run on final-18 (signoff-18)
ends SIGNOFF OPEN with 27 checks passed and only the transmit window's slack
items open, each under its row in the pending list: equivalence of the final
netlist to synthesis (12,542 of 12,542 registers), gate-level simulation of
all twelve runs on the synthesized and the final netlist, the bench (18 of
18), mutants (29 of 30 and 19 of 20), coverage (97.9% of lines, 95.8% of
branches), DRC, LVS, IR drop, the clocks and every other slack item among
them. The run wrote its figures to the sign-off record. The own checks of
``make signoff`` ran on final-18: the scan shift simulation through all 16
chains with capture, the cell report (SLVT 4.21%), the reset simulation, the
lane table, the pointer delay and the hold report pass, and the clock report
misses core_clk skew at SS. The views passed their check (views-18): the
abstract LEF, the models at SS and FF in both modes against derated flat
timing, the SDC views against the constraints, and the netlists against the
database.

.. table:: Open items of release 1.4 (final-18)

   =====================================  ==============================================  ==============================
   Item                                   Figure                                          Limit
   =====================================  ==============================================  ==============================
   transmit window, setup                 -4.3 ps SS, -0.4 ps TT, FF met                  within ±40 ps of tx_clk
   transmit window, hold                  -17.8 ps SS, -1.8 ps TT, FF met                 within ±40 ps of tx_clk
   core_clk skew, SS (clock report)       84.8 ps over 9,557 sinks                        80 ps
   =====================================  ==============================================  ==============================

The transmit window is the miss of releases 1.2 and 1.3, with five attempts
in the run records; at TT it now misses hold by 1.8 ps, where release 1.3
met it. The core_clk skew comes from the branch of the new tree that
reaches the predictor's slices; the sign-off command's clock checks pass,
with a skew figure of 77.5 ps over the registers that it times. Two mutants
of the new draw survive and change no reachable output, as the run records
reason.

Release run
===========

``make final`` took the synthesis and placement databases of final-17 and
ran the clock tree, the global route with its two repair rounds, the
detailed route (5 iterations, 2 h 37 min, peak 26.0 GB, 0 violations) and
the final stage at eight threads. The sign-off run took 21 min (peak 8.1 GB)
and ran beside the own checks and ``make views``. Run 18 has not been
repeated from a clean checkout.
