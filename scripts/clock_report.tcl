# ============================================================================
# clock_report.tcl   Clock insertion delay, utilization and SLVT share
# ============================================================================
source scripts/load_design.tcl

set insertion_limit 350.0
set slvt_limit      25.0
set failures        {}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]}]
}

# ============================================================================
# Insertion delay
# ============================================================================
# The SDC's 5% derates stay on, so the figures are those that timing sees at
# SS. The maximum is the late arrival and the minimum the early one.
puts ""
if {!$clock_tree_built} {
    set port_list [lmap {port loads} $clock_port_loads {format "%s drives %d pins" $port $loads}]
    puts "insertion delay not measured: no clock tree ([join $port_list {, }])"
    lappend failures "no clock tree, so no insertion delay"
} else {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] flop
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin_name {rclk wclk} {
                dict set sinks "[$inst getName]/$pin_name" macro
            }
        }
    }

    set unclocked {}
    set arrivals  {}
    dict for {name kind} $sinks {
        set pin    [get_pins $name]
        set clocks [get_property $pin clocks]
        set late   [get_property $pin arrival_max_rise]
        set early  [get_property $pin arrival_min_rise]
        if {[llength $clocks] == 0 || ![string is double -strict $late] || ![string is double -strict $early]} {
            lappend unclocked $name
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        dict lappend arrivals $clock [list $late $kind $name $early]
    }

    puts [format "%-10s %-7s %6s %9s %9s %9s  %s" clock sinks count "max ps" "min ps" "skew ps" "latest sink"]
    set over {}
    foreach clock [lsort [dict keys $arrivals]] {
        set all [lsort -real -index 0 [dict get $arrivals $clock]]
        foreach kind {flop macro all} {
            set rows [expr {$kind eq "all" ? $all : [lsearch -all -inline -index 1 $all $kind]}]
            if {[llength $rows] == 0} {
                continue
            }
            set latest [lindex $rows end]
            set early  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
            set skew   [expr {[lindex $latest 0] - $early}]
            puts [format "%-10s %-7s %6d %9.1f %9.1f %9.1f  %s" $clock [dict get {flop flops macro macros all all} $kind] \
                [llength $rows] [lindex $latest 0] $early $skew [lindex $latest 2]]
        }
        foreach row $all {
            if {[lindex $row 0] > $insertion_limit} {
                lappend over $row
            }
        }
    }

    if {[llength $unclocked] > 0} {
        puts "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
        lappend failures "[llength $unclocked] clock sinks have no arrival"
    }
    if {[llength $over] > 0} {
        foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
            puts [format "  over %.0f ps: %8.1f  %s" $insertion_limit [lindex $row 0] [lindex $row 2]]
        }
        lappend failures "[llength $over] sinks above $insertion_limit ps"
    }
}

# ============================================================================
# Scan enable slew
# ============================================================================
# The functional SDC holds scan_en at 0, which hides its tree from the slew
# checks. Every SE pin must keep a tenth of the kit's transition limit in
# hand in shift mode, so scan_en is set free here.
set slew_limit ""
foreach lib [kit_libs SS SLVT] {
    if {[string match *_SEQ_* $lib]} {
        set handle [open $lib]
        regexp {default_max_transition\s*:\s*([0-9.]+)} [read $handle] -> slew_limit
        close $handle
    }
}
if {$slew_limit eq ""} {
    lappend failures "no default_max_transition in the sequential library"
} else {
    unset_case_analysis [get_ports scan_en]
    set scan_enable_limit [expr {0.9 * $slew_limit}]
    set scan_enable_pins  0
    set scan_enable_over  {}
    set scan_enable_worst 0.0
    foreach pin [get_pins -hierarchical */SE] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend scan_enable_over [list NaN [get_full_name $pin]]
            continue
        }
        incr scan_enable_pins
        set scan_enable_worst [expr {max($scan_enable_worst, $slew)}]
        if {$slew > $scan_enable_limit} {
            lappend scan_enable_over [list $slew [get_full_name $pin]]
        }
    }
    set_case_analysis 0 [get_ports scan_en]

    puts ""
    puts [format "%-22s %12d" "SE pins" $scan_enable_pins]
    puts [format "%-22s %12.1f ps   limit %.1f ps (90%% of %.0f)" "SE slew, worst" $scan_enable_worst \
        $scan_enable_limit $slew_limit]
    foreach row [lrange [lsort -decreasing -index 0 $scan_enable_over] 0 4] {
        puts [format "  over: %8s  %s" [lindex $row 0] [lindex $row 1]]
    }
    if {$scan_enable_pins == 0} {
        lappend failures "no SE pin timed"
    } elseif {[llength $scan_enable_over] > 0} {
        lappend failures "[llength $scan_enable_over] SE pins above [format %.1f $scan_enable_limit] ps"
    }
}

# ============================================================================
# Utilization and SLVT share
# ============================================================================
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[is_tap $master]} {
        set tap_area [expr {$tap_area + [master_area $master]}]
    } elseif {![is_fill $master]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share  [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]

puts ""
puts [format "%-22s %12.1f um2" "standard cells" $cell_area]
puts [format "%-22s %12.1f um2" "taps" $tap_area]
puts [format "%-22s %12.1f um2" "macros" $macro_area]
puts [format "%-22s %12.1f um2" "core" $core_area]
puts [format "%-22s %12.1f %%" "utilization" $utilization]
puts [format "%-22s %12d" "cell count" $cells]
puts [format "%-22s %12d" "SLVT cell count" $slvt_cells]
puts [format "%-22s %12.1f %%   limit %.0f %%" "SLVT share" $slvt_share $slvt_limit]

if {$cells == 0} {
    lappend failures "no standard cells"
} elseif {$slvt_share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% above %.0f%%" $slvt_share $slvt_limit]
}

# ============================================================================
# Verdict
# ============================================================================
puts ""
if {[llength $failures] > 0} {
    puts "FAIL clock_report: [join $failures {; }]"
    exit 1
}
puts "PASS clock_report"
