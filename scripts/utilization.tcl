# ============================================================================
# utilization.tcl
# Core utilization of cells and macros
# ============================================================================

set check_name utilization
source [file dirname [info script]]/measure_setup.tcl

set target    [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 52.0}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 1.0}]

measure {
  read_database

  # Fillers take up space but not area of the design
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area_um2 $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area_um2 $master]}]
      incr cells
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0 || $cells == 0} {
    fail "no core area or no cells in $::env(DATABASE)"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  puts [format "utilization: cells %.0f um2 (%d), macros %.0f um2, core %.0f um2" \
    $cell_area $cells $macro_area $core_area]
  set figure [format "%.2f%% of the core (target %.1f%% +/- %.1f)" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail $figure
  }
  puts "PASS utilization: $figure"
}
