set step $::env(STEP)
set views $::env(VIEWS_DIR)

proc fail {message} {
    puts "check views: FAIL $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        fail "missing $path"
    }
    return $path
}

proc ps {time} {
    sta::time_sta_ui $time
}

# The ports whose arcs are compared: read lanes, transmit lanes, commands,
# records and the register port. Resets, scan and test controls are parsed but
# not compared, since the constraints time them without a port delay.
set compared {^(rx_data[01]|tx_data[01]|tx_clk[01]|cmd_valid|cmd_data|rec_valid|rec_data|rec_ready|cfg_req|cfg_write|cfg_addr|cfg_wdata|cfg_rdata|cfg_ack)(\[|$)}

# Model arcs and flat figures may differ by this much (ps). The flat figures
# are taken as write_timing_model takes its arcs, without port drivers, and
# with the constraints' derates, which the models carry. A setup or hold arc
# then differs only by the rounding of the Liberty text. An output arc is a
# table over the driver's load axis, which puts the port load at the driver,
# while flat timing puts it at the far end of the pin wire. That was worth up
# to 1.1 ps on the final database. The port slacks of an SDC view and of the
# constraints are held to the smaller figure.
set tolerance {check 0.1 output 2.0}

if {$step eq "flat"} {
    # flat netlist at one corner, in one mode
    source flow/cse/setup.tcl
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set lib_dir $::env(FLOW_DIR)/lib
    foreach vt $repair_vts {
        foreach group {SIMPLE AO OA INVBUF SEQ} {
            read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner.lib]
        }
    }
    foreach macro $macros {
        read_liberty [need $lib_dir/$macro.lib]
    }
    read_liberty [need $lib_dir/asap7sc7p5t_INVBUF_RVT_$corner.lib]
    read_verilog [need $views/cse.v]
    link_design cse
    read_spef [need $views/cse_$corner.spef]

    # Every driver inside the block that has a load must be annotated. The
    # clock tree's dummy loads and the unused macro outputs have none.
    proc loads {pin} {
        set net [$pin net]
        if {$net eq "NULL"} {
            return 0
        }
        set count -1
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            $pins next
            incr count
        }
        $pins finish
        return $count
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string first / $name] < 0} continue
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [loads $pin] == 0} continue
        lappend missing $name
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers without parasitics in [file tail $views/cse_$corner.spef], first [lindex $missing 0]"
    }
    puts "flat $mode $corner: [lindex [split $annotation \n] 0]"

    # constraints as the model reads them, without port drivers
    rename set_driving_cell constraints_set_driving_cell
    proc set_driving_cell {args} {}
    set generated {}
    rename create_generated_clock constraints_create_generated_clock
    proc create_generated_clock {args} {
        lappend ::generated $args
        uplevel 1 [linsert $args 0 constraints_create_generated_clock]
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source constraints/cse.sdc
    foreach command {set_driving_cell create_generated_clock} {
        rename $command {}
        rename constraints_$command $command
    }

    # A forwarded clock's own arrival at its port is its latency from the
    # master's edge, which the model gives as an arc from the master's port.
    set forwarded {}
    foreach arguments $generated {
        set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
        set source [lindex $arguments [expr {[lsearch -exact $arguments -source] + 1}]]
        dict set forwarded $name [get_full_name $source]
    }

    # Each figure is defined as write_timing_model defines its arc: for an
    # input, data delay from the pin less the capture clock latency plus the
    # library setup (or the reverse for hold), the largest over all
    # endpoints; for an output, the latest arrival after the launching edge.
    proc figures {label} {
        set figures {}
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [$clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        foreach port [get_ports -filter "direction == input"] {
            set name [get_full_name $port]
            if {$name in $clock_ports} continue
            # Each transition at the pin gets its own search, since the
            # worst paths to an endpoint can all start on the other one. A
            # search frees the paths of the one before, so each is read at once.
            foreach from {-rise_from -fall_from} {
                set ends [find_timing_paths $from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 16]
                foreach end $ends {
                    if {[$end is_output_delay] || [$end target_clk_edge] eq "NULL"} continue
                    set path [$end path]
                    set start [$path start_path]
                    if {![regexp {^\S+ \S+ ([v^])} [$start tag] -> mark]} {
                        fail "no transition in tag [$start tag]"
                    }
                    set rf [expr {$mark eq "^" ? "rise" : "fall"}]
                    set edge [$end target_clk_edge]
                    set clock [sta::get_name [$edge clock]]
                    set edge_name [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                    set data [expr {[ps [$end data_arrival_time]] - [ps [$start arrival]]}]
                    set latency [ps [$end target_clk_delay]]
                    set margin [ps [$end margin]]
                    if {[$end min_max] eq "max"} {
                        set key [list $name $clock setup_$edge_name $rf]
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set key [list $name $clock hold_$edge_name $rf]
                        set value [expr {$latency - $data + $margin}]
                    }
                    # The path can start a whole period away from the edge that it
                    # is checked on (falling-edge hold in shift mode), so a figure
                    # is taken within half a period of zero, where every real one lies.
                    set period [ps [[$edge clock] period]]
                    set value [expr {$value - $period * round($value / $period)}]
                    if {![dict exists $figures $key] || [dict get $figures $key] < $value} {
                        dict set figures $key $value
                    }
                }
            }
        }
        # The early figures are the earliest arrivals, which an early model
        # gives for the top's hold.
        set early {}
        foreach port [get_ports -filter "direction == output"] {
            set name [get_full_name $port]
            set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
            foreach rf {rise fall} {
                foreach side {max min} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp "^\\S+ \\S+ \[v^\]$side (\\S+) (\[v^\])" [$path tag] -> clock mark]} continue
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                        set related [expr {[dict exists $::forwarded $clock] ? [dict get $::forwarded $clock] : $clock}]
                        set key [list $name $related ${edge}_edge $rf]
                        if {$side eq "max" && (![dict exists $figures $key] || [dict get $figures $key] < $value)} {
                            dict set figures $key $value
                        } elseif {$side eq "min" && (![dict exists $early $key] || [dict get $early $key] > $value)} {
                            dict set early $key $value
                        }
                    }
                    $paths finish
                }
            }
            dict set figures [list $name load] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            dict set early [list $name load] [dict get $figures [list $name load]]
        }
        foreach {suffix values} [list $label $figures ${label}_early $early] {
            set file [open $::views/check/flat_${::mode}_${::corner}_$suffix.txt w]
            dict for {key value} $values {
                puts $file "$key $value"
            }
            close $file
            puts "flat $::mode $::corner $suffix: [dict size $values] figures"
        }
    }

    file mkdir $views/check
    figures derated
    unset_timing_derate
    figures underated
    exit 0
}

if {$step eq "sdc"} {
    # port slacks of one mode at SS and FF, under the constraints or a view
    source flow/cse/setup.tcl
    set mode $::env(MODE)
    set reader $::env(READER)
    set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$views/check"}]
    set lib_dir $::env(FLOW_DIR)/lib

    # A view must stand alone, without the sign-off helper or a variable of
    # its reader.
    if {$reader eq "view"} {
        set view [need [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/cse_$mode.sdc"}]]
        set name [file tail $view]
        set file [open $view]
        set lines [split [read $file] \n]
        close $file
        set offences {}
        set number 0
        foreach line $lines {
            incr number
            set text [string trim $line]
            if {[string first /opt/signoff $text] >= 0} {
                lappend offences "$name line $number names /opt/signoff: $text"
            } elseif {![string match "#*" $text] && [regexp {(?:^|[[;\{]\s*)(source)\s|\m(at_mean_arrival|mean_clock_arrival|clock_tree_built)\M|(env)\(} $text - source_word helper_word env_word]} {
                lappend offences "$name line $number uses [string trim "$source_word $helper_word $env_word"]: $text"
            }
        }
        if {![string match "# generated by scripts/views_sdc.tcl *" [lindex $lines 0]]} {
            lappend offences "$name does not say which script generated it"
        }
        foreach offence $offences {
            puts "check views: $offence"
        }
        if {[llength $offences]} {
            fail "$name does not stand alone"
        }
    }

    # Both corners are loaded, so that the helper picks the reference
    # registers that the views name. The two corners mix in a generated
    # clock's latency, so the transmit pins' slacks are compared, not judged.
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $repair_vts {
            foreach group {SIMPLE AO OA INVBUF SEQ} {
                read_liberty -corner $corner [need $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner.lib]
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner [need $lib_dir/$macro.lib]
        }
        read_liberty -corner $corner [need $lib_dir/asap7sc7p5t_INVBUF_RVT_$corner.lib]
    }
    read_verilog [need $views/cse.v]
    link_design cse
    foreach corner {SS FF} {
        read_spef -corner $corner [need $views/cse_$corner.spef]
    }

    # The view is read with source disabled and no mode or tree variable
    # set, the constraints as sign-off reads them.
    if {$reader eq "view"} {
        unset -nocomplain ::env(SIGNOFF_MODE) ::clock_tree_built
        rename source blocked_source
        proc source {args} {
            fail "[file tail $::view] sources [lindex $args end]"
        }
        sta::redirect_string_begin
        set status [catch {read_sdc $view} message]
        set output [sta::redirect_string_end]
        rename source {}
        rename blocked_source source
        if {$status} {
            fail "$name does not read alone: $message"
        }
    } else {
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        sta::redirect_string_begin
        set status [catch {source constraints/cse.sdc} message]
        set output [sta::redirect_string_end]
        if {$status} {
            fail "constraints/cse.sdc: $message"
        }
    }
    set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $output]
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings while reading the $reader, first [lindex $warnings 0]"
    }

    # worst slack through each port, setup (max) and hold (min), per corner
    # An input that reaches no cell has no required time and is left out.
    sta::find_requireds
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        foreach vertex [[sta::get_port_pin_error port $port] vertices] {
            set edges [$vertex out_edge_iterator]
            set fanout [$edges has_next]
            $edges finish
            if {[get_property $port direction] eq "input" && !$fanout} continue
            foreach rf {rise fall} {
                foreach side {max min} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set slack [$path slack]
                        if {abs($slack) > 1e-3} continue
                        set corner [lindex [$path tag] 1]
                        set key [list $name $corner $side]
                        set slack [ps $slack]
                        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                            dict set slacks $key $slack
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    file mkdir $out
    set file [open $out/sdc_${mode}_$reader.txt w]
    dict for {key slack} $slacks {
        puts $file "$key $slack"
    }
    close $file
    puts "sdc $mode $reader: [dict size $slacks] port slacks"
    exit 0
}

# LEF against the routed database
source flow/load.tcl
read_db [need $::env(DATABASE)]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]

proc dbu {micron} {
    expr {round($micron * $::unit)}
}

set lef [need $::env(LEF)]
set lef_pins {}
set obstructed {}
set section ""
set pin ""
set file [open $lef]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            lassign $words - lef_width - lef_height
        }
        PIN {
            set pin [lindex $words 1]
            set section pin
            dict set lef_pins $pin {}
        }
        OBS {
            set section obs
        }
        LAYER {
            set layer [lindex $words 1]
            if {$section eq "obs"} {
                dict set obstructed $layer 1
            }
        }
        RECT {
            if {$section eq "pin"} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                dict lappend lef_pins $pin [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
            }
        }
        END {
            if {[lindex $words 1] eq $pin || [lindex $words 1] eq "OBS"} {
                set section ""
            }
        }
    }
}
close $file

set failures {}
if {![info exists lef_width] || [dbu $lef_width] != [dbu $width] || [dbu $lef_height] != [dbu $height]} {
    lappend failures "LEF size [expr {[info exists lef_width] ? "$lef_width by $lef_height" : "missing"}], outline $width by $height"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
        lappend failures "LEF has no obstruction on $layer"
    }
}

set db_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    dict set db_pins [$bterm getName] [lsort $shapes]
}

# pins, shape by shape, and signal pins on their edge and layer
set edge_dbu [list [dbu $width] [dbu $height]]
dict for {pin shapes} $db_pins {
    if {![dict exists $lef_pins $pin]} {
        lappend failures "pin $pin missing from the LEF"
        continue
    }
    set lef_shapes [lsort [dict get $lef_pins $pin]]
    if {$lef_shapes ne $shapes} {
        lappend failures "pin $pin: LEF [lrange $lef_shapes 0 1], database [lrange $shapes 0 1]"
    }
    if {$pin in {VDD VSS}} continue
    foreach shape $lef_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 == 0 && $layer ni $west_layers} {
            lappend failures "west pin $pin on $layer"
        } elseif {$y1 == [lindex $edge_dbu 1] && $layer ne $north_layer} {
            lappend failures "north pin $pin on $layer"
        } elseif {$x0 != 0 && $y1 != [lindex $edge_dbu 1]} {
            lappend failures "pin $pin is on neither the west nor the north edge"
        }
    }
}
foreach pin [dict keys $lef_pins] {
    if {![dict exists $db_pins $pin]} {
        lappend failures "LEF pin $pin is not a port of the block"
    }
}
puts [format "check views: LEF %s by %s um, %d pins, obstructions on %s" $lef_width $lef_height \
    [dict size $lef_pins] [join [lsort [dict keys $obstructed]] " "]]

# Liberty models
# Each timing group must give its related pin, its type and a value or table
# for every transition that it names, or the check fails.
proc read_model {path} {
    set arcs {}
    set pins {}
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {cell\s*\(\s*"?cse"?\s*\)} $text]} {
        fail "[file tail $path] has no cell cse"
    }
    set pin ""
    set group ""
    set timing 0
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            dict set pins $pin {}
            set timing 0
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing 1
            set related ""
            set type ""
            incr count
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && !$timing && $pin ne ""} {
            dict set pins $pin $value
        } elseif {$timing && [regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {$timing && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {$timing && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> group]} {
            set index {}
        } elseif {$timing && $group ne "" && [regexp {index_1\s*\(\s*"([^"]+)"} $line -> text_index]} {
            set index [split [string map {" " ""} $text_index] ,]
        } elseif {$timing && $group ne "" && [regexp {values\s*\(\s*"([^"]+)"} $line -> text_values]} {
            set values [split [string map {" " ""} $text_values] ,]
            if {$group in {rise_transition fall_transition}} {
                set group ""
                continue
            }
            if {$type eq "" || [llength $values] == 0 || ([llength $index] && [llength $index] != [llength $values])} {
                fail "[file tail $path]: unparsed arc at pin $pin, group $group"
            }
            set related_name [expr {$related eq "" ? $pin : $related}]
            set rf [expr {[string match *rise* $group] ? "rise" : "fall"}]
            dict set arcs [list $pin $related_name $type $rf] [list $index $values]
            set group ""
        }
    }
    if {$count == 0} {
        fail "[file tail $path] has no timing arcs"
    }
    return [list $pins $arcs]
}

# value of a table at a load, linear between its points and beyond its ends
proc at_load {table load} {
    lassign $table index values
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
    set x0 [lindex $index $point]
    set x1 [lindex $index [expr {$point + 1}]]
    set y0 [lindex $values $point]
    set y1 [lindex $values [expr {$point + 1}]]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc read_figures {path} {
    set figures {}
    set file [open [need $path]]
    while {[gets $file line] >= 0} {
        if {[llength $line] < 3 || ![string is double -strict [lindex $line end]]} {
            fail "[file tail $path]: unparsed line '$line'"
        }
        dict set figures [lrange $line 0 end-1] [lindex $line end]
    }
    close $file
    return $figures
}

set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views/check"}]
set library_dir [expr {[info exists ::env(LIBERTY_DIR)] ? $::env(LIBERTY_DIR) : $views}]
set signal_pins [lsearch -all -inline -not -regexp [dict keys $db_pins] {^(VDD|VSS)$}]
set used {}
foreach model [split $::env(MODELS)] {
    set derated [read_figures $check_dir/flat_${model}_derated.txt]
    set underated [read_figures $check_dir/flat_${model}_underated.txt]
    set early [read_figures $check_dir/flat_${model}_derated_early.txt]

    # The late model is held to the derated figures, the early model's delay
    # arcs to the earliest arrivals and its other arcs to the late figures.
    foreach {label flat} [list $model $derated ${model}_early [dict merge $derated $early]] {
        lassign [read_model [need $library_dir/cse_$label.lib]] model_pins arcs
        foreach pin $signal_pins {
            if {![dict exists $model_pins $pin]} {
                lappend failures "$label: port $pin missing from the model"
            }
        }
        foreach pin [dict keys $model_pins] {
            if {![dict exists $db_pins $pin]} {
                lappend failures "$label: model pin $pin is not a port of the block"
            }
        }

        # every compared figure of the derated flat netlist against its model arc
        set worst {}
        set derate {}
        set compared_arcs 0
        dict for {key value} $flat {
            if {[llength $key] != 4 || ![regexp $compared [lindex $key 0]]} continue
            lassign $key pin related type rf
            if {[string match *_edge $type]} {
                set type [expr {$type eq "rise_edge" ? "rising_edge" : "falling_edge"}]
            }
            set arc [list $pin $related $type $rf]
            if {![dict exists $arcs $arc]} {
                lappend failures "$label: no arc $arc in the model, flat [format %.1f $value] ps"
                continue
            }
            set load 0.0
            if {[string match *_edge $type]} {
                set load [expr {[dict get $model_pins $pin] + [dict get $flat [list $pin load]]}]
            }
            set model_value [at_load [dict get $arcs $arc] $load]
            set difference [expr {$model_value - $value}]
            set group [regsub {\[.*$} $pin ""]
            set group [regsub {[01]$} $group ""]
            set group "$group $type"
            if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
                dict set worst $group $difference
            }
            set bare [dict get $underated $key]
            set share [expr {$value - ($label eq $model ? $bare : [dict get $derated $key])}]
            if {![dict exists $derate $group] || abs($share) > abs([dict get $derate $group])} {
                dict set derate $group $share
            }
            set limit [dict get $tolerance [expr {[string match *_edge $type] ? "output" : "check"}]]
            if {abs($difference) > $limit} {
                set failure [format "%s: %s %s %s %s model %.2f ps, flat %.2f ps" $label $pin $related $type $rf $model_value $value]
                if {$label eq $model && abs($model_value - $bare) <= $limit} {
                    append failure [format ", %.2f ps without derates: the arc carries no derate" $bare]
                }
                lappend failures $failure
            }
            dict set used $label $arc 1
            incr compared_arcs
        }
        dict for {arc table} $arcs {
            if {[regexp $compared [lindex $arc 0]] && ![dict exists $used $label $arc]} {
                lappend failures "$label: arc $arc has no flat figure"
            }
        }
        set timed {}
        foreach key [dict keys $flat] {
            dict set timed [lindex $key 0] 1
        }
        # A port without a figure must be one that reaches no cell.
        set unloaded {}
        foreach pin $signal_pins {
            if {![regexp $compared $pin] || [dict exists $timed $pin]} continue
            if {[llength [[[$block findBTerm $pin] getNet] getITerms]]} {
                lappend failures "$label: port $pin has no flat figure"
            } else {
                lappend unloaded $pin
            }
        }
        puts [format "check views: %s, %d arcs, %d compared" $label [dict size $arcs] $compared_arcs]
        if {[llength $unloaded] && $label eq $model} {
            puts "  ports that reach no cell: [join $unloaded " "]"
        }
        foreach group [lsort [dict keys $worst]] {
            if {$label ne $model && ![string match *_edge $group]} continue
            set column [expr {$label eq $model ? "derates in flat" : "early - late flat"}]
            puts [format "  %-28s model - flat %6.2f ps, %s %7.2f ps" $group [dict get $worst $group] $column [dict get $derate $group]]
        }
    }
}

# netlists against the database
# The timing netlist must hold every cell of the block but the physical-only
# ones (no signal pin, or a filler, tap or end cap class), and the LVS
# netlist every cell.
set physical {}
set database_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $database_cells $name]} {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST} || !$signals} {
            dict set physical $name 1
        }
    }
    dict incr database_cells $name
}
set physical_count 0
foreach name [dict keys $physical] {
    incr physical_count [dict get $database_cells $name]
}
set total [llength [$block getInsts]]
proc netlist_cells {path} {
    set file [open [need $path]]
    set text [read $file]
    close $file
    set cells {}
    foreach {- master instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $text] {
        if {$master in {module input output inout wire assign}} continue
        lappend cells [list $master $instance]
    }
    return $cells
}
set timing_netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views/cse.v"}]
set timing_cells [netlist_cells $timing_netlist]
set physical_cells {}
foreach cell $timing_cells {
    if {[dict exists $physical [lindex $cell 0]]} {
        lappend physical_cells $cell
    }
}
if {[llength $physical_cells]} {
    lassign [lindex $physical_cells 0] master instance
    lappend failures "[file tail $timing_netlist]: [llength $physical_cells] physical-only cells, first $instance ($master)"
}
if {[llength $timing_cells] != $total - $physical_count} {
    lappend failures "[file tail $timing_netlist]: [llength $timing_cells] cells, database [expr {$total - $physical_count}] with signal pins"
}
set lvs_cells [netlist_cells $views/cse_lvs.v]
if {[llength $lvs_cells] != $total} {
    lappend failures "cse_lvs.v: [llength $lvs_cells] cells, database $total"
}
puts [format "check views: %s %d cells, %d physical-only; cse_lvs.v %d cells with %d physical-only (%s)" \
    [file tail $timing_netlist] [llength $timing_cells] [llength $physical_cells] [llength $lvs_cells] \
    $physical_count [join [lsort [dict keys $physical]] ", "]]

# SDC views against the constraints
# Both are timed on the timing netlist with SS and FF loaded, and every
# port's worst setup and hold slack at each corner must agree.
set sdc_dir [expr {[info exists ::env(SDC_FIGURES)] ? $::env(SDC_FIGURES) : $check_dir}]
foreach mode [expr {[info exists ::env(SDC_MODES)] ? $::env(SDC_MODES) : "func shift"}] {
    set constraints [read_figures $check_dir/sdc_${mode}_constraints.txt]
    set view [read_figures $sdc_dir/sdc_${mode}_view.txt]
    set largest 0.0
    dict for {key slack} $constraints {
        lassign $key port corner side
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $view $key]} {
            lappend failures [format "cse_%s.sdc: %s %s at %s unconstrained, constraints %.2f ps" $mode $port $check $corner $slack]
            continue
        }
        set difference [expr {[dict get $view $key] - $slack}]
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > [dict get $tolerance check]} {
            lappend failures [format "cse_%s.sdc: %s %s slack at %s %.2f ps, constraints %.2f ps" $mode $port $check $corner \
                [dict get $view $key] $slack]
        }
    }
    dict for {key slack} $view {
        if {![dict exists $constraints $key]} {
            lappend failures [format "cse_%s.sdc: %s %s at %s %.2f ps, unconstrained by the constraints" $mode {*}$key $slack]
        }
    }
    puts [format "check views: cse_%s.sdc, %d port slacks at SS and FF, largest difference from the constraints %.2f ps" \
        $mode [dict size $constraints] $largest]
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "check views: $failure"
    }
    fail "[llength $failures] differences"
}
puts "check views: PASS"
