# ============================================================================
# place_global.tcl   Scan flops, global placement and scan chains
# ============================================================================
source flow/common.tcl

read_stage $build_dir/3_pdn.odb {SS FF}

# ============================================================================
# Constants and scan flops
# ============================================================================
repair_tie_fanout -separation 0.5 */[join $tie_high /]
repair_tie_fanout -separation 0.5 */[join $tie_low /]

source flow/scan_swap.tcl

# ============================================================================
# Global placement
# ============================================================================
# The congestion estimate uses the router's layers and adjustment.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_placement -timing_driven -routability_driven -density $place_density

# ============================================================================
# Register clones
# ============================================================================
# Cloned before stitching, so the copies join the chains like any flop.
if {$clone_registers} {
    source flow/clone_registers.tcl
}

# ============================================================================
# Scan chains
# ============================================================================
source flow/scan_stitch.tcl

# ============================================================================
# Checks
# ============================================================================
source flow/place_checks.tcl

write_db $build_dir/4_1_place_gp.odb
