source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints func 0
file mkdir $out/reports
set report $out/reports/6_final

# names
# Buffers named after a flat instance by insert_buffer lose the escapes on
# their brackets, and the SPEF reader then finds neither them nor their
# nets. They get the escaped form that every other flat name has, while the
# nets of bus ports keep their plain bit names.
proc escaped {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    return $name
}
set block [ord::get_db_block]
set objects [$block getInsts]
foreach net [$block getNets] {
    if {![llength [$net getBTerms]]} {
        lappend objects $net
    }
}
set renamed 0
foreach object $objects {
    set name [$object getName]
    set fixed [escaped $name]
    if {$fixed ne $name} {
        if {![$object rename $fixed]} {
            stop "cannot rename $name to $fixed"
        }
        incr renamed
    }
}
puts "names: $renamed instances and nets given escaped brackets"

# fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires above them.
set fillers {}
foreach vt $repair_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
    stop "placement is not legal after fill: $message"
}
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]] $out/6_final.v

# parasitics for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/6_final.spef
}

# reports
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.hold.rpt
set summary [open $report.summary.rpt w]
foreach corner {SS FF} {
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -corner $corner -path_delay max -sort_by_slack] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -corner $corner -path_delay min -sort_by_slack] 0] slack]]
    puts $summary [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
}
puts $summary [format "total negative setup slack %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "The transmit lanes are timed here with both corners loaded, which mixes their latencies; they are judged one corner at a time."
close $summary
puts [exec cat $report.summary.rpt]
report_design_area
