# ============================================================================
# fanout_diodes.tcl
# Repair of nets that antenna diodes put over the fanout limit
# ============================================================================

# The last antenna repair can put a net over the limit again in the
# timer's count (run 36: 15 diodes left 5 nets with 9 loads). Such nets are buffered and their new
# nets checked for antennas, for at most three rounds, and any net still
# over the limit goes to the log by name.
proc ::fanout_over_limit {} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      lappend over [$net getName]
    }
  }
  return $over
}

for {set round 0} {$round < 3} {incr round} {
  set over [fanout_over_limit]
  utl::info FLW 962 "[llength $over] nets over the fanout limit of 8 after antenna repair"
  if {[llength $over] == 0} {
    break
  }

  log_cmd estimate_parasitics -global_routing
  repair_design_helper

  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental

  log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}

foreach name [fanout_over_limit] {
  utl::warn FLW 961 "$name drives more than 8 loads after antenna repair"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
