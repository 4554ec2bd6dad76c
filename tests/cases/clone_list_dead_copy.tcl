# ============================================================================
# clone_list_dead_copy.tcl   Operand register copy that drives nothing
# ============================================================================
# The loads of bit 0 of the multiplier's rs1 copy are cut off, as a repair
# step that moved them to another copy would leave it.
set dead_copy [$block findInst {u_bypass.opa_r_fm\[0\]_reg}]
set cut 0
foreach iterm [$dead_copy getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
                $load disconnect
                incr cut
            }
        }
    }
}
puts "bad case: $cut loads cut from [$dead_copy getName]"
