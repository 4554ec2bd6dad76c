# ============================================================================
# pdn.tcl   Power grid with M7 supply pins
# ============================================================================
source flow/common.tcl

read_db $build_dir/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The kit's rule deck wants 45 nm between V6 cuts, wider than pdngen's
# default array, so the M6 to M7 vias get a cut pitch of their own.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0   -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Register file macros
# ============================================================================
# The macro's supply pins are M4 bars across its full width. The macro grid
# crosses each macro with three M5 pairs, which drop onto every bar.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
