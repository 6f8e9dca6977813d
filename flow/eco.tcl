source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_constraints
use_repair_cells
set block [ord::get_db_block]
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
