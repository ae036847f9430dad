# ============================================================================
# ir_drop.tcl
# Static IR drop of both rails with worst nodes
# ============================================================================

set check_name ir_drop
source [file dirname [info script]]/measure_setup.tcl

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set source_type [expr {[info exists ::env(SOURCE_TYPE)] ? $::env(SOURCE_TYPE) : "BUMPS"}]
set out_dir     [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "ir_drop"}]
set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 10}]
set decap       [expr {[info exists ::env(DECAP)] ? $::env(DECAP) : "keep"}]
set supply      [dict create slow 1.08 typ 1.20 fast 1.32]
if {[info exists ::env(VOLTAGE)]} {
  dict set supply $corner $::env(VOLTAGE)
}

# Worst nodes of one voltage file, sorted by distance from the rail's ideal
# voltage, as {drop x y layer}
proc worst_nodes {file ideal count} {
  set handle [open $file r]
  set nodes {}
  while {[gets $handle line] >= 0} {
    set fields [split [string map {" " ""} $line] ","]
    if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} {
      continue
    }
    lassign [lrange $fields end-3 end] layer x y voltage
    lappend nodes [list [expr {abs($ideal - $voltage)}] $x $y $layer]
  }
  close $handle
  if {$nodes eq {}} {
    fail "no node in $file"
  }
  return [list [llength $nodes] [lrange [lsort -real -decreasing -index 0 $nodes] 0 [expr {$count - 1}]]]
}

# Instances whose outline holds a point, in microns
proc instances_at {x y} {
  set found {}
  set point_x [expr {round($x * $::dbu)}]
  set point_y [expr {round($y * $::dbu)}]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {$point_x >= [$box xMin] && $point_x <= [$box xMax] &&
        $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return $found
}

measure {
  read_database

  # The analysis raises VDD's drop where sg13g2_decap_8 cells stand, though
  # they draw no current (run 23), so a second reading leaves them out of
  # the session. The database itself is never written.
  if {$decap eq "remove"} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "ir_drop: $removed decap cells left out of the session"
  } elseif {$decap ne "keep"} {
    fail "DECAP must be keep or remove, not $decap"
  }
  read_corners [list $corner]
  read_constraints
  file mkdir $out_dir

  # Power of the SRAMs against the whole block, as the analysis sees it
  set total_power 0.0
  set sram_power  0.0
  foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set total_power [expr {$total_power + $power}]
    if {[get_property $inst ref_name] eq $sram} {
      set sram_power [expr {$sram_power + $power}]
    }
  }
  puts [format "power at %s: %.1f mW in all, %.1f mW in the SRAMs" \
    $corner [expr {1e3 * $total_power}] [expr {1e3 * $sram_power}]]

  # Both rails, the ground measured as a rise above 0 V
  foreach {net ideal} [list VDD [dict get $supply $corner] VSS 0.0] {
    set voltage_file $out_dir/${net}_${corner}_[string tolower $source_type]_$decap.csv
    set_pdnsim_net_voltage -net $net -voltage $ideal
    analyze_power_grid -net $net -source_type $source_type -voltage_file $voltage_file
    lassign [worst_nodes $voltage_file $ideal $worst_count] nodes worst
    puts [format "%s: %d nodes, worst %.2f mV (%.2f%% of %.2f V), sources %s, decap cells %s" $net $nodes \
      [expr {1e3 * [lindex $worst 0 0]}] [expr {100.0 * [lindex $worst 0 0] / [dict get $supply $corner]}] \
      [dict get $supply $corner] $source_type $decap]
    foreach node $worst {
      lassign $node drop x y layer
      puts [format "  %7.2f mV  %-10s (%9.2f, %9.2f)  %s" [expr {1e3 * $drop}] $layer $x $y \
        [join [lrange [instances_at $x $y] 0 2] ", "]]
    }
  }
}
