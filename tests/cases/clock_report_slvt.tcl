# ============================================================================
# clock_report_slvt.tcl   Every second logic cell swapped to SLVT
# ============================================================================
# Half of the RVT and LVT cells take their SLVT twin, which puts the share
# near 50%, twice the limit.
set swapped 0
set index   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
    }
    if {[incr index] % 2} {
        continue
    }
    set slvt_master [[ord::get_db] findMaster ${stem}SL]
    if {$slvt_master ne "NULL" && [$inst swapMaster $slvt_master]} {
        incr swapped
    }
}
puts "bad case: $swapped cells swapped to SLVT"
