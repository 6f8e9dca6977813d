# The pin window leaves a data pin only a few picoseconds against its lane
# clock, so every transmit pin gets the same launch cells in the row level
# with it, west to east: port buffer, XOR, falling flop, rising flop, helper
# flop and the gates that the flops drive.

# launch cells
# The XOR's slow and fast arcs and the 5% derate on each path take most of
# the window, so the launch cells are the fastest and sharpest that fit:
# SLVT x4 flops and XOR2x2. The clock pin's buffer is the smallest, which
# puts its edge about 7 ps after the data's, near the middle of the window.
set lane_masters [dict create \
    rising SDFHx4_ASAP7_75t_SL \
    falling SDFLx4_ASAP7_75t_SL \
    xor XOR2x2_ASAP7_75t_SL \
    data_buffer BUFx6f_ASAP7_75t_SL \
    clock_buffer BUFx2_ASAP7_75t_SL]

proc lane_ports {} {
    set ports {}
    foreach lane {0 1} {
        for {set bit 0} {$bit < 80} {incr bit} {
            lappend ports "tx_data$lane\[$bit\]"
        }
        lappend ports tx_clk$lane
    }
    return $ports
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# Placement repair may have buffered the long wires that these cells had
# before. The buffers go, and the cell ahead drives the net again.
proc unbuffered_driver {net} {
    while {1} {
        set buffer [driver_of $net]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            return $buffer
        }
        set input [[$buffer findITerm A] getNet]
        if {[llength [loads_of $input]] != 1 || [llength [$input getBTerms]]} {
            return $buffer
        }
        set source [output_of [driver_of $input]]
        odb::dbInst_destroy $buffer
        $source disconnect
        $source connect $net
        odb::dbNet_destroy $input
    }
}

proc swap_to {inst kind} {
    set master [[ord::get_db] findMaster [dict get $::lane_masters $kind]]
    if {$master eq "NULL"} {
        error "tx lanes: no master [dict get $::lane_masters $kind]"
    }
    $inst swapMaster $master
}

proc lane_row {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] == [[[ord::get_db_block] getCoreArea] xMin] && [$row_box yMin] <= $y && $y < [$row_box yMax]} {
            return $row
        }
    }
    error "tx lanes: no row at the west edge level with $port"
}

# Cells west to east from x, on the site grid, in the orientation of the row.
proc place_in_row {row x cells} {
    set site [[$row getSite] getWidth]
    set y [[$row getBBox] yMin]
    foreach inst $cells {
        set x [expr {(($x + $site - 1) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    return $x
}

set lane_block [ord::get_db_block]
set lane_launch [dict create]
set lane_endcap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_$flop_vt] getWidth]
set lane_buffer_slot [[[ord::get_db] findMaster [dict get $lane_masters data_buffer]] getWidth]
set lane_x0 [expr {[[$lane_block getCoreArea] xMin] + $lane_endcap}]

# The cells are placed after global placement, so that the chains are
# stitched through their new places.
proc place_lane_cells {} {
    global lane_block lane_x0 lane_buffer_slot
    set placed 0
    set widest 0
    set rows {}
    foreach port [lane_ports] {
        set xor [unbuffered_driver [[$lane_block findBTerm $port] getNet]]
        if {$xor eq "" || ![string match XOR2* [[$xor getMaster] getName]]} {
            error "tx lanes: $port is not driven by an XOR"
        }

        # the flops that the XOR joins, rising one on A and falling one on B
        set rising ""
        set falling ""
        foreach pin {A B} {
            set flop [unbuffered_driver [[$xor findITerm $pin] getNet]]
            if {$flop eq "" || ![string match SDF* [[$flop getMaster] getName]]} {
                error "tx lanes: $port/$pin is not driven by a flop"
            }
            if {[string match SDFL* [[$flop getMaster] getName]]} {
                set falling $flop
            } else {
                set rising $flop
            }
        }
        if {$rising eq "" || $falling eq ""} {
            error "tx lanes: $port is not driven by a rising and a falling flop"
        }
        swap_to $xor xor
        swap_to $falling falling
        swap_to $rising rising
        set rise_net [[$rising findITerm QN] getNet]
        set fall_net [[$falling findITerm QN] getNet]
        foreach {pin net} [list A $rise_net B $fall_net] {
            set iterm [$xor findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }

        # The falling flop takes the helper through one gate. In the clock
        # pair the rising flop is its own helper.
        set fall_gate [unbuffered_driver [[$falling findITerm D] getNet]]
        set helper [unbuffered_driver [[$fall_gate findITerm A] getNet]]
        set cells [list $xor $falling $rising]
        if {$helper ne $rising} {
            lappend cells $helper
        }
        foreach flop [lrange $cells 1 end] {
            foreach gate [loads_of [[$flop findITerm QN] getNet]] {
                if {$gate ni $cells && ![string match SDF* [[$gate getMaster] getName]]} {
                    lappend cells $gate
                }
            }
        }

        set row [lane_row $port]
        if {$row in $rows} {
            error "tx lanes: $port shares its row with another pin"
        }
        lappend rows $row
        set end [place_in_row $row [expr {$lane_x0 + $lane_buffer_slot}] $cells]
        dict set ::lane_launch $port [list $xor $falling $rising]
        set widest [expr {max($widest, $end)}]
        incr placed [llength $cells]
    }
    puts [format "tx lanes: %d cells placed at their pins, up to %.2f um into the core" $placed \
        [expr {double($widest - [[$lane_block getCoreArea] xMin]) / [$lane_block getDbUnitsPerMicron]}]]
}

# The port buffers exist only after buffer_ports.
proc place_lane_buffers {} {
    global lane_block lane_x0 lane_buffer_slot
    foreach port [lane_ports] {
        set buffer [driver_of [[$lane_block findBTerm $port] getNet]]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "tx lanes: $port has no port buffer"
        }
        swap_to $buffer [expr {[string match tx_clk* $port] ? "clock_buffer" : "data_buffer"}]
        if {[[$buffer getMaster] getWidth] > $lane_buffer_slot} {
            error "tx lanes: the port buffer of $port does not fit its slot"
        }
        place_in_row [lane_row $port] $lane_x0 [list $buffer]
        dict lappend ::lane_launch $port $buffer
    }

    # Repair leaves the nets from the flops to the pins alone. The cells
    # themselves stay free, since repair cannot buffer the scan enable and
    # reset nets into a cell that it may not touch.
    dict for {port cells} $::lane_launch {
        lassign $cells xor falling rising buffer
        foreach net [list [[$falling findITerm QN] getNet] [[$rising findITerm QN] getNet] \
                [[$xor findITerm Y] getNet] [[$buffer findITerm Y] getNet]] {
            $net setDoNotTouch 1
        }
    }
}

# Every pin of both lanes must keep the same cells after repair.
proc check_lane_cells {} {
    dict for {port cells} $::lane_launch {
        set buffer [expr {[string match tx_clk* $port] ? "clock_buffer" : "data_buffer"}]
        foreach inst $cells kind [list xor falling rising $buffer] {
            if {[[$inst getMaster] getName] ne [dict get $::lane_masters $kind]} {
                error "tx lanes: $port has [[$inst getMaster] getName] as its $kind"
            }
        }
    }
    puts "tx lanes: every pin launched by [join [dict values $::lane_masters]]"
}
