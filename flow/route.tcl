# ============================================================================
# route.tcl   Global route, repair, detailed route and antennas
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $build_dir/5_cts.odb {SS FF}
set_wire_rc -clock -layer M5

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $build_dir/6_congestion.rpt -congestion_iterations 50 -verbose

# ============================================================================
# Repair on global route parasitics
# ============================================================================
# Repair buffers and moved cells are routed incrementally, so the guides of
# the rest of the block stay as they are.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_timing.rpt
check_placement

# ============================================================================
# Gate before detailed route
# ============================================================================
# Detailed routing takes most of the run, so it starts only on a global route
# without overflow and with setup nearly met.
estimate_parasitics -global_routing
set report $build_dir/6_route.rpt
report_checks -scenes SS -path_delay max -group_path_count 10 -format end > $report
report_checks -scenes FF -path_delay min -group_path_count 10 -format end >> $report
report_checks -scenes SS -path_delay max -fields {fanout capacitance slew} >> $report

set global_setup [sta::time_sta_ui [sta::worst_slack_scene SS max]]
set global_tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd SS max]]
set global_hold  [sta::time_sta_ui [sta::worst_slack_scene FF min]]
set handle [open $report a]
puts $handle [format "%-32s %10.1f ps" "global route setup slack" $global_setup]
puts $handle [format "%-32s %10.1f ps" "global route total negative slack" $global_tns]
puts $handle [format "%-32s %10.1f ps" "global route hold slack" $global_hold]
close $handle
write_db $build_dir/6_1_grt.odb

if {$global_setup < $route_setup_floor} {
    error [format "setup slack %.1f ps at global route is below %.1f ps, detailed route not started" \
        $global_setup $route_setup_floor]
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF carries no antenna rules, so this normally finds
# nothing. A repair is routed again.
if {[check_antennas -report_file $build_dir/6_antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $build_dir/6_route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
    check_antennas -report_file $build_dir/6_antenna.rpt
}

write_db $build_dir/6_route.odb
