source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints
wire_rc
set_wire_rc -clock -layer $clock_wire_layer
use_repair_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out/reports
set report $out/reports/7_eco

# The transmit lanes are judged one corner at a time and are left out, as in
# the earlier stages.
set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]

# parasitics of the routed design, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco_before.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/7_eco_before.spef
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $report.before_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report.before_hold.rpt

# timing repair on the routed cells
# Existing cells are locked around the legalisation, so that only new and
# resized cells move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# read-lane clock cells
# Each FIFO entry's gate drives four buffers, and each buffer 40 flops over up
# to 40 um. Larger cells bring the clock-pin slew of the entries under the
# 60 ps limit at TT and take a few picoseconds off the lane trees.
set rx_eco_gate ICGx8DC_ASAP7_75t_SL
set rx_eco_entry_buffer BUFx16f_ASAP7_75t_SL
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_rx_lane*.u_fifo.g_entry*.u_gate.u_icg} $name]} {
        $inst swapMaster [[ord::get_db] findMaster $rx_eco_gate]
    } elseif {[string match {u_rx_lane*.u_fifo.g_entry*.u_gate.u_icg_buffer_*} $name]} {
        $inst swapMaster [[ord::get_db] findMaster $rx_eco_entry_buffer]
    }
}

# chain heads of the read lanes
# A chain head is a port register, through scan_in, and must be clocked
# within 50 ps of the mean of its lane's port registers. A head that sits
# near the lane's root gets a delay cell on its clock pin.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
        set net $next
    }
}
set head_delay_cell HB3xp67_ASAP7_75t_SL
set head_skew_margin 40
foreach {chain lane} {0 0 1 0 2 1 3 1} {
    set head [chain_head $chain]
    set clock_pin [get_pins [$head getName]/CLK]
    set edge [expr {[string match SDFL* [[$head getMaster] getName]] ? "fall" : "rise"}]
    set arrival [expr {[get_property $clock_pin arrival_max_$edge] - ($edge eq "fall" ? 500.0 : 0.0)}]
    set total 0.0
    set capture [get_pins "u_rx_lane$lane.rise_capture*/CLK"]
    foreach pin $capture {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $capture]}]
    puts [format "eco: chain %d head %s clocked at %.1f ps, lane %d capture mean %.1f ps" $chain [$head getName] $arrival $lane $mean]
    if {$arrival < $mean - $head_skew_margin} {
        insert_buffer -net [get_full_name [get_nets -of_objects $clock_pin]] -buffer_cell $head_delay_cell \
            -load_pins $clock_pin -buffer_name chain${chain}_head_delay -location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]
        puts "eco: chain $chain head gets $head_delay_cell on its clock pin"
    }
}

repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
set unlocked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins were added, moved or resized lose their wires and are
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# The incremental global route writes guides for every net, and the detailed
# router would then route every net again over its own wires. Only the
# touched nets keep their guides, and the rest stand as fixed wiring.
set guided 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        incr guided
    } else {
        $net clearGuides
    }
}
puts "eco: $guided nets keep their guides"
detailed_route -output_drc $report.drc.rpt -verbose 1

# fill, as in the final stage
set fillers {}
foreach vt $repair_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
    stop "placement is not legal after the ECO: $message"
}
global_connect
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]] $out/7_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/7_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/7_eco.spef
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report.hold.rpt
foreach corner {SS FF} {
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack] 0] slack]]
    puts [format "eco %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
}
