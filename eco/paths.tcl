source flow/load.tcl
source flow/corners.tcl
source flow/cse/clock.tcl

# Worst paths through the ECO's logic on its final database, one corner and
# mode a session (CORNER, MODE), timed with the final stage's SPEF under the
# constraints with their derates, as sign-off times the mode. The ECO's logic
# is every cell that the ECO added (eco_once_* and the once registers), the
# renamed enable flops and the readback register of DESC_STAGE0 bit 26.
foreach name {DATABASE SPEF CORNER MODE OUT} {
    if {![info exists ::env($name)]} {
        stop "eco paths: set $name"
    }
}
foreach name {DATABASE SPEF} {
    if {![file exists $::env($name)]} {
        stop "eco paths: no file $::env($name)"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_views [list $corner]
read_db $::env(DATABASE)
set ::clock_tree_built 1
if {[catch {read_constraints $mode 0} message]} {
    stop "eco paths: $message"
}
tee -variable messages [list read_spef $::env(SPEF)]
if {[regexp -line {^.*\[WARNING STA-\d+\].*$} $messages line]} {
    stop "eco paths: $line"
}
set added [llength [get_cells -quiet {eco_once_* u_fault_injector.descriptor*once* u_fault_injector.stage_once*}]]
if {$added == 0} {
    stop "eco paths: no cell of the ECO (eco_once_*, the once registers) in [file tail $::env(DATABASE)]"
}
set cells [get_cells {eco_once_* u_fault_injector.descriptor*once* u_fault_injector.stage_once* u_fault_injector.descriptor*enabled* reg_rdata?26?*}]
set pins [get_pins -of_objects $cells]
set lines {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -sort_by_slack -path_delay $delay -through $pins -group_path_count 1]
    if {![llength $paths]} {
        stop "eco paths: no $check path through the ECO's cells in $mode"
    }
    set path [lindex $paths 0]
    lappend lines [format "eco paths %s %s %s: slack %.1f ps, %s to %s" $corner $mode $check \
        [sta::time_sta_ui [$path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend lines "eco paths $corner $mode: [llength $cells] cells of the ECO, $added of them added"
set report [open $::env(OUT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -path_delay max -through $pins -digits 1 -format full_clock_expanded >> $::env(OUT)
report_checks -path_delay min -through $pins -digits 1 -format full_clock_expanded >> $::env(OUT)
