# ============================================================================
# port_balance.tcl
# Port registers brought to a common clock arrival
# ============================================================================

# The specification holds each port register within 0.5 ns of the mean
# clock arrival of its clock's port registers. On run 08 the tree builder
# put delay buffers on one half of the free tree and not on the other: the
# hit capture registers of drift unit 1 (west edge) arrived 0.64 ns before
# the mean at the slow corner, and the track registers 0.52 ns after it.
#
# A port register is a register that a port reaches through buffers and
# inverters alone, or one that drives a port that way. For each clock, the
# lowest floor F is searched (pb_floor) such that, once each port register
# below F is raised to F, all lie within the target of the mean; F never
# goes above the mean before the raise, since registers can only be delayed
# here and late registers stay as they are. Each register more than half a
# stage below F then gets one sg13g2_buf_4 stage more on its clock pin,
# shared by the early registers of one clock net. Search and stage repeat
# until no register is early, at most eight rounds.
#
# Trial on run 08's placement (flow estimate, slow corner): clk_core port
# registers from -0.279 to +0.568 ns about a mean of 3.571 ns before, and
# from -0.110 to +0.341 ns after, with 69 stages.

proc pb_through {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]
}

proc pb_forward {net depth} {
  set found {}
  if {$depth > 12} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[pb_through [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[pb_forward [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc pb_backward {net depth} {
  if {$depth > 12} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[pb_through [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [pb_backward [$input getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
  }
  return {}
}

# Port registers, clocks and scan, reset and test ports left out
proc pb_port_registers {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk_|rst_|scan_|test_mode)} $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [pb_forward $net 0]
    } else {
      set found [pb_backward $net 0]
    }
    foreach inst $found {
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] $inst
      }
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

# Largest distance from the mean once every arrival below floor is raised
proc pb_deviation {arrivals floor} {
  set raised {}
  foreach arrival $arrivals {
    lappend raised [expr {max($arrival, $floor)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$raised] / double([llength $raised])}]
  set worst 0.0
  foreach arrival $raised {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return [list $worst $mean]
}

# Lowest floor that brings every arrival within target of the mean. The
# floor never goes above the mean before the raise, so late registers are
# not chased; if no such floor meets the target, the floor up to the mean
# that leaves the smallest distance is taken.
proc pb_floor {arrivals target} {
  set low  [tcl::mathfunc::min {*}$arrivals]
  lassign [pb_deviation $arrivals -1e9] worst mean
  set best_floor $low
  set best_worst $worst
  for {set floor $low} {$floor <= $mean} {set floor [expr {$floor + 0.01}]} {
    lassign [pb_deviation $arrivals $floor] worst raised_mean
    if {$worst <= $target} {
      return $floor
    }
    if {$worst < $best_worst - 0.001} {
      set best_worst $worst
      set best_floor $floor
    }
  }
  return $best_floor
}

proc balance_port_registers {buffer target half_stage rounds} {
  set registers [pb_port_registers]
  if {[llength $registers] == 0} {
    utl::error FLW 972 "port_balance: no port register found"
  }
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set early_nets [dict create]
    dict for {clock entries} [pb_arrivals $registers] {
      set arrivals {}
      foreach entry $entries {
        lappend arrivals [lindex $entry 1]
      }
      set floor [pb_floor $arrivals $target]
      lassign [pb_deviation $arrivals -1e9] worst mean
      set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
      puts [format "port_balance: round %d %s: %d port registers, mean %.3f ns, earliest -%.3f, latest +%.3f, floor %.3f" \
        $round $clock [llength $arrivals] $mean $early $late $floor]
      foreach entry $entries {
        lassign $entry iterm arrival
        if {$arrival < $floor - $half_stage} {
          dict lappend early_nets [[$iterm getNet] getName] $iterm
        }
      }
    }
    if {[dict size $early_nets] == 0 || $round == $rounds} {
      break
    }
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    dict for {net iterms} $early_nets {
      set pins {}
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        lappend pins [pb_pin $iterm]
        lassign [[$iterm getInst] getLocation] at_x at_y
        set x [expr {$x + $at_x / $dbu}]
        set y [expr {$y + $at_y / $dbu}]
      }
      set count [llength $iterms]
      insert_buffer -net $net -load_pins $pins -buffer_cell $buffer \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name port_delay_$added -net_name port_delay_net_$added
      incr added
    }
  }
  puts "port_balance: $added delay stages added"
  return $added
}
