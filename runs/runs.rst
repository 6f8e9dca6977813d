====
Runs
====

Every run that decided something is listed here, with the commit it ran on.
Timing is at SS 0.63 V 100 C with 5% OCV and the specification's uncertainty.
Before the clock tree the clocks are ideal, so hold figures from placement are
indications only. Area is the standard-cell area without macros and taps.
A dash marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1
   :widths: 12 9 12 10 10 9 8 6 10 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synth-16
     - 11d3053
     - synthesis, 53,741 cells
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - 8,075.5
     - `Trial placement and transmit lanes`_
   * - synth-10
     - a3d5cf3
     - synthesis, 50,024 cells
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - 7,581.2
     - `Trial placement and transmit lanes`_
   * - place-1
     - a3d5cf3 without the lane placement
     - placement
     - -136.7 (tx_clk1)
     - not kept
     - -13.5 (tx_clk1)
     - `-`
     - `-`
     - not kept
     - `Trial placement and transmit lanes`_
   * - place-2
     - a3d5cf3
     - placement
     - -48.1 (core_clk)
     - -1,081.4
     - +4.2
     - 0 (trial global route)
     - `-`
     - 8,632.1
     - `Trial placement and transmit lanes`_
   * - bench-1
     - 5b3f8b2
     - RTL bench, 10 of 10 runs pass
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - mutants-1
     - 5b3f8b2
     - mutants, 26 of 30 and 19 of 20 caught
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - bench-2
     - c104c97
     - RTL bench, 11 of 11 runs pass; mutants 29 of 30 and 20 of 20
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - coverage-1
     - c104c97
     - RTL coverage, 98.0% of lines and 95.8% of branches
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - gatesim-1
     - c104c97 (netlist of a3d5cf3, same RTL)
     - synthesized netlist, 11 of 11 runs pass from three random starts and all ones
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - cts-1
     - a3d5cf3 with the back-end scripts
     - clock tree, stopped in hold repair (RSZ-0060)
     - not kept
     - not kept
     - not kept
     - `-`
     - `-`
     - not kept
     - `First clock tree and global route (trial)`_
   * - cts-2
     - a3d5cf3 with the back-end scripts
     - clock tree and repair
     - -33.1 (core_clk)
     - -2,415
     - -5.4 (tx, SS)
     - `-`
     - `-`
     - `-`
     - `First clock tree and global route (trial)`_
   * - grt-2
     - a3d5cf3 with the back-end scripts
     - global route and repair
     - -18.6 (tx)
     - not kept
     - -7.5 (tx, SS)
     - 0
     - `-`
     - 9,759
     - `First clock tree and global route (trial)`_
   * - place-3
     - 255ce0d
     - placement, identical to place-2
     - -48.1 (core_clk, ideal clocks)
     - -1,081.4
     - +4.2
     - `-`
     - `-`
     - 8,632.1
     - `First full pass to GDS`_
   * - cts-3
     - 255ce0d
     - clock tree and repair
     - -0.1 (flow view)
     - -0.1
     - +6.3
     - `-`
     - `-`
     - `-`
     - `First full pass to GDS`_
   * - grt-3
     - 255ce0d
     - global route and repair
     - +0.2 (flow view)
     - 0.0
     - +9.6
     - 0
     - `-`
     - `-`
     - `First full pass to GDS`_
   * - route-3
     - 255ce0d
     - detailed route, 7 iterations, 72 min
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - `-`
     - `First full pass to GDS`_
   * - final-3
     - 4ee4a67
     - fill, SPEF, GDS
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,588.2
     - `First full pass to GDS`_
   * - signoff-1
     - 4ee4a67 (database of final-3)
     - full sign-off run, FAIL: slack, clocks, electrical
     - -18.3 (tx, SS); -9.3 (core_clk, SS)
     - `-`
     - -8.5 (tx, SS)
     - 0
     - 0
     - 9,588.2
     - `First full pass to GDS`_
   * - eco-1
     - 4900783
     - ECO on final-3, stopped in detailed route (1.13 million markers)
     - not kept
     - not kept
     - not kept
     - `-`
     - not kept
     - `-`
     - `First full pass to GDS`_
   * - signoff-2
     - 4900783 (database of final-3)
     - full sign-off run with the pending rows
     - as signoff-1
     - `-`
     - as signoff-1
     - 0
     - 0
     - 9,588.2
     - `First full pass to GDS`_
   * - grt-rx
     - 10fa5e8 (trial)
     - global route, read-lane trees and chain ends
     - +0.1 (flow view)
     - `-`
     - +10.0
     - 0
     - `-`
     - `-`
     - `Read lanes`_
   * - grt-h3
     - 16424ac (trial)
     - global route, 27 ps setup margin and slew repair
     - +26.4 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Core setup`_
   * - grt-tx2
     - 764e465 with a strap rule (trial, not committed)
     - global route, one strap net per transmit lane
     - -13.8 (tx, SS)
     - `-`
     - -16.6 (tx, SS)
     - 0
     - `-`
     - `-`
     - `Transmit window`_
   * - cts-scan
     - 76467eb (trial, final-3 netlist)
     - clock tree, chains gate by gate
     - +26.4 (flow view)
     - `-`
     - +4.5
     - `-`
     - `-`
     - `-`
     - `Hold buffers`_
   * - eco-2
     - 173b77c (before its last edits)
     - ECO on final-3, stopped by DRT-1231 in detailed route
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `ECO`_
   * - eco-3
     - 173b77c (before the delay-cell bar)
     - ECO on final-3, routed again in full, 0 violations
     - -32.0 (SS)
     - `-`
     - +5.1 (FF)
     - `-`
     - 0
     - `-`
     - `ECO`_
   * - grt-4
     - 764e465
     - global route, stopped before detailed route in favour of run 5
     - +17.9 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Closing run`_
   * - place-5
     - 76467eb
     - placement, chains gate by gate
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Closing run`_
   * - cts-5
     - 76467eb
     - clock tree and repair, 219 hold cells
     - +28.0 (flow view)
     - 0.0
     - +4.6
     - `-`
     - `-`
     - `-`
     - `Closing run`_
   * - grt-5
     - 76467eb
     - global route and repair
     - +27.0 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Closing run`_
   * - route-5
     - 76467eb
     - detailed route, 8 iterations, 83 min
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - `-`
     - `Closing run`_
   * - final-5
     - 76467eb
     - fill, SPEF, GDS
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,088.3
     - `Closing run`_
   * - signoff-3
     - 76467eb (make signoff, clean checkout)
     - full sign-off run, FAIL: stale pending rows, record, outline, shift hold, transmit window
     - -6.4 (tx, SS); core passes
     - `-`
     - -17.7 (tx, SS); -4.1 (shift, FF)
     - 0
     - 0
     - 9,088.3
     - `Closing run`_
   * - signoff-4
     - database of final-5, pending rows and record updated
     - full sign-off run with --record
     - as signoff-3
     - `-`
     - as signoff-3
     - 0
     - 0
     - 9,088.3
     - `Closing run`_
   * - views-5
     - f6bef37 scripts on the database of final-5
     - hand-off views and their check, PASS after the search fix
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Hand-off views`_
   * - grt-5 shift trial
     - 9debe61 scripts on the global route of grt-5
     - shift-mode hold repair of the lane inputs alone, 95 delay cells
     - `-`
     - `-`
     - +0.3 to +9.9 (shift, FF, flow view)
     - 0
     - `-`
     - `-`
     - `Read-lane inputs in shift mode`_
   * - place-6
     - 9debe61
     - placement in the frozen outline
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Outline`_
   * - cts-6
     - 9debe61
     - clock tree and repair, 895 hold cells
     - +26.4 (flow view)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Second closing run`_
   * - grt-6
     - 9debe61
     - global route and repair, then shift-mode hold repair (114 delay cells)
     - +24.4 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Second closing run`_
   * - route-6
     - 9debe61
     - detailed route, 6 iterations, 76 min
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - `-`
     - `Second closing run`_
   * - final-6
     - 9debe61
     - fill, SPEF, GDS
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,134.7
     - `Second closing run`_
   * - signoff-5
     - 9debe61 (make signoff, clean checkout)
     - full sign-off run, FAIL on the record (wire length +2.6%) alone
     - -6.6 (tx, SS); core +0.7
     - `-`
     - -14.4 (tx, SS); shift +2.4 (FF)
     - 0
     - 0
     - 9,134.7
     - `Second closing run`_
   * - signoff-6
     - database of final-6, record renewed
     - full sign-off run with --record, OPEN
     - as signoff-5
     - `-`
     - as signoff-5
     - 0
     - 0
     - 9,134.7
     - `Second closing run`_
   * - views-6
     - 9debe61 scripts on the database of final-6
     - hand-off views and their check, PASS
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Hand-off views`_
   * - place-7
     - 4a159c4
     - placement, identical to place-6
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Second closing run`_
   * - cts-7
     - 4a159c4
     - clock tree and repair, as cts-6 apart from 91 buffer names
     - +26.4 (flow view)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Second closing run`_
   * - grt-7
     - 4a159c4
     - global route and repair, shift-mode hold repair (114 delay cells)
     - +24.4 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Second closing run`_
   * - route-7
     - 4a159c4
     - detailed route, 9 iterations, 77 min
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - `-`
     - `Second closing run`_
   * - final-7
     - 4a159c4
     - fill, SPEF, GDS
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,134.7
     - `Second closing run`_
   * - signoff-7
     - 4a159c4 (make signoff, clean checkout)
     - full sign-off run, OPEN (transmit window only), own checks pass
     - -6.7 (tx, SS); core +5.7
     - `-`
     - -14.4 (tx, SS); shift +1.7 (FF)
     - 0
     - 0
     - 9,134.7
     - `Second closing run`_
   * - views-7
     - 4a159c4 scripts on the database of final-7
     - hand-off views and their check, PASS
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Hand-off views`_
   * - mutants-2
     - e63063e
     - mutants check on an idle machine, 30 of 30 and 20 of 20, mutant 27 proved equivalent
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - mutants-3
     - e63063e
     - mutants check beside 15 busy loops (load 38), verdicts as mutants-2
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - coverage-2
     - e63063e
     - coverage, 98.0% of lines and 95.8% of branches
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Bench and mutants`_
   * - clock-7x, clock-7, clock-7e, clock-7d
     - 4a159c4 and 408f70c, on final-7
     - clock report with its own extraction, with the SPEF, with the extraction read back, and with a SPEF lacking one clock net
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Clock report parasitics`_
   * - views-8
     - e245f65 scripts on the database of final-7
     - standalone SDC views, derated late and early models, netlists; check and views-bad PASS
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Hand-off views`_
   * - cts-r1, cts-r2
     - e63063e and 532ea96, from place-7
     - two tree stages side by side at eight threads, before and after the name-order fix
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - grt-g1, grt-g2
     - 532ea96, from cts-8
     - two global-route steps at one thread, equal databases
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - place-8
     - 532ea96 (make signoff, clean checkout)
     - placement, identical to place-7
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - cts-8
     - 532ea96
     - clock tree and repair, same cells as cts-7
     - +26.4 (flow view)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - grt-8
     - 532ea96
     - global route and repair, shift-mode hold repair (113 delay cells)
     - +27.2 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - route-8
     - 532ea96
     - detailed route, 5 iterations, 66 min
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - `-`
     - `Repeatable flow runs`_
   * - final-8
     - 532ea96
     - fill, SPEF, GDS
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,129.6
     - `Repeatable flow runs`_
   * - signoff-8
     - 532ea96 (make signoff, clean checkout, 2 h 06 min, 25.2 GB)
     - full sign-off run, OPEN (transmit window only), own checks pass
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); shift +4.4 (FF)
     - 0
     - 0
     - 9,129.6
     - `Repeatable flow runs`_
   * - repeat-8
     - 532ea96 (second clean checkout)
     - a second ``make signoff`` beside final-8; equal to it through the tree stage and in the global-route design, later stages not compared
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - final-9
     - e245f65 (make signoff, clean checkout)
     - synthesis to fill, SPEF and GDS, each stage database equal to final-8's where compared; database of release 1.2
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,129.6
     - `Repeatable flow runs`_
   * - signoff-9
     - e245f65 (make signoff, clean checkout, 2 h 20 min, 25.5 GB)
     - full sign-off run, OPEN (transmit window only), own checks pass, every timing, power and layout figure as in signoff-8, mutants 29 of 30 (mutant 27 cut off); the pending rows and the README quote it
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); shift +4.4 (FF)
     - 0
     - 0
     - 9,129.6
     - `Repeatable flow runs`_
   * - repeat-9
     - e245f65 (second clean checkout)
     - a second ``make signoff`` beside final-9; the same DEF, netlist, SPEF and GDS layout at every stage, databases 20 bytes apart from global route on; sign-off figures as signoff-9, mutants 30 of 30
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - checks-bad-9
     - e245f65, on final-9
     - every own check on its broken input, the floorplan check refusing a database outside FLOW_DIR and the clock report a SPEF without one clock net among them; all refused as expected
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Repeatable flow runs`_
   * - views-9
     - e245f65, on final-9
     - make views on final-9 (18 min 35 s), check PASS, views-bad refused all seven broken inputs
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Hand-off views`_
   * - eco-4
     - 0bdb8d6 on the tree database of the release rebuild
     - one-shot ECO, logic stage, plan by random patterns only; equivalence failed at 172 registers
     - +1.3 (new paths, placement)
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-5
     - d16a294 on the same database
     - one-shot ECO, logic stage, reused nets proved; equivalence and frozen pass
     - +3.3 (new paths, placement)
     - `-`
     - +31.8 (FF)
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-6, eco-7
     - d16a294 on a copy of the release database
     - one-shot ECO, trial detailed routes, stopped at 10% and 20% of iteration 0
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-8
     - cfabae9 on the release database
     - one-shot ECO, logic stage done (235 cells), detailed route stopped by DRT-1231
     - +70.4 (new paths, placement)
     - `-`
     - +12.3 (FF)
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - final-10
     - 2408d39 (make signoff, clean checkout)
     - synthesis to fill, SPEF and GDS; DEF, netlist and SPEF of every stage equal to final-9's; the start database of eco-9 to eco-11
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,129.6
     - `One-shot descriptor ECO`_
   * - signoff-10
     - 2408d39 (make signoff, clean checkout, 2 h 17 min with eco-9 stopped, peak 25.2 GB)
     - release sign-off, OPEN (transmit window only), own checks pass, every timing, power and layout figure as in signoff-9, mutants 30 of 30
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); shift +4.4 (FF)
     - 0
     - 0
     - 9,129.6
     - `One-shot descriptor ECO`_
   * - eco-9
     - 2408d39 on final-10 (in the same make signoff)
     - one-shot ECO; pin access inside the incremental global route left 55,079 nets without wires; detailed route stopped by hand
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-10
     - 9a0d30b on final-10
     - one-shot ECO to GDS: 528 nets routed from guides, detailed route 41 min, 0 violations; sign-off FAIL: core setup (new loads on the clear net), nets rerouted 1,100 of at most 600, no record row
     - -122.4 (core, SS)
     - -18,490 (core, SS)
     - -14.5 (tx, SS); core met
     - 0
     - 0
     - 9,156.5
     - `One-shot descriptor ECO`_
   * - eco-11
     - 7fe9275 on final-10
     - one-shot ECO with 23 release nets buffered; route attempt 1 met DRT-1231 on eco-8's pin; attempt 2 (its net rerouted too) stood at 5 violations after six iterations when a session stopped, and run again (per-iteration reports added for that run) ended with 0 in its seventh (56 min); sign-off FAIL: core setup (one far new load on the reset synchroniser's output), nets rerouted 1,136 of at most 600
     - -33.4 (core, SS)
     - -551 (core, SS)
     - -14.5 (tx, SS); core met
     - 0
     - 0
     - 9,158.2
     - `One-shot descriptor ECO`_
   * - final-11
     - abfbe30 (make signoff, clean checkout)
     - stopped in the release's detailed route (second iteration) to give its memory to eco-12; synthesis, floorplan, placement and tree databases equal to final-10's
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-12
     - 614432b on final-10
     - one-shot ECO with 37 release nets buffered (three or more new loads, or one farther than 20 um); route attempt 1 met DRT-1231 on eco-8's pin and stopped by itself after 10 min; attempt 2 killed for memory beside final-11's route, then run again alone: 0 violations in 45 min; sign-off OPEN (transmit window and the goal of rerouted nets, 1,140 of at most 600), core setup met, own checks and eco-views pass; its figures are the cse_eco row of the record
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); core +6.1 (FF)
     - 0
     - 0
     - 9,159.2
     - `One-shot descriptor ECO`_
   * - final-12
     - e6e47fb (make signoff, clean checkout)
     - synthesis to fill, SPEF and GDS, the database of release 1.2 rebuilt for release 1.3: DEF and netlist equal to final-10's, SPEF equal but for its date line
     - `-`
     - `-`
     - `-`
     - 0
     - 0
     - 9,129.6
     - `One-shot descriptor ECO`_
   * - signoff-12
     - e6e47fb (make signoff, clean checkout, 3 h 11 min with eco-13, peak 25.8 GB)
     - release sign-off, OPEN (transmit window only), record of cse compared and equal, own checks pass
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); shift +4.4 (FF)
     - 0
     - 0
     - 9,129.6
     - `One-shot descriptor ECO`_
   * - eco-13
     - e6e47fb on final-12 (in the same make signoff)
     - the ECO of release 1.3: route attempt 1 stopped by itself at DRT-1231 on eco-8's pin after 10 min, attempt 2 routed to 0 violations in 46 min; DEF and netlist equal to eco-12's; sign-off OPEN (transmit window and the goal of rerouted nets, 1,140 of at most 600), 27 checks passed, record of cse_eco compared and equal; eco-check and own checks pass
     - -8.0 (tx, SS); core +1.6
     - `-`
     - -14.5 (tx, SS); core +6.1 (FF)
     - 0
     - 0
     - 9,159.2
     - `One-shot descriptor ECO`_
   * - views-12
     - e6e47fb on final-12
     - ``make views`` (database taken as made), to compare with eco-views-13: check PASS; LEF equal, SDC views differ only in the core_clk reference register
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_
   * - eco-views-13
     - e6e47fb on eco-13
     - ``make eco-views`` (database taken as made): views written and checked, PASS, 14 min 44 s
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `One-shot descriptor ECO`_

   * - tx-breakdown-12
     - 7d94cae scripts on final-12
     - breakdown of every transmit pin by edge and arc at SS and FF, SPEF of the final stage (runs/tx_breakdown.txt)
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - grt-12 lanes
     - 7d94cae scripts on e6e47fb's global route
     - lane table at SS, TT and FF: sum of transmit setup and hold at SS -21.5 and -23.3 ps
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - launch-1
     - 3c85599 with trials/launch_stage.patch (committed in 7d94cae)
     - global route; transmit setup plus hold at SS -17.4 and -18.7 ps, gate not reached
     - +26.6 (flow view)
     - 0.0
     - +5.7
     - 0
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - function-launch
     - 3c85599 with trials/launch_stage.patch
     - bench 17 of 17, mutants 30 of 30 and 20 of 20, coverage 98.0% of lines and 95.8% of branches
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - launch-2
     - 3c85599 with both trial patches, from launch-1's placement
     - global route; transmit setup plus hold at SS -19.6 and -20.2 ps, gate not reached
     - +25.7 (flow view)
     - 0.0
     - +6.4
     - 0
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - launch-gates-1r
     - c243e4e, on launch-1r; repeated by ``make launch-gates`` of the next commit
     - equivalence of the global-route netlist with synthesis (12,544 registers) and gate-level bench on both netlists, PASS
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - launch-1r
     - 7d94cae, ``make launch-trial``
     - global route, lane figures of launch-1 within 0.1 ps
     - +23.0 (flow view)
     - 0.0
     - +9.8
     - 0
     - `-`
     - `-`
     - `Transmit window, fifth attempt`_
   * - bench-old
     - 176b3e8 RTL with the bench of 2e2a4e5
     - bench: resets and window fail (bridge sweep, displaced writes), 16 of 18 runs pass
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - function-17
     - 2e2a4e5
     - bench 18 of 18, mutants 29 of 30 and 18 of 20 (survivors 26, 108, 111), coverage pass
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - function-18
     - fbf5cb7
     - bench 18 of 18, mutants 29 of 30 and 19 of 20 (survivors 26, 111), coverage pass
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - cts-17a
     - 2e2a4e5 sources with the 150 ps pointer bound
     - clock tree and repair; p 196.4 ps at lane 1 (placement parasitics); stopped in global route in favour of the 120 ps bound
     - +25.9 (flow view)
     - 0.0
     - +7.2
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - place-17
     - 1367581 (``make final``, empty build folder)
     - synthesis, 52,240 cells, and placement
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - 8,829.5
     - `Register bridge, displaced writes and pointer bound`_
   * - cts-17
     - 1367581
     - clock tree and repair; pointer path +1.9 ps, p 189.8 ps at lane 1 (placement parasitics)
     - +1.9 (flow view, pointer path)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - grt-17
     - 1367581
     - global route and repair, shift-mode hold repair; core_clk p3_class[0] -12.0 ps, pointer path -0.5 ps (global-route parasitics)
     - -12.0 (flow view)
     - -12.4
     - +10.0
     - 0
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - route-17
     - 1367581
     - detailed route, stopped in its second iteration (5,646 violations after the first); no routed database
     - `-`
     - `-`
     - `-`
     - `-`
     - 5,646 (iteration 1)
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - cts-18a
     - 807269f flow without the leaf moves, on place-17
     - clock tree, SLVT pointer crossing flops, repair
     - +24.2 (flow view)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - grt-18a
     - 807269f flow without the leaf moves
     - global route, two repair rounds; hold repair stopped on a clock leaf routed round an SRAM (121 ps clock-pin slew); stopped before detailed route
     - +24.5 (flow view)
     - 0.0
     - -22.9
     - 0
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - cts-18
     - 807269f, on place-17
     - clock tree, 21 leaf sinks moved to their side of the SRAMs, SLVT pointer crossing flops, repair; pointer path +25.8 ps
     - +24.2 (flow view)
     - 0.0
     - +7.4
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - grt-18
     - 807269f
     - global route, two repair rounds, shift-mode hold repair; core_clk p3_class[0] +21.0 ps, pointer path +24.5 ps, p 167.9 ps at lane 1 (global-route parasitics)
     - +21.0 (flow view)
     - 0.0
     - +10.0
     - 0
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - route-18
     - 807269f
     - detailed route, 5 iterations, 2 h 37 min alone on the machine, peak 26.0 GB; 594,962 um of wire
     - `-`
     - `-`
     - `-`
     - `-`
     - 0
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - final-18
     - 807269f (``make final``; synthesis and placement of final-17, same inputs by content)
     - fill, SPEF, GDS; pointer path +26.4 ps (flow view, both corners loaded); database of release 1.4
     - +6.3 (core_clk, flow view)
     - `-`
     - `-`
     - `-`
     - 0
     - 9,382.5
     - `Register bridge, displaced writes and pointer bound`_
   * - signoff-18
     - 807269f sources, run on final-18 with ``--record`` (21 min, 8.1 GB)
     - full sign-off run, SIGNOFF OPEN (transmit window only), 27 passed; record written; bench 18 of 18, mutants 29 of 30 and 19 of 20, gate-level 24 of 24, equivalence 12,542 registers, DRC, LVS, IR drop pass
     - -4.3 (tx, SS); core +6.3
     - `-`
     - -17.8 (tx, SS); shift +2.0 (FF)
     - 0
     - 0
     - 9,382.5
     - `Register bridge, displaced writes and pointer bound`_
   * - checks-18
     - 807269f sources, on final-18
     - own checks of ``make signoff``: scan shift (16 chains, 12,526 flops) with capture, cell report (SLVT 4.21%), reset simulation, lane table, pointer delay (p 168.6 ps, 8.969 cycles), hold report pass; clock report fails on core_clk skew at SS (84.8 ps, limit 80), FF passes
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - views-18
     - 807269f sources, on final-18
     - make views (29 min 45 s beside the own checks and CI), check PASS: LEF 566 pins, models 2,635 arcs (func) and 2,632 (shift) with 2,520 compared to derated flat timing at SS and FF, SDC views within 0.00 ps of the constraints, netlists 55,921 and 354,512 cells
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Register bridge, displaced writes and pointer bound`_
   * - tree-19
     - 807269f sources, on final-18
     - OpenSTA sessions at SS and FF: core_clk sinks and the buffers above them, then seven buffers moved to LVT one at a time; earliest sink at SS 250.7 to 261.6 ps, skew 84.8 to 73.9 ps; FF hold +2.75 ps kept by leaving macro[5]'s buffer SLVT
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - lanes-19
     - 807269f sources, on final-18
     - transmit pins at SS, TT and FF with each launch cell in LVT, and with device buffer 2 in SLVT (in session: tx_clk latency unchanged; written and timed anew: falling edge 7.7 ps earlier at SS); per-pin plan without the device buffer 0.1 ps short of the listed figures
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - goal-18
     - 6c19d68 configuration, on final-18 (-D layout=build/flow)
     - ``--only frozen,timing,goals``: hold goals fail (hold_slack_ns -0.017846 against -0.0145, TT -0.001823 against 0); frozen stops on a layout compared with itself
     - -4.3 (tx, SS)
     - `-`
     - -17.8 (tx, SS)
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - plan-19
     - 6c19d68
     - make trim-plan (2 min 46 s): 109 cells on 96 of 160 pins, least margin 0.81 ps over the listed figures (predicted SS setup -7.15, hold -13.64 ps)
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - trim-19
     - 6c19d68 swap lists, on final-18
     - make trim (1 min 37 s with the GDS): 118 cells swapped, SPEF equal to final-18's in every R and C; made again at 6c19d68 to the same database, DEF and netlist
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - signoff-19
     - 6c19d68, run on trim-19 with ``--record`` (about 30 min beside the own checks and views)
     - full sign-off run, SIGNOFF OPEN (transmit window only), 28 passed, frozen 25 of 25 and goals 15 of 15; record written; bench 18 of 18, mutants 29 of 30 and 19 of 20, gate-level 24 of 24, equivalence 12,542 registers, DRC, LVS, IR drop pass
     - -7.5 (tx, SS); core +6.3
     - `-`
     - -13.8 (tx, SS); shift +2.0 (FF)
     - 0
     - 0
     - 9,382.5
     - `Trim ECO`_
   * - checks-19
     - 6c19d68, on trim-19
     - own checks of ``make signoff``: clock report pass (core_clk SS 261.6 to 335.5 ps, skew 73.9; FF skew 59.7), scan shift (16 chains, 12,526 flops) with capture (second attempt, 565 s; the first timed out at 600 s under load), cell report (SLVT 4.01%), reset simulation, lane table, pointer delay (p 168.6 ps, 8.969 cycles), hold report (1,361 hold cells) pass
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - views-19
     - 6c19d68, on trim-19
     - make release-views (33 min beside the sign-off and checks), check PASS: models 2,635 arcs (func) and 2,632 (shift) with 2,520 compared to derated flat timing at SS and FF, SDC views within 0.00 ps of the constraints, netlists 55,921 and 354,512 cells
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `Trim ECO`_
   * - release-19
     - 92cf7a0, on trim-19
     - make release-signoff (52 min): signoff run SIGNOFF OPEN (transmit window only), 29 passed with the record against signoff-19; own checks all pass (clock report, scan shift in 557 s, cell report, reset simulation, lane table, pointer delay, hold report, floorplan picture), runs/ files unchanged
     - -7.5 (tx, SS); core +6.3
     - `-`
     - -13.8 (tx, SS); shift +2.0 (FF)
     - 0
     - 0
     - 9,382.5
     - `Trim ECO`_

.. _Trial placement and transmit lanes: trial_place.rst
.. _Bench and mutants: bench.rst
.. _First clock tree and global route (trial): backend_trial.rst
.. _First full pass to GDS: full_pass.rst
.. _Read lanes: read_lanes.rst
.. _Core setup: core_setup.rst
.. _Transmit window: tx_window.rst
.. _Hold buffers: hold_buffers.rst
.. _ECO: eco.rst
.. _Closing run: closing_run.rst
.. _Hand-off views: views.rst
.. _Read-lane inputs in shift mode: shift_hold.rst
.. _Outline: outline.rst
.. _Second closing run: closing_run_2.rst
.. _Repeatable flow runs: repeatability.rst
.. _Clock report parasitics: clock_report.rst
.. _One-shot descriptor ECO: eco_once.rst
.. _Transmit window, fifth attempt: launch_stage.rst
.. _Register bridge, displaced writes and pointer bound: bridge_repair.rst
.. _Trim ECO: trim.rst
