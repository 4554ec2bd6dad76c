# ============================================================================
# common.tcl   Setup shared by the OpenROAD stages
# ============================================================================
source flow/platform.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count 8

proc read_libraries {corners} {
    global macro_lib platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libs $corner {RVT LVT SLVT}] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $macro_lib
    }
}

# A constraint that names nothing only warns in OpenSTA, so any warning
# while the SDC is read stops the stage.
proc read_stage {odb corners} {
    global dont_use_cells flow_sdc
    read_db $odb
    read_libraries $corners
    source $::platform_dir/setRC.tcl
    tee -variable messages [list read_sdc $flow_sdc]
    if {[regexp {WARNING STA-\d+} $messages]} {
        error "$flow_sdc: warnings while reading"
    }

    # Scan enable changes only between shift and capture. The flow leaves it
    # free, so that it is buffered and the shift paths are repaired too, and
    # gives its paths eight core cycles, about one shift period. Sign-off
    # holds it constant in each mode.
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
    set_dont_use $dont_use_cells
}
