# ============================================================================
# eco3.tcl   ECO 3: counter and timer clears from a flop copy of the core
#            reset, and a reset-free LW1 data gate
# ============================================================================
# The procedures follow those of ECO 1 and ECO 2 but are kept apart from
# them, so that this ECO cannot change how an earlier release is rebuilt.
source flow/common.tcl

set ::clock_tree_built 1
read_stage $::env(ECO3_START) {SS FF}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set eco_dir $::env(ECO3_DIR)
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

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_inverter {inst} {
    return [string match INV* [master_of $inst]]
}

# Flops, clock gates and macros end a cone.
proc is_sequential {inst} {
    return [expr {[regexp {^(SDF|DFF|ICG|DLL)} [master_of $inst]] || [[$inst getMaster] isBlock]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First logic cell behind a chain of buffers
proc logic_driver {net} {
    set inst [driver_inst $net]
    while {$inst ne "NULL" && [is_buffer $inst]} {
        set inst [driver_inst [pin_net $inst A]]
    }
    if {$inst eq "NULL"} {
        error "net [$net getName] has no driving cell"
    }
    return $inst
}

# A net and every net behind plain buffers on it
proc buffered_copies {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
            continue
        }
        lappend copies {*}[buffered_copies [pin_net [$iterm getInst] Y]]
    }
    return $copies
}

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

# ============================================================================
# Nets of the synchronized core reset
# ============================================================================
# The second synchronizer flop holds rst_sync_n and drives rst from QN. Each
# net behind buffers and inverters from there is marked with its polarity:
# 1 where it is high in reset, 0 where it is low in reset.
proc mark_reset {net polarity} {
    set found [dict create]
    set pending [list [list $net $polarity]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net polarity
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                lappend pending [list [pin_net $inst Y] $polarity]
            } elseif {[is_inverter $inst]} {
                lappend pending [list [pin_net $inst Y] [expr {1 - $polarity}]]
            }
        }
    }
    return $found
}
set reset_polarity [mark_reset [pin_net [find_inst {u_reset_sync.sync_stage2[0]_reg}] QN] 1]
puts "ECO: [dict size $reset_polarity] nets carry the synchronized core reset"

# The reset input of a cell, as pin and polarity
proc reset_input {inst polarities} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $polarities [$net getName]]} {
            lappend found [[$iterm getMTerm] getName] [dict get $polarities [$net getName]]
        }
    }
    if {[llength $found] != 2} {
        error "[$inst getName] ([master_of $inst]) has [expr {[llength $found] / 2}] reset inputs, expected one"
    }
    return $found
}

# Logic cells with a reset input in the cone behind a net, as far as the
# sequential cells and the given number of levels back
proc reset_gates {net depth polarities} {
    set inst [driver_inst $net]
    if {$inst eq "NULL" || [is_sequential $inst]} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
            continue
        }
        if {[dict exists $polarities [$input getName]]} {
            if {![is_buffer $inst] && ![is_inverter $inst]} {
                lappend found $inst
            }
        } elseif {$depth > 0} {
            lappend found {*}[reset_gates $input [expr {$depth - 1}] $polarities]
        }
    }
    return [lsort -unique $found]
}

# Sequential cells in the cone ahead of a net, as cell/pin names
proc cone_ends {net} {
    set ends {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend ends "port [$net getName]"
        }
    }
    return [lsort -unique $ends]
}

# ============================================================================
# Counter and timer clears
# ============================================================================
# The 7 timer flops and the 192 counter flops take their clear from a flop
# copy of rst, rst_q, in place of rst. Each gate with a reset input in their
# cones takes the net of rst_q with the same polarity on that input. No such
# gate may reach any other sequential cell.
set clear_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend clear_flops "u_counters.snapshot_timer\[$bit\]_reg"
}
for {set counter 0} {$counter < 4} {incr counter} {
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend clear_flops "u_counters.g_counter\[$counter\].counter_value\[$bit\]_reg"
    }
}
set is_clear_flop [dict create]
foreach name $clear_flops {
    dict set is_clear_flop "[db_name $name]/D" 1
}

set clear_gates {}
foreach name $clear_flops {
    lappend clear_gates {*}[reset_gates [pin_net [find_inst $name] D] 10 $reset_polarity]
}
set clear_gates [lsort -unique $clear_gates]
if {[llength $clear_gates] == 0} {
    error "no reset gate behind the counter and timer flops"
}
foreach gate $clear_gates {
    foreach end [cone_ends [pin_net $gate Y]] {
        if {![dict exists $is_clear_flop $end]} {
            error "[$gate getName] ([master_of $gate]) also reaches $end"
        }
    }
}
puts "ECO: [llength $clear_gates] gates take the reset into the clears of [llength $clear_flops] flops"

# rst_q: D from the copy of rst nearest to the gates, QN its inverse
set sum_x 0
set sum_y 0
foreach gate $clear_gates {
    lassign [center $gate] x y
    incr sum_x $x
    incr sum_y $y
}
set gates_center [list [expr {$sum_x / [llength $clear_gates]}] [expr {$sum_y / [llength $clear_gates]}]]
set best {}
set best_distance inf
dict for {name polarity} $reset_polarity {
    if {$polarity != 1} {
        continue
    }
    set net [$block findNet $name]
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $gates_center 0]) + abs($y - [lindex $gates_center 1])}]
    if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
    }
}
set rst_q_n [new_net u_counters.rst_q_n]
set rst_q_reg [new_cell u_counters.rst_q_reg SDFHx1_ASAP7_75t_L [list D $best QN $rst_q_n]]
set rst_q_nets [dict create 0 $rst_q_n]
puts "ECO: u_counters.rst_q_reg takes rst from [$best getName]"

set rewired {}
foreach gate $clear_gates {
    lassign [reset_input $gate $reset_polarity] pin polarity
    if {![dict exists $rst_q_nets $polarity]} {
        set rst_q_true [new_net u_counters.rst_q]
        new_cell u_counters.eco3_rst_q INVx2_ASAP7_75t_R [list A $rst_q_n Y $rst_q_true]
        dict set rst_q_nets 1 $rst_q_true
    }
    set iterm [$gate findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $rst_q_nets $polarity]
    lappend rewired "[$gate getName]/$pin"
    puts "ECO: [$gate getName] ([master_of $gate])/$pin from [$old getName] to [[dict get $rst_q_nets $polarity] getName]"
}

# ============================================================================
# LW1 data gate
# ============================================================================
# The enable of the LW1 gate is rewritten in place as lsu_ld_valid | override:
# the gate that it is with the load acceptance terms, which hold the reset,
# at 1. The two terms keep their other loads.
set lw1_icg [find_inst u_regfile.u_gate_lw1.u_icg]
set lw1_gate [logic_driver [pin_net $lw1_icg ENA]]
if {[master_of $lw1_gate] ne "AO31x2_ASAP7_75t_R"} {
    error "the LW1 gate enable comes from [$lw1_gate getName] ([master_of $lw1_gate]), expected an AO31x2"
}
set valid_copies {}
foreach net [buffered_copies [find_net lsu_ld_valid]] {
    lappend valid_copies [$net getName]
}
set valid_pin {}
set accept_pins {}
foreach pin {A1 A2 A3} {
    if {[[pin_net $lw1_gate $pin] getName] in $valid_copies} {
        lappend valid_pin $pin
    } else {
        lappend accept_pins $pin
    }
}
if {[llength $valid_pin] != 1} {
    error "[$lw1_gate getName]: lsu_ld_valid on [llength $valid_pin] inputs, expected one"
}
foreach pin $accept_pins {
    if {[llength [reset_gates [pin_net $lw1_gate $pin] 2 $reset_polarity]] == 0} {
        error "[$lw1_gate getName]/$pin holds no reset, so it is no load acceptance term"
    }
}
set override_driver [logic_driver [pin_net $lw1_gate B]]
set override_flop [logic_driver [pin_net $override_driver A]]
if {![is_inverter $override_driver] ||
    [$override_flop getName] ne [db_name {u_counters.g_cfg_sync[4].u_sync.sync_stage2[0]_reg}]} {
    error "[$lw1_gate getName]/B is not the clock-gate override"
}
set ends [cone_ends [pin_net $lw1_gate Y]]
if {$ends ne [list "u_regfile.u_gate_lw1.u_icg/ENA"]} {
    error "[$lw1_gate getName] reaches [join $ends {, }], not the LW1 gate alone"
}

set old_name [$lw1_gate getName]
set output [pin_net $lw1_gate Y]
set connections [list A [pin_net $lw1_gate $valid_pin] B [pin_net $lw1_gate B]]
lassign [$lw1_gate getLocation] x y
set orient [$lw1_gate getOrient]
set old_width [[$lw1_gate getMaster] getWidth]
odb::dbInst_destroy $lw1_gate
set master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
if {[$master getWidth] > $old_width} {
    error "OR2x2_ASAP7_75t_R is wider than AO31x2_ASAP7_75t_R"
}
set lw1_enable [odb::dbInst_create $block $master u_regfile.eco3_lw1_enable]
foreach {pin net} $connections {
    [$lw1_enable findITerm $pin] connect $net
}
[$lw1_enable findITerm Y] connect $output
$lw1_enable setOrient $orient
$lw1_enable setLocation $x $y
$lw1_enable setPlacementStatus PLACED
set fill_count 0
set left [expr {$x + [$master getWidth]}]
set right [expr {$x + $old_width}]
foreach filler {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
    set fill_master [[ord::get_db] findMaster $filler]
    while {$left + [$fill_master getWidth] <= $right} {
        set fill [odb::dbInst_create $block $fill_master "eco3_FILLER_$fill_count"]
        incr fill_count
        $fill setOrient $orient
        $fill setLocation $left $y
        $fill setPlacementStatus PLACED
        set left [expr {$left + [$fill_master getWidth]}]
    }
}
if {$left != $right} {
    error "u_regfile.eco3_lw1_enable leaves a gap of [expr {$right - $left}] units"
}
puts "ECO: $old_name (AO31x2) replaced by u_regfile.eco3_lw1_enable (OR2x2) with $valid_pin and B, at its origin"

# ============================================================================
# Checks of the rewiring
# ============================================================================
# No reset is left behind the counter and timer flops, every gate that had
# one now has rst_q, and the LW1 gate enable holds no reset.
foreach name $clear_flops {
    set left [reset_gates [pin_net [find_inst $name] D] 10 $reset_polarity]
    if {[llength $left] > 0} {
        error "$name still has rst behind it at [[lindex $left 0] getName]"
    }
}
set rst_q_polarity [mark_reset $rst_q_n 0]
foreach gate $clear_gates {
    reset_input $gate $rst_q_polarity
}
if {[llength [reset_gates [pin_net $lw1_icg ENA] 4 $reset_polarity]] > 0} {
    error "the LW1 gate enable still holds the reset"
}
puts "ECO: no rst behind [llength $clear_flops] clear flops, rst_q at [llength $clear_gates] gates, no reset behind the LW1 gate"

# ============================================================================
# Placement in free sites
# ============================================================================
# Every cell that stays keeps its place. A new cell takes fill or an empty
# gap in the row nearest to the centre of its pins' other ends, and only
# the fill that it covers is taken out.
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

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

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

set removed_fill {}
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

# The flop at the centre of the gates it clears, then the inverter if any
place_cell $rst_q_reg $gates_center
foreach inst $new_cells {
    if {$inst ne $rst_q_reg} {
        place_cell $inst [pins_center $inst]
    }
}

# Remainders of fill are filled again with the threshold of the cell to
# their left, since a gap takes the implant of its neighbours.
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
                set fill [odb::dbInst_create $block $master "eco3_FILLER_$fill_count"]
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
lappend new_cells $lw1_enable
puts "ECO: [llength $new_cells] cells placed, [llength $removed_fill] fill cells taken out, $fill_count put in"
set handle [open $eco_dir/eco3_cells.txt w]
foreach inst $new_cells {
    puts $handle [$inst getName]
}
close $handle

# ============================================================================
# Scan, clock and scan enable
# ============================================================================
# rst_q joins the chain of the nearest register on an ungated leaf of clk,
# right after it, and takes that register's clock leaf and scan-enable net.
# A scan-enable net that already drives 30 pins is passed over, since its
# slew is the block's worst.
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

lassign [scan_neighbour $rst_q_reg] previous next
[$rst_q_reg findITerm SI] connect [pin_net $previous QN]
[$rst_q_reg findITerm SE] connect [pin_net $previous SE]
[$rst_q_reg findITerm CLK] connect [pin_net $previous CLK]
$next disconnect
$next connect [pin_net $rst_q_reg QN]
puts "ECO: [$rst_q_reg getName] in the chain after [$previous getName], before [[$next getInst] getName],\
    clock [[pin_net $previous CLK] getName]"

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
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/7_congestion.rpt

estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_counters.rst_q_reg u_*.eco3_*}]] \
    -format end -group_path_count 10
report_checks -path_delay min -through [get_pins -of_objects [get_cells {u_counters.rst_q_reg u_*.eco3_*}]] \
    -format end -group_path_count 10
report_checks -path_delay max -from [get_pins u_counters.rst_q_reg/CLK] -format full_clock_expanded
write_db $eco_dir/7_eco_grt.odb

set_thread_count 8
detailed_route -output_drc $eco_dir/7_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
write_db $eco_dir/7_eco.odb
