source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl
read_corner_views {SS FF}
set step $::env(ECO_STEP)
file mkdir $out/reports
set report $out/reports/eco_once

# names
# Flat names in the routed database carry escaped brackets, as the final
# stage writes them. The plan spells them plainly.
proc escaped {name} {
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    regsub -all {(^|[^\\])([][])} $name {\1\\\2} name
    return $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach spelling [list [escaped $name] $name] {
        set inst [$block findInst $spelling]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    stop "eco: no instance $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach spelling [list [escaped $name] $name] {
        set net [$block findNet $spelling]
        if {$net ne "NULL"} {
            return $net
        }
    }
    stop "eco: no net $name"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

if {$step eq "logic"} {
    read_db $::env(ECO_START)
    set ::clock_tree_built 1
    read_constraints
    wire_rc
    set_wire_rc -clock -layer $clock_wire_layer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Fill goes, so that the new cells find free sites. Every cell that stays
    # is recorded with its place and size.
    remove_fillers
    set unwired_before [dict create]
    set release_nets [dict create]
    foreach net [$block getNets] {
        dict set release_nets [$net getName] 1
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            dict set unwired_before [$net getName] 1
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    # routing layers and adjustment of the flow's global route
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
    global_route -start_incremental

    # the plan
    # Registers and cells of the plan are created first and wired after, since
    # the plan names nets before the cells that drive them.
    set touched [dict create]
    proc touch {net} {
        global touched
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }

    proc plan_net {reference} {
        global block new_register
        lassign $reference kind name pin
        switch $kind {
            net {
                return [find_net $name]
            }
            new {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                }
                return $net
            }
            register {
                set inst [dict get $new_register $name]
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
                    $iterm connect $net
                }
                return $net
            }
        }
        stop "eco: unknown net reference $reference"
    }

    proc connect_pin {inst pin net} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "eco: [$inst getName] has no pin $pin"
        }
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        touch $net
    }

    # Every flop of the frozen flow is a scan flop, so a new register takes the
    # scan twin of the synthesised flop.
    proc scan_master {master} {
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
            stop "eco: no scan twin for $master"
        }
        set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            stop "eco: no scan twin for $master"
        }
        return $twin
    }

    set new_register [dict create]
    set register_data {}
    set clock_of [dict create]
    set new_cells {}
    set cell_pins {}
    set renames {}
    set next_states {}
    proc eco_register {name master clock data} {
        global block new_register register_data clock_of new_cells
        set key [regsub {\$_[A-Z0-9_]+_$} $name ""]
        set inst [odb::dbInst_create $block [scan_master $master] [escaped $name]]
        dict set new_register $key $inst
        lappend register_data $inst $data
        dict set clock_of $inst $clock
        lappend new_cells $inst
    }
    proc eco_next_state {name data} {
        global next_states
        lappend next_states [find_inst $name] $data
    }
    proc eco_clock {name clock} {
        global clock_of
        dict set clock_of [find_inst $name] $clock
    }
    proc eco_rename {old new} {
        global renames
        lappend renames [find_inst $old] $new
    }
    proc eco_cell {name master pins} {
        global block new_cells cell_pins
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            stop "eco: no cell $master"
        }
        set inst [odb::dbInst_create $block $cell $name]
        lappend new_cells $inst
        lappend cell_pins $inst $pins
    }
    source $::env(ECO_PLAN)

    foreach {inst data} $register_data {
        connect_pin $inst D [plan_net $data]
    }
    foreach {inst pins} $cell_pins {
        foreach {pin reference} $pins {
            connect_pin $inst $pin [plan_net $reference]
        }
    }
    foreach {inst data} $next_states {
        connect_pin $inst D [plan_net $data]
    }

    # The enable flops keep their cell and place, and take the names of the
    # new registers so that equivalence pairs them by name.
    foreach {inst name} $renames {
        set old [$inst getName]
        if {![$inst rename [escaped $name]]} {
            stop "eco: cannot rename $old"
        }
        puts "eco: $old renamed [$inst getName]"
    }
    puts "eco: [llength $new_cells] cells added, [expr {[llength $next_states] / 2}] registers take a new next state"

    # placement
    # A new cell starts at the centre of the existing cells on its nets, new
    # cells after them in a few rounds, and is legalised with every existing
    # cell locked.
    proc neighbours {inst} {
        set found {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend found [$other getInst]
                }
            }
        }
        return $found
    }
    set placed [dict create]
    foreach round {1 2 3 4 5 6 7 8} {
        foreach inst $new_cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach other [neighbours $inst] {
                if {[lsearch -exact $new_cells $other] >= 0 && ![dict exists $placed [$other getName]]} {
                    continue
                }
                lassign [location $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    if {[dict size $placed] != [llength $new_cells]} {
        stop "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
    }
    # Release nets that take three or more new loads, or a new load more than
    # 20 um from the driver, get a new buffer, which starts at the net's driver
    # and takes those loads, so that the release paths through the net see one
    # pin and a short wire more. In run eco-10 eleven new loads on the core
    # clear net (_47363_/Y) slowed the reset paths into the predictor by 124 ps
    # at SS. With two loads as the bar, 78 nets took buffers, over the ECO's
    # goal of 300 cells added; with three, 23. In run eco-11 one new load 51 um
    # from the reset synchroniser's output (DFFASRHQNx1) added about 9.5 fF to
    # its net and the same reset paths missed by 33 ps. 20 um of wire is about
    # 4 fF, seven times a buffer's input. With that bar 14 more nets take a
    # buffer, 37 in all. The once registers' scan inputs are joined later and
    # are not buffered: they are shift paths.
    set buffer_distance [expr {20 * [$block getDefUnits]}]
    set buffers 0
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $release_nets $name] || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [lsearch -exact $new_cells $driver] >= 0} {
            continue
        }
        set far 0
        foreach iterm $loads {
            set far [expr {max($far, [distance [location $driver] [location [$iterm getInst]]])}]
        }
        if {[llength $loads] < 3 && $far <= $buffer_distance} {
            continue
        }
        incr buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_once_buffer_$buffers]
        set buffer_net [odb::dbNet_create $block eco_once_buffer_${buffers}_y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        touch $buffer_net
        lassign [location $driver] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        puts [format "eco: %s takes %d new loads of %s, the farthest %.1f um from its driver" \
            [$buffer getName] [llength $loads] $name [expr {$far / double([$block getDefUnits])}]]
    }
    puts "eco: $buffers release nets with three or more new loads, or one farther than 20 um, buffered"
    set start [dict create]
    foreach inst $new_cells {
        dict set start [$inst getName] [location $inst]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach inst $new_cells {
        set moved [expr {max($moved, [distance [location $inst] [dict get $start [$inst getName]]])}]
    }
    puts [format "eco: new cells legalised, at most %.2f um from their start" [expr {double($moved) / $dbu}]]

    # clock leaves
    # A register goes on the nearest leaf net of its clock: below its clock
    # gate, or on the free clock outside every gate. Leaves are nets of the
    # built tree that drive register clock pins.
    proc clock_source {net} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return {}
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return [list gate [regsub -all {\\} [$inst getName] ""]]
            } elseif {[regexp {^(BUF|CKBUF)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                return {}
            }
        }
        return {}
    }
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [$iterm getInst]
            }
        }
        # The transmit lanes' launch flops share a last buffer per lane, which
        # takes no other load.
        if {[llength $sinks] < 2 || [llength [lsearch -all -regexp [lmap sink $sinks {$sink getName}] {^u_tx_lane}]]} {
            continue
        }
        dict lappend leaves [clock_source $net] [list $net $sinks]
    }
    dict for {inst clock} $clock_of {
        set clock [list [lindex $clock 0] [regsub -all {\\} [lindex $clock 1] ""]]
        if {![dict exists $leaves $clock]} {
            stop "eco: no clock leaf of $clock for [$inst getName]"
        }
        set best ""
        foreach leaf [dict get $leaves $clock] {
            lassign $leaf net sinks
            set near [tcl::mathfunc::min {*}[lmap sink $sinks {
                if {$sink eq $inst} {continue}
                distance [location $sink] [location $inst]
            }]]
            if {$best eq "" || $near < [lindex $best 1]} {
                set best [list $net $near]
            }
        }
        connect_pin $inst CLK [lindex $best 0]
        puts [format "eco: %s on leaf %s, %.1f um from its nearest sink" [$inst getName] [[lindex $best 0] getName] \
            [expr {double([lindex $best 1]) / $dbu}]]
    }

    # scan
    # A flop that changed leaf leaves its chain, whose link then runs past it
    # through any hold cells that it had. Left in place, its links between a
    # gated leaf and the free clock missed hold in shift by 40 ps.
    proc chain_load {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return $iterm
            }
            if {$pin eq "A" && [regexp {^(BUF|HB)} $master] && [chain_load [[$inst findITerm Y] getNet]] ne ""} {
                return $iterm
            }
        }
        return ""
    }
    set rejoin [dict values $new_register]
    dict for {inst clock} $clock_of {
        if {[lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        set link [[$inst findITerm SI] getNet]
        set next [chain_load [[$inst findITerm QN] getNet]]
        if {$next eq ""} {
            stop "eco: the chain after [$inst getName] is not found"
        }
        connect_pin [$next getInst] [[$next getMTerm] getName] $link
        lappend rejoin $inst
    }

    # A flop joins the chain just ahead of the nearest scan flop on its own
    # leaf, and a new one takes that flop's scan enable, so the link sees no
    # skew between leaves.
    foreach inst $rejoin {
        set leaf [[$inst findITerm CLK] getNet]
        set best ""
        foreach iterm [$leaf getITerms] {
            set other [$iterm getInst]
            if {[lsearch -exact $rejoin $other] >= 0 || ![string match SDF* [[$other getMaster] getName]]} {
                continue
            }
            set gap [distance [location $other] [location $inst]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $other $gap]
            }
        }
        if {$best eq ""} {
            stop "eco: no scan flop on the leaf of [$inst getName]"
        }
        set next [lindex $best 0]
        set link [[$next findITerm SI] getNet]
        connect_pin $inst SI $link
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            connect_pin $inst SE [[$next findITerm SE] getNet]
        }
        connect_pin $next SI [[$inst findITerm QN] getNet]
        puts "eco: [$inst getName] stitched ahead of [$next getName]"
    }

    # repair of the new logic
    # Existing cells and nets are held, and repair only sizes the new cells and
    # swaps their pins. Buffering an existing net would need its driver, which
    # is held (RSZ-3006). The transmit lanes are left out, as in the flow.
    set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0} {
            $inst setDoNotTouch 1
        }
    }
    set new_nets [dict create]
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set new_nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $new_nets [$net getName]] && ![$net isSpecial]} {
            $net setDoNotTouch 1
        }
    }
    estimate_parasitics -placement
    use_repair_cells
    set before_repair [llength [$block getInsts]]
    repair_timing -setup -sequence "sizeup,vt_swap" -skip_buffering -skip_gate_cloning \
        -setup_margin $setup_margin -repair_tns 100 -max_passes 20
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        if {![dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $rejoin $inst] < 0} {
            lappend new_cells $inst
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach corner {SS FF} {
        puts [format "eco %s: worst setup slack %.1f ps, worst hold slack %.1f ps through the new cells" $corner \
            [sta::time_sta_ui [[lindex [find_timing_paths -sort_by_slack -corner $corner -path_delay max -through [get_pins -of_objects [get_cells eco_once_*]]] 0] slack]] \
            [sta::time_sta_ui [[lindex [find_timing_paths -sort_by_slack -corner $corner -path_delay min -through [get_pins -of_objects [get_cells eco_once_*]]] 0] slack]]]
    }

    # Release paths through the drivers of the release nets that took new
    # loads, with the same estimated parasitics (in eco-11 the reset paths
    # into the predictor missed there, not through the new cells)
    set release_drivers {}
    foreach name [lsort [dict keys $touched]] {
        if {[dict exists $release_nets $name]} {
            lappend release_drivers {*}[get_pins -quiet -of_objects [get_nets -quiet $name] -filter direction==output]
        }
    }
    if {![llength $release_drivers]} {
        stop "eco: no driver found for the release nets that took new loads"
    }
    set path [lindex [find_timing_paths -sort_by_slack -corner SS -path_delay max -through $release_drivers] 0]
    puts [format "eco SS: worst setup slack %.1f ps through the drivers of %d release nets with new loads, %s to %s" \
        [sta::time_sta_ui [$path slack]] [llength $release_drivers] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

    # every cell that was there keeps its place and size
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
            puts "eco: $name moved or changed"
            incr changed
        }
    }
    if {$changed} {
        stop "eco: $changed existing cells moved or changed"
    }
    global_connect

    # The touched nets lose their wires and are routed again.
    set rerouted 0
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $report.congestion.rpt
    puts "eco: [dict size $touched] nets touched, $rerouted routed nets lose their wires"

    # access points
    # The router computes every pin's access points again before it routes.
    # In its later iterations it takes the pins of a net that keeps its wire
    # from the wire's ends, and it stops (DRT-1231) where all the new access
    # points of such a pin lie outside the routing window that holds the old
    # end. So the access points are computed here, as the flow's route stage
    # does, and a net that would keep its wire but has a pin whose preferred
    # access points changed is routed again as well, from its guides. This
    # comes after the incremental global route, which takes new access points
    # as a change to every net and would route them all again.
    proc access_of {iterm} {
        set points {}
        foreach point [$iterm getPrefAccessPoints] {
            lappend points [list [[$point getLayer] getName] {*}[$point getPoint]]
        }
        return [lsort $points]
    }
    set access [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set access $iterm [access_of $iterm]
        }
    }
    pin_access
    set access_moved [dict create]
    dict for {iterm points} $access {
        if {[access_of $iterm] ne $points} {
            dict set access_moved [[$iterm getNet] getName] 1
        }
    }
    puts "eco: [dict size $access] pins of nets that keep their wires, [dict size $access_moved] nets with a pin whose access points changed"
    foreach name [lsort [dict keys $access_moved]] {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        incr rerouted
        puts "eco: $name loses its wire, a pin's access points changed"
    }

    # Every net keeps its guides. The router takes the nets that keep their
    # wires as fixed in its first three iterations, and a net that a later
    # iteration rips up near a violation needs its guides to route again.
    # Only the nets that the ECO touched or whose access points changed may go
    # to the router without wires.
    set unrouted 0
    set strays {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr unrouted
        if {![dict exists $touched $name] && ![dict exists $access_moved $name] && ![dict exists $unwired_before $name]} {
            lappend strays $name
        }
    }
    puts "eco: $unrouted nets without wires go to the detailed route"
    if {[llength $strays]} {
        stop "eco: [llength $strays] nets that the ECO did not touch lost their wires, first [lindex $strays 0]"
    }
    set summary [open $report.summary.rpt w]
    puts $summary "cells added [llength $new_cells]"
    puts $summary "registers added [dict size $new_register]"
    puts $summary "nets touched [dict size $touched]"
    puts $summary "nets rerouted $rerouted"
    puts $summary "nets rerouted for changed access points [dict size $access_moved]"
    close $summary
    write_db $out/7_1_eco_grt.odb
} elseif {$step eq "route"} {
    read_db $out/7_1_eco_grt.odb
    # A pin that an earlier attempt of this stage found without an access
    # point (DRT-1231) loses its net's wire too, as the router can then route
    # that net from its guides.
    set block [ord::get_db_block]
    set more $out/reroute_pins.txt
    if {[file exists $more]} {
        set file [open $more]
        foreach name [split [string trim [read $file]] "\n"] {
            set cut [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                stop "eco: no instance for pin $name"
            }
            set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "eco: [$net getName] of pin $name loses its wire"
            }
        }
        close $file
    }
    # With ECO_HOLD set, the nets that keep their wires are held in place
    # (eco/hold.tcl), and only the nets without wires are routed.
    source eco/hold.tcl
    set held {}
    if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"} {
        set held [hold_nets $block]
    }
    file delete -force $report.drc.rpt
    detailed_route -output_drc $report.drc.rpt -verbose 1
    free_held_nets $held
    if {![file exists $report.drc.rpt]} {
        stop "eco: the detailed route wrote no violation report"
    }
    if {[file size $report.drc.rpt] > 0} {
        write_db $out/7_2_eco_route_drc.odb
        stop "eco: the detailed route left violations, see $report.drc.rpt"
    }
    write_db $out/7_2_eco_route.odb
} else {
    read_db $out/7_2_eco_route.odb
    set ::clock_tree_built 1
    read_constraints func 0

    # fill, as in the final stage
    set fillers {}
    foreach vt $repair_vts {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    if {[catch {check_placement -verbose} message]} {
        stop "eco: placement is not legal after fill: $message"
    }
    global_connect

    # The database and the DEF are written before extraction, which drops the
    # router's patches.
    write_db $out/6_final.odb
    write_def $out/6_final.def
    write_verilog -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]] $out/6_final.v

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/6_final.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $out/6_final.spef
    }
    report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 -fields {slew cap fanout} > $report.hold.rpt
    set eco_pins [get_pins -quiet -of_objects [get_cells {eco_once_* *.once* *.enabled* *stage_once* reg_rdata\\[26\\]*}]]
    report_checks -path_delay max -through $eco_pins -digits 1 > $report.new_setup.rpt
    report_checks -path_delay min -through $eco_pins -digits 1 > $report.new_hold.rpt
}
