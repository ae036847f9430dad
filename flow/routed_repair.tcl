# ============================================================================
# routed_repair.tcl
# Repair and reroute procedures for a routed database
# ============================================================================

# Shared by the repair stage ahead of fill and by the ECO. A round reads
# extracted parasitics, records the placement and the nets' pins, lets the
# resizer work, legalizes only the cells it touched and reroutes only the
# nets whose pins changed or moved.

namespace eval rr {
  variable rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  variable cells   {}
  variable pins    {}
  variable locked  {}
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc rr_corners {} {
  if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
    return $::env(CORNERS)
  }
  return {}
}

# Capacitance scale by corner: sign-off reads the slow corner with maximum
# and the fast corner with minimum RC, 12% above and below the extraction.
proc rr_scale {corner} {
  return [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
}

proc rr_read_spef {spef} {
  set corners [rr_corners]
  if {$corners eq {}} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    set copy [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT [rr_scale $corner] PF/" $spef > $copy
    read_spef -corner $corner $copy
  }
}

# One extraction serves every corner, because the kit's rules have a single
# process corner.
proc rr_extract {spef} {
  if {![file exists $rr::rules]} {
    utl::error FLW 910 "extraction rules $rr::rules not found"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rr::rules
  write_spef $spef
  rr_read_spef $spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc rr_report {label} {
  foreach corner [rr_corners] {
    foreach {check delay} {setup max hold min} {
      puts "rr $label $corner $check"
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
    }
  }
  report_tns -digits 3

  # Limit violations, counted from the report
  set report [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] rr_${label}_limits.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne {} && [regexp {\(VIOLATED\)$} $line]} {
      dict incr counts $kind
    }
  }
  close $handle
  puts "rr $label limit violations: $counts ($report)"
}

# Nets left over the slew limit after repair_design get a buffer beside
# their driver that takes every load. On run 08's ECO, 186 pins stayed over
# 0.8 ns after repair_design: wire buffers had been added, but a weak
# driver, often a flop that may not be resized, still drove the wire up to
# the first of them. Clock nets and dont_touch nets are left alone. The
# pins are read from the violators report that rr_report wrote.
proc rr_buffer_slew_nets {label buffer} {
  set report [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] rr_${label}_limits.rpt]
  set handle [open $report]
  set kind {}
  set nets [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {$kind ne "slew" || ![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
      continue
    }
    # Brackets are escaped in instance names only, since a macro's bus pin
    # keeps its own (A_BIST_ADDR[0] of an SRAM on run 23's base).
    set slash [string last / $name]
    set pin   [get_pins -quiet "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"]
    if {$slash < 0 || $pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      utl::error FLW 914 "rr: violator $name of $report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    dict set nets [get_full_name $net] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  close $handle

  set dbu   [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set added 0
  dict for {name inst} $nets {
    lassign [$inst getLocation] x y
    insert_buffer -net $name -buffer_cell $buffer \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name rr_slew_$added -net_name rr_slew_net_$added
    incr added
  }
  utl::info FLW 915 "$added nets over the slew limit buffered at their driver"
  return $added
}

# Nets that the resizer makes have no extracted parasitics. On run 11's
# routed ECO the new nets' extracted wire capacitance was 0.18 to 0.21
# fF/um of half-perimeter at the median and 0.22 to 0.26 fF/um at the 90th
# percentile, by fanout (1,907 nets), and 11 pins on one of them read 1.09
# ns of transition at the slow corner. The placement estimate gives them
# 0.175 fF/um of their Steiner length (rr_estimate_from_here), about the
# median; for slew and setup each new net also gets, with -max, the rest
# up to the 90th percentile from its half-perimeter, with the slow
# corner's 12%. Hold keeps the estimate alone, since a heavier wire would
# read its paths slower than routed. The loads are taken off again by
# rr_clear_wire_loads before the constraints are written.
namespace eval rr {
  variable loaded [dict create]
  variable wire_cap_max [expr {(0.26 - 0.175) * 1.12}]
}

proc rr_hpwl {net dbu} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# Parasitics of the nets that repair makes or changes. The session reads
# extracted parasitics, and with no estimate source set the resizer keeps
# the extracted network that it read for a net's old pins: a net whose
# loads partly moved to a new buffer is still seen with the wire to them.
# On run 15's routed ECO the flop output candidate_position[38] kept 110 fF
# of extracted wire for its two remaining loads, where 29 fF were routed,
# so the session read +0.124 ns of hold on its path to a scan input at the
# fast corner and sign-off -0.002 ns. rr_estimate_from_here sets the
# placement estimate (flow/parasitics.tcl's wire RC) as the source, so
# that the resizer estimates every net that it makes or changes, while the
# nets that it leaves keep their extraction; rr_estimate_changed_nets
# estimates again each net whose pins differ from the record and has not
# been estimated with its present pins.
namespace eval rr {
  variable estimated [dict create]
}

proc rr_estimate_from_here {} {
  est::set_parasitics_src placement
  utl::info FLW 922 "nets made or changed from here on get the placement estimate"
}

proc rr_estimate_changed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $rr::pins $name]} {
      continue
    }
    set pins [rr_net_pins $net]
    if {$pins eq [dict get $rr::pins $name]
        || ([dict exists $rr::estimated $name] && [dict get $rr::estimated $name] eq $pins)} {
      continue
    }
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$sta_net eq ""} {
      continue
    }
    est::estimate_parasitic_net $sta_net
    dict set rr::estimated $name $pins
    incr count
  }
  sta::delays_invalid
  utl::info FLW 919 "$count changed nets given the placement estimate of their new pins"
  return $count
}

# Returns the number of new nets loaded. Changed nets are estimated again
# first (rr_estimate_changed_nets).
proc rr_load_new_nets {} {
  rr_estimate_changed_nets
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $rr::pins [$net getName]]} {
      continue
    }
    set hpwl [rr_hpwl $net $dbu]
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$hpwl <= 0.0 || $sta_net eq ""} {
      continue
    }
    # set_load takes the library's unit, pF
    set_load -max [expr {$hpwl * $rr::wire_cap_max / 1000.0}] $sta_net
    dict set rr::loaded [$net getName] $sta_net
    incr count
  }
  utl::info FLW 916 "$count new nets given a wire load from their half-perimeter"
  return $count
}

proc rr_clear_wire_loads {} {
  dict for {name net} $rr::loaded {
    set_load 0 $net
  }
  utl::info FLW 917 "wire loads taken off [dict size $rr::loaded] nets"
  set rr::loaded [dict create]
}

# The constraints as write_sdc gives them, without the zero wire loads that
# rr_clear_wire_loads leaves on the new nets, which no constraint of the
# design sets.
proc rr_write_sdc {file} {
  write_sdc -no_timestamp $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_load\s+0\.0+\s+\[get_nets } $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  utl::info FLW 918 "$file written, $dropped zero wire loads left out"
}

# ----------------------------------------------------------------------------
# Placement and connectivity before the edits
# ----------------------------------------------------------------------------

proc rr_signature {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc rr_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc rr_record {} {
  set block [ord::get_db_block]
  set rr::cells [dict create]
  set rr::pins  [dict create]
  foreach inst [$block getInsts] {
    dict set rr::cells [$inst getName] [rr_signature $inst]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set rr::pins [$net getName] [rr_net_pins $net]
  }
  utl::info FLW 911 "recorded [dict size $rr::cells] instances and [dict size $rr::pins] nets"
}

# Instances that are new or whose master, place or orientation changed
proc rr_touched {} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $rr::cells $name] || [dict get $rr::cells $name] ne [rr_signature $inst]} {
      lappend touched $inst
    }
  }
  return $touched
}

proc rr_removed {} {
  set block [ord::get_db_block]
  set removed {}
  foreach name [dict keys $rr::cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return $removed
}

# Nets that are new, whose pins changed, or that touch a touched instance
proc rr_changed_nets {} {
  set changed [dict create]
  foreach inst [rr_touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $rr::pins $name] || [dict get $rr::pins $name] ne [rr_net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}

# ----------------------------------------------------------------------------
# Legalization of the touched cells only
# ----------------------------------------------------------------------------

# Unchanged cells are locked around the legalizer, so that only new and
# resized cells move, and set back to placed after it.
proc rr_legalize {} {
  set touched [dict create]
  foreach inst [rr_touched] {
    dict set touched [$inst getName] 1
  }
  set rr::locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend rr::locked $inst
    }
  }
  utl::info FLW 912 "legalizing [dict size $touched] touched instances, [llength $rr::locked] locked"

  detailed_placement
  check_placement
}

# Locked cells stay locked through the reroute, whose antenna repair places
# diodes and moves their neighbours: on run 11 five clock gates moved by up
# to 7.6 um there, and sign-off's frozen clock tree failed. They are placed
# again after it.
proc rr_unlock {} {
  foreach inst $rr::locked {
    $inst setPlacementStatus PLACED
  }
  set rr::locked {}
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

proc rr_route_args {report} {
  set args [list -output_drc $report -verbose 1]
  foreach {variable option} {OR_SEED -or_seed OR_K -or_k
                             DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend args $option $::env($variable)
    }
  }
  return $args
}

# Every signal wire is destroyed and the design is routed again, globally
# and in detail. Rerouting only the changed nets failed on run 07: the
# detailed router rejects its own wires at the off-grid SRAM pins when it
# reads them back (DRT-1010, non-orthogonal wire), and with those nets
# rerouted as well it read 377,951 violations a third of the way through
# its first pass. The incremental global router took over 45 minutes,
# fighting overflow by dropping the clock nets' non-default rules. Antenna
# rounds follow the detailed route.
proc rr_reroute {report {antenna_rounds 3}} {
  set changed [rr_changed_nets]
  set list [file rootname $report]_nets.txt
  set handle [open $list w]
  foreach net $changed {
    puts $handle [$net getName]
  }
  close $handle

  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 913 "[llength $changed] nets changed ($list), [llength [rr_removed]] instances removed, $destroyed wires destroyed"

  global_route -congestion_iterations 30 -verbose

  # Antennas are repaired on the global routes first, as the flow does:
  # without this, run 08's ECO found 222 antenna violations after detailed
  # routing and took three rounds of about 15 minutes each to clear them.
  repair_antennas -iterations 5
  set route_args [rr_route_args $report]
  detailed_route {*}$route_args

  for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas] == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas
}
