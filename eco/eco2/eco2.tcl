# ============================================================================
# eco2.tcl   ECO 2: reset-free write and snapshot enables
# ============================================================================
source flow/common.tcl

set ::clock_tree_built 1
read_stage $::env(ECO2_START) {SS FF}
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set eco_dir $::env(ECO2_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.1
global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================
proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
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
    error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_of $inst]]
}

# First logic cell behind a chain of buffers
proc logic_driver {net} {
    set inst [driver_inst $net]
    while {[is_buffer $inst]} {
        set inst [driver_inst [pin_net $inst A]]
    }
    return $inst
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

# ============================================================================
# Nets of the synchronized core reset
# ============================================================================
# The second synchronizer flop holds rst_sync_n and drives rst from QN. Each
# net behind buffers and inverters from there is marked with its polarity:
# 1 where it is high in reset, 0 where it is low in reset.
set reset_polarity [dict create]
set pending [list [list [pin_net [find_inst {u_reset_sync.sync_stage2[0]_reg}] QN] 1]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net polarity
    if {[dict exists $reset_polarity [$net getName]]} {
        continue
    }
    dict set reset_polarity [$net getName] $polarity
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[is_buffer $inst]} {
            lappend pending [list [pin_net $inst Y] $polarity]
        } elseif {[string match INV* [master_of $inst]]} {
            lappend pending [list [pin_net $inst Y] [expr {1 - $polarity}]]
        }
    }
}
puts "ECO: [dict size $reset_polarity] nets carry the synchronized core reset"

proc reset_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $::reset_polarity [$net getName]]} {
            lappend found [[$iterm getMTerm] getName] [dict get $::reset_polarity [$net getName]]
        }
    }
    if {[llength $found] != 2} {
        error "[$inst getName] ([master_of $inst]) has [expr {[llength $found] / 2}] reset inputs, expected one"
    }
    return $found
}

# ============================================================================
# Gates that take the reset out of an enable
# ============================================================================
# Each gate is replaced by the gate it becomes with its reset input at the
# value outside reset. The table gives the old function, the reset pin and
# polarity, the new master and the pins that carry over.
# The last master is the stronger one that takes the place of a buffer.
set rewrites {
    AOI21x1_ASAP7_75t_R {B 1 NAND2x1_ASAP7_75t_R {A1 A A2 B} NAND2x1p5_ASAP7_75t_R}
    OA21x2_ASAP7_75t_R  {B 0 OR2x2_ASAP7_75t_R   {A1 A A2 B} OR2x2_ASAP7_75t_R}
    OR3x1_ASAP7_75t_R   {B 1 OR2x2_ASAP7_75t_R   {A A C B}   OR2x2_ASAP7_75t_R}
    NOR3x1_ASAP7_75t_R  {B 1 NOR2x1_ASAP7_75t_R  {A A C B}   NOR2x1p5_ASAP7_75t_R}
}

# Bank write enables, one gate per bank for its three macros
set targets {}
foreach bank {0 1} {
    set gates {}
    foreach copy {a b c} {
        set macro [find_inst "u_regfile.u_sram_$copy$bank.u_macro"]
        lappend gates [logic_driver [pin_net $macro wen_in]]
        set gate_cell [find_inst "u_regfile.u_sram_$copy$bank.u_write_gate.u_icg"]
        lappend gates [logic_driver [pin_net $gate_cell ENA]]
    }
    set gates [lsort -unique $gates]
    if {[llength $gates] != 1} {
        error "bank $bank: the write enables of its copies come from [llength $gates] cells"
    }
    lappend targets [lindex $gates 0] "u_regfile.eco2_bank${bank}_write"
}

# Gates with a reset input in the logic behind a net, as far as the
# registers and four levels back
proc reset_gates {net depth} {
    set inst [driver_inst $net]
    if {[regexp {^(SDF|DFF|ICG)} [master_of $inst]]} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL"} {
            continue
        }
        if {[dict exists $::reset_polarity [$input getName]] && ![is_buffer $inst] &&
            ![string match INV* [master_of $inst]]} {
            lappend found $inst
        } elseif {$depth > 0 && ![dict exists $::reset_polarity [$input getName]]} {
            lappend found {*}[reset_gates $input [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

proc snapshot_selects {} {
    set nets {}
    for {set bit 0} {$bit < 192} {incr bit} {
        lappend nets [pin_net [find_inst "u_counters.snapshot_count\[$bit\]_reg"] D]
    }
    return $nets
}

# Snapshot load selects: synthesis split the select of the 192 hold
# multiplexers between a load (NOR) and a hold (OR) gate, each with the
# reset as an input.
set gates {}
foreach net [snapshot_selects] {
    lappend gates {*}[reset_gates $net 4]
}
set gates [lsort -unique $gates]
if {[llength $gates] == 0} {
    error "snapshot load: no reset gate behind the hold multiplexers"
}
foreach gate $gates {
    set function [expr {[string match NOR* [master_of $gate]] ? "load" : "hold"}]
    lappend targets $gate "u_counters.eco2_snapshot_$function"
}

# ============================================================================
# Loads outside the enables
# ============================================================================
# Cells that carry an enable or select to its capture points: the macros and
# write gates of the banks, the snapshot multiplexers and the gates at their
# inputs. A reset gate whose buffer tree also reaches other logic (the
# snapshot timer's bit 6 shares the load select) must keep its reset there.
set enable_cells [dict create]
foreach copy {a0 b0 c0 a1 b1 c1} {
    dict set enable_cells "u_regfile.u_sram_$copy.u_macro" 1
    dict set enable_cells "u_regfile.u_sram_$copy.u_write_gate.u_icg" 1
}
foreach net [snapshot_selects] {
    set multiplexer [driver_inst $net]
    dict set enable_cells [$multiplexer getName] 1
    foreach iterm [$multiplexer getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set inst [driver_inst [$iterm getNet]]
        if {![is_buffer $inst] && ![regexp {^(SDF|DFF)} [master_of $inst]]} {
            dict set enable_cells [$inst getName] 1
        }
    }
}

proc other_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[other_loads [pin_net $inst Y]]
        } elseif {![dict exists $::enable_cells [$inst getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# ============================================================================
# Rewrite in place
# ============================================================================
# The new cell takes the old cell's origin, orientation and threshold. Each
# is narrower or as wide, and the remainder is filled alike. A
# gate with other loads stays as it is and takes those loads on its own
# output, and the new gate takes the place of the one buffer it drives.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set new_cells {}
set removed {}
set fill_count 0
foreach {gate name} $targets {
    set gate_name [$gate getName]
    set gate_master [master_of $gate]
    if {![dict exists $rewrites $gate_master]} {
        error "[$gate getName] is $gate_master, which has no rewrite"
    }
    lassign [dict get $rewrites $gate_master] reset_pin reset_active new_master pin_map strong_master
    lassign [reset_input $gate] pin polarity
    if {$pin ne $reset_pin || $polarity != $reset_active} {
        error "[$gate getName]: reset on $pin with polarity $polarity, the rewrite expects $reset_pin with $reset_active"
    }

    set connections {}
    foreach {old_pin new_pin} $pin_map {
        lappend connections $new_pin [pin_net $gate $old_pin]
    }
    set old $gate
    set others [other_loads [pin_net $gate Y]]
    if {[llength $others] > 0} {
        set gate_output [pin_net $gate Y]
        set loads {}
        foreach iterm [$gate_output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
            error "[$gate getName] has other loads and drives [llength $loads] cells, not one buffer"
        }
        set old [lindex $loads 0]
        set new_master $strong_master
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $gate_output
            puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] kept on [$gate getName] with its reset"
        }
    }
    set old_master [master_of $old]
    set output [pin_net $old Y]
    lassign [$old getLocation] x y
    set orient [$old getOrient]
    set old_width [[$old getMaster] getWidth]
    set old_name [$old getName]
    regexp {_ASAP7_75t_(R|L|SL)$} $old_master match flavour
    regsub {_ASAP7_75t_(R|L|SL)$} $new_master "_ASAP7_75t_$flavour" new_master
    lappend removed $old_name
    odb::dbInst_destroy $old

    set master [[ord::get_db] findMaster $new_master]
    if {[$master getWidth] > $old_width} {
        error "$new_master is wider than $old_master"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    foreach {new_pin net} $connections {
        [$inst findITerm $new_pin] connect $net
    }
    [$inst findITerm Y] connect $output
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst

    set left [expr {$x + [$master getWidth]}]
    set right [expr {$x + $old_width}]
    foreach filler [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
        set fill_master [[ord::get_db] findMaster $filler]
        while {$left + [$fill_master getWidth] <= $right} {
            set fill [odb::dbInst_create $block $fill_master "eco2_FILLER_$fill_count"]
            incr fill_count
            $fill setOrient $orient
            $fill setLocation $left $y
            $fill setPlacementStatus PLACED
            set left [expr {$left + [$fill_master getWidth]}]
        }
    }
    if {$left != $right} {
        error "$name leaves a gap of [expr {$right - $left}] units"
    }
    puts "ECO: $old_name ($old_master) replaced by $name ($new_master), for $gate_name with its reset on $pin"
}
puts "ECO: [llength $new_cells] cells replaced, $fill_count fill cells put in the remainders"

# No reset may remain behind the enables
set enables [snapshot_selects]
foreach copy {a0 b0 c0 a1 b1 c1} {
    lappend enables [pin_net [find_inst "u_regfile.u_sram_$copy.u_macro"] wen_in]
    lappend enables [pin_net [find_inst "u_regfile.u_sram_$copy.u_write_gate.u_icg"] ENA]
}
foreach net $enables {
    set left [reset_gates $net 4]
    if {[llength $left] > 0} {
        error "[$net getName] still has the reset behind it at [[lindex $left 0] getName]"
    }
}
puts "ECO: no reset behind [llength $enables] enable and select nets"

set handle [open $eco_dir/eco2_cells.txt w]
foreach inst $new_cells {
    puts $handle [$inst getName]
}
close $handle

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
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_*.eco2_*}]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells {u_*.eco2_*}]] -format end -group_path_count 5
write_db $eco_dir/7_eco_grt.odb

set_thread_count 8
detailed_route -output_drc $eco_dir/7_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
write_db $eco_dir/7_eco.odb
