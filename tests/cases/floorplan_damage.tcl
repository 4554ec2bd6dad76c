# ============================================================================
# floorplan_damage.tcl   Bad case that scripts/check_floorplan.tcl must fail
# ============================================================================
# Each change breaks one target: a routing layer above M7, a core wider
# than the outline, a die widened by 4 um, copy A's bank 1 turned to face
# away from its channel, an issue pin moved to the south edge, and chain 3
# cut after its first flop.

set max_routing_layer M8
set core_width        131.544

set die_box [$floorplan_block getDieArea]
set wide_die [odb::Rect]
$wide_die init 0 0 [expr {[$die_box xMax] + 4000}] [$die_box yMax]
$floorplan_block setDieArea $wide_die

foreach inst [$block getInsts] {
    if {[string match *sram_a1.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

set bpin [lindex [[$block findBTerm pick_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 40000 0 [expr {40000 + $width}] 84

set first [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
set flop  [$first getInst]
[$flop findITerm QN] disconnect
