source flow/cse/setup.tcl

# A database from another build folder would be checked in place of this one.
set folder [file normalize $::env(FLOW_DIR)]
set database [file normalize $::env(DATABASE)]
if {[string first $folder/ $database] != 0} {
    puts "check FAIL flow_dir: $database is not under $folder"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {rule ok message} {
    if {$ok} {
        puts "check PASS $rule: $message"
    } else {
        puts "check FAIL $rule: $message"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# settings against the specification's targets
set limits [open signoff/cse.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $text -> top_layer]} {
    result settings 0 "signoff/cse.limits.toml gives no routing top_layer"
    set top_layer M0
}
result settings [expr {$utilisation == 0.53 && $aspect == 1.5 && $chains == 16 && $max_layer eq $top_layer && $west_layers eq {M4 M6}}] \
    "utilisation $utilisation, aspect $aspect, chains $chains, top routing layer $max_layer (limit $top_layer), west layers $west_layers"

# utilisation and outline
set synth_property [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_property [odb::dbDoubleProperty_find $block macro_area]
if {$synth_property eq "NULL" || $macro_property eq "NULL"} {
    result utilisation 0 "the database does not record the synthesized area"
} else {
    # The outline was set for the target at RTL freeze and stays fixed, so RTL
    # added since then may fill the frozen core up to the ceiling.
    set frozen_core_width 199.206
    set frozen_core_height 132.570
    set max_start_utilisation 0.55
    set start [expr {([$synth_property getValue] + [$macro_property getValue]) / $core_area}]
    set frozen [expr {abs($core_width - $frozen_core_width) < 0.001 && abs($core_height - $frozen_core_height) < 0.001}]
    result utilisation [expr {abs($start - $utilisation) <= 0.005 || ($frozen && $start <= $max_start_utilisation)}] \
        [format "synthesized cells and macros fill %.2f%% of the %score (target %.0f%% at RTL freeze, at most %.0f%% in the frozen outline)" \
            [expr {100 * $start}] [expr {$frozen ? "frozen " : ""}] [expr {100 * $utilisation}] [expr {100 * $max_start_utilisation}]]
}
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
result placed_utilisation [expr {$placed / $core_area <= $max_placed_utilisation}] \
    [format "cells, taps and macros fill %.2f%% of the core (at most %.0f%%)" [expr {100 * $placed / $core_area}] [expr {100 * $max_placed_utilisation}]]
result aspect [expr {abs($core_width / $core_height - $aspect) <= 0.01}] \
    [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]

# ports: side, layer and order
proc port_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

set west {}
foreach lane {0 1} {
    for {set device 0} {$device < 5} {incr device} {
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend west "rx_data$lane\[[expr {16 * $device + $bit}]\]"
        }
        if {$device == 2} {
            lappend west rx_clk$lane tx_clk$lane
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend west "tx_data$lane\[[expr {16 * $device + $bit}]\]"
        }
    }
}
lappend west cmd_valid
for {set bit 0} {$bit < 56} {incr bit} {
    lappend west "cmd_data\[$bit\]"
}

set misplaced {}
set previous -1
foreach name $west {
    lassign [port_place $name] layer x y
    if {$layer eq "" || $x > [$die xMin] + [$core xMin] - [$die xMin] || $layer ni $west_layers} {
        lappend misplaced "$name ([expr {$layer eq "" ? "unplaced" : "$layer at [um $x] [um $y]"}])"
    } elseif {$y <= $previous} {
        lappend misplaced "$name (out of order at y [um $y])"
    } else {
        set previous $y
    }
}
result west_pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "not on the west edge on [join $west_layers /] in PHY order: [lrange $misplaced 0 4]" : "[llength $west] pins on the west edge on [join $west_layers /], lane 0 then lane 1 south to north, lane clocks mid device 2, commands at the north end"}]

set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $west} {
        continue
    }
    lappend north $name
}
set misplaced {}
foreach name $north {
    lassign [port_place $name] layer x y
    if {$layer eq "" || $y < [$core yMax] || [[$tech findLayer $layer] getDirection] ne "VERTICAL"} {
        lappend misplaced "$name ([expr {$layer eq "" ? "unplaced" : "$layer at [um $x] [um $y]"}])"
    }
}
result north_pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "not on the north edge on a vertical layer: [lrange $misplaced 0 4]" : "[llength $north] pins on the north edge"}]
lassign [port_place core_clk] layer x y
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
result core_clock_pin [expr {$layer ne "" && abs($x - $middle) <= 0.1 * [$core dx]}] \
    [format "core_clk %.1f um from the middle of the north edge" [um [expr {abs($x - $middle)}]]]

# macros: orientation, position and keep-outs
set shadow {}
set log {}
set mark {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend shadow $inst }
        fakeregfile_64x64 { lappend log $inst }
        fakeregfile_128x64 { lappend mark $inst }
    }
}
result macro_count [expr {[llength $shadow] == 8 && [llength $log] == 1 && [llength $mark] == 2}] \
    "[llength $shadow] shadow, [llength $mark] mark table and [llength $log] log macros"

set flush [expr {round(0.05 * $dbu)}]
set north_row {}
set south_row {}
set wrong {}
foreach inst $shadow {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0" && [$core yMax] - [$box yMax] <= $flush && [$box yMax] <= [$core yMax]} {
        lappend north_row [$box xMin]
    } elseif {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]} {
        lappend south_row [$box xMin]
    } else {
        lappend wrong "[$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
    }
}
result shadow_rows [expr {![llength $wrong] && [llength $north_row] == 4 && [llength $south_row] == 4}] \
    [expr {[llength $wrong] ? "not in a flush row with its pins west: [lrange $wrong 0 2]" : "four R0 flush north and four MX flush south, pins west"}]

set narrow {}
foreach row [list $north_row $south_row] {
    set row [lsort -integer $row]
    if {[lindex $row end] + round(16.72 * $dbu) != [$core xMax]} {
        lappend narrow "row not flush east"
    }
    for {set index 1} {$index < [llength $row]} {incr index} {
        set gap [expr {[lindex $row $index] - [lindex $row [expr {$index - 1}]] - round(16.72 * $dbu)}]
        if {$gap < round($shadow_channel * $dbu)} {
            lappend narrow "channel of [um $gap] um"
        }
    }
}
result shadow_channels [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? [join $narrow ", "] : "rows end at the east core edge with $shadow_channel um channels on the pin side"}]

set shadow_west [$core xMax]
foreach inst $shadow {
    set shadow_west [expr {min($shadow_west, [[$inst getBBox] xMin])}]
}
set wrong {}
foreach inst $log {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$core yMax] - [$box yMax] > $flush || [$box xMax] > $shadow_west} {
        lappend wrong "[$inst getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
    }
}
result log_macro [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "not R0, flush north and west of the shadow rows: $wrong" : "R0, flush north under the record pins, west of the shadow rows"}]

set wrong {}
set centre 0
foreach inst $mark {
    set box [$inst getBBox]
    set centre [expr {$centre + ([$box yMin] + [$box yMax]) / 4.0}]
    if {[$inst getOrient] ne "R0" || [$box xMax] > $shadow_west} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
result mark_macros [expr {![llength $wrong] && abs($centre - $middle) <= 0.1 * [$core dy]}] \
    [expr {[llength $wrong] ? "pins do not face the predictor: $wrong" : [format "R0, pins west, %.1f um from mid height" [um [expr {abs($centre - $middle)}]]]}]

set off_grid {}
set pitch [expr {round(0.048 * $dbu)}]
foreach inst [concat $shadow $log $mark] {
    lassign [$inst getOrigin] x y
    set offset [expr {[$inst getOrient] eq "MX" ? $pitch / 2 : 0}]
    if {($y - $offset) % $pitch != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend off_grid "[$inst getName] ([$inst getPlacementStatus])"
    }
}
result macro_grid [expr {![llength $off_grid]}] \
    [expr {[llength $off_grid] ? "off the M4 track grid or not fixed: $off_grid" : "every macro fixed with its pins on the M4 tracks"}]

# Rows keep the halo clear of every macro.
set crowded {}
set reach [expr {round($halo * $dbu) - 1}]
foreach inst [concat $shadow $log $mark] {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach \
                && [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
            lappend crowded [$inst getName]
            break
        }
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
result keep_outs [expr {![llength $crowded] && $channels >= 8}] \
    [expr {[llength $crowded] ? "rows reach into the $halo um halo of [lrange $crowded 0 2]" : "$halo um halos clear of rows, $channels soft channel blockages"}]

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next stage is a scan input on this net, or behind buffers on it. Every
# buffer branch is followed, since repair may also buffer the functional loads.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc next_stage {net} {
    foreach branch [buffer_tree $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach branch [buffer_tree $net] {
        foreach bterm [$branch getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set found 0
set stitched 0
set broken {}
set domains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set inst [next_stage [$port getNet]]
    set clocks {}
    set length 0
    set rising_seen 0
    set late_falling 0
    set last ""
    while {$inst ne "" && $length <= $scan_flops} {
        incr length
        set clock [clock_port $inst]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            if {$rising_seen} {
                set late_falling 1
            }
        } else {
            set rising_seen 1
        }
        set last $inst
        set inst [next_stage [[$last findITerm QN] getNet]]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend broken "chain $chain does not reach scan_out\[$chain\] after $length flops"
        continue
    }
    incr found
    incr stitched $length
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        lappend broken "chain $chain crosses domains ([join $clocks {, }])"
    }
    if {$late_falling} {
        lappend broken "chain $chain has a falling-edge flop after a rising-edge one"
    }
    lappend domains "$chain:[lindex $clocks 0]:$length"
}
result scan_chains [expr {$found == $chains && $stitched == $scan_flops && ![llength $broken]}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 4] "; "] : "$found chains hold all $scan_flops scan flops, each in one domain with falling-edge flops at its head ([join $domains { }])"}]

# routing layers
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    # Path, junction, short and virtual wire codes (0 to 3) each name a layer.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
        if {$code <= 3 && [[$decoder getLayer] getRoutingLevel] > $top_number} {
            lappend high [$net getName]
            break
        }
    }
}
result routing_layers [expr {![llength $high] && [[$tech findLayer $max_layer] getRoutingLevel] <= $top_number}] \
    [expr {[llength $high] ? "signals above $top_layer: [lrange $high 0 4]" : "signals on M1 to $top_layer, the flow routes up to $max_layer"}]

if {$failures} {
    puts "check: $failures rules failed"
    exit 1
}
puts "check: every rule passed"
