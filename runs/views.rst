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
