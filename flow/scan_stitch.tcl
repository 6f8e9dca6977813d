# Chains are stitched after global placement, one clock gate's flops after
# another, in the order that the flops lie.
# Each chain stays in the clock domain that the constraints name for its
# scan_in and scan_out bits, falling-edge flops lead, and SDFH/SDFL give QN,
# so the data inverts at every stage.

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_falling {inst} {
    string match SDFL* [[$inst getMaster] getName]
}

proc takes_port {inst} {
    set net [[$inst findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# A flop that takes data from another domain, or from a register the walk
# can't place, is taken for a synchroniser's first stage.
proc crosses_in {inst domain depth} {
    global flop_domain
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin ne "D"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set source [$candidate getInst]
            if {[is_register $source]} {
                set name [$source getName]
                if {![info exists flop_domain($name)] || $flop_domain($name) ne $domain} {
                    return 1
                }
            } elseif {$depth > 0 && ![[$source getMaster] isBlock]} {
                if {[crosses_in $source $domain [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Once a net drives nothing, its drivers go too, and so on back to the tie.
proc prune {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net

    # in name order, not address order, so that the database repeats
    foreach name [lsort -unique $inputs] {
        set input [[ord::get_db_block] findNet $name]
        if {$input ne "NULL"} {
            prune $input
        }
    }
}

proc serpentine {flops} {
    global dbu
    set band [expr {round(5.4 * $dbu)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $y [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $keyed]]]]
    lmap entry $sorted {lindex $entry 4}
}

# The gate whose output clocks the flop, or "" where the walk reaches a port.
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# gate groups in snake order
# The flops of one clock gate follow each other, so that few links see the
# difference in insertion delay between two gated branches, which costs hold
# cells in shift. Ungated flops are grouped by tile. Group centres are visited
# in columns, two for each chain and the first going south, so that chains
# tend to start and end in the north near their pins.
proc gate_order {flops columns} {
    global dbu gate_of
    set tile [expr {round(21.6 * $dbu)}]
    set groups [dict create]
    foreach inst $flops {
        set key $gate_of([$inst getName])
        if {$key eq ""} {
            lassign [$inst getLocation] x y
            set key "ungated [expr {$x / $tile}] [expr {$y / $tile}]"
        }
        dict lappend groups $key $inst
    }
    if {![dict size $groups]} {
        return {}
    }
    set centres {}
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $key]
    }
    set xs [lmap centre $centres {lindex $centre 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $low) / $columns + 1}]
    set keyed {}
    foreach centre $centres {
        lassign $centre x y key
        set column [expr {($x - $low) / $width}]
        lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $key]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lassign $entry column along key
        set members [serpentine [dict get $groups $key]]
        if {$column % 2 == 0} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

proc gate_crossings {order} {
    global gate_of
    set crossings 0
    for {set at 1} {$at < [llength $order]} {incr at} {
        if {$gate_of([[lindex $order $at] getName]) ne $gate_of([[lindex $order [expr {$at - 1}]] getName])} {
            incr crossings
        }
    }
    return $crossings
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# domains
array unset flop_domain
array unset gate_of
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    set flop_domain([$inst getName]) $port
    set gate_of([$inst getName]) [clock_gate [$inst findITerm CLK]]
    if {[is_scan_flop $inst]} {
        if {$port eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        dict lappend domain_flops $port $inst
    }
}

set stitched 0
dict for {domain flops} $domain_flops {
    set chains {}
    foreach chain [lsearch -all -exact $::scan_chain_clocks $domain] {
        lappend chains $chain
    }
    if {![llength $chains]} {
        error "scan: no chain shifts on $domain"
    }

    # chain ends
    # Where the domain has port registers of both edges (the capture flops of
    # a read lane), each chain starts on a falling one and ends on a rising
    # one. The scan ports are then timed against flops clocked with the other
    # port registers, not against a flop hung near the root of the tree.
    set ends [dict create falling {} rising {}]
    foreach inst $flops {
        if {[takes_port $inst]} {
            dict lappend ends [expr {[is_falling $inst] ? "falling" : "rising"}] $inst
        }
    }
    set head_of [dict create]
    set tail_of [dict create]
    if {[llength [dict get $ends falling]] >= [llength $chains] && [llength [dict get $ends rising]] >= [llength $chains]} {
        foreach edge {falling rising} {
            set by_x {}
            foreach inst [dict get $ends $edge] {
                lassign [$inst getLocation] x y
                lappend by_x [list $x $y [$inst getName] $inst]
            }
            set by_x [lsort -integer -index 0 [lsort -index 2 $by_x]]
            set count [llength $by_x]
            for {set index 0} {$index < [llength $chains]} {incr index} {
                set part [lrange $by_x [expr {$index * $count / [llength $chains]}] [expr {($index + 1) * $count / [llength $chains] - 1}]]
                set north [lindex [lsort -integer -decreasing -index 1 $part] 0 3]
                if {$edge eq "falling"} {
                    dict set head_of [lindex $chains $index] $north
                } else {
                    dict set tail_of [lindex $chains $index] $north
                }
            }
        }
        set reserved [concat [dict values $head_of] [dict values $tail_of]]
        set flops [lmap inst $flops {
            if {$inst in $reserved} {
                continue
            }
            set inst
        }]
    }

    # Chains take equal counts of the domain, and equal shares of its falling flops.
    set falling {}
    set rising {}
    foreach inst $flops {
        if {[is_falling $inst]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set columns [expr {2 * [llength $chains]}]
    set falling_order [gate_order $falling $columns]
    set rising_order [gate_order $rising $columns]
    set count [llength $flops]
    set crossings 0
    set index 0
    foreach chain $chains {
        set start [expr {$index * $count / [llength $chains]}]
        set end [expr {($index + 1) * $count / [llength $chains]}]
        set falling_start [expr {$index * [llength $falling_order] / [llength $chains]}]
        set falling_end [expr {($index + 1) * [llength $falling_order] / [llength $chains]}]
        set falling [lrange $falling_order $falling_start [expr {$falling_end - 1}]]
        set rising [lrange $rising_order [expr {$start - $falling_start}] [expr {$end - $falling_end - 1}]]
        incr index

        if {[dict exists $head_of $chain]} {
            set falling [concat [list [dict get $head_of $chain]] $falling]
            lappend rising [dict get $tail_of $chain]
        }
        set order [concat $falling $rising]

        # The chain may not end on a first stage, whose output must feed the second stage only.
        for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
            if {![crosses_in [lindex $order $at] $domain 3]} {
                break
            }
        }
        if {$at < 0} {
            error "scan: chain $chain has no flop that may end it"
        }
        set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $output connect $previous
            }
        }

        # The scan_out port moves from its tie onto the last flop's output.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        prune $old
        puts [format "scan: chain %2d on %-8s %5d flops, %3d falling, %3d gate crossings, from %s to %s" $chain $domain \
            [llength $order] [llength $falling] [gate_crossings $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr stitched [llength $order]
        incr crossings [gate_crossings $order]
    }
    puts [format "scan: %-8s %4d gate crossings" $domain $crossings]
}
puts "scan: $stitched flops stitched"
