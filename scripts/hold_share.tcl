# ============================================================================
# hold_share.tcl
# Share of cell area taken by hold buffers
# ============================================================================

set check_name hold_share
source [file dirname [info script]]/measure_setup.tcl

set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 8.0}]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

measure {
  read_database

  # Hold repair names its buffers hold<N>
  set cell_area 0.0
  set hold_area 0.0
  set holds     0
  set masters   [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [master_area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
      dict incr masters [$master getName]
    }
  }
  if {$cell_area <= 0} {
    fail "no standard cells in $::env(DATABASE)"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  puts [format "hold_share: %d hold buffers, %.0f of %.0f um2 of cells" $holds $hold_area $cell_area]
  dict for {name count} $masters {
    puts [format "hold_share: %6d %s" $count $name]
  }
  set figure [format "%.2f%% of cell area in hold buffers (limit %.1f%%)" $share $limit]
  if {$share >= $limit} {
    fail $figure
  }
  puts "PASS hold_share: $figure"
}
