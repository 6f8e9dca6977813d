source flow/load.tcl
read_views
read_db $::env(DATABASE)
set mode $::env(MODE)
if {[catch {read_constraints $mode 0} message]} {
    stop "$mode: $message"
}

# unconstrained endpoints and ports
# The forwarded clock ports are clock sources and carry no delay of their own.
# Asynchronous inputs have no input delay, and pass when set_max_delay bounds
# every path from them.
proc bounded {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

tee -variable audit -quiet {check_setup -verbose}
set findings {}
set section ""
foreach line [split $audit \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    if {$name in {tx_clk0 tx_clk1} && [regexp {output port|unconstrained endpoint} $section]} {
        continue
    }
    if {[regexp {input port} $section] && [bounded $name]} {
        continue
    }
    lappend findings "$section: $name"
}
if {[llength $findings]} {
    stop "$mode: [llength $findings] timing setup findings\n[join [lrange $findings 0 49] \n]"
}

puts "$mode: constraints read cleanly and every endpoint is constrained"
