source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl

# One corner a session, because with two corners loaded the timer mixes their
# latencies on generated and forwarded clocks. The database comes from
# DATABASE, and the parasitics from SPEF, else from the routed wires, else from
# global or placement estimates where the caller allows them.
proc open_measurement {tool estimates} {
    global platform clock_wire_layer
    set corner $::env(CORNER)
    if {$corner ni {SS FF}} {
        stop "$tool: unknown corner '$corner'"
    }
    if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
        stop "$tool: set DATABASE to a database that exists"
    }
    if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} {
        stop "$tool: no SPEF at $::env(SPEF)"
    }
    read_corner_views [list $corner]
    read_db $::env(DATABASE)
    set ::clock_tree_built 1
    if {[catch {read_constraints func 0} message]} {
        stop "$tool: $message"
    }

    # parasitics
    wire_rc
    set_wire_rc -clock -layer $clock_wire_layer
    set routed 0
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
        if {!$guided && [llength [$net getGuides]]} {
            set guided 1
        }
    }
    if {[info exists ::env(SPEF)]} {
        if {[catch {read_spef $::env(SPEF)} message]} {
            stop "$tool: $message"
        }
        return "read from $::env(SPEF)"
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        return "extracted from the routed wires"
    }
    if {$guided && "global" in $estimates} {
        estimate_parasitics -global_routing
        return "estimated from global routing"
    }
    if {"placement" in $estimates} {
        estimate_parasitics -placement
        return "estimated from placement"
    }
    stop "$tool: [file tail $::env(DATABASE)] has no routing that it can measure, and SPEF is not set"
}
