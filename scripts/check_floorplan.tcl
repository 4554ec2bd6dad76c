# ============================================================================
# check_floorplan.tcl   Floorplan, pin and scan targets of the placed block
# ============================================================================
source flow/settings.tcl

set placed_path    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/fgu/4_1_place_gp.odb"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/fgu/2_floorplan.odb"}]

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_path
set block [[$placed_db getChip] getBlock]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]

set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Targets
# ============================================================================
set target_core_width   129.384
set target_core_height  80.73
set target_margin       2.16
set target_die_area     11400.0
set target_utilization  54.0
set target_chains       8
set target_balance      2.0
set target_bottom_layer M2
set target_top_layer    M7
set target_channel      15.0

set pin_sides {
    pick_*     top
    cmpl_*     top
    clk        top
    rst_n      top
    lsu_*      right
    ring_*     left
    scan_*     left
}

# A bad case is applied to the loaded databases and settings here.
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Settings
# ============================================================================
check {$core_width == $target_core_width && $core_height == $target_core_height} \
    "core setting is $core_width x $core_height um"
check {$core_margin == $target_margin} "core margin setting is $core_margin um"
check {$scan_chain_count == $target_chains} "scan chain setting is $scan_chain_count"
check {$min_routing_layer eq $target_bottom_layer && $max_routing_layer eq $target_top_layer} \
    "routing layers are $min_routing_layer to $max_routing_layer"
check {$macro_halo > 0} "macro halo is $macro_halo um"

# ============================================================================
# Core at the floorplan
# ============================================================================
set core [$floorplan_block getCoreArea]
set die  [$floorplan_block getDieArea]
set floorplan_core_width  [um [$core dx]]
set floorplan_core_height [um [$core dy]]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check {abs($floorplan_core_width - $target_core_width) < 0.001 && abs($floorplan_core_height - $target_core_height) < 0.001} \
    [format "core %.3f x %.3f um, long edge north" $floorplan_core_width $floorplan_core_height]
check {abs([um [$core xMin]] - $target_margin) < 0.001 && abs([um [$core yMin]] - $target_margin) < 0.001 \
    && abs([um [$die xMax]] - [um [$core xMax]] - $target_margin) < 0.001 \
    && abs([um [$die yMax]] - [um [$core yMax]] - $target_margin) < 0.001} "core margin $target_margin um on every side"
check {$die_area <= $target_die_area} [format "die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] $die_area]

set filled 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100 * $filled / ($floorplan_core_width * $floorplan_core_height)}]
check {abs($utilization - $target_utilization) <= 1.0} [format "floorplan utilization %.2f%%" $utilization]

# ============================================================================
# Pins
# ============================================================================
set die [$block getDieArea]
proc pin_side {bterm} {
    set die $::die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} { return top }
            if {[$box yMin] == [$die yMin]} { return bottom }
            if {[$box xMin] == [$die xMin]} { return left }
            if {[$box xMax] == [$die xMax]} { return right }
        }
    }
    return none
}

foreach {pattern side} $pin_sides {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            incr count
            if {[pin_side $bterm] ne $side} {
                lappend wrong [$bterm getName]
            }
        }
    }
    check {$count > 0 && [llength $wrong] == 0} "$count pins $pattern on the $side edge [lrange $wrong 0 3]"
}

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
check {$clock_offset <= 0.02 * [$die dx]} [format "clk %.2f um from the north centre" [um $clock_offset]]

foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    check {[llength $layers] > 0 && [lsort -unique $layers] eq $target_top_layer} "$net pins on [lsort -unique $layers]"
}

set top_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
check {$high_wires == 0} "$high_wires supply shapes above $target_top_layer"

# ============================================================================
# Macros
# ============================================================================
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {sram_([abc])([01])\.} [$inst getName] -> copy bank]} {
        set macro($copy$bank) $inst
    }
}
check {[array size macro] == 6} "[array size macro] register file macros"

proc pin_edge {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} { return west }
            if {[$pin xMax] == [$box xMax]} { return east }
            return other
        }
    }
    return none
}

if {[array size macro] == 6} {
    set row_y [[$macro(a0) getBBox] yMin]
    set previous_right [[$block getCoreArea] xMin]
    foreach copy {a b c} {
        set left  $macro(${copy}0)
        set right $macro(${copy}1)
        check {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} \
            "copy [string toupper $copy] banks [$left getOrient] and [$right getOrient]"
        check {[pin_edge $left] eq "east" && [pin_edge $right] eq "west"} \
            "copy [string toupper $copy] pins face the channel"
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        check {abs($channel - $target_channel) <= 1.0} [format "copy %s channel %.2f um" [string toupper $copy] $channel]
        check {[[$left getBBox] yMin] == $row_y && [[$right getBBox] yMin] == $row_y} "copy [string toupper $copy] in the row"
        check {[[$left getBBox] xMin] > $previous_right} "copy [string toupper $copy] east of the copy before"
        set previous_right [[$right getBBox] xMax]
    }
    set core [$block getCoreArea]
    set row_centre [expr {($row_y + [[$macro(a0) getBBox] yMax]) / 2.0}]
    check {$row_centre > [$core yMin] + [$core dy] / 4.0 && $row_centre < [$core yMax] - [$core dy] / 4.0} \
        [format "macro row centre at %.1f um" [um $row_centre]]
}

# ============================================================================
# Keep-outs
# ============================================================================
set halo [expr {round($macro_halo * $dbu) - 1}]
set row_hits 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $macros {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr row_hits
        }
    }
}
check {$row_hits == 0} "$row_hits rows inside the macro halos"

# ============================================================================
# Scan chains
# ============================================================================
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set source [[$driver getInst] findITerm CLK]
        if {$source eq "NULL"} {
            set source [[$driver getInst] findITerm A]
        }
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# The next scan input on a net, looking through repair buffers
proc next_link {net port} {
    set nets [list $net]
    set links {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    lappend links port
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend links $inst
                } elseif {[string match DLL* $master] && $pin eq "D"} {
                    lappend links $inst
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $links
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set lengths {}
set covered 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port    "scan_out\[$chain\]"
    set net     [$port_in getNet]
    set length  0
    set latches 0
    set domains {}
    set last    ""
    set broken  ""
    for {set step 0} {$step <= $scan_flops + 2} {incr step} {
        if {$net eq "NULL"} {
            set broken "open after [$last getName]"
            break
        }
        set links [next_link $net $port]
        if {[llength $links] != 1} {
            set broken "[llength $links] links after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set link [lindex $links 0]
        if {$link eq "port"} {
            break
        }
        if {[string match DLL* [[$link getMaster] getName]]} {
            incr latches
            set net [[$link findITerm Q] getNet]
            continue
        }
        incr length
        lappend domains [clock_port [[$link findITerm CLK] getNet]]
        set last $link
        set net [[$link findITerm QN] getNet]
    }
    check {$broken eq ""} "chain $chain traced from scan_in to scan_out $broken"
    lappend lengths $length
    incr covered $length
    check {$last ne "" && ![string match *sync_stage1* [$last getName]]} \
        "chain $chain ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"

    set ring_start [lsearch $domains ring_clk]
    if {$chain == $target_chains - 1} {
        set ordered [expr {$ring_start > 0 && [lsearch [lrange $domains $ring_start end] clk] < 0}]
        check {$ordered && $latches == 1} "chain $chain ends with [llength [lrange $domains $ring_start end]] ring flops behind $latches lockup latch"
    } else {
        check {$ring_start < 0 && $latches == 0} "chain $chain holds core clock flops only"
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
check {$covered == $scan_flops} "$covered of $scan_flops scan flops on the chains"
check {$shortest > 0 && 100.0 * ($longest - $shortest) / $shortest <= $target_balance} \
    "chain lengths $shortest to $longest"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
