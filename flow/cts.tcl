source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
read_db $out/3_place.odb
read_constraints
wire_rc
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The tree is built from SLVT buffers, which cut the slow corner's insertion
# by about a tenth against LVT.
set_dont_use $dont_use

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]
}

proc pin_location {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    list [$box xMin] [$box yMin]
}

proc microns {point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value $point {expr {double($value) / $dbu}}
}

# the flops behind a port, through its buffers and gates
proc launch_flops {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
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

# Loads are split by height into groups of about equal size, each with a
# buffer at its centre, since the lanes run along the west edge.
proc fan_out {net pins groups cell prefix} {
    set rows [lsort -integer -index 1 [lmap pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        list $pin [lindex [$inst getLocation] 1] $inst
    }]]
    set size [expr {double([llength $rows]) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $rows [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
        insert_buffer -net $net -buffer_cell $cell -load_pins [lmap row $part {lindex $row 0}] \
            -location [microns [centroid [lmap row $part {lindex $row 2}]]] \
            -buffer_name ${prefix}_$group -net_name ${prefix}_${group}_clk
    }
}

source flow/cse/rx_clock.tcl

# The lane clocks are removed for the tree builder, so that it leaves their
# nets as built above. The constraints are read again after the tree.
delete_clock [get_clocks {rx_clk0 rx_clk1}]

# macros off the tree
# The builder would put the SRAMs on a tree of their own, clocked well
# before the flops around them. They are joined to the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}

# core_clk and cfg_clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# leaf sinks across a macro or far from their leaf
# The router gives leaf nets the signal layers, so a leaf net with sinks on
# both sides of an SRAM goes round it, and such a detour raised the slew at
# its clock pins to about 120 ps. The builder's leaves of the macro tree,
# which drive the clock gates, also reached a gate 107 um away. Each sink
# that a macro separates from its leaf buffer, or that lies further from it
# than the cluster diameter, moves to the nearest leaf buffer of the same
# tree that no macro separates from it. Leaves of one tree end at the same
# level, so the move changes little of the sink's latency.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# two points on either side of a macro, both within its rows or its columns
proc across_macro {ax ay bx by} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {(($ax < $x0 && $bx > $x1) || ($bx < $x0 && $ax > $x1))
            && $ay > $y0 && $ay < $y1 && $by > $y0 && $by < $y1} {
            return 1
        }
        if {(($ay < $y0 && $by > $y1) || ($by < $y0 && $ay > $y1))
            && $ax > $x0 && $ax < $x1 && $bx > $x0 && $bx < $x1} {
            return 1
        }
    }
    return 0
}

proc manhattan {ax ay bx by} {
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set leaf_trees [dict create regs {} macros {}]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_core_clk(_regs)?$} [$inst getName] -> regs]} {
        dict lappend leaf_trees [expr {$regs eq "" ? "macros" : "regs"}] [$inst findITerm Y]
    }
}
if {![llength [dict get $leaf_trees regs]] || ![llength [dict get $leaf_trees macros]]} {
    stop "no leaf buffers found on one of the core_clk trees"
}
set far_limit [expr {$clock_cluster_diameter * $dbu}]
set moved 0
dict for {tree leaf_outputs} $leaf_trees {
    foreach output $leaf_outputs {
        lassign [$output getAvgXY] found x y
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found sink_x sink_y
            set across [across_macro $x $y $sink_x $sink_y]
            set distance [manhattan $x $y $sink_x $sink_y]
            if {!$across && $distance <= $far_limit} {
                continue
            }
            set best ""
            foreach other $leaf_outputs {
                lassign [$other getAvgXY] found other_x other_y
                if {$other eq $output || [across_macro $other_x $other_y $sink_x $sink_y]} {
                    continue
                }
                set other_distance [manhattan $other_x $other_y $sink_x $sink_y]
                if {$best eq "" || $other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq "" || (!$across && $best_distance >= $distance)} {
                if {$across} {
                    stop "no leaf buffer on the side of [[$iterm getInst] getName]"
                }
                continue
            }
            $iterm disconnect
            $iterm connect [$best getNet]
            puts [format "leaf sink %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                [[$output getInst] getName] [expr {double($distance) / $dbu}] \
                [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
            incr moved
        }
    }
}
puts "leaf sinks moved: $moved"

# macros on the register tree
# Each macro gets a buffer of its own at its clock pins, fed two levels
# above the nearest leaf, since its clock pins load the buffer far more
# than a leaf's flops do.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    stop "no leaf buffers found on the core_clk register tree"
}
set macro_pins {}
foreach iterm $macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${name}_clock_buffer]
    $buffer setLocation [expr {$x - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    set feed [[[[[$best findITerm A] getNet] getFirstOutput] getInst] findITerm A]
    [$buffer findITerm A] connect [$feed getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "macro %s fed beside %s, %.1f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

source flow/cse/tx_clock.tcl

# Leaves left without a load are removed.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
        puts "removing [$inst getName], which drives nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}
global_connect

# write pointer crossing
# The Gray flops of each lane's write pointer and the first synchroniser
# stage behind them are SLVT. The constraints bound the path between them to
# 120 ps with setup, and synthesis leaves LVT x1 flops there (78.7 ps from
# clock to QN and 29.5 ps of setup at SS), half a picosecond over the bound
# at global route. Repair does not swap sequential cells.
foreach lane {0 1} {
    set crossing [get_cells "u_rx_lane$lane.u_fifo.u_write_sync.d* u_rx_lane$lane.u_fifo.u_write_sync.stage*"]
    if {[llength $crossing] != 6} {
        stop "lane $lane: [llength $crossing] pointer crossing flops, not 6"
    }
    foreach cell $crossing {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regsub {_L$} $master {_SL} fast]} {
            stop "[$inst getName]: $master is not an LVT cell"
        }
        $inst swapMaster [$db findMaster $fast]
    }
}

# constraints on the built tree
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
file mkdir $out/reports
set report $out/reports/4_cts
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.pre_repair_setup.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair at SS and FF
# The transmit lanes are judged one corner at a time, since with both corners
# loaded the latency of a forwarded clock mixes them. Repair leaves their pins
# out, and the cells from the lane buffer to the pins stay as they are.
set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]
use_repair_cells

# repair_design passes over nets that case analysis holds constant. test_mode
# is held low in this view, yet sign-off checks the slew of its net in both
# modes, so the port is freed while the nets are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose

# detailed placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    stop "placement is not legal after the tree: $message"
}
global_connect
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out/4_cts.odb
