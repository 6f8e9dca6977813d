# Trim ECO: threshold-voltage swaps on the routed database of make final.
# Every swap keeps the cell's footprint and pins, so the placement and every
# wire stay as routed. Reads TRIM_START, applies the swap lists in
# TRIM_SWAPS (files of lines: instance, old master, new master), and writes
# the database, DEF, netlist and SPEF of the final stage into FLOW_DIR. With
# TRIM_DB_ONLY set it writes only the database, to that path.
source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl

foreach name {TRIM_START TRIM_SWAPS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "trim: set $name"
    }
}
read_corner_views {SS FF}
read_db $::env(TRIM_START)
set db [ord::get_db]
set block [ord::get_db_block]

# the shapes of each pin, by layer, of a master
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return [lsort -stride 2 -index 0 $shapes]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        regsub -all {([][])} $name {\\\1} escaped
        set inst [[ord::get_db_block] findInst $escaped]
    }
    return $inst
}

set swapped {}
foreach file $::env(TRIM_SWAPS) {
    if {![file exists $file]} {
        stop "trim: no swap list $file"
    }
    set channel [open $file]
    set number 0
    set count 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 3} {
            stop "trim: $file:$number is not 'instance old new'"
        }
        lassign $line name old new
        set inst [find_instance $name]
        if {$inst eq "NULL"} {
            stop "trim: $file:$number: no instance $name"
        }
        if {[dict exists $swapped $name]} {
            stop "trim: $file:$number: $name is swapped twice"
        }
        if {[[$inst getMaster] getName] ne $old} {
            stop "trim: $file:$number: $name is [[$inst getMaster] getName], not $old"
        }
        set from [$inst getMaster]
        set to [$db findMaster $new]
        if {$to eq "NULL"} {
            stop "trim: $file:$number: no master $new"
        }
        if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight] \
                || [pin_shapes $from] ne [pin_shapes $to]} {
            stop "trim: $file:$number: $old and $new differ in footprint or pins"
        }
        if {![$inst swapMaster $to]} {
            stop "trim: $file:$number: $name cannot take $new"
        }
        dict set swapped $name $new
        incr count
    }
    close $channel
    puts "trim: $count cells swapped from [file tail $file]"
}

if {[info exists ::env(TRIM_DB_ONLY)] && $::env(TRIM_DB_ONLY) ne ""} {
    write_db $::env(TRIM_DB_ONLY)
    exit
}

# The final stage's outputs, written as flow/finish.tcl writes them.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat [get_lib_cells */FILLER*] [get_lib_cells */TAPCELL*]] $out/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
puts "trim: [dict size $swapped] cells swapped in all, database written to $out/6_final.odb"
