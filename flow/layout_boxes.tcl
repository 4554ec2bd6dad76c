# ============================================================================
# layout_boxes.tcl   Cell, macro and pin boxes for the layout picture
# ============================================================================
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Unit of each cell
# ============================================================================
# The flat netlist keeps the instance paths of the units. The two reset
# synchronizers sit at the top level and are drawn with the ring.
set unit_of_path {u_reset_sync sync u_ring_reset_sync sync}
set handle [open $::env(BUILD_DIR)/1_synth_units.txt]
while {[gets $handle line] >= 0} {
    foreach {name path} $line {
        dict set unit_of_path $path $name
    }
}
close $handle

# Taps, fillers and the clock tree are drawn grey. Any other cell that the
# flow added (port, repair and hold buffers, tie cells) takes the unit of
# the cells that it drives, or else of the cell that drives it.
proc clock_cell {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set unit [dict create]
set open_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set path [lindex [split [$inst getName] .] 0]
    if {[dict exists $unit_of_path $path]} {
        dict set unit $inst [dict get $unit_of_path $path]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [clock_cell $inst]} {
        dict set unit $inst flow
    } else {
        lappend open_cells $inst
    }
}

proc neighbour_unit {inst direction} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] != ($direction eq "sinks")} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other isOutputSignal] != ($direction eq "sinks")
                && [dict exists $::unit $other_inst]} {
                dict incr votes [dict get $::unit $other_inst]
            }
        }
    }
    dict unset votes flow
    set best ""
    set best_count 0
    dict for {name count} $votes {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    return $best
}

# Chains of buffers are resolved a link per pass.
foreach direction {sinks drivers} {
    set changed 1
    while {$changed && [llength $open_cells]} {
        set changed 0
        set still_open {}
        foreach inst $open_cells {
            set found [neighbour_unit $inst $direction]
            if {$found eq ""} {
                lappend still_open $inst
            } else {
                dict set unit $inst $found
                set changed 1
            }
        }
        set open_cells $still_open
    }
}
foreach inst $open_cells {
    dict set unit $inst flow
}

# ============================================================================
# Boxes
# ============================================================================
proc microns {rect} {
    return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
        {format %.3f [expr {double($value) / $::dbu}]}]
}

# Cells named in the file PICTURE_MARK, one a line, get a mark of their own
set marked {}
if {[info exists ::env(PICTURE_MARK)]} {
    set mark_file [open $::env(PICTURE_MARK)]
    foreach name [split [string trim [read $mark_file]] \n] {
        dict set marked $name 1
    }
    close $mark_file
}

# Fill would cover the placement, so it is left out.
set handle [open $::env(PICTURE_BOXES) w]
puts $handle "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {[dict exists $marked [$inst getName]]} {
        puts $handle "mark [$inst getName] [microns [$inst getBBox]]"
    }
    if {[[$inst getMaster] isBlock]} {
        puts $handle "macro [$inst getName] [microns [$inst getBBox]]"
    } else {
        puts $handle "cell [dict get $unit $inst] [microns [$inst getBBox]]"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $handle "pin [$bterm getName] [microns $box]"
        }
    }
}
close $handle

set counts [dict create]
dict for {inst name} $unit {
    dict incr counts $name
}
dict for {name count} $counts {
    puts [format "%-14s %6d cells" $name $count]
}
