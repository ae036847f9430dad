# ============================================================================
# keepouts.tcl
# SRAM halos and channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# SRAM rows
set north {}
set south {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    lappend north [list [$box xMin] $inst]
  } else {
    lappend south [list [$box xMin] $inst]
  }
}

# Channels
# Every gap between neighbours in a row is blocked from the core edge to the
# halo line in front of the pins, because cells there block the channel's
# mouth for the routes that leave the SRAMs.
set channels {}
foreach row [list $north $south] {
  set sorted [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set left  [[lindex $sorted [expr {$i - 1}] 1] getBBox]
    set right [[lindex $sorted $i 1] getBBox]
    if {[$left yMin] > $middle} {
      set y_low  [expr {min([$left yMin], [$right yMin]) - $halo}]
      set y_high [$core yMax]
    } else {
      set y_low  [$core yMin]
      set y_high [expr {max([$left yMax], [$right yMax]) + $halo}]
    }
    odb::dbBlockage_create $block [$left xMax] $y_low [$right xMin] $y_high
    lappend channels [list [$left xMax] $y_low [$right xMin] $y_high]
    utl::info FLW 911 [format "channel %.2f um wide at x %.2f" \
      [expr {([$right xMin] - [$left xMax]) / double($dbu)}] [expr {[$left xMax] / double($dbu)}]]
  }
}

# Halos
# The kit has no end caps or taps. Cutting the rows around the SRAMs and the
# channel blockages also keeps rails out of the channels, where no strap
# would reach them.
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]

# Rows in the channels
# A rail stub in a blocked channel meets at most one strap and is removed.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      odb::dbRow_destroy $row
      break
    }
  }
}
