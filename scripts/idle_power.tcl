# ============================================================================
# idle_power.tcl
# Idle standard-cell power as a share of workload power
# ============================================================================

# Runs in sta: the netlist is read without a layout.
set check_name idle_power
source [file dirname [info script]]/measure_setup.tcl

set limit         [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 15.0}]
set min_annotated [expr {[info exists ::env(MIN_ANNOTATED)] ? $::env(MIN_ANNOTATED) : 95.0}]
set scope         [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "mtf_core_tb/dut"}]
set corner        [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]

# Standard-cell power under one activity file, with its annotated share
proc cell_power {activity} {
  sta::redirect_string_begin
  switch -glob -- $activity {
    *.vcd   { read_vcd -scope $::scope $activity }
    *.saif  { read_saif -scope $::scope $activity }
    default {
      sta::redirect_string_end
      fail "activity must be .vcd or .saif: $activity"
    }
  }
  report_activity_annotation
  set report [sta::redirect_string_end]

  # Pins that this file annotated, against all pins of the design. Pins that
  # it misses keep the activity of the file read before, so the share must
  # be high for both files.
  if {![regexp {Annotated (\d+) pin activities} $report -> annotated] ||
      ![regexp {unannotated\s+(\d+)} $report -> missing]} {
    fail "cannot read the activity annotation of $activity"
  }
  set total 0
  foreach {source count} [regsub -all {unannotated\s+\d+} [regsub {.*Annotated \d+ pin activities\.} $report ""] ""] {
    if {[string is integer -strict $count]} {
      incr total $count
    }
  }
  incr total $missing
  if {$total == 0} {
    fail "no pin in the annotation report of $activity"
  }
  set share [expr {100.0 * $annotated / $total}]
  if {$share < $::min_annotated} {
    fail [format "%s annotates %.1f%% of pins (at least %.0f%% needed, scope %s)" \
      $activity $share $::min_annotated $::scope]
  }

  # Groups: total, sequential, combinational, clock, macro, pad
  set groups [sta::design_power [sta::find_scene $::corner]]
  if {[llength $groups] != 24} {
    fail "unexpected power result for $activity"
  }
  set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  puts [format "idle_power: %s: cells %.3f mW, macros %.3f mW, %.1f%% of pins annotated" \
    [file tail $activity] [expr {1e3 * $cells}] [expr {1e3 * [lindex $groups 19]}] $share]
  return $cells
}

measure {
  set netlist  [required_file NETLIST]
  set spef     [required_file SPEF]
  set idle     [required_file IDLE_ACTIVITY]
  set workload [required_file WORKLOAD_ACTIVITY]

  read_corners [list $corner]
  read_verilog $netlist
  link_design mtf_core
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/mtf_core_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  set workload_power [cell_power $workload]
  set idle_power     [cell_power $idle]
  if {$workload_power <= 0} {
    fail "no standard-cell power under $workload"
  }

  set share [expr {100.0 * $idle_power / $workload_power}]
  set figure [format "idle cells %.3f mW, %.1f%% of workload %.3f mW (limit %.0f%%)" \
    [expr {1e3 * $idle_power}] $share [expr {1e3 * $workload_power}] $limit]
  if {$share > $limit} {
    fail $figure
  }
  puts "PASS idle_power: $figure"
}
