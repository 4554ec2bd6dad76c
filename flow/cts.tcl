# ============================================================================
# cts.tcl   Clock tree, gate taps and post-tree timing repair
# ============================================================================
source flow/common.tcl

read_stage $build_dir/4_place.odb {SS FF}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Scan enable tree
# ============================================================================
# A placement repaired with scan_en held by case analysis leaves it as one
# net on the port, which gets its buffer and tree here.
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable_net getITerms]] > 1} {
    unset_case_analysis [get_ports scan_en]
    insert_buffer -buffer_cell [lindex $port_buffer 0] -net scan_en -buffer_name scan_en_port_buffer \
        -net_name scan_en_buffered
    estimate_parasitics -placement
    repair_design
    detailed_placement
}

# ============================================================================
# Register file gates off the tree
# ============================================================================
# The tree builder would balance the macro clocks against the flops. Their
# gates are taken off clk here and tapped on an upper tree level below, so
# that read data leaves early and the macro input hold is easier to meet.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend macro_gates [$iterm getInst]
            }
        }
    }
}
foreach gate $macro_gates {
    [$gate findITerm CLK] disconnect
}
puts "register file gates taken off the tree: [llength $macro_gates]"

# ============================================================================
# Clock gates in SLVT
# ============================================================================
# A macro clock pin loads its gate with 25 fF and no buffer follows, so the
# macro gates take the x4 drive. The pipe gates each drive one tree root.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set drive [expr {$inst in $macro_gates ? "ICGx4" : "ICGx2"}]
    $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_SL]
    incr gate_count
}
puts "clock gates moved to SLVT: $gate_count"

# ============================================================================
# Clock tree
# ============================================================================
# Clock wires are estimated on M5, where they are routed, in place of the
# platform's average clock layer.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# ============================================================================
# Long leaves
# ============================================================================
# The hold registers stand spread along the macro row, and the tree builder
# gave some of their leaves 42 um of span and 91.7 ps of clock-pin slew at
# TT, where sign-off allows 60 (run final-1). A smaller clustering diameter
# or size gave more long leaves, not fewer. A leaf wider than leaf_span_limit
# gets a second buffer of the same master on the same input net, and the
# far half of its registers move to it, so the depth stays the same.
set leaf_span_limit 25.0

proc leaf_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# A half can still be too wide, so the split is repeated up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
    set long_leaves {}
    foreach net [$block getNets] {
        set driver NULL
        set sinks  {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                lappend sinks [list $iterm {*}[$inst getLocation]]
            }
        }
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]] || [llength $sinks] < 4} {
            continue
        }
        if {[leaf_span $sinks] > $leaf_span_limit} {
            lappend long_leaves [list $net $driver $sinks]
        }
    }

    foreach leaf $long_leaves {
        lassign $leaf net driver sinks
        set span [leaf_span $sinks]
        set box  [$net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $sinks]
        set half   [expr {[llength $sorted] / 2}]
        set near   [lrange $sorted 0 [expr {$half - 1}]]
        set far    [lrange $sorted $half end]

        # The driver stays with the sinks on its own side
        lassign [$driver getLocation] driver_x driver_y
        set first_x [lindex $sorted 0 1]
        set first_y [lindex $sorted 0 2]
        set last_x  [lindex $sorted end 1]
        set last_y  [lindex $sorted end 2]
        if {abs($driver_x - $last_x) + abs($driver_y - $last_y) < abs($driver_x - $first_x) + abs($driver_y - $first_y)} {
            lassign [list $far $near] near far
        }

        set name   "[$driver getName]_split$pass"
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set split_net [odb::dbNet_create $block "[$net getName]_split$pass"]
        $split_net setSigType CLOCK
        [$buffer findITerm Y] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $split_net
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        puts [format "long leaf %s: %.1f um, %d registers, %d moved to %s" [$net getName] $span \
            [llength $sinks] [llength $far] $name]
    }
    puts "long leaves split in pass $pass: [llength $long_leaves]"
    if {[llength $long_leaves] == 0} {
        break
    }
}

# ============================================================================
# Legalize the tree
# ============================================================================
detailed_placement
check_placement

# ============================================================================
# Propagated clocks
# ============================================================================
# The port budgets count from the mean clock arrival, which exists only now,
# so the SDC is read again before the taps and any timing repair. It holds
# scan_en at 0 again, as the later stages do.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ============================================================================
# Register file gate taps
# ============================================================================
# Each macro gate hangs on the nearest clk tree buffer whose output arrives
# about macro_clock_lead ahead of the median flop, less the gate's own delay.
# The tree is walked from the port through buffers only, so gated branches
# and the ring clock tree are never tapped.
set macro_clock_lead 100.0
set gate_delay       40.0
set tap_window       30.0

set flop_arrivals [lsort -real [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]]
set median_arrival [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set tap_target     [expr {$median_arrival - $macro_clock_lead - $gate_delay}]

set tree_buffers {}
set level_nets [list [[$block findBTerm clk] getNet]]
while {[llength $level_nets]} {
    set next_nets {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
                lappend tree_buffers [list $inst $arrival]
                lappend next_nets [[$inst findITerm Y] getNet]
            }
        }
    }
    set level_nets $next_nets
}

set taps {}
foreach entry $tree_buffers {
    if {abs([lindex $entry 1] - $tap_target) <= $tap_window} {
        lappend taps [lindex $entry 0]
    }
}
puts [format "clk flops: median arrival %.1f ps, tap target %.1f ps, %d of %d tree buffers in the window" \
    $median_arrival $tap_target [llength $taps] [llength $tree_buffers]]
if {[llength $taps] == 0} {
    error "no clk tree buffer arrives within $tap_window ps of $tap_target ps"
}

foreach gate $macro_gates {
    lassign [$gate getLocation] gate_x gate_y
    set best      ""
    set best_dist 0
    foreach tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        set dist [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      $tap
            set best_dist $dist
        }
    }
    set tap_net [[$best findITerm Y] getNet]
    [$gate findITerm CLK] connect $tap_net
    puts [format "tap %-48s on %-28s %6.1f um" [$gate getName] [$tap_net getName] [expr {double($best_dist) / $dbu}]]
}
estimate_parasitics -placement
report_clock_latency -clock clk > $build_dir/5_cts_latency.rpt

# ============================================================================
# Timing repair at SS and FF
# ============================================================================
set cts_hold_margin 5
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set report $build_dir/5_cts.rpt
report_checks -scenes SS -path_delay max -group_path_count 5 -format end > $report
report_checks -scenes FF -path_delay min -group_path_count 5 -format end >> $report
report_checks -scenes SS -path_delay max -fields {fanout capacitance slew} >> $report
report_checks -scenes FF -path_delay min >> $report
set handle [open $report a]
puts $handle [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_scene SS max]]]
puts $handle [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd SS max]]]
puts $handle [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_scene FF min]]]
close $handle
puts [exec tail -3 $report]

write_db $build_dir/5_cts.odb
