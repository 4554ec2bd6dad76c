# ============================================================================
# scan_stitch.tcl   Stitch placed scan flops into chains by location
# ============================================================================
set block [ord::get_db_block]

# ============================================================================
# Clock domain of each scan flop
# ============================================================================
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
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

# Each synchronizer's two stages travel together, first stage ahead, so
# that the first stage drives nothing but its own second stage.
set core_units {}
set ring_units {}
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *sync_stage2* $name]} {
        continue
    }
    set flops [list $inst]
    if {[string match *sync_stage1* $name]} {
        set partner [$block findInst [string map {sync_stage1 sync_stage2} $name]]
        if {$partner ne "NULL" && [string match SDFH* [[$partner getMaster] getName]]} {
            lappend flops $partner
        }
    }
    lassign [$inst getLocation] x y
    set unit [list $x $y $flops]
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk      { lappend core_units $unit }
        ring_clk { lappend ring_units $unit }
        default  { error "scan flop $name is on no known clock" }
    }
    incr flop_count [llength $flops]
}

set ring_count 0
foreach unit $ring_units {
    incr ring_count [llength [lindex $unit 2]]
}

# ============================================================================
# Chain order
# ============================================================================
# Chains are horizontal bands, south to north. Each runs east along the
# lower half of its band and back west along the upper half, so it starts
# and ends near the scan pins on the west edge. Chain 7 takes the northmost
# band and then the ring clock flops, which sit at the north-west corner.
proc band_order {units} {
    set sorted [lsort -integer -index 1 $units]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    set lower {}
    set upper {}
    foreach unit $units {
        if {[lindex $unit 1] < $median} {
            lappend lower $unit
        } else {
            lappend upper $unit
        }
    }
    set order {}
    foreach unit [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chain_length {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chain_length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count)}]
}
set last [expr {$scan_chain_count - 1}]
lset chain_length $last [expr {[lindex $chain_length $last] - $ring_count}]

set chains {}
set band   {}
set target [lindex $chain_length 0]
set taken  0
foreach unit [lsort -integer -index 1 $core_units] {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= $target && [llength $chains] < $last} {
        lappend chains [band_order $band]
        set band {}
        set target [expr {$target + [lindex $chain_length [llength $chains]]}]
    }
}
lappend chains [band_order $band]

# ============================================================================
# Stitching
# ============================================================================
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc connect_chain {index flops} {
    set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set previous_flop ""
    foreach flop $flops {
        # The ring flops follow a lockup latch on the core clock, which holds
        # the last core bit for half a cycle so the ring clock can capture it.
        if {$previous_flop ne "" && $flop eq $::first_ring_flop} {
            set latch [odb::dbInst_create $::block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_ring]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            lassign [$previous_flop getLocation] x1 y1
            lassign [$flop getLocation] x2 y2
            $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $latch setPlacementStatus PLACED
            set previous [output_net $latch Q]
        }
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
        set previous_flop $flop
    }

    # The scan output leaves its constant driver for the last flop
    set port [$::block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port connect $previous
    if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
}

set ring_order [band_order $ring_units]
set first_ring_flop [lindex $ring_order 0]
lset chains $last [concat [lindex $chains $last] $ring_order]

set handle [open $build_dir/4_scan_chains.rpt w]
puts $handle [format "%-6s %7s %7s  %-40s %s" chain flops ring first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    connect_chain $chain $flops
    set ring [expr {$chain == $last ? $ring_count : 0}]
    puts $handle [format "%-6d %7d %7d  %-40s %s" $chain [llength $flops] $ring \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $handle
global_connect
puts [exec cat $build_dir/4_scan_chains.rpt]
