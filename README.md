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

![Routed layout](runs/final_layout.png)

Routed design (run final-3), routing metals M2 to M7: shadow macros east in
two rows of four, mark table macros in the middle, log macro north, lanes on
the west edge.

## Status

The design is not signed off. The first full pass reached a routed, filled
GDS of the whole block (run final-3, flow files of commit 4ee4a67), and
`signoff run signoff/cse.toml` on it (run signoff-1, recorded in
`runs/signoff.csv`) passed 25 checks, among them drc, lvs, routing, gatesim
on the final netlist, equiv, rtl, crossings, power and ir, and failed slack,
clocks and electrical. Every failing item stands in `signoff/pending` with its
figure, and the run with that list (signoff-2, commit 4900783, same database)
ends SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open. The figures below come from the runs listed in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 50,013 synthesized; 58,645 placed at the end (taps, tree, repair) | signoff-1 |
| Throughput | 1000 half-bursts per 1000 cycles | 1000 | signoff-1, workload |
| Read to transmit latency | 9 core cycles at most, over a full cycle of drift | 3.64 to 5.70 cycles (RTL, zero delay) | signoff-1, drift |
| rx_clk drift of a full cycle | no burst lost | no burst lost, each lane both ways | signoff-1, drift |
| Setup at SS, routed | met in both modes | core_clk -9.3 ps on 6 endpoints; transmit pins -18.3 ps (SS), -7.7 ps (FF); shift +696.6 ps | signoff-1 |
| Hold at SS and FF | met | transmit pins -8.5 ps (SS); every other path met, worst +3.4 ps (shift, FF) | signoff-1 |
| Transmit pins | within ±40 ps of tx_clk, both corners | missed at both corners, per device in `runs/lane_pins.rst` | signoff-1, final-3 lane table |
| Read lanes | valid 170 ps either side of each rx_clk edge | setup +131.5 ps, hold +47.6 ps worst at SS | final-3, lane table |
| core_clk tree | insertion 350 ps, skew 80 ps at most | SS 316.3 ps and 63.6 ps, FF 214.9 ps and 48.2 ps | final-3, clock report |
| rx_clk trees | insertion 150 ps, skew 30 ps at most | SS 145.3 and 155.4 ps, skew 12.2 and 12.7 ps; FF 94.5 and 101.1 ps, 10.9 and 11.1 ps | final-3, clock report |
| SLVT share | 28% of cells at most | 3.38% (1,982 of 58,645) | final-3, cell report |
| Utilisation | 53% at the start | 52.99% at floorplan, 57.50% placed, 61.1% final (cells, taps and macros over the core) | place-3, signoff-1 |
| Static IR drop | 3% per rail | 1.20% (8.4 mV) at 98.2 mW, fed over the 19 M7 pin shapes of each rail; macro power as the specification states it | signoff-1 |
| DRC and LVS | clean | DRC: no marker beyond the 17 rules that stock blocks break, on the 59 of 294 windows that the deck ran on. LVS: metal and vias traced to the cell pins (the kit has no LVS deck), macros as their LEF pins | signoff-1, signoff-2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff-1 |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.8% of branches | signoff-1 |
| Gate-level simulation | every run from random starts and all ones | synthesized and final netlists, all runs pass | signoff-1 |

## RTL freeze

The RTL is frozen at commit a3d5cf3, the RTL of every run above. A later RTL
change needs a reason from a report, a review or a failing test. At 53%
utilisation and an aspect ratio of 1.5:1 the outline is:

| Outline | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Core | 199.206 | 132.570 | 26,408.7 |
| Die | 201.366 | 134.730 | 27,130.0 |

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
`make picture` (the placed layout picture), `make checks` (scan shift
simulation, four-state reset simulation and cell report, each with a `-bad`
target that shows it rejecting a broken input), and `make cts route final eco`
for the back end. `make signoff` rebuilds the level from a clean checkout to
GDS, runs `signoff run signoff/cse.toml` in full, and then the project's own
checks on the final database: the scan shift simulation with its capture
comparison, the cell report (SLVT share and utilisation), the four-state reset
simulation, the clock report (insertion and skew at SS and FF) and the lane
table (`runs/lane_pins.rst`). `make final-picture` draws `runs/final_layout.png`
from the GDS. The back-end stages run at eight threads and detailed routing
peaks near 26 GB. `build/` holds every result and is rebuilt from the committed
files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and models of the three macros |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow library, and the block's setup, floorplan, power grid, transmit lane and clock files in flow/cse/ |
| scripts/ | floorplan check, scan shift simulation, reset simulation, cell report, clock report, lane table, layout pictures |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface and design review |
| runs/ | run table, run records, layout picture and report excerpts |
| tests/cases/ | broken inputs that show each project check failing |

## Open items

Each miss below stands in `signoff/pending` with its figure.

- The transmit-lane window (signoff-1: setup -18.3 ps at SS and -7.7 ps at FF,
  hold -8.5 ps at SS). The rising and falling arcs of the launch XOR and flop,
  the device buffers and the 5% derate take more than the 42 ps that the
  window leaves after uncertainty. Three attempts are recorded. The best one
  (cell balance of the launch path, not taken into the flow) still missed by
  up to 9 ps at SS.
- The ECO stage (`make eco`) repairs the remaining setup, slew, clock-slew and
  port-skew misses on the routed database, but its detailed route diverges, so
  those four items stay open.
- rx_clk1 insertion at SS, 155.4 ps against 150 (own clock report). The FIFO
  entry gates sit far from the buffers that they drive.
- Synthesis merges each transmit lane's rising clock flop with its helper
  flop.
- One surviving mutant (it bypasses lane 0's reset synchroniser, which only
  moves the lane's start and which training absorbs) has no test at the ports
  yet.
