# ============================================================================
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Logic band between the SRAM rows' halos
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set halo   [lindex $::env(MACRO_PLACE_HALO) 1]
set bottom [expr {[$core yMin] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]
set band_bottom $bottom
set band_top    $top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
    } else {
      set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    }
  }
}

# Core grid
# TopMetal1 straps carry the block pins. Metal5 straps run across them in the
# logic band only: beside the SRAMs they would block the stacked vias of the
# short rails there. TopMetal2 stays with the chip.
set strap_pitch 75.6
set band_straps [expr {int(($band_top - $band_bottom) / $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.0  -pitch $strap_pitch \
  -offset [expr {$band_bottom - $bottom + 10.0}] -number_of_straps $band_straps
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4: VDD! only in the 39 um next to
# the signal pins, VDDARRAY! over the array and VSS! full height. Metal5
# straps at a 20 um pitch cross each kind at least twice in either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
