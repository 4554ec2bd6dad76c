# ============================================================================
# clone_registers.tcl   Clone high-fanout registers from placed timing
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement
puts "clone registers: before cloning"
report_worst_slack -max
report_tns

# ============================================================================
# Fanout through repeaters
# ============================================================================
# Synthesis and timing-driven placement leave an inverter and a buffer tree
# behind each heavy register, so its loads are found beyond the repeaters.
# The scan input of a neighbouring flop is not a load of the register.
proc is_repeater {inst} {
    return [regexp {^(BUF|CKINV|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each leaf is {iterm inverted}, inverted being the parity of the inverters
# between the register output and the load.
proc fanout_leaves {net inverted repeaters_name ports_name} {
    upvar $repeaters_name repeaters $ports_name ports
    incr ports [llength [$net getBTerms]]
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend leaves [list $iterm $inverted]
            continue
        }
        lappend repeaters $inst
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set flip [regexp {^(CKINV|INV)} [[$inst getMaster] getName]]
        lappend leaves {*}[fanout_leaves [$output getNet] [expr {$inverted ^ $flip}] repeaters ports]
    }
    return $leaves
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_slack {inst} {
    set pin [get_pins -quiet "[$inst getName]/QN"]
    if {[llength $pin] == 0} {
        error "no timing pin for [$inst getName]/QN"
    }
    return [get_property $pin slack_max]
}

# ============================================================================
# Candidates
# ============================================================================
# A register is cloned when more than clone_sink_limit loads hang on its
# output and its worst path through that output is within clone_slack_margin
# (ps) of failing at SS. Synchronizer flops must stay single.
set clone_sink_limit   24
set clone_slack_margin 150

# Only the per-pipe operand and opcode registers are cloned, because the
# hand-off clone list takes its synthesis fanout for those alone. Other
# registers that qualify are listed and left to repair_timing.
set clone_name_pattern {(^|\.)(opa_r|opb_r|opc_r|opcode_r|rm_r)_(ga|gm|fa|fm|st)(\[\d+\])?_reg$}

set candidates {}
set excluded   {}
set port_skipped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match *sync_stage* $name]} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set repeaters {}
    set ports 0
    set leaves [fanout_leaves [$output getNet] 0 repeaters ports]
    if {[llength $leaves] <= $clone_sink_limit} {
        continue
    }
    set slack [register_slack $inst]
    if {$slack eq "" || $slack >= $clone_slack_margin} {
        continue
    }

    # The buffer tree is replaced, so a register that also reaches a port
    # is left to repair_design.
    if {$ports > 0} {
        incr port_skipped
        continue
    }
    if {![regexp $clone_name_pattern [string map {\\ ""} $name]]} {
        lappend excluded [list [string map {\\ ""} $name] [llength $leaves] $slack]
        continue
    }
    lappend candidates [list $inst $leaves $repeaters $slack]
}
puts "clone registers: [llength $candidates] registers above $clone_sink_limit sinks and below $clone_slack_margin ps, $port_skipped skipped for ports"
foreach register $excluded {
    puts [format "clone registers: not cloned %-36s %6d sinks %8.1f ps" {*}$register]
}

# ============================================================================
# Load groups
# ============================================================================
# Capacity-limited k-means: every group holds at most ceil(n/k) loads, so the
# copies share the fanout evenly. Starting centres come from a sort on x then
# y, and each pass assigns the closest leaf and centre pairs first.
set clone_target_sinks 20
set clone_passes       8

proc group_leaves {leaves count} {
    set size     [llength $leaves]
    set capacity [expr {($size + $count - 1) / $count}]
    set points   [lmap leaf $leaves {inst_centre [[lindex $leaf 0] getInst]}]

    set order   [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        lappend centres [centroid [lrange $order [expr {$group * $size / $count}] [expr {($group + 1) * $size / $count - 1}]]]
    }

    for {set pass 0} {$pass < $::clone_passes} {incr pass} {
        set pairs {}
        for {set index 0} {$index < $size} {incr index} {
            lassign [lindex $points $index] x y
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centres $group] cx cy
                lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $group]
            }
        }
        set assignment [lrepeat $size -1]
        set filled     [lrepeat $count 0]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance index group
            if {[lindex $assignment $index] >= 0 || [lindex $filled $group] >= $capacity} {
                continue
            }
            lset assignment $index $group
            lset filled $group [expr {[lindex $filled $group] + 1}]
        }
        set members [lrepeat $count {}]
        for {set index 0} {$index < $size} {incr index} {
            set group [lindex $assignment $index]
            lset members $group [concat [lindex $members $group] [list [lindex $points $index]]]
        }
        for {set group 0} {$group < $count} {incr group} {
            if {[llength [lindex $members $group]] > 0} {
                lset centres $group [centroid [lindex $members $group]]
            }
        }
    }

    set groups [lrepeat $count {}]
    for {set index 0} {$index < $size} {incr index} {
        set group [lindex $assignment $index]
        lset groups $group [concat [lindex $groups $group] [list [lindex $leaves $index]]]
    }

    # A group left empty by the capacity limit is dropped
    set kept_groups  {}
    set kept_centres {}
    foreach group $groups centre $centres {
        if {[llength $group] > 0} {
            lappend kept_groups  $group
            lappend kept_centres $centre
        }
    }
    return [list $kept_groups $kept_centres]
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ============================================================================
# Cloning
# ============================================================================
# Each copy takes D, CLK, SE and SI from the original, and the scan stitch
# rewires SI afterwards. The weak QN output of a copy drives only one
# inverter and one buffer, which serve the loads of each polarity.
set inverter_master [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
set buffer_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc place_at {inst centre} {
    set master [$inst getMaster]
    lassign $centre x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc add_repeater {master name input_net centre} {
    set repeater [odb::dbInst_create $::block $master $name]
    if {$repeater eq "NULL"} {
        error "cannot create $name"
    }
    [$repeater findITerm A] connect $input_net
    place_at $repeater $centre
    set net [new_net $name]
    [$repeater findITerm Y] connect $net
    return $net
}

set clone_records {}
set created       {}
foreach candidate $candidates {
    lassign $candidate original leaves repeaters slack
    set name   [$original getName]
    set master [$original getMaster]
    set count  [expr {([llength $leaves] + $clone_target_sinks - 1) / $clone_target_sinks}]
    lassign [group_leaves $leaves $count] groups centres
    set count [llength $groups]

    # The original takes the group nearest to it
    lassign [inst_centre $original] ox oy
    set nearest 0
    set best    ""
    for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best    $distance
            set nearest $group
        }
    }

    # Old buffer tree. The repeaters go in id order, since the new cells take
    # their freed slots, and an order of handles would follow the memory
    # addresses of each run.
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    set repeater_ids {}
    foreach repeater $repeaters {
        dict set repeater_ids [$repeater getId] $repeater
    }
    foreach id [lsort -integer [dict keys $repeater_ids]] {
        set repeater [dict get $repeater_ids $id]
        set output [output_iterm $repeater]
        set net    [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        odb::dbInst_destroy $repeater
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # Copies
    set copies {}
    set number 0
    for {set group 0} {$group < $count} {incr group} {
        if {$group == $nearest} {
            set copy $original
            place_at $copy [lindex $centres $group]
            set qn_net [[$original findITerm QN] getNet]
        } else {
            incr number
            set copy [odb::dbInst_create $block $master "${name}_clone$number"]
            if {$copy eq "NULL"} {
                error "cannot create ${name}_clone$number"
            }
            dict set created [$copy getName] 1
            foreach pin {D CLK SE SI} {
                set iterm [$original findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    [$copy findITerm $pin] connect $net
                }
            }
            $copy setOrient [$original getOrient]
            place_at $copy [lindex $centres $group]
            set qn_net [new_net "${name}_clone${number}_qn"]
            [$copy findITerm QN] connect $qn_net
        }

        set polarity_nets {}
        foreach leaf [lindex $groups $group] {
            lassign $leaf iterm inverted
            if {![dict exists $polarity_nets $inverted]} {
                if {$inverted} {
                    set net [add_repeater $inverter_master "${name}_inverter$group" $qn_net [lindex $centres $group]]
                } else {
                    set net [add_repeater $buffer_master "${name}_buffer$group" $qn_net [lindex $centres $group]]
                }
                dict set polarity_nets $inverted $net
            }
            $iterm connect [dict get $polarity_nets $inverted]
        }
        lappend copies $copy
    }
    lappend clone_records [list $original $leaves $copies $slack]
}
global_connect

# ============================================================================
# Checks
# ============================================================================
# Every load of a register must hang on exactly one copy with its old
# polarity, and every copy must drive at least one load.
estimate_parasitics -placement

set failures {}
foreach record $clone_records {
    lassign $record original leaves copies
    set expected {}
    foreach leaf $leaves {
        dict set expected [[lindex $leaf 0] getId] $leaf
    }
    foreach copy $copies {
        set repeaters {}
        set ports 0
        set found [fanout_leaves [[$copy findITerm QN] getNet] 0 repeaters ports]
        if {[llength $found] == 0} {
            lappend failures "[$copy getName] drives no load"
        }
        if {$ports > 0} {
            lappend failures "[$copy getName] drives a port"
        }
        # A cloned register fed by another one adds D pins of its own clones
        foreach leaf $found {
            lassign $leaf iterm inverted
            if {[dict exists $created [[$iterm getInst] getName]]} {
                continue
            }
            set id [$iterm getId]
            if {![dict exists $expected $id]} {
                lappend failures "[$copy getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] twice or newly"
            } elseif {[lindex [dict get $expected $id] 1] != $inverted} {
                lappend failures "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] changed polarity"
            }
            dict unset expected $id
        }
        foreach pin {D CLK SE} {
            if {[$original findITerm $pin] eq "NULL"} {
                continue
            }
            if {[[$copy findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
                lappend failures "[$copy getName]/$pin differs from the original"
            }
        }
    }
    foreach leaf [dict values $expected] {
        set iterm [lindex $leaf 0]
        lappend failures "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its driver [$original getName]"
    }
}

# ============================================================================
# Clone list and summary
# ============================================================================
set handle [open $build_dir/4_register_clones.tsv w]
puts $handle [join {register clone master sinks_before sinks_after x_um y_um} \t]
puts [format "%-44s %6s %6s %9s %12s %12s" register sinks copies "max sinks" "slack before" "slack after"]
set clone_count 0
foreach record $clone_records {
    lassign $record original leaves copies slack
    set register [string map {\\ ""} [$original getName]]
    set largest  0
    set after    ""
    foreach copy $copies {
        set repeaters {}
        set ports 0
        set sinks [llength [fanout_leaves [[$copy findITerm QN] getNet] 0 repeaters ports]]
        set largest [expr {max($largest, $sinks)}]
        set copy_slack [register_slack $copy]
        if {$after eq "" || $copy_slack < $after} {
            set after $copy_slack
        }
        lassign [$copy getLocation] x y
        puts $handle [join [list $register [string map {\\ ""} [$copy getName]] [[$copy getMaster] getName] \
            [llength $leaves] $sinks [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
    }
    incr clone_count [expr {[llength $copies] - 1}]
    puts [format "%-44s %6d %6d %9d %12.1f %12.1f" $register [llength $leaves] [llength $copies] $largest $slack $after]
}
close $handle
puts "clone registers: [llength $clone_records] registers, $clone_count clones, list in $build_dir/4_register_clones.tsv"

puts "clone registers: after cloning"
report_worst_slack -max
report_tns

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    error "clone registers: [llength $failures] inconsistencies"
}
