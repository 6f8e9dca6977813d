# views at SS and FF
# Once corners are defined the timer takes no view without one, so every
# view is read for each corner.
proc read_corner_views {corners} {
    global platform lib_dir repair_vts macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $repair_vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    set scope {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scope [list -corner $corner]
        }
        foreach vt $repair_vts {
            foreach group {SIMPLE AO OA INVBUF SEQ} {
                read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${vt}VT_$corner.lib
            }
        }
        foreach macro $macros {
            read_liberty {*}$scope $lib_dir/$macro.lib
        }
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_RVT_$corner.lib
    }
}
