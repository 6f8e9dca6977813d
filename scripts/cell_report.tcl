source flow/cse/setup.tcl
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "cells FAIL: set DATABASE to a database that exists"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "cells FAIL: $::env(DATABASE) holds no block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Taps, fill and decaps have no function, so they are left out of the cell
# count. Taps still take area in the core.
set count 0
set physical 0
set macros 0
set cell_area 0.0
set macro_area 0.0
array set flavour {L 0 SL 0 R 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^TAPCELL} $name]} {
        incr physical
        continue
    }
    incr count
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        incr flavour($vt)
    } else {
        lappend unknown $name
    }
}
if {$count == 0} {
    puts "cells FAIL: no standard cells in $::env(DATABASE)"
    exit 1
}
if {[llength $unknown]} {
    puts "cells FAIL: [llength $unknown] cells of no known threshold voltage, for example [lindex $unknown 0]"
    exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_share [expr {double($flavour(SL)) / $count}]

puts [format "cells: %d standard cells (%d LVT, %d SLVT, %d RVT), %d taps, %d macros" \
    $count $flavour(L) $flavour(SL) $flavour(R) $physical $macros]
puts [format "cells: core %.1f um2, standard cells and taps %.1f um2, macros %.1f um2, placed utilisation %.2f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
if {$slvt_share > $max_slvt_share} {
    puts [format "cells FAIL: SLVT share %.2f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
    exit 1
}
puts [format "cells PASS: SLVT share %.2f%% (at most %.0f%%)" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
