# ============================================================================
# report_timing.tcl
# Stage timing summary with failing endpoints by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DATABASE)] [file tail $::env(STAGE_SDC)]

# Parasitics of the stage
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  read_spef [file rootname $::env(DATABASE)].spef
} else {
  estimate_parasitics -placement
}
puts "report_timing: [file tail $::env(DATABASE)], parasitics from $parasitics"

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns

# Failing endpoints by unit
# Registers outside a named instance, and ports, count as the top level.
proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return top
}

set counts [dict create]
set worst  [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set key   "[unit_of $start] -> [unit_of $end]"
  dict incr counts $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "Failing setup endpoints by unit (start -> end: count, worst slack)"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-50s %6d %8.3f" $key [dict get $counts $key] [dict get $worst $key]]
}

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
