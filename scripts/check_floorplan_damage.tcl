# ============================================================================
# check_floorplan_damage.tcl
# Floorplan copy with one SRAM and one pin misplaced
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# A window SRAM turned to MX, so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[regexp {u_window_ram0} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# A hit pin moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {hit0_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width  [$box getDX]
set height [$box getDY]
set bottom [$box yMin]
set layer  [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]

write_db $::env(DAMAGED)
