# ============================================================================
# eco3_final.tcl   Final database, DEF and netlist of ECO 3
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $build_dir/7_eco.odb {SS FF}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

source flow/net_names.tcl
rename_colliding_nets $block

# ============================================================================
# Timing with extracted parasitics
# ============================================================================
read_spef -corner SS $build_dir/7_eco.spef
read_spef -corner FF $build_dir/7_eco.spef
set report $build_dir/8_final.rpt
set handle [open $report w]
puts $handle [format "setup SS %8.1f ps" [sta::time_sta_ui [sta::worst_slack_scene SS max]]]
puts $handle [format "hold SS  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_scene SS min]]]
puts $handle [format "hold FF  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_scene FF min]]]
close $handle
# The cells that eco3.tcl listed, the flop rst_q and the LW1 gate enable
# among them
set handle [open $build_dir/eco3_cells.txt]
set listed [split [string trim [read $handle]] "\n"]
close $handle
foreach name {u_counters.rst_q_reg u_regfile.eco3_lw1_enable} {
    if {$name ni $listed} {
        error "$name is not among the cells of ECO 3"
    }
}
set new_cells [get_cells $listed]
if {[llength $new_cells] != [llength $listed]} {
    error "expected the [llength $listed] cells of ECO 3, found [llength $new_cells]"
}
set new_outputs [get_pins -of_objects $new_cells -filter "direction == output"]
set hold_report $build_dir/8_final_hold.rpt
report_checks -scenes {SS FF} -path_delay min -through $new_outputs -format end -group_path_count 20 > $hold_report
report_checks -scenes SS -path_delay max -through $new_outputs -format end -group_path_count 20 >> $report

# The ECO may only use slack it can spare. Hold keeps the flow's 10 ps on
# every path through a new cell, and no slew or capacitance limit is broken.
set hold_margin 10
set handle [open $hold_report]
set hold_text [read $handle]
close $handle
set worst_new inf
foreach {match slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $hold_text] {
    set worst_new [expr {min($worst_new, $slack)}]
}
if {$worst_new == inf} {
    error "no hold path through a new cell in $hold_report"
}
set handle [open $report a]
puts -nonewline $handle $hold_text
puts $handle [format "worst hold through a new cell %.1f ps" $worst_new]
close $handle
if {$worst_new < $hold_margin || [sta::worst_slack_scene SS max] < 0 ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    error "ECO 3 breaks timing: see $report"
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v
