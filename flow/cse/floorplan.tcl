set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# A macro's M4 pins meet the tracks when its origin is on the M4 pitch.
proc below_on_pitch {value} {
    expr {floor($value / 0.048 + 1e-6) * 0.048}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# west pins, south to north
# Each device brings its 16 read pins and then its 16 transmit pins. The lane
# clocks sit in the middle of device 2, between its read and transmit pins.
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
        lappend west {}
    }
    lappend west {} {}
}
lappend west cmd_valid
for {set bit 0} {$bit < 56} {incr bit} {
    lappend west "cmd_data\[$bit\]"
}

# Neighbouring pins alternate between M4 and M6, which doubles the pitch on each layer.
set west_pitch [expr {($core_y1 - $core_y0 - 2.0) / ([llength $west] - 1)}]
set index 0
foreach name $west {
    if {$name ne ""} {
        set y [expr {$core_y0 + 1.0 + $index * $west_pitch}]
        if {$index % 2 == 0} {
            place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -pin_size {0.3 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer M6 -location [list 0 [on_track $y 0.016 0.064]] -pin_size {0.3 0.032} -force_to_die_boundary
        }
    }
    incr index
}

# north pins, west to east
# The register port ends just west of the middle, where core_clk and
# core_rst_n sit, and the records, scan and test pins follow to the east.
set north_west [list cfg_clk cfg_rst_n cfg_req cfg_write]
foreach {bus width} {cfg_addr 12 cfg_wdata 32 cfg_rdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_west "$bus\[$bit\]"
    }
}
lappend north_west cfg_ack
set north_east [list core_clk core_rst_n {} rec_ready rec_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend north_east "rec_data\[$bit\]"
}
lappend north_east {} scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    lappend north_east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north_east test_mode

set middle [expr {($core_x0 + $core_x1) / 2}]
set north_pitch [expr {floor(($middle - $core_x0 - 2.0) / [llength $north_east] / 0.048) * 0.048}]
set index 1
foreach name [lreverse $north_west] {
    set x [expr {$middle - $index * $north_pitch}]
    place_pin -pin_name $name -layer $north_layer -location [list [on_track $x 0.012 0.048] $die_y1] -pin_size {0.024 0.3} -force_to_die_boundary
    incr index
}
set index 0
foreach name $north_east {
    if {$name ne ""} {
        set x [expr {$middle + $index * $north_pitch}]
        place_pin -pin_name $name -layer $north_layer -location [list [on_track $x 0.012 0.048] $die_y1] -pin_size {0.024 0.3} -force_to_die_boundary
    }
    incr index
}

# shadow window macros
# Two rows of four at the east end, flush with the north and south core edges.
# Pins face west, each macro keeps a routing channel on that side, and the
# south row is mirrored so that both rows bring their data pins to the middle.
set shadow [instances_of fakeram_256x64]
if {[llength $shadow] != 8} {
    error "floorplan: expected 8 fakeram_256x64, found [llength $shadow]"
}
set shadow_width 16.72
set shadow_height 42.0
set column_pitch [expr {$shadow_width + $shadow_channel}]
set shadow_west [expr {$core_x1 - 4 * $shadow_width - 3 * $shadow_channel}]
foreach name $shadow index {0 1 2 3 4 5 6 7} {
    set x [expr {$shadow_west + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x [below_on_pitch [expr {$core_y1 - $shadow_height}]]] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $core_y0] -orientation MX -exact
    }
}

# outcome log macro, under the record pins at the north edge, west of the shadow rows
set log [instances_of fakeregfile_64x64]
set log_width 8.36
set log_height 28.0
set log_x [expr {$shadow_west - $shadow_channel - $log_width}]
place_macro -macro_name [lindex $log 0] -location [list $log_x [below_on_pitch [expr {$core_y1 - $log_height}]]] -orientation R0 -exact

# mark table macros, stacked at mid height with their pins facing the predictor slices to the west
set mark [instances_of fakeregfile_128x64]
set mark_width 8.36
set mark_height 33.6
set mark_gap 4.32
set mark_x [expr {$log_x - 2 * $shadow_channel - $mark_width}]
set mark_y [below_on_pitch [expr {($core_y0 + $core_y1) / 2 - $mark_height - $mark_gap / 2}]]
foreach name $mark index {0 1} {
    place_macro -macro_name $name -location [list $mark_x [expr {$mark_y + $index * ($mark_height + $mark_gap)}]] -orientation R0 -exact
}

# Macros stay where they are put. Their halos keep rows away, and the channels
# on their pin side get soft blockages, which only repair buffers may enter.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
for {set column 0} {$column < 4} {incr column} {
    set x1 [expr {$shadow_west + $column * $column_pitch - $halo}]
    set x0 [expr {$x1 - $shadow_channel + 2 * $halo}]
    foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $shadow_height}] [expr {$core_y1 - $shadow_height}] $core_y1] {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}
