source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
read_db $out/5_1_grt.odb
wire_rc
set_wire_rc -clock -layer $clock_wire_layer
use_repair_cells
file mkdir $out/reports
set report $out/reports/5_1_grt_shift

# read-lane inputs in shift mode
# The functional view gives these inputs their 170 ps pin window, while in
# shift mode the tester drives them from the mean register arrival, as it
# does the scan pins. Their hold is therefore repaired in a session of its
# own, in the sign-off constraints of that mode. Every other shift path has
# the same hold check in the flow's functional view, where it was repaired
# with the functional setup in sight, so only paths from the lane pins are
# left to this repair.
set ::clock_tree_built 1
read_constraints shift 0
set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -digits 1 > $report.before.rpt
report_worst_slack -min -digits 1

set other_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match rx_data* [get_full_name $port]]} {
        lappend other_inputs $port
    }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -from [all_registers -clock_pins]

proc lane_endpoints {margin file} {
    report_checks -path_delay min -from [get_ports {rx_data0[*] rx_data1[*]}] -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $file
    set channel [open $file]
    set table [read $channel]
    close $channel
    set found {}
    foreach line [split $table \n] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            lappend found [list $pin $slack]
        }
    }
    lsort -real -index 1 $found
}

set before [lane_endpoints $hold_margin $report.lanes_before.rpt]
puts [format "shift hold: %d lane endpoints below the %d ps margin" [llength $before] $hold_margin]
foreach endpoint [lrange $before 0 9] {
    puts [format "  %-50s %7.1f ps" {*}$endpoint]
}
if {[llength $before]} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -verbose
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
        stop "placement is not legal after the shift hold repair: $message"
    }
    global_route -end_incremental -congestion_report_file $report.congestion.rpt
    if {[file exists $report.congestion.rpt] && [file size $report.congestion.rpt] > 0} {
        stop "global route overflows after the shift hold repair, see $report.congestion.rpt"
    }
    global_connect
    estimate_parasitics -global_routing
}
set after [lane_endpoints $hold_margin $report.lanes_after.rpt]
puts [format "shift hold: %d lane endpoints below the margin after repair" [llength $after]]
foreach endpoint [lrange $after 0 9] {
    puts [format "  %-50s %7.1f ps" {*}$endpoint]
}

# the whole shift view, for the record
unset_path_exceptions -hold -from $other_inputs
unset_path_exceptions -hold -from [all_registers -clock_pins]
report_checks -path_delay min -group_path_count 20 -digits 1 > $report.after.rpt
report_worst_slack -min -digits 1
write_db $out/5_1_grt.odb
