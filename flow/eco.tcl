# ============================================================================
# eco.tcl   Timing ECO on the routed block with extracted parasitics
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $build_dir/6_route.odb {SS FF}

# Timing repair runs with scan_en held at 0, as sign-off holds it in each
# mode. Left free, it starts clk paths to the SE pins of the ring clock flops.
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

# The SPEF was extracted after the same rename (flow/extract.tcl).
source flow/net_names.tcl
rename_colliding_nets $block

# ============================================================================
# Extracted parasitics
# ============================================================================
# The SPEF comes from a session of its own, because extraction drops the
# router's patches from the loaded database. The kit has one set of rules,
# so both corners read the same file.
read_spef -corner SS $build_dir/6_route.spef
read_spef -corner FF $build_dir/6_route.spef

# The fanout count is left out: with no fanout limit set, this OpenSTA
# crashes in CheckFanouts::check on a routed database.
proc violations {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene SS max]]
    set hold  [expr {min([sta::time_sta_ui [sta::worst_slack_scene SS min]], \
                         [sta::time_sta_ui [sta::worst_slack_scene FF min]])}]
    return [dict create \
        setup_ps        $setup \
        tns_ps          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd SS max]] \
        hold_ps         $hold \
        slew            [sta::max_slew_violation_count] \
        capacitance     [sta::max_capacitance_violation_count]]
}

proc report_state {title state} {
    set handle [open $::build_dir/7_eco.rpt a]
    puts $handle $title
    dict for {key value} $state {
        puts $handle [format "  %-14s %10s" $key $value]
    }
    close $handle
}

set before [violations]
file delete $build_dir/7_eco.rpt
report_state "before ECO" $before

# Markers that the main route left open count as a failure too, so that the
# ECO route gets another try at them.
set markers      0
set marker_nets {}
if {[file exists $build_dir/6_route_drc.rpt]} {
    set handle [open $build_dir/6_route_drc.rpt]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type:} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $marker_nets} {
            lappend marker_nets $name
        }
    }
}
dict set before route_markers $markers

# Setup is repaired here to no margin. A margin here sized up more cells,
# whose nets then routed longer, and run main-6 ended at -9.0 ps where the
# repair without margin had ended at +0.7 ps (runs/route_main6.rst). The
# margin is taken afterwards by threshold swaps alone (flow/eco_swap.tcl).
# Hold keeps 10 ps at every corner, because a top timed flat reads hold
# inside a block a few picoseconds worse than the block alone. Run main-7
# left the router with 5.6 ps at FF and 33 endpoints under 10 ps, 30 of
# them scan inputs of operand registers; a repair of those few here
# costs a few dozen buffers, where 5 ps more of margin at global route took
# 1,508 more hold buffers over the whole block.
set eco_hold_margin  10
set eco_setup_margin 0
set failing [expr {[dict get $before setup_ps] < $eco_setup_margin || [dict get $before hold_ps] < $eco_hold_margin ||
                   $markers > 0 ||
                   [dict get $before slew] + [dict get $before capacitance] > 0}]
if {!$failing} {
    puts "ECO: nothing fails with extracted parasitics, database unchanged"
    file copy -force $build_dir/6_route.odb $build_dir/7_eco_route.odb
    exit
}

report_checks -scenes SS -path_delay max -group_path_count 10 -format end >> $build_dir/7_eco.rpt
report_checks -scenes {SS FF} -path_delay min -group_path_count 10 -format end >> $build_dir/7_eco.rpt

# ============================================================================
# Net snapshot
# ============================================================================
# A net keeps its wires only if its pins stay where they were. A pin is named
# by its cell's location and the footprint of its master, so that a cell
# swapped to another threshold voltage, whose pins have the same shapes,
# keeps the wires of its nets.
proc footprint {master} {
    set key [$master getWidth]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend key [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $key
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![info exists ::footprints([$master getName])]} {
                set ::footprints([$master getName]) [footprint $master]
            }
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                [$inst getOrient] $::footprints([$master getName])]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.1
global_route -start_incremental
# Setup is repaired by threshold swaps, sizing and pin swaps only. On run
# main-1, a full repair's new buffers were legalized up to 27 um from where
# the repair had put them, between locked cells, and setup fell from -67.5 to
# -103.3 ps once routed (runs/eco_second.rst). Slew repair and hold buffers
# stay, since nothing else can mend those.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup,swap"
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# Only new and resized cells may move while they are legalized. A cell moved
# under the old wires of its neighbours' nets would leave the router as many
# markers as a first route (runs/eco_first.rst).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

proc destroy_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set changed {}
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
# The signal nets of the main route's last markers lose their wires too, so
# that the router routes them afresh instead of repairing around them.
foreach name $marker_nets {
    if {$name ni $changed} {
        lappend changed $name
    }
}
puts "ECO: nets of the route's markers routed again: [join $marker_nets {, }]"
destroy_wires $changed
set rerouted [llength $changed]
puts "ECO: $rerouted nets to route again, [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added"
global_route -end_incremental -congestion_report_file $build_dir/7_congestion.rpt

# The router can stop on a pin without an access point on a net that was not
# touched (DRT-1231). That net's wires are then destroyed as well, and the
# route runs again, once.
set_thread_count $route_threads
if {[catch {detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1} message]} {
    if {![regexp {DRT-1231} $message]} {
        error $message
    }
    set stuck [regexp -all -inline {net ([^ ]+)} $message]
    puts "ECO: route stopped on an access point ($message), routing again"
    destroy_wires [lmap {match name} $stuck {set name}]
    detailed_route -output_drc $build_dir/7_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
}

# ============================================================================
# After
# ============================================================================
write_db $build_dir/7_eco_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_route.spef
read_spef -corner SS $build_dir/7_eco_route.spef
read_spef -corner FF $build_dir/7_eco_route.spef
report_state "after ECO, $rerouted nets routed again" [violations]
