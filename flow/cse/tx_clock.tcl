# cells
set lane_buffer BUFx24_ASAP7_75t_L
set device_buffer BUFx12_ASAP7_75t_L
set feedback_buffer BUFx2_ASAP7_75t_L

# transmit lanes
# The flops that launch a lane's data and forwarded clock hang on one lane
# buffer, the last that their clock paths share, through one buffer for each
# device. The lane buffer is fed three levels above the leaf that held most
# of them, since the falling flops see the slower falling edge of the tree.
foreach lane {0 1} {
    # The flops are taken in name order. Sorted as objects they came in
    # the order of their addresses, which changes from run to run, and the
    # buffers below are numbered in that order.
    set by_name {}
    foreach port [get_ports "tx_data$lane\[*\] tx_clk$lane"] {
        foreach flop [launch_flops [[sta::sta_to_db_port $port] getNet]] {
            dict set by_name [$flop getName] [$flop findITerm CLK]
        }
    }
    set launch [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
    if {[llength $launch] != 162} {
        stop "lane $lane: [llength $launch] launch flops, not 162"
    }
    set count {}
    foreach iterm $launch {
        dict incr count [[$iterm getNet] getName]
    }
    set feed [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]]
    foreach level {leaf parent grandparent} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block [$db findMaster $lane_buffer] tx_lane_buffer$lane]
    lassign [pin_location tx_clk$lane] pin_x pin_y
    $buffer setLocation [expr {$pin_x + 4 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set lane_net [odb::dbNet_create $block tx_lane_clk$lane]
    $lane_net setSigType CLOCK
    [$buffer findITerm Y] connect $lane_net
    foreach iterm $launch {
        $iterm disconnect
        $iterm connect $lane_net
    }
    set loads [get_pins -of_objects [get_nets tx_lane_clk$lane] -filter "direction == input"]
    fan_out tx_lane_clk$lane $loads 5 $device_buffer tx_device_buffer$lane

    # Each launch flop also feeds the lane's next values and the scan chain,
    # on a net that repair may not touch. A buffer takes those loads, so
    # that hold repair can reach the scan path and the flop sees only its gate to the pin.
    foreach iterm $launch {
        set flop [$iterm getInst]
        set output [[$flop findITerm QN] getNet]
        set others {}
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && ![regexp {^X(N)?OR2} [[[$load getInst] getMaster] getName]]} {
                lappend others [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {![llength $others]} {
            continue
        }
        $output setDoNotTouch 0
        insert_buffer -net [$output getName] -buffer_cell $feedback_buffer -load_pins $others \
            -location [microns [$flop getLocation]] -buffer_name [$flop getName]_fanout
        $output setDoNotTouch 1
    }
}

