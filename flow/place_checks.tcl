# macros
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stop "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    # Pins meet the M4 tracks (48 nm pitch, 12 nm offset) only with the origin on that pitch.
    lassign [$inst getOrigin] x y
    set pitch [expr {round(0.048 * $dbu)}]
    set pin_offset [expr {[$inst getOrient] eq "MX" ? $pitch / 2 : 0}]
    if {($y - $pin_offset) % $pitch != 0} {
        stop "macro [$inst getName] is off the M4 track grid (origin y [expr {$y / double($dbu)}])"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stop "macros [$inst getName] and $other overlap"
        }
    }
    lappend macro_boxes [$inst getName] $box
}

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    stop "[llength $loose] supply pins are unconnected: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        stop "power grid $net: $message"
    }
}
puts "checks: macros and supplies pass"
