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
