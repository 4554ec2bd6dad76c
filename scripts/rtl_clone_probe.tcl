# ============================================================================
# rtl_clone_probe.tcl   GM operand clones folded into their originals
# ============================================================================
# A probe of sign-off's rtl random runs, not a step of the flow. Every load of
# a flow clone of a GM operand register moves to its original's QN net, the
# scan input aside, so the clones no longer feed any logic.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

set moved 0
set clones 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_bypass\.op[abc]_r_gm.*_reg)_clone\d+$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    set target [[$original findITerm QN] getNet]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
    incr clones
}
if {$clones == 0} {
    error "no GM operand clone in $::env(PROBE_DB)"
}
puts "rtl_clone_probe: $moved loads of $clones clones moved to their originals"
write_db $::env(PROBE_OUT)
