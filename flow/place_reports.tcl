file mkdir $out/reports
set report $out/reports/3_place

proc arrival {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        return ""
    }
    sta::time_sta_ui [[lindex $ends 0] data_arrival_time]
}

# transmit lanes
# Before the tree the forwarded clocks are ideal, so their pins would be
# judged against a bare core_clk edge. Each lane clock gets the latency that
# its own toggling flop, XOR and port buffer give instead, early and late on
# each edge, and every data pin is then checked against it as after the tree.
proc pair_flops {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend found $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend waiting [$input getNet]
                }
            }
        }
    }
    return $found
}

set lanes {}
foreach lane {0 1} {
    set clock_net [[$block findBTerm tx_clk$lane] getNet]
    set clock_pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == output"]
    foreach flop [pair_flops $clock_net] {
        set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "fall" : "rise"}]
        set edge_time [expr {$edge eq "fall" ? 0.5 * [sta::time_sta_ui [[get_clocks core_clk] period]] : 0.0}]
        set launch [get_cells [$flop getName]]
        set clock_late [arrival -unconstrained -path_delay max -from $launch -${edge}_through $clock_pin]
        set clock_early [arrival -unconstrained -path_delay min -from $launch -${edge}_through $clock_pin]
        set latest ""
        set earliest ""
        foreach pin [get_ports tx_data$lane\[*\]] {
            set late [arrival -path_delay max -${edge}_from [get_clocks core_clk] -to $pin]
            set early [arrival -path_delay min -${edge}_from [get_clocks core_clk] -to $pin]
            if {$late ne "" && ($latest eq "" || $late > $latest)} {
                set latest $late
            }
            if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
                set earliest $early
            }
        }
        lappend lanes [format "tx lane %d %s: clock pin %.1f to %.1f ps, data pins %.1f to %.1f ps after the edge" \
            $lane $edge $clock_early $clock_late $earliest $latest]
        set_clock_latency -source -$edge -early [expr {$clock_early - $edge_time}] [get_clocks tx_clk$lane]
        set_clock_latency -source -$edge -late [expr {$clock_late - $edge_time}] [get_clocks tx_clk$lane]
    }
}

# setup at SS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay max -group_path_count 1000 -format end > $report.setup_ends.rpt
# The mark loop runs from the registered decisions through the count compare
# and the mark select back into the predictor slices.
report_checks -path_delay max -from [get_cells p2_corrected*] -to [get_cells u_predictor.*] -group_path_count 10 -digits 1 > $report.mark_loop.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_checks -path_delay max -path_group {tx_clk0 tx_clk1} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.tx_setup.rpt
report_checks -path_delay min -path_group {tx_clk0 tx_clk1} -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.tx_hold.rpt

# failing core_clk paths by unit, from start to end
proc unit_of {pin} {
    set name [regsub {/[^/]*$} [get_full_name $pin] {}]
    set cut [string last . [regsub {\[[^]]*\]\$.*$} $name {}]]
    expr {$cut < 0 ? "cse" : [string range $name 0 [expr {$cut - 1}]]}
}
set by_unit [dict create]
foreach end [find_timing_paths -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [$end pin]] <- [unit_of [[[$end path] start_path] pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $by_unit $key]} {
        dict set by_unit $key [list 0 $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
    lassign [dict get $by_unit $key] count worst start finish
    dict set by_unit $key [list [incr count] [expr {min($worst, $slack)}] $start $finish]
}
set units [open $report.core_units.rpt w]
puts $units "failing core_clk endpoints by end unit <- start unit: count, worst slack (ps), worst path"
foreach {key value} [lsort -stride 2 -real -index {1 1} $by_unit] {
    lassign $value count worst start finish
    puts $units [format "%-60s %5d %7.1f  %s -> %s" $key $count $worst $start $finish]
}
close $units

# worst and total slack by clock
set groups {}
foreach group {core_clk rx_clk0 rx_clk1 cfg_clk tx_clk0 tx_clk1} {
    set worst ""
    set total 0.0
    foreach end [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$end slack]]
        set total [expr {$total + $slack}]
    }
    set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if {[llength $ends]} {
        set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
    set hold_ends [find_timing_paths -path_delay min -path_group $group -group_path_count 1]
    set hold [expr {[llength $hold_ends] ? [sta::time_sta_ui [[lindex $hold_ends 0] slack]] : ""}]
    lappend groups $group $worst $total $hold
}

# cells
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $report.summary.rpt w]
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {clock worst total hold} $groups {
    puts $summary [format "%-8s setup worst %7.1f ps, total %9.1f ps, hold worst %6.1f ps" $clock $worst $total $hold]
}
puts $summary [join $lanes \n]
puts $summary [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2" $cells $slvt [expr {100.0 * $slvt / $cells}] $area]
close $summary
puts [exec cat $report.summary.rpt]
