# ============================================================================
# pins.tcl
# Pin sides and order from the data flow
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  20.0

# Logic band and south gap, from the placed SRAMs
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top    [expr {[$core yMax] / double($dbu)}]
set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
set south_row   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    lappend south_row [list [$box xMin] [$box xMax]]
  }
}

set south_row [lsort -integer -index 0 $south_row]
set gap_left  [expr {[lindex $south_row 1 1] / double($dbu)}]
set gap_right [expr {[lindex $south_row 2 0] / double($dbu)}]
set band_height [expr {$band_top - $band_bottom}]

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# West: hit links, station 0 northmost
for {set station 0} {$station < 4} {incr station} {
  set high [expr {$band_top - $station * $band_height / 4}]
  set low  [expr {$high - $band_height / 4}]
  set names [list hit${station}_valid]
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend names "hit${station}_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region left:[span $low $high] -group -order
}

# East: tracks
set names [list trk_valid]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend names "trk_data\[$bit\]"
}
set_io_pin_constraint -pin_names $names -region right:[span $band_bottom $band_top] -group -order

# South: everything else, in the gap of the south SRAM row
# The clocks take the middle of the gap, where their trees start.
set centre [expr {($gap_left + $gap_right) / 2}]
set_io_pin_constraint -pin_names {clk_core clk_apb} -region bottom:[span [expr {$centre - 4}] [expr {$centre + 4}]]

set south_pins {}
foreach pattern {rst_* bx_sync apb_* scan_* test_mode} {
  foreach port [get_ports $pattern] {
    lappend south_pins [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[span [expr {$gap_left + 10}] [expr {$gap_right - 10}]]
