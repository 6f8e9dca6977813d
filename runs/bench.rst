=================
Bench and mutants
=================

The first build of the top-level testbench through signoff's bench check did
not finish in ten minutes. Verilator inlines every task into its caller, and
the bench called its register and burst tasks from a few hundred places, so the
main initial block became one coroutine of 2.9 million lines (211 MB of C++).
The bench was restructured into one class that drives the pins through an
interface. Verilator keeps class methods as separate coroutines, so the
generated code now grows with the source. The clocks and the read-lane drivers
stay in the module, because a lane clock driven from the class through the
interface did not reach the FIFO's clock gates reliably in Verilator.

.. table:: Bench build

   ==========================  ====================  ===================
   Figure                      Before                After
   ==========================  ====================  ===================
   Generated C++               211 MB, one file      35 MB in 46 files
   Build (signoff, -j4 -O1)    not finished, 10 min  about 45 s
   Simulation, all runs        `-`                   about 15 s
   ==========================  ====================  ===================

The one mismatch between RTL and specification that the bench found was the
write checker's lookup rule. The RTL takes the line valid bit at the lookup of
a write's half B, while the specification said half A. The specification was
changed to the RTL's rule, because it never compares a write with a line that
the read just before it has left invalid.

Run bench-2 (commit c104c97, ``signoff run --only lock,design,bench,mutants``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 158 s
         note: survivor 12 (all): rtl/cse_reset_sync.sv:23: u_rx_lane0.u_rx_reset_sync.test_mode inverted
         as the condition of 'test_mode ? rst_n_in : second'
   figures: bench_halfbursts_per_kcycle=1000 bench_latency_min_cycles=3.643 bench_latency_max_cycles=5.703

.. table:: Mutants, signoff's default draw

   ==================  ==========  ==========  =====
   Draw                mutants-1   bench-2     Bar
   ==================  ==========  ==========  =====
   all modules         26 of 30    29 of 30    26
   control logic       19 of 20    20 of 20    14
   ==================  ==========  ==========  =====

Between the two, tests were added for the survivors of the default draw and of
two more draws (seeds 2 and 3), among them the mark loop's second-mark pick
(the new run loop), a partner-symbol failure in the predictor, a descriptor
staging write and the reset value of rec_data. The remaining survivor bypasses
lane 0's reset synchroniser in functional mode. It moves only the cycle at
which the lane's write pointer starts, which training absorbs, and the
specification bounds the lane's start only loosely, so no test at the ports
sees it yet.

The seed 2 and seed 3 draws, run as extra checks on the earlier bench, ended at
27 of 30 each. Their survivors are either not visible at the ports (an inverted
clock on an idle shadow macro, an RTL-only test-mode path), unreachable (the
write queue cannot hold 32 contexts, so its overflow never fires), hidden by an
order that the specification leaves free, or without a test yet (the register
bridge's withdrawn flag, which needs a core access still busy when a cfg reset
withdraws it).

Run coverage-1 (commit c104c97) reached 98.0% of lines (833 of 850) and 95.8%
of branches (294 of 307) over all eleven runs, against the bar of 90%. Among
the points not reached are the latency registers' floor of 4, the register
bridge's withdrawn request, the drop counter's saturation and the event
counter's queue overflow, which cannot fire.

Run gatesim-1 (signoff's gatesim check, commit c104c97) ran all eleven runs on
the synthesized netlist of commit a3d5cf3, whose RTL is unchanged, from three
random starts and from all ones, and every run passed. The final netlist does
not exist yet, so that half of the check failed for want of its file.

Known gaps of the bench: queue overflow and the saturation of EVENTS and
LOG_DROPS are not exercised, trim 2 is never reached in the phases run, latency
is measured in zero-delay simulation without insertion or output delays, scan
and test_mode are not driven, and gate-level simulation has run on the
synthesized netlist only.

Mutant 27 and machine load
==========================

In the default draw, every mutants run but one proved mutant 27 equivalent
and drew mutant 30 in its place, which the descriptors run catches (30 of 30).
The one other run was made while other flow runs shared the machine, and it
reported mutant 27 as the only survivor (29 of 30).

Mutant 27 sets bit 0 of ``write_place`` to 1 in one of the 62 adders of
``write_place + 6'd1`` that Yosys keeps, the one that feeds only
``write_span[47]``. The changed sum is one too high only when ``write_place``
is even, and the compare with 47 then differs only for ``write_place`` values
of 45, which is odd, and 62, which the latency floor of 4 rules out (the value
lies between 2 and 61). The mutant therefore changes no output, and no test can
catch it. Signoff's proof shows this, but each proof may use only 20 s of
processor time (``prlimit --cpu=20`` in the command line that the run records
beside the proof, where the command's help speaks of about a minute), and the
configuration does not set that limit (patience scales the wall-clock
time-outs alone). The proof of mutant 27 takes 14 to 17 s,
about 8 s of it in signal correspondence on the whole design, so a busy
machine can push it over the limit. The prover is then stopped and the mutant
counts as a survivor. The proof log of the run with the survivor ends inside
the induction step:

.. code-block:: text

   No output failed in 6 frames.  Time =     0.14 sec
   Reached limit on the number of timeframes (8).

The complete proofs end with ``Networks are equivalent.`` The proof command
that the runs record, repeated alone, took 13.8 s of processor time at a load
average of 4 and 17.3 s beside 15 busy loops.

Neither the bench nor the configuration can remove this dependence, because
the mutant changes nothing that a test can see and the limit belongs to the
command. The bench and the configuration were left unchanged. Either verdict
passes the bar (30 or 29 of 30 against 26), and the control-logic draw does
not contain mutant 27.

Runs mutants-2 and mutants-3 (commit e63063e, ``signoff run --only
lock,design,bench,mutants`` on three cores) show the same verdict and the same
catching run for every mutant, once on the machine as idle as it was and once
with 15 busy loops added to the flow runs:

.. table:: Mutants with and without load

   ====================================  ===============  ===================
   Figure                                mutants-2        mutants-3
   ====================================  ===============  ===================
   Load average, 1 min, during the run   4.3 to 10.7      13.8 to 38.4
   Other work on the machine             flow runs in     flow runs and
                                         the last minute  15 busy loops
   Mutants check                         342 s            758 s
   All modules                           30 of 30         30 of 30
   Control logic                         20 of 20         20 of 20
   Proved equivalent and redrawn         3, 27, 90, 99    3, 27, 90, 99
   Mutant 27, eleven bench runs          about 56 s       about 174 s
   Mutant 27, proof (processor time)     at least 16.7 s  at least 13.5 s
   Mutant 27, proof (wall clock)         16.7 s           32.9 s
   Bench                                 17 of 17         17 of 17
   ====================================  ===============  ===================

The processor times of the proofs were sampled every 0.2 s from outside the
command, so they are lower bounds. Neither run reproduced the survivor. Run
coverage-2 (commit e63063e) reached 98.0% of lines (833 of 850) and 95.8% of
branches (294 of 307).

The release run's sign-off (signoff-9, commit e245f65) ran its mutants check
while a second ``make signoff`` routed beside it, and the proof of mutant 27
was cut off again:

.. code-block:: text

   survivor 27 (all): rtl/cse_cmd_monitor.sv:128: u_cmd_monitor.write_place[0] stuck at 1 in 'write_place + 6'd1', in the logic of u_cmd_monitor.write_span (Yosys's $add, pin A, bit 0 of 6)
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

Its proof command ran under ``prlimit --cpu=20`` as before, although the
configuration sets ``patience = 4``, so patience does not reach this limit.
The sign-off run of repeat-9, the same commit and design on the same
machine a little later, finished the proof and read 30 of 30. The verdict on
mutant 27 therefore still depends on the load, and this stays open. The
mutants check passes in either case.
