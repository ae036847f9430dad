# ============================================================================
# clock_skew.tcl
# Clock skew and insertion delay at both corners
# ============================================================================

set check_name clock_skew
source [file dirname [info script]]/measure_setup.tcl

# Optional limits in ns, from the environment
set limits [dict create]
foreach name {MAX_SKEW_NS MAX_INSERTION_NS} {
  if {[info exists ::env($name)]} {
    dict set limits $name $::env($name)
  }
}

measure {
  read_corners {slow fast}
  read_database
  read_constraints

  # Skew is the spread of nominal arrivals at the clock pins, so the on-chip
  # variation derates of the constraints are taken off here.
  unset_timing_derate

  set misses {}
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] == 0} {
    fail "the constraints define no clock"
  }
  set network [clock_network_pins]
  foreach clock $clocks {
    if {![dict exists $network $clock]} {
      fail "$clock reaches no pin"
    }
    set pins [dict get $network $clock]
    set buffers [clock_tree_cells $pins]
    if {$buffers == 0} {
      fail "$clock has no clock tree ([llength $pins] pins, no buffer)"
    }
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $corner -digits 4
      set report [sta::redirect_string_end]

      # First block of the report is rise to rise
      if {![regexp {rise -> rise\n.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew\n} \
              $report -> earliest latest skew]} {
        fail "cannot read the latency report of $clock at $corner"
      }
      puts [format "clock_skew: %-8s %-4s insertion %.3f to %.3f ns, skew %.3f ns, %d tree cells" \
        $clock $corner $earliest $latest $skew $buffers]
      if {[dict exists $limits MAX_SKEW_NS] && $skew > [dict get $limits MAX_SKEW_NS]} {
        lappend misses "$clock $corner skew $skew ns"
      }
      if {[dict exists $limits MAX_INSERTION_NS] && $latest > [dict get $limits MAX_INSERTION_NS]} {
        lappend misses "$clock $corner insertion $latest ns"
      }
    }
  }
  if {[llength $misses] > 0} {
    fail "[join $misses {, }] over the limit"
  }
  puts "PASS clock_skew: skew and insertion measured on [llength $clocks] clocks at slow and fast ($parasitics)"
}
