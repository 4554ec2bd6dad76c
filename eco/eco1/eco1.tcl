# ============================================================================
# eco1.tcl   ECO 1: operand source events on the release database
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $::env(ECO1_START) {SS FF}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set eco_dir $::env(ECO1_DIR)
set dbu [$block getDbUnitsPerMicron]

# The incremental global route follows every edit from here on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.1
global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================
# Database names escape the brackets of bus bits.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The flow's flops hold their register's value and drive QN, its inverse.
proc register_inverse {name} {
    return [pin_net [find_inst $name] QN]
}

# A net of the true value is the unit's output port net or any net behind
# plain buffers on it. The copy nearest to the new cell takes the new load.
proc buffered_copies {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [$master getName]]} {
            continue
        }
        set output [pin_net [$iterm getInst] Y]
        lappend copies {*}[buffered_copies $output]
    }
    return $copies
}

proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
        set driver [driver $copy]
        lassign [center [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# ============================================================================
# Release 1.0 state
# ============================================================================
# Pins of every net before the change, so that only nets whose pins change
# lose their wires.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# ============================================================================
# Unused event inputs
# ============================================================================
# Codes 13 and 14 reach the counters' event registers through an AND with
# the reset whose other input was tied low. Each tie cell goes, and its AND
# input takes the new event.
set event_inputs {}
foreach code {13 14} {
    set event_register [find_inst "u_counters.event_r\[$code\]_reg"]
    set gate [[driver [pin_net $event_register D]] getInst]
    set tied {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [driver [$iterm getNet]]
        if {$source ne "NULL" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
            lappend tied $iterm $source
        }
    }
    if {[llength $tied] != 2} {
        error "event input $code: expected one tied input of [$gate getName], found [expr {[llength $tied] / 2}]"
    }
    lassign $tied input tie_output
    set tie [$tie_output getInst]
    set tie_net [$input getNet]
    dict set event_inputs $code [list $input [center $tie]]
    $input disconnect
    $tie_output disconnect
    puts "ECO: [$gate getName]/[[$input getMTerm] getName] freed from tie cell [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# ============================================================================
# New cells
# ============================================================================
# Each gate is created with its connections and placed later. An input is
# a net or a point where the nearest buffered copy of a true net is taken.
set new_cells {}

proc new_net {name} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

proc new_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

# Inverse register outputs and true unit outputs of the R stage
set valid_inverse    [register_inverse u_issue.r_valid_reg]
set writes_inverse   [register_inverse u_issue.r_op_writes_reg]
set compare_inverse  [register_inverse u_issue.r_compare_reg]

proc true_net {name near} {
    return [nearest_copy [find_net $name] [center [find_inst $near]]]
}

# Pipe sources per operand: three NOR3 over the late results and hold
# registers, grouped by place, and a NAND3 of the three
set pipe_sources {3 4 5 6 7 8 9 10 11}
set operand_pipe {}
set operand_load {}
foreach operand {a b c} {
    set registers {}
    foreach source $pipe_sources {
        set register "u_issue.r_sel_${operand}\[$source\]_reg"
        lappend registers [list [lindex [center [find_inst $register]] 0] $source]
    }
    set groups {}
    set ordered [lsort -integer -index 0 $registers]
    foreach group {0 1 2} {
        set inputs {}
        foreach entry [lrange $ordered [expr {3 * $group}] [expr {3 * $group + 2}]] {
            set source [lindex $entry 1]
            lappend inputs [true_net "r_sel_${operand}\[$source\]" "u_issue.r_sel_${operand}\[$source\]_reg"]
        }
        set output [new_net "u_issue.eco1_${operand}_pipe_none_$group"]
        new_cell "u_issue.eco1_${operand}_pipe_none_$group" NOR3x1_ASAP7_75t_R \
            [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] Y $output]
        lappend groups $output
    }
    set output [new_net "u_issue.eco1_${operand}_pipe"]
    new_cell "u_issue.eco1_${operand}_pipe" NAND3x1_ASAP7_75t_R \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] Y $output]
    dict set operand_pipe $operand $output
    dict set operand_load $operand [true_net "r_sel_${operand}\[2\]" "u_issue.r_sel_${operand}\[2\]_reg"]
}

# Operands read by the opcode
foreach bit {0 1 2 3 4 5} {
    set opcode($bit) [true_net "r_opcode\[$bit\]" "u_issue.r_opcode\[$bit\]_reg"]
}

set reads_rs2 [new_net u_issue.eco1_reads_rs2]
new_cell u_issue.eco1_reads_rs2 NAND2x1_ASAP7_75t_R [list A $writes_inverse B $compare_inverse Y $reads_rs2]

set unary_low [new_net u_issue.eco1_unary_low]
new_cell u_issue.eco1_unary_low AO21x1_ASAP7_75t_R [list A1 $opcode(2) A2 $opcode(1) B $opcode(3) Y $unary_low]

set binary [new_net u_issue.eco1_binary]
new_cell u_issue.eco1_binary NAND3x1_ASAP7_75t_R [list A $opcode(5) B $opcode(4) C $unary_low Y $binary]

set reads_rs1 [new_net u_issue.eco1_reads_rs1]
new_cell u_issue.eco1_reads_rs1 AND2x2_ASAP7_75t_R [list A $reads_rs2 B $binary Y $reads_rs1]

# rd is read by STORE (0x0F) and PDIST (0x21)
set store_low [new_net u_issue.eco1_store_low]
new_cell u_issue.eco1_store_low AND4x1_ASAP7_75t_R [list A $opcode(3) B $opcode(2) C $opcode(1) D $opcode(0) Y $store_low]

set store_high [new_net u_issue.eco1_store_high]
new_cell u_issue.eco1_store_high NOR2x1_ASAP7_75t_R [list A $opcode(5) B $opcode(4) Y $store_high]

set store [new_net u_issue.eco1_store]
new_cell u_issue.eco1_store AND2x2_ASAP7_75t_R [list A $store_low B $store_high Y $store]

set pdist_high [new_net u_issue.eco1_pdist_high]
new_cell u_issue.eco1_pdist_high OR4x1_ASAP7_75t_R [list A $opcode(4) B $opcode(3) C $opcode(2) D $opcode(1) Y $pdist_high]

set pdist_ends [new_net u_issue.eco1_pdist_ends]
new_cell u_issue.eco1_pdist_ends NAND2x1_ASAP7_75t_R [list A $opcode(5) B $opcode(0) Y $pdist_ends]

set pdist [new_net u_issue.eco1_pdist]
new_cell u_issue.eco1_pdist NOR2x1_ASAP7_75t_R [list A $pdist_ends B $pdist_high Y $pdist]

set reads_rd [new_net u_issue.eco1_reads_rd]
new_cell u_issue.eco1_reads_rd OR2x2_ASAP7_75t_R [list A $store B $pdist Y $reads_rd]

# Events, valid and out of reset
set valid_run [new_net u_issue.eco1_valid_run]
new_cell u_issue.eco1_valid_run NOR2x1_ASAP7_75t_R \
    [list A [nearest_copy [find_net rst] [center [find_inst u_issue.r_valid_reg]]] B $valid_inverse Y $valid_run]

set event_registers {}
foreach {code sources} [list 13 $operand_pipe 14 $operand_load] {
    set any [new_net "u_issue.eco1_event_${code}_any"]
    new_cell "u_issue.eco1_event_${code}_any" AO222x2_ASAP7_75t_R \
        [list A1 $reads_rs1 A2 [dict get $sources a] B1 $reads_rs2 B2 [dict get $sources b] \
              C1 $reads_rd C2 [dict get $sources c] Y $any]
    set next [new_net "u_complete.events_next\[$code\]"]
    new_cell "u_issue.eco1_event_${code}" AND2x2_ASAP7_75t_R [list A $any B $valid_run Y $next]

    set inverse [new_net "u_complete.events_inverse\[$code\]"]
    set register [new_cell "u_complete.events\[$code\]_reg" SDFHx1_ASAP7_75t_L [list D $next QN $inverse]]
    lassign [dict get $event_inputs $code] input tie_place
    set event [new_net "events\[$code\]"]
    new_cell "u_complete.eco1_events_$code" INVx1_ASAP7_75t_R [list A $inverse Y $event]
    $input connect $event
    dict set event_registers $code [list $register $input]
}

# ============================================================================
# Placement in free sites
# ============================================================================
# Every cell that stays keeps its place. A new cell takes fill or an empty
# gap in the row nearest to the centre of its pins' other ends, and only
# the fill that it covers is taken out.
# Rows are split around the macros, so each row index holds the segments
# at its height.
set row_bottom inf
set row_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMin])}]
    set row_height [$box dy]
}
set row_count [expr {($row_top - $row_bottom) / $row_height + 1}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_bottom) / $row_height}]
    lappend row_segments($index) [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_y($index) [$box yMin]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Cells by row, filled once. Macros and other tall cells stand in every row
# they cover.
foreach inst $new_cells {
    set is_new($inst) 1
}
foreach inst [$block getInsts] {
    if {[info exists is_new($inst)]} {
        continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_bottom) / $row_height)}]
    set last  [expr {min($row_count - 1, ([$box yMax] - 1 - $row_bottom) / $row_height)}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend row_members($index) $inst
    }
}

proc row_cells {index} {
    set cells {}
    if {![info exists ::row_members($index)]} {
        return $cells
    }
    foreach inst $::row_members($index) {
        set box [$inst getBBox]
        lappend cells [list [$box xMin] [$box xMax] $inst]
    }
    return [lsort -integer -index 0 $cells]
}

# Candidate starts are the edges of fill cells and gaps, so that most cells
# take whole fill cells and leave no remainder.
proc free_spans {index} {
    set spans {}
    if {![info exists ::row_segments($index)]} {
        return $spans
    }
    foreach segment $::row_segments($index) {
        lassign $segment row_left row_right
        set start $row_left
        set edges {}
        foreach entry [row_cells $index] {
            lassign $entry left right inst
            if {$right <= $row_left || $left >= $row_right} {
                continue
            }
            if {[is_fill $inst]} {
                lappend edges $left
                continue
            }
            if {$left > $start} {
                lappend spans [list $start $left [lsort -integer -unique [concat $start $edges]]]
            }
            set start [expr {max($start, $right)}]
            set edges {}
        }
        if {$row_right > $start} {
            lappend spans [list $start $row_right [lsort -integer -unique [concat $start $edges]]]
        }
    }
    return $spans
}

proc row_orient {index x} {
    foreach segment $::row_segments($index) {
        lassign $segment left right orient
        if {$x >= $left && $x < $right} {
            return $orient
        }
    }
    error "no row at $x in row $index"
}

proc pins_center {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ($other_inst in $::new_cells && ![info exists ::placed($other_inst)])} {
                continue
            }
            lassign [center $other_inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "[$inst getName] has no placed neighbour"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set removed_spans {}
proc place_cell {inst target} {
    lassign $target x y
    set width [[$inst getMaster] getWidth]
    set target_row [expr {max(0, min($::row_count - 1, ($y - $::row_bottom) / $::row_height))}]
    set best {}
    set best_cost inf
    for {set offset 0} {$offset <= 12} {incr offset} {
        foreach index [lsort -unique [list [expr {$target_row - $offset}] [expr {$target_row + $offset}]]] {
            if {$index < 0 || $index >= $::row_count || ![info exists ::row_y($index)]} {
                continue
            }
            set row_y $::row_y($index)
            set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
            if {$dy >= $best_cost} {
                continue
            }
            foreach span [free_spans $index] {
                lassign $span left right edges
                foreach edge $edges {
                    if {$edge + $width > $right} {
                        continue
                    }
                    set end [expr {$edge + $width}]
                    set remainder [expr {($end in $edges || $end == $right) ? 0 : 500}]
                    set cost [expr {abs($edge + $width / 2 - $x) + $dy + $remainder}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $edge]
                    }
                }
            }
        }
        if {$best ne {} && $best_cost < ($offset + 1) * $::row_height} {
            break
        }
    }
    if {$best eq {}} {
        error "no free site for [$inst getName]"
    }
    lassign $best index left
    set row_y $::row_y($index)
    set orient [row_orient $index $left]
    set right [expr {$left + $width}]
    foreach entry [row_cells $index] {
        lassign $entry cell_left cell_right cell
        if {[is_fill $cell] && $cell_right > $left && $cell_left < $right} {
            lappend ::removed_fill [$cell getName]
            dict lappend ::removed_spans $index [list $cell_left $cell_right]
            set position [lsearch -exact $::row_members($index) $cell]
            set ::row_members($index) [lreplace $::row_members($index) $position $position]
            odb::dbInst_destroy $cell
        }
    }
    lappend ::row_members($index) $inst
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    set ::placed($inst) 1
}

# Logic in the order of its connections, then the registers beside the
# counters, then each inverter in its tie cell's place
set removed_fill {}
foreach inst $new_cells {
    set name [$inst getName]
    if {[string match "u_complete.*" $name]} {
        continue
    }
    place_cell $inst [pins_center $inst]
}
dict for {code entry} $event_registers {
    lassign $entry register input
    set inverter [find_inst "u_complete.eco1_events_$code"]
    place_cell $inverter [lindex [dict get $event_inputs $code] 1]
    place_cell $register [center $inverter]
}

# Remainders of fill are filled again with the threshold of the cell to
# their left, since a gap takes the implant of its neighbours.
set fill_count 0
dict for {index removed} $removed_spans {
    set fill_y $row_y($index)
    set previous {}
    set spans {}
    set start 0
    foreach entry [row_cells $index] {
        lassign $entry left right inst
        if {$left > $start && $previous ne {}} {
            foreach span $removed {
                if {[lindex $span 0] < $left && [lindex $span 1] > $start} {
                    lappend spans [list $start $left $previous]
                    break
                }
            }
        }
        if {$right > $start} {
            set start $right
            set previous $inst
        }
    }
    foreach span $spans {
        lassign $span left right neighbour
        regexp {_ASAP7_75t_(R|L|SL)$} [[$neighbour getMaster] getName] match flavour
        set orient [row_orient $index $left]
        set x $left
        foreach filler [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
            set master [[ord::get_db] findMaster $filler]
            while {$x + [$master getWidth] <= $right} {
                set fill [odb::dbInst_create $block $master "eco1_FILLER_$fill_count"]
                incr fill_count
                $fill setOrient $orient
                $fill setLocation $x $fill_y
                $fill setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
            }
        }
        if {$x != $right} {
            error "gap at [expr {$x / double($dbu)}] um in row $index left unfilled"
        }
    }
}
puts "ECO: [llength $new_cells] cells placed, [llength $removed_fill] fill cells taken out, $fill_count put back"
set handle [open $eco_dir/eco1_cells.txt w]
foreach inst $new_cells {
    puts $handle [$inst getName]
}
close $handle

# ============================================================================
# Scan, clock and scan enable
# ============================================================================
# Each new register joins the chain of the nearest register on an ungated
# leaf of clk, right after it, and takes that register's clock leaf and
# scan-enable net. A scan-enable net that already drives 30 pins is passed
# over, since its slew is the block's worst.
proc is_register {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc chain_next {register} {
    foreach iterm [[pin_net $register QN] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_register $inst]} {
            return $iterm
        }
    }
    return "NULL"
}

proc ungated_leaf {register} {
    return [string match "clknet_leaf_*_clk_regs" [[pin_net $register CLK] getName]]
}

proc scan_neighbour {register} {
    lassign [center $register] x y
    set best {}
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {$inst in $::new_cells || ![is_register $inst] || ![ungated_leaf $inst] ||
            [string match "*u_sync*" [$inst getName]]} {
            continue
        }
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set next [chain_next $inst]
        if {$next eq "NULL" || ![ungated_leaf [$next getInst]] || [string match "*u_sync*" [[$next getInst] getName]] ||
            [llength [[pin_net $inst SE] getITerms]] > 30} {
            continue
        }
        set best [list $inst $next]
        set best_distance $distance
    }
    if {$best eq {}} {
        error "no scan neighbour for [$register getName]"
    }
    return $best
}

dict for {code entry} $event_registers {
    lassign $entry register input
    lassign [scan_neighbour $register] previous next
    [$register findITerm SI] connect [pin_net $previous QN]
    [$register findITerm SE] connect [pin_net $previous SE]
    [$register findITerm CLK] connect [pin_net $previous CLK]
    $next disconnect
    $next connect [pin_net $register QN]
    puts "ECO: [$register getName] in the chain after [$previous getName], before [[$next getInst] getName],\
        clock [[pin_net $previous CLK] getName]"
}

# ============================================================================
# Supplies and routing
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file $eco_dir/7_placement.rpt

set changed {}
set pins_after [net_pins]
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
    }
}
puts "ECO: [llength $changed] nets with new pins: [join $changed {, }]"

foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/7_congestion.rpt

estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_issue.eco1_*}]] -format end -group_path_count 5
foreach pin {u_complete.events\[13\]_reg/D u_complete.events\[14\]_reg/D u_counters.event_r\[13\]_reg/D
             u_counters.event_r\[14\]_reg/D} {
    report_checks -path_delay min -to [get_pins $pin] -format end
}
write_db $eco_dir/7_eco_grt.odb

set_thread_count 8
detailed_route -output_drc $eco_dir/7_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
write_db $eco_dir/7_eco.odb
