source flow/load.tcl
read_views
read_verilog $out/1_synth.v
link_design $top

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The outline was fixed at RTL freeze, so later changes to the synthesized
# area no longer move it. The check compares that area with the core.
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the site grid"
}

# The margin is a whole number of rows and sites, so the core stays on both grids.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.2f%% filled" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# The check compares the placed core with the synthesized area.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

source flow/cse/floorplan.tcl

# taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$flop_vt \
    -endcap_master TAPCELL_ASAP7_75t_$flop_vt \
    -halo_width_x $halo -halo_width_y $halo

source flow/cse/pdn.tcl

source flow/scan_replace.tcl
read_constraints

# checks
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        stop "power grid $net: $message"
    }
}

write_db $out/2_floorplan.odb
