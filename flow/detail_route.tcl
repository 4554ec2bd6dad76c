# ============================================================================
# detail_route.tcl   Detailed route and antennas
# ============================================================================
source flow/common.tcl

read_db $build_dir/6_1_grt.odb
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF carries no antenna rules, so this normally finds
# nothing. A repair is routed again.
if {[check_antennas -report_file $build_dir/6_antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build_dir/6_antenna.rpt
}

write_db $build_dir/6_route.odb
