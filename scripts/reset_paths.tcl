# ============================================================================
# reset_paths.tcl
# Core reset timed through the registers it clears
# ============================================================================

set check_name reset_paths
source [file dirname [info script]]/measure_setup.tcl

set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]

measure {
  read_corners {slow fast}
  read_database

  # Timing leaves out the clear-to-output arcs of the flops by default, so
  # a path from the core reset through a cleared register to the next
  # register is not traced. They are switched on here, because the core
  # reset is asserted at a clock edge and its onward paths must meet the
  # next edge.
  set ::sta_preset_clear_arcs_enabled 1
  read_constraints

  # The tie cell of the flop's unused reset pin carries the flop's name too
  set source {}
  foreach cell [get_cells -hierarchical {u_core_reset.second_stage*}] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] == 1} {
      lappend source $cell
    }
  }
  if {[llength $source] != 1} {
    fail "expected one core reset synchronizer output, found [llength $source]"
  }
  set source_name [get_full_name $source]

  # Worst path to every endpoint of the core clock. The clear pins
  # (recovery and removal) and the write enables of the SRAM pin registers
  # are judged: a write enable reached through a register that is still
  # clearing could load a write with a partly cleared address. Other data
  # inputs are only reported, since a register held in reset ignores its
  # data input and a read at a wrong address changes nothing. The APB side
  # takes the core reset through its own synchronizer, which the crossing
  # check judges.
  set verdict PASS
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths -from $source -to [get_clocks clk_core] -path_delay $delay \
      -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "no path from $source_name at the $corner corner"
    }
    set worst [dict create clear {} write {} data {}]
    set count [dict create clear 0 write 0 data 0]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack    [get_property $path slack]
      if {![string is double -strict $slack]} {
        fail "no slack at $endpoint"
      }
      if {[string match */RESET_B $endpoint]} {
        set kind clear
      } elseif {[string match {*_ram*.write_enable*} $endpoint]} {
        set kind write
      } else {
        set kind data
      }
      dict incr count $kind
      set known [dict get $worst $kind]
      if {$known eq {} || $slack < [lindex $known 0]} {
        dict set worst $kind [list $slack $endpoint]
      }
    }
    if {[dict get $count clear] == 0} {
      fail "no clear pin behind $source_name at the $corner corner"
    }
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach kind {clear write data} {
      if {[dict get $count $kind] == 0} {
        puts [format "reset_paths: %-4s %-5s no %s endpoint" $corner $check $kind]
        continue
      }
      lassign [dict get $worst $kind] slack endpoint
      set judged [expr {$kind eq "data" ? "reported" : "judged"}]
      puts [format "reset_paths: %-4s %-5s %6d %s endpoints (%s), worst slack %+.3f ns at %s" \
        $corner $check [dict get $count $kind] $kind $judged $slack $endpoint]
      if {$kind ne "data" && $slack < $margin} {
        set verdict FAIL
      }
    }
  }

  set figure [format "paths from %s through the clear arcs, margin %.3f ns, %s" \
    $source_name $margin $parasitics]
  if {$verdict eq "FAIL"} {
    fail "$figure: a worst slack lies below the margin"
  }
  puts "PASS reset_paths: $figure"
}
