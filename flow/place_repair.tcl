# ============================================================================
# place_repair.tcl   Electrical repair, legalization and setup repair
# ============================================================================
source flow/common.tcl

read_stage $build_dir/4_1_place_gp.odb {SS FF}
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================
buffer_ports
repair_design

# ============================================================================
# Legalization
# ============================================================================
detailed_placement
check_placement

# ============================================================================
# Setup repair at SS
# ============================================================================
# Legalizing the buffers of a full round can move a cell by 30 um and undo
# the repair. The second round only swaps thresholds, sizes up and swaps
# pins, which legalization leaves where they are.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup,swap"
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set report $build_dir/4_place.rpt
report_checks -scenes SS -path_group clk -path_delay max -group_path_count 20 -format end > $report
report_checks -scenes SS -path_group clk -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

tee -file $report -append {report_design_area}

set handle [open $report a]
puts $handle [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_scene SS max]]]
puts $handle [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd SS max]]]
puts $handle [format "%-24s %10d" "cells" $cells]
puts $handle [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $handle
puts [exec tail -4 $report]

write_db $build_dir/4_place.odb
