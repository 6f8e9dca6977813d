source scripts/measure_session.tcl
set corner $::env(CORNER)
set estimates [expr {[info exists ::env(ESTIMATES)] ? $::env(ESTIMATES) : {}}]
set parasitics [open_measurement "pointer delay" $estimates]
set bound 200.0

proc ps {time} {
    sta::time_sta_ui $time
}

proc clock_arrival {pin what} {
    set arrival [get_property $pin $what]
    if {![string is double -strict $arrival]} {
        stop "pointer delay: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# C0 flops by lane
# c0_hb bit 80c + 8d + k belongs to device d, and devices 0 to 4 are lane 0.
set c0_latest {}
foreach pin [get_pins c0_hb*/CLK] {
    if {![regexp {^c0_hb\[(\d+)\]} [get_full_name $pin] -> bit]} {
        stop "pointer delay: unexpected C0 flop [get_full_name $pin]"
    }
    set lane [expr {($bit % 80) / 8 < 5 ? 0 : 1}]
    set arrival [clock_arrival $pin arrival_max_rise]
    if {![dict exists $c0_latest $lane] || $arrival > [dict get $c0_latest $lane]} {
        dict set c0_latest $lane $arrival
    }
}

puts "pointer delay: corner $corner, parasitics $parasitics"
set worst 0.0
foreach lane {0 1} {
    if {![dict exists $c0_latest $lane]} {
        stop "pointer delay: no C0 flop of lane $lane"
    }

    # Gray flop clock pin to the first stage, with its setup
    set gray [get_cells u_rx_lane$lane.u_fifo.u_write_sync.d*]
    set first [get_cells u_rx_lane$lane.u_fifo.u_write_sync.stage*]
    if {[llength $gray] != 3 || [llength $first] != 3} {
        stop "pointer delay: lane $lane has [llength $gray] Gray flops and [llength $first] first-stage flops, not 3 and 3"
    }
    set ends [find_timing_paths -from $gray -to $first -path_delay max -group_path_count 10 -endpoint_path_count 1]
    if {[llength $ends] != 3} {
        stop "pointer delay: lane $lane has [llength $ends] timed pointer paths, not 3"
    }
    # Under -ignore_clock_latency the path starts at zero on the Gray flop's clock pin.
    set data {}
    foreach end $ends {
        set delay [expr {[ps [$end data_arrival_time]] + [ps [$end margin]]}]
        if {$data eq {} || $delay > $data} {
            set data $delay
        }
    }

    # first stage clock against the latest C0 clock of the lane
    set earliest {}
    foreach cell $first {
        set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] != 1} {
            stop "pointer delay: no clock pin on [get_full_name $cell]"
        }
        set arrival [clock_arrival $pin arrival_min_rise]
        if {$earliest eq {} || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    set skew [expr {max(0.0, [dict get $c0_latest $lane] - $earliest)}]
    set p [expr {$data + $skew}]
    set worst [expr {max($worst, $p)}]
    puts [format "pointer delay: lane %d data %.1f ps skew %.1f ps p %.1f ps worst case %.3f cycles" \
        $lane $data $skew $p [expr {8.8 + $p / 1000.0}]]
}

if {$worst > $bound} {
    puts [format "pointer delay: FAIL, p %.1f ps exceeds %.0f ps" $worst $bound]
    exit 1
}
puts [format "pointer delay: PASS, p %.1f ps within %.0f ps" $worst $bound]
