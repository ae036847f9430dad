# ============================================================================
# fanout_diodes.tcl
# Repair of nets that antenna repair leaves over a limit
# ============================================================================

# The last antenna repair can put a net over the fanout limit again in the
# timer's count (run 36: 15 diodes left 5 nets with 9 loads), and its
# jumpers and the incremental routes after it can lengthen a net that an
# earlier repair had passed. Run 38 ended the stage with one scan enable
# net at 1.78 ns in the estimate and 1.60 ns at sign-off. Each round
# repairs slew at the 40% margin and fanout, legalizes, routes the changed
# nets and repairs their antennas. The rounds end when no net is over the
# fanout limit and the worst slew is within 30% of the limit, for at most
# three rounds, and what is left goes to the log.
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

# Worst slew as a share of its limit
proc ::worst_slew_ratio {} {
  if {[sta::max_slew_check_limit] >= 1e30} {
    return 0.0
  }
  return [expr {1.0 - [sta::max_slew_check_slack_limit]}]
}

set slew_bound 0.70
for {set round 0} {$round < 3} {incr round} {
  log_cmd estimate_parasitics -global_routing
  set over  [fanout_over_limit]
  set ratio [worst_slew_ratio]
  utl::info FLW 962 [format "%d nets over the fanout limit of 8, worst slew %.2f of its limit, after antenna repair" \
    [llength $over] $ratio]
  if {[llength $over] == 0 && $ratio <= $slew_bound} {
    break
  }

  log_cmd repair_design -verbose \
    -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin     40 \
    -cap_margin      $::env(CAP_MARGIN)

  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental

  log_cmd repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
}

log_cmd estimate_parasitics -global_routing
foreach name [fanout_over_limit] {
  utl::warn FLW 961 "$name drives more than 8 loads after antenna repair"
}
set ratio [worst_slew_ratio]
if {$ratio > $slew_bound} {
  utl::warn FLW 963 [format "worst slew %.2f of its limit after antenna repair" $ratio]
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
