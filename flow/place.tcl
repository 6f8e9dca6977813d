source flow/load.tcl
read_views
read_db $out/2_floorplan.odb
read_constraints
wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLVT and RVT stay out until timing repair after the clock tree, which owns the SLVT share.
set_dont_use [concat $dont_use *_ASAP7_75t_R *_ASAP7_75t_SL]

# ties and synthesis buffers
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_$synth_vt/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_$synth_vt/H]
remove_buffers

# A fanout limit makes repair build trees for scan_en and the resets, where
# slew repair alone strings buffers one after another.
set_max_fanout $max_fanout [current_design]

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/3_1_global_place.odb

# transmit lanes and scan chains
source flow/cse/tx_lanes.tcl
place_lane_cells
source flow/scan_stitch.tcl

# port buffers
# buffer_ports leaves out inputs held by case analysis, so those get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$synth_vt
foreach port {test_mode} {
    insert_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_$synth_vt \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}
place_lane_buffers

# electrical repair
estimate_parasitics -placement
repair_design

# detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    stop "placement is not legal: $message"
}
global_connect
estimate_parasitics -placement

check_lane_cells
source flow/place_checks.tcl
write_db $out/3_place.odb
source flow/place_reports.tcl
