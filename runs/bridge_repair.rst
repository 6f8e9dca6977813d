===================================================
Register bridge, displaced writes and pointer bound
===================================================

The sources after release 1.3 carry its one-shot descriptors in the RTL
instead of an ECO, and three repairs. This record gives the faults, the
tests that show them, the mends and the first layout run of the new
sources.

Faults and mends
================

A register transfer open when core_rst_n falls was acknowledged on its
answer from before the reset. The cfg side of the bridge confirms an answer
over three samples of a two-flop copy of the core's answer level, and a core
reset that cleared that level after the first sample stayed hidden for two
more. The core side then carried the access out again after the reset, and
the cfg side, which no longer waited for that answer, took the request that
the host may still hold in the cycle after the cfg_ack cycle as a new
transfer. A synchroniser on cfg_clk that core_rst_n clears at once now tells
the cfg side of every core reset. A transfer open at the reset drops its
request and raises it again once the core runs and the old answer has gone,
the core side acts only on a request that it has seen low since its reset,
one flop samples the cleared synchroniser output to decide the
acknowledgement, and the bridge holds cfg_req off for two edges after
cfg_ack by its own state.

A write displaced by a read still counted as scheduled in the late check,
so a later write that fell before its slot was dropped and counted. Masking
it there alone would pop the displaced write's context at the later write's
slot, because the queue is a FIFO. Each write start now carries its queue
entry, and write entries hold busy bits, so entries leave in slot order and
a displaced one frees its entry at its own slot.

The 9-cycle budget from read lane to transmit lane rested on a pointer
delay p that only the 1 ns crossing bound limited. The specification's
latency budget now carries p and leaves it at most 0.2 cycle. The
constraints bound the Gray pointer path to its first synchroniser stage to
120 ps with setup, and the core_clk tree's skew limit of 80 ps covers the
lateness of the C0 clock against that stage. `make pointer-delay` measures
p on the routed database.

Tests
=====

The resets run now sweeps a core reset across a write of SPARE and a read
of CTRL, each followed by a read of ID, in 230 cases: pulses of 2, 3.2 and
10 ns from 6 ns before the request to past cfg_ack, in steps of 0.5 ns where
the old bridge failed, and 0.05 to 0.3 ns either side of the cfg_ack edge,
with a host that keeps cfg_req for the allowed cycle and one that lowers it
at once. Every case checks the register afterwards, the read of ID and one
cfg_ack per transfer. Within 0.1 ns of the cfg_ack edge either outcome that
the interface gives is accepted and counted. The window run covers writes
that fall 1 to 4 cycles before a displaced write, a read that displaces two
writes, writes that end just before a scheduled read, and kept writes whose
WR_LATENCY falls to 4 and to 5 before their slot.

.. table:: The new tests on the old and the mended RTL

   ===========  ============================  ========================================================
   Run          RTL                           Result
   ===========  ============================  ========================================================
   bench-old    176b3e8, bench of 2e2a4e5     resets and window fail, 16 of 18 runs pass
   function-17  2e2a4e5                       bench 18 of 18, mutants and coverage pass
   function-18  fbf5cb7                       bench 18 of 18, mutants and coverage pass
   ===========  ============================  ========================================================

The first errors of bench-old:

.. code-block:: text

   [bridge: core reset swept across 230 transfers]: holding host, SPARE written 0xD,
     core reset 24.50 ns after the request for 3.2 ns, cfg_ack 34.04 ns after it:
     the read of ID behind it returned 00000000
   [displaced: W2 1 cycles before the slot of W1 dropped by a read]: write tag 1012
     to line 02: 0 write records, expected one of class 0
   [displaced: W2 1 cycles before the slot of W1 dropped by a read]: register 00c
     (EVENTS.collisions): expected 00000001 got 00000002

In the mended bridge 158 of the sweep's cases carry the transfer out after
the reset, 72 (resets after cfg_ack) leave it done before the reset, and 2
fall within 0.1 ns of the cfg_ack edge.

The bench's check of the first lane word after core reset took a lane word
of zero for no word and reported the next word as the first. With the
bridge's new timing, the mid-traffic reset of the once run fell on a write
burst of zeros and the check failed. The same failure followed on 176b3e8
when the reset was moved onto such a burst, so the check now expects the
first non-zero word from edge 6 on. The mutant that starts a lane one entry
late is still caught.

Mutants
=======

The draw changed with the RTL. In the run with no mutant on, a mutant site
on the asynchronous clear of a reset synchroniser was simulated as a gate
output without its falling edge, so the second stage of the cfg reset
synchroniser missed a cfg_rst_n that fell 1 ns before a cfg_clk edge and a
transfer started. cse_reset_sync is therefore simulated as written
(``[[mutants.keep]]``). function-18 catches 29 of 30 and 19 of 20. Two
survivors remain, and both change no reachable output:

- 26 stuck-at-1 on bit 0 of one unrolled copy of ``write_place + 1`` in the
  write span (j = 47). With j odd and the write place even, both values
  give the same comparison for every write place from 2 to 61. The same
  fault on every copy is caught by the window run.
- 111 forces the capture of cfg_write into hold_write in every IDLE cycle.
  hold_write is read only while the request level is high, which it never
  is in IDLE, and the capture of the cycle that starts a transfer always
  runs.

Mutant 108 (the entry of a write start passing the write place replaced by
the queue tail) survived function-17 and is caught since fbf5cb7, at the
WR_LATENCY fall to 5.

Layout run
==========

The first attempt (cts-17a) bounded the pointer path to 150 ps and left the
skew share to the measurement. At the clock tree stage it measured 122.5 ps
of data and setup and 74 ps between the first stage's clock and the latest
C0 clock of lane 1, p 196.4 ps with placement parasitics, so the split
could not hold p by itself. It was stopped in global route, and the bound
became 120 ps with setup, with the core_clk tree's 80 ps skew limit for the
rest (commit 1367581).

``make final`` then ran on 1367581 in an empty build folder at eight
threads. Synthesis gave 52,240 cells (50,036 in release 1.2), 53.72% of the
frozen core with the macros.

.. table:: Stage figures of final-17 (SS, flow view)

   =========  ==========================================  =================
   Stage      Worst setup                                 Worst hold
   =========  ==========================================  =================
   cts-17     +1.9 ps, pointer path; core_clk +27.0 ps    +7.4 ps
   grt-17     -12.0 ps, core_clk p3_class[0]; pointer     +10.0 ps
              path -0.5 ps
   =========  ==========================================  =================

The worst pointer path launches from an SDFLx1 Gray flop (78.7 ps to QN)
through the first stage's reset gate (NOR2, 12.2 ps) into an SDFHx1 with
29.5 ps of setup. Repair swapped the gate to SLVT but left the flop, and the
path ends 0.5 ps over its bound at global route. p there is within its 200
ps (lane 1 189.8 ps at the clock tree stage).

The core path that misses at global route runs from
u_predictor.g_slice[0].u_slice.held_marks[9] through the reference decode
to p3_class[0]. Its launch clock arrives 74 ps after its capture clock (340
against 266 ps). Release 1.2's layout closed core setup with +1.6 ps
(signoff-9).

At global route p is 167.7 ps on lane 0 and 191.4 ps on lane 1 (data and
setup 119.4 and 120.5 ps, skew 48.3 and 71.0 ps), a worst case of 8.991
cycles, and transmit setup is -4.1 ps at SS as in earlier layouts.

The detailed route (route-17) took 22 min of pin access and its first
iteration ended at 5,646 violations after 36 min, slower than in earlier
runs while the bench, mutant and CI runs shared the machine. It was stopped
in its second iteration, so final-17 has no routed database, SPEF or GDS.

The two misses at global route need their own fixes before a routed
database can sign off. The pointer path's Gray flop stays SDFLx1, since
repair did not resize it, so a larger flop for it is the next change to
try. The predictor path loses 74 ps to the skew between its launch
and capture leaves.

Not run: detailed routing to the end, the final stage, the sign-off command on a
routed database, the own checks on it (scan shift, cell report, reset
simulation, clock report, lane table, pointer delay, hold report), the
views and the gate-level and equivalence checks of the new netlist. The
bench, mutants and coverage ran on the RTL (function-18), and the pointer
delay on the clock tree and global route databases only.


Second layout run
=================

Commit 807269f changed the flow after placement, for the two misses of
grt-17 and for a third fault that its first attempt found. The synthesis and
placement databases of final-17 were kept, since their inputs are unchanged
by content, and the flow ran again from the clock tree at eight threads.

- The three Gray flops of each lane's write pointer and the first
  synchroniser stage behind them become SLVT after the tree. Repair swaps
  no sequential cell, so the LVT x1 flops of synthesis stayed.
- Timing and nets are repaired in two rounds at global route. In grt-17 the
  predictor path met after the setup repair and lost up to 39 ps to the
  hold buffers, the slew repair and the wires rerouted around them, with
  nothing after them to repair setup again.
- Leaf clock sinks stay on their own side of the SRAMs (below).

The first attempt (cts-18a and grt-18a) had the first two changes. Its
pointer path met with +24.5 ps at global route, and a second repair round
took p3_class[0] from +3.2 to +24.5 ps. But hold repair stopped at -22.9 ps
on the scan input of u_predictor.g_slice[1].u_slice.p2_error_s0[0], with
four buffers in place of the 376 of grt-17, and nine clock pins read 118 to
123 ps of slew at SS. The capture flop's leaf,
clkbuf_leaf_273_core_clk_regs, drove 20 flops on both sides of
u_mark_table.u_rf_even. The router gives leaf clock nets the signal layers,
and its guides for that net ran on M1 to M3 round the macro's south end,
down to y = 7.4 um, for a leaf buffer 15 um from its sinks: 40 ps of wire
delay and 121 ps of slew at the flop. The same tree with placement
estimates had no clock pin over 60 ps except one clock gate, which the
macro tree fed from a leaf 107 um away. Four leaf nets of the register tree
had sinks across an SRAM in cts-18a. cts-17 built its tree from the same
placement with the same script, and grt-17's hold repair ended at +10.0 ps,
so its router did not take such a detour on a net with a hold path.

The clock tree stage now moves each leaf sink that an SRAM separates from
its leaf buffer, or that lies further from it than the 40 um cluster
diameter, to the nearest leaf of the same tree on its side. cts-18 moved 21
sinks (20 flops of four register leaves, 2.8 to 7.4 um from their new
leaf, and the fault injector's clock gate of descriptor 2, now 3.5 um from
its leaf).

.. table:: Stage figures of run 18 (SS, flow view)

   =========  ==========================================  =================
   Stage      Worst setup                                 Worst hold
   =========  ==========================================  =================
   cts-18a    +24.2 ps core_clk; pointer path +25.8 ps    +7.4 ps
   grt-18a    +24.5 ps, pointer path; core_clk above it   -22.9 ps (scan
                                                          input, leaf detour)
   cts-18     +24.2 ps core_clk; pointer path +25.8 ps    +7.4 ps
   grt-18     +21.0 ps, core_clk p3_class[0]; pointer     +10.0 ps
              path +24.5 ps
   =========  ==========================================  =================

grt-18 has no overflow. With global-route parasitics p is 143.4 ps on lane
0 and 167.9 ps on lane 1 (data and setup 95.5 and 95.3 ps, skew 48.0 and
72.5 ps), a worst case of 8.968 cycles, and two clock pins read 60.5 and
60.7 ps of slew at SS, against 60 ps at TT. The setup figure is 6 ps under
the 27 ps margin that the flow keeps for the step to extracted parasitics.

The detailed route (route-18) ran alone on the machine: pin access 10 min,
five iterations (29,131, 5,665, 4,193, 149 and 9 violations, then 0 in the
guide tiles pass), 2 h 37 min in all with a peak of 26.0 GB, 594,962 um of
wire and 752,607 vias. The final stage's flow view, with both corners
loaded, reads core_clk setup +6.3 ps and the pointer path +26.4 ps.

Sign-off and own checks
=======================

``signoff run signoff/cse.toml --record`` on final-18 (signoff-18, 21 min)
ends:

.. code-block:: text

   OPEN  slack        38 of 42 items passed
           fail output_setup/func/SS: -0.004275 ns, u_tx_lane0.rise_flop[13]$_SDFF_PN0_/QN to tx_data0[13]
           fail output_hold/func/SS: -0.017846 ns, u_tx_lane1.fall_flop[50]$_DFF_N_/QN to tx_data1[50]
           fail output_setup/func/TT: -0.000433 ns, u_tx_lane0.rise_flop[13]$_SDFF_PN0_/QN to tx_data0[13]
           fail output_hold/func/TT: -0.001823 ns, u_tx_lane1.fall_flop[50]$_DFF_N_/QN to tx_data1[50]
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Release 1.3's figures (eco-13) against signoff-18

   ===============================  ====================  ====================
   Figure                           eco-13                signoff-18
   ===============================  ====================  ====================
   setup, func, SS                  +1.6 ps (core)        +6.3 ps, bus_addr[11]
                                                          to reg_rdata[5]
   transmit setup, SS / TT / FF     -8.0 / -3.8 / -2.5    -4.3 / -0.4 / +0.4
   transmit hold, SS / TT / FF      -14.5 / met / met     -17.8 / -1.8 / +6.5
   hold, func, SS / TT / FF         +29.7 / +15.2 / +6.1  +27.5 / +15.9 / +2.7
   hold, shift, SS / TT / FF        +20.9 / +13.6 / +4.4  +16.4 / +9.5 / +2.0
   core_clk latency / skew          282.3 / 71.5 ps       277.6 / 77.5 ps
   port skew                        34.5 ps               39.8 ps
   clock-pin slew, TT               under 60 ps           53.3 ps
   power, workload, TT              98.283 mW             99.234 mW
   static IR drop, VDD / VSS        1.20% / 0.97%         1.20% / 0.97%
   mutants                          30 of 30, 20 of 20    29 of 30, 19 of 20
                                    (ECO draw)            (survivors 26, 111)
   equivalence, registers           12,231 (ECO check)    12,542
   cell area                        9,159.2 um²           9,382.5 um²
   ===============================  ====================  ====================

Every item but the transmit window's passes: equivalence of the final
netlist to synthesis (ports, 260 outputs, 12,542 registers' next states,
clocks and resets, 1,036 macro inputs), gate-level simulation of the twelve
runs from three seeds and all ones on both netlists, the bench (18 of 18),
coverage (97.9% of lines, 95.8% of branches), DRC (0 markers outside the 16
rules that stock blocks break, on 59 of 294 windows), LVS, IR drop, the
clocks, the electrical limits, the exceptions and the goals. At TT the
transmit hold now misses by 1.8 ps, where release 1.2's layout met it; the
pending rows carry the new figures.

The own checks of ``make signoff`` ran on final-18 (checks-18):

- scan shift: 16 chains, 12,526 flops, shift and capture pass;
- cell report: 55,910 standard cells (2,356 SLVT, 4.21%), 4,778 taps,
  placed utilisation 60.34%, PASS;
- reset simulation, lane table (``runs/lane_pins.rst``), hold report: pass;
- pointer delay at SS (``runs/pointer_delay.txt``): p 140.0 ps on lane 0
  (data and setup 93.6 ps, skew 46.4 ps) and 168.6 ps on lane 1 (93.0 and
  75.7 ps), a worst case of 8.969 cycles, PASS;
- clock report: FF passes (core_clk 164.1 to 228.7 ps, skew 64.6 ps), SS
  fails on core_clk skew, 84.8 ps over 9,557 sinks against 80 ps (insertion
  250.7 to 335.5 ps). The latest sinks are predictor slice registers
  (u_predictor.g_slice[2].u_slice.p2_error[24] at 335.5 ps). The rx_clk
  trees pass at both corners.

The clock report ran as part of one make command, which stopped at its
failure, so the lane table, pointer delay, hold report and pictures ran in a
second command with ``-k``, and the clock report at FF on its own.

``make views`` on final-18 (views-18, 29 min 45 s while the own checks and a
CI run shared the machine) passed its check: the abstract LEF (566 pins),
eight models of 2,635 arcs in func and 2,632 in shift, 2,520 of them
compared with derated flat timing, both SDC views within 0.00 ps of the
constraints on 2,236 and 2,240 port slacks, and the timing netlist of
55,921 cells and LVS netlist of 354,512 against the database.

Not run: a repeat of run 18 from a clean checkout, ``make views-bad`` and
``make checks-bad`` on final-18, and any attempt to rebalance the core_clk
tree.
