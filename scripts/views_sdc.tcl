source flow/cse/setup.tcl
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set lib_dir $::env(FLOW_DIR)/lib

# timing netlist at SS and FF
# The register nearest each clock's mean arrival is picked with both corners
# loaded, so that the one file per mode is right at both.
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $repair_vts {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner.lib
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_$corner.lib
}
read_verilog $views/cse.v
link_design cse
foreach corner {SS FF} {
    read_spef -corner $corner $views/cse_$corner.spef
}

# constraint commands as the constraints call them
# Each call from the constraints file is kept with its line and with its
# arguments resolved: object lists as the query that made them, and the
# objects that no query made (the reference pins) by their names.
set source_file [file normalize constraints/cse.sdc]
set calls {}
set queries {}

proc pattern {name} {
    string map {\[ \\[ \] \\] * \\* ? \\?} $name
}

proc object_words {value} {
    set kinds {Pin get_pins Port get_ports Clock get_clocks}
    set names {}
    set kind ""
    foreach object $value {
        if {![regexp {_p_(\w+)$} $object -> type] || ![dict exists $kinds $type] || ($kind ne "" && $type ne $kind)} {
            return ""
        }
        set kind $type
        lappend names [pattern [get_full_name $object]]
    }
    set words "\[[dict get $kinds $kind] [list [join $names " "]]\]"
    if {[lsort [uplevel #0 [string range $words 1 end-1]]] ne [lsort $value]} {
        error "views_sdc: $words does not find the [llength $value] objects again"
    }
    return $words
}

proc words {value} {
    if {[dict exists $::queries $value]} {
        return [dict get $::queries $value]
    }
    if {[llength $value] && [set words [object_words $value]] ne ""} {
        return $words
    }
    return [list $value]
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers} {
    rename $command view_$command
    proc $command {args} [format {
        set result [uplevel 1 [linsert $args 0 view_%1$s]]
        if {[llength $result]} {
            dict set ::queries $result "\[[linsert $args 0 %1$s]\]"
        }
        return $result
    } $command]
}

foreach command {
    create_clock create_generated_clock set_clock_latency set_clock_uncertainty set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_disable_timing
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_transition
    set_max_capacitance set_max_fanout set_operating_conditions set_timing_derate set_input_delay
    set_output_delay set_multicycle_path set_max_delay set_min_delay set_false_path set_data_check
    set_ideal_network group_path set_logic_zero set_logic_one set_logic_dc
} {
    rename $command view_$command
    proc $command {args} [format {
        set frame [info frame -1]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::source_file} {
            lappend ::calls [list [dict get $frame line] [join [linsert [lmap word $args {words $word}] 0 %1$s] " "]]
        } else {
            error "views_sdc: %1$s called from outside the constraints file"
        }
        uplevel 1 [linsert $args 0 view_%1$s]
    } $command]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/cse.sdc
if {![llength $calls]} {
    error "views_sdc: no constraint read from $source_file"
}

# comments of the constraints
# A command takes the comment that opens its paragraph and the comment right
# above it, each once, so every reason stays next to its constraint.
set file [open $source_file]
set lines [split [read $file] \n]
close $file
proc comment_block {lines last} {
    set first [expr {$last + 1}]
    while {$first > 0 && [string match "#*" [string trim [lindex $lines [expr {$first - 1}]]]]} {
        incr first -1
    }
    return [list $first $last]
}
set written {}
set text {}
set paragraph -1
foreach call $calls {
    lassign $call line command
    set index [expr {$line - 1}]
    set start $index
    while {$start > 0 && [string trim [lindex $lines [expr {$start - 1}]]] ne ""} {
        incr start -1
    }
    set blocks {}
    set head_last $start
    while {$head_last < $index && [string match "#*" [string trim [lindex $lines $head_last]]]} {
        incr head_last
    }
    if {$head_last > $start} {
        lappend blocks [list $start [expr {$head_last - 1}]]
    }
    set above [comment_block $lines [expr {$index - 1}]]
    if {[lindex $above 0] <= [lindex $above 1] && [lindex $above 0] >= $head_last} {
        lappend blocks $above
    }
    if {$start != $paragraph && [llength $text]} {
        lappend text ""
    }
    set paragraph $start
    foreach block $blocks {
        if {[dict exists $written $block]} continue
        dict set written $block 1
        lassign $block first last
        foreach comment [lrange $lines $first $last] {
            lappend text [string trim $comment]
        }
    }
    lappend text $command
}

set view $views/cse_$mode.sdc
set file [open $view w]
puts $file "# generated by scripts/views_sdc.tcl from constraints/cse.sdc in $mode mode"
puts $file "# The port budgets count from the clock pin of the register nearest each"
puts $file "# clock's mean arrival at SS and FF in the routed block."
puts $file ""
puts $file [join $text \n]
close $file
puts "views_sdc: [llength $calls] constraints written to $view"
