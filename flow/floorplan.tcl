# ============================================================================
# floorplan.tcl   Core, macro row, pins, placement guides and taps
# ============================================================================
source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design fgu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Core size
# ============================================================================
# The core and the macro row are fixed at the outline of RTL freeze. The
# synthesized area is read only for the report.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $core_margin}]
set die_height  [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Register file row
# ============================================================================
# The multiplier alone fills the south band under the row, and the other
# pipes share the north band with the bypass and the ring.
set units {}
set handle [open $build_dir/1_synth_units.txt]
while {[gets $handle line] >= 0} {
    lappend units {*}$line
}
close $handle

proc unit_insts {unit} {
    set prefixes {}
    foreach {name path} $::units {
        if {$name eq $unit} {
            lappend prefixes "$path."
        }
    }
    set found {}
    foreach inst [$::block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

if {[llength $macros] != 6} {
    error "expected six $macro_master macros, found [llength $macros]"
}
foreach inst $macros {
    if {![regexp {sram_([abc])([01])\.} [$inst getName] -> copy bank]} {
        error "cannot tell copy and bank of [$inst getName]"
    }
    set macro($copy$bank) $inst
}

set macro_width  [um [[$macro(a0) getMaster] getWidth]]
set macro_height [um [[$macro(a0) getMaster] getHeight]]

# Macro corners sit on the rows and the M4 tracks, which meet every 2.16 um,
# so the pins on the macro edges land on tracks. Across, they keep to the
# sites and the M5 tracks, which meet every 0.432 um.
set macro_y_grid 2.16
set macro_x_grid 0.432

set row_bottom [snap $macro_row_bottom $macro_y_grid]
set row_top    [expr {$row_bottom + $macro_height}]
if {abs($row_bottom - $macro_row_bottom) > 1e-6} {
    error "macro row bottom $macro_row_bottom um is off the $macro_y_grid um grid"
}

# Each copy has its banks face each other across a channel, bank 0 mirrored.
# Copies A, B and C run west to east, so C sits nearest the load-store pins.
set pair_width [expr {2 * $macro_width + $bank_channel}]
set pair_gap   [expr {($core_width - 3 * $pair_width) / 4}]
set index 0
foreach copy {a b c} {
    set pair_left [expr {$core_left + $pair_gap + $index * ($pair_width + $pair_gap)}]
    set left_x    [snap $pair_left $macro_x_grid]
    set right_x   [snap [expr {$left_x + $macro_width + $bank_channel}] $macro_x_grid]
    place_macro -macro_name [$macro(${copy}0) getName] -location [list $left_x $row_bottom] -orientation MY
    place_macro -macro_name [$macro(${copy}1) getName] -location [list $right_x $row_bottom] -orientation R0
    incr index
}

# ============================================================================
# Pins
# ============================================================================
# Bus bits are returned in bit order, not in the text order of their names.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc edge_span {edge from to} {
    set length [expr {$edge in {top bottom} ? $::die_width : $::die_height}]
    return "$edge:[expr {$from * $length}]-[expr {$to * $length}]"
}

# Clock and core reset at the middle of the north edge
set m5_pitch  0.048
set m5_offset 0.012
set centre_x  [expr {[snap [expr {$die_width / 2 - $m5_offset}] $m5_pitch] + $m5_offset}]
place_pin -pin_name clk   -layer M5 -location [list $centre_x $die_height] -pin_size {0.024 0.084} \
    -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre_x + 20 * $m5_pitch}] $die_height] \
    -pin_size {0.024 0.084} -force_to_die_boundary

# Issue and completion along the north edge
set_io_pin_constraint -pin_names [ports_matching pick_*] -region [edge_span top 0.20 0.47] -group -order
set_io_pin_constraint -pin_names [ports_matching cmpl_*] -region [edge_span top 0.55 0.80] -group -order

# Load return and store data on the east edge
set_io_pin_constraint -pin_names [ports_matching lsu_ld_*] -region [edge_span right 0.52 0.95] -group -order
set_io_pin_constraint -pin_names [ports_matching lsu_st_*] -region [edge_span right 0.05 0.48] -group -order

# Ring on the west edge, in bit order at four M4 tracks, centred on the
# middle of the upper part of the edge. Packed at one track, the ring's 43
# output buffers stood up to 10 um from their pins, and that wire held part
# of an outside load away from its buffer. The timing model lumps the whole
# load at the buffer, so its clock-to-output at load ran up to 5.6 ps (SS)
# over the block's own.
set m4_pitch    0.096
set m4_offset   0.012
set ring_step   [expr {4 * $m4_pitch}]
set ring_ports  [ports_matching {ring_clk ring_rst_n ring_in_* ring_out_*}]
set ring_centre [expr {0.735 * $die_height}]
set ring_y [expr {[snap [expr {$ring_centre - ([llength $ring_ports] - 1) * $ring_step / 2 - $m4_offset}] \
                      $m4_pitch] + $m4_offset}]
foreach name $ring_ports {
    place_pin -pin_name $name -layer M4 -location [list 0 $ring_y] -pin_size {0.084 0.024} \
        -force_to_die_boundary
    set ring_y [expr {$ring_y + $ring_step}]
}

# Scan on the west edge, below the ring
set_io_pin_constraint -pin_names [ports_matching scan_*] -region [edge_span left 0.05 0.48] -group -order

place_pins -hor_layers M4 -ver_layers M5

# ============================================================================
# Placement guide
# ============================================================================
# The multiplier is held to the south band. Global placement also keeps every
# other cell out of a guide's box, so the north band and the row band are
# shared by the other units, which follow their pins and the operand
# registers. The ring node is drawn to the west edge by its pins.
set guide_box [list $core_left $core_bottom $core_right [expr {$row_bottom - $macro_halo}]]
set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $guide_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region south_band]
foreach inst [unit_insts fgu_fmul] {
    $group addInst $inst
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Report
# ============================================================================
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {$core_width * $core_height}]
set handle [open $build_dir/2_floorplan.rpt w]
puts $handle [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $handle [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $handle [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $handle [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $handle [format "%-28s %10.1f um2" "tap area" $tap_area]
puts $handle [format "%-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "%-28s %10.1f %%" "utilization with taps" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $handle [format "%-28s %10.2f .. %.2f um" "macro row" $row_bottom $row_top]
close $handle
puts [exec cat $build_dir/2_floorplan.rpt]

write_db $build_dir/2_floorplan.odb
