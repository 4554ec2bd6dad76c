# ============================================================================
# clone_list.tcl   Fanout of cloned registers, synthesis against layout
# ============================================================================
set check_db    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/fgu/final.odb"}]
set check_synth [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "build/fgu/1_synth.v"}]
set check_out   [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/fgu/checks"}]

foreach path [list $check_db $check_synth] {
    if {![file exists $path]} {
        puts "FAIL $path does not exist"
        exit 1
    }
}
read_db $check_db
set block [ord::get_db_block]

# A bad case is applied to the loaded database here.
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# Registers that the RTL keeps once per pipe, and clones that the flow adds
# under the original name with _clone<k>.
set duplicate_pattern {^(.*\.)?(opa_r|opb_r|opc_r|opcode_r|rm_r)_(ga|gm|fa|fm|st)(\[\d+\])?_reg$}
set clone_pattern     {_clone\d+}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc register_of {name} {
    if {[regexp $::duplicate_pattern $name -> scope base pipe bit]} {
        return [list $scope$base$bit rtl]
    }
    if {[regexp $::clone_pattern $name]} {
        return [list [regsub $::clone_pattern $name ""] flow]
    }
    return ""
}

# ============================================================================
# Synthesized netlist
# ============================================================================
# Pin directions come from the masters in the database, which are the same
# cells. Fanout counts cell input pins through buffers and inverters, since
# every QN flop reaches its loads through an inverter.
proc is_input {cell pin} {
    if {![info exists ::direction($cell/$pin)]} {
        set master [[ord::get_db] findMaster $cell]
        set mterm  "NULL"
        if {$master ne "NULL"} {
            set mterm [$master findMTerm $pin]
            if {$mterm eq "NULL"} {
                set mterm [$master findMTerm "$pin\[0\]"]
            }
        }
        set ::direction($cell/$pin) [expr {$mterm ne "NULL" && [$mterm getIoType] eq "INPUT"}]
    }
    return $::direction($cell/$pin)
}

proc is_repeater {cell} {
    return [regexp {^(BUF|CKINV|HB|INV)} $cell]
}

set synth_loads  {}
set synth_output {}
set handle [open $check_synth]
set cell ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> cell instance]} {
        set instance [string trimleft $instance \\]
        continue
    }
    if {$cell eq "" || ![regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin expression]} {
        continue
    }
    set nets [lmap net [split [string trim $expression "{} "] ,] {string trim $net}]
    if {[is_input $cell $pin]} {
        foreach net $nets {
            dict lappend synth_loads $net [expr {[is_repeater $cell] ? $instance : ""}]
        }
    } elseif {[is_repeater $cell] || ($pin in {Q QN} && [register_of $instance] ne "")} {
        dict set synth_output $instance [lindex $nets 0]
    }
}
close $handle

proc synth_sinks {net} {
    set sinks 0
    if {[dict exists $::synth_loads $net]} {
        foreach repeater [dict get $::synth_loads $net] {
            if {$repeater eq ""} {
                incr sinks
            } else {
                incr sinks [synth_sinks [dict get $::synth_output $repeater]]
            }
        }
    }
    return $sinks
}

proc synth_fanout {instance} {
    if {![dict exists $::synth_output $instance]} {
        return ""
    }
    return [synth_sinks [dict get $::synth_output $instance]]
}

# ============================================================================
# Database
# ============================================================================
# The next scan flop's SI is left out, since synthesis had no chains.
proc layout_sinks {net} {
    set sinks 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$load getInst]
        if {![is_repeater [[$inst getMaster] getName]]} {
            incr sinks
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr sinks [layout_sinks [$iterm getNet]]
            }
        }
    }
    return $sinks
}

proc layout_fanout {inst} {
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr sinks [layout_sinks [$iterm getNet]]
        }
    }
    return $sinks
}

set rows         {}
set layout_names {}
set originals    {}
foreach inst [$block getInsts] {
    set name  [plain_name [$inst getName]]
    set found [register_of $name]
    if {$found eq ""} {
        continue
    }
    lassign $found register origin
    dict set layout_names $name 1
    lappend rows [list $register $name $origin [synth_fanout $name] [layout_fanout $inst]]
    if {$origin eq "flow"} {
        dict set originals $register [regsub $clone_pattern [$inst getName] ""]
    }
}

# The original of each flow clone is listed beside it
dict for {register raw_name} $originals {
    set original [$block findInst $raw_name]
    if {$original ne "NULL" && ![dict exists $layout_names $register]} {
        dict set layout_names $register 1
        lappend rows [list $register $register flow [synth_fanout $register] [layout_fanout $original]]
    }
}

# ============================================================================
# Checks and hand-off file
# ============================================================================
set failures {}
if {[llength $rows] == 0} {
    lappend failures "no duplicated or cloned register in $check_db"
}
dict for {instance net} $synth_output {
    if {[lindex [register_of $instance] 1] eq "rtl" && ![dict exists $layout_names $instance]} {
        lappend failures "$instance is missing from the layout"
    }
}

# A flow clone must take its original's D net and a clock from the same
# gate or root, so that both hold the same value from the first edge that
# loads them.
proc clock_root {net} {
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "port [$net getName]"
        }
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
}

# Repair may buffer a D net, so the nets are compared ahead of buffers.
proc data_root {net} {
    while {1} {
        set inst "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

set clones_checked 0
dict for {register raw_name} $originals {
    set original [$block findInst $raw_name]
    if {$original eq "NULL"} {
        continue
    }
    foreach inst [$block getInsts] {
        if {[regsub $clone_pattern [$inst getName] ""] ne $raw_name || $inst eq $original} {
            continue
        }
        set name [plain_name [$inst getName]]
        if {[data_root [[$inst findITerm D] getNet]] ne [data_root [[$original findITerm D] getNet]]} {
            lappend failures "$name does not take the D net of $register"
        }
        set clone_root    [clock_root [[$inst findITerm CLK] getNet]]
        set original_root [clock_root [[$original findITerm CLK] getNet]]
        if {$clone_root ne $original_root} {
            lappend failures "$name is clocked from $clone_root, $register from $original_root"
        }
        incr clones_checked
    }
}
if {[dict size $originals] > 0 && $clones_checked == 0} {
    lappend failures "no flow clone was compared with its original"
}
puts "clone_list: $clones_checked flow clones take their original's D net and clock root"

file mkdir $check_out
set handle [open $check_out/clone_list.tsv w]
puts $handle "# Generated by scripts/clone_list.tcl (make clone-list) from $check_db and $check_synth"
puts $handle "register\tinstance\torigin\tfanout_synthesis\tfanout_layout"
set buses {}
foreach row [lsort -dictionary -index 1 $rows] {
    lassign $row register instance origin before after
    puts $handle [join [list $register $instance $origin [expr {$before eq "" ? "-" : $before}] $after] \t]
    if {$after == 0} {
        lappend failures "$instance drives nothing"
    }
    if {$before eq "" && $origin eq "flow" && [synth_fanout $register] eq ""} {
        lappend failures "$instance has no original $register in the synthesized netlist"
    }
    set bus [regsub {_reg$} [regsub -all {\[\d+\]} $instance ""] ""]
    dict lappend buses [list $bus $origin] [list $before $after]
}
close $handle

# ============================================================================
# Summary
# ============================================================================
proc column {pairs index} {
    return [lsearch -all -inline -not -exact [lmap pair $pairs {lindex $pair $index}] ""]
}

puts ""
puts [format "%-36s %-6s %5s %16s %16s" register origin bits "synthesis max" "layout max"]
foreach key [lsort -dictionary [dict keys $buses]] {
    lassign $key bus origin
    set pairs  [dict get $buses $key]
    set before [column $pairs 0]
    set after  [column $pairs 1]
    puts [format "%-36s %-6s %5d %16s %16d" $bus $origin [llength $pairs] \
        [expr {[llength $before] ? [tcl::mathfunc::max {*}$before] : "-"}] [tcl::mathfunc::max {*}$after]]
}

puts ""
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    puts "FAIL clone_list: [llength $failures] problems"
    exit 1
}
puts "PASS clone_list: [llength $rows] registers, written to $check_out/clone_list.tsv"
