# ============================================================================
# setup_skew.tcl
# Later clock for registers at the end of the slowest paths
# ============================================================================

# The store's readout path from source_now to the station segment registers
# is a chain of about 30 gates, and its launch registers sit behind a clock
# gate that the tree builder delays to match the free tree: on run 23 they
# were clocked 0.47 ns after the capture registers, and sign-off read
# -0.102 ns at the slow corner on station_segment[76] (hold +0.48 ns, and
# 4.99 ns of setup on the paths that the register launches). Repair cannot
# shorten the chain. A capture register with that much hold and onward
# slack takes a later clock instead: the registers of one clock net that
# qualify get one buffer stage more on their clock pins, as the port
# balance does for early port registers. Port registers keep their clock,
# since the port balance has placed them, and so do the SRAM pin registers.
# The hold of the scan input is left to hold repair, which pads that short
# path anyway.

proc ss_qualifies {inst stage hold_need onward_need} {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match *_ram* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {$mterm eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [pb_pin $iterm]
    if {[$iterm isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $stage + $onward_need} {
        return 0
      }
    } elseif {$mterm eq "D"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $stage + $hold_need} {
        return 0
      }
    }
  }
  return 1
}

proc skew_capture_registers {buffer setup_limit stage hold_need onward_need rounds} {
  set ports [dict create]
  foreach inst [pb_port_registers] {
    dict set ports [$inst getName] 1
  }
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    # Endpoints first: a slack query below updates the timing and frees
    # the path objects.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $setup_limit] {
      lappend endpoints [get_property $path endpoint]
    }
    set late_nets [dict create]
    set seen      [dict create]
    foreach pin $endpoints {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set clock [$inst findITerm CLK]
      if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [dict exists $ports [$inst getName]]} {
        continue
      }
      if {[ss_qualifies $inst $stage $hold_need $onward_need]} {
        dict lappend late_nets [[$clock getNet] getName] $clock
      }
    }
    if {[dict size $late_nets] == 0} {
      break
    }

    # A stage for the qualifying registers of each clock net
    dict for {net iterms} $late_nets {
      pb_insert_stage $net $iterms $buffer setup_skew_$added setup_skew_net_$added
      incr added
    }
    puts "setup_skew: round $round, [dict size $late_nets] clock nets given a later stage"
  }
  puts "setup_skew: $added stages added"
  return $added
}

# Late launch registers of the slowest paths
# The tree builder balances a gated branch against the free tree coarsely.
# On run 29's tree one gate of the store's slots was clocked 0.8 ns after
# the mean of clk_core, and its registers launched the readout's slowest
# paths (-0.43 ns after repair; run 27's tree had the same registers 0.6
# ns after the mean and met +0.16 ns). The node above a launch register
# that arrives more than late_margin after the mean, its clock gate or
# else its leaf buffer, is hung on an earlier net of its clock path,
# skipping tree buffers. The level is the one that brings its latest
# launch register nearest the mean, so long as no register below the node
# comes earlier than the mean less the target and each of them keeps the
# shift plus slack_margin of setup slack on its data inputs. Without that
# last bound, leaf buffers hung earlier on run 29's tree took the worst
# slack from -0.69 to -1.01 ns before repair. With it, on the same tree,
# 26 nodes moved and setup after the tree's repair went from -0.43 to
# -0.02 ns. The paths are read 20,000 at a time, 20 for each endpoint,
# since 5,000 held the launch registers of 250 endpoints only.
proc ss_registers_below {inst} {
  set registers {}
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm X]
  }
  set todo [list [$output getNet]]
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend todo [[$load findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend todo [[$load findITerm GCLK] getNet]
      } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $load
      }
    }
  }
  return $registers
}

proc ss_worst_data_slack {registers} {
  set worst INF
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set slack [get_property [pb_pin $iterm] slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The node above a register: its clock gate, or else its leaf buffer, as
# {index path}. Unit gates and nodes above an SRAM have none.
proc ss_node {iterm} {
  set path [pb_clock_path $iterm]
  for {set index 0} {$index < [llength $path]} {incr index} {
    set inst [lindex $path $index 0]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      if {[string match *.u_cell [$inst getName]]} {
        return {}
      }
      return [list $index $path]
    }
  }
  if {[llength $path] == 0} {
    return {}
  }
  return [list 0 $path]
}

proc pull_late_launch_registers {setup_limit late_margin target slack_margin} {
  set ports [dict create]
  foreach inst [pb_port_registers] {
    dict set ports [$inst getName] 1
  }
  estimate_parasitics -placement
  # Startpoints first, several for each endpoint, since the worst path of
  # an endpoint before repair often starts elsewhere: a slack query below
  # frees the path objects.
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 20 \
                  -unique_paths_to_endpoint -slack_max $setup_limit] {
    lappend starts [get_property $path startpoint]
  }
  set launches [dict create]
  foreach pin $starts {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $ports $name] || [string match *_ram* [string map {\\ {}} $name]]} {
      continue
    }
    dict set launches $name $inst
  }

  set pulled 0
  set means [dict create]
  dict for {clock entries} [pb_arrivals [pb_all_registers]] {
    dict set means $clock [pb_mean $entries]
  }
  dict for {clock entries} [pb_arrivals [dict values $launches]] {
    set mean   [dict get $means $clock]
    set groups [dict create]
    foreach entry $entries {
      lassign $entry iterm arrival
      if {$arrival <= $mean + $late_margin} {
        continue
      }
      set node [ss_node $iterm]
      if {[llength $node]} {
        lassign $node index path
        dict lappend groups [[lindex $path $index 0] getName] [list $arrival $iterm]
      }
    }
    puts [format "setup_skew: %s: %d launch registers of the slowest paths, %d nodes above those more than %.2f ns after the mean of %.3f ns" \
      $clock [llength $entries] [dict size $groups] $late_margin $mean]

    # Each node's clock path is traced again here, since an earlier move
    # may have removed buffers of it.
    dict for {name members} $groups {
      set node [ss_node [lindex $members 0 1]]
      if {![llength $node]} {
        continue
      }
      lassign $node index path
      lassign [lindex $path $index] inst input
      if {[$inst getName] ne $name} {
        continue
      }
      set latest    [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
      set registers [ss_registers_below $inst]
      set earliest  [tcl::mathfunc::min {*}[lmap register $registers {get_property [pb_pin [$register findITerm CLK]] arrival_max_rise}]]
      set data_slack [ss_worst_data_slack $registers]
      set here [get_property [pb_pin $input] arrival_max_rise]
      set best {}
      set best_distance [expr {abs($latest - $mean)}]
      foreach step [lrange $path [expr {$index + 1}] end] {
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
        if {$data_slack ne "INF" && $data_slack < $shift + $slack_margin} {
          break
        }
        if {abs($latest - $shift - $mean) < $best_distance} {
          set best_distance [expr {abs($latest - $shift - $mean)}]
          set best [list $parent $parent_input $shift]
        }
      }
      if {$best eq {}} {
        puts [format "setup_skew: %s stays (latest %+.3f ns, %d registers, data slack %s)" \
          $name [expr {$latest - $mean}] [llength $registers] $data_slack]
        continue
      }
      lassign $best parent parent_input shift
      puts [format "setup_skew: %s hung %.3f ns earlier, above %s (%d registers)" \
        $name $shift [$parent getName] [llength $registers]]
      set old_net [$input getNet]
      $input disconnect
      $input connect [$parent_input getNet]
      pb_remove_unloaded $old_net
      incr pulled
    }
  }
  puts "setup_skew: $pulled clock gates or leaf buffers above launch registers hung earlier"
  return $pulled
}
