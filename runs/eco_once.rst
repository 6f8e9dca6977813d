=========================
One-shot descriptor ECO
=========================

The one-shot descriptor change (DESC_STAGE0 bit 26) is applied to the routed
database of release 1.2 by a script, while the frozen RTL and flow still
rebuild that database. The release database used here is the one that a
clean ``make signoff`` wrote (build/flow/6_final.odb, sign-off OPEN on the
transmit window only). The patched copy of the RTL is synthesised with the
frozen script into build/eco/synth, and the ECO runs in build/eco/flow at
four threads (``make eco-flow``).

Method
======

``eco/cones.py`` compares the patched synthesis with the release netlist.
Both are simulated over 16,896 random patterns with every register, macro
output and port as an input, registers paired by name. The registers whose
next state, clock or existence differs are the ECO's. Their fan-in cones in
the patched netlist are copied, and every net of the cone that the release
already computes is reused instead. Every reused net is then proved equal to
the one it stands for with yosys (``equiv_simple``, registers cut), and a net
that fails is planned again without it. ``eco/once.tcl`` applies the plan:
cells are placed at the centre of the cells on their nets and legalised
with every release cell locked, new flops hang on the nearest clock-tree leaf
of their clock, the touched nets lose their wires, and only they are routed
again.

The enable flops of the descriptors keep their cells and places and are
renamed to the patched RTL's registers (``u_fault_injector.descriptor[n].enabled``),
so that equivalence pairs them by name. ``[frozen]`` lists their old names
under ``except``, which is why the frozen check counts ten removed cells.

Scan
====

The frozen flow makes every flop a scan flop, and the scan shift check fails
on a scan flop outside the chains, so the eleven new flops are SDFHx1 and are
stitched in. Each one enters its chain just ahead of the nearest scan flop on
its own clock leaf and takes that flop's scan enable, so the new link sees no
skew between leaves. The ten enable flops move from their descriptor's gated
leaf to a core_clk leaf. Left at their old places in the chains, their links
between the gated leaf and the free clock missed hold in shift by up to 39 ps
(run eco-4, placement estimates), so each leaves its chain, whose link then
runs past it through any hold cells it had, and enters again ahead of a flop
on its new leaf. The chains stay in their clock domains, and the scan ports
and the ``[inserted]`` table are unchanged.

Runs
====

eco-4 planned on the tree database of the clean rebuild with random patterns
alone. The sign-off command's equivalence failed at ten enable flops:
``cmd_read`` had been taken for ``cmd_read`` with the read queue not full,
because the two differ only when the queue is full and a read arrives, which
the patterns hit about once in 2,000. The proof of every reused net followed.

.. code-block:: text

   fail registers: 172 of 12231 registers' next states differ from the synthesised netlist:
        u_fault_injector.descriptor[0].enabled, ...

eco-5 repeated the plan with the proof, which took three rounds (six and then
five nets refused). Equivalence and the frozen check passed on that trial.
Two trial routes followed on a copy of the release database. eco-6 kept the
guides of every net, and the router worked through the whole block. It ended
by a signal at 10% of its first iteration, at 12.8 GB. eco-7 cleared the
guides of the untouched nets (11,286 guides against 645,086), and was stopped
at 20% of its first iteration, at 18.6 GB, while free memory fell to 3 GB
beside another run's detailed route.

eco-8 is the ECO on the release database. Its plan and logic stage:

.. code-block:: text

   cones: round 3, 224 cells, 295 existing nets reused, 0 of them not equal
   cones: 11 registers added, 11 changed, 10 moved to another clock, 224 cells, 295 existing nets reused
   eco: 235 cells added, 11 registers take a new next state
   eco: new cells legalised, at most 7.46 um from their start
   eco SS: worst setup slack 70.4 ps, worst hold slack 81.1 ps through the new cells
   eco: 526 nets touched, 291 routed nets lose their wires

Repair (sizing and threshold swap of the new cells only) changed nothing. No
release cell moved or changed size. One release gate, the old next-state
gate of ``reg_rdata[26]``, now drives nothing and stays in place, since no
release cell is removed. The detailed route stopped in its first iteration:

.. code-block:: text

   Completing 50% with 1046 violations.
   [ERROR DRT-1231] Pin u_rx_lane1.u_fifo.entries\[401\]$_DFF_P_/SE does not have access point

The pin's net (net2429) was not touched and kept its wire, and no new cell
stands near it, which is the failure that the ECO stage met in eco-2 (`ECO`_).
The router takes the pins of a net that keeps its wire from the wire's ends,
with or without guides. Routing every net again, as ``make eco`` does,
would clear it but is a route of the whole block. Holding the untouched nets
as special wires, so that the router sees them as fixed shapes, is the next
step.

.. _ECO: eco.rst

Results of eco-8
================

The checks below ran on the database of the logic stage
(build/eco/flow/7_1_eco_grt.odb), whose new and touched nets are not routed,
so its timing is from placement estimates.

.. table:: New paths of eco-8 at placement, functional mode (shift mode gives the same hold)

   ======  =====  ==============================================================  =========
   Corner  Check  Path                                                            Slack
   ======  =====  ==============================================================  =========
   SS      setup  bus_addr[8] to reg_rdata[26] (descriptor readback)              +70.4 ps
   SS      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled/SI    +39.1 ps
   FF      setup  bus_addr[8] to reg_rdata[26]                                    +496.0 ps
   FF      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled/SI    +12.3 ps
   ======  =====  ==============================================================  =========

.. table:: Release database against eco-8 (logic stage)

   ============================  =======================  ===========================================
   Item                          Release 1.2 rebuild      eco-8
   ============================  =======================  ===========================================
   Registers                     12,220                   12,231
   Standard cells placed         54,130                   54,365
   SLVT share                    3.80%                    3.78%
   Placed utilisation            59.4%                    59.5%
   Cells moved, resized          `-`                      0, 0
   Cells added, removed          `-`                      245 (235 new, 10 renamed), 10 (renamed)
   Nets rerouted                 `-`                      291 routed nets unwired, 526 touched
   Equivalence                   12,220 registers         PASS, 12,231 registers
   Gate-level simulation         22 of 22                 24 of 24
   Structure, crossings          pass                     pass (2,653 crossings)
   Scan shift                    PASS, 12,212 flops       PASS, 12,223 flops, capture PASS
   Routing, DRC, LVS, timing     pass (tx window open)    not reached
   ============================  =======================  ===========================================

The sign-off lines of eco-8 (``-D stage=7_1_eco_grt``, with ``--only``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       6 of 6 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 223 s
   figures: crossings=2653 cells_added=245 cells_removed=10 cells_resized=0 cells_moved=0 nets_rerouted=291

The ECO's own goals passed there. The specification's two goals (throughput
and die area) need a whole run. The project's checks on the same database:
the scan shift simulation passed on all sixteen chains, the cell report
passed (SLVT 3.78%), ``make eco-check`` proved the 22 planned next states and
``make eco-check-bad`` refused the release netlist. The reset simulation,
which runs on RTL, passed with the RTL part of the patch.

Not run or not reached
======================

The detailed route did not finish, so eco-8 has no routed database, GDS or
SPEF. The whole ECO sign-off (``make eco-signoff``), timing on extracted
parasitics, the hold report and the clock report were not run, and the
transmit window's rows for this configuration were not added to the pending
list.


Runs eco-9 and eco-10
=====================

``make signoff`` ran from a clean checkout of commit 2408d39 (final-10 and
signoff-10), with the ECO applied in the same command (eco-9). The release
database rebuilt unchanged: the DEF, netlist and SPEF (without its date line)
of final-10 have the checksums of final-9 (13a3e97d4cf6, be53c1d0aff5 and
73f3d0d06c27, first 12 digits of MD5), as do the databases from synthesis to
the tree stage. The GDS file's bytes differ from final-9's, whose file was
not kept on this machine, so its layout was not compared. signoff-10 ended
SIGNOFF OPEN on the transmit window alone, with every timing, power and
layout figure of signoff-9 and mutants 30 of 30.

The route stage of 2408d39 kept the guides of every net and computed pin
access before the incremental global route, as the flow's route stage does,
to find nets that keep their wires but whose pins' access points changed.
The global route took the new access points as a change to every net and
routed them all again, and 55,079 nets went to the detailed route without
wires:

.. code-block:: text

   eco: 205177 pins of nets that keep their wires, 3 nets with a pin whose access points changed
   eco: 526 nets touched, 294 routed nets lose their wires
   eco: 55079 nets without wires go to the detailed route

eco-9 was stopped at the start of its detailed route. Since 9a0d30b the
access points are computed after the incremental global route, and the
stage stops if a net that it did not touch has lost its wire.

eco-10 (9a0d30b, ``make eco-flow`` on final-10) gave three nets whose
preferred access points changed (``_26324_``, ``net10691``, ``net10692``),
and 528 nets went to the router without wires, each with guides. The
router takes the nets that keep their wires as fixed in its first three
iterations and repairs near violations from the fourth. It ended with no
violation and met no DRT-1231:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2878.
   [INFO DRT-0199]   Number of violations = 1053.
   [INFO DRT-0199]   Number of violations = 967.
   [INFO DRT-0199]   Number of violations = 58.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:49:59, elapsed time = 00:41:12, memory = 23616.62 (MB), peak = 25933.62 (MB)

The sign-off command on eco-10 (``make eco-signoff``) ended SIGNOFF FAIL,
26 checks passing. equiv, frozen, gatesim (24 of 24), bench (18 of 18),
mutants (13 of 13 items), coverage, routing, DRC, LVS, power, IR and
clocks passed. Three checks failed:

.. code-block:: text

   fail setup/func/SS: -0.1224 ns (at least 0), u_core_reset_sync.second$_DFF_PN0_/QN to u_predictor.g_slice[1].u_slice.p2_data[55]$_SDFF_PN0_/D; 372 of 25369 endpoints miss, by 18.49 ns in all
   fail nets_rerouted: 1100 (at most 600)
   error run: runs/signoff.csv has no row for cse_eco: run once with --record, and commit it

The transmit window's items failed as in the release and stood under their
rows. The core setup miss comes from the plan's reuse of the core clear
net: the output of ``_47363_`` (NOR2x1), which drives the reset buffers of
the predictor, took eleven new loads in the fault injector, and the path
from the reset synchroniser to the predictor's registers grew by 124 ps at
SS. The paths through the new cells themselves passed (``make eco-paths``):

.. table:: Worst paths through the ECO's cells in eco-10, functional mode

   ======  =====  ===================================================================  =========
   Corner  Check  Path                                                                 Slack
   ======  =====  ===================================================================  =========
   SS      setup  bus_addr[8] to reg_rdata[26]                                         +60.0 ps
   SS      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled (scan in)  +38.9 ps
   FF      setup  bus_addr[0] to reg_rdata[26]                                         +448.8 ps
   FF      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled (scan in)  +12.0 ps
   ======  =====  ===================================================================  =========

The sign-off's count of rerouted nets (1,100) is the 294 nets whose wires
the stage destroyed, the three of changed access, and about 800 release
nets that the router's repair iterations moved near the new wires, which
the ECO's goal of 600 did not allow for. Functional hold at FF read +5.9 ps
against the release's +6.5 ps, so that item is 0.6 ps worse than in release
1.2 while still met. The own checks on eco-10 passed: ``make eco-check``
(22 next states proved, 12,231 registers compared), scan shift on all
sixteen chains with capture, the cell report (SLVT 3.78%), the reset
simulation with the RTL part of the patch, and the hold report.

Since c9e8563 and 517b269 a release net that takes three or more new loads
gets a new buffer at its driver, which takes those loads: 23 nets, the
clear net with its eleven loads among them. From two loads on, 78 nets
took buffers, which would pass the ECO's goal of 300 cells added.

Run eco-11
==========

eco-11 (7fe9275, ``make eco-flow`` on final-10) buffered the 23 release nets
that take three or more new loads; the clear net's eleven loads went to one
buffer. The logic stage's estimates through the new cells were those of
eco-10 (setup +70.5 ps and hold +81.1 ps at SS, hold +30.7 ps at FF), 549
nets were touched, and 551 nets went to the router without wires (291
destroyed, the three of changed access, and the new nets). The first
attempt of the detailed route met DRT-1231 at 20% of its first iteration,
on the pin that stopped eco-8:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_lane1.u_fifo.entries\[401\]$_DFF_P_/SE does not have access point

Its net (net2429, 25 pins, a scan-enable net of read lane 1) keeps its
wire, its pin's preferred access point did not change, and no cell of the
ECO lies within 5 um of the flop, so the router's reason is not known; in
eco-10, with the same release database and no buffers, the router did not
stop there. The router went on after the message, and the first attempt
was stopped by hand at 30% of the iteration. The second attempt destroys
net2429's wire too and routes it from its guides.
The second attempt met no DRT-1231. Its iterations left 2,857, 1,056, 971,
69, 5 and 5 violations, and it stood at 5 after six iterations when the
session stopped (52 min in).

The second attempt was then run again on the same logic-stage database
(7fe9275's scripts, net2429 in the list of pins to reroute), with one
change made for that run only and not committed: ``-drc_report_iter_step 1``
on ``detailed_route``, which writes the violations after each iteration.
It repeated the first run's counts and ended with none in its seventh
iteration (56 min 39 s, peak 25.9 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2857.
   [INFO DRT-0199]   Number of violations = 1056.
   [INFO DRT-0199]   Number of violations = 971.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The five that stood through the fifth and sixth iterations were on M3,
between signal wires and the supply via stacks from M2 to M5: four near
the command monitor's clock gates at (31 to 34, 125) um, on the clock
nets ``clknet_0_u_cmd_monitor.entry[15].write_gate.gclk`` and
``clknet_2_1__leaf_u_cmd_monitor.entry[1].write_gate.gclk``, release nets
that kept their wires and that the repair iterations moved, and a short on
net2743 at (60.9, 84.0) um, the scan-enable net that the ECO extended to
``descriptor[0].once``. The stubborn-tile iteration cleared them.

The final stage, GDS and ``signoff run signoff/cse_eco.toml`` followed on
that database. (The GDS rule had kept eco-10's GDS, as the flow's rule
takes the database as old; since b1e96e6 the rule removes it first. The
GDS was made again by hand before the sign-off.) The sign-off ended
SIGNOFF FAIL, 26 checks passing; every check bar slack and goals passed,
bench 18 of 18, gatesim 24 of 24, equiv, frozen, DRC, LVS, routing,
power, IR and mutants among them:

.. code-block:: text

   fail setup/func/SS: -0.033369 ns (at least 0), u_core_reset_sync.second$_DFF_PN0_/QN to u_predictor.g_slice[1].u_slice.p2_data[55]$_SDFF_PN0_/D; 21 of 25369 endpoints miss, by 0.5514 ns in all
   fail nets_rerouted: 1136 (at most 600) [open: ...]

The transmit window's items read as in the release (setup -8.0 ps SS,
-3.8 ps TT, -2.5 ps FF; hold -14.5 ps SS) and stood under their rows. The
buffer took the clear net's eleven loads, and ``_47363_`` now drives three
pins, but the reset paths into the predictor still missed, by 33.4 ps
where the release has +55.7 ps. The same path timed on both databases in
one session each (SS, functional mode, the final stage's SPEF):

.. table:: The reset path into p2_data[55], release and eco-11, SS

   ===========================================  ===================  ===================
   Stage                                        final-10             eco-11
   ===========================================  ===================  ===================
   u_core_reset_sync.second QN (DFFASRHQNx1)    1 load, 1.1 fF,      2 loads, 10.6 fF,
                                                68.0 ps              122.8 ps
   _47363_ (NOR2x1)                             2 loads, 21.5 ps     3 loads, 45.7 ps
   _47364_ (AOI21x1)                            67.6 ps              76.0 ps
   slack at p2_data[55]                         +55.7 ps             -33.4 ps
   ===========================================  ===================  ===================

The reset synchroniser's output net (``_00208_``) took one new load,
``eco_once_34`` at (88.1, 83.2) um, 51 um from the synchroniser, with about
9.5 fF of new wire, which the three-load bar did not buffer. The other
figures: power 98.281 mW, wire 585,200 um, cells added 258, removed 10,
resized 0, moved 0; worst paths through the ECO's cells (``make
eco-paths``) setup +63.0 ps and hold +39.1 ps at SS, setup +448.0 ps and
hold +12.6 ps at FF. The own checks passed: ``make eco-check`` (22 next
states, 12,231 registers, 0 differences) and the cell report (SLVT
3.78%).

Since 614432b a release net is also buffered where a new load lies more
than 20 um from its driver, and the logic stage prints the worst setup
slack through the drivers of the release nets that took new loads, which
is where eco-10 and eco-11 missed.

Run eco-12
==========

eco-12 (614432b, ``make eco-flow`` on final-10) buffers a release net that
takes three or more new loads, or one more than 20 um from its driver. 37
nets took buffers, 14 more than in eco-11, the reset synchroniser's output
``_00208_`` (one new load, 50.7 um away) among them, and 272 cells were
added. The logic stage's estimates through the new cells were setup
+71.3 ps and hold +81.1 ps at SS, hold +30.7 ps at FF; 563 nets were
touched, and 565 went to the router without wires. (The stage's new line
for the release paths through the drivers of the nets with new loads
printed the first path group's worst path, +786.1 ps on a register read
path, not the worst of all groups; since 24c593a the stage and ``make
eco-paths`` sort the paths by slack. The worst paths that eco-paths had
reported for eco-10 and eco-11 were the worst of all groups, as a rerun on
eco-11 with the sorted search gave the same four figures.)

The route rule's first attempt met DRT-1231 on the same pin as eco-8 and
eco-11, after 10 min, and the stage stopped by itself; the second attempt
started on its own with that pin's net rerouted. That attempt was killed
by the kernel for want of memory after 22 min: a clean ``make signoff`` of
abfbe30 (final-11) had started its release detailed route in another
checkout at the same time, and the rule's wait for 30 GB of free memory
had passed before that route had grown. final-11 was stopped in its
second routing iteration, its databases up to the tree stage equal to
final-10's, and the second attempt of eco-12 was run again alone, as the
rule runs it, with the list of pins to reroute that the first attempt had
written.

The second attempt, run alone, ended with no violation in its fifth
iteration (45 min 13 s, peak 25.8 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2885.
   [INFO DRT-0199]   Number of violations = 1002.
   [INFO DRT-0199]   Number of violations = 970.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 0.

The final stage and the GDS followed by the route rule's own ``make
eco-flow``. A later ``make eco-paths`` in the same checkout, moved on to
b8d82eb, found eco/once.tcl newer than the logic stage's database and
began the logic stage again; it was stopped within a minute, before it
wrote a database, but its log replaced eco-12's logic-stage log, whose
lines are quoted above from the terminal. The reports below were made with
the final database taken as made (``make -o``).

``signoff run signoff/cse_eco.toml --record`` on eco-12 (b8d82eb's
configuration and pending list, which differ from 614432b's only in run
records) ended SIGNOFF OPEN, 26 checks passing, with only the transmit
window's slack items and the ECO's goal of rerouted nets open under their
rows:

.. code-block:: text

   OPEN  slack        38 of 42 items passed
   OPEN  goals        7 of 8 items passed
           fail nets_rerouted: 1140 (at most 600) [open: ...]
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cse_eco (not signed off): 26 passed; open: slack, goals

Core setup at SS is met again (+1.6 ps, the release's figure and path).
The record's row for cse_eco in runs/signoff.csv comes from this run.
The goals read cells added 282 (the 272 new cells and the ten renamed
enable flops, which placement counts as removed and added), removed 10,
resized 0, moved 0, and nets rerouted 1,140: the 565 nets that went to the
router without wires and about 575 release nets that its repair
iterations moved.

.. table:: Release 1.2 (signoff-10 on final-10) against the ECO (eco-12), sign-off figures

   ===============================  ====================  ====================
   Figure                           Release 1.2           eco-12
   ===============================  ====================  ====================
   setup, func, SS (core)           +1.6 ps               +1.6 ps
   transmit setup, SS / TT / FF     -8.0 / -3.8 / -2.5    -8.0 / -3.8 / -2.5
   transmit hold, SS                -14.5 ps              -14.5 ps
   hold, func, SS / TT / FF         +29.7 / +15.2 / +6.5  +29.7 / +15.2 / +6.1
   recovery, func, SS               +883.3 ps             +883.1 ps
   setup, shift, SS                 +642.5 ps             +642.4 ps
   hold, shift, SS / TT / FF        +20.9 / +13.6 / +4.4  +20.9 / +13.6 / +4.4
   output hold, shift, FF           +30.4 ps              +30.1 ps
   registers                        12,220                12,231
   placed cells                     54,130                54,402
   cell area                        9,129.6 um2           9,159.2 um2
   utilisation                      59.38%                59.50%
   wire length                      580,676 um            585,464 um
   vias                             725,225               731,784
   power (default corner)           98.192 mW             98.283 mW
   static IR drop                   1.20% (8.4 mV)        1.20% (8.4 mV)
   core_clk latency / skew          281.6 / 71.5 ps       282.3 / 71.5 ps
   port skew                        35.1 ps               34.5 ps
   clock-pin slew at TT             41.8 ps               41.8 ps
   DRC markers (judged rules)       0                     0
   lines / branches covered         98.0% / 95.8%         98.0% / 95.8%
   mutants caught (draw of each)    30 of 30              30 of 30
   ===============================  ====================  ====================

Fifteen slack items read worse than in the release, by 0.003 to 0.41 ps.
Two are the transmit window's open setup items at SS and TT (by 0.005 and
0.003 ps). Thirteen are met: functional hold at FF (+6.108 ps against
+6.517 ps, from ``u_fault_injector.stage0[8]`` to
``descriptor[2].fields0[8]``, a release path whose wires the router
moved), output hold in shift mode at FF (+30.075 against +30.446 ps),
and recovery in both modes, shift setup, functional hold at TT and pulse
width at SS, by 0.004 to 0.14 ps each. So the ECO's aim that every item be
at least as good as the release's is missed by those margins.

.. table:: Worst paths through the ECO's cells in eco-12 (make eco-paths, sorted over all path groups)

   ======  =====  ==========================================================================  =========
   Corner  Check  Path                                                                        Slack
   ======  =====  ==========================================================================  =========
   SS      setup  u_regs.rd_latency_value[4] to descriptor[7].enabled                         +56.4 ps
   SS      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled (scan in)         +39.7 ps
   FF      setup  bus_addr[0] to reg_rdata[26]                                                +447.8 ps
   FF      hold   u_write_checker.line_stage[0][6] to descriptor[1].enabled (scan in)         +12.4 ps
   ======  =====  ==========================================================================  =========

The own checks passed on eco-12: ``make eco-check`` (22 next states put to
proof, 12,231 registers compared, 0 differences), scan shift on all
sixteen chains with capture, the cell report (SLVT 3.78%), the reset
simulation in its three release orders, and the hold report. ``make
eco-views`` on eco-12 (with its database taken as made) wrote the views and
passed their check: eight timing models of 2,634 or 2,632 arcs, 2,520 of
them compared with flat timing, and both SDC views within 0.00 ps of the
constraints' port slacks at SS and FF.

runs/eco_layout.png (``make eco-picture``, drawn from eco-12's final DEF)
shows the cell density without fill, with the ECO's 272 cells in red: most
stand beside the fault injector's descriptor registers, at about x 40 to
66 um and y 78 to 118 um. The marks further out are buffers at the drivers
of release nets: five near the north edge (y 126 to 132 um, the reset
synchroniser's among them) and seven along y 70 to 84 um between x 80 and
178 um.

Release run (final-12 and eco-13)
=================================

One ``make signoff`` from a clean checkout of e6e47fb made release 1.3: 3 h
11 min, peak 25.8 GB. final-12 wrote final-10's DEF and netlist and
signoff-12 read release 1.2's recorded figures. eco-13 repeated eco-12:
the logic stage touched 563 nets and sent 565 to the router, route attempt 1
stopped at DRT-1231 on ``u_rx_lane1.u_fifo.entries[401]/SE`` after 10 min,
attempt 2 routed to 0 violations in 46 min (2,885, 1,002, 970, 60, 0), and
its DEF and netlist equal eco-12's. Its sign-off ended SIGNOFF OPEN, 27
checks passed, with the record compared and equal to eco-12's row. eco-check,
eco-checks, eco-paths (the four figures of eco-12) and eco-views passed.

The net of that pin (net2429) ends on the pin, in release 1.2's database,
with an M2 piece 3 nm long (x 19.950 to 19.953 um, y 61.596 to 61.614 um).
Whether that piece causes the access point error has not been tested.

Attempt 1 to hold the release nets (eco-14)
===========================================

eco-14 routed eco-12's logic-stage database with every net that keeps its
wire held as special wires (``eco/hold.tcl``, run with ``ECO_HOLD=1``): each
such net's wire is copied shape by shape into special wires and detached,
its pins are disconnected and its guides cleared for the route, and all of
it is given back after the route. 54,551 nets were held (1,313,242 shapes)
and 578 nets were routed. The router used 11.8 GB and no DRT-1231 was met,
but it did not converge: 1,508 violations after the first iteration, 105 at
the sixteenth, then between 105 and 360 to the 64th, 1 h 51 min in all. It
ended with 160 violations (80 shorts, 57 end-of-line keep-outs, 14
end-of-line spacings, 9 metal spacings), so the stage stopped and wrote no
routed database. The new wires need room that only moving release wires
gives. The next attempt would hold only the nets away from the new cells
and let the router move the rest, or route the remaining violations again
without holding. The ECO's route in ``make signoff`` is unchanged
(``ECO_HOLD`` unset).
