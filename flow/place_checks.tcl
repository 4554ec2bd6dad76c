# ============================================================================
# place_checks.tcl   Stop on open timing, illegal macros or open supplies
# ============================================================================
set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constrained endpoints
# ============================================================================
tee -variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
    lappend failures "check_setup reports problems"
}

# ============================================================================
# Macros
# ============================================================================
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_ys [$tracks getGridY]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[lsearch -sorted -integer $track_ys $centre] < 0} {
            lappend failures "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
            break
        }
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# ============================================================================
# Supplies
# ============================================================================
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
# Cells are not on their rows yet, so only the grid itself is traced.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "placement checks failed: [llength $failures]"
}
puts "placement checks passed"
