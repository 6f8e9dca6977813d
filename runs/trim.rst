==========================================
Trim ECO: core_clk skew and transmit hold
==========================================

The layout of release 1.4 (final-18) broke one target that release 1.2's
layout met, and moved one figure of the listed transmit-window miss past
the figure that was listed for it:

- The clock report read a core_clk skew of 84.8 ps at SS over all 9,557
  sinks (insertion 250.7 to 335.5 ps), against the specification's 80 ps.
  Release 1.2's database (final-9) read 59.4 ps.
- Transmit hold at SS was -17.8 ps (tx_data1[50]), against the -14.5 ps
  listed for the miss (signoff-9), and hold at TT was -1.8 ps, where the
  listed figures have it met.

This record covers the cause of each, the trim ECO that mends both on
final-18 without moving a cell or a wire, and the runs that judge it.

Runs
====

Every run is on final-18, the database of ``make final`` on the sources of
commit 807269f, or on trim-19 made from it. The scripts and swap lists of
trim-19 are those of commit 6c19d68, whose swap lines they equal (only the
comments of eco/trim_clock.swaps were reworded before that commit). The
measurement sessions ran one corner a session with the final stage's SPEF,
as the clock report and the lane table do. tree-19 and lanes-19 were run
by hand in OpenSTA sessions on copies; their scripts are not kept, and the
swap lists and eco/trim_measure.tcl take what they found.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What was run
   * - breakdown-18
     - ``make tx-breakdown`` on final-18, compared with the breakdown of
       release 1.3's database that runs/tx_breakdown.txt held before
   * - tree-19
     - OpenSTA sessions at SS and FF on final-18 that list every core_clk
       sink with its latency (the clock report's method) and the buffers
       above it, then move chosen clock buffers to LVT one at a time in the
       same session and report the earliest and latest sink and the worst
       setup and hold slack after each
   * - lanes-19
     - sessions at SS, TT and FF that time every transmit data pin on each
       launch edge with its launch cells as built and with each of them in
       LVT; the same with device buffer 2 of each lane in SLVT, first in the
       same session and then on a database written with that swap
   * - goal-18
     - ``signoff run signoff/cse.toml -D layout=build/flow --only
       frozen,timing,goals`` on final-18, with the goals added here
   * - plan-19
     - ``make trim-plan``: the clock swaps on a copy, eco/trim_measure.tcl
       at SS, TT and FF, and eco/trim_plan.py, which wrote
       eco/trim_lanes.swaps
   * - trim-19
     - ``make trim``: eco/trim.tcl with both swap lists on a copy of
       final-18, the final stage's outputs and the GDS
   * - signoff-19
     - ``signoff run signoff/cse.toml --record`` on trim-19
   * - checks-19
     - the own checks of ``make signoff`` on trim-19
   * - views-19
     - ``make release-views`` on trim-19
   * - breakdown-19
     - ``make tx-breakdown`` on trim-19, written to runs/tx_breakdown.txt
   * - release-19
     - ``make release-signoff`` at commit 92cf7a0 on trim-19: the sign-off
       run without ``--record`` and every own check, in one make command

core_clk skew
=============

Cause
-----

The spread at SS has its two ends in different places of the tree
(tree-19):

- The latest sinks are predictor slice registers behind
  clkbuf_5_7__f_core_clk_regs and its leaf clkbuf_leaf_270_core_clk_regs
  (335.5 ps). Their branch takes 47 ps from clkbuf_2_0_0 to clkbuf_4_3_0 and
  61 ps from there to clkbuf_5_7__f. Every buffer on it is SLVT already, so
  it cannot be made faster without new cells and wires.
- The earliest sinks are the clock pins of the shadow SRAMs
  u_write_checker.macro[4] to [7] (250.7 to 259.0 ps), then the fault
  injector's descriptor registers behind their clock gates (259.3 ps) and
  the command monitor's read registers (261.6 ps).

Release 1.2's tree had its latest sink at 309.9 ps. The tree of run 18 was
built by the flow as changed in commit 807269f and was not balanced again
after it.

Mend
----

The earliest sinks are delayed instead: their buffers move from SLVT to
LVT, which has the same footprint and pins, on branches whose latest sink
stays at least 45 ps short of the tree's latest. One at a time in tree-19
at SS:

.. table:: Earliest core_clk sink at SS after each swap (tree-19, ps)

   ==================================================  ========  =====
   Buffer moved to LVT                                 Earliest  Skew
   ==================================================  ========  =====
   none (final-18)                                     250.7     84.8
   u_write_checker.macro[6].shadow.macro_clock_buffer  255.3     80.2
   u_write_checker.macro[7].shadow.macro_clock_buffer  256.2     79.3
   u_write_checker.macro[4].shadow.macro_clock_buffer  256.2     79.3
   clkbuf_4_11_0_core_clk_regs                         259.0     76.6
   clkbuf_2_2_0_core_clk_regs                          259.3     76.2
   delaybuf_4_core_clk                                 259.8     75.7
   u_mark_table.u_rf_odd.u_macro_clock_buffer          261.6     73.9
   ==================================================  ========  =====

The buffer of u_write_checker.macro[5] stays SLVT: in LVT, hold at its input
wd_in[55] fell from +2.75 ps to -0.07 ps at FF. With the seven swaps the
worst core setup stayed at +6.3 ps at SS and the worst hold of the
registers and macros at +2.75 ps at FF (macro[5] wd_in[55]), and FF read
169.0 to 228.7 ps, 59.7 ps of skew. The list is eco/trim_clock.swaps.

Transmit hold
=============

Cause
-----

The transmit breakdown (``make tx-breakdown``, breakdown-18) splits each
pin's data less clock into stages. Against release 1.3's database, whose
launch cells and tree are release 1.2's, final-18 has the data flops
clocked earlier against the forwarded clock's flops:

.. table:: Clock stage of data less clock, SS, nominal, mean over the pins (ps)

   ==============================  ===========  ========
   Edge, path                      Release 1.3  final-18
   ==============================  ===========  ========
   falling edge, earliest (hold)   -1.3         -3.3
   falling edge, latest (setup)    +4.7         +3.2
   rising edge, earliest (hold)    -3.4         -4.3
   rising edge, latest (setup)     +3.1         +2.5
   ==============================  ===========  ========

The flop stage lost about another 0.9 ps, from the slew at the flops' clock
pins. Each lane's forwarded clock is launched by a rising flop on device
buffer 1 and a falling flop on device buffer 2, and the data flops hang on
all five device buffers. The worst hold of both lanes is on the falling
edge (SS: -17.5 ps in lane 0, -17.8 ps in lane 1; rising edge -16.2 and
-15.7 ps), whose setup had 1.7 and 2.6 ps to spare.

Mend
----

Device buffer 2 of each lane moves from LVT to SLVT, so the falling flop of
the forwarded clock is clocked earlier. On a database written with that
swap (lanes-19), the falling edge of tx_clk came earlier against the data
of the other devices: at SS hold +7.65 ps and setup -6.35 ps (TT +4.3 and
-3.6, FF +2.5 and -2.1). The data flops on that buffer moved
with it: on the falling edge they kept their figures, and on the rising
edge they came 6.6 ps earlier at SS (hold -5.4 ps).

The rising edge and those pins are then set pin by pin. Each launch cell
of a data pin moved to LVT delays that pin (lanes-19):

.. table:: Change of a pin's slack with one launch cell in LVT (lanes-19, ps)

   ==============================  ==============  ============  ============  ===========  ============  ===========
   Cell                            SS setup        SS hold       TT setup      TT hold      FF setup      FF hold
   ==============================  ==============  ============  ============  ===========  ============  ===========
   port buffer BUFx6f              -3.9            +2.9          -2.2          +1.6         -1.3          +0.9
   XNOR join                       -8.5 to -9.0    +4.4 to +4.9  -4.8 to -5.2  +2.7 to 3.0  -2.8 to -3.1  +1.6 to 1.8
   rising flop, rising edge only   -11.1 to -12.1  +9.3 to 10.1  -6.6 to -7.3  +5.7 to 6.2  -3.8 to -4.2  +3.3 to 3.6
   falling flop, falling edge      -10.4 to -11.6  +8.4 to 9.3   -5.9 to -6.5  +5.0 to 5.7  -3.5 to -3.9  +2.9 to 3.3
   ==============================  ==============  ============  ============  ===========  ============  ===========

eco/trim_plan.py takes, for each pin, the launch cells as built or one or
two of them in LVT, whichever leaves the pin furthest above the figures
listed for the miss (setup -8.0 ps at SS, -3.8 ps at TT, -2.5 ps at FF,
hold -14.5 ps at SS and 0 at TT and FF), adding the measured changes of two
cells. Without the device buffer swap no choice reached them: the best pin
plan left tx_data0[78] 0.1 ps short. With it, plan-19 chose 109 cells on 96
of the 160 pins, with at least 0.81 ps above every listed figure (at
tx_data1[10]).

Same-session swaps of a forwarded clock's cells
-----------------------------------------------

In lanes-19 the device buffer swap, made in a session that had already
timed the design, changed only the data of the pins on that buffer, while
tx_clk kept its latency: OpenSTA kept the generated clock's latency from
before the swap. The same swap written to a database and timed in a new
session moved tx_clk as above. eco/trim_measure.tcl therefore swaps only
data-path cells in its session, and times a database on which the clock
swaps are already made.

ECO
===

eco/trim.tcl reads final-18, applies eco/trim_clock.swaps (nine buffers)
and eco/trim_lanes.swaps (109 launch cells), and writes the final stage's
database, DEF, netlist and SPEF into build/trim; the GDS comes from the
flow's own rule. It stops when an instance is missing, has another master
than its line names, or is swapped twice, and when the two masters of a
line differ in size or in any pin shape, so no wire needs to change
(``make trim-bad`` shows it refusing a line whose old master is wrong).
The extraction of trim-19 equals final-18's SPEF in every resistance and
capacitance; only the masters named on the instance lines differ.

``make trim-plan-bad`` shows the plan refusing a measurement log that stops
before its end.

In the breakdown of trim-19 (breakdown-19) the clock stage of the falling
edge reads +2.3 ps, the mean over the pins, on the earliest paths where final-18 read
-3.3 ps, and the port buffer stage -6.6 ps where final-18 read -8.0 ps.

Results
=======

signoff-19 on trim-19 ends SIGNOFF OPEN with 28 checks passed; only the
transmit window's slack items fail, each under its pending row. The frozen
check passes 25 of 25 items and the goals 15 of 15: no cell added, removed
or moved, no net rerouted, 118 cells resized, and every transmit figure
within the one listed for the miss.

.. table:: final-18 (signoff-18, checks-18) against trim-19 (signoff-19, checks-19)

   ==================================  =====================  =====================
   Figure                              final-18               trim-19
   ==================================  =====================  =====================
   core_clk SS insertion, skew (ps)    250.7 to 335.5, 84.8   261.6 to 335.5, 73.9
   core_clk FF insertion, skew (ps)    164.1 to 228.7, 64.6   169.0 to 228.7, 59.7
   transmit setup, SS / TT / FF (ps)   -4.3 / -0.4 / +0.4     -7.5 / -3.1 / -1.9
   transmit hold, SS / TT / FF (ps)    -17.8 / -1.8 / +6.5    -13.8 / +1.2 / +8.3
   setup, func, SS, core (ps)          +6.3                   +6.3
   hold, func, SS / TT / FF (ps)       +27.5 / +15.9 / +2.7   +22.3 / +13.2 / +2.7
   hold, shift, SS / TT / FF (ps)      +16.4 / +9.5 / +2.0    +16.4 / +9.5 / +2.0
   core_clk latency, skew (sign-off)   277.6, 77.5 ps         278.8, 75.4 ps
   port skew, core_clk, SS             39.8 ps                38.6 ps
   pointer delay p, lane 0 / 1, SS     140.0 / 168.6 ps       140.0 / 168.6 ps
   power, workload, TT                 99.234 mW              99.156 mW
   SLVT share (cell report)            4.21%                  4.01%
   ==================================  =====================  =====================

The transmit figures of signoff-19 are 0.16 to 0.32 ps worse than plan-19
predicted (SS setup -7.15, hold -13.64; TT setup -2.83; FF setup -1.69 ps),
since the plan adds the changes of two cells of a pin. The least margin
over a listed figure is 0.5 ps, setup at SS (tx_data1[46]). The worst hold
at SS and TT of the registers fell by 5.2 and 2.7 ps, at rf_even's write
data, and stays met; FF is unchanged at the shadow SRAM macro[5].

The own checks of ``make signoff`` pass on trim-19 (checks-19): the clock
report at SS and FF, the scan shift simulation through all 16 chains with
capture, the cell report, the reset simulation, the lane table, the
pointer delay and the hold report (1,361 hold cells, as in final-18). The
first scan shift simulation timed out at its 600 s limit while the
sign-off run, the views and the other checks shared the machine; run again
beside CI, it passed in 565 s. The views of trim-19 pass their check
(views-19).

goal-18 shows the new goals failing on final-18:

.. code-block:: text

   fail hold_slack_ns: -0.017846 (at least -0.0145)
   fail hold_slack_func_SS_ns: -0.017846 (at least -0.0145)
   fail hold_slack_func_TT_ns: -0.001823 (at least 0)

Its frozen check stopped, since it compares a layout with itself, and the
goals on figures that only other checks measure (the ECO's counts, the
bench and the die area) could not be judged in that run.

``make release-signoff`` at commit 92cf7a0 (release-19) ran the sign-off
command and every own check on trim-19 in one make command in 52 min and
passed: SIGNOFF OPEN with 29 checks passed, the record against signoff-19
among them, and each own check as above, the scan shift simulation in
557 s. It rewrote the lane table, the pointer delay and the floorplan
picture to the same bytes.

``make trim`` run again at commit 6c19d68, after the comments of
eco/trim_clock.swaps changed, wrote the same database, DEF and netlist to
the byte, and a GDS that strmcmp finds equal to trim-19's.

Not checked
===========

The clock swaps were chosen in tree-19 by hand from its measurements; the
tree was not balanced by the tree builder again, and the latest sinks were
left where they are. plan-19 adds the changes of two cells of a pin, which
signoff-19 checked only as a whole. The trim was not tried on a layout
other than final-18, and ``make trim-plan`` would have to run again after
any new ``make final``.
