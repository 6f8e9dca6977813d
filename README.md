# ROTANEV-CSE

ROTANEV-CSE is the chipkill stress engine for one DDR5 subchannel of a
memory-module reliability tester. It receives every snooped BL16 burst from the
interposer PHY on two forwarded-clock read lanes, passes it to two
forwarded-clock transmit lanes within nine core cycles, and corrupts reads that
match one of its fault descriptors on the way. Beside that path it predicts
what the host's RS(10,8) chipkill decoder will make of every codeword, keeps
the host's per-region correction counts and erasure marks, checks scrub,
sparing and poison writes against a shadow window, and logs an outcome record
for each burst of interest. It handles one half-burst (320 bits) per core
cycle and never stalls.

The block is one flat level, top module `cse`, in ASAP7 at 1.0 GHz, with about
50,000 cells and 11 SRAM macros. The specification, the interface and the
design review are in `doc/` (reStructuredText).

![Placed layout](runs/place_layout.png)

Placed design (run place-2): shadow macros east in two rows of four, mark
table macros in the middle, log macro north, lanes on the west edge.

## Status

The design is not signed off. It has been placed, and a trial clock tree and
global route have run on that placement. Detailed routing, GDS and the full
sign-off run are the open work. The figures
below come from the runs listed in `runs/runs.rst`, and the commit of each run
is given there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 53,741 at first synthesis (16 descriptors), 50,024 with FAULT_DESCRIPTORS = 10 | synth-16, synth-10 |
| Throughput | 1000 half-bursts per 1000 cycles | 1000 | bench-2, workload |
| Read to transmit latency | 9 core cycles at most, over a full cycle of drift | 3.64 to 5.70 cycles (RTL, zero delay) | bench-2, drift |
| rx_clk drift of a full cycle | no burst lost | no burst lost, each lane both ways | bench-2, drift |
| Setup at SS, placed | within 50 ps of the period | -48.1 ps (core_clk), tx lanes -7.0 and -7.2 ps, ideal clocks | place-2 |
| Hold at SS and FF | met | after global route: transmit lanes -7.5 ps (SS), +9.0 ps worst at FF | grt-2 |
| Transmit pins | within ±40 ps of tx_clk, both corners | after global route: setup -18.6 ps (SS), -7.8 ps (FF) | grt-2 |
| Read lanes | valid 170 ps either side of each rx_clk edge | +43.8 and +56.4 ps setup at placement, ideal clocks | place-2 |
| core_clk tree | insertion 350 ps, skew 80 ps at most | SS 359.5 ps and 69.6 ps, FF 218 ps and 36.7 ps | cts-2 |
| rx_clk trees | insertion 150 ps, skew 30 ps at most | SS 166.3 and 175.2 ps, skew 10.4 and 11.2 ps; FF within | cts-2 |
| SLVT share | 28% of cells at most | 1.3% placed | place-2 |
| Utilisation | 53% at the start | 52.99% at floorplan, 57.50% placed | place-2 |
| Static IR drop | 3% per rail | not run yet | |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | bench-2 |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.8% of branches | coverage-1 |
| Gate-level simulation | every run from random starts and all ones | synthesized netlist: 11 of 11 runs pass from three random starts and all ones; final netlist not yet | gatesim-1 |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off and is not part of this repository, and Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/cse.toml` signs the
design off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, side by side:

- `signoff run signoff/cse.toml --only lock,design,bench,mutants,coverage`, the
  bench on the RTL, the mutant check and coverage;
- `make flow-ci`, which synthesises, floorplans and places the block from a
  clean build (failing on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply), checks the placed design
  against the floorplan and scan targets with `scripts/check_floorplan.tcl`,
  and runs `signoff run --early` on the placed database.

Other targets: `make bench`, `make mutants`, `make coverage`, `make place`,
`make picture` (the layout picture), `make checks` (scan shift simulation,
four-state reset simulation and cell report, each with a `-bad` target that
shows it rejecting a broken input), and `make cts route final eco` for the back
end. `build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and models of the three macros |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow library, and the block's setup, floorplan, power grid, transmit lane and clock files in flow/cse/ |
| scripts/ | floorplan check, scan shift simulation, reset simulation, cell report, clock report, layout picture |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface and design review |
| runs/ | run table, run records, layout picture and report excerpts |
| tests/cases/ | broken inputs that show each project check failing |

## Open items

- Detailed routing, fill, GDS, the ECO stage and the full sign-off run in both
  modes (`make signoff`) have not run to completion.
- The transmit-lane window. After global route the sum of setup and hold slack
  on the worst edge is -21 ps at SS, so moving the clock cannot close it. The
  rising and falling delays of the launch flop's output and of the XOR differ
  by about 35 ps at SS.
- Clock insertion at SS: core_clk 359.5 ps against 350, rx_clk0 166.3 ps and
  rx_clk1 175.2 ps against 150. The latest rx_clk sinks are the FIFO entries,
  which are spread over 65 um.
- Constraints: in functional mode the paths from scan_in to each chain's first
  flop are timed at 1 GHz, and in shift mode the 1 ns bound from cfg_rst_n
  reaches cfg_ack through the test-mode reset bypass.
- Synthesis merges each transmit lane's rising clock flop with its helper flop.
- One surviving mutant (it bypasses lane 0's reset synchroniser, which only
  moves the lane's start and which training absorbs) has no test at the ports
  yet.
- The per-lane pin table and IR drop have not been run.
