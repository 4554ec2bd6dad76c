# ============================================================================
# platform.tcl   ASAP7 kit files and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Abstracts
# ============================================================================
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_master fakeregfile_64x64
set macro_lef    $lef_dir/$macro_master.lef
set macro_lib    $lib_dir/$macro_master.lib

# ============================================================================
# Liberty by corner and threshold flavour
# ============================================================================
# The macro has a typical view only, so the same file stands in every corner.
proc kit_libs {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $files
}

# ============================================================================
# Cell choices
# ============================================================================
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG* DFFL* DHL* DLL*}

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set port_buffer   {BUFx2_ASAP7_75t_R A Y}
