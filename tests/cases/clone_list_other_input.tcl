# ============================================================================
# clone_list_other_input.tcl   Flow clone loaded from another net
# ============================================================================
# The first flow clone's D pin moves to the D net of the register beside it,
# as a clone that was not a copy would be.
foreach inst [$block getInsts] {
    if {[regexp {_clone\d+} [$inst getName]]} {
        set clone $inst
        break
    }
}
set other [$block findInst {u_bypass.opb_r_gm\[0\]_reg}]
set input [$clone findITerm D]
$input disconnect
$input connect [[$other findITerm D] getNet]
puts "bad case: [$clone getName] loaded from the D net of [$other getName]"
