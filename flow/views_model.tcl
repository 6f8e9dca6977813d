source flow/load.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)

read_corner_views [list $corner]
read_db $out/6_final.odb
read_spef $views/cse_$corner.spef

# constraints without port drivers and loads
# write_timing_model keeps the driving cells of the constraints and counts
# the one on each clock port into every arc, which the top would count again
# with its own clock driver. It also times the outputs with the constraints'
# load but builds each output table from the block's own wire load, so that
# load would be counted twice once the top adds its own. The model is written
# with ideal edges at the inputs and no load beyond the block's own wires.
# The derates are kept aside for the delays below.
set recorded(set_timing_derate) {}
set recorded(create_generated_clock) {}
foreach command {set_driving_cell set_load} {
    rename $command constraints_$command
    proc $command {args} {}
}
foreach command {set_timing_derate create_generated_clock} {
    rename $command constraints_$command
    proc $command {args} [format {
        lappend ::recorded(%1$s) $args
        uplevel 1 [linsert $args 0 constraints_%1$s]
    } $command]
}
set ::clock_tree_built 1
read_constraints $mode 0
foreach command {set_driving_cell set_load set_timing_derate create_generated_clock} {
    rename $command {}
    rename constraints_$command $command
}

# derated delays
# write_timing_model sets the constraints' derates aside and times the block
# with bare delays. Every cell and wire delay of the graph is therefore set
# to its derated value before the model is written, the minimum with the
# early factor and the maximum with the late one, so that setup and maximum
# delay arcs take late values and hold and minimum delay arcs early ones.
set factors {}
foreach derate $recorded(set_timing_derate) {
    if {[lsearch -regexp $derate {^-(rise|fall|clock|data|cell_check)$}] >= 0} {
        stop "derate '$derate' cannot be written into the delays"
    }
    set side [expr {"-early" in $derate ? "min" : "max"}]
    set value [lsearch -inline -regexp $derate {^[0-9.]+$}]
    set names [expr {"-net_delay" in $derate ? "net" : "cell"}]
    set objects [lindex $derate end]
    if {![string is double -strict $objects] && ![string match -* $objects]} {
        set names [lmap cell $objects {get_name $cell}]
    }
    foreach name $names {
        dict set factors $name $side $value
    }
}
foreach name {net cell} {
    if {![dict exists $factors $name min] || ![dict exists $factors $name max]} {
        stop "no early and late $name derate in the constraints"
    }
}
puts "derates: $factors"

# Each cell and wire delay arc of the timing graph is handed to the command
# with the name whose derate it takes.
proc delay_arcs {command} {
    set scene [sta::cmd_scene]
    set count 0
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set edges [[$vertices next] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {[sta::timing_role_is_check $role]} continue
            set name [expr {$role eq "wire" ? "net" : [get_name [[[$edge to_pin] instance] cell]]}]
            foreach arc [$edge timing_arcs] {
                {*}$command $edge $arc $scene $name
                incr count
            }
        }
        $edges finish
    }
    $vertices finish
    return $count
}

proc derate_arc {edge arc scene name} {
    if {![dict exists $::factors $name]} {
        set name cell
    }
    foreach side {min max} {
        set delay [$edge arc_delay $arc $scene $side]
        sta::set_arc_delay $edge $arc $scene $side [expr {$delay * [dict get $::factors $name $side]}]
    }
}

proc early_arc {edge arc scene name} {
    sta::set_arc_delay $edge $arc $scene max [$edge arc_delay $arc $scene min]
}

sta::worst_slack_cmd max
puts "derated delays: [delay_arcs derate_arc] arcs"
unset_timing_derate
set model $views/cse_${mode}_$corner.lib
write_timing_model -library_name cse_${mode}_$corner -cell_name cse $model

# early model
# A top times its setup and its hold against one clock-to-output table of
# the model. A second model gives every delay arc its early value, for the
# top to read as its minimum library, and keeps the setup, hold and clock
# tree arcs of the first, which hold early and late values as their checks need.
puts "early delays: [delay_arcs early_arc] arcs"
set early_model $views/cse_${mode}_${corner}_early.lib
set written $views/logs/early_${mode}_$corner.lib
write_timing_model -library_name cse_${mode}_${corner}_early -cell_name cse $written

# The tool takes the latest path to each output, and the top's hold needs
# the earliest, so each early arc is moved by the difference of the two.
sta::worst_slack_cmd max
set latest {}
set earliest {}
foreach port [get_ports -filter "direction == output"] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} continue
                set related [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
                set key [list [get_full_name $port] $related [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $rf]
                set arrival [sta::time_sta_ui [$path arrival]]
                if {$side eq "max" && (![dict exists $latest $key] || [dict get $latest $key] < $arrival)} {
                    dict set latest $key $arrival
                } elseif {$side eq "min" && (![dict exists $earliest $key] || [dict get $earliest $key] > $arrival)} {
                    dict set earliest $key $arrival
                }
            }
            $paths finish
        }
    }
}
set file [open $written.shift w]
dict for {key arrival} $latest {
    if {![dict exists $earliest $key]} {
        stop "no earliest arrival for [join $key]"
    }
    puts $file "[join $key] [expr {[dict get $earliest $key] - $arrival}]"
}
close $file
exec python3 scripts/views_early_model.py $model $written $written.shift $early_model >@ stdout
file delete $written $written.shift

# forwarded clocks
# The model gives each forwarded clock an arc from its own port. The rise of
# its rising-edge arc and the fall of its falling-edge arc hold the latency
# from the master clock, so they are related to the master's port, and a top
# can trace the generated clock through the model.
set masters {}
foreach arguments $recorded(create_generated_clock) {
    set source [lindex $arguments [expr {[lsearch -exact $arguments -source] + 1}]]
    set master [get_full_name $source]
    foreach port [lindex $arguments end] {
        dict lappend masters $master [get_full_name $port]
    }
}
dict for {master ports} $masters {
    foreach file [list $model $early_model] {
        exec python3 scripts/views_forwarded_clocks.py $file $master {*}$ports >@ stdout
    }
}
