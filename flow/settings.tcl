# ============================================================================
# settings.tcl   Flow settings of the fgu block by stage
# ============================================================================

# ============================================================================
# Constraints
# ============================================================================
set flow_sdc            constraints/fgu_func.sdc

# ============================================================================
# Synthesis
# ============================================================================
set abc_delay_ps        900

# ============================================================================
# Floorplan
# ============================================================================
# Outline at RTL freeze (doc/specification.rst, section 11.1). The core is
# fixed here, so that a new synthesis cannot move the die or the macro row.
set core_width          129.384
set core_height         80.73
set core_margin         2.16
set macro_row_bottom    25.92
set macro_halo          2.0
set bank_channel        15.0
set tap_distance        25

# ============================================================================
# Power grid
# ============================================================================
set rail_pitch          0.54
set strap_pitch         5.4
set macro_strap_pitch   2.7
set top_strap_pitch     10.8

# ============================================================================
# Placement
# ============================================================================
# The macros and their halos take a fifth of the core, so the rows hold the
# cells at about 62%.
set place_density       0.62
# Run main-1 lost 42 ps of setup from global to detailed route, so each
# repair keeps 40 ps in hand (runs main-5 and main-6 in runs/flop_groups.rst).
set setup_margin        40
set scan_chain_count    8

# Registers with many loads and little slack after global placement are
# cloned by location (runs/register_clones.rst).
set clone_registers     1

# ============================================================================
# Routing
# ============================================================================
set min_routing_layer   M2
set max_routing_layer   M7
set routing_adjustment  0.1

# Detailed routing runs alone on the machine, so it takes 14 threads. A
# single stubborn marker kept the router busy from iteration 17 to 64 (about
# 50 minutes), so the run stops at 24 and the ECO stage's route takes the rest.
set route_threads       14
set route_iterations    24
set eco_route_iterations 20

# A trial run beside others may take fewer routing threads. The flow's own
# runs leave ROUTE_THREADS unset, so that they repeat at 14.
if {[info exists ::env(ROUTE_THREADS)]} {
    set route_threads $::env(ROUTE_THREADS)
}
