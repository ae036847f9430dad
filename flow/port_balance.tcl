# ============================================================================
# port_balance.tcl
# Port registers brought to a common clock arrival
# ============================================================================

# Sign-off holds each register on a port path within 0.5 ns of the mean
# clock arrival of all registers of its clock, once the design has SRAMs
# ('signoff help timing', clocks). On run 08 the tree builder put delay
# buffers on one half of the free tree and not on the other: the hit
# capture registers of drift unit 1 (west edge) arrived 0.64 ns before the
# mean at the slow corner, and the track registers 0.46 ns after it.
#
# A port register is a register that a port reaches through any logic, or
# one that drives a port through any logic, as sign-off counts them. Clock
# gates are not registers here. Until run 23 only buffers and inverters
# were followed, which found 207 port registers of clk_core where sign-off
# counted 254: the hit-link valid registers, behind the AND gate of the
# link enable, were never balanced, and sign-off read one of them 0.623 ns
# after the mean at the slow corner (the placement estimate on run 23's
# final database: +0.45 to +0.66 ns for the four). Each round estimates
# the arrivals, takes the mean over all registers of each clock, and gives
# each port register that arrives more than the target before it one
# sg13g2_buf_4 stage more on its clock pin, shared by the early registers of
# one clock net, for at most eight rounds. The clock gate (or leaf buffer)
# above port registers that arrive more than the target after the mean is
# hung on an earlier net of its clock path (pb_pull_late). On run 10's tree
# (flow estimate) the port registers stood from +0.101 to +0.545 ns about
# the mean of 3.596 ns; hanging the track registers' gate 0.474 ns earlier
# brought them to -0.131 to +0.295 ns (trial session, not used by run 10).
#
# The scan inputs and outputs count as ports, as they do at sign-off. On
# run 16 they were left out: the first registers of chains 0 and 1 and the
# last of chain 0 arrived 0.61 to 0.83 ns before the mean by the estimate
# and 0.63 to 0.82 ns once extracted, and sign-off failed the port skew on
# them and the output hold of scan_out[0].
#
# Run 10 used a first form of this step, which measured against the port
# registers' own mean and raised every port register below it (69 stages;
# flow estimate -0.279 to +0.568 ns before and -0.110 to +0.341 ns after,
# about that mean).

proc pb_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL"
                && ![regexp {lgcp} [$master getName]]}]
}

# Registers whose data inputs the net reaches through logic
proc pb_forward {net} {
  set found {}
  set seen  [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[pb_is_register $inst] && [[$iterm getMTerm] getName] ni {CLK RESET_B}} {
          lappend found $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  return $found
}

# Registers that drive the net through logic
proc pb_backward {net} {
  set found {}
  set seen  [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[pb_is_register $inst]} {
          lappend found $inst
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $found
}

# Port registers, clock, reset and static test ports left out
proc pb_port_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk_|rst_|scan_en|test_mode)} $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [pb_forward $net]
    } else {
      set found [pb_backward $net]
    }
    foreach inst $found {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

proc pb_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Arrivals of the port registers by clock: clock -> list of {iterm arrival}
proc pb_arrivals {registers} {
  set by_clock [dict create]
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    set pin   [pb_pin $iterm]
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict lappend by_clock [get_name $clock] [list $iterm $arrival]
  }
  return $by_clock
}

# Every register with a clock pin
proc pb_all_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc pb_mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}

# The clock path above a register, leaf first: a list of {inst input_pin}
# for each buffer or clock gate between the register and the clock port.
proc pb_clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $path] < 40} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set input [$driver findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    lappend path [list $driver $input]
    set net [$input getNet]
  }
  return $path
}

# Late port registers: the clock gate or leaf buffer above them is hung on
# an earlier net of its own clock path, skipping buffers, so that their
# arrival comes down by about the skipped buffers' delay. The level is the
# one that brings the group's latest register nearest the mean without
# taking the earliest port register below the node, late or not, below the
# mean less the target. A buffer left with no load is removed.
proc pb_pull_late {late entries mean target} {
  set groups [dict create]
  foreach entry $late {
    lassign $entry iterm arrival
    set path [pb_clock_path $iterm]
    set node {}
    foreach step $path {
      if {[[[lindex $step 0] getMaster] getName] eq "sg13g2_slgcp_1"} {
        # A unit gate stays at its port
        if {![string match *.u_cell [[lindex $step 0] getName]]} {
          set node $step
        }
        break
      }
    }
    if {$node eq {} && [llength $path] > 0} {
      set node [lindex $path 0]
    }
    if {$node eq {}} {
      continue
    }
    dict lappend groups [[lindex $node 0] getName] [list $iterm $arrival $node $path]
  }
  set below [dict create]
  foreach entry $entries {
    lassign $entry iterm arrival
    foreach step [pb_clock_path $iterm] {
      dict lappend below [[lindex $step 0] getName] $arrival
    }
  }
  set moved 0
  dict for {name members} $groups {
    lassign [lindex $members 0] iterm arrival node path
    set inst  [lindex $node 0]
    set input [lindex $node 1]
    set here  [get_property [pb_pin $input] arrival_max_rise]
    set arrivals [lmap member $members {lindex $member 1}]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}[dict get $below $name]]
    # Candidate nets: the input nets of the buffers above the node
    set above [lrange $path [expr {[lsearch -exact [lmap step $path {[lindex $step 0] getName}] $name] + 1}] end]
    set best {}
    set best_distance [expr {abs($latest - $mean)}]
    foreach step $above {
      lassign $step parent parent_input
      if {![regexp {^sg13g2_buf_} [[$parent getMaster] getName]]} {
        break
      }
      if {![pb_has_room [$parent_input getNet]]} {
        continue
      }
      set shift [expr {$here - [get_property [pb_pin $parent_input] arrival_max_rise]}]
      if {$earliest - $shift < $mean - $target} {
        break
      }
      if {abs($latest - $shift - $mean) < $best_distance} {
        set best_distance [expr {abs($latest - $shift - $mean)}]
        set best [list $parent $parent_input $shift]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best parent parent_input shift
    set old_net [$input getNet]
    $input disconnect
    $input connect [$parent_input getNet]
    incr moved
    puts [format "port_balance: %s hung %.3f ns earlier, above %s" $name $shift [$parent getName]]
    pb_remove_unloaded $old_net
  }
  return $moved
}

# A clock net takes one more load only below the Liberty fanout limit of
# 8. Run 30 hung nodes of both steps above one buffer until it drove 10
# loads, which sign-off's fanout check failed.
proc pb_has_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]] < 8}]
}

# Buffers left without a load, removed up a clock path
proc pb_remove_unloaded {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        incr loads
      } elseif {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$loads > 0 || $driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# One buffer stage between a clock net and some of its register clock pins,
# at the registers' centre
proc pb_insert_stage {net iterms buffer name net_name} {
  set dbu  [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pins {}
  set x    0.0
  set y    0.0
  foreach iterm $iterms {
    lappend pins [pb_pin $iterm]
    lassign [[$iterm getInst] getLocation] at_x at_y
    set x [expr {$x + $at_x / $dbu}]
    set y [expr {$y + $at_y / $dbu}]
  }
  set count [llength $iterms]
  insert_buffer -net $net -load_pins $pins -buffer_cell $buffer \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name $name -net_name $net_name
}

proc balance_port_registers {buffer target rounds} {
  set registers [pb_port_registers]
  if {[llength $registers] == 0} {
    utl::error FLW 972 "port_balance: no port register found"
  }
  set everyone [pb_all_registers]
  set added 0
  set pulled 0
  set pulled_before 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {clock entries} [pb_arrivals $everyone] {
      dict set means $clock [pb_mean $entries]
    }
    set early_nets [dict create]
    dict for {clock entries} [pb_arrivals $registers] {
      set mean  [dict get $means $clock]
      set low   [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set high  [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      set late  {}
      foreach entry $entries {
        lassign $entry iterm arrival
        if {$arrival < $mean - $target} {
          dict lappend early_nets [[$iterm getNet] getName] $iterm
        } elseif {$arrival > $mean + $target} {
          lappend late $entry
        }
      }
      puts [format "port_balance: round %d %s: %d port registers from %+.3f to %+.3f ns about the registers' mean of %.3f ns, %d late" \
        $round $clock [llength $entries] [expr {$low - $mean}] [expr {$high - $mean}] $mean [llength $late]]
      if {[llength $late] > 0 && $round < $rounds} {
        incr pulled [pb_pull_late $late $entries $mean $target]
      }
    }
    if {([dict size $early_nets] == 0 && $pulled == $pulled_before) || $round == $rounds} {
      break
    }
    # insert_buffer straight after the moves above stops with EST-0104
    # (inconsistent parasitics state), so the estimate is refreshed first.
    if {$pulled != $pulled_before} {
      estimate_parasitics -placement
    }
    set pulled_before $pulled
    dict for {net iterms} $early_nets {
      pb_insert_stage $net $iterms $buffer port_delay_$added port_delay_net_$added
      incr added
    }
  }
  puts "port_balance: $added delay stages added, $pulled clock gates or buffers hung earlier"
  return $added
}
