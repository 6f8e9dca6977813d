=======================
ROTANEV-CSE integration
=======================

The tester ASIC contains eight ROTANEV-CSE blocks, each serving one DDR5
subchannel between the interposer PHY and the host side. Each copy is placed as
a hard macro with its lane and command pins on the west edge, facing the PHY,
and its register, record, clock, reset and test pins on the north edge. The
ports and registers are specified in *ROTANEV-CSE interface* and the design in
*ROTANEV-CSE specification*. The block is not signed off yet, and the items
still open are listed in `Open items`_. Release 1.4 is a new layout of the
RTL with the one-shot descriptors of release 1.3 in its sources and three
repairs; what it changes for the top is in `Release 1.4: new layout`_.
Release 1.5 adds a threshold-voltage trim to that layout, which moves no
cell and no wire (`Release 1.5: trim`_). Figures below name the run that
made them: trim-19 is the database of release 1.5, signoff-19 the sign-off
run on it and views-19 its hand-off views; final-18 is the routed database
of release 1.4 and signoff-18 the sign-off run on it. eco-13 is the
database of release 1.3, final-9 and signoff-9 are release 1.2's database
and its sign-off run, and views-9 its views; a figure of those runs is kept
where release 1.5 has none of its own.

Placement
=========

.. table:: Outline

   ===============  ==========  ===========  ==========
   Outline          Width (um)  Height (um)  Area (um²)
   ===============  ==========  ===========  ==========
   Die              201.366     134.730      27,130.0
   Core             199.206     132.570      26,408.7
   ===============  ==========  ===========  ==========

The outline is the one frozen with the RTL. The database of release 1.0
(final-5) was 0.216 um narrower, and a top that reserved the frozen outline
for it fits this release too.

The die origin is the lower left corner, and the core is inset by 1.08 um on
each side. The views describe the block in R0. A copy mirrored about the
vertical axis (MY) has its lane pins on the east edge in the same south to
north order, and keeps its timing and power figures.

Pins
----

Pins sit on the die edge. West pins are 0.3 um deep and as wide as a wire of
their layer (24 nm on M4, 32 nm on M6). They take slots about 0.33 um apart
that alternate between M4 and M6, with one empty slot after each device and two
more after each lane. North pins are 0.3 um deep on M5, 0.912 um apart.

.. table:: Pin order (final-9)

   =====  ======  ===============================================================================  ====================  =====
   Edge   Layer   Pins, south to north or west to east                                             Span (um)             Count
   =====  ======  ===============================================================================  ====================  =====
   west   M4, M6  lane 0, devices 0 to 4                                                           y 2.076 to 56.784     162
   west   M4, M6  lane 1, devices 5 to 9                                                           y 58.064 to 112.764   162
   west   M4, M6  cmd_valid, cmd_data[0] to cmd_data[55]                                           y 114.108 to 132.636  57
   north  M5      cfg_clk, cfg_rst_n, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_rdata, cfg_ack  x 26.796 to 99.756    81
   north  M5      core_clk, core_rst_n                                                             x 100.668, 101.580    2
   north  M5      rec_ready, rec_valid, rec_data[0] to rec_data[63]                                x 103.404 to 162.684  66
   north  M5      scan_en, scan_in[n] and scan_out[n] for n = 0 to 15, test_mode                   x 164.508 to 194.604  34
   =====  ======  ===============================================================================  ====================  =====

Buses run from bit 0 upwards. Within a lane, each device brings its 16 read
pins (rx_dataL[16i] to rx_dataL[16i+15] for device i of the lane) and then its
16 transmit pins in the same bit order. The lane clocks sit between the read
and transmit pins of the lane's device 2 (rx_clk0 at y 29.244 on M4, tx_clk0 at
y 29.584 on M6, rx_clk1 at y 85.264 on M6, tx_clk1 at y 85.596 on M4).

VDD and VSS each have 19 vertical M7 strips, 0.544 um wide, from y 1.071 to
133.659 um at a pitch of 10.8 um. The VDD strips are centred at
x = 3.752 + 10.8k um (k = 0 to 18), and each VSS strip lies 0.672 um west of
its VDD strip (final-3 and final-9).

Layers and keep-outs
--------------------

.. table:: Layers inside the outline (signal wire length from signoff-1)

   ======  ==========================================================  ===========
   Layer   Use in the block                                            Signal (mm)
   ======  ==========================================================  ===========
   M1      supply rails along the rows, cell pins                      0
   M2      supply rails along the rows, signals                        118.6
   M3      signals                                                     195.0
   M4      signals, clocks, west pins, macro pins                      140.1
   M5      signals, clocks, straps 0.12 um wide at 2.7 um, north pins  64.8
   M6      signals, clocks, straps 0.288 um wide at 5.4 um, west pins  51.3
   M7      signals, clocks, supply pins                                6.0
   M8, M9  not used                                                    0
   ======  ==========================================================  ===========

The block is routed from M2 to M7, with clock nets on M4 to M7, and its power
grid uses M1, M2 and M5 to M7 over the whole outline. The top therefore routes
over the block on M8 and M9 only, and reaches it below M8 only through V7 vias
onto the supply strips. The abstract LEF carries obstructions on M1 to M7.

The top places no cell within 2.16 um of the outline (the halo that the block
keeps around its macros), which lets the wires into the pin slots leave the
edge straight. Each west pin is reached on its layer from the west and each
north pin on M5 from the north. The top's M4 and M6 straps must stay out of the
band in front of the west pins (y 2.076 to 132.636 um), and its M5 straps out
of the band in front of the north pins (x 26.796 to 194.604 um), because a
strap there takes a pin's track.

Clocks
======

.. table:: Clocks at the block's pins

   ==========  ====================================  ====================  =======  ==================================
   Clock       Source in the top                     Functional            Shift    Relation
   ==========  ====================================  ====================  =======  ==================================
   core_clk    tester memory PLL (DDR5-8000 CK/4)    1.0 GHz               100 MHz  reference
   rx_clk0, 1  PHY, forwarded with read lane 0, 1    1.0 GHz, both edges   100 MHz  mesochronous to core_clk
   cfg_clk     tester housekeeping                   200 MHz               100 MHz  asynchronous to all others
   tx_clk0, 1  block output, from core_clk           1.0 GHz, both edges   100 MHz  forwarded with transmit lane 0, 1
   ==========  ====================================  ====================  =======  ==================================

The rx clocks may take any phase against core_clk and drift by up to one core
cycle after a lane starts. The block crosses them and cfg_clk into core_clk
through synchronisers. The top therefore neither balances these clocks against
core_clk nor constrains the crossings. tx_clk0 and tx_clk1 are high in the
first half of each core cycle. In the top's constraints they are generated
clocks on each copy's output pins, with core_clk at that copy's core_clk pin as
master and edges 1, 2 and 3, as in the block's constraints.

.. table:: Clock arrival inside the block (ps)

   ==========================================  ==============  ==============  =========
   Figure                                      SS              FF              Run
   ==========================================  ==============  ==============  =========
   core_clk, mean at the port registers        278.8           184.9           signoff-19
   rx_clk0, mean at the port registers         121.2           74.5            signoff-19
   rx_clk1, mean at the port registers         115.4           70.5            signoff-19
   cfg_clk, mean at the port registers         84.1            56.8            signoff-19
   core_clk insertion over all sinks           261.6 to 335.5  169.0 to 228.7  trim-19
   core_clk skew                               73.9            59.7            trim-19
   rx_clk0 insertion, latest sink              138.4           88.9            trim-19
   rx_clk1 insertion, latest sink              130.4           82.1            trim-19
   ==========================================  ==============  ==============  =========

The budgets of the command, record and register ports count from
the mean clock arrival at the block's port registers. The top's core_clk tree
must therefore reach each copy's core_clk pin earlier than its own registers on
these ports by the block's mean arrival, so that the top's side keeps the 400
and 500 ps that the port budgets give it.

Resets
======

The block is brought out of reset in the order below.

.. table:: Reset sequence

   ====  ================================================================================
   Step  Action
   ====  ================================================================================
   1     Start core_clk, rx_clk0, rx_clk1 and cfg_clk. The rx clocks must keep running
         from here on, including while the block is in reset.
   2     Hold core_rst_n and cfg_rst_n low for at least two cycles of their clocks.
   3     Release them in either order. A register transfer presented before both sides
         are out of reset waits and is then carried out.
   4     The core leaves reset at the second rising core_clk edge after core_rst_n
         rises, and the first command is taken at the third.
   5     Wait until both LANE_STATUS running bits are set (within 20 core_clk cycles),
         then train the lanes as in *ROTANEV-CSE specification*, section Lane framing
         and training.
   ====  ================================================================================

Both resets are asserted asynchronously and released through synchronisers in
the block, and need no timing in the top beyond the 1.0 ns bound of the
functional constraints. From the first rising edge of core_clk in reset to the
falling edge that follows, tx_data and tx_clk may carry a value that is not a
lane word. From that falling edge on they are low, and the PHY's transmit
receivers see a stopped clock. A reset of cfg_rst_n alone leaves the core and its traffic
running. The effect of each reset at the ports is given in *ROTANEV-CSE
interface*, section Resets.

Lanes and the PHY
=================

The PHY must meet the obligations listed in *ROTANEV-CSE interface*, section
PHY obligations, and must deliver the read-lane window below at the block's
pins. Both lane windows are defined at the block's pins, and any difference in
delay that the top's wiring adds between a lane clock and its data is taken
from the PHY's margin, not from the block's. The 80 data pins of each lane and
their clock are therefore routed to the PHY on matched wires, with no buffer on
the clock that the data does not also have. A test clock mux ahead of an rx_clk
pin delays the clock against its data in the same way.

.. table:: Lane windows at the block's pins (ps)

   ========================================  =======================  =======================
   Figure                                    SS                       FF
   ========================================  =======================  =======================
   rx_dataL valid around each rx_clkL edge   ±170 (obligation)        ±170 (obligation)
   read-lane margin beyond it, setup, hold   68.4, 57.8               114.0, 95.0
   tx_dataL against its tx_clkL edge         ±40 (specification)      ±40 (specification)
   transmit slack with 5% derate, setup      -7.5                     -1.9
   transmit slack with 5% derate, hold       -13.8                    +8.3
   transmit data - clock, without derate     -32.0 to +5.9            -15.5 to +3.6
   ========================================  =======================  =======================

The read margins and the transmit figures without derate come from the lane
table on trim-19. The derated transmit figures are the worst setup and hold
slacks of signoff-19. With 30 ps of setup and 8 ps of hold uncertainty, the
constraints allow a data pin from 32 ps before to 10 ps after its clock. The
transmit window is therefore missed by 7.5 ps (setup) and 13.8 ps (hold) at
SS, and by 3.1 ps and 1.9 ps of setup at TT and FF. Until the window
closes, the top times the PHY's transmit receivers with the derated figures
above.

The transmit figures above hold only with the load of the constraints (5 fF)
on each pin. Because tx_clkL is driven by a BUFx2 and each data pin by a
BUFx6f, extra load on the clock pin delays the clock more than the data. Each
input of the block is timed with a BUFx4_ASAP7_75t_R driver and each output
with 5 fF. The top drives each input at least as strongly and loads each output
with no more than that.

Constraints and timing model
============================

The block's constraints serve both modes. ``make views`` writes one SDC for
each into build/views/, with the other hand-off views of the final database,
and the top's constraints on the block's ports follow them. Inside the block,
crossings are bounded to 1.0 ns, and cells and nets are derated by 5% (10% on
the macros) in both modes.

.. table:: Constraints by mode

   ===========================  ========================================  ========================================
   Item                         func                                      shift
   ===========================  ========================================  ========================================
   core_clk, rx_clk0, rx_clk1   1.0 ns                                    10 ns
   cfg_clk                      5.0 ns                                    10 ns
   uncertainty                  setup 30 ps (cfg_clk 150 ps), hold 8 ps   as func
   test_mode, scan_en           0 by case analysis                        1 by case analysis
   core_rst_n, cfg_rst_n        max delay 1.0 ns, no hold check           1 by case analysis
   rx_data                      -min 170 ps, -max 330 ps against the      400 ps from the mean arrival of its
                                opposite edge of rx_clk at the pin        rx_clk
   tx_data                      ±40 ps against tx_clk on the same edge    400 ps from the mean arrival of
                                (multicycle 0 setup, -1 hold)             core_clk
   cmd_valid, cmd_data          400 ps on core_clk                        as func
   rec_*                        500 ps on core_clk                        as func
   cfg_* ports                  2.5 ns on cfg_clk                         as func
   scan_in, scan_out            400 ps on the chain's clock, scan_in      400 ps on the chain's clock
                                paths multicycle 10 (setup), 9 (hold)
   ===========================  ========================================  ========================================

In functional mode scan_en is low and no chain head takes scan_in, but each
scan_out follows the last flop of its chain and toggles. The top leaves
scan_out unused in functional mode.

.. table:: Hand-off views

   ===========================  ===============================================================
   View                         Contents
   ===========================  ===============================================================
   cse.gds                      final layout. The SRAM macros have no layout in the kit and
                                stay empty cells, which the top's DRC and LVS see as their
                                LEF pins only
   cse.lef                      abstract: outline, signal and supply pins on their layers,
                                obstructions on M1 to M7
   cse.v                        netlist for timing and simulation: every cell that has a
                                signal pin, scan chains stitched, no filler or tap cell
   cse_lvs.v                    netlist for LVS: every cell, fillers and taps included, with
                                the supply connections
   cse_SS.spef, cse_FF.spef     parasitics at SS and at FF
   cse_func.sdc, cse_shift.sdc  constraints of each mode, standalone, each constraint with its
                                written reason
   cse_MODE_CORNER.lib          timing model at SS and at FF for each mode, with derates, late
                                delay values, and arcs from core_clk to tx_clk0 and tx_clk1
   cse_MODE_CORNER_early.lib    the same model with every delay arc at its early value, for
                                the top's minimum library
   ===========================  ===============================================================

The model's arcs count from the block's clock pins and include the clock
insertion above. Paths inside the block that touch an SRAM macro rest on
typical-only views derated by 10%, and their figures are estimates. For a flat
check the top reads each copy's timing netlist (cse.v) and SPEF in place of the
model.

Netlists
--------

The timing netlist leaves out every cell that carries no logic. Such cells
are found in the database as masters without a signal pin or of a filler,
tap or end-cap class. On trim-19 they are 298,591 fillers and taps, so
the timing netlist holds 55,921 cells against 354,512 in the LVS netlist
(views-19). The tie cells stay in both. The LVS netlist is written with the
supply pins of every cell connected to VDD and VSS.

SDC views
---------

The SDC views are generated by scripts/views_sdc.tcl, and their first line
says so. The script reads constraints/cse.sdc on the timing netlist with its
SPEF, with SS and FF loaded, as sign-off reads it (with the sign-off
command's helper and the clock tree built). It writes every constraint as it
was applied in that mode, with the mode's conditions resolved, the clocks
propagated, each object named by the query that found it, and each written
reason next to its constraint. The views need neither the helper nor any
variable of their reader.

The command, record, register and scan ports, and the lanes in shift mode,
are budgeted from the mean clock arrival at the block's port registers. The
views give these delays with ``-reference_pin`` on the clock pin of the
register nearest that mean at both SS and FF (for core_clk,
u_cmd_monitor.entry[11].read_fields[17]), and not as a number. A reference
pin follows the block's own clock tree at the corner, derate and clock
driver that the reader applies, while a number holds one corner only. The
mean core_clk arrival is 281.6 ps at SS and 187.2 ps at FF (signoff-9), so a
delay resolved at SS would be 94 ps off at FF. A tool that times the block
from its netlist and SPEF therefore reads the views as they are. In a top
that uses the model, the register pins do not exist, and the port paths are
timed through the model's arcs, which count from the block's clock pins.

Sign-off reads the constraints one corner a session and takes the register
nearest the mean at that corner, which can be another register. On final-9
the latencies of the two choices differ by at most 0.04 ps for core_clk and
cfg_clk, and by 0.47 ps for rx_clk0 and 0.29 ps for rx_clk1 (scan chains 0
to 3, and the read lanes in shift mode).

Timing models
-------------

The Liberty models are written by write_timing_model in
flow/views_model.tcl, for func and shift at SS and FF, one corner and mode a
session. The tool sets the constraints' derates aside and times the block
with bare delays. Each session therefore first sets every cell and wire delay
of its timing graph to the derated value, the minimum scaled by the early
factor (0.95, or 0.90 on the macros) and the maximum by the late factor
(1.05, or 1.10), both taken from the constraints as read. The setup arcs,
the clock-to-output arcs and max_clock_tree_path then take late values, and
the hold arcs and min_clock_tree_path the early values that their checks
need, as in the block's own sign-off timing.

A clock-to-output arc is one table, which a top uses for its setup and its
hold checks alike. The late model holds the late values, and the early
model holds the same arcs at their early values together with the setup,
hold and clock tree arcs of the late model. A top reads the early model as
its minimum library and the late one as its maximum library (read_liberty
-min and -max in OpenSTA). The part of an output table that follows the
top's load beyond the block's own wire comes from the port driver's Liberty,
which the tool evaluates itself, and carries no derate. Each fF of load
beyond the constraints' 5 fF therefore leaves out about 0.13 ps of derate on
rec_valid at SS.

write_timing_model gives tx_clk0 and tx_clk1 arcs from their own ports. The
rise of the rising-edge arc and the fall of the falling-edge arc hold the
forwarded clock's latency from the core_clk edge, so
scripts/views_forwarded_clocks.py relates those two to core_clk and drops
the opposite transitions, which no path has. The models' comment names both
scripts. A top that creates tx_clkL as a generated clock on each copy's pin,
with core_clk at that copy's core_clk pin as master and edges 1, 2 and 3,
traces its latency through these arcs and times tx_data against tx_clk from
the models alone. This was tried in OpenSTA on a top with one copy of the
func models (late as maximum, early as minimum library), the generated
clocks above, 5 fF on every pin and the transmit lanes' output delays,
multicycle paths and uncertainty of the block's constraints. The trial was
run on views-8, the views of final-7, and was not repeated on final-9. Both
clocks were traced, and every data pin was timed against its clock, with a
worst setup slack of -30.9 ps and hold slack of -42.4 ps at SS and -21.0 and
-9.7 ps at FF, against -6.7 and -14.4 ps at SS in the sign-off of the same
database (signoff-7). The models are that much more pessimistic because the
clock and data arcs of a lane are separate, so the top cannot remove the
pessimism of the core_clk path that they share inside the block. The
transmit window is therefore still judged on the block, in the lane table
and the block's sign-off, and a top that needs it exactly reads each copy's
netlist and SPEF.

View check
----------

The view check (scripts/check_views.tcl) holds each model to flat timing of
the timing netlist with its SPEF in sta, one corner and mode a session,
taken as the tool takes its arcs, without port drivers and with the
constraints' derates. The late model is held to the late figures, and the
early model's delay arcs to the earliest arrivals. The check accepts 0.1 ps
on setup and hold arcs, which then differ only by the rounding of the
Liberty text, and 2.0 ps on output arcs, because an output table puts the
top's load at the driver while flat timing puts it at the far end of the pin
wire. An arc that equals the flat figure without derates is reported as
such.

.. table:: Models against derated flat timing, functional mode, largest difference (ps, run views-9)

   ===========================  ==========  ==========  ===========  ===========  ===============
   Arcs                         late, SS    late, FF    early, SS    early, FF    derates, SS
   ===========================  ==========  ==========  ===========  ===========  ===============
   rx_data setup and hold       0.00        0.00        `-`          `-`          10.1
   cmd_valid, cmd_data          0.00        0.00        `-`          `-`          24.8
   rec_ready                    0.00        0.00        `-`          `-`          28.2
   cfg inputs                   0.00        0.00        `-`          `-`          21.1
   tx_data                      -0.67       -0.58       -0.22        -0.32        18.6
   tx_clk from core_clk         -0.85       -0.56       0.36         0.11         19.1
   rec_valid, rec_data          -1.69       -1.26       0.87         -0.53        26.9
   cfg_rdata, cfg_ack           -1.34       -0.95       0.54         -0.23        13.7
   ===========================  ==========  ==========  ===========  ===========  ===============

A negative figure in the late columns means that the model is optimistic for
setup by that much, and a positive one in the early columns that it is
optimistic for hold. The early model's setup and hold arcs are those of the
late one. The last column is what the derates add to flat timing, by which
a model without derates, as in release 1.1, is optimistic. The shift models
agree with flat timing to the same figures.

.. table:: Earliest against latest arrival at the outputs, functional mode (ps, run views-9)

   ===========================  ======  ======
   Outputs                      SS      FF
   ===========================  ======  ======
   tx_data                      57.0    36.0
   tx_clk from core_clk         50.5    34.5
   rec_valid, rec_data          172.7   92.1
   cfg_rdata, cfg_ack           107.6   57.1
   ===========================  ======  ======

A top's hold checks on these outputs take the early model's values, which
lie that much below the late ones.

The check reads each SDC view in a fresh sta session on the timing netlist,
with SS and FF loaded, the source command disabled and neither the helper,
SIGNOFF_MODE nor ::clock_tree_built present. It fails on a view that names
/opt/signoff or calls the helper. It then holds the worst setup and hold slack
through every port at SS and at FF to those of constraints/cse.sdc read with
the helper in the same setting, within 0.1 ps. On final-9 every port slack of
both views equals that of the constraints (2,236 in func and 2,240 in shift,
run views-9). With two corners loaded, OpenSTA mixes the corners in a
generated clock's latency, so the transmit pins' slacks of these sessions are
not sign-off figures. The comparison needs only that both readings agree.
Finally the check counts the cells of both netlists against the database and
fails on a physical-only cell in the timing netlist.

Power
=====

.. table:: Power and static IR drop (signoff-19, estimates)

   ======================================  ======================
   Figure                                  Value
   ======================================  ======================
   power, sustained workload, TT, func     99.2 mW
   of which macros                         69.6 mW
   supply current at 0.7 V                 about 140 mA
   static drop, VDD                        1.20% (8.4 mV)
   static drop, VSS                        0.97% (6.8 mV)
   worst point                             outcome log macro, (97.2, 119.6) um
   ======================================  ======================

All figures in this table are estimates. Macro power rests on the macros'
typical Liberty views and the specification's figure per macro, and the
activity comes from a run without cell delays, which leaves glitch power out.
The drop was computed with each of the 19 M7 strips of each rail held at the
supply. The top must therefore join each strip at each crossing with its M8
straps, and the top's drop is read at the worst strip.

The specification's limit of 3% per rail covers the drop from the top's supply
to the cells inside the block, and the two drops add. The top may therefore
drop at most 3% - 1.20% = 1.80% (12.6 mV) on VDD and 3% - 0.97% = 2.03%
(14.2 mV) on VSS at each copy's pins. The top should plan for 1.5% (10.5 mV)
on both rails. The 0.3% held back on VDD lets the block's drop grow by a
quarter, and since static drop grows in proportion to current, it covers a
block current up to a quarter above the estimate. The platform sets no
resistance for M8 and M9, and the top's drop analysis needs one set for them.

Scan
====

Each chain n runs from scan_in[n] to scan_out[n] and shifts on one clock only.
Falling-edge flops lead their chain. The scan flops have only a QN output and a
chain inverts its data once per flop. scan_out is scan_in delayed by the chain
length, and inverted when that length is odd.

.. table:: Scan chains (trim-19, scan shift check)

   ==========================  ========  =====  ===============  ============
   Chains                      Clock     Flops  Falling at head  scan_out
   ==========================  ========  =====  ===============  ============
   0, 1                        rx_clk0   723    41, 42           inverted
   2, 3                        rx_clk1   723    41, 42           inverted
   4                           cfg_clk   90     0                not inverted
   5, 7, 10, 13                core_clk  867    14 or 15         inverted
   6, 8, 9, 11, 12, 14, 15     core_clk  868    14 or 15         not inverted
   ==========================  ========  =====  ===============  ============

The 16 chains hold 12,526 flops. Each chain takes its flops clock gate by
clock gate, so that shift paths rarely cross from one gated branch to
another. The 162 falling flops of core_clk, among them the falling launch
flops of both transmit lanes, are spread over chains 5 to 15. Each read-lane
chain starts on a falling capture flop and ends on a rising one, so the scan
ports are timed against the lane's port registers. In shift mode all clocks
run at 100 MHz, scan_en opens the clock gates and selects the scan inputs,
test_mode makes each reset synchroniser pass its reset input straight
through, and the tester holds both resets high so that the chains keep their
contents. Chains 0 to 3 shift on rx_clk0 and rx_clk1, which come from the PHY
in operation, and the top must drive those pins from the tester in shift
mode. Shift mode has 612.7 ps of setup slack at SS, and its worst hold
slack is 2.0 ps at FF, on a read-lane input that the tester drives in shift
mode (signoff-19).

Release 1.3: one-shot descriptors
=================================

Release 1.3 adds one-shot fault descriptors: DESC_STAGE0 bit 26, ``once``,
as *ROTANEV-CSE interface* describes them in its sections Fault descriptors
and One-shot descriptors and reads. Software finds out whether a copy has
them by writing DESC_STAGE0 with ``once`` set and reading it back, since
releases 1.0 to 1.2 read bit 26 as zero. The change was made on release
1.2's routed database: ``make signoff`` rebuilds that database from the
frozen RTL and scripts (final-12, whose DEF and netlist equal those of
final-10, the rebuild of final-9), applies the ECO script to it (eco-13)
and signs off both. ``make eco-views`` writes the views of eco-13 into
build/eco/views/ by the rules and check of ``make views`` (eco-views-13,
check PASS).

These stay as in release 1.2: the outline, every pin with its layer, place
and order, the keep-outs, the power grid, the place, orientation and size
of every cell of release 1.2, the clock trees with their roots, the resets,
the lanes and the constraints of both modes. A top built for release 1.2
takes release 1.3 without a floorplan change.

These change:

* 272 cells are added in sites that fill held: most beside the fault
  injector's descriptor registers, and 37 buffers at the drivers of release
  nets that take new loads. Eleven of them are scan flops. The ten enable
  flops of the descriptors keep their cells and places and take the names
  of the patched RTL's registers (``u_fault_injector.descriptor[n].enabled``).
  The timing netlist holds 54,413 cells, the LVS netlist 360,524.
* The eleven new flops join the core_clk chains, so two chains grow and
  one of them changes its scan_out polarity. The scan ports, the chains'
  clocks and the falling flops at their heads are unchanged.

  .. table:: Scan chains that change in release 1.3 (eco-13, scan shift check)

     =====  ========  ===================  ===================
     Chain  Clock     Release 1.2          Release 1.3
     =====  ========  ===================  ===================
     10     core_clk  840, not inverted    850, not inverted
     11     core_clk  839, inverted        840, not inverted
     =====  ========  ===================  ===================

  The chains hold 12,223 flops in all. The tester's scan patterns for
  chains 10 and 11 must follow the new lengths, and chain 11's scan_out now
  equals scan_in 839 cycles earlier.
* 1,140 nets are routed again: the 565 nets that the ECO touched or whose
  pins' access points changed, and about 575 release nets that the router
  moved beside them. Wire length grows from 580,676 um to 585,464 um.

.. table:: Release 1.2 (signoff-12 on final-12) against release 1.3 (eco-13)

   ===============================  ====================  ====================
   Figure                           Release 1.2           Release 1.3
   ===============================  ====================  ====================
   setup, func, SS (core)           +1.6 ps               +1.6 ps
   transmit setup, SS / TT / FF     -8.0 / -3.8 / -2.5    -8.0 / -3.8 / -2.5
   transmit hold, SS                -14.5 ps              -14.5 ps
   hold, func, SS / TT / FF         +29.7 / +15.2 / +6.5  +29.7 / +15.2 / +6.1
   setup, shift, SS                 +642.5 ps             +642.4 ps
   hold, shift, SS / TT / FF        +20.9 / +13.6 / +4.4  +20.9 / +13.6 / +4.4
   core_clk latency / skew          281.6 / 71.5 ps       282.3 / 71.5 ps
   port skew                        35.1 ps               34.5 ps
   power, sustained workload, TT    98.192 mW             98.283 mW
   static IR drop, VDD              1.20% (8.4 mV)        1.20% (8.4 mV)
   cell area                        9,129.6 um²           9,159.2 um²
   ===============================  ====================  ====================

The abstract LEF of release 1.3 equals release 1.2's (eco-views-13
against views-12, the views of final-12). The SDC views differ only in the
register whose clock pin is the reference of the core_clk port delays: the
ECO moved core_clk's mean arrival by 0.7 ps, and the views now name
``u_write_checker.line_valid[48]`` in place of
``u_cmd_monitor.entry[11].read_fields[17]``. A top that reads the views
takes the new files as they are.

The worst paths through the new cells have setup slack of +56.4 ps and
hold slack of +39.7 ps at SS, and +447.8 ps and +12.4 ps at FF (``make
eco-paths`` on eco-13). The timing models have the same arcs as release
1.2's (2,634 in func, 2,632 in shift), and both SDC views give the
constraints' port slacks within 0.00 ps at SS and FF (eco-views-13). The
allowance for the top's supply drop in `Power`_ holds for release 1.3.

Release 1.4: new layout
=======================

Release 1.4 is a new layout (final-18) of the RTL, which now carries the
one-shot descriptors of release 1.3 in its sources, with three repairs.
The changes at the ports are stated in *ROTANEV-CSE interface*:

* A register transfer open when core_rst_n falls is carried out once after
  the core leaves reset and acknowledged once. A core reset within the setup
  and hold window of the cfg_clk edge that raises cfg_ack may be seen after
  that edge, and the transfer is then acknowledged there, having been
  carried out once before the reset. The bridge never starts a transfer
  from a request that it has acknowledged, and takes a new request from the
  third cfg_clk edge after the one that raises cfg_ack. A host that keeps
  cfg_req for the cycle after the cfg_ack cycle, as the interface allows,
  needs no change.
* A write that falls before a write that a read displaced, possible only
  after WR_LATENCY has been lowered, is kept and checked.
* The start residence of a lane includes p, the delay of its write pointer
  into the read side, which the constraints bound. The worst
  read-to-transmit latency is 8.8 cycles plus p, within 9.
* One-shot descriptors behave at the ports as in release 1.3 (`Release
  1.3: one-shot descriptors`_).

These stay as in releases 1.2 and 1.3: the outline, every pin with its
layer, place and order, the keep-outs, the power grid, the clock roots, the
resets, the lanes and the constraints of both modes at the ports. A top
built for release 1.3 takes release 1.4 without a floorplan change.

Every cell is placed anew, so the netlists, the scan chains (see `Scan`_)
and every view change, and the top reads them again. The final database holds 55,910 standard cells, 4,778 taps and the 11 macros (cell report on final-18); the timing netlist holds 55,921 cells and the LVS netlist 354,512 (views-18). The timing models have 2,635 arcs in func and 2,632 in shift, and both SDC views give the constraints' port slacks within 0.00 ps at SS and FF (views-18).

.. table:: Release 1.3 (eco-13) against release 1.4 (signoff-18 on final-18)

   ===============================  ====================  ====================
   Figure                           Release 1.3           Release 1.4
   ===============================  ====================  ====================
   setup, func, SS (core)           +1.6 ps               +6.3 ps
   transmit setup, SS / TT / FF     -8.0 / -3.8 / -2.5    -4.3 / -0.4 / +0.4
   transmit hold, SS / TT / FF      -14.5 / met / met     -17.8 / -1.8 / +6.5
   hold, func, SS / TT / FF         +29.7 / +15.2 / +6.1  +27.5 / +15.9 / +2.7
   setup, shift, SS                 +642.4 ps             +612.7 ps
   hold, shift, SS / TT / FF        +20.9 / +13.6 / +4.4  +16.4 / +9.5 / +2.0
   core_clk latency / skew          282.3 / 71.5 ps       277.6 / 77.5 ps
   port skew                        34.5 ps               39.8 ps
   power, sustained workload, TT    98.283 mW             99.234 mW
   static IR drop, VDD              1.20% (8.4 mV)        1.20% (8.4 mV)
   cell area                        9,159.2 um²           9,382.5 um²
   wire length                      585,464 um            594,963 um
   ===============================  ====================  ====================

The latency and skew in this table are the sign-off command's figures over
the registers that it times, on release 1.4's database. Release 1.5 trims
that database (`Release 1.5: trim`_).

Release 1.5: trim
=================

Release 1.5 (trim-19) is final-18 with 118 cells moved between
threshold-voltage flavours of the same footprint and pins. No cell moves,
no wire changes, and every pin, the scan chains, the power grid and the
netlists' connections stay as in release 1.4; the netlists, the GDS, the
SPEF's instance lines and the timing models differ only in those cells'
masters. A top built for release 1.4 takes release 1.5 by reading its views
again.

* Seven core_clk buffers moved to LVT delay the earliest core_clk sinks:
  the write checker's shadow SRAMs and the registers behind the fault
  injector's and command monitor's clock gates. The clock report reads
  261.6 to 335.5 ps of insertion and 73.9 ps of skew at SS over all 9,557
  sinks, and 59.7 ps at FF, within the specification's 80 ps.
* The device buffer that clocks each lane's forwarded-clock falling flop
  moved to SLVT, and 109 launch cells of 96 data pins moved to LVT, which
  centres each transmit pin in its window as far as the cells allow.

.. table:: Release 1.4 (signoff-18 on final-18) against release 1.5 (signoff-19 on trim-19)

   ===============================  ====================  ====================
   Figure                           Release 1.4           Release 1.5
   ===============================  ====================  ====================
   transmit setup, SS / TT / FF     -4.3 / -0.4 / +0.4    -7.5 / -3.1 / -1.9
   transmit hold, SS / TT / FF      -17.8 / -1.8 / +6.5   -13.8 / +1.2 / +8.3
   setup, func, SS (core)           +6.3 ps               +6.3 ps
   hold, func, SS / TT / FF         +27.5 / +15.9 / +2.7  +22.3 / +13.2 / +2.7
   hold, shift, SS / TT / FF        +16.4 / +9.5 / +2.0   +16.4 / +9.5 / +2.0
   core_clk latency / skew          277.6 / 77.5 ps       278.8 / 75.4 ps
   core_clk skew, clock report, SS  84.8 ps               73.9 ps
   port skew                        39.8 ps               38.6 ps
   power, sustained workload, TT    99.234 mW             99.156 mW
   ===============================  ====================  ====================

The latency and skew of the sign-off command in this table are over the
registers that it times; the clock report's skew is over all sinks. The
transmit figures stay within those listed for the window's miss in
release 1.2 (setup -8.0, -3.8 and -2.5 ps at SS, TT and FF, hold -14.5 ps
at SS), and the timing models carry them.

Open items
==========

The item below stands in the sign-off pending list with its figures.

* The transmit window is missed by 7.5 ps of setup at SS, 3.1 ps at TT and
  1.9 ps at FF, and by 13.8 ps of hold at SS; TT and FF meet hold
  (signoff-19). Until it closes, the top takes the derated figures in
  `Lanes and the PHY`_.
