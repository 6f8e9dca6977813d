# Every plain flop becomes its scan twin of the same size: DFFHQN to SDFH and
# DFFLQN to SDFL. Both keep QN, so the functional path is unchanged. SE joins
# scan_en now, and SI is stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced"
global_connect
