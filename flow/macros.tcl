# ============================================================================
# macros.tcl
# SRAM rows along the north and south edges
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master RM_IHPSG13_1P_512x32_c2_bm_bist

# Row geometry, in um and whole sites
# Between stations 1 and 2 both rows leave the wider gap that the south pins
# need, so that the lanes' SRAMs stand in columns.
set channel    60.0
set centre_gap 150.24
set site_width 0.48

set macro_width  416.64
set macro_height 191.34
set row_width    [expr {4 * $macro_width + 2 * $channel + $centre_gap}]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set row_left    [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]

if {$row_left < $core_left} {
  utl::error FLW 901 "SRAM row of $row_width um does not fit the core"
}

# SRAMs by role and station
proc find_sram {master role station} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "^u_linker\\\\?\\.u_${role}_ram${station}\\\\?\\.u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "expected one $role SRAM of station $station, found [llength $found]"
  }
  return [lindex $found 0]
}

# Placement
# Window SRAMs face south from the north edge (R0, pins on their lower edge),
# momentum SRAMs face north from the south edge (MX).
set gaps [list 0.0 $channel $centre_gap $channel]
set x $row_left
for {set station 0} {$station < 4} {incr station} {
  set x [expr {$x + [lindex $gaps $station]}]

  set window [find_sram $master window $station]
  $window setOrient R0
  $window setLocation [expr {round($x * $dbu)}] [expr {round(($core_top - $macro_height) * $dbu)}]

  set momentum [find_sram $master momentum $station]
  $momentum setOrient MX
  $momentum setLocation [expr {round($x * $dbu)}] [expr {round($core_bottom * $dbu)}]

  set x [expr {$x + $macro_width}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 903 [format "%-36s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
