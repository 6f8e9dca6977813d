source scripts/measure_session.tcl
set corner $::env(CORNER)
set parasitics [open_measurement "lane table" {global}]
set block [ord::get_db_block]

proc ps {time} {
    sta::time_sta_ui $time
}

proc bits {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    get_ports $names
}

# The worst path to each endpoint, and every endpoint must be constrained.
proc endpoint_paths {what expected args} {
    set paths [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] != $expected} {
        stop "lane table: $what has [llength $paths] constrained endpoints, not $expected"
    }
    return $paths
}

proc worst_slack {paths} {
    lindex [lsort -real [lmap path $paths {ps [$path slack]}]] 0
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

# read lanes, with the constraints' derates
# Bit 16i + k of a lane goes to rise_capture[16i + k] and fall_capture[16i + k].
set capture_pattern {^u_rx_lane(\d)\.(rise|fall)_capture\[(\d+)\]}
foreach lane {0 1} {
    for {set device 0} {$device < 5} {incr device} {
        set first [expr {16 * $device}]
        set pins [bits rx_data$lane $first [expr {$first + 15}]]
        foreach delay {max min} {
            set paths [endpoint_paths "rx_data$lane device [expr {5 * $lane + $device}] ($delay)" 32 -from $pins -path_delay $delay]
            foreach path $paths {
                set name [get_full_name [get_cells -of_objects [$path pin]]]
                if {![regexp $capture_pattern $name -> flop_lane edge bit] || $flop_lane != $lane || $bit / 16 != $device} {
                    stop "lane table: rx_data$lane device [expr {5 * $lane + $device}] ends at $name, not at its capture flops"
                }
            }
            set rx_slack($lane,$device,$delay) [worst_slack $paths]
        }
    }
}

# transmit lanes, with the constraints' derates
# Each edge of core_clk launches the data and the forwarded clock together,
# and is checked against the same edge of tx_clk.
proc tx_paths {lane device edge delay} {
    set first [expr {16 * $device}]
    set pins [bits tx_data$lane $first [expr {$first + 15}]]
    set what "tx_data$lane device [expr {5 * $lane + $device}] ($edge edge, $delay)"
    set paths [endpoint_paths $what 16 -${edge}_from [get_clocks core_clk] -to $pins -path_delay $delay]
    set transition [dict get {rise ^ fall v} $edge]
    foreach path $paths {
        set clock [get_property [$path target_clk] name]
        if {$clock ne "tx_clk$lane" || [[$path target_clk_edge] transition] ne $transition} {
            stop "lane table: $what is checked against $clock [[$path target_clk_edge] transition]"
        }
    }
    return $paths
}

foreach lane {0 1} {
    for {set device 0} {$device < 5} {incr device} {
        foreach delay {max min} {
            set slacks {}
            foreach edge {rise fall} {
                lappend slacks [worst_slack [tx_paths $lane $device $edge $delay]]
            }
            set tx_slack($lane,$device,$delay) [lindex [lsort -real $slacks] 0]
        }
    }
}

# The skews and arrival spreads are of the built design itself, without the
# derates and uncertainty that the constraints add for variation.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# rx_clk arrival at each capture flop, on its active edge
foreach lane {0 1} {
    set half [expr {[get_property [get_clocks rx_clk$lane] period] / 2.0}]
    foreach {edge offset} [list rise 0.0 fall $half] {
        foreach pin [all_registers -clock_pins -${edge}_clock rx_clk$lane] {
            set name [get_full_name $pin]
            if {![regexp $capture_pattern $name -> flop_lane flop_edge bit]} {
                continue
            }
            if {$flop_lane != $lane || $flop_edge ne $edge} {
                stop "lane table: $name is clocked by the $edge edge of rx_clk$lane"
            }
            set arrival [get_property $pin arrival_max_$edge]
            if {![string is double -strict $arrival]} {
                stop "lane table: no arrival at $name"
            }
            lappend arrivals($lane,[expr {$bit / 16}]) [expr {$arrival - $offset}]
        }
    }
    set lane_arrivals {}
    for {set device 0} {$device < 5} {incr device} {
        if {![info exists arrivals($lane,$device)] || [llength $arrivals($lane,$device)] != 32} {
            stop "lane table: rx_clk$lane does not reach the 32 capture flops of device [expr {5 * $lane + $device}]"
        }
        lappend lane_arrivals {*}$arrivals($lane,$device)
    }
    set arrivals($lane,all) $lane_arrivals
}

# Data against clock at the pins, from the timer's checks with no derate and
# no uncertainty. Setup gives the latest data, with the clock's early edge,
# and hold the earliest, with its late edge. The checks credit the tree that
# both share.
foreach lane {0 1} {
    for {set device 0} {$device < 5} {incr device} {
        foreach edge {rise fall} {
            foreach path [tx_paths $lane $device $edge max] {
                set clock_arrival [expr {[$path data_required_time] + [$path margin]}]
                lappend offsets($lane,$device) [ps [expr {[$path data_arrival_time] - $clock_arrival}]]
            }
            foreach path [tx_paths $lane $device $edge min] {
                set clock_arrival [expr {[$path data_required_time] - [$path margin]}]
                lappend offsets($lane,$device) [ps [expr {[$path data_arrival_time] - $clock_arrival}]]
            }
        }
    }
}

# table
proc lane_worst {name lane} {
    upvar $name slack
    foreach device {0 1 2 3 4} {
        foreach delay {max min} {
            lappend worst($delay) $slack($lane,$device,$delay)
        }
    }
    list [lindex [lsort -real $worst(max)] 0] [lindex [lsort -real $worst(min)] 0]
}

set lines {}
foreach lane {0 1} {
    foreach device {0 1 2 3 4} {
        lassign [spread $arrivals($lane,$device)] earliest latest
        lappend lines [format "rx lane %d device %d  setup %6.1f ps  hold %6.1f ps  clock %6.1f to %6.1f ps  skew %5.1f ps" \
            $lane [expr {5 * $lane + $device}] $rx_slack($lane,$device,max) $rx_slack($lane,$device,min) \
            $earliest $latest [expr {$latest - $earliest}]]
    }
    lassign [lane_worst rx_slack $lane] setup hold
    lassign [spread $arrivals($lane,all)] earliest latest
    lappend lines [format "rx lane %d all       setup %6.1f ps  hold %6.1f ps  clock %6.1f to %6.1f ps  skew %5.1f ps" \
        $lane $setup $hold $earliest $latest [expr {$latest - $earliest}]]
}
foreach lane {0 1} {
    set lane_offsets {}
    foreach device {0 1 2 3 4} {
        lassign [spread $offsets($lane,$device)] earliest latest
        lappend lane_offsets {*}$offsets($lane,$device)
        lappend lines [format "tx lane %d device %d  setup %6.1f ps  hold %6.1f ps  data against clock %6.1f to %6.1f ps" \
            $lane [expr {5 * $lane + $device}] $tx_slack($lane,$device,max) $tx_slack($lane,$device,min) $earliest $latest]
    }
    lassign [lane_worst tx_slack $lane] setup hold
    lassign [spread $lane_offsets] earliest latest
    lappend lines [format "tx lane %d all       setup %6.1f ps  hold %6.1f ps  data against clock %6.1f to %6.1f ps" \
        $lane $setup $hold $earliest $latest]
}

puts "lane table: $::env(DATABASE) at $corner, parasitics $parasitics"
puts [join $lines \n]
puts "lane table: end"
