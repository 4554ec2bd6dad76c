# ============================================================================
# stage_table.tcl   Worst setup slack of each pipe stage at SS
# ============================================================================
source scripts/load_design.tcl

set check_out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/fgu/checks"}]

# ============================================================================
# Stages
# ============================================================================
# Registers are matched by the last part of their name. Macro inputs are
# matched by pin, on the read side from D and on the write side from W1.
set stages {
    d           {d_*}
    r           {r_*}
    operand     {opa_r_* opb_r_* opc_r_* opcode_r_* rm_r_*}
    x1          {x1_*}
    gm_x2       {gm_x2_*}
    gm_x3       {gm_x3_*}
    fa_x2       {fa_x2_*}
    fa_x3       {fa_x3_*}
    fm_x2       {fm_x2_*}
    fm_x3       {fm_x3_*}
    fm_x4       {fm_x4_*}
    h4          {h4_*}
    h5          {h5_*}
    h6          {h6_*}
    w1          {w1_*}
    w2          {w2_*}
    lw1         {lw1_*}
    lw2         {lw2_*}
    sram_read   {raddr_in* ren_in}
    sram_write  {waddr_in* wdata_in* wen_in}
}

proc stage_of {leaf patterns_by_stage} {
    foreach {stage patterns} $patterns_by_stage {
        foreach pattern $patterns {
            if {[string match $pattern $leaf]} {
                return $stage
            }
        }
    }
    return ""
}

# ============================================================================
# Endpoints
# ============================================================================
# Only the functional data pin of a register is taken. Scan pins belong to
# no stage, and the clock gate enables are listed with the other endpoints.
set endpoints {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                set pin_name [[$iterm getMTerm] getName]
                lappend endpoints "$name/$pin_name" [stage_of $pin_name $stages] $name
            }
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        regexp {[^.]+$} $name leaf
        set group [regsub {_reg$} [regsub -all {\\?\[\d+\\?\]} $name ""] ""]
        lappend endpoints "$name/D" [stage_of $leaf $stages] $group
    } elseif {[string match ICG* [$master getName]]} {
        lappend endpoints "$name/ENA" "" "clock gate enables"
    }
}

set worst   {}
set count   {}
set others  {}
set untimed 0
foreach {pin_name stage group} $endpoints {
    set slack [get_property [get_pins $pin_name] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
        continue
    }
    if {$stage eq ""} {
        dict lappend others $group $slack
        continue
    }
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
    }
}

# ============================================================================
# Table
# ============================================================================
file mkdir $check_out
set handle [open $check_out/stage_table.tsv w]
puts $handle "stage\tendpoints\tworst_setup_slack_ps"

set empty {}
puts ""
puts [format "%-12s %9s %16s" stage endpoints "worst slack ps"]
foreach {stage patterns} $stages {
    if {![dict exists $count $stage]} {
        puts [format "%-12s %9d %16s" $stage 0 "no endpoint"]
        lappend empty $stage
        continue
    }
    puts [format "%-12s %9d %16.1f" $stage [dict get $count $stage] [dict get $worst $stage]]
    puts $handle [format "%s\t%d\t%.1f" $stage [dict get $count $stage] [dict get $worst $stage]]
}
close $handle

# Endpoints outside the pipe stages: control, counters, ring, synchronizers
# and clock gate enables.
puts ""
puts [format "%-48s %9s %16s" "endpoints in no stage" endpoints "worst slack ps"]
foreach group [lsort [dict keys $others]] {
    set slacks [dict get $others $group]
    puts [format "%-48s %9d %16.1f" $group [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts [format "%-48s %9d" "untimed (constant or unclocked)" $untimed]

# ============================================================================
# Verdict
# ============================================================================
puts ""
if {[llength $empty] > 0} {
    puts "FAIL stage_table: no timed endpoint in [join $empty {, }]"
    exit 1
}
puts "PASS stage_table: [dict size $count] stages, written to $check_out/stage_table.tsv"
