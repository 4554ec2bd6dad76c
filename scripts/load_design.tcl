# ============================================================================
# load_design.tcl   Database, SS timing and parasitics for the checks
# ============================================================================
source flow/platform.tcl
set_thread_count 3

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/fgu/final.odb"}]
if {![file exists $check_db]} {
    puts "FAIL $check_db does not exist"
    exit 1
}
read_db $check_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A bad case is applied to the loaded database here.
if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

# ============================================================================
# Clock tree
# ============================================================================
# Without a tree each clock port drives every ungated register on one net.
# A built tree leaves a root buffer or a few clock gates there, so more than
# 64 pins on a port net means no tree.
set tree_port_limit 64

proc port_loads {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set clock_tree_built 1
set clock_port_loads {}
foreach port {clk ring_clk} {
    set loads [port_loads $port]
    dict set clock_port_loads $port $loads
    if {$loads > $tree_port_limit} {
        set clock_tree_built 0
    }
}

# ============================================================================
# Libraries and constraints
# ============================================================================
# The SDC propagates the clocks when clock_tree_built is set.
source $platform_dir/liberty_suppressions.tcl
define_corners SS
foreach lib [kit_libs SS {RVT LVT SLVT}] {
    read_liberty -corner SS $lib
}
read_liberty -corner SS $macro_lib
read_sdc constraints/fgu_func.sdc

# ============================================================================
# Parasitics
# ============================================================================
source $platform_dir/setRC.tcl

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    set spef_path build/checks/[file rootname [file tail $check_db]].spef
    file mkdir [file dirname $spef_path]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_path
    read_spef $spef_path
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts [format "%-12s %s" database $check_db]
puts [format "%-12s %s" parasitics $parasitics]
puts [format "%-12s %s" clocks [expr {$clock_tree_built ? "propagated" : "ideal, no tree"}]]
