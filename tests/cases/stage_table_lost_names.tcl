# ============================================================================
# stage_table_lost_names.tcl   fa_x3 registers without their stage name
# ============================================================================
# The registers are renamed as a flattening synthesis would leave them, so
# the fa_x3 stage has no endpoint.
set renamed 0
foreach inst [$block getInsts] {
    if {[string match u_fadd.fa_x3_* [$inst getName]]} {
        $inst rename "u_fadd._renamed_[incr renamed]_reg"
    }
}
puts "bad case: $renamed fa_x3 registers renamed"
