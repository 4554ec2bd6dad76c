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
    set_dont_use $dont_use_cells
}
