source flow/load.tcl
set views $::env(VIEWS_DIR)

read_db $out/6_final.odb

# physical-only masters
# Fillers, taps and decaps are found by their class or by having no signal
# pin, since they carry no logic and no timing.
set physical {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $counts $name]} {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST} || !$signals} {
            lappend physical $name
        }
    }
    dict incr counts $name
}
foreach name [lsort $physical] {
    puts "physical-only: $name, [dict get $counts $name] instances"
}

# netlists
# cse.v is the timing and simulation netlist, cse_lvs.v keeps every cell and
# the supply connections.
write_verilog -remove_cells $physical $views/cse.v
write_verilog -include_pwr_gnd $views/cse_lvs.v
