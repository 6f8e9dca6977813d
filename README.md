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

Floorplan of the routed block (run trim-19): registers coloured by unit, SRAM
macros, the clock root buffers, and the lane pins on the west edge.

## Status

The design is not signed off. Release 1.5 (tag `v1.5`,
`doc/release-1.5.rst`) is the current hand-off: the layout of release 1.4
(final-18) with the trim ECO (trim-19, see Release 1.5 below), which moves
118 cells between threshold-voltage flavours of the same footprint and
pins, so that no cell moves and no wire changes. `make final` built
final-18 from the sources of commit 807269f (runs cts-18 to final-18), and
`make trim` made trim-19 from it with the swap lists of commit 6c19d68.
The sign-off command then ran on trim-19 with `--record` (signoff-19), the
own checks of `make signoff` after it, and `make release-views` wrote the
views (views-19); `make release-signoff` ran the sign-off command and the
own checks again at commit 92cf7a0 (release-19), where the record check
passes too. The sign-off ends SIGNOFF OPEN: 28 checks pass, among
them the frozen layout and the ECO's goals, equivalence of the final
netlist to synthesis, gate-level simulation of all twelve runs on both
netlists, the bench, mutants, coverage, DRC, LVS and IR drop, and only the
transmit window's slack items fail, each under its row in
`signoff/pending` and within the figures listed for it. Every own check
passes. The figures below come from trim-19 and signoff-19, and every run
is listed with its commit in `runs/runs.rst`.

Release 1.4 (tag `v1.4`) handed off final-18 without the trim. Releases 1.3 to 1.0 (tags `v1.3` to `v1.0`) handed off eco-13, final-9,
final-7 and final-5. Release 1.3 made the one-shot descriptors as an ECO on
release 1.2's database. Its patch, planner, scripts, make rules and sign-off
configuration (`eco/`, `eco.mk`, `signoff/cse_eco.toml`) stay in the tree,
outside the build and CI, and run at commit c469680, where the RTL is
release 1.2's. The run records of every release are in `runs/`. The flow
of release 1.2 repeated at eight threads: a second clean run of the same
commit (repeat-9) wrote the same DEF, netlist, SPEF and GDS layout at every
stage (`runs/repeatability.rst`). Run 18 has not been repeated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 51,617 synthesized; 55,910 placed at the end (taps, tree, repair) | signoff-19 |
| Throughput | 1000 half-bursts per 1000 cycles | 1000 | signoff-19, workload |
| Read to transmit latency | 9 core cycles at most, over a full cycle of drift | 3.64 to 5.70 cycles (RTL, zero delay); worst case 8.8 cycles plus p, 8.969 cycles with p of trim-19 | signoff-19, drift |
| Lane pointer delay p | 0.2 cycle at most (Latency budget) | lane 0 140.0 ps, lane 1 168.6 ps at SS; worst case 8.969 cycles | trim-19, pointer delay |
| rx_clk drift of a full cycle | no burst lost | no burst lost, each lane both ways, RTL and both netlists | signoff-19, drift and gatesim |
| Setup at SS, routed | met in both modes | core_clk +6.3 ps; transmit pins -7.5 ps (SS), -3.1 ps (TT), -1.9 ps (FF), within the -8.0, -3.8 and -2.5 ps listed for the miss; shift +612.7 ps | signoff-19 |
| Hold at SS and FF | met | transmit pins -13.8 ps (SS), within the -14.5 ps listed for the miss, +1.2 ps (TT), +8.3 ps (FF); every other path met, worst +2.0 ps (read-lane input, shift, FF) and +2.7 ps (functional, FF) | signoff-19 |
| Transmit pins | within ±40 ps of tx_clk, both corners | missed at SS, TT and FF by setup and at SS by hold, per device in `runs/lane_pins.rst` | signoff-19, trim-19 lane table |
| Read lanes | valid 170 ps either side of each rx_clk edge | setup +68.4 ps, hold +57.8 ps worst at SS | trim-19, lane table |
| core_clk tree | insertion 350 ps, skew 80 ps at most | SS 261.6 to 335.5 ps, skew 73.9 ps; FF 169.0 to 228.7 ps, skew 59.7 ps | trim-19, clock report |
| rx_clk trees | insertion 150 ps, skew 30 ps at most | SS 138.4 and 130.4 ps, skew 12.6 and 12.2 ps; FF 88.9 and 82.1 ps, 11.8 and 10.3 ps | trim-19, clock report |
| Port registers | within 50 ps of their clock's mean | 38.6 ps worst (core_clk, SS) | signoff-19 |
| Clock-pin slew at TT | 60 ps at most | 53.3 ps | signoff-19 |
| Signal slew, capacitance, fanout | Liberty's limits | met at every corner | signoff-19 |
| SLVT share | 28% of cells at most | 4.01% | trim-19, cell report |
| Outline | die 27,130 um² (frozen) | 27,130.0 um² (201.366 x 134.730 um) | signoff-19 |
| Utilisation | 53% at the start | 53.72% synthesized (the floorplan check allows 55% in the frozen outline), 60.34% final (cells, taps and macros over the core) | place-17, signoff-19 |
| Static IR drop | 3% per rail | 1.20% (8.4 mV) VDD, 0.97% VSS at 99.2 mW, fed over the 19 M7 pin shapes of each rail; macro power as the specification states it | signoff-19 |
| DRC and LVS | clean | DRC: no marker beyond the 16 rules that stock blocks break, on the 59 of 294 windows that the deck ran on. LVS: metal and vias traced to the cell pins (the kit has no LVS deck), macros as their LEF pins | signoff-19 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 19 of 20 (survivors listed in Open items) | signoff-19 |
| Coverage | 90% of lines and branches | 97.9% of lines, 95.8% of branches | signoff-19 |
| Gate-level simulation | every run from random starts and all ones | synthesized and final netlists, all twelve runs pass | signoff-19 |
| Equivalence | final netlist to synthesis | 12,542 of 12,542 registers, 260 outputs and 1,036 macro inputs | signoff-19 |

The first full pass (final-3, signoff-1 and signoff-2, commit 4900783), the
closing runs (final-5 to final-12, the databases of releases 1.0 to 1.3
among them), the layout runs of release 1.4 (final-17 and final-18), the
trim ECO of release 1.5 (trim-19) and every run between are in
`runs/runs.rst`. Against the
first full pass the closing runs removed the misses of core setup, signal
slew, clock-pin slew, port skew, rx_clk1 insertion, the outline and the
shift-mode hold of the read-lane inputs, and cut the hold cells from 5,892 to
1,251. At each release the pending rows and this table take the figures of
the release run.

## Release 1.5

Release 1.5 keeps the RTL, constraints and layout of release 1.4 and adds
the trim ECO (`runs/trim.rst`), which mends two figures of final-18:

- core_clk skew at SS: the seven core_clk buffers of
  `eco/trim_clock.swaps` move to LVT and delay the earliest sinks (the
  write checker's shadow SRAMs and the registers behind the fault
  injector's and command monitor's clock gates). The clock report reads
  73.9 ps at SS and 59.7 ps at FF, where final-18 read 84.8 and 64.6 ps.
- transmit hold: each lane's device buffer 2, which clocks the forwarded
  clock's falling flop, moves to SLVT, and 109 launch cells of 96 data pins
  move to LVT (`eco/trim_lanes.swaps`). Hold at SS is -13.8 ps and met at
  TT and FF, where final-18 read -17.8 ps at SS and -1.8 ps at TT; setup
  is -7.5, -3.1 and -1.9 ps at SS, TT and FF.

No cell moves and no wire changes: the sign-off command's frozen check
holds every port, pin, cell place and routing layer of final-18, and the
extraction equals final-18's in every resistance and capacitance.

## Release 1.4

The RTL, model and bench carry the one-shot descriptors in the sources
(commit 176b3e8), and three repairs (commits 2e2a4e5 and 1367581,
`runs/bridge_repair.rst`):

- A register transfer open when core_rst_n falls is carried out once after
  the core leaves reset and acknowledged once, and the bridge never starts
  a transfer from a request that it has acknowledged. Release 1.3
  acknowledged such a transfer on its answer from before the reset and could
  start a transfer that nobody presented.
- A write that falls before a write that a read displaced is kept and
  checked. Release 1.3 dropped it and counted it as a collision.
- The constraints bound the lane write pointers' path to their first
  synchroniser stage to 120 ps, which with the core_clk tree's skew limit
  of 80 ps keeps the pointer delay p, which adds to the read-to-transmit
  latency, within the 0.2 cycle that the nine-cycle budget leaves (`make
  pointer-delay` measures it).

The bench shows both faults on the RTL of release 1.3 (run bench-old: the
resets and window runs fail) and passes on the mended RTL with mutants and
coverage (function-18). `make ci` and `make signoff` build these sources.
The flow after placement changed for the layout (commit 807269f): the
pointer crossing flops are SLVT, leaf clock sinks stay on their side of the
SRAMs, and timing and nets are repaired in two rounds at global route.

## RTL freeze

The RTL was frozen at commit a3d5cf3. One change followed, for a failing
sign-off report: the rising-edge process of the transmit lane is kept
(commit 764e465), because synthesis merged the forwarded clock's rising flop
with its helper and the merged flop launched tx_clk in the failing window
paths. Release 1.4 changed the RTL again (see above). The outline stays
frozen:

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
(each own check, the bench's lane start count, the hold report, the floorplan
check, the clock report and the transmit breakdown shown rejecting a broken
input), and `make cts route final eco` for the back end. `make pointer-delay`
reports p, the delay of each lane's write pointer into its first synchroniser
stage plus the lateness of the C0 clock against that stage, on the final
database at SS (`runs/pointer_delay.txt`). `make tx-breakdown`
writes the arc-by-arc breakdown of every transmit pin on the final database
(`runs/tx_breakdown.txt`). `make launch-trial` applies `trials/launch_stage.patch`
(and `trials/launch_groups.patch` with `LAUNCH_TRIAL=2`) to a copy in
`build/launch/src`, takes it to global route and writes the lane table at SS,
TT and FF and the breakdown there, `make launch-function` runs the bench,
mutants and coverage on that copy, `make launch-gates` the equivalence check
and the gate-level bench on its global-route netlist, and `make launch-cells` ranks the launch
cells by the window that their arcs leave (`scripts/launch_cells.py`).
`make signoff` rebuilds the level from a clean checkout to GDS, makes the
trim ECO (`make trim`, below), runs `signoff run signoff/cse.toml` in full
on the release database (`build/trim`), and then the project's own checks
on it, every one of them even after one fails: the scan shift simulation with its capture comparison,
the cell report (SLVT share and utilisation), the four-state reset
simulation, the clock report (insertion and skew at SS and FF), the lane
table (`runs/lane_pins.rst`), the pointer delay, the hold report (hold cells
by mode and path class) and the floorplan picture (`runs/floorplan.png`).
`make release-views` writes
the hand-off views of the release database into `build/views/` (`make views`
does so for the database of `make final`) (GDS, a timing
and simulation netlist without physical-only cells and an LVS netlist with
them, SPEF for SS and FF, SDC for func and shift that read without the
sign-off command's helper, abstract LEF, and derated late and early Liberty
models at SS and FF in both modes, with core_clk arcs to tx_clk0 and tx_clk1)
and checks them against the database and derated flat timing;
`make views-bad` shows that check failing on seven broken inputs, one of each
kind.
`make final-picture` draws the routed wires from the GDS. The back-end stages
run at eight threads and detailed routing peaks near 26 GB. `build/` holds
every result and is rebuilt from the committed files.

`make trim` is the trim ECO of release 1.5 (`trim.mk`, `runs/trim.rst`):
`eco/trim.tcl` copies the database of `make final`, swaps the cells of
`eco/trim_clock.swaps` and `eco/trim_lanes.swaps` between threshold-voltage
flavours of the same footprint and pins, and writes the final stage's
database, DEF, netlist, SPEF and GDS into `build/trim`. `signoff/cse.toml`
judges that folder, with a `[frozen]` table that holds every port, pin,
cell place and wire of the database of `make final` and the ECO's own
targets as goals; `-D layout=build/flow` makes it judge the database of
`make final` instead, where the frozen check stops and the ECO's counts go
unmeasured. `make trim-plan` writes `eco/trim_lanes.swaps`: it
times every transmit data pin with its launch cells as built and in LVT at
SS, TT and FF (`eco/trim_measure.tcl`) and picks each pin's cells
(`eco/trim_plan.py`); the list is committed and must be planned again after
any new `make final`. `make trim-bad` and `make trim-plan-bad` (in `make
checks-bad`) show the ECO refusing a swap list whose old master is wrong
and the plan refusing a cut measurement log.

The targets of the one-shot ECO of release 1.3 are in `eco.mk`, which the
Makefile no longer includes. They run at commit c469680.

The repair stage (`make eco`) repairs the routed database and routes it again in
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
| scripts/ | floorplan check, scan shift simulation, reset simulation, cell report, clock report, lane table, transmit breakdown, pointer delay, launch cell study, hold report, view check, layout pictures |
| signoff/ | sign-off configuration of the release database, the ECO configuration of release 1.3 (run at c469680), and the specification's locked limits |
| doc/ | specification, interface, design review, integration notes and release notes |
| runs/ | run table, run records, layout picture and report excerpts |
| eco/ | the trim ECO of release 1.5 (`trim.tcl`, its swap lists, measurement and planner, run by `trim.mk`), and the one-shot descriptor ECO of release 1.3: patch to that release's RTL, model and bench, its design file, planner and script, run at c469680 with `eco.mk` |
| trials/ | patches tried on a copy of the release sources, with the trial that `make launch-trial` runs |
| tests/cases/ | broken inputs that show each project check failing |

## Open items

The first item below stands in `signoff/pending` with its figures. The
others fail no check of the sign-off command and have no pending row.

- The transmit window (signoff-19: setup -7.5 ps at SS, -3.1 ps at TT and
  -1.9 ps at FF, hold -13.8 ps at SS, met at TT and FF). These stay within
  the figures listed for the miss in release 1.2 (signoff-9: setup -8.0,
  -3.8 and -2.5 ps, hold -14.5 ps at SS), which goals of
  `signoff/cse.toml` hold. The trim ECO centred each pin within that
  window and closed none of it. Five attempts to close it are recorded,
  all on the layout of release 1.2. The fifth
  (`runs/launch_stage.rst`) replaced the XOR join with twin flops and an
  AOI22, whose arcs do not depend on the data, and gained 4 to 5 ps of the
  sum of setup and hold at SS at global route (-17.4 and -18.7 ps in run
  launch-1), short of the +6 ps set as the gate for routing. What remains
  is the 5% derate of the launch path after the lane buffer (27 ps at SS)
  and the timer's spread between the latest and the earliest delay of the
  same pins (23 ps, from the cells' capacitance ranges and conditional
  arcs), which together exceed the 42 ps that the window leaves after
  uncertainty. The change is kept as a trial patch
  (`trials/launch_stage.patch`) and is not part of the release sources.

- Two mutants of the draw survive, and both change no reachable output
  (`runs/bridge_repair.rst`): a stuck bit on one unrolled copy of the write
  span's upper bound (j = 47), whose comparison never changes for any write
  place from 2 to 61, and a capture of cfg_write into the bridge's
  hold_write in every idle cycle, which is read only while a request is
  up. The sign-off command's proof did not decide either within its limit.
  Both were reasoned, and the first also simulated with every copy stuck
  (caught), not proved. The mutant item of earlier releases (mutant 27 of
  their draw, cut off by the proof's processor limit) belongs to the old
  draw.
- The mutant simulation does not see the falling edge of a synchroniser's
  asynchronous clear once a mutant site sits on it, which made the run
  with no mutant on fail. cse_reset_sync is therefore simulated as written
  and carries no mutant (`signoff/cse.toml`, `[[mutants.keep]]`).

- The one-shot ECO of release 1.3 was left open on its own goal of at most
  600 rerouted nets (1,140 in eco-13) and its own aim that no item read worse
  than in release 1.2 (thirteen met items 0.004 to 0.41 ps worse), in
  `runs/eco_once.rst`. Release 1.4 lays the change out anew, so those items
  no longer apply and their pending rows are gone.

Noticed and not yet acted on:

- The trim ECO's per-pin plan adds the measured changes of two launch cells
  of a pin, and the sign-off figures came out 0.2 to 0.3 ps worse than the
  plan's (plan-19 against signoff-19). The least margin over a listed
  figure is 0.5 ps (setup at SS). `make trim-plan` must run again after any
  new `make final`, whose cell names differ.
- The scan shift simulation took 557 and 565 s of its 600 s limit on
  trim-19, and once stopped at the limit while the sign-off run and the
  views shared the machine (checks-19, release-19).
- The latest core_clk sinks (predictor slice registers, 335.5 ps at SS)
  were left where they are: the trim delays the earliest sinks, and no tree
  was built again.
- Release 1.4's RTL fills 53.72% of the frozen core at synthesis, above the
  53% for which the outline was set at RTL freeze. The floorplan check holds
  the frozen outline with a ceiling of 55% for that figure.
- In the bench, two steps of the one-shot run repeat the same shape of
  code (reads to one row at consecutive edges, first kept and first
  dropped).

- The DRC deck samples 59 of 294 windows, and the kit has no LVS deck, so lvs
  traces metal only. The macros are LEF black boxes, and their power is the
  specification's estimate.
- The global-route stage writes its database with the router's pin access
  data in an order that depends on thread timing at eight threads. The
  design, the route guides and every pin's access point are the same from
  run to run, and only the database's bytes differ (see
  `runs/repeatability.rst`).
- The timing models carry the block's derates, so a top that times the
  transmit window through them, with the clock path shared inside the block
  uncredited, reads it some 20 to 30 ps worse than the block's sign-off (see
  the integration notes).
- The shift-mode hold repair of the read-lane inputs takes the slowest delay
  cells, which cost the read lanes about 60 ps of functional setup margin at
  SS (68.4 ps are left in trim-19).
- 548 hold cells remain on scan links between leaf buffers under one
  clock gate, of 1,361 hold cells in all (trim-19, hold report).
- The repair stage's last change (`make eco`: delay cells barred from
  repair_design) has not been routed.
