# Slack of every transmit data pin, each launch edge, setup and hold, at one
# corner, with the pin's launch cells as they are and with each of them in
# turn moved to LVT: port buffer, XNOR join, rising flop, falling flop. Each
# variant changes only cells of the data paths, so one session times them
# all. The forwarded clocks' cells are never swapped here: the timer keeps
# a generated clock's latency from before such a swap, and a database with
# those swaps made is measured instead. Lines of the log:
#   trim measure: VARIANT PIN EDGE max|min SLACK_PS
source scripts/measure_session.tcl
set corner $::env(CORNER)
set parasitics [open_measurement "trim measure" {}]
puts "trim measure: [file tail $::env(DATABASE)] at $corner, parasitics $parasitics"
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stop "trim measure: [$net getName] has no driver"
}

# port buffer, XNOR and the two flops that it joins, for each data pin
set cells {}
foreach lane {0 1} {
    for {set bit 0} {$bit < 80} {incr bit} {
        set port "tx_data$lane\[$bit\]"
        set buffer [driver_of [[$block findBTerm $port] getNet]]
        set join [driver_of [[$buffer findITerm A] getNet]]
        if {![string match BUF* [[$buffer getMaster] getName]] || ![string match XNOR2* [[$join getMaster] getName]]} {
            stop "trim measure: $port is not driven by a buffer behind an XNOR"
        }
        set flops {}
        foreach pin {A B} {
            set flop [driver_of [[$join findITerm $pin] getNet]]
            dict set flops [string range [[$flop getMaster] getName] 0 3] $flop
        }
        if {[lsort [dict keys $flops]] ne {SDFH SDFL}} {
            stop "trim measure: $port is not joined from a rising and a falling flop"
        }
        dict set cells $port [dict create buffer $buffer join $join rising [dict get $flops SDFH] falling [dict get $flops SDFL]]
        puts "trim measure: cells $port [join [lmap {kind inst} [dict get $cells $port] {format %s=%s=%s $kind [$inst getName] [[$inst getMaster] getName]}]]"
    }
}

proc lvt_of {master} {
    if {![regsub {_ASAP7_75t_(SL|L)$} [$master getName] {_ASAP7_75t_L} name]} {
        stop "trim measure: [$master getName] is not an LVT or SLVT cell"
    }
    set lvt [[ord::get_db] findMaster $name]
    if {$lvt eq "NULL"} {
        stop "trim measure: no master $name"
    }
    return $lvt
}

set log_lines 0
proc measure {variant} {
    global log_lines
    foreach lane {0 1} {
        set pins [get_ports tx_data$lane\[*\]]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set paths [find_timing_paths -${edge}_from [get_clocks core_clk] -to $pins -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1]
                if {[llength $paths] != 80} {
                    stop "trim measure: $variant, lane $lane, $edge edge, $delay: [llength $paths] pins timed, not 80"
                }
                foreach path $paths {
                    puts [format "trim measure: %s %s %s %s %.2f" $variant [get_full_name [$path pin]] $edge $delay \
                        [sta::time_sta_ui [$path slack]]]
                    incr log_lines
                }
            }
        }
    }
}

measure as_built
foreach kind {buffer join rising falling} {
    set old {}
    dict for {port pin_cells} $cells {
        set inst [dict get $pin_cells $kind]
        dict set old $port [$inst getMaster]
        $inst swapMaster [lvt_of [$inst getMaster]]
    }
    measure $kind
    dict for {port pin_cells} $cells {
        [dict get $pin_cells $kind] swapMaster [dict get $old $port]
    }
}
puts "trim measure: done, $log_lines lines"
