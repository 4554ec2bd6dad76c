# ============================================================================
# global_route.tcl   Global route and repair on its parasitics
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $build_dir/5_cts.odb {SS FF}

# Timing repair runs with scan_en held at 0, as sign-off holds it in each
# mode. Left free, it starts clk paths to the SE pins of the ring clock flops.
set_case_analysis 0 [get_ports scan_en]

set_wire_rc -clock -layer M5

# ============================================================================
# Global route
# ============================================================================
# Clock nets stay on M5 and M6. The overflow sits in one gcell row under the
# channel mouths of the macro row, and at 0.25 on every layer it did not
# clear. At 0.1 it cleared with the whole block at 33% usage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.1

global_route -congestion_report_file $build_dir/6_congestion.rpt -verbose

# ============================================================================
# Repair on global route parasitics
# ============================================================================
# Repair buffers and moved cells are routed incrementally, so the guides of
# the rest of the block stay as they are.
# The routed block of run main-1 had 102 load pins over the slew limit where
# the global route had none, so repair keeps a fifth of the limit in hand.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_repair.rpt

# Legalizing the hold buffers in the multiplier band costs the x3 product
# paths up to 100 ps, so a second setup round follows on the legal placement.
# Run main-1 lost 12 ps of hold at FF from global to detailed route, on
# short scan paths, so hold is repaired here with 15 ps in hand.
set route_hold_margin 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_hold.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_setup.rpt

# ============================================================================
# Scan enable after the last move
# ============================================================================
# The scan-enable tree is built with the clock tree, before the repairs above
# move the register clones that hang on it. It is repaired again on the final
# placement, with scan_en free, because the case analysis hides the net from
# repair. One repair buffer of run final-1 drove 19 SE pins across 104 um and
# reached 320 ps once routed, so its wires are now cut at 30 um as well. The
# other nets are held, since their repair is done.
proc scan_enable_nets {block} {
    set found   {}
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set scan_enable_tree [scan_enable_nets $block]
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $scan_enable_tree [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "scan enable tree: [dict size $scan_enable_tree] nets repaired, [llength $held_nets] held"

unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -max_wire_length 30 -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
    $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_congestion_scan.rpt
check_placement

# ============================================================================
# Gate before detailed route
# ============================================================================
# Detailed routing takes most of the run, so it starts only on a global route
# without overflow and with setup nearly met.
estimate_parasitics -global_routing
set report $build_dir/6_1_grt.rpt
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

# Detailed routing has given 20 to 45 ps back on this kit, so -50 ps passes.
set route_setup_floor -50.0
if {$global_setup < $route_setup_floor} {
    error [format "setup slack %.1f ps at global route is below %.1f ps, detailed route not started" \
        $global_setup $route_setup_floor]
}
