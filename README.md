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

Floorplan of the routed block (run final-9): registers coloured by unit, SRAM
macros, the clock root buffers, and the lane pins on the west edge.

## Status

The design is not signed off. Release 1.3 (tag `v1.3`) is the current
hand-off, described below. Since then the sources have changed, and no
database of the new sources has been signed off yet (see Sources after
release 1.3).

Release 1.2's design fails only the transmit window, which has missed in
five attempts (see Open items). One `make signoff` from a
clean checkout of commit e245f65 (runs synth-9 to final-9, sign-off run
signoff-9, 2 h 20 min, peak 25.5 GB) ends SIGNOFF OPEN: every check passes
except the transmit window's slack items, each under its row in
`signoff/pending`, and every own check passes. Release 1.2 hands final-9 to
integration (tag `v1.2`), with its release note and the integration notes in
`doc/`. Releases 1.1 and 1.0 (tags `v1.1` and `v1.0`) handed off final-7 and
final-5. The flow repeats: a second clean run of the same commit
(repeat-9) wrote the same design at every stage, the same DEF, netlist,
SPEF and GDS layout, and only the databases' bytes differ from global route
on, where the router stores its pin access data in an order that follows
thread timing (`runs/repeatability.rst`). Two clean runs therefore give the
same figures, apart from the mutant count (see Open items).
The figures below come from final-9 and signoff-9, and every run is listed
with its commit in `runs/runs.rst`.

Release 1.3 added one-shot fault descriptors (DESC_STAGE0 bit 26, `once`)
as an ECO on release 1.2's database. At commit c469680 the RTL, model and
bench are release 1.2's, the change is a patch (`eco/once.patch`) that make
applies to a copy, with a script (`eco/once.tcl`, planned by `eco/cones.py`)
on the routed release database and its own sign-off configuration
`signoff/cse_eco.toml`, and `make signoff` rebuilds release 1.2's database,
applies the ECO and signs off both. These files and `eco.mk` stay in the
tree, outside the build and CI, and run at that commit.

The ECO's latest run, eco-12 (commit 614432b on final-10), added 272 cells
and buffered the 37 release nets that took three or more new loads or one
more than 20 um from their driver; no release cell moved or was resized.
It routed to no violation (45 min), and its sign-off ends SIGNOFF OPEN:
every check passes, equivalence, frozen, gate-level simulation of the new
tests on its final netlist, LVS, DRC and core setup (+1.6 ps, as in the
release) among them, except the transmit window's items, as in the
release, and the ECO's own goal of at most 600 rerouted nets (1,140: the
router's repair iterations moved about 575 release nets beside the new
wires). Thirteen met slack items read 0.004 to 0.41 ps worse than in the
release, functional hold at FF the most (+6.1 ps against +6.5 ps).

Release 1.3 (tag `v1.3`, `doc/release-1.3.rst`) hands off eco-13: one
`make signoff` from a clean checkout of commit e6e47fb (3 h 11 min, peak
25.8 GB) rebuilt release 1.2's database (final-12, the DEF and netlist of
final-10; signoff-12 OPEN on the transmit window only, its record equal to
release 1.2's), applied the ECO (eco-13, the DEF and netlist of eco-12) and
signed it off: SIGNOFF OPEN, 27 checks passed, open only on the transmit
window and the goal of rerouted nets, its record equal to eco-12's. The own
checks pass on both databases, and `make eco-views` passed its check
(eco-views-13). What changes for the top is in the integration notes. The
table gives release 1.2's figures (final-9 and signoff-9), which release 1.3
keeps except where the integration notes say otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 (limit 100,000) | 50,036 synthesized; 54,130 placed at the end (taps, tree, repair) | signoff-9 |
| Throughput | 1000 half-bursts per 1000 cycles | 1000 | signoff-9, workload |
| Read to transmit latency | 9 core cycles at most, over a full cycle of drift | 3.64 to 5.70 cycles (RTL, zero delay) | signoff-9, drift |
| rx_clk drift of a full cycle | no burst lost | no burst lost, each lane both ways, RTL and both netlists | signoff-9, drift and gatesim |
| Setup at SS, routed | met in both modes | core_clk +1.6 ps; transmit pins -8.0 ps (SS), -3.8 ps (TT), -2.5 ps (FF); shift +642.5 ps | signoff-9 |
| Hold at SS and FF | met | transmit pins -14.5 ps (SS), met at TT and FF; every other path met, worst +4.4 ps (read-lane input, shift, FF) | signoff-9 |
| Transmit pins | within ±40 ps of tx_clk, both corners | missed at SS and FF, per device in `runs/lane_pins.rst` | signoff-9, final-9 lane table |
| Read lanes | valid 170 ps either side of each rx_clk edge | setup +73.7 ps, hold +62.9 ps worst at SS | final-9, lane table |
| core_clk tree | insertion 350 ps, skew 80 ps at most | SS 309.9 ps and 59.4 ps, FF 212.7 ps and 50.7 ps | final-9, clock report |
| rx_clk trees | insertion 150 ps, skew 30 ps at most | SS 138.4 and 132.2 ps, skew 12.9 and 14.1 ps; FF 86.5 and 83.7 ps, 12.2 and 12.4 ps | final-9, clock report |
| Port registers | within 50 ps of their clock's mean | 35.1 ps worst (core_clk, SS) | signoff-9 |
| Clock-pin slew at TT | 60 ps at most | 41.8 ps | signoff-9 |
| Signal slew, capacitance, fanout | Liberty's limits | met at every corner | signoff-9 |
| SLVT share | 28% of cells at most | 3.80% | final-9, cell report |
| Outline | die 27,130 um² (frozen) | 27,130.0 um² (201.366 x 134.730 um) | signoff-9 |
| Utilisation | 53% at the start | 52.9% synthesized, 57.4% placed, 59.4% final (cells, taps and macros over the core) | place-9, signoff-9 |
| Static IR drop | 3% per rail | 1.20% (8.4 mV) VDD, 0.97% VSS at 98.2 mW, fed over the 19 M7 pin shapes of each rail; macro power as the specification states it | signoff-9 |
| DRC and LVS | clean | DRC: no marker beyond the 15 rules that stock blocks break, on the 59 of 294 windows that the deck ran on. LVS: metal and vias traced to the cell pins (the kit has no LVS deck), macros as their LEF pins | signoff-9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 (mutant 27 cut off by the command's processor limit on its proof, see Open items), 20 of 20 | signoff-9 |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.8% of branches | signoff-9 |
| Gate-level simulation | every run from random starts and all ones | synthesized and final netlists, all runs pass | signoff-9 |
| Equivalence | final netlist to synthesis | 12,227 of 12,227 registers | signoff-9 |

The first full pass (final-3, signoff-1 and signoff-2, commit 4900783), the
closing runs (final-5, final-6 and final-7, the databases of releases 1.0 and
1.1 among them) and every run between are in `runs/runs.rst`. Against the
first full pass the closing runs removed the misses of core setup, signal
slew, clock-pin slew, port skew, rx_clk1 insertion, the outline and the
shift-mode hold of the read-lane inputs, and cut the hold cells from 5,892 to
1,251. At each release the pending rows and this table take the figures of
the release run.

## Sources after release 1.3

The RTL, model and bench now carry the one-shot descriptors in the sources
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
coverage (function-18). `make ci` and `make signoff` now build these
sources; `make signoff` no longer applies an ECO. Their first layout,
final-17 (`make final` on the sources of 1367581), reached global route
with no overflow (grt-17: core_clk setup -12.0 ps at p3_class[0], the
pointer path 0.5 ps over its 120 ps bound with p at 191.4 ps of its 200 ps,
transmit setup -4.1 ps at SS, with global-route parasitics). It was stopped
in detailed routing, in its second iteration, and has no routed database
yet. No sign-off has run on it, so it is not a release.

## RTL freeze

The RTL was frozen at commit a3d5cf3. One change followed, for a failing
sign-off report: the rising-edge process of the transmit lane is kept
(commit 764e465), because synthesis merged the forwarded clock's rising flop
with its helper and the merged flop launched tx_clk in the failing window
paths. The sources after release 1.3 change the RTL again (see above). The
outline stays frozen:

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
`make signoff` rebuilds the level from a clean checkout to GDS, runs
`signoff run signoff/cse.toml` in full, and then the project's own checks on
the final database: the scan shift simulation with its capture comparison,
the cell report (SLVT share and utilisation), the four-state reset
simulation, the clock report (insertion and skew at SS and FF), the lane
table (`runs/lane_pins.rst`), the pointer delay, the hold report (hold cells
by mode and path class) and the floorplan picture (`runs/floorplan.png`).
`make views` writes
the hand-off views of the final database into `build/views/` (GDS, a timing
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
| signoff/ | sign-off configuration, the ECO configuration of release 1.3 (run at c469680), and the specification's locked limits |
| doc/ | specification, interface, design review, integration notes and release notes |
| runs/ | run table, run records, layout picture and report excerpts |
| eco/ | the one-shot descriptor ECO of release 1.3: patch to that release's RTL, model and bench, its design file, planner and script, run at c469680 with `eco.mk` |
| trials/ | patches tried on a copy of the release sources, with the trial that `make launch-trial` runs |
| tests/cases/ | broken inputs that show each project check failing |

## Open items

The first item below stands in `signoff/pending` with its figures. The
mutant items fail no check and have no pending row.

- The sources after release 1.3: their layout final-17 has no
  sign-off yet (stopped in detailed routing; at global route core_clk setup
  was -12.0 ps and the pointer path 0.5 ps over its bound). `make signoff` from this commit builds it
  again and signs it off.

- The transmit window (signoff-9: setup -8.0 ps at SS, -3.8 ps at TT, -2.5 ps
  at FF; hold -14.5 ps at SS). Five attempts are recorded. The fifth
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

- Release 1.3's draw: mutant 27 changes no output. The sign-off command
  proves that under its own limit of 20 s of processor time for each proof,
  which `patience` does not raise, and this proof takes 14 to 17 s. On a
  busy machine the proof is cut off, and the mutant then counts as a
  survivor, as in signoff-9 (29 of 30 against the bar of 26)
  (`runs/bench.rst`).

- The draw of the current sources (function-18, 29 of 30 and 19 of 20) has
  two survivors, and both change no reachable output
  (`runs/bridge_repair.rst`): a stuck bit on one unrolled copy of the write
  span's upper bound (j = 47), whose comparison never changes for any write
  place from 2 to 61, and a capture of cfg_write into the bridge's
  hold_write in every idle cycle, which is read only while a request is up.
  The sign-off command's proof did not decide either. Both were reasoned
  and not proved, and the first was also simulated with the fault on every
  copy, which the bench catches.

- The mutant simulation does not see the falling edge of a synchroniser's
  asynchronous clear once a mutant site sits on it, which made the run with
  no mutant on fail. cse_reset_sync is therefore simulated as written and
  carries no mutant (`[[mutants.keep]]` in `signoff/cse.toml`).

- The one-shot ECO of release 1.3 is left open on its own goal of at most
  600 rerouted nets (1,140 in eco-13; attempt 1 to hold the other nets,
  eco-14, did not converge) and its own aim that no item read worse than in
  release 1.2 (thirteen met items 0.004 to 0.41 ps worse), in
  `runs/eco_once.rst`. Their pending rows apply to `signoff/cse_eco.toml`
  at commit c469680, and the current pending list no longer holds them.

Noticed and not yet acted on:

- The current RTL fills 53.72% of the frozen core at synthesis, above the
  53% for which the outline was set at RTL freeze. The floorplan check holds
  the frozen outline with a ceiling of 55% for that figure.
- In the bench, two steps of the one-shot run repeat the same shape of code
  (reads to one row at consecutive edges, first kept and first dropped).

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
  SS (73.7 ps are left in final-9).
- 537 hold cells remain on scan links between leaf buffers under one clock
  gate. The tree stage adds 895 hold cells against 219 in final-5, from the
  same scripts.
- The repair stage's last change (`make eco`: delay cells barred from
  repair_design) has not been routed.
