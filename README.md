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

![Floorplan of the routed block](runs/floorplan.png)

Floorplan of the routed block (run final-7): registers coloured by unit, SRAM
macros, the clock root buffers, and the lane pins on the west edge.

## Status

The design is not signed off, and one item is open: the transmit window,
which has missed in four attempts (see Open items). One `make signoff` from a
clean checkout of commit 4a159c4 (runs synth-7 to final-7, sign-off run
signoff-7, 2 h 15 min, peak 26.0 GB) ends SIGNOFF OPEN: every check passes
except the transmit window's slack items, each under its row in
`signoff/pending`, and every own check passes. The second closing run before
it (commit 9debe61, final-6) closed the outline and the hold of the read-lane
inputs in shift mode, and recorded the figures that the record check holds
(signoff-6, `runs/signoff.csv`). Release 1.1 hands final-7 to integration
(tag `v1.1`), with its release note and the integration notes in `doc/`;
release 1.0 (tag `v1.0`) handed off final-5. The figures below come from
final-7 and signoff-7, and every run is listed with its commit in
`runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 50,036 synthesized; 54,176 placed at the end (taps, tree, repair) | signoff-7 |
| Throughput | 1000 half-bursts per 1000 cycles | 1000 | signoff-7, workload |
| Read to transmit latency | 9 core cycles at most, over a full cycle of drift | 3.64 to 5.70 cycles (RTL, zero delay) | signoff-7, drift |
| rx_clk drift of a full cycle | no burst lost | no burst lost, each lane both ways, RTL and both netlists | signoff-7, drift and gatesim |
| Setup at SS, routed | met in both modes | core_clk +5.7 ps; transmit pins -6.7 ps (SS), -2.7 ps (TT), -2.7 ps (FF); shift +644.9 ps | signoff-7 |
| Hold at SS and FF | met | transmit pins -14.4 ps (SS), met at TT and FF; every other path met, worst +1.7 ps (read-lane input, shift, FF) | signoff-7 |
| Transmit pins | within ±40 ps of tx_clk, both corners | missed at SS and FF, per device in `runs/lane_pins.rst` | signoff-7, final-7 lane table |
| Read lanes | valid 170 ps either side of each rx_clk edge | setup +67.4 ps, hold +62.2 ps worst at SS | final-7, lane table |
| core_clk tree | insertion 350 ps, skew 80 ps at most | SS 304.3 ps and 61.4 ps, FF 208.3 ps and 52.8 ps | final-7, clock report |
| rx_clk trees | insertion 150 ps, skew 30 ps at most | SS 136.8 and 132.2 ps, skew 16.0 and 13.9 ps; FF 86.4 and 83.8 ps, 16.1 and 11.9 ps | final-7, clock report |
| Port registers | within 50 ps of their clock's mean | 40.9 ps worst (core_clk, SS) | signoff-7 |
| Clock-pin slew at TT | 60 ps at most | 51.7 ps | signoff-7 |
| Signal slew, capacitance, fanout | Liberty's limits | met at every corner | signoff-7 |
| SLVT share | 28% of cells at most | 3.78% | final-7, cell report |
| Outline | die 27,130 um² (frozen) | 27,130.0 um² (201.366 x 134.730 um) | signoff-7 |
| Utilisation | 53% at the start | 52.9% synthesized, 57.4% placed, 59.4% final (cells, taps and macros over the core) | place-7, signoff-7 |
| Static IR drop | 3% per rail | 1.20% (8.4 mV) VDD, 0.97% VSS at 98.2 mW, fed over the 19 M7 pin shapes of each rail; macro power as the specification states it | signoff-7 |
| DRC and LVS | clean | DRC: no marker beyond the 15 rules that stock blocks break, on the 59 of 294 windows that the deck ran on. LVS: metal and vias traced to the cell pins (the kit has no LVS deck), macros as their LEF pins | signoff-7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-7 |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.8% of branches | signoff-7 |
| Gate-level simulation | every run from random starts and all ones | synthesized and final netlists, all runs pass | signoff-7 |
| Equivalence | final netlist to synthesis | 12,227 of 12,227 registers | signoff-7 |

The first full pass (final-3, signoff-1 and signoff-2, commit 4900783), the
first closing run (final-5, signoff-3 and signoff-4, commit 76467eb, the
database of release 1.0), the second (final-6, signoff-5 and signoff-6,
commit 9debe61) and every run between are in `runs/runs.rst`.
Against the first full pass the closing runs removed the misses of core
setup, signal slew, clock-pin slew, port skew, rx_clk1 insertion, the
outline and the shift-mode hold of the read-lane inputs, and cut the hold
cells from 5,892 to 1,289.

## RTL freeze

The RTL was frozen at commit a3d5cf3. One change followed, for a failing
sign-off report: the rising-edge process of the transmit lane is kept
(commit 764e465), because synthesis merged the forwarded clock's rising flop
with its helper and the merged flop launched tx_clk in the failing window
paths. The frozen outline is:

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
simulation, four-state reset simulation and cell report), `make checks-bad`
(each own check, the bench's lane start count and the hold report shown
rejecting a broken input), and `make cts route final eco` for the back end.
`make signoff` rebuilds the level from a clean checkout to GDS, runs
`signoff run signoff/cse.toml` in full, and then the project's own checks on
the final database: the scan shift simulation with its capture comparison,
the cell report (SLVT share and utilisation), the four-state reset
simulation, the clock report (insertion and skew at SS and FF), the lane
table (`runs/lane_pins.rst`), the hold report (hold cells by mode and path
class) and the floorplan picture (`runs/floorplan.png`). `make views` writes
the hand-off views of the final database into `build/views/` (GDS, netlist,
SPEF for SS and FF, SDC for func and shift, abstract LEF, Liberty models at SS
and FF in both modes) and checks them against the database and flat timing;
`make views-bad` shows that check failing on a moved pin and a changed arc.
`make final-picture` draws the routed wires from the GDS. The back-end stages
run at eight threads and detailed routing peaks near 26 GB. `build/` holds
every result and is rebuilt from the committed files.

The ECO stage (`make eco`) repairs the routed database and routes it again in
full from its guides (about as long as the main detailed route). It routed
the first full pass's database to no violation (run eco-3). `make signoff`
does not apply it, since the closing run left nothing that it repairs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and models of the three macros |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow library, and the block's setup, floorplan, power grid, transmit lane and clock files in flow/cse/ |
| scripts/ | floorplan check, scan shift simulation, reset simulation, cell report, clock report, lane table, hold report, view check, layout pictures |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, design review, integration notes and release notes |
| runs/ | run table, run records, layout picture and report excerpts |
| tests/cases/ | broken inputs that show each project check failing |

## Open items

The miss below stands in `signoff/pending` with its figures.

- The transmit window (signoff-7: setup -6.7 ps at SS, -2.7 ps at TT, -2.7 ps
  at FF; hold -14.4 ps at SS). Four attempts are recorded. The 5% derate on
  the launch path after the lane buffer, the XNOR's arc asymmetry and the
  device buffers take more than the 42 ps that the window leaves after
  uncertainty.

Noticed and not yet acted on:

- The DRC deck samples 59 of 294 windows, and the kit has no LVS deck, so lvs
  traces metal only. The macros are LEF black boxes, and their power is the
  specification's estimate.
- The clock report gave wrong clock arrivals when it extracted parasitics
  itself from the routed database, and now reads the final stage's SPEF. The
  cause of the difference was not found.
- The timing models give tx_clk0 and tx_clk1 arcs from themselves instead of
  from core_clk, so a top cannot time the transmit window through them (see
  the integration notes).
- `flow/load.tcl` writes to `build/flow` whatever FLOW_DIR says when a stage
  does not source `flow/corners.tcl`, as placement does.
- The shift-mode hold repair of the read-lane inputs takes the slowest delay
  cells, which cost the read lanes about 68 ps of functional setup margin at
  SS (67.4 ps are left). Its worst input, rx_data0[57], got no cell because
  its global-route estimate was above the 10 ps margin, and kept 1.7 ps at FF
  in final-7 (3.2 ps in final-6).
- Two clean runs of the same flow (final-6 and final-7) placed every cell
  alike, but the tree stage named 91 buffers and their nets with numbers one
  apart, so the nets reached detailed routing in another order and the
  routes differ. The cause of the numbering was not traced. Core setup at SS
  came out +0.7 ps in final-6 and +5.7 ps in final-7, and the read-lane input
  hold at FF +3.2 and +1.7 ps. Figures with less slack than that spread can
  go either way from run to run.
- 518 hold cells remain on scan links between leaf buffers under one clock
  gate. The tree stage added 895 hold cells in final-6 and final-7 against
  219 in final-5, from the same scripts.
- The ECO stage's last change (delay cells barred from repair_design) has not
  been routed.
