source flow/cse/setup.tcl
set out build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set out $::env(FLOW_DIR)
}
set lib_dir $out/lib
set platform $::env(FLOW_HOME)/platforms/asap7

# views at SS
suppress_message STA 1212
proc read_views {} {
    global platform lib_dir repair_vts macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $repair_vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS.lib
        }
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
        read_liberty $lib_dir/$macro.lib
    }
    # the port driver named by the constraints
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS.lib
}

# The flow times the functional mode with scan_en set free, so that repair
# sees the shift paths too. Checks read the sign-off modes as they are. Any
# warning while reading is an error, so a name that matches nothing stops the run.
proc read_constraints {{mode func} {free_scan 1}} {
    set ::env(SIGNOFF_MODE) $mode
    set files [list constraints/cse.sdc]
    if {$free_scan} {
        lappend files flow/cse/free_scan.sdc
    }
    set script [join [lmap file $files {list source $file}] "; "]
    tee -variable messages [list uplevel #0 $script]
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading\n[join $warnings \n]"
    }
}

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

proc wire_rc {} {
    global platform
    source $platform/setRC.tcl
}

# Repair takes the delay cells, which the fractional-drive pattern bars, since
# hold repair needs far fewer of them than of buffers.
proc use_repair_cells {} {
    global dont_use
    set_dont_use $dont_use
    unset_dont_use [get_lib_cells */HB*]
}
