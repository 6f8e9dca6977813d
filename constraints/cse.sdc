set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "cse.sdc: unknown mode '$mode'"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
if {$mode eq "func"} {
    set core_period 1000
    set lane_period 1000
    set cfg_period 5000
} else {
    set core_period 10000
    set lane_period 10000
    set cfg_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk0 -period $lane_period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $lane_period [get_ports rx_clk1]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# forwarded clocks, from the toggling flop pair of each transmit lane
# The edges tie each edge of tx_clk to the same core_clk edge, so its latency
# is traced through the rising flop for a rise and the falling flop for a fall.
# With -divide_by 1 the timer may take either flop for either edge.
create_generated_clock -name tx_clk0 -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_clk0]
create_generated_clock -name tx_clk1 -source [get_ports core_clk] -edges {1 2 3} [get_ports tx_clk1]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "func"} {
    # test_mode is tied low in operation, which keeps the reset synchronisers in the path
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is low in operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # shift: the resets bypass their synchronisers
    set_case_analysis 1 [get_ports test_mode]
    # shift: every scan flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# ports, drivers and loads
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

# derates
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    # the macros have a typical view only
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# read lanes
# Each bit is valid 170 ps either side of every rx_clk edge at the pins. It is
# given against the opposite edge, which launches it, so the default half-cycle
# relations to the capture flops are the real checks on both edges.
if {$mode eq "func"} {
    foreach lane {0 1} {
        set clock rx_clk$lane
        set pins [get_ports rx_data$lane\[*\]]
        set_input_delay -clock $clock -max 330 $pins
        set_input_delay -clock $clock -min 170 $pins
        set_input_delay -clock $clock -clock_fall -max 330 -add_delay $pins
        set_input_delay -clock $clock -clock_fall -min 170 -add_delay $pins
    }
}

# transmit lanes
if {$mode eq "func"} {
    foreach lane {0 1} {
        set clock tx_clk$lane
        set pins [get_ports tx_data$lane\[*\]]
        set_output_delay -clock $clock -max -40 $pins
        set_output_delay -clock $clock -min 40 $pins
        set_output_delay -clock $clock -clock_fall -max -40 -add_delay $pins
        set_output_delay -clock $clock -clock_fall -min 40 -add_delay $pins
    }

    # Every data pin switches on the same core_clk edge as its forwarded
    # clock, so setup and hold are checked on that edge and not on the next one.
    # The testbench asserts this in every run (tx_edge_watch): each tx_data
    # change coincides with a tx_clk edge, and the word after each edge is the
    # one that belongs to it.
    set forwarded [get_clocks {tx_clk0 tx_clk1}]
    set_multicycle_path 0 -setup -rise_from [get_clocks core_clk] -rise_to $forwarded
    set_multicycle_path 0 -setup -fall_from [get_clocks core_clk] -fall_to $forwarded
    set_multicycle_path -1 -hold -rise_from [get_clocks core_clk] -rise_to $forwarded
    set_multicycle_path -1 -hold -fall_from [get_clocks core_clk] -fall_to $forwarded
}

# core_clk ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set commands [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -max 400 $commands
set_input_delay {*}$core_outside -min 0 $commands
set_input_delay {*}$core_outside -max 500 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set records [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -max 500 $records
set_output_delay {*}$core_outside -min 0 $records

# register port
set cfg_outside [at_mean_arrival cfg_clk]
set requests [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 2500 $requests
set_input_delay {*}$cfg_outside -min 0 $requests
set answers [get_ports {cfg_rdata[*] cfg_ack}]
set_output_delay {*}$cfg_outside -max 2500 $answers
set_output_delay {*}$cfg_outside -min 0 $answers

# scan ports
# Chains 0 and 1 shift on rx_clk0, 2 and 3 on rx_clk1, 4 on cfg_clk and the
# rest on core_clk. The stitching script reads this list.
set scan_chain_clocks [list rx_clk0 rx_clk0 rx_clk1 rx_clk1 cfg_clk {*}[lrepeat 11 core_clk]]
for {set chain 0} {$chain < 16} {incr chain} {
    set outside [at_mean_arrival [lindex $scan_chain_clocks $chain]]
    set_input_delay {*}$outside -max 400 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside -max 400 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# scan inputs in operation
# scan_en is held low in operation, so every scan flop selects its functional
# input and no chain head captures scan_in. Its paths therefore take the ten
# periods of the shift rate, as in shift mode. The scan shift check proves
# this on the netlist: captures with scan_in held high and held low leave the
# same state in every chain.
if {$mode eq "func"} {
    set_multicycle_path 10 -setup -from [get_ports scan_in*]
    set_multicycle_path 9 -hold -from [get_ports scan_in*]
}

# lanes in scan shift
# The tester drives and strobes the lane pins at the shift rate, as it does
# the scan pins, so in shift mode they take the scan ports' 400 ps from the
# mean clock. Their pin windows apply in operation only.
if {$mode eq "shift"} {
    foreach lane {0 1} {
        set outside [at_mean_arrival rx_clk$lane]
        set_input_delay {*}$outside -max 400 [get_ports rx_data$lane\[*\]]
        set_input_delay {*}$outside -min 0 [get_ports rx_data$lane\[*\]]
    }
    set tx_pins [get_ports {tx_data0[*] tx_data1[*]}]
    set_output_delay {*}$core_outside -max 400 $tx_pins
    set_output_delay {*}$core_outside -min 0 $tx_pins
}

# crossings
# The lane FIFOs and the register bridge pass Gray pointers and handshakes
# through synchronisers. Each path is bounded to one core period so that the
# pointer bits arrive together, and has no hold requirement.
foreach clock {rx_clk0 rx_clk1 cfg_clk} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
}

# lane write pointers
# The delay from the rx_clk edge at the Gray flop to the first synchroniser
# stage adds to the start residence, and the read-to-transmit budget leaves
# 200 ps over its worst case. The pointer path takes 120 ps of that with
# setup, and the 80 ps skew limit of the core_clk tree covers the rest.
if {$mode eq "func"} {
    foreach lane {0 1} {
        set gray [get_cells u_rx_lane$lane.u_fifo.u_write_sync.d*]
        set first [get_cells u_rx_lane$lane.u_fifo.u_write_sync.stage*]
        set_max_delay 120 -ignore_clock_latency -from $gray -to $first
    }
}

# asynchronous resets
# Both resets are asserted asynchronously and released through synchronisers,
# so they are bounded like a crossing and have no hold requirement.
set resets [get_ports {core_rst_n cfg_rst_n}]
if {$mode eq "func"} {
    set_max_delay 1000 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
} else {
    # The tester holds both resets released while it shifts, so that the
    # chains keep their contents. With test_mode high they would otherwise
    # reach every flop and the outputs behind it without a synchroniser.
    set_case_analysis 1 $resets
}
