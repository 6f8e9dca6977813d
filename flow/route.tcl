source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}

# The global route and its repair are written as 5_1_grt, and the detailed
# route starts from there.
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
    read_db $out/4_cts.odb
} else {
    read_db $out/5_1_grt.odb
}
set ::clock_tree_built 1
read_constraints
wire_rc
set_wire_rc -clock -layer $clock_wire_layer
use_repair_cells
file mkdir $out/reports
set report $out/reports/5_route

# The transmit lanes are judged one corner at a time and are left out of
# repair, as after the tree.
set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]

# repair_design passes over nets that case analysis holds constant. test_mode
# is held low in this view, yet sign-off checks the slew of its net in both
# modes, so the port is freed while the nets are repaired.
proc repair_nets {} {
    global slew_margin
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports test_mode]
}

if {$step eq "global"} {
    # global route
    # Clock nets stay on the upper layers, where the tree was estimated.
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
    pin_access
    # Detailed routing starts only from a clean global route. The router
    # writes its congestion report only when overflow is left, and the
    # incremental routes below stop with an error of their own if they overflow.
    file delete -force $report.congestion.rpt
    global_route -congestion_iterations 50 -congestion_report_file $report.congestion.rpt -allow_congestion -verbose
    if {[file exists $report.congestion.rpt] && [file size $report.congestion.rpt] > 0} {
        write_db $out/5_1_grt_overflow.odb
        stop "global route overflows, see the final congestion report above and $report.congestion.rpt"
    }
    puts "global route: no overflow"
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    # repair on global route parasitics
    repair_nets
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt
    estimate_parasitics -global_routing

    # Timing repair upsizes loads after the nets were repaired, which left
    # flop outputs over the slew limit at sign-off, so the nets are repaired
    # again after it. Those buffers, the hold buffers and the wires rerouted
    # around them can cost setup in turn, so timing and nets are repaired in
    # two rounds.
    foreach round {1 2} {
        repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 40
        repair_nets
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $report.congestion_timing_$round.rpt
        estimate_parasitics -global_routing
    }
    if {[catch {check_placement -verbose} message]} {
        stop "placement is not legal after repair: $message"
    }
    global_connect

    # ASAP7 has no antenna rules, so this finds nothing unless the kit changes.
    repair_antennas -iterations 3
    check_antennas -report_file $report.antenna_grt.rpt

    report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.grt_setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.grt_hold.rpt
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "global route: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
        $setup_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold_slack]

    # Detailed routing starts only with setup nearly met.
    if {$setup_slack < -50} {
        stop [format "setup slack %.1f ps at global route is more than 50 ps short" $setup_slack]
    }
    write_db $out/5_1_grt.odb
} else {
    # detailed route
    detailed_route -output_drc $report.drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $report.antenna.rpt
    write_db $out/5_route.odb
}
