source scripts/measure_session.tcl
set corner $::env(CORNER)
set parasitics [open_measurement "clock report" {global placement}]
set block [ord::get_db_block]

set lines {}

# transmit lanes, for information
# Worst slack of each lane's data pins against its forwarded clock, with the
# constraints' derates.
foreach lane {0 1} {
    set pins [get_ports tx_data$lane\[*\]]
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pins -sort_by_slack] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $pins -sort_by_slack] 0] slack]]
    lappend lines [format "tx lane %d %s  data against tx_clk%d: setup slack %.1f ps, hold slack %.1f ps" $lane $corner $lane $setup $hold]
}

# The targets are the insertion and skew of the built tree itself, so they
# are measured without the derates that the constraints add for variation.
unset_timing_derate

# limits in ps, which the environment may tighten: insertion and skew per clock
set limits [dict create core_clk {350 80} rx_clk0 {150 30} rx_clk1 {150 30}]
foreach clock [dict keys $limits] {
    lassign [dict get $limits $clock] insertion skew
    foreach {name value} [list INSERTION $insertion SKEW $skew] {
        set key [string toupper $clock]_${name}_PS
        if {[info exists ::env($key)]} {
            if {![string is double -strict $::env($key)] || $::env($key) > $value} {
                stop "clock report: $key must be a number of at most $value"
            }
            set value $::env($key)
        }
        lappend bounds($clock) $value
    }
}

# Each sink is measured on its active edge, and clock gates are left out
# since they are not sinks.
proc sink_latencies {clock} {
    # the constraints give every clock its default waveform
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latencies {}
    foreach {edge offset} [list rise 0.0 fall $half] {
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival]} {
                stop "clock report: no arrival at [get_full_name $pin]"
            }
            dict set latencies [get_full_name $pin] [expr {$arrival - $offset}]
        }
    }
    return $latencies
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

set failures 0
foreach clock [dict keys $limits] {
    lassign $bounds($clock) insertion_limit skew_limit
    set latencies [sink_latencies $clock]
    if {[dict size $latencies] == 0} {
        stop "clock report: $clock has no sinks"
    }
    lassign [spread [dict values $latencies]] earliest latest
    set order [lsort -real -stride 2 -index 1 -decreasing $latencies]

    # rx skew counts the lane's capture flops only
    if {[regexp {^rx_clk(\d)$} $clock -> lane]} {
        set counted [dict filter $latencies key "u_rx_lane$lane.*_capture\\\[*"]
        if {[dict size $counted] != 160} {
            stop "clock report: $clock has [dict size $counted] capture flops, not 160"
        }
    } else {
        set counted $latencies
    }
    lassign [spread [dict values $counted]] skew_earliest skew_latest
    set skew [expr {$skew_latest - $skew_earliest}]
    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    lappend lines [format "%-8s %s  insertion %5.1f to %5.1f ps (limit %s) over %d sinks, skew %4.1f ps (limit %s) over %d sinks  %s" \
        $clock $corner $earliest $latest $insertion_limit [dict size $latencies] $skew $skew_limit [dict size $counted] $verdict]
    lappend lines [format "         latest: %s" [join [lmap {pin value} [lrange $order 0 5] {format "%s %.1f" $pin $value}] ", "]]
}

puts "clock report: [file tail $::env(DATABASE)] at $corner, parasitics $parasitics"
puts [join $lines \n]
if {$failures} {
    stop "clock report: $failures clocks miss their targets at $corner"
}
puts "clock report: every clock meets its targets at $corner"
