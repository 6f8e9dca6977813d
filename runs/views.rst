===================================
Hand-off views of run final-3
===================================

The tester top places eight copies of the block, so the block is handed over
as a set of views built from the final database by ``make views`` (views.mk).
This record covers the first build, made on a copy of the final-3 database
(6_final.odb with its SPEF, netlist and GDS) with ``FLOW_DIR`` and
``VIEWS_DIR`` pointing at that copy. Every openroad session ran at two
threads, two sessions at a time.

Views
=====

.. table:: Views in build/views (run final-3)

   ===========================  ========  ==============================================================
   File                         Size      Contents
   ===========================  ========  ==============================================================
   cse.gds                      115 MB    copy of the final GDS
   cse.v                        19 MB     final netlist
   cse_SS.spef, cse_FF.spef     131 MB    parasitics of the final stage (ASAP7 has one rule set)
   cse_func.sdc, cse_shift.sdc  8 kB      the block's SDC with SIGNOFF_MODE set, every reason kept
   cse.lef                      87 kB     abstract: 201.366 x 134.73 um, 564 signal pins, VDD and VSS
   cse_MODE_CORNER.lib          0.7 MB    timing model, func and shift at SS and FF
   ===========================  ========  ==============================================================

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. It
closes M1 to M7 (and the threshold-voltage implant layers) over the whole
block up to x = 200.286 um, so the top routes across the block on M8 and M9
only. West pins lie on M4 and M6 and north pins on M5, supply pins on the M7
straps.

The SDC is written by copy and not by ``write_sdc``, which drops comments and
with them the written reason of every exception. Each copy sets
``SIGNOFF_MODE`` ahead of the unchanged constraints. It still sources
/opt/signoff/sdc.tcl for the port budgets and expects ``::clock_tree_built``
to be set by its reader.

Timing models
=============

Each model is written by ``write_timing_model`` in a session of its own, one
corner and one mode, from the database with the final SPEF. The constraints are
read without ``set_driving_cell`` and without ``set_load``:

- With the driving cell kept, the tool counts the driver on each clock port
  into every arc, and the top would count its own driver a second time.
- With the load kept, the tool times the outputs with the constraints' 5 fF
  and then builds each output table from the block's own wire load, so the
  5 fF is counted twice once the top adds its load. The first build showed
  this as 10 to 15 ps of extra delay on every output arc at SS.

Both modes give a model. They have the same arcs (2,638 in func, 2,636 in
shift), because the tool sets every port delay aside and only case analysis
differs between the modes. The tool also sets the constraints' derates aside,
so the arcs carry no on-chip variation.

.. table:: What write_timing_model gives (run final-3, func and shift)

   =========================  ===============================================================
   Port group                 Arcs in the model
   =========================  ===============================================================
   rx_data0, rx_data1         setup and hold against both edges of their rx_clk
   cmd_valid, cmd_data        setup and hold against core_clk (cmd_data[33:30] reach no cell)
   rec_ready                  setup and hold against core_clk
   cfg_req, cfg_write, ...    setup and hold against cfg_clk
   tx_data0, tx_data1         clock to output from both edges of core_clk, tables over load
   rec_valid, rec_data        clock to output from core_clk
   cfg_rdata, cfg_ack         clock to output from cfg_clk
   tx_clk0, tx_clk1           an arc from the port itself, none from core_clk
   core_clk, rx_clk, cfg_clk  min and max clock tree path
   =========================  ===============================================================

Three results need care at the top:

- No arc leads from core_clk to tx_clk0 or tx_clk1. The forwarded clocks get
  an arc from themselves whose matching transition holds their latency from
  core_clk (351 ps for a rise at SS with 5 fF), and whose opposite transition
  holds a value that no path has (482 ps on the rising edge, and minus the
  half period on the falling edge).
  A generated clock that the top creates on these pins cannot trace its
  latency through the model, so the transmit window is judged on the block
  (the lane table), not through the model.
- The min clock tree path of core_clk gives -239.9 ps for a fall at SS,
  which matches the fall latency less the half period.
- The setup and hold arcs are optimistic against the block's own sign-off
  timing by the derates that the tool leaves out (table below).

Check
=====

``scripts/check_views.tcl`` holds the LEF to the routed database (outline,
every pin shape by layer and place, pin edges and layers, obstructions on M1
to M7) and each model to flat timing of the netlist with its SPEF in sta, one
session for each corner and mode. The flat figures are taken as the tool
takes its arcs, without derates and port drivers, and the SPEF must annotate
every driver that has a load. The check fails on a missing file, a port
missing from a view, an arc that does not parse or has no flat figure, and a
difference beyond the tolerance.

The tolerance is 0.1 ps on setup and hold arcs, which then differ only by the
rounding of the Liberty text, and 2.0 ps on output arcs. An output table puts
the top's load at the driver, while flat timing puts the 5 fF at the far end
of the pin wire. That was worth up to 1.1 ps (rec_data at SS).

.. table:: Model against flat timing, largest difference (ps, run final-3)

   ==============================  ===========  ===========  ======================  ======================
   Arcs                            SS func      FF func      SS, against derated     FF, against derated
   ==============================  ===========  ===========  ======================  ======================
   rx_data setup and hold          0.00         0.00         -6.2                    -4.1
   cmd_valid, cmd_data             0.00         0.00         -23.6                   -14.4
   rec_ready                       0.00         0.00         -30.4                   -15.7
   cfg inputs                      0.00         0.00         -20.6                   -11.9
   tx_data outputs                 -0.42        -0.44        -19.0                   -12.1
   tx_clk outputs                  -0.25        -0.25        -18.7                   -11.8
   rec_valid, rec_data             -1.07        -1.01        -27.7                   -16.7
   cfg_rdata, cfg_ack              -0.72        -0.69        -15.2                   -8.7
   ==============================  ===========  ===========  ======================  ======================

The shift models agree with flat timing of the shift constraints to the same
figures. The two right-hand columns compare the model with flat timing that
keeps the constraints' 5% derates. A negative figure means that the model is
optimistic by that much. The top must carry it as margin on the block's port
paths, or derate the model's delay arcs by the same 5%, which covers the
output arcs but not the setup and hold arcs.

The check rejected both broken inputs of ``make views-bad``:

.. code-block:: text

   check views: pin cmd_valid: LEF {M4 0 115176 300 115200}, database {M4 0 114096 300 114120}
   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 32.45 ps, flat 7.45 ps

Times
=====

.. table:: Step times of make views (run final-3, two sessions at a time)

   ===========================  =================  ============
   Step                         Time               Peak memory
   ===========================  =================  ============
   copies (GDS, netlist, SPEF)  a few seconds      `-`
   abstract                     11 s               0.7 GB
   each model session           92 to 99 s         1.4 GB
   each flat timing session     196 to 219 s       1.1 GB
   comparison                   3 s                0.4 GB
   ``make views`` in all        630 s
   ``make views-bad``           4 s
   ===========================  =================  ============

Not checked
===========

The GDS is a copy and is not compared with the LEF. The obstructions are
checked by layer, not by shape. The SDC copies are not read back. The clock
tree arcs and the arcs of the resets, scan and test ports are parsed but not
compared, since the constraints time those ports without a port delay. The
models were not read into a top.

Timed simulation of the routed design
=====================================

Icarus Verilog 13 annotates OpenSTA's SDF (``write_sdf -include_typ``) onto
the kit's Verilog cell models, which do have specify blocks (the RVT files,
renamed for the LVT and SLVT cells). On a five-cell piece every buffer,
inverter and flop delay in the simulation equalled the SDF's typical value,
with ``-gspecify -ginterconnect`` and a ``timescale`` on the cells. Timing
checks are not supported. On the whole routed netlist the flat escaped names
(for example ``u_fault_injector.descriptor[4].fields0[10]$_DFF_P_``) are not
found, which gave thousands of SDF errors. With every escaped name made plain
in the netlist and the SDF, only the interconnects from the top-level ports
remained unannotated, but the annotation and five clock cycles had not
finished after 37 minutes, and the run was stopped. Verilator 5.046 ignores
``$sdf_annotate`` and every specify block, so it cannot simulate annotated
delays.

Closing run
===========

``make views`` on final-5 (the closing run's database) built every view in
8 min 37 s and then failed its own check on one arc in each of the four
models:

.. code-block:: text

   check views: func_SS: rec_ready core_clk setup_rising rise model 86.10 ps, flat 67.54 ps
   check views: func_FF: rec_ready core_clk setup_rising rise model 18.59 ps, flat -2.30 ps
   check views: FAIL 4 differences

The model was right. The worst rising path from rec_ready ends at
log_level[6], 838.2 ps after the port's arrival of 752.1 ps less the capture
latency and plus the setup time, which gives the model's 86.1 ps. The check
searched both transitions of a port at once, keeping 16 paths to each
endpoint, and the 16 worst paths to log_level[6] all started falling, so its
rising figure came from another endpoint. The check now searches each
transition on its own. Reading both result lists after both searches crashed
sta (the second search frees the paths of the first), so each list is read
before the next search. With that change the check passed on all four
models, and ``make views-bad`` again rejected both broken inputs:

.. code-block:: text

   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 22.30 ps, flat -2.70 ps
   check views: PASS

The flat timing sessions now take 258 to 282 s each, against 196 to 219 s.


Second closing run
==================

``make views`` on final-6 (run views-6, commit 9debe61 in the clean
checkout of the second closing run) built every view and passed its check
in 14 min 51 s, while another ``make signoff`` ran beside it. The flat timing
sessions took 311 to 358 s each. ``make views-bad`` rejected both broken
inputs again:

.. code-block:: text

   check views: LEF 201.366 by 134.73 um, 566 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   check views: PASS
   check views: pin cmd_valid: LEF {M4 0 115176 300 115200}, database {M4 0 114096 300 114120}
   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 20.82 ps, flat -4.18 ps

The largest difference between a model and flat timing was again 1.01 ps
(rec_data at SS). Against derated flat timing the rx_data arcs are now
optimistic by up to 10.2 ps at SS (6.5 ps on final-5), since the delay cells
of the shift-mode hold repair lie on those paths.

``make views`` on final-7, the database of release 1.1 (run views-7, commit
4a159c4), built every view and passed its check in 12 min 18 s, and
``make views-bad`` rejected both broken inputs:

.. code-block:: text

   check views: PASS
   check views: pin cmd_valid: LEF {M4 0 115176 300 115200}, database {M4 0 114096 300 114120}
   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 18.98 ps, flat -6.02 ps

Against derated flat timing the rx_data arcs are optimistic by up to 10.1 ps
at SS and 6.0 ps at FF on final-7.


Views of release 1.2
====================

Run views-8 built the views of final-7 again with the scripts of release
1.2 (working tree on commit e63063e), on a copy of the final database
(6_final.odb, GDS, SPEF and Liberty copies) with ``FLOW_DIR`` and
``VIEWS_DIR`` pointing at that copy. ``make views`` was given ``-o`` for
6_final.odb and 6_final.gds, so that it ran no flow stage. It built and
checked every view in 11 min 49 s, and ``make views-bad`` took 88 s. A run
of the same scripts just before it gave the same check lines in 12 min 2 s.
The release adds four things to the views and to their check.

- The SDC views stand alone. scripts/views_sdc.tcl reads the block's
  constraints with the sign-off helper on the timing netlist and SPEF, with
  SS and FF loaded, and writes each constraint as it was applied, with its
  written reason. Port delays keep the helper's ``-reference_pin``, since a
  number in ps holds one corner only (278.7 ps at SS against 184.9 ps at FF
  for core_clk).
- The models carry the derates. write_timing_model sets the derates of the
  constraints aside, so each model session sets every cell and wire delay of
  its graph to the derated value first. A second, early model gives the
  delay arcs their early values for the top's hold.
- The models relate tx_clk0 and tx_clk1 to core_clk, by
  scripts/views_forwarded_clocks.py on the written Liberty.
- cse.v is the timing netlist without fillers and taps, cse_lvs.v the LVS
  netlist with every cell and the supply connections.

Derates
-------

The first build read the derated delays back as SDF (write_sdf, every
minimum scaled by 0.95 and maximum by 1.05, read_sdf). The check then failed
on a few arcs by up to 1.79 ps (rec_ready hold at SS) against 0.1 ps
allowed. The SDF reader had not matched some conditional IOPATH entries,
those whose condition has no inverted input:

.. code-block:: text

   [WARNING STA-0191] ... cell OAI21x1_ASAP7_75t_L IOPATH B -> Y not found.
   [WARNING STA-0191] ... cell OA211x2_ASAP7_75t_L IOPATH B -> Y not found.

Those arcs kept the value of the unconditional entry before them, which the
reader applies to every condition. Switching the default arcs off
(``sta_cond_default_arcs_enabled``) cut the model from 2,638 to 1,526 arcs
and was dropped. The session now sets each arc's minimum and maximum delay
in the graph itself (``sta::set_arc_delay``, 925,530 arcs), and every setup
and hold arc then agreed with derated flat timing to 0.00 ps.

The first early model was written with every maximum delay set to its
early value. write_timing_model takes the latest path to an output, and
the check, which holds the early arcs to the earliest arrival, failed by up
to 79.7 ps (rec_valid at SS) and 8.7 ps (tx_data at SS). The session now
moves each early table by the difference between the earliest and latest
early arrival at its output, and the early arcs agree to 0.9 ps.

Results
-------

The check's lines of views-8, with one group line of the late and of the
early model at SS shown (every setup and hold group of the four late models
came out at 0.00 ps):

.. code-block:: text

   check views: LEF 201.366 by 134.73 um, 566 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   check views: func_SS, 2634 arcs, 2520 compared
     rec_data rising_edge         model - flat  -1.75 ps, derates in flat   24.22 ps
   check views: func_SS_early, 2634 arcs, 2520 compared
     rec_valid rising_edge        model - flat   0.87 ps, early - late flat -172.58 ps
   check views: shift_SS, 2632 arcs, 2520 compared
   check views: shift_SS_early, 2632 arcs, 2520 compared
   check views: func_FF, 2634 arcs, 2520 compared
   check views: func_FF_early, 2634 arcs, 2520 compared
   check views: shift_FF, 2632 arcs, 2520 compared
   check views: shift_FF_early, 2632 arcs, 2520 compared
   check views: cse.v 54187 cells, 0 physical-only; cse_lvs.v 361121 cells with 306934 physical-only (FILLER_ASAP7_75t_L, FILLER_ASAP7_75t_SL, FILLERxp5_ASAP7_75t_L, FILLERxp5_ASAP7_75t_SL, TAPCELL_ASAP7_75t_L)
   check views: cse_func.sdc, 2236 port slacks at SS and FF, largest difference from the constraints 0.00 ps
   check views: cse_shift.sdc, 2240 port slacks at SS and FF, largest difference from the constraints 0.00 ps
   check views: PASS

.. table:: Model against flat timing with derates, before and after (ps, SS, functional mode)

   ============================  =========================  =========================
   Arcs                          views-7, no derates        views-8
   ============================  =========================  =========================
   rec_ready setup and hold      -27.8                      0.00
   cmd_valid, cmd_data           -22.1                      0.00
   tx_data outputs               -19.1                      -0.60
   rec_valid, rec_data           -26.8                      -1.75
   tx_clk from core_clk          no arc                     -0.85
   ============================  =========================  =========================

``make views-bad`` rejected each broken input for its own reason:

.. code-block:: text

   check views: pin cmd_valid: LEF {M4 0 115176 300 115200}, database {M4 0 114096 300 114120}
   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 24.53 ps, flat -0.47 ps
   check views: cse_func_helper.sdc line 6 names /opt/signoff: source /opt/signoff/sdc.tcl
   check views: cse_func.sdc: cmd_valid setup slack at SS 370.11 ps, constraints 360.11 ps
   check views: func_SS: tx_clk0 core_clk rising_edge rise model 389.57 ps, flat 370.42 ps
   check views: func_SS: rec_ready core_clk setup_rising rise model 93.68 ps, flat 120.40 ps, 93.68 ps without derates: the arc carries no derate
   check views: cse.v: 1 physical-only cells, first FILLER_added (FILLERxp5_ASAP7_75t_L)

The sources of these inputs are tests/cases/views_move_pin.py,
views_change_arc.py, views_source_helper.py (which also puts an
at_mean_arrival back, reported on its own line), views_change_delay.py,
views_change_forwarded_clock.py, views_underate_arc.py and
views_add_filler.py.

Reference pins
--------------

The SDC check loads both corners in one session, so that the constraints
read with the helper pick the same reference registers as the views. Sign-off
reads one corner a session and may pick others. On final-7, sessions with SS
alone, FF alone and both picked these core_clk registers
(u_cmd_monitor.entry[4].read_fields[24], entry[3].read_fields[10] and
entry[3].read_fields[10]), whose latencies differ by 0.06 ps at SS. The
largest difference is 0.44 ps for rx_clk1 at SS. A session with both corners
mixes them in the latency of tx_clk0 and tx_clk1, so its transmit pin slacks
(-182.7 ps of setup at SS) are not sign-off figures, while SS alone gave the
sign-off's -6.7 ps. The check only needs both readings to agree.

A top in OpenSTA with one copy of the func models (late as maximum and
early as minimum library), tx_clk0 and tx_clk1 created on the copy's pins
with core_clk at its core_clk pin as master, 5 fF on every pin and the
transmit lanes' constraints traced both forwarded clocks through the
models and timed all 160 transmit pins:

.. table:: Transmit window through the models against the block's sign-off (ps)

   ==========  ====================  ====================
   Slack       models (views-8)      sign-off (signoff-7)
   ==========  ====================  ====================
   setup, SS   -30.9                 -6.7
   hold, SS    -42.4                 -14.4
   setup, FF   -21.0                 -2.7
   hold, FF    -9.7                  met
   ==========  ====================  ====================

The models are pessimistic by 22 to 28 ps at SS, because a top cannot remove
the pessimism of the core_clk path that a lane's clock and data arcs share
inside the block. This top is a trial in a scratch folder, not part of the
check.

.. table:: Step times of make views (run views-8, on 4 threads)

   =====================================  ==============  ============
   Step                                   Time            Peak memory
   =====================================  ==============  ============
   netlists and abstract (side by side)   4 and 6 s       0.7 GB
   SDC views, func and shift              98 and 100 s    1.7 GB
   each model session (late and early)    97 to 115 s     1.7 GB
   each flat timing session               243 to 267 s    1.0 GB
   SDC check, constraints                 104 and 110 s   1.7 GB
   SDC check, views                       46 and 48 s     1.5 GB
   comparison                             7 s             0.9 GB
   ``make views`` in all                  709 s
   ``make views-bad``                     88 s
   =====================================  ==============  ============

Not checked: the GDS is still a copy and is not compared with the LEF. The
LVS netlist is counted against the database but not traced. The clock tree
arcs of the models are parsed but not compared, and neither are the arcs of
the resets, scan and test ports. The SDC views were read by OpenSTA only.

Release run
===========

Run views-9 built the views of final-9, the database of release 1.2, with
``make views`` in the clean checkout of commit e245f65 that built it, right
after its ``make signoff``. It took 18 min 35 s beside a detailed route and
other work (views-8 took 11 min 49 s on a quieter machine), with a peak of
1.7 GB, and passed:

.. code-block:: text

   check views: LEF 201.366 by 134.73 um, 566 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   check views: func_SS, 2634 arcs, 2520 compared
     rec_data rising_edge         model - flat  -1.69 ps, derates in flat   24.29 ps
   check views: func_SS_early, 2634 arcs, 2520 compared
     rec_valid rising_edge        model - flat   0.87 ps, early - late flat -172.74 ps
   check views: cse.v 54141 cells, 0 physical-only; cse_lvs.v 361240 cells with 307099 physical-only (FILLER_ASAP7_75t_L, FILLER_ASAP7_75t_SL, FILLERxp5_ASAP7_75t_L, FILLERxp5_ASAP7_75t_SL, TAPCELL_ASAP7_75t_L)
   check views: cse_func.sdc, 2236 port slacks at SS and FF, largest difference from the constraints 0.00 ps
   check views: cse_shift.sdc, 2240 port slacks at SS and FF, largest difference from the constraints 0.00 ps
   check views: PASS

Every setup and hold group of the four late models came out at 0.00 ps
again, and the largest difference of a late output arc from derated flat
timing was 1.69 ps (rec_data at SS). ``make views-bad`` then saw the check
fail on each of its seven broken inputs:

.. code-block:: text

   check views: pin cmd_valid: LEF {M4 0 115176 300 115200}, database {M4 0 114096 300 114120}
   check views: func_SS: rx_data0[5] rx_clk0 setup_rising rise model 25.18 ps, flat 0.18 ps
   check views: cse_func_helper.sdc line 6 names /opt/signoff: source /opt/signoff/sdc.tcl
   check views: cse_func.sdc: cmd_valid setup slack at SS 274.98 ps, constraints 264.98 ps
   check views: func_SS: tx_clk0 core_clk rising_edge rise model 394.67 ps, flat 375.52 ps
   check views: func_SS: rec_ready core_clk setup_rising rise model 98.61 ps, flat 125.76 ps, 98.61 ps without derates: the arc carries no derate
   check views: cse.v: 1 physical-only cells, first FILLER_added (FILLERxp5_ASAP7_75t_L)

The three broken models of views-bad are now written through one shared
reader of the model's arcs (tests/cases/liberty_arcs.py). ``make views-bad``
ran a second time on views-9 with that reader and gave the same seven lines. The transmit window through the models in a trial top was measured
on views-8 only and was not repeated on views-9.
