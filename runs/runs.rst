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

.. _Trial placement and transmit lanes: trial_place.rst
.. _Bench and mutants: bench.rst
.. _First clock tree and global route (trial): backend_trial.rst
.. _First full pass to GDS: full_pass.rst
