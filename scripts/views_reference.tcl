# ============================================================================
# views_reference.tcl   Port timing of the routed block at one corner
# ============================================================================
source flow/platform.tcl
source flow/settings.tcl
set_thread_count 2

set corner    $::env(CHECK_CORNER)
set check_db  $::env(CHECK_DB)
set spef_path $::env(CHECK_SPEF)
set out_path  $::env(CHECK_FIGURES)

foreach path [list $check_db $spef_path $flow_sdc] {
    if {![file exists $path]} {
        puts "FAIL views_reference: $path does not exist"
        exit 1
    }
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc fail_on_warnings {what command} {
    tee -variable messages $command
    if {[regexp {(WARNING|ERROR) [A-Z]+-\d+[^\n]*} $messages line]} {
        puts "FAIL views_reference: $what: $line"
        exit 1
    }
}

# ============================================================================
# Block at the corner
# ============================================================================
read_db $check_db
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [kit_libs $corner {RVT LVT SLVT}] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
fail_on_warnings $spef_path [list read_spef -corner $corner $spef_path]

# ============================================================================
# Constraints as the timing models see them
# ============================================================================
# The views session reads the SDC with the tree built, and its port delays
# then take a register as reference pin, which OpenSTA cannot unset. Here
# the SDC is read as before the tree and the clocks are propagated after.
# The model writer sets aside port delays, loads and derates, so they are
# removed here too, after each output's load is noted.
set ::timing_views     1
set ::clock_tree_built 0
fail_on_warnings $flow_sdc [list read_sdc $flow_sdc]
set_propagated_clock [all_clocks]

set scene [sta::cmd_scene]
set output_loads {}
foreach port [all_outputs] {
    dict set output_loads [get_full_name $port] [sta::port_ext_pin_cap $port max]
}

unset_timing_derate
foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set_load 0 [get_ports *]
sta::set_use_default_arrival_clock 1

set figures [open $out_path.tmp w]
puts $figures [join {kind port related transition value load} \t]
proc figure {kind port related transition value {load ""}} {
    puts $::figures [join [list $kind $port $related $transition $value $load] \t]
}

# ============================================================================
# Ports, their shapes and capacitance
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.4f [expr {double($value) / $dbu}]
            }]
            figure $kind $name [[$box getTechLayer] getName] "" $corners
        }
    }
    if {$kind eq "supply"} {
        continue
    }
    figure port $name [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]] "" ""
    set net [sta::find_net [[$bterm getNet] getName]]
    figure capacitance $name "" "" [format %.4f [expr {[$net capacitance $scene max] * 1e15}]]
}

# ============================================================================
# Input checks and paths through the block
# ============================================================================
# Each input is launched at time 0 from no clock, as the model writer does,
# and the worst check margin is kept for each capturing clock edge.
proc transition_name {mark} {
    return [dict get {^ rise v fall} $mark]
}

proc edge_name {path_end} {
    set edge [$path_end target_clk_edge]
    return "[get_name [$edge clock]]/[transition_name [$edge transition]]"
}

foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set_input_delay 0 $port
    foreach transition {rise fall} {
        set margins {}
        foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$path_end is_unconstrained] || [$path_end target_clk_edge] eq "NULL"} {
                continue
            }
            set data    [$path_end data_arrival_time]
            set latency [$path_end target_clk_delay]
            set check   [$path_end margin]
            if {[$path_end min_max] eq "max"} {
                set kind setup
                set margin [expr {$data - $latency + $check}]
            } else {
                set kind hold
                set margin [expr {$latency - $data + $check}]
            }
            set key [list $kind [edge_name $path_end]]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                dict set margins $key $margin
            }
        }
        dict for {key margin} $margins {
            figure [lindex $key 0] $name [lindex $key 1] $transition [ps $margin]
        }

        foreach path_end [find_timing_paths -${transition}_from $port -to [all_outputs] -unconstrained \
                              -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set output [get_full_name [$path_end pin]]
            figure through $output $name [transition_name [$path_end end_transition]] [ps [$path_end data_arrival_time]]
        }
    }
    unset_input_delay $port
}

# ============================================================================
# Clock tree
# ============================================================================
# The model carries the late and early arrival of a rising clock over the
# register clock pins, as report_clock_latency gives them.
set sinks [get_pins -hierarchical -filter "is_register_clock==1" *]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set late  {}
    set early {}
    foreach pin $sinks {
        if {$clock_name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            lappend late  [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    if {[llength $late] == 0} {
        puts "FAIL views_reference: $clock_name reaches no register"
        exit 1
    }
    figure clock_tree $clock_name max rise [format %.3f [tcl::mathfunc::max {*}$late]]
    figure clock_tree $clock_name min rise [format %.3f [tcl::mathfunc::min {*}$early]]
    set middles [lmap latest $late earliest $early {expr {($latest + $earliest) / 2}}]
    figure mean_clock_tree $clock_name "" rise [format %.3f [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
}

# ============================================================================
# Clock to output
# ============================================================================
# Every output is timed against each clock alone, once with no load outside
# the block and once with the load of the SDC.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach load_kind {bare loaded} {
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set load [expr {$load_kind eq "loaded" ? [dict get $output_loads $name] : 0.0}]
            set_load [expr {$load * 1e15}] $port
        }
        foreach port [all_outputs] {
            set name [get_full_name $port]
            set load [format %.3f [expr {[dict get $output_loads $name] * 1e15}]]
            foreach transition {rise fall} {
                foreach side [expr {$load_kind eq "loaded" ? "max" : "max min"}] {
                    set path_ends [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                                       -group_path_count 1 -endpoint_path_count 1]
                    if {[llength $path_ends] == 0} {
                        continue
                    }
                    set path_end [lindex $path_ends 0]
                    set kind [dict get {bare,max clock_to_output bare,min min_clock_to_output loaded,max loaded_clock_to_output} \
                                  $load_kind,$side]
                    figure $kind $name $clock_name/rise $transition [ps [$path_end data_arrival_time]] \
                        [expr {$load_kind eq "loaded" ? $load : 0}]
                }
            }
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}

close $figures
file rename -force $out_path.tmp $out_path
puts "views_reference: $corner figures of [$block getName] written to $out_path"
